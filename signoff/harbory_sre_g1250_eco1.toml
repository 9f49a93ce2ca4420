include = ["signoff/harbory_sre.limits.toml", "signoff/bumps.toml"]
# The patched copy of the RTL and testbench, which make writes from eco/format_error_w1c.patch.
design = "build/g1250/eco1/src/design.json"

[vars]
layout = "build/g1250/eco1"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/eco1.def"
gds = "$layout/eco1.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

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

# SPEED GRADE
# The 1.25 GHz grade of the block: the same limits, and its own core period.
[[goal]]
figure = "period_ns"
max = 0.800

# The bench runs at the period that design.json gives, 889 ps. Its figures count cycles and serve both grades, but the
# workload that gives the activity for power runs at this grade's period.
[power]
workload = "test=workload +period_ns=0.8"

# FUNCTIONAL ECO 1
# The layout is the grade's signed-off one with the patch and the spare cells added. Only the cells that the patch
# leaves without a load are removed, and only the spare flops join the clock tree.
[frozen]
start = "build/g1250/flow/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_093915_", "_096406_", "_096407_", "_096408_", "spare_port0_5", "spare_port0_17", "spare_port0_29",
  "spare_port0_41", "spare_port1_5", "spare_port1_17", "spare_port1_29", "spare_port1_41", "spare_port2_5",
  "spare_port2_17", "spare_port2_29", "spare_port2_41", "spare_port3_5", "spare_port3_17", "spare_port3_29",
  "spare_port3_41", "spare_port4_5", "spare_port4_17", "spare_port4_29", "spare_port4_41", "spare_port5_5",
  "spare_port5_17", "spare_port5_29", "spare_port5_41", "spare_port6_5", "spare_port6_17", "spare_port6_29",
  "spare_port6_41", "spare_port7_5", "spare_port7_17", "spare_port7_29", "spare_port7_41", "spare_crossbar_5",
  "spare_crossbar_17", "spare_crossbar_29", "spare_crossbar_41", "spare_fill_5", "spare_fill_17", "spare_fill_29",
  "spare_fill_41", "spare_regport_5", "spare_regport_17", "spare_regport_29", "spare_regport_41"]
reason = "_093915_ and _096406_ to _096408_ are the gates that the patch leaves without a load, and are removed. The 44 spare flops are plain flops clocked from their clusters' leaf clock nets, because a flop with a tied clock is an unclocked register to the timer and a sink without a clock to the clock report, so they join the tree as sinks."

# Counted before the run: the patch's 26 cells, a buffer for each of the 38 start nets that it reads (the most
# that the ECO stage adds to keep their load, which also leaves room for its few repair buffers), and the spare set
# of flow/eco1_spares.tcl, 528 spares and 88 tie cells.
[[goal]]
figure = "cells_added"
max = 680

[[goal]]
figure = "cells_moved"
max = 0

# The first ECO run's measure: the patch's nets, the start nets that feed it, the spares' tie nets and the leaf clock
# nets of the spare flops, and the neighbours that the router moved (runs/eco1.rst).
[[goal]]
figure = "nets_rerouted"
max = 269

# The sign-off bench takes twelve runs, which the released bench fills. The two directed runs of the clear count for
# coverage and mutants here, and make eco1_bench runs them with the twelve.
[[extra_bench]]
top = "harbory_sre_tb"
files = ["$layout/src/tb/sre_ref_model.sv", "$layout/src/tb/sre_stimulus.sv", "$layout/src/tb/harbory_sre_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=format_clear +seed=31", "+test=format_clear_running +seed=37"]

# Set wins over a clear in the same cycle, which only the decompressor's unit bench can see.
[[fault]]
name = "clear_wins"
build = "patch -p1 -d build/g1250/eco1/src < tests/cases/clear_wins.patch"
command = "UNIT_BUILD=fault_unit bash build/g1250/eco1/src/tb/unit/run_unit.sh sre_decompressor_tb"
says = "UNIT FAIL sre_decompressor_tb"

[[rebuilt]]
committed = "views/g1250/eco1/harbory_sre.lef"
built = "build/g1250/eco1/views/harbory_sre.lef"

[[rebuilt]]
committed = "views/g1250/eco1/harbory_sre_ss.lib"
built = "build/g1250/eco1/views/harbory_sre_ss.lib"

[[rebuilt]]
committed = "views/g1250/eco1/harbory_sre_ff.lib"
built = "build/g1250/eco1/views/harbory_sre_ff.lib"

[[rebuilt]]
committed = "views/g1250/eco1/harbory_sre_shift_ss.lib"
built = "build/g1250/eco1/views/harbory_sre_shift_ss.lib"

[[rebuilt]]
committed = "views/g1250/eco1/harbory_sre_shift_ff.lib"
built = "build/g1250/eco1/views/harbory_sre_shift_ff.lib"

[[rebuilt]]
committed = "views/g1250/eco1/pin_order.csv"
built = "build/g1250/eco1/views/pin_order.csv"

[[rebuilt]]
committed = "views/g1250/eco1/bank_report.rst"
built = "build/g1250/eco1/views/bank_report.rst"
