# Spare cells for metal-only ECOs (doc/plan.rst, section Spare cells)
#
# Clusters of spare cells are placed after the first global placement, where the placement so far
# shows where each unit lies. Every position comes from the database: the rows, the fixed cells (taps,
# feedthrough chains, port and clock root buffers) and, where a level names them, its units' cells.
# No coordinate is typed here or in the settings.
#
# Names: every spare cell is spare_cNN_<kind>_<index>, and the net that ties the cluster's inputs
# low is spare_cNN_low, so that an ECO script finds them by pattern.

# Cells of one cluster: master and count. The TIELO drives every input of the cluster but the flops'
# clock pins; the TIEHI is a spare high source and drives nothing.
set spare_mix {
    {flop  SDFHx1_ASAP7_75t_R  2}
    {nand2 NAND2x1_ASAP7_75t_L 2}
    {nor2  NOR2x1_ASAP7_75t_L  2}
    {aoi21 AOI21x1_ASAP7_75t_L 1}
    {oai21 OAI21x1_ASAP7_75t_L 1}
    {aoi22 AOI22x1_ASAP7_75t_L 1}
    {oai22 OAI22x1_ASAP7_75t_L 1}
    {xor2  XOR2x1_ASAP7_75t_L  1}
    {xnor2 XNOR2x1_ASAP7_75t_L 1}
    {inv   INVx2_ASAP7_75t_L   2}
    {buf   BUFx2_ASAP7_75t_L   1}
    {tiehi TIEHIx1_ASAP7_75t_L 1}
    {tielo TIELOx1_ASAP7_75t_L 1}
}

# Slots that may hold a cluster: boxes of slot_width x slot_rows rows, on a grid of 1.08 um, that
# lie wholly on rows and touch no fixed cell, nor the keep-out margin around a feedthrough or root
# buffer. Returns {x y} centres in database units, and sets ::spare_points to sample points of every
# row (the sites that the clusters must reach).
proc spare_slots {slot_width slot_rows keepout} {
    set block [ord::get_db_block]
    set row_height 270
    set width [ord::microns_to_dbu $slot_width]
    set height [expr {$slot_rows * $row_height}]
    set margin [ord::microns_to_dbu $keepout]

    # row spans by row bottom
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # fixed spans by row: taps, macros and blocks, and the fixed buffers with a margin around them
    set fixed {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        set grow 0
        if {[string match *_feedthrough_* [$inst getName]] || [string match *_root [$inst getName]]} {
            set grow $margin
        }
        set x0 [expr {[$box xMin] - $grow}]
        set x1 [expr {[$box xMax] + $grow}]
        set y0 [expr {([$box yMin] - $grow) / $row_height * $row_height}]
        for {set y $y0} {$y < [$box yMax] + $grow} {incr y $row_height} {
            dict lappend fixed $y [list $x0 $x1]
        }
    }

    # sample points: every eighth row, every 2.16 um
    set step [ord::microns_to_dbu 2.16]
    set points {}
    foreach y [lsort -integer [dict keys $spans]] {
        if {($y / $row_height) % 8} continue
        foreach span [dict get $spans $y] {
            lassign $span x0 x1
            for {set x $x0} {$x < $x1} {incr x $step} { lappend points [list $x [expr {$y + $row_height / 2}]] }
        }
    }
    set ::spare_points $points

    # slots
    set slots {}
    set ys [lsort -integer [dict keys $spans]]
    set x_step [ord::microns_to_dbu 1.08]
    set die [$block getDieArea]
    foreach y0 $ys {
        if {($y0 / $row_height) % 4} continue
        # every row of the slot must exist and cover the slot's x range
        set rows_here {}
        set whole 1
        for {set r 0} {$r < $slot_rows} {incr r} {
            set y [expr {$y0 + $r * $row_height}]
            if {![dict exists $spans $y]} { set whole 0; break }
            lappend rows_here [dict get $spans $y]
        }
        if {!$whole} continue
        foreach span [lindex $rows_here 0] {
            lassign $span x0 x1
            for {set x [expr {$x0 + $x_step}]} {$x + $width <= $x1} {incr x $x_step} {
                set box [list $x $y0 [expr {$x + $width}] [expr {$y0 + $height}]]
                set clear 1
                foreach other_rows [lrange $rows_here 1 end] {
                    set covered 0
                    foreach other $other_rows {
                        if {[lindex $other 0] <= $x && [lindex $other 1] >= $x + $width} { set covered 1; break }
                    }
                    if {!$covered} { set clear 0; break }
                }
                if {!$clear} continue
                for {set r 0} {$r < $slot_rows && $clear} {incr r} {
                    set y [expr {$y0 + $r * $row_height}]
                    if {![dict exists $fixed $y]} continue
                    foreach span [dict get $fixed $y] {
                        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clear 0; break }
                    }
                }
                if {$clear} { lappend slots [list [expr {$x + $width / 2}] [expr {$y0 + $height / 2}]] }
            }
        }
    }
    return $slots
}

