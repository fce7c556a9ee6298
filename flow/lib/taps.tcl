# Well taps

# Taps every row with TAPCELL, which also closes each row piece as its end cap. A tap step can leave a
# row piece narrower than about 14 um beside a macro with no tap at all, so a second pass puts taps into
# every piece that has none, at both ends and every distance.
proc place_taps {distance halo} {
    set tap_master TAPCELL_ASAP7_75t_R
    tapcell -distance $distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $halo -halo_width_y $halo

    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tap_master]
    set tap_width [$master getWidth]
    set step [ord::microns_to_dbu $distance]

    # collect the taps of each row by its y
    set taps_at {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        dict lappend taps_at [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }

    # fill the rows that have none
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x_min [$box xMin]
        set x_max [expr {[$box xMax] - $tap_width}]
        if {$x_max < $x_min} continue
        set inside 0
        if {[dict exists $taps_at $y]} {
            foreach x [dict get $taps_at $y] {
                if {$x >= $x_min && $x <= $x_max} { set inside 1; break }
            }
        }
        if {$inside} continue
        set site [[$row getSite] getWidth]
        set places [list $x_min]
        for {set x [expr {$x_min + $step}]} {$x < $x_max} {incr x $step} {
            lappend places [expr {$x_min + (($x - $x_min) / $site) * $site}]
        }
        if {[lindex $places end] != $x_max} {
            lappend places [expr {$x_min + (($x_max - $x_min) / $site) * $site}]
        }
        foreach x [lsort -integer -unique $places] {
            set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            incr added
        }
    }
    puts "taps: $added taps added in row pieces that had none"
}
