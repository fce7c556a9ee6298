# Top-level sign-off configuration
include = "signoff/keady_ppht.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/keady_ppht/1_synth.v"
def = "build/keady_ppht/6_final.def"
gds = "build/keady_ppht/6_final.gds"

# Release 1.3: the 1.5 GHz speed grade, clk at 666 ps against the specification's longest 714 ps
[[goal]]
figure = "period_ns"
max = 0.666

# Release 1.2: power on the testbench's workload at most 420 mW, about 11 % below release 1.1's 470.9 mW
[[goal]]
figure = "power_mw"
max = 420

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

# Faults that the project's own checks across the levels must catch
# Past 3 GB a fault's copy holds only the built files that needs lists, and make would rebuild any
# stage that the copy lacks.
[[fault]]
name = "pin_order_swap"
build = "python3 tests/faults/damage_def.py keady_ppht pin_order_swap"
command = "make check SIMULATION_THREADS=1"
says = "s_axis_tdata[1] where the table has s_axis_tdata[0]"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/2_floorplan.def", "build/*/3_place.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef"]

[[fault]]
name = "crossed_scan_inputs"
build = "python3 tests/faults/damage_def.py keady_ppht crossed_scan_inputs"
command = "make scan-shift SCAN_SHIFT_FORMAT=def SCAN_SHIFT_LEVELS=keady_ppht SIMULATION_THREADS=1"
says = "ends at scan_out[3], not scan_out[2]"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/3_place.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef"]

[[fault]]
patch = "tests/faults/four_state_output_valid.patch"
command = "make four-state SIMULATION_THREADS=1"
says = "m_axis_tvalid"

[[fault]]
patch = "tests/faults/four_state_segment_valid.patch"
command = "make four-state SIMULATION_THREADS=1"
says = "u_walker.sg_valid"

# A fault's copy holds no voltage files of the sign-off runs, so the IR sum reads a small set of
# reports that the command writes, unless the fault's build has written a damaged set
[[fault]]
name = "ir_sum_over_limit"
build = "python3 tests/faults/ir_sum_reports.py build/faults/ir_sum --own ppht_accum=16"
command = "test -d build/faults/ir_sum || python3 tests/faults/ir_sum_reports.py build/faults/ir_sum; make ir-sum BUILD=build/faults/ir_sum"
says = "MISS u_accum0 VSS"

[[fault]]
name = "ir_sum_stale_report"
build = "python3 tests/faults/ir_sum_reports.py build/faults/ir_sum --moved ppht_walker"
command = "test -d build/faults/ir_sum || python3 tests/faults/ir_sum_reports.py build/faults/ir_sum; make ir-sum BUILD=build/faults/ir_sum"
says = "was not made on its current"

[[fault]]
name = "views_lef_pin_removed"
build = "make check-views && python3 tests/faults/damage_views.py lef_pin_removed"
command = "make check-views"
says = "LEF: s_axis_tdata[5] is a port of the RTL but no pin of the LEF"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/6_final.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef", "build/views/*"]

[[fault]]
name = "views_output_late"
build = "make check-views && python3 tests/faults/damage_views.py output_late"
command = "make check-views"
says = "budget SS: m_axis_tdata[9] misses setup"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/6_final.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef", "build/views/*"]

# Flat timing takes minutes on one thread, so these wait for a release
[[fault]]
name = "flat_timing_resistive_wire"
build = "make hier-extract HIER_THREADS=1 && python3 tests/faults/damage_spef.py resistive"
command = "make flat-timing HIER_PARASITICS=own HIER_THREADS=1"
says = "MISS broadcast, top to u_accum0"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/6_final.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef", "build/hier/*"]
release = true

[[fault]]
name = "flat_timing_unannotated_wire"
build = "make hier-extract HIER_THREADS=1 && python3 tests/faults/damage_spef.py unannotated"
command = "make flat-timing HIER_PARASITICS=own HIER_THREADS=1"
says = "leaves out 1 routed nets"
needs = ["build/*.odb", "build/*/1_synth.v", "build/*/6_final.def", "build/*/6_final.spef", "build/*.lib", "build/*.lef", "build/hier/*"]
release = true

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/damage_def.py keady_ppht spare_input_floating"
command = "make check-spares SPARES_LEVELS=keady_ppht"
says = "spare_c00_nand2_0 A is not on spare_c00_low"
needs = ["build/*/3_place.def"]
