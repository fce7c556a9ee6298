# Accumulator partition placement

source flow/lib/start.tcl
source flow/ppht_accum/setup.tcl
foreach part {scan buffers spares report} { source flow/lib/$part.tcl }

open_design 2_floorplan

# First global placement, only to find where the flops lie. It is not timing driven, because that
# would buffer scan enable before its own tree is built.
global_placement -density $place_density

# stitch the chains by location and buffer scan enable
set flops [flops_of_clock clk]
stitch_chains $flops $scan_ports $scan_bands
build_buffer_tree [port_net scan_en] BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 32 8 scan_enable

# spare cells, in clusters spread over the rows
place_spares {} {clk clk_root_net} [functional_flop_clocks clk]

# A buffer at each port that switches, so that the port drives one short wire
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# place again with the chains, then repair and legalize
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
