# Clock latency of the registers

# Write each register's clock, instance and clock pin arrival (early and late, rising edge). SRAMs,
# hardened blocks and clock gates are no registers of the tree and are left out.
proc write_latencies {handle} {
    set count 0
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} { error "latency: $clock reaches [get_full_name $pin] with no arrival" }
            puts $handle [join [list register [get_name $clock] [get_full_name $cell] \
                [format %.2f $early] [format %.2f $late]] \t]
            incr count
        }
    }
    return $count
}