# Choose cluster slots: first the slot nearest to each seed, then, while a sample point lies farther
# than reach from every chosen slot, the slot that brings the most such points within reach, and then
# the slot farthest from those chosen until there are at least count. Returns the chosen slots.
proc choose_spare_slots {slots seeds reach count} {
    set reach [ord::microns_to_dbu $reach]
    set reach2 [expr {double($reach) * $reach}]
    set chosen {}
    set ::spare_seed_clocks {}
    foreach seed $seeds {
        lassign $seed sx sy seed_clock
        set best {}
        set best_d -1
        foreach slot $slots {
            set d [expr {hypot([lindex $slot 0] - $sx, [lindex $slot 1] - $sy)}]
            if {$best_d < 0 || $d < $best_d} { set best $slot; set best_d $d }
        }
        if {[llength $best] && $best ni $chosen} { lappend chosen $best }
        if {$seed_clock ne ""} { dict set ::spare_seed_clocks $best $seed_clock }
    }

    # sample points in buckets of the reach, and those still out of reach of the chosen slots
    set buckets {}
    set index 0
    foreach point $::spare_points {
        dict lappend buckets [list [expr {[lindex $point 0] / $reach}] [expr {[lindex $point 1] / $reach}]] $index
        incr index
    }
    set open {}
    set index 0
    foreach point $::spare_points {
        lassign $point px py
        set near 0
        foreach slot $chosen {
            set dx [expr {double([lindex $slot 0] - $px)}]
            set dy [expr {double([lindex $slot 1] - $py)}]
            if {$dx * $dx + $dy * $dy <= $reach2} { set near 1; break }
        }
        if {!$near} { dict set open $index 1 }
        incr index
    }

    # the points that each slot reaches
    set covers {}
    set slot_index 0
    foreach slot $slots {
        lassign $slot sx sy
        set bx [expr {$sx / $reach}]
        set by [expr {$sy / $reach}]
        set list {}
        foreach ix [list [expr {$bx - 1}] $bx [expr {$bx + 1}]] {
            foreach iy [list [expr {$by - 1}] $by [expr {$by + 1}]] {
                if {![dict exists $buckets [list $ix $iy]]} continue
                foreach index [dict get $buckets [list $ix $iy]] {
                    set point [lindex $::spare_points $index]
                    set dx [expr {double([lindex $point 0] - $sx)}]
                    set dy [expr {double([lindex $point 1] - $sy)}]
                    if {$dx * $dx + $dy * $dy <= $reach2} { lappend list $index }
                }
            }
        }
        lappend covers [list $slot_index [llength $list] $list]
        incr slot_index
    }

    # Sweep cover: the lowest point still out of reach, then the westmost, gets the slot among those
    # that reach it which brings the most open points within reach. Each pick thus lies as far into
    # the open area as the lowest open point allows, and the picks stand in rows across the level.
    set reached_by {}
    foreach entry $covers {
        lassign $entry slot_index gain list
        foreach index $list { dict lappend reached_by $index $slot_index }
    }
    set picked {}
    while {[dict size $open]} {
        set lowest [tcl::mathfunc::min {*}[dict keys $open]]
        if {![dict exists $reached_by $lowest]} {
            set where [lmap value [lindex $::spare_points $lowest] { ord::dbu_to_microns $value }]
            error "spares: [dict size $open] sites lie beyond reach of every slot, such as $where"
        }
        set best -1
        set best_gain 0
        foreach slot_index [dict get $reached_by $lowest] {
            set gain 0
            foreach index [lindex $covers $slot_index 2] { if {[dict exists $open $index]} { incr gain } }
            if {$gain > $best_gain} { set best $slot_index; set best_gain $gain }
        }
        set list [lindex $covers $best 2]
        lappend chosen [lindex $slots $best]
        lappend picked $list
        foreach index $list { dict unset open $index }
    }

    # Drop, latest first, each slot that the cover picked whose points all lie within reach of
    # another chosen slot: the greedy cover leaves such slots where late picks overlap early ones.
    set seeded [expr {[llength $chosen] - [llength $picked]}]
    set times {}
    foreach list $picked { foreach index $list { dict incr times $index } }
    foreach slot [lrange $chosen 0 $seeded-1] {
        lassign $slot sx sy
        set index 0
        foreach point $::spare_points {
            set dx [expr {double([lindex $point 0] - $sx)}]
            set dy [expr {double([lindex $point 1] - $sy)}]
            if {$dx * $dx + $dy * $dy <= $reach2} { dict incr times $index }
            incr index
        }
    }
    for {set pick [expr {[llength $picked] - 1}]} {$pick >= 0} {incr pick -1} {
        set list [lindex $picked $pick]
        set needed 0
        foreach index $list { if {[dict get $times $index] < 2} { set needed 1; break } }
        if {$needed} continue
        foreach index $list { dict incr times $index -1 }
        set chosen [lreplace $chosen [expr {$seeded + $pick}] [expr {$seeded + $pick}]]
    }

    # more clusters where they are farthest from the others, up to the count
    while {[llength $chosen] < $count} {
        set best {}
        set best_d -1
        foreach slot $slots {
            set nearest -1
            foreach other $chosen {
                set d [expr {hypot([lindex $slot 0] - [lindex $other 0], [lindex $slot 1] - [lindex $other 1])}]
                if {$nearest < 0 || $d < $nearest} { set nearest $d }
            }
            if {$nearest > $best_d} { set best $slot; set best_d $nearest }
        }
        lappend chosen $best
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 $chosen]]
}

