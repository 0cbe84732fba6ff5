# Deferred-operation queue, ECO revision at 1.25 ns
#
# The revision starts from the base revision's routed database and changes
# it only by the scripted rounds in flow/eco/ (see doc/integration.rst and
# runs/index.rst). Everything below the targets repeats the base
# configuration (signoff/doq.toml): modes, macro, inserted scan and port
# budgets are the same.
include = ["signoff/doq.limits.toml", "signoff/benches.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/eco/final"

[files]
synth = "build/synth/doq.v"
def = "$layout/doq.def"
gds = "$layout/doq.gds"

# Frozen since the base revision's routed layout
# No exception is needed. Fill that a round places again is not a start cell that moves, and
# the supply layers above the signal routing carry the power grid alone.
[frozen]
start = "build/pnr/final/doq.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# Targets of the revision: the functional clock at 1.25 ns
[[goal]]
figure = "period_ns"
max = 1.25

[[mode]]
name = "func"
sdc = ["constraints/doq_func.sdc"]
vars = { PERIOD = "1250" }

# Activity of the sustained workload at the revision's period
[power]
workload = "test=workload,seed=1 +period_ns=1.25"

[[mode]]
name = "shift"
sdc = ["constraints/doq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Budgets that the limits leave open, derived in the constraints guide
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "iss_ready*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "rel_req_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 40]

[[timing.port]]
name = "evt_bank_stall"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[allow]]
what = "constant_output"
names = ["rel_tag[0]", "rel_tag[1]", "rel_tag[9]", "rel_tag[10]", "rel_tag[18]", "rel_tag[19]", "rel_tag[27]", "rel_tag[28]"]
reason = "release lane k carries only tags whose bits 1:0 equal k, so those two bits of each lane are constant"
