# Buffer trees and feedthroughs

# Split loads {iterm x y} into groups of at most size, halving along the longer side of their box
proc bisect_loads {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 $half-1] $size] [bisect_loads [lrange $sorted $half end] $size]]
}

# Buffer tree on a net by location: groups of at most leaf_size loads get a buffer at their centre,
# and groups of at most trunk_size of those buffers get one more, until the driver sees one group.
# The tree is kept from later repair, which leaves nets under case analysis unbuffered.
proc build_buffer_tree {net leaf_cell trunk_cell leaf_size trunk_size prefix} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    set level 0
    set size $leaf_size
    set cell $leaf_cell
    set made 0
    while {[llength $loads] > $size} {
        set master [[ord::get_db] findMaster $cell]
        set next {}
        set index 0
        foreach group [bisect_loads $loads $size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
            set buffer [odb::dbInst_create $block $master "${prefix}_${level}_$index"]
            set output [odb::dbNet_create $block "${prefix}_${level}_${index}_net"]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm Y] connect $output
            [$buffer findITerm A] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set_dont_touch [get_nets [$output getName]]
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr made
        }
        set loads $next
        set size $trunk_size
        set cell $trunk_cell
        incr level
    }
    # Keep repair off the net that feeds the tree too. At 666 ps repair put an inverter pair on the
    # accumulator's scan_en port net, in front of three quarters of the tree.
    set_dont_touch [get_nets [$net getName]]
    puts "tree: [$net getName] gets $made buffers in $level levels"
}

# Move each leaf buffer of a tree from build_buffer_tree to the centre of its loads, once placement
# has moved the loads. The levels above stay where they were built: their strong buffers take the
# longer wires, and moved as well they left the port's net over the slew limit.
proc center_tree_leaves {prefix} {
    set block [ord::get_db_block]
    set moved 0
    foreach buffer [$block getInsts] {
        if {![string match "${prefix}_0_*" [$buffer getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        incr moved
    }
    puts "tree: $moved leaf buffers of $prefix moved to the centre of their loads"
}

# Fix a cell at the free site nearest to {x y} in microns, in the rows within reach of y, clear of the
# cells already placed there (taps and other fixed buffers)
proc fix_at_site {inst x y {reach_rows 10}} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]
    set placed {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best {}
    set best_distance -1
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$row_distance > $reach_rows * [$box dy]} continue
        set site [[$row getSite] getWidth]
        set taken {}
        foreach other $placed {
            lassign $other x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
            lappend taken [list $x0 $x1]
        }
        set column [expr {round(double($target_x - [$box xMin]) / $site)}]
        for {set step 0} {$step < 400} {incr step} {
            set candidate [expr {[$box xMin] + ($column + ($step % 2 ? ($step + 1) / 2 : -$step / 2)) * $site}]
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            set distance [expr {abs($candidate - $target_x) + $row_distance}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $candidate [$box yMin] [$row getOrient]]
                set best_distance $distance
            }
            break
        }
    }
    if {![llength $best]} { error "buffers: no free site for [$inst getName] near $x $y" }
    lassign $best spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
}

# Replace the buffer between two ports with a chain of count buffers spaced evenly on the straight line
# between their pins. The chain is fixed in place and kept from later repair, so that the feedthrough
# delay stays as built.
proc buffer_feedthrough {from_port to_port count cell} {
    set block [ord::get_db_block]
    set from_net [[$block findBTerm $from_port] getNet]
    set to_net [[$block findBTerm $to_port] getNet]
    set driver [$to_net getFirstOutput]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        if {[[[$old findITerm A] getNet] getName] ne [$from_net getName]} {
            error "feedthrough: $to_port is not a buffered copy of $from_port"
        }
        odb::dbInst_destroy $old
    }
    lassign [pin_center $from_port] x0 y0
    lassign [pin_center $to_port] x1 y1
    set master [[ord::get_db] findMaster $cell]
    set base [string map {[ _ ] _} $to_port]
    set chain_nets {}
    set previous $from_net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $master "${base}_feedthrough_$index"]
        [$buffer findITerm A] connect $previous
        if {$index == $count} {
            set previous $to_net
        } else {
            set previous [odb::dbNet_create $block "${base}_feedthrough_${index}_net"]
        }
        [$buffer findITerm Y] connect $previous
        lappend chain_nets [$previous getName]
        set share [expr {double($index) / ($count + 1)}]
        fix_at_site $buffer [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
        set_dont_touch [get_cells [$buffer getName]]
    }
    foreach net $chain_nets { set_dont_touch [get_nets $net] }
    puts "feedthrough: $from_port to $to_port through $count $cell"
}

# Give an input port one buffer next to its pin for all loads but the feedthrough chains. The buffer is
# fixed there and the port's own net is kept from repair, so that the port drives two short wires and
# the chain's delay stays as built. Returns the buffer's output net.
proc split_port_loads {port cell} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set base [string map {[ _ ] _} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${base}_root"]
    # Name the net apart from its buffer, because a Verilog module cannot hold an instance and a wire
    # of one name.
    set output [odb::dbNet_create $block "${base}_root_net"]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[string match *_feedthrough_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $output
        incr moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [pin_center $port] x y
    fix_at_site $buffer $x [expr {$y + 2.0}]
    set_dont_touch [get_nets [$net getName]]
    puts "buffers: $port drives $moved pins through [$buffer getName]"
    return $output
}

# Drive a hardened block's input pin through a buffer of its own, fixed at the free site nearest to the
# pin. The buffer's input stays on the pin's old net, and both nets are kept from repair.
proc buffer_block_pin {instance_name pin cell} {
    set block [ord::get_db_block]
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} { error "buffers: no instance $instance_name" }
    set iterm [$instance findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "buffers: $instance_name/$pin has no net" }
    set base "${instance_name}_${pin}_pin"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $base]
    set output [odb::dbNet_create $block "${base}_net"]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $net setDoNotTouch $kept
    set box [$iterm getBBox]
    fix_at_site $buffer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set_dont_touch [get_nets [$output getName]]
    puts "buffers: $instance_name/$pin driven through [$buffer getName]"
}
