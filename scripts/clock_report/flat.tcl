# Flat clock latency and the registers at each boundary

if {![info exists ::env(OUT)]} { error "latency: environment variable OUT is not set" }
set scripts [file dirname [file dirname [file normalize [info script]]]]
source $scripts/flat_timing/link.tcl
source $scripts/flat_timing/buses.tcl
source $scripts/clock_report/latency.tcl
set handle [open $::env(OUT) w]

# every register
puts "latency: [write_latencies $handle] registers written"

# Record the pairs of registers that launch and capture across each bus hop, so that their clocks can be
# compared. The pairs come from timed paths, because get_fanin stops where a net enters a partition
# from another partition.
foreach hop $hops {
    lassign $hop bus name instance patterns direction capture
    set pins [get_pins -quiet -filter "direction == $direction" [lmap pattern $patterns { string cat $instance/$pattern }]]
    if {![llength $pins]} { error "latency: $bus, $name matches no pin of $instance" }
    set pairs {}
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
                     -unique_paths_to_endpoint] {
        set start [get_cells -quiet -of_objects [get_property $end startpoint]]
        set finish [get_cells -quiet -of_objects [get_property $end endpoint]]
        if {![llength $start] || ![llength $finish] || [owner_of [get_full_name $finish]] ne $capture} continue
        lappend pairs [list [get_full_name $start] [get_full_name $finish]]
    }
    set pairs [lsort -unique $pairs]
    foreach pair $pairs { puts $handle [join [list pair $bus $name {*}$pair] \t] }
    puts "latency: $bus, $name: [llength $pairs] register pairs"
}
close $handle
puts "latency: wrote $::env(OUT)"
