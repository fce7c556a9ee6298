# ECO routing of the changed nets

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
source flow/lib/route.tcl

# Every net that this pass does not route is special wiring here, so the router can move none of them.
# The low pass routes the nets whose wires stay below M5 with M4 as the top layer. The high pass joins the
# new pins of the nets that have wires above M4, which a lower top layer would route anew, and keeps
# their new wires below M5 as far as it can.
set pass $::env(ECO_PASS)
read_views {SS} $macros $blocks
read_def $build/eco_hold_$pass.def

# keep the changed nets below M5
set eco_layers M2-M4
set_routing_layers -signal $eco_layers -clock $eco_layers
set changed {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { lappend changed [$net getName] }
}
puts "eco: $pass pass routes [llength $changed] nets"
set_net_routing -layers $eco_layers [get_nets $changed]
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -verbose
set route_top [expr {$pass eq "low" ? "M4" : $top_layer}]
detailed_route -output_drc $build/eco_route_drc_$pass.rpt -bottom_routing_layer M2 -top_routing_layer $route_top
check_router_violations $build/eco_route_drc_$pass.rpt
write_def $build/eco_routed_$pass.def
puts "eco: wrote $build/eco_routed_$pass.def"
