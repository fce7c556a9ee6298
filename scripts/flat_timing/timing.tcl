# Flat timing of the top-level buses

if {![info exists ::env(OUT)]} { error "flat: environment variable OUT is not set" }
source [file dirname [info script]]/link.tcl
set out $::env(OUT)
file mkdir [file dirname $out]
set report [open $out w]

source [file dirname [info script]]/buses.tcl

# Write a path's slack and ends, then each pin with its cell and net
proc write_path {label end} {
    global report
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $report [join [list end {*}$label [format %.2f [get_property $end slack]] \
        [get_full_name $start] [get_full_name $finish]] \t]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        set cell [get_cells -quiet -of_objects $pin]
        puts $report [join [list point {*}$label [get_full_name $pin] \
            [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}] \
            [expr {[llength $net] ? [get_full_name $net] : ""}] [format %.2f [get_property $point arrival]]] \t]
    }
}

# Return the worst path end, or an empty string where no path is timed
proc worst_end {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint {*}$args] {
        if {[llength $::capture] && [owner_of [get_full_name [get_property $end endpoint]]] ne $::capture} continue
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# whole design
set capture {}
foreach side {max min} {
    set end [worst_end $side]
    if {$end eq ""} { error "flat: no path is timed for [expr {$side eq "max" ? "setup" : "hold"}]" }
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "flat: %s %s %s worst slack %.1f ps, %d failing endpoints" $mode $corner $check [get_property $end slack] $failing]
    puts $report [join [list design $check $failing] \t]
    write_path [list design "whole design" $check] $end
}

# each bus hop, and the scan chains in shift mode
set timed $hops
if {$mode eq "shift"} { lappend timed {*}$scan_hops }
foreach hop $timed {
    lassign $hop bus name instance patterns direction capture
    set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns { string cat $instance/$pattern }]]
    if {![llength $pins]} { error "flat: $bus, $name matches no pin of $instance" }
    puts $report [join [list bus $bus $name [llength $pins] [join [lsort [lmap pin $pins { get_full_name $pin }]] " "]] \t]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set end [worst_end $side -through $pins]
        if {$end eq ""} { error "flat: no $check path of $bus, $name ends in $capture" }
        write_path [list $bus $name $check] $end
        puts [format "flat: %-16s %-20s %2d bits %-5s %7.1f ps" $bus $name [llength $pins] $check [get_property $end slack]]
    }

    # Record each bit's worst setup path, whose wires make up that bit's run from register to register.
    set bits 0
    foreach pin $pins {
        set end [worst_end max -through $pin]
        if {$end eq ""} continue
        set route [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
        puts $report [join [list bit $bus $name [get_full_name $pin] [format %.2f [get_property $end slack]] [join $route " "]] \t]
        incr bits
    }
    puts [format "flat: %-16s %-20s %2d bits with a setup path" $bus $name $bits]
}

# Record where the clock enters each partition, at the first cell behind its clock pin, to give the
# feedthrough delay from one partition to the next.
foreach {instance master} $partitions {
    set entry ""
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[owner_of [get_full_name $pin]] eq $instance && [get_property $pin direction] eq "input"
            && [llength [get_cells -quiet -of_objects $pin -filter "is_hierarchical == false"]]} {
            set entry $pin
            break
        }
    }
    if {$entry eq ""} { error "flat: no cell behind $instance/clk" }
    set early [get_property $entry arrival_min_rise]
    set late [get_property $entry arrival_max_rise]
    puts $report [join [list clock $instance [get_full_name $entry] [format %.2f $early] [format %.2f $late]] \t]
}

close $report
puts "flat: wrote $out"
