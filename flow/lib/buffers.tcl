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
            set output [odb::dbNet_create $block "${prefix}_${level}_$index"]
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
    puts "tree: [$net getName] gets $made buffers in $level levels"
}

# Replace the buffer between two ports with a chain of count buffers spaced evenly on the straight line
# between their pins, kept from later repair so that the feedthrough delay stays as built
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
    set previous $from_net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $master "${to_port}_feedthrough_$index"]
        [$buffer findITerm A] connect $previous
        if {$index == $count} {
            set previous $to_net
        } else {
            set previous [odb::dbNet_create $block "${to_port}_feedthrough_$index"]
        }
        [$buffer findITerm Y] connect $previous
        set share [expr {double($index) / ($count + 1)}]
        $buffer setLocation [ord::microns_to_dbu [expr {$x0 + $share * ($x1 - $x0)}]] \
            [ord::microns_to_dbu [expr {$y0 + $share * ($y1 - $y0)}]]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells [$buffer getName]]
    }
    puts "feedthrough: $from_port to $to_port through $count $cell"
}

# Give a clock port one root buffer next to its pin for all loads but the feedthrough chains, so that the
# port's own net stays short before the tree is built
proc split_clock_root {clock_port cell} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock_port] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${clock_port}_root"]
    set output [odb::dbNet_create $block "${clock_port}_root"]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[string match *_feedthrough_* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $output
        incr moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [pin_center $clock_port] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 2.0}]]
    $buffer setPlacementStatus PLACED
    puts "clock: $clock_port root buffer drives $moved pins"
}
