# Pin placement

# Expand name[a..b] into single bits; other names stay as they are
proc expand_bits {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\.\.(\d+)\]$} $name -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set i $first} {$i != $last + $step} {incr i $step} {
                lappend bits "$base\[$i\]"
            }
        } else {
            lappend bits $name
        }
    }
    return $bits
}

# Every port must be placed exactly once, and only ports of the design may be named
proc check_pin_list {pins} {
    set block [ord::get_db_block]
    set seen {}
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} { error "pins: $pin is no port of [$block getName]" }
        if {[dict exists $seen $pin]} { error "pins: $pin is named twice" }
        dict set seen $pin 1
    }
    set missing {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $seen $name]} { lappend missing $name }
    }
    if {[llength $missing]} { error "pins: [llength $missing] ports have no place, such as [lrange $missing 0 4]" }
}

# Place pins at the given offsets along one edge: south and north take x, west and east take y
proc place_pins_at {pins offsets edge layer} {
    set die [[ord::get_db_block] getDieArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin $pins offset $offsets {
        switch $edge {
            south { set location [list $offset [expr {[$die yMin] / double($unit)}]] }
            north { set location [list $offset [expr {[$die yMax] / double($unit)}]] }
            west  { set location [list [expr {[$die xMin] / double($unit)}] $offset] }
            east  { set location [list [expr {[$die xMax] / double($unit)}] $offset] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
}

# Offsets that spread count pins evenly from first to last, on the tracks of a layer (pitch, offset)
proc spread_offsets {count first last pitch track_offset} {
    set step [expr {$count < 2 ? 0 : floor(($last - $first) / ($count - 1) / $pitch) * $pitch}]
    if {$count > 1 && $step < 2 * $pitch} { error "pins: $count pins do not fit between $first and $last um" }
    set start [expr {($first + $last - $step * ($count - 1)) / 2.0}]
    set start [expr {round(($start - $track_offset) / $pitch) * $pitch + $track_offset}]
    set offsets {}
    for {set i 0} {$i < $count} {incr i} {
        lappend offsets [format %.3f [expr {$start + $i * $step}]]
    }
    return $offsets
}

# Centre of a placed pin in microns
proc pin_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Each north pin must lie at exactly the x of its south partner; the first skip south pins have none
proc check_pin_partners {south north skip} {
    set worst 0.0
    foreach upper $north lower [lrange $south $skip [expr {$skip + [llength $north] - 1}]] {
        set gap [expr {abs([lindex [pin_center $upper] 0] - [lindex [pin_center $lower] 0])}]
        if {$gap > 0.0005} { error "pins: $upper lies $gap um off the x of $lower" }
    }
    puts "pins: [llength $north] north pins lie at the x of their south partners"
}

# Pins in the order of a numbered list under a heading of a reStructuredText document, one
# "number name" line each, numbered from 1 without a gap
proc pin_order_from_document {file heading} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -exact $lines $heading]
    if {$start < 0} { error "pins: $file has no section '$heading'" }
    set pins {}
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[regexp {^\s+(\d+)\s+(\S+)\s*$} $line -> number name]} {
            if {$number != [llength $pins] + 1} { error "pins: entry $number of '$heading' is out of sequence" }
            lappend pins $name
        } elseif {[llength $pins] && [regexp {^\S} $line]} {
            break
        }
    }
    if {![llength $pins]} { error "pins: section '$heading' of $file lists no pins" }
    puts "pins: [llength $pins] pins in the order of $file, '$heading'"
    return $pins
}
