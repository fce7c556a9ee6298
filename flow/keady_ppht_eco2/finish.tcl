# ECO database, netlist and parasitics

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
source flow/lib/route.tcl

read_views {SS} $macros $blocks
read_def $build/eco_final.def

# check the wiring of the changed nets and the rules around them
set faults [check_wiring]
puts "eco: check_wiring finds $faults faults"
if {$faults > 0} { error "eco: $faults wiring faults" }
save_stage 6_final
write_verilog $build/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
puts "eco: wrote $build/6_final.spef"
