# Top-level clock trees

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
foreach part {clock spares report} { source flow/lib/$part.tcl }

open_design 3_place {SS FF}
estimate_parasitics -placement

# register trees
# Each tree starts below the root buffer beside its clock pin. The partitions are sinks of the clk tree
# at the insertion delay that their timing views give, so the tree is balanced to the registers of
# u_accum0 and u_walker. The clock that each accumulator partition passes to the next keeps its short
# straight wire.
set_cts_config -skip_nets [concat {clk reg_clk} [block_pin_nets ppht_accum clk_out]]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_skew
set_propagated_clock [all_clocks]
keep_spare_flops

# port budgets against the built trees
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
