# Stage reports

# Area of the core and of what stands in it, by kind
proc report_floorplan {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "floorplan: core %.1f um2, cells %d (%.1f um2), macros %.1f um2, taps %.1f um2" \
              $core_area $cells $cell_area $macro_area $tap_area]
    puts [format "floorplan: utilization %.1f %% (cells and macros over the core)" $utilization]
    return $utilization
}

# Share of standard cells on the SLVT flavour
proc report_vt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
        incr total
        if {[string match *_SL $name]} { incr slvt }
    }
    puts [format "cells: %d standard cells, %d SLVT (%.1f %%)" $total $slvt [expr {100.0 * $slvt / max($total, 1)}]]
}

# Worst slack of one corner, setup (max) or hold (min)
proc corner_slack {corner side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
    set worst ""
    foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst slack over the corners of the session, setup (max) or hold (min)
proc design_slack {side} {
    set worst ""
    foreach corner $::corners {
        set slack [corner_slack $corner $side]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Setup and hold summary and the worst paths of a stage
proc report_stage {name} {
    global build
    puts "timing: $name"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            puts [format "timing: %s %s setup %s hold %s" $name $corner [corner_slack $corner max] [corner_slack $corner min]]
        }
    }
    report_clock_skew -digits 1
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $build/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${name}_electrical.rpt
    report_design_area
    report_vt_share
}
