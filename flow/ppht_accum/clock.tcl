# Accumulator partition clock tree

source flow/lib/start.tcl
source flow/ppht_accum/setup.tcl
foreach part {clock spares report} { source flow/lib/$part.tcl }

open_design 3_place {SS FF}
estimate_parasitics -placement

# register tree
# The tree starts below the root buffer beside the clock pin, and the SRAM clock pins are sinks of it,
# each on a leaf buffer of its own. The feedthrough chain to clk_out stays as the floorplan built it.
set_cts_config -skip_nets [feedthrough_nets clk_out]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_skew
set_propagated_clock [all_clocks]
keep_spare_flops

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_stage 4_clock_built

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_clock
save_stage 4_clock
