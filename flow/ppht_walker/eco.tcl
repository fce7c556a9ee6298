# Walker partition repair on extracted wires

source flow/lib/start.tcl
source flow/ppht_walker/setup.tcl
foreach part {route report} { source flow/lib/$part.tcl }

set ::clock_tree_built 1
open_design 5_route {SS FF}
check_router_violations $build/5_route_drc.rpt

# timing as routed
read_extracted 5_eco_routed
report_stage 5_eco_routed

# Repair only a design that misses setup or the routed hold margin, place the new cells and route what
# they touched. A design that meets both keeps its routes.
if {[design_slack max] < $setup_margin || [design_slack min] < $routed_hold_margin} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    route_detailed $build/5_eco_drc.rpt $top_layer
} else {
    puts "eco: timing met on extracted wires, nothing repaired"
    file copy -force $build/5_route_drc.rpt $build/5_eco_drc.rpt
}
check_antenna_rules 5_eco
check_router_violations $build/5_eco_drc.rpt

# Save before extraction, which drops the router's patches.
save_stage 5_eco
read_extracted 5_eco
report_stage 5_eco
