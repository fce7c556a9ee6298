# Macro placement

# Order names with embedded numbers by value, so that lane 10 follows lane 9
proc natural_compare {a b} {
    set a_parts [regexp -all -inline {\d+|\D+} $a]
    set b_parts [regexp -all -inline {\d+|\D+} $b]
    foreach x $a_parts y $b_parts {
        if {$x eq $y} continue
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {[string is digit $x] && [string is digit $y]} {
            return [expr {$x < $y ? -1 : 1}]
        }
        return [string compare $x $y]
    }
    return 0
}

# Instances of one master, in natural order of their names
proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -command natural_compare $names]
}

# Place macros on slots of {x y orientation}, one each, and fix them
proc place_on_slots {names slots} {
    if {[llength $names] != [llength $slots]} {
        error "macros: [llength $names] instances for [llength $slots] slots"
    }
    foreach name $names slot $slots {
        lassign $slot x y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
}

# Bounding box of a placed instance in microns
proc instance_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Report where each macro landed and its orientation
proc report_macros {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [instance_box [$inst getName]]
        puts [format "macro %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] {*}$box]
    }
}
