# Top-level floorplan

source flow/lib/start.tcl
source flow/keady_ppht/setup.tcl
foreach part {macros pins buffers taps scan report} { source flow/lib/$part.tcl }
source flow/keady_ppht/grid.tcl

open_design netlist

# The core spans the die's full width, since the accumulator partitions do. It stops one row short of
# the south and north edges, because the rails of a row on the edge would reach 9 nm past the die.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
# The walker fills the south band east of the top region. The four accumulator partitions stand on it
# in order, so that each one's north pins meet the south pins of the next by straight wires.
# The walker stands on the die's south edge, below the core, so it is placed in the database directly.
proc place_block {name x y} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set instance [[ord::get_db_block] findInst $name]
    $instance setOrient R0
    $instance setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $instance setPlacementStatus FIRM
}
place_block [instances_of ppht_walker] $walker_x 0
for {set index 0} {$index < 4} {incr index} {
    place_block [lindex [instances_of ppht_accum] $index] 0 [expr {$accum_bottom + $index * ($accum_height + $accum_gap)}]
}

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
