# Picture of release 1.5's ECO: the used spares and the changed nets

foreach name {BUILD FLOW_HOME IMAGE} {
    if {![info exists ::env($name)]} { error "picture: environment variable $name is not set" }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform_dir/lef/fakeram*.lef] {
    read_lef $lef
}
foreach block {ppht_accum ppht_walker} {
    read_lef $::env(BUILD)/$block/$block.lef
}
set eco $::env(BUILD)/keady_ppht_eco2
read_def $eco/6_final.def

# used spares and changed nets, as the ECO stage listed them
set handle [open $eco/eco_cells.txt]
set cells [string trim [read $handle]]
close $handle
set nets {}
set handle [open $eco/eco_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
    set name [lindex $line 1]
    if {![string match spare_c*_low $name]} { lappend nets $name }
}
close $handle

# Frame the used spares and the pins of the changed nets with 6 um around them.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
    foreach term [[$block findNet $name] getITerms] {
        set box [[$term getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set area [list [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - 6}] \
              [expr {max(0, [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - 6)}] \
              [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + 6}] \
              [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + 6}]]

# Show cell outlines and the changed nets' wires, each used spare and changed net highlighted.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
foreach name $cells {
    gui::highlight_inst $name 0
}
foreach name $nets {
    gui::highlight_net $name 1
}
save_image -area $area -width 900 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE) of [llength $cells] spares and [llength $nets] nets in $area"
