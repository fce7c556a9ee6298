# Functional patch on a routed database

# Operations of a patch file, one Tcl list a line
proc read_patch {path} {
    set operations {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lappend operations $line
    }
    close $handle
    return $operations
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Place a cell with its centre on a point; the legalizer moves it onto a row later.
proc place_centre {inst point} {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINVDC)} [[$inst getMaster] getName]]
}

# Nets whose pins change are rerouted, and a net that loses a load may leave its driver dead.
proc touch {net} {
    if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
}

# Nets kept from repair are dont_touch, which also bars edits by script: the flag is lifted for the
# edit and set again once the patch is in.
proc release_net {net} {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch false
        dict set ::eco_held_nets [$net getName] 1
    }
}

proc hold_nets_again {} {
    set block [ord::get_db_block]
    foreach name [dict keys $::eco_held_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setDoNotTouch true }
    }
}

proc remove_inst {inst} {
    foreach iterm [$inst getITerms] {
        release_net [$iterm getNet]
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

proc connect_pin {iterm net} {
    set before [$iterm getNet]
    if {$before eq $net} return
    release_net $before
    release_net $net
    touch $before
    if {$before ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# A net and the nets that repeat it through buffers, such as repair buffers or the scan enable tree
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} { lappend found $output }
        }
    }
    return $found
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# The copy of a signal whose driver lies nearest a point
proc nearest_net {net point} {
    lassign $point x y
    set best $net
    set best_distance ""
    foreach candidate [buffered_nets $net] {
        set driver [driver_point $candidate]
        if {$driver eq ""} continue
        set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# Net that a patch reference names, for a pin of an instance at a point
proc reference_net {reference point} {
    set block [ord::get_db_block]
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} { error "eco: no new net [lindex $reference 1]" }
            return $net
        }
        pin {
            set key [lrange $reference 1 2]
            if {![dict exists $::eco_pin_nets $key]} { error "eco: pin $key was not noted" }
            return [dict get $::eco_pin_nets $key]
        }
        old {
            set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
            if {$net eq "NULL"} { error "eco: [lindex $reference 1]/[lindex $reference 2] has no net" }
            return [nearest_net $net $point]
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no net on port [lindex $reference 1]"
            }
            return [nearest_net [$bterm getNet] $point]
        }
    }
    error "eco: unknown reference $reference"
}

# Scan chain

# Scan inputs and scan output ports that a net reaches through buffers and inverters
proc chain_ends {net {depth 0}} {
    set ends {}
    if {$depth > 16} { return $ends }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend ends $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend ends $iterm
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend ends {*}[chain_ends $output [expr {$depth + 1}]] }
        }
    }
    return $ends
}

proc end_name {end} {
    if {[string match *dbBTerm* $end]} { return [$end getName] }
    return "[[$end getInst] getName]/[[$end getMTerm] getName]"
}

# The net that feeds a removed scan flop's SI, traced back past other removed flops and the buffers
# and inverters between them
proc chain_source {inst removed} {
    set net [[$inst findITerm SI] getNet]
    set current $net
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[$source getName] in $removed && [$source findITerm SI] ne "NULL"} {
            return [chain_source $source $removed]
        }
        if {!([is_buffer $source] || [is_inverter $source])} break
        set current [[$source findITerm A] getNet]
    }
    return $net
}

# Join each chain across the scan flops that are removed. The next SI takes the removed flops' own
# chain input directly, and buffers left without loads are swept later.
proc restitch_chains {removed} {
    set joined 0
    foreach name $removed {
        set inst [find_inst $name]
        if {[$inst findITerm SI] eq "NULL"} continue
        set source [chain_source $inst $removed]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} continue
        foreach end [chain_ends $output] {
            if {[string match *dbBTerm* $end]} {
                set driver [[$end getNet] getFirstOutput]
                if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { error "scan: no buffer before [$end getName]" }
                set end [[$driver getInst] findITerm A]
            } elseif {[[$end getInst] getName] in $removed} {
                continue
            }
            connect_pin $end $source
            puts "scan: [end_name $end] now takes [$source getName], past $name"
            incr joined
        }
    }
    return $joined
}

# Flops of a chain of the top's own, in order, or an error where the chain breaks
proc chain_flops {scan_in scan_out} {
    set net [port_net $scan_in]
    set flops {}
    while {1} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            error "scan: chain $scan_in reaches [llength $ends] scan inputs or outputs from [$net getName]"
        }
        set end [lindex $ends 0]
        if {[string match *dbBTerm* $end]} {
            if {[$end getName] ne $scan_out} { error "scan: chain $scan_in ends at [$end getName]" }
            return $flops
        }
        set inst [$end getInst]
        if {$inst in $flops} { error "scan: chain $scan_in loops at [$inst getName]" }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { error "scan: chain $scan_in ends at [$inst getName]" }
    }
}

proc report_chains {when} {
    foreach chain $::clock_chains {
        lassign $chain clock scan_in scan_out
        set flops [chain_flops $scan_in $scan_out]
        set last [lindex $flops end]
        puts "scan: $when, chain $scan_in to $scan_out holds [llength $flops] flops, the last [$last getName]"
        if {[is_first_stage $last]} { error "scan: chain $scan_in ends on a synchronizer's first stage" }
    }
}

# Dead logic

# Remove a logic cell whose outputs drive nothing, and then what fed only it
proc sweep_cell {inst removed_var} {
    upvar 1 $removed_var removed
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
        } elseif {$net ne "NULL"} {
            lappend inputs $net
        }
    }
    lappend removed "[$inst getName] ([$master getName])"
    remove_inst $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { sweep_cell [$driver getInst] removed }
    }
}

proc sweep_nets {names} {
    set block [ord::get_db_block]
    set removed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { sweep_cell [$driver getInst] removed }
    }
    return $removed
}

