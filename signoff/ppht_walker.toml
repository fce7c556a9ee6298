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

# Release 1.3: the 1.5 GHz speed grade, clk at 666 ps against the specification's longest 714 ps
[[goal]]
figure = "period_ns"
max = 0.666

# Release 1.2: the walker's share of the top's power goal, with its SRAMs clocked only when enabled
[[goal]]
figure = "power_mw"
max = 40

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

# Faults that the project's own checks must catch in this partition
# Past 3 GB a fault's copy holds only the built files that needs lists, and make would rebuild any
# stage that the copy lacks.
[[fault]]
name = "detached_scan_input"
build = "python3 tests/faults/damage_def.py ppht_walker detached_scan_input"
command = "make check SIMULATION_THREADS=1"
says = "breaks after"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/2_floorplan.def", "build/*/3_place.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef"]

[[fault]]
name = "unclocked_flop"
build = "python3 tests/faults/damage_def.py ppht_walker unclocked_flop"
command = "make scan-shift SCAN_SHIFT_FORMAT=def SCAN_SHIFT_LEVELS=ppht_walker SIMULATION_THREADS=1"
says = "bits wrong"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/3_place.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef"]

[[fault]]
name = "spare_output_loaded"
build = "python3 tests/faults/damage_def.py ppht_walker spare_output_loaded"
command = "make check-spares SPARES_LEVELS=ppht_walker"
says = "spare_c00_nand2_0 Y drives"
needs = ["build/*/3_place.def"]
