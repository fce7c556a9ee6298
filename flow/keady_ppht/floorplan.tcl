# Top-level floorplan

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
foreach part {macros pins buffers taps scan report} { source flow/lib/$part.tcl }
source flow/keady_ppht/grid.tcl

open_design netlist

# The core is the whole die, since the accumulator partitions span its full width.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
# The walker fills the south band east of the top region. The four accumulator partitions stand on it
# in order, so that each one's north pins meet the south pins of the next by straight wires.
place_on_slots [instances_of ppht_walker] [list [list $walker_x 0 R0]]
set slots {}
for {set index 0} {$index < 4} {incr index} {
    lappend slots [list 0 [expr {$accum_bottom + $index * ($accum_height + $accum_gap)}] R0]
}
place_on_slots [instances_of ppht_accum] $slots

# pool SRAMs
# The two pool SRAMs stand at the sides of the top region with their pins facing the channel between.
set pool [instances_of fakeram7_2048x39]
set east_x [expr {$top_region_width - $macro_halo - $pool_width}]
place_on_slots $pool [list [list $macro_halo $macro_halo MY] [list $east_x $macro_halo R0]]
report_macros

# south-edge pins, between the pool SRAMs
set south [pin_order_from_document $pin_document $pin_heading]
check_pin_list $south
set first_x [expr {$macro_halo + $pool_width + 2.0}]
set last_x [expr {$east_x - 2.0}]
place_pins_at $south [spread_offsets [llength $south] $first_x $last_x 0.048 0.012] south M5

# taps and power grid
place_taps 25 $macro_halo
top_grid

# clock roots
# Each clock starts from one small root buffer beside its pin, so that the port drives little wire
# before and after the tree is built.
foreach clock {clk reg_clk} {
    split_port_loads $clock $clock_port_cell
}

# scan flops
swap_scan_flops scan_en

report_floorplan
save_stage 2_floorplan
