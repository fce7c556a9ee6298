# Top-level placement

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
foreach part {scan buffers spares report} { source flow/lib/$part.tcl }

open_design 2_floorplan

# First global placement, only to find where the flops lie. It is not timing driven, because that
# would buffer scan enable before its own tree is built.
global_placement -density $place_density

# one chain for each clock, stitched by location, and the scan enable tree
foreach chain $clock_chains {
    lassign $chain clock scan_in scan_out
    stitch_chains [flops_of_clock $clock] [list [list $scan_in $scan_out]] $scan_bands
}
build_buffer_tree [port_net scan_en] BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R 32 8 scan_enable

# Give each partition's scan enable pin a buffer beside it. Sharing a leaf with the loader's flops, the
# walker's pin ended 30 um from its buffer at 0.239 ns of slew against its 0.18 ns limit.
foreach instance {u_accum0 u_walker} { buffer_block_pin $instance scan_en BUFx4f_ASAP7_75t_R }

# spare cells: clusters beside the register port, the loader, the dispatcher, the peak station and the
# registers that face the partitions' buses, then wherever a site is still far from one
set seeds [list [concat [cells_centre u_register_bridge*] reg_clk] [cells_centre u_register_file*] [cells_centre u_loader*] [cells_centre u_dispatcher*] \
    [cells_centre u_peak_station*] [block_pin_neighbours_centre u_accum0] [block_pin_neighbours_centre u_walker]]
place_spares $seeds {clk clk_root_net reg_clk reg_clk_root_net} [functional_flop_clocks {clk reg_clk}]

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
