include = ["signoff/harbory_sre_compact.limits.toml", "signoff/bumps_compact.toml"]
# The patched copy of the RTL and testbench, which make writes from the patches in eco/.
design = "build/compact/src/design.json"

[vars]
layout = "build/compact/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/eco.def"
gds = "$layout/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/compact/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/compact/src/tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode low"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fab_req_toggle", "u_cdc.fab_in_reset", "u_cdc.core_ack_toggle", "u_cdc.core_ready"]
reason = "request and acknowledge toggles and each domain's ready or in-reset flag, one bit each, into sre_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fab_cmd_*", "u_cdc.core_resp_*"]
reason = "command and response fields held stable from before their toggle flips until the partner's toggle answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous core reset pin reaches only the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset synchronizer is bypassed so that the tester drives the core reset directly"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike and IDLE and BUSY alike, so htrans[1] alone decides whether a transfer starts"

# COMPACT DERIVATIVE
# Built from the patched RTL in an outline of its own. Its limits bound the die in place of the released frozen die.

# The sign-off bench takes twelve runs, which the released bench fills. The directed runs that came with the
# patches count for coverage and mutants here.
[[extra_bench]]
top = "harbory_sre_tb"
files = ["build/compact/src/tb/sre_ref_model.sv", "build/compact/src/tb/sre_stimulus.sv",
  "build/compact/src/tb/harbory_sre_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=format_clear +seed=31", "+test=format_clear_running +seed=37", "+test=ring_status_flag +seed=41",
  "+test=ring_status_ports +seed=43", "+test=ring_status_in_flight +seed=47", "+test=restart_beside_hold +seed=53"]

# Set wins over a clear in the same cycle, which only the decompressor's unit bench can see.
[[fault]]
name = "clear_wins"
build = "patch -p1 -d build/compact/src < tests/cases/clear_wins.patch"
command = "UNIT_BUILD=fault_unit bash build/compact/src/tb/unit/run_unit.sh sre_decompressor_tb"
says = "UNIT FAIL sre_decompressor_tb"

# Port p's read takes port p+1's flag.
[[fault]]
name = "ring_status_neighbour"
build = "patch -p1 -d build/compact/src < tests/cases/ring_status_neighbour.patch"
fails = "bench"

# A discarded fill beat counts ahead of a new beat of its port. Only restart_beside_hold sees it, which the
# sign-off bench leaves to the extra runs, so the copy's own bench script runs it.
[[fault]]
name = "restart_skip_counted"
build = "patch -p1 -d build/compact/src < tests/cases/restart_skip_counted.patch"
command = "BENCH_BUILD=fault_bench bash build/compact/src/tb/run_bench.sh"
says = "BENCH FAIL"

# The fill takes its pair from an urgent read.
[[fault]]
name = "urgent_read_loses"
build = "patch -p1 -d build/compact/src < tests/cases/urgent_read_loses.patch"
fails = "bench"

# A continuing read goes to the round robin with the other reads.
[[fault]]
name = "continuing_read_loses"
build = "patch -p1 -d build/compact/src < tests/cases/continuing_read_loses.patch"
fails = "bench"

# The fabric reset flag and the request toggle each sample hresetn, which only the crossing's unit bench can split.
[[fault]]
name = "hresetn_split"
build = "patch -p1 -d build/compact/src < tests/cases/hresetn_split.patch"
command = "UNIT_BUILD=fault_unit bash build/compact/src/tb/unit/run_unit.sh sre_cdc_tb"
says = "UNIT FAIL sre_cdc_tb"

[[rebuilt]]
committed = "views/compact/harbory_sre.lef"
built = "build/compact/views/harbory_sre.lef"

[[rebuilt]]
committed = "views/compact/harbory_sre_ss.lib"
built = "build/compact/views/harbory_sre_ss.lib"

[[rebuilt]]
committed = "views/compact/harbory_sre_ff.lib"
built = "build/compact/views/harbory_sre_ff.lib"

[[rebuilt]]
committed = "views/compact/harbory_sre_shift_ss.lib"
built = "build/compact/views/harbory_sre_shift_ss.lib"

[[rebuilt]]
committed = "views/compact/harbory_sre_shift_ff.lib"
built = "build/compact/views/harbory_sre_shift_ff.lib"

[[rebuilt]]
committed = "views/compact/pin_order.csv"
built = "build/compact/views/pin_order.csv"

[[rebuilt]]
committed = "views/compact/bank_report.rst"
built = "build/compact/views/bank_report.rst"
