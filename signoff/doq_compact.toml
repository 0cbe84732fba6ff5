# Deferred-operation queue, compact derivative at 1.30 ns
include = ["signoff/doq_compact.limits.toml", "signoff/benches.toml"]
design = "design.json"
patience = 3

# The measuring pass in the base outline is timed and priced with -D layout=build/compact_measure/final
[vars]
layout = "build/compact/final"

[files]
synth = "build/synth/doq.v"
def = "$layout/doq.def"
gds = "$layout/doq.gds"

[[mode]]
name = "func"
sdc = ["constraints/doq_func.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched by clock-gate group and location after global placement"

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
