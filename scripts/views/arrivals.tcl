# Port budgets of one mode at one corner

foreach name {CORNER DEF SPEF SDC BLOCKS SEQUENTIAL OUT FLOW_HOME} {
    if {![info exists ::env($name)]} { error "arrivals: environment variable $name is not set" }
}
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Read the kit's cells with the run-time copies of the sequential Liberty. The kit's clock gate has a
# condition on its clock arc, and where scan enable holds that condition at 1 the timer passes no rising
# edge, which would leave the registers behind the gate out of shift mode. Sign-off times them.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set nldm_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} { read_liberty $nldm_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
}
foreach liberty $::env(SEQUENTIAL) { read_liberty $liberty }
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
    read_lef $platform_dir/lef/$sram.lef
    read_liberty $nldm_dir/$sram.lib
}

# read the routed top with its partitions' views, then its parasitics and constraints, in sign-off's order
dict for {block views} $::env(BLOCKS) {
    lassign $views lef liberty
    read_lef $lef
    read_liberty $liberty
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
puts "arrivals: read $::env(SDC) at $corner"
set handle [open $out w]

# Take the reference pins from the constraints as the timer holds them, because the constraints chose
# them while they were read.
write_sdc -no_timestamp -digits 6 $out.sdc
set file [open $out.sdc]
set references {}
foreach line [split [read $file] \n] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
              $line -> kind clock pin]} continue
    dict set references $clock $pin 1
}
close $file

# write each reference pin with the early and the late arrival of its clock's rising edge
dict for {clock pins} $references {
    if {[dict size $pins] != 1} { error "arrivals: $clock has the reference pins [dict keys $pins], not one" }
    set name [lindex [dict keys $pins] 0]
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $handle [join [list reference $clock $name [format %.6f $early] [format %.6f $late]] \t]
    puts [format "arrivals: %s at %s counts from %s, %.2f to %.2f ps" $clock $corner $name $early $late]
}

# write the worst setup and hold slack through every port
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -through $port -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        puts $handle [join [list slack [get_full_name $port] [get_property $port direction] $side \
            [format %.6f [get_property [lindex $ends 0] slack]]] \t]
        incr count
    }
}
close $handle
puts "arrivals: $count port slacks written to $out"
