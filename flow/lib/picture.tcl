# Layout picture of a stage's DEF

foreach name {LEVEL BUILD FLOW_HOME STAGE IMAGE} {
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
    set lef $::env(BUILD)/$block/$block.lef
    if {$::env(LEVEL) ne $block && [file exists $lef]} { read_lef $lef }
}
read_def $::env(BUILD)/$::env(LEVEL)/$::env(STAGE).def

# The placement picture shows macro outlines and the density of placed cells on a 4 um grid, since single
# cells are too small to see at this scale. The final picture shows cells, macros and signal wires, with
# the supply grid and the fill left out.
gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "spares"} {
    # The spare picture shows the macros and the standard cells, with each spare cell highlighted.
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name spare_c* -highlight 0
} elseif {[info exists ::env(VIEW)] && $::env(VIEW) eq "layout"} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
} else {
    gui::set_heatmap Placement GridX 4.0
    gui::set_heatmap Placement GridY 4.0
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# An offscreen session has no window to take the area from, so the die is named. The longer side of
# the picture is 800 pixels.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
lassign $area x0 y0 x1 y1
set width [expr {round(800 * min(1.0, ($x1 - $x0) / ($y1 - $y0)))}]
save_image -area $area -width $width $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
