# Functional ECO on the routed top

source flow/lib/start.tcl
source flow/keady_ppht_eco1/setup.tcl
foreach part {route report scan} { source flow/lib/$part.tcl }
source flow/keady_ppht_eco1/patch.tcl

# release layout, timed on its own extracted wires
set ::clock_tree_built 1
set corners {SS FF}
read_views $corners $macros $blocks
read_db $release/6_final.odb
read_sdc $sdc
set_wire_values
read_spef $release/6_final.spef
foreach corner $corners {
    puts [format "eco: before %s setup %s hold %s" $corner [corner_slack $corner max] [corner_slack $corner min]]
}

# Fill comes out first, so that the new cells find room among the others.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# patch from the two netlists
apply_patch $patch_file
global_connect

# Read the constraints again, so that the router sees their exceptions on the new registers. The port
# budgets that this reading sets come from the release's wires, so timing is reported in a session
# of its own.
read_sdc $sdc

# legalize the new cells with every other cell locked
place_new_cells
check_placement

# route the nets whose pins changed
set rerouted [unroute_touched]
puts "eco: $rerouted nets to be routed"
global_route -end_incremental
route_detailed $build/6_final_drc.rpt $top_layer
check_antenna_rules 6_final
check_router_violations $build/6_final_drc.rpt

# fill every row again
filler_placement $fill_cells
global_connect
check_placement

# final database, DEF and netlist
save_stage 6_final

# The netlist leaves out the cells that have no signal pin (taps and fill).
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
