# Walker partition sign-off configuration
include = "signoff/ppht_walker.limits.toml"
design = "designs/ppht_walker.json"

[files]
synth = "build/ppht_walker/1_synth.v"
def = "build/ppht_walker/6_final.def"
gds = "build/ppht_walker/6_final.gds"

# Port budgets of the partition, derived in doc/plan.rst
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.143]
output_ns = [0.0, 0.143]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ppht_walker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppht_walker.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# SRAMs of the rest of the design, which the top's bench instantiates around this partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