# Centre in database units of the placed cells whose names match a pattern
proc cells_centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spares: no cell matches $pattern" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Clock net for a cluster's flops: the net of the clock, among those named, that clocks most of the
# functional flops within 20 um of the cluster, else that of the nearest one within 60 um. Where no
# functional flop lies that near, as in the top's north strip, which holds only tie cells, the
# cluster gets no flops, so that no clock branch is drawn out to it.
proc spare_clock_net {x y clock_nets flop_clocks} {
    set reach [ord::microns_to_dbu 20]
    set counts {}
    foreach {inst clock} $flop_clocks {
        lassign [$inst getLocation] fx fy
        if {abs($fx - $x) > $reach || abs($fy - $y) > $reach} continue
        dict incr counts $clock
    }
    set best {}
    set best_count 0
    foreach {clock net} $clock_nets {
        set count [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
        if {$count > $best_count} { set best $clock; set best_count $count }
    }
    if {$best eq ""} {
        # none that near: the clock of the nearest functional flop within 60 um
        set nearest -1
        foreach {inst clock} $flop_clocks {
            lassign [$inst getLocation] fx fy
            set d [expr {hypot($fx - $x, $fy - $y)}]
            if {$d <= [ord::microns_to_dbu 60] && ($nearest < 0 || $d < $nearest)} { set best $clock; set nearest $d }
        }
    }
    if {$best eq ""} { return {} }
    return [list $best [dict get $clock_nets $best]]
}

# Place and fix a cell at the free site nearest to {x y} (database units), clear of the boxes in
# the occupied list, which it joins
proc fix_spare {inst x y} {
    upvar #0 spare_occupied occupied
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_d -1
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y + 135 - $y)}]
        if {$dy > 2160} continue
        set site [[$row getSite] getWidth]
        set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set column [expr {round(double($x - $width / 2 - [$box xMin]) / $site)}]
        for {set step 0} {$step < 200} {incr step} {
            set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
            set candidate [expr {[$box xMin] + ($column + $offset) * $site}]
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            set d [expr {abs($candidate + $width / 2 - $x) + 2 * $dy}]
            if {$best_d < 0 || $d < $best_d} {
                set best [list $candidate $row_y [$row getOrient]]
                set best_d $d
            }
            break
        }
    }
    if {![llength $best]} { error "spares: no free site for [$inst getName]" }
    lassign $best spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    dict lappend occupied $spot_y [list $spot_x [expr {$spot_x + $width}]]
}

