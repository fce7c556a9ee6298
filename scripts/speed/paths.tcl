# Failing paths of a loaded design

# Format a time, or nan where the timer gives none
proc time_text {value} {
    if {[catch {format %.2f $value} text]} { return nan }
    return $text
}

# Write each endpoint's worst path below the slack limit, pin by pin, with the clock arrivals at both ends
proc write_paths {report side limit} {
    set ::unreadable 0
    set ends [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
        set points [get_property $end points]
        # A long listing of a flat design leaves some paths without readable points: keep their ends.
        if {[catch {get_property [lindex $points 0] arrival} launch]} { set launch nan }
        set launch [time_text $launch]
        if {$launch eq "nan"} {
            set points {}
            incr ::unreadable
        }
        puts $report [join [list path $side [format %.2f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [time_text $launch] [get_name [get_property $end endpoint_clock]]] \t]
        foreach point $points {
            # Hierarchical pins of the flat design carry no arrival of their own.
            if {[catch {get_property $point arrival} arrival] || [catch {get_property $point pin} pin]} continue
            set cell [get_cells -quiet -of_objects $pin]
            set net [get_nets -quiet -of_objects $pin]
            puts $report [join [list point [get_full_name $pin] \
                [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}] \
                [expr {[llength $net] ? [get_full_name $net] : ""}] [time_text $arrival]] \t]
        }
    }
    puts "speed: $side [llength $ends] path ends written, $::unreadable of them without points"
}

set report [open $::env(OUT) w]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0}]
write_paths $report max $limit
write_paths $report min $limit
close $report
puts "speed: wrote $::env(OUT)"
