# Accumulator partition sign-off configuration
include = "signoff/ppht_accum.limits.toml"
design = "designs/ppht_accum.json"

[files]
synth = "build/ppht_accum/1_synth.v"
def = "build/ppht_accum/6_final.def"
gds = "build/ppht_accum/6_final.gds"

# Port budgets of the partition, derived in doc/plan.rst
[[timing.port]]
name = ["bc_in_*", "pk_in_*"]
modes = ["func"]
input_ns = [0.0, 0.402]

[[timing.port]]
name = ["bc_out_*"]
modes = ["func"]
output_ns = [0.0, 0.114]

[[timing.port]]
name = ["pk_out_*"]
modes = ["func"]
output_ns = [0.0, 0.466]

# clk_out is the clock itself on its way to the partition above, so its budget counts from the clock pin
[[timing.port]]
name = ["clk_out"]
modes = ["func"]
output_ns = [0.0, 0.545]
against = "pin"

[[timing.port]]
name = ["clk_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.352]

[[timing.port]]
name = ["rst_n_out"]
modes = ["func"]
output_ns = [0.0, 0.352]

[[timing.port]]
name = ["acc_id_in"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["acc_id_out"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.143]
output_ns = [0.0, 0.143]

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

# Release 1.2: the accumulator's share of the top's power goal, with its SRAMs clocked only when enabled
[[goal]]
figure = "power_mw"
max = 48

[[mode]]
name = "func"
sdc = ["constraints/ppht_accum.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppht_accum.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# SRAMs of the rest of the design, which the top's bench instantiates around this partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_fwd_out*", "scan_ret_in*", "scan_en_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Faults that the project's own checks must catch in this partition
# Past 3 GB a fault's copy holds only the built files that needs lists, and make would rebuild any
# stage that the copy lacks.
[[fault]]
name = "moved_north_pin"
build = "python3 tests/faults/damage_def.py ppht_accum moved_north_pin"
command = "make check SIMULATION_THREADS=1"
says = "bc_out_x[3] at x"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/2_floorplan.def", "build/*/3_place.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef"]

[[fault]]
name = "detached_scan_input"
build = "python3 tests/faults/damage_def.py ppht_accum detached_scan_input"
command = "make scan-shift SCAN_SHIFT_FORMAT=def SCAN_SHIFT_LEVELS=ppht_accum SIMULATION_THREADS=1"
says = "reaches nothing"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/3_place.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef"]

[[fault]]
name = "spare_cluster_moved"
build = "python3 tests/faults/damage_def.py ppht_accum spare_cluster_moved"
command = "make check-spares SPARES_LEVELS=ppht_accum"
says = "from the nearest cluster, beyond 30 um"
needs = ["build/*/3_place.def"]
