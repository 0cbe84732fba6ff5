# Deferred-operation queue, base revision at 1.30 ns
include = "signoff/doq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/doq.v"
def = "build/pnr/final/doq.def"
gds = "build/pnr/final/doq.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
