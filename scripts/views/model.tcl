# Hand-off timing model of one level

source flow/lib/start.tcl
source flow/$level/setup.tcl
foreach name {CORNER VIEWS_SDC SPEF OUT} {
    if {![info exists ::env($name)]} { error "views: environment variable $name is not set" }
}
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# Load one corner alone. With several loaded, the fast model takes the slow clock-to-output.
set ::clock_tree_built 1
read_views $corner $macros $blocks
read_db $build/6_final.odb
read_sdc $::env(VIEWS_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# write the model, and the abstract with the slow corner
set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $out/${level}_$name.lib
puts "views: wrote $out/${level}_$name.lib"
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "views: wrote $out/$level.lef"
}

# Record where each clock's port budgets count from: the level's register nearest the clock's mean
# arrival, as the constraints choose it, with the early and the late arrival of its rising edge. The
# model's clock tree paths span every register, the partitions' too, so they cannot give these.
set handle [open $out/${level}_${name}_arrival.tsv w]
puts $handle [join {clock mean_arrival_ps reference_early_ps reference_late_ps reference_pin} "\t"]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set mean [mean_clock_arrival $clock_name]
    set words [at_mean_arrival $clock_name]
    if {[llength $words] < 4} { error "views: $clock_name reaches no register of $level" }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $handle [format "%s\t%.2f\t%.2f\t%.2f\t%s" $clock_name $mean $early $late [get_full_name $pin]]
    puts [format "views: mean arrival of %s at %s %.2f ps, reference %s %.2f to %.2f ps" \
        $clock_name $corner $mean [get_full_name $pin] $early $late]
}
close $handle
