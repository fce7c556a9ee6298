# Routing checks

# The kit has no antenna rules, so this confirms only that none is broken. A count above 0 stops the run.
proc check_antenna_rules {name} {
    set count [check_antennas]
    puts "route: $name antenna violations $count"
    if {$count > 0} { error "route: $count antenna violations at $name" }
}

# Markers left in a router report, which holds one 'violation type' entry for each
proc router_violations {report} {
    if {![file exists $report]} { error "route: no violation report $report" }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# A count above 0 stops the run
proc check_router_violations {report} {
    set count [router_violations $report]
    puts "route: $count router violations in $report"
    if {$count > 0} { error "route: $count router violations left" }
}

# Detailed route, and one more call where markers are left, which goes on from the wires of the first.
# A repair that adds cells among routed wires can leave a few knots that a second call opens.
# The router keeps to the signal layers from M2 up. Allowed on M1, it once joined two M2 wires by an
# M1 jog across a cell's pin, over the cell's V0, which breaks V0.M1.AUX.3 (the V0 must be exactly as
# wide as the M1 around it), a rule that the router does not know.
proc route_detailed {report top_layer} {
    set bottom_layer [lindex [split $::signal_layers -] 0]
    for {set pass 1} {$pass <= 2} {incr pass} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
        set count [router_violations $report]
        puts "route: detailed route pass $pass leaves $count router violations"
        if {$count == 0} break
    }
}

# Extract the routed wires and hand them to the timer through a SPEF file, which is kept
proc read_extracted {name} {
    global build platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$name.spef
    read_spef $build/$name.spef
}
