# Synthesis with gatesyn

# read the words of the command line
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth: word '$word' is not key=value"
    }
    set option($key) $value
}
foreach key {top sdc files out threads} {
    if {![info exists option($key)]} { error "synth: $key= is missing" }
}
foreach key {blocks block_libs block_lefs macro_libs macro_lefs} {
    if {![info exists option($key)]} { set option($key) {} }
}
set out $option(out)
file mkdir $out
puts "synth: $option(top), [llength $option(files)] source files, $option(threads) threads"

set_thread_count $option(threads)

# slow corner cells, RVT first for the units, macros last
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend cell_libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
foreach lib [concat $option(block_libs) $option(macro_libs)] {
    read_liberty $lib
}

# wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [concat $option(block_lefs) $option(macro_lefs)] {
    read_lef $lef
}

# Flops without a scan twin are barred, since every register is swapped to SDFH after the floorplan.
# The small xp cells stay barred as the platform does, to ease routing.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFLQN* *DHL* *DLL* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers as written, with their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackbox_options {}
foreach block $option(blocks) {
    lappend blackbox_options -blackbox $block
}
read_rtl -top $option(top) {*}$blackbox_options {*}$option(files)

# constraints
read_sdc -read_dir /opt/signoff $option(sdc)

# keep the instantiated clock gates, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# build
synthesize -stages $out/1_synth_stages
report_results > $out/1_synth_results.rpt
report_cell_usage -flat > $out/1_synth_cells.rpt
report_checks -path_count 20 > $out/1_synth_paths.rpt
# count cells, macros and the SLVT share of the standard cells
set cells 0
set slvt 0
set macro_count 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        incr macro_count
        continue
    }
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
set summary [open $out/1_synth_summary.rpt w]
puts $summary "standard_cells $cells"
puts $summary "macros $macro_count"
puts $summary [format "slvt_share_pct %.1f" $share]
close $summary
puts [format "synth: %d standard cells, %d macros or blocks, SLVT %.1f %%" $cells $macro_count $share]

write_netlist -flat $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
