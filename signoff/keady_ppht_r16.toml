# Release 1.6: STATUS phase bits, the register port's capture at reg_rst_n and release 1.5's STATUS bit 7,
# laid out by a new run of the top on the patched copy, with release 1.4's partitions
include = "signoff/keady_ppht.limits.toml"
design = "build/keady_ppht_r16/design.json"
patience = 3

[files]
synth = "build/keady_ppht_r16/build/keady_ppht/1_synth.v"
def = "build/keady_ppht_r16/build/keady_ppht/6_final.def"
gds = "build/keady_ppht_r16/build/keady_ppht/6_final.gds"

# The top's goals of release 1.4: clk at 666 ps and power on the workload at most 420 mW
[[goal]]
figure = "period_ns"
max = 0.666

[[goal]]
figure = "power_mw"
max = 420

[[mode]]
name = "func"
sdc = ["build/keady_ppht_r16/src/constraints/keady_ppht.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/keady_ppht_r16/src/constraints/keady_ppht.shift.sdc"]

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

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_q*", "u_register_bridge.u_reset_sync.stage2*"]
reason = "the request level, raised in reg_clk and held until the acknowledge returns, and dropped at once by the handshake reset, enters clk through u_register_file.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_q*"]
reason = "the acknowledge level, raised in clk once the access is made, enters reg_clk through u_register_bridge.u_acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset_sync.stage2*"]
reason = "the clk domain's reset clears both stages of u_register_bridge.u_reset_sync at once and is released through them in reg_clk, so that it alone clears the request level and the hold registers"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.hold_we_q*", "u_register_bridge.hold_addr_q*", "u_register_bridge.hold_wdata_q*"]
reason = "direction, address and data are held stable from the capture until the acknowledge returns, and clk reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data_q*"]
reason = "the read data is loaded in clk before the acknowledge level rises and is held until the request falls, and reg_clk captures it only when the synchronized acknowledge completes the request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through ppht_reset_sync in the domain that they reset"

# The scan inputs carry data only in shift mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_accum*.scan_in", "u_walker.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is 0, so the scan inputs reach only the SI pins of scan flops, whose data no flop takes; shift mode times them at 10 ns"

# Registers are 32-bit words at byte addresses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the two low address bits select a byte within a 32-bit register, which the register port ignores"

# The change touches keady_ppht, ppht_register_file, ppht_loader, ppht_dispatcher, ppht_register_bridge
# and ppht_reset_sync. Every other module is as in release 1.4, whose mutant check drew over all of them.
[[mutants.keep]]
module = "ppht_accum"
reason = "partition unchanged since release 1.4"

[[mutants.keep]]
module = "ppht_walker"
reason = "partition unchanged since release 1.4"

[[mutants.keep]]
module = "ppht_pool"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "ppht_peak_station"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "ppht_output_queue"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "ppht_event_counter"
reason = "unchanged since release 1.4"

[[mutants.keep]]
module = "ppht_sync2"
reason = "unchanged since release 1.4"

# Faults that the new run's own checks must catch

# Release 1.5's routed top in the new run's place must fail the proof against the patched RTL.
[[fault]]
name = "r16_equiv_old_top"
build = "cp build/keady_ppht/6_final.odb build/keady_ppht_r16/build/keady_ppht/6_final.odb"
command = "make r16-equiv-keady_ppht EQUIV_THREADS=1"
says = "layout NOT equivalent"
needs = ["build/keady_ppht/6_final.odb", "build/keady_ppht_r16/design.json", "build/keady_ppht_r16/src/*", "build/keady_ppht_r16/build/keady_ppht/*", "build/keady_ppht_r16/build/*/*_ss.lib"]

# A partition of the new run's build that differs from release 1.4's must fail the comparison.
[[fault]]
name = "r16_partition_def_changed"
build = "sed -i '1s/$/ /' build/keady_ppht_r16/build/ppht_walker/6_final.def"
command = "make r16-release-defs"
says = "DIFFERS"
needs = ["build/keady_ppht_r16/build/*/6_final.def"]
