# Top-level sign-off configuration
include = "signoff/keady_ppht.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/keady_ppht/1_synth.v"
def = "build/keady_ppht/6_final.def"
gds = "build/keady_ppht/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/keady_ppht.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keady_ppht.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "ppht_accum"
lef = "build/ppht_accum/ppht_accum.lef"
gds = "build/ppht_accum/6_final.gds"
lib = { slow = "build/ppht_accum/ppht_accum_ss.lib", typical = "build/ppht_accum/ppht_accum_tt.lib", fast = "build/ppht_accum/ppht_accum_ff.lib" }

[[macro]]
name = "ppht_walker"
lef = "build/ppht_walker/ppht_walker.lef"
gds = "build/ppht_walker/6_final.gds"
lib = { slow = "build/ppht_walker/ppht_walker_ss.lib", typical = "build/ppht_walker/ppht_walker_tt.lib", fast = "build/ppht_walker/ppht_walker_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
