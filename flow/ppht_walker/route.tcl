# Walker partition routing

source flow/lib/start.tcl
source flow/ppht_walker/setup.tcl
foreach part {route report} { source flow/lib/$part.tcl }

set ::clock_tree_built 1
open_design 4_clock {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_repaired

# antennas
check_antenna_rules 5_global_route

# detailed route
route_detailed $build/5_route_drc.rpt $top_layer
check_antenna_rules 5_route
save_stage 5_route
