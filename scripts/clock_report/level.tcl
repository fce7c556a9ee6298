# Clock latency of one level alone

foreach name {LEVEL CORNER NETLIST PARASITICS OUT FLOW_HOME} {
    if {![info exists ::env($name)]} { error "latency: environment variable $name is not set" }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {[info commands set_thread_count] ne ""} { set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}] }
set scripts [file dirname [file dirname [file normalize [info script]]]]
source $scripts/flat_timing/cells.tcl
source $scripts/clock_report/latency.tcl

# read the level, with its blocks as macros
read_cell_views $corner
if {[info exists ::env(BLOCKS)]} {
    dict for {block views} $::env(BLOCKS) {
        lassign $views lef liberty
        if {[info commands read_lef] ne ""} { read_lef $lef }
        read_liberty $liberty
    }
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
read_sdc $constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set handle [open $::env(OUT) w]
puts "latency: $level at $corner, [write_latencies $handle] registers written"
close $handle
