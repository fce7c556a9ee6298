# ECO timing at one corner

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
source flow/lib/report.tcl

# one corner a session, as sign-off times them
set corner $::env(CORNER)
set ::corners [list $corner]
read_views [list $corner] $macros $blocks
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/keady_ppht.$::env(MODE).sdc
set_wire_values
read_spef $build/6_final.spef

# worst paths of the design and through the new cells
set name eco_${::env(MODE)}_[string tolower $corner]
puts "eco: $name"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
proc read_words {path} {
    set handle [open $path]
    set words [string trim [read $handle]]
    close $handle
    return $words
}
set spares [get_cells [read_words $build/eco_cells.txt]]
set endpoints [get_pins [read_words $build/eco_endpoints.txt]]
report_checks -path_delay max -through [get_pins -of_objects $spares] -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $build/${name}_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects $spares] -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $build/${name}_hold.rpt
report_checks -path_delay max -to $endpoints -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $build/${name}_setup.rpt
report_checks -path_delay min -to $endpoints -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $build/${name}_hold.rpt
foreach side {max min} {
    with_output_to_variable text { report_checks -path_delay $side -through [get_pins -of_objects $spares] \
        -group_path_count 100 -endpoint_path_count 1 -format end }
    puts "eco: $name $side paths through the used spares"
    puts $text
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${name}_electrical.rpt
puts "eco: wrote $build/${name}_setup.rpt and ${name}_hold.rpt"
