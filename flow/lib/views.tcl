# Partition views for the top

source flow/lib/start.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)

# one corner per session, extracted wires, and constraints without driving cells
set sdc $build/views.sdc
set ::clock_tree_built 1
read_views $corner $macros $blocks
read_db $build/6_final.odb
read_sdc $sdc
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]

set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $build/${level}_$name.lib
puts "views: wrote $build/${level}_$name.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    puts "views: wrote $build/$level.lef"
}