# Build the clusters. seeds are {x y} positions in database units that must each get the nearest
# cluster, or {x y clock} where that cluster's flops take the clock named; clock_nets is a dict of clock name to the net that the spare flops of that clock join.
proc place_spares {seeds clock_nets flop_clocks} {
    global spare_mix spare_occupied
    set block [ord::get_db_block]
    set db [ord::get_db]

    # one cluster per hundred of the level's cells at least, counted now
    set cells 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE* $type] && $type ne "CORE_WELLTAP" && ![string match *SPACER* $type]} { incr cells }
    }
    set per_cluster 0
    foreach entry $spare_mix { incr per_cluster [lindex $entry 2] }
    set count [expr {int(ceil(0.01 * $cells / $per_cluster))}]

    set slots [spare_slots 3.24 4 2.0]
    set chosen [choose_spare_slots $slots $seeds 28.5 $count]
    puts [format "spares: %d cells before spares, %d slots free, %d clusters of %d cells" \
        $cells [llength $slots] [llength $chosen] $per_cluster]

    # cells already fixed are taken; placed cells will move off the spares
    set spare_occupied {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        for {set y [expr {[$box yMin] / 270 * 270}]} {$y < [$box yMax]} {incr y 270} {
            dict lappend spare_occupied $y [list [$box xMin] [$box xMax]]
        }
    }

    set index 0
    set made 0
    foreach slot $chosen {
        lassign $slot x y
        set cluster [format "spare_c%02d" $index]
        set low [odb::dbNet_create $block "${cluster}_low"]
        if {[dict exists $::spare_seed_clocks $slot]} {
            set clock [dict get $::spare_seed_clocks $slot]
            set clock_net [dict get $clock_nets $clock]
        } else {
            lassign [spare_clock_net $x $y $clock_nets $flop_clocks] clock clock_net
        }
        if {$clock ne ""} {
            set clock_net [$block findNet $clock_net]
            if {$clock_net eq "NULL"} { error "spares: no clock net for $cluster" }
        }
        foreach entry $spare_mix {
            lassign $entry kind master_name number
            if {$kind eq "flop" && $clock eq ""} continue
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            for {set n 0} {$n < $number} {incr n} {
                set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$n"]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] ne "INPUT"} continue
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                }
                if {$kind eq "tielo"} { [$inst findITerm L] connect $low }
                fix_spare $inst $x $y
                incr made
            }
        }
        set_dont_touch [get_nets [$low getName]]
        puts [format "spares: %s at %.2f %.2f, flops on %s" $cluster [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [expr {$clock eq "" ? "none" : $clock}]]
        incr index
    }
    # The gates and ties are kept from repair now. The flops join the clock tree first, which refuses
    # a sink kept from change, and are kept from repair once the tree is built (keep_spare_flops).
    foreach inst [$block getInsts] {
        if {![string match spare_c* [$inst getName]] || [[$inst getMaster] isSequential]} continue
        set_dont_touch [get_cells [$inst getName]]
    }
    puts "spares: $made cells in [llength $chosen] clusters"
}

# Keep the spare flops from repair, once the clock tree has reached them
proc keep_spare_flops {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_c* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
    puts "spares: $kept spare flops kept from repair"
}

# Pairs of functional flop and the clock, among those named, that reaches it
proc functional_flop_clocks {clocks} {
    set pairs {}
    foreach clock $clocks {
        foreach inst [flops_of_clock $clock] {
            if {[string match spare_c* [$inst getName]]} continue
            lappend pairs $inst $clock
        }
    }
    return $pairs
}

# Centre of the cells, other than clock and scan enable buffers, that share a net with a block's
# signal pins: the registers that face that block's buses
proc block_pin_neighbours_centre {block_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $block_name]
    if {$inst eq "NULL"} { error "spares: no instance $block_name" }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *clk* [$net getName]] || [string match *scan* [$net getName]]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { error "spares: no cell meets the pins of $block_name" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
