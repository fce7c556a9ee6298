# Netlist of a placed or routed level

foreach name {SOURCE NETLIST} {
    if {![info exists ::env($name)]} { error "scan_shift: environment variable $name is not set" }
}

# read the database, or the DEF over its LEF views
if {[string match *.odb $::env(SOURCE)]} {
    read_db $::env(SOURCE)
} else {
    if {![info exists ::env(LEFS)]} { error "scan_shift: a DEF source needs LEFS" }
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(SOURCE)
}

write_verilog $::env(NETLIST)
puts "scan_shift: wrote $::env(NETLIST)"
