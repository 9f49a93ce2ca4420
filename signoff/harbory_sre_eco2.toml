include = ["signoff/harbory_sre.limits.toml", "signoff/bumps.toml"]
# The patched copy of the RTL and testbench, which make writes from eco/format_error_w1c.patch and
# eco/ring_status_flag.patch.
design = "build/eco2/src/design.json"

[vars]
layout = "build/eco2"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/eco2.def"
gds = "$layout/eco2.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$layout/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$layout/src/tb/models/fakeregfile_64x64.sv"]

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

# METAL-ONLY ECO 2
# The layout is the grade's ECO 1 layout with spare cells rewired. Every cell keeps its master and place, fill
# included, and the spare flops were already on their leaves, so nothing is excepted.
[frozen]
start = "build/eco1/eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Counted from the patch before the run: 51 nets whose pins change (20 new nets, 8 tie nets that lose spare inputs,
# 21 tapped nets, and the response register's old D net and the hrdata[0] buffer's net). The first run's router moved
# 2 neighbours more (runs/eco2.rst).
[[goal]]
figure = "nets_rerouted"
max = 53

# The sign-off bench takes twelve runs, which the released bench fills. The directed runs of the clear and of the
# RING_STATUS flag count for coverage and mutants here, and make eco2_bench runs them with the twelve.
[[extra_bench]]
top = "harbory_sre_tb"
files = ["$layout/src/tb/sre_ref_model.sv", "$layout/src/tb/sre_stimulus.sv", "$layout/src/tb/harbory_sre_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=format_clear +seed=31", "+test=format_clear_running +seed=37", "+test=ring_status_flag +seed=41",
  "+test=ring_status_ports +seed=43", "+test=ring_status_in_flight +seed=47"]

# Set wins over a clear in the same cycle, which only the decompressor's unit bench can see.
[[fault]]
name = "clear_wins"
build = "patch -p1 -d build/eco2/src < tests/cases/clear_wins.patch"
command = "UNIT_BUILD=fault_unit bash build/eco2/src/tb/unit/run_unit.sh sre_decompressor_tb"
says = "UNIT FAIL sre_decompressor_tb"

# Port p's read takes port p+1's flag.
[[fault]]
name = "ring_status_neighbour"
build = "patch -p1 -d build/eco2/src < tests/cases/ring_status_neighbour.patch"
fails = "bench"

[[rebuilt]]
committed = "views/eco2/harbory_sre.lef"
built = "build/eco2/views/harbory_sre.lef"

[[rebuilt]]
committed = "views/eco2/harbory_sre_ss.lib"
built = "build/eco2/views/harbory_sre_ss.lib"

[[rebuilt]]
committed = "views/eco2/harbory_sre_ff.lib"
built = "build/eco2/views/harbory_sre_ff.lib"

[[rebuilt]]
committed = "views/eco2/harbory_sre_shift_ss.lib"
built = "build/eco2/views/harbory_sre_shift_ss.lib"

[[rebuilt]]
committed = "views/eco2/harbory_sre_shift_ff.lib"
built = "build/eco2/views/harbory_sre_shift_ff.lib"

[[rebuilt]]
committed = "views/eco2/pin_order.csv"
built = "build/eco2/views/pin_order.csv"

[[rebuilt]]
committed = "views/eco2/bank_report.rst"
built = "build/eco2/views/bank_report.rst"
