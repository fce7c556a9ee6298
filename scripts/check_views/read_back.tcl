# Read a block's views back for the views check

foreach name {TECH_LEF LEF LIBERTY DRIVER_LIB WRAPPER CONSTRAINTS PORTS DUMP TOP THREADS} {
    if {![info exists ::env($name)]} { error "check_views: environment variable $name is not set" }
}
set_thread_count $::env(THREADS)
set top $::env(TOP)
set instance u_top

# link the views alone in an empty wrapper
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)
read_liberty $::env(DRIVER_LIB)
read_verilog $::env(WRAPPER)
link_design ${top}_wrapper

set dump [open $::env(DUMP) w]

# write the outline and every pin shape of the LEF, in microns
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "check_views: $::env(LEF) has no macro $top" }
puts $dump [join [list size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] "\t"]
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
            puts $dump [join [list lef [$term getName] [$term getIoType] [$term getSigType] [$layer getName] {*}$corners] "\t"]
        }
    }
}

# write the model's pins, a bus bit by bit, with their directions
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} { error "check_views: $::env(LIBERTY) has no cell $top" }
foreach pin [get_lib_pins [get_full_name $cell]/*] {
    puts $dump [join [list lib [get_name $pin] [get_property $pin direction]] "\t"]
}

# apply the port budgets
read_sdc $::env(CONSTRAINTS)

# write each port's arcs from its clock and its timing under its budget
set handle [open $::env(PORTS)]
set ports [split [string trim [read $handle]] "\n"]
close $handle
foreach line $ports {
    lassign [split $line "\t"] port clock
    set pin [get_pins -quiet $instance/$port]
    set clock_pin [get_pins -quiet $instance/$clock]
    if {$pin eq "" || $clock_pin eq ""} continue
    foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        foreach arc [$edge timing_arcs] {
            puts $dump [join [list arc $port $clock [$arc role] [$arc from_edge_name] [$arc to_edge_name]] "\t"]
        }
    }
    set outer [expr {[get_property $pin direction] eq "input" ? [get_pins $pin] : [get_ports $port]}]
    set values {}
    foreach name {slack_max slack_min arrival_max arrival_min required_max required_min} {
        lappend values [get_property $outer $name]
    }
    puts $dump [join [list timing $port {*}$values] "\t"]
}
close $dump
puts "check_views: wrote $::env(DUMP)"
