# Picture of release 1.1's ECO: the region of the changed cells, with them highlighted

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
read_def $::env(BUILD)/keady_ppht_eco1/6_final.def

# cells that the ECO added, by their names in the patch
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || [string match {u_register_bridge.u_reset_sync.stage*} $name]} {
        lappend added $inst
    }
}
if {[llength $added] == 0} { error "picture: no cell of the ECO found" }

# Frame the added cells with 12 um around them.
set xs {}
set ys {}
foreach inst $added {
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 12}] [expr {[tcl::mathfunc::min {*}$ys] - 12}] \
              [expr {[tcl::mathfunc::max {*}$xs] + 12}] [expr {[tcl::mathfunc::max {*}$ys] + 12}]]

# Show cell outlines without wires, so that the highlighted cells stand out.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $added {
    gui::highlight_inst [$inst getName] 1
}
save_image -area $area -width 800 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE) of [llength $added] cells in $area"
