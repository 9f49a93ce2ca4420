include = ["signoff/harbory_sre.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[vars]
layout = "build/g1250/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/eco.def"
gds = "$layout/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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

[[rebuilt]]
committed = "views/g1250/harbory_sre.lef"
built = "build/g1250/views/harbory_sre.lef"

[[rebuilt]]
committed = "views/g1250/harbory_sre_ss.lib"
built = "build/g1250/views/harbory_sre_ss.lib"

[[rebuilt]]
committed = "views/g1250/harbory_sre_ff.lib"
built = "build/g1250/views/harbory_sre_ff.lib"

[[rebuilt]]
committed = "views/g1250/harbory_sre_shift_ss.lib"
built = "build/g1250/views/harbory_sre_shift_ss.lib"

[[rebuilt]]
committed = "views/g1250/harbory_sre_shift_ff.lib"
built = "build/g1250/views/harbory_sre_shift_ff.lib"

[[rebuilt]]
committed = "views/g1250/pin_order.csv"
built = "build/g1250/views/pin_order.csv"

[[rebuilt]]
committed = "views/g1250/bank_report.rst"
built = "build/g1250/views/bank_report.rst"
