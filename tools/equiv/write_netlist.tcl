# Netlist of a layout database

foreach name {DATABASE NETLIST} {
    if {![info exists ::env($name)]} { error "equiv: environment variable $name is not set" }
}
read_db $::env(DATABASE)

# Leave out taps, fillers, decaps and antenna diodes, which have no function and no Liberty model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            lappend physical $name
        }
    }
}
puts "equiv: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(NETLIST)
puts "equiv: wrote $::env(NETLIST)"