# Apply the patch: remove, restitch, create and connect
proc apply_patch {path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set operations [read_patch $path]
    set ::eco_touched {}
    set ::eco_pin_nets {}
    set ::eco_created {}
    set ::eco_held_nets {}

    # note the nets of the pins that the patch names, before any edit
    foreach operation $operations {
        set references [list [lrange $operation 3 end]]
        if {[lindex $operation 0] in {redrive join}} { lappend references [concat pin [lrange $operation 1 2]] }
        foreach reference $references {
            if {[lindex $reference 0] ne "pin"} continue
            set key [lrange $reference 1 2]
            set net [[find_iterm [find_inst [lindex $key 0]] [lindex $key 1]] getNet]
            if {$net eq "NULL"} { error "eco: [join $key /] has no net" }
            dict set ::eco_pin_nets $key $net
        }
    }

    # The patch goes where the cells that it replaces stood.
    set removed {}
    set expected {}
    set points {}
    foreach operation $operations {
        lassign $operation kind name
        if {$kind eq "remove"} {
            lappend removed $name
            lappend points [inst_centre [find_inst $name]]
        } elseif {$kind eq "expect"} {
            lappend expected $name
        }
    }
    if {![llength $points]} {
        foreach operation $operations {
            lassign $operation kind name
            if {$kind in {redrive join}} { lappend points [inst_centre [find_inst $name]] }
        }
    }
    set anchor [mean_point $points]

    # chains first, while the removed flops still show them
    report_chains "before the patch"
    set joined [restitch_chains $removed]

    set places {}
    set replaced {}
    foreach name $removed {
        set inst [find_inst $name]
        dict set places $name [inst_centre $inst]
        remove_inst $inst
        puts "eco: removed $name"
    }
    set redriven {}
    foreach operation $operations {
        lassign $operation kind name pin
        if {$kind ne "redrive"} continue
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set iterm [find_iterm $inst $pin]
            release_net [$iterm getNet]
            touch [$iterm getNet]
            $iterm disconnect
            lappend redriven $name
        }
    }

    # new nets and cells, each where the cell that it replaces stood or at the patch's centre
    foreach operation $operations {
        lassign $operation kind name master replaces
        if {$kind eq "net"} {
            if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
            touch [odb::dbNet_create $block $name]
        } elseif {$kind eq "create"} {
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} { error "eco: no master $master" }
            if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
            set inst [odb::dbInst_create $block $cell $name]
            set point $anchor
            if {[dict exists $places $replaces]} {
                set point [dict get $places $replaces]
                dict set replaced $name 1
            }
            place_centre $inst $point
            lappend ::eco_created $name
            puts "eco: created $name ($master)"
        }
    }
    foreach operation $operations {
        set kind [lindex $operation 0]
        if {$kind eq "connect"} {
            lassign $operation kind name pin
            set inst [find_inst $name]
            connect_pin [find_iterm $inst $pin] [reference_net [lrange $operation 3 end] [inst_centre $inst]]
        } elseif {$kind eq "join"} {
            lassign $operation kind name pin
            set from [dict get $::eco_pin_nets [list $name $pin]]
            set to [reference_net [lrange $operation 3 end] [driver_point $from]]
            foreach iterm [$from getITerms] {
                if {![$iterm isOutputSignal]} { connect_pin $iterm $to }
            }
            foreach bterm [$from getBTerms] {
                release_net $from
                release_net $to
                $bterm disconnect
                $bterm connect $to
                touch $to
            }
        }
    }

    # dead logic, from the cells that lost their output net and from the nets that lost a load
    set swept {}
    foreach name $redriven {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { sweep_cell $inst swept }
    }
    lappend swept {*}[sweep_nets [dict keys $::eco_touched]]
    foreach item $swept { puts "eco: removed $item, which drove nothing" }
    set swept_names [lmap item $swept { lindex $item 0 }]
    foreach name $expected {
        if {$name ni $swept_names} { puts "eco: warning: $name was expected to drive nothing but stays" }
    }
    set emptied 0
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict unset ::eco_held_nets $name
            odb::dbNet_destroy $net
            dict unset ::eco_touched $name
            incr emptied
        }
    }

    # every input of a new cell must have a net
    foreach name $::eco_created {
        foreach iterm [[find_inst $name] getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                error "eco: $name/[[$iterm getMTerm] getName] has no net"
            }
        }
    }

    # each new cell moves to the centre of what it connects to
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach name $::eco_created {
            set inst [find_inst $name]
            if {[dict exists $replaced $name]} continue
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} { lappend points [inst_centre [$other getInst]] }
                }
            }
            if {[llength $points]} { place_centre $inst [mean_point $points] }
        }
    }

    hold_nets_again
    report_chains "after the patch"
    puts [format "eco: patch applied: %d cells removed, %d swept, %d created, %d scan inputs joined, %d nets touched, %d emptied" \
        [llength $removed] [llength $swept] [llength $::eco_created] $joined [dict size $::eco_touched] $emptied]
}

# Legalize the new cells alone: every other cell is locked where it stands, then given back its status.
proc place_new_cells {} {
    set held {}
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] in $::eco_created} continue
        dict set before $inst [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend held $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    set moved 0
    dict for {inst location} $before {
        if {[$inst getLocation] ne $location} { incr moved }
    }
    foreach name $::eco_created {
        set inst [find_inst $name]
        lassign [$inst getLocation] x y
        puts [format "eco: %s placed at (%.3f, %.3f) um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    puts "eco: $moved other cells moved in placement"
    return $moved
}

# Take the wires off every net whose pins changed, for the router to route again
proc unroute_touched {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort [dict keys $::eco_touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
        puts "eco: net $name to be routed"
    }
    return $count
}
