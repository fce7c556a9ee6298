# Walker partition placement

source flow/lib/start.tcl
source flow/ppht_walker/setup.tcl
foreach part {scan buffers spares report} { source flow/lib/$part.tcl }

open_design 2_floorplan

# First global placement, only to find where the flops lie. It is not timing driven, because that
# would buffer scan enable before its own tree is built.
global_placement -density $place_density

# stitch the chains by location and buffer scan enable
set flops [flops_of_clock clk]
stitch_chains $flops $scan_ports $scan_bands
# Use leaves of 16 loads, because leaves of 32 left the port registers in the west strip at 0.38 ns
# of slew against the 0.32 ns limit.
build_buffer_tree [port_net scan_en] BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 16 8 scan_enable

# spare cells, in clusters spread over the rows
place_spares {} {clk clk_root_net} [functional_flop_clocks clk]

# A buffer at each port that switches, so that the port drives one short wire
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# place again with the chains, then repair and legalize
global_placement -incremental -timing_driven -density $place_density

# Move the scan enable tree's leaves after their loads. Left where the first placement put the
# flops, a leaf drove a flop 106 um away at 0.328 ns of slew against the 0.32 ns limit.
center_tree_leaves scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
