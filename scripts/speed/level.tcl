# One level alone at one corner

foreach name {LEVEL CORNER MODE NETLIST SPEF CONSTRAINTS OUT FLOW_HOME BUILD} {
    if {![info exists ::env($name)]} { error "speed: environment variable $name is not set" }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# read the cells, and the partitions' views at the top
source [file dirname [info script]]/../flat_timing/cells.tcl
read_cell_views $corner
if {$level eq "keady_ppht"} {
    foreach block {ppht_accum ppht_walker} {
        read_lef $::env(BUILD)/$block/$block.lef
        read_liberty $::env(BUILD)/$block/${block}_[string tolower $corner].lib
    }
}

# read the routed level and its parasitics
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/$level.$::env(MODE).sdc
set_propagated_clock [all_clocks]
puts "speed: $level, $::env(MODE) mode at $corner"

source [file dirname [info script]]/paths.tcl
