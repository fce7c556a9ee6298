# Netlist and parasitics of one level

foreach name {LEVEL DEF OUT LEFS FLOW_HOME} {
    if {![info exists ::env($name)]} { error "extract: environment variable $name is not set" }
}
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# read the routed level
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "extract: $::env(DEF) holds [$block getName], not $level" }
puts "extract: $level read, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Leave out cells that have no signal pin (taps, fill and decaps), which no timer reads.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$level.v
puts "extract: wrote $out/$level.v"

# The technology LEF gives no resistance for the cuts, so each via layer takes the platform's value,
# which its wire settings give in kilohms, before the routed wires are extracted.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set handle [open $platform_dir/setRC.tcl]
set settings [read $handle]
close $handle
foreach {line cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
    lappend cuts $cut
}
if {![info exists cuts]} { error "extract: $platform_dir/setRC.tcl gives no via resistance" }
puts "extract: via resistances set on [join $cuts {, }]"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$level.spef
puts "extract: wrote $out/$level.spef"
