# Accumulator partition floorplan

source flow/lib/start.tcl
source flow/ppht_accum/setup.tcl
foreach part {macros pins buffers taps grid scan report} { source flow/lib/$part.tcl }

open_design netlist

# outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [core_box] core_left core_bottom core_right core_top

# SRAM columns
# Eight columns face each other in pairs across four lane-group channels, so that each lane's SRAM
# pins look into the channel that holds its logic. Columns on the west of a channel are mirrored to
# put their pins on the east. The upper SRAM of each column is flipped so that its address and
# control pins also face the spine at mid-height.
set channel [expr {($core_right - $core_left - 8 * $sram_width - 3 * $back_gap) / 4.0}]
set lower_y $core_bottom
# Placement moves each SRAM onto the M4 tracks by up to half a pitch, so the upper row starts one
# pitch (48 nm) lower to stay inside the core.
set upper_y [expr {$core_top - $sram_height - 0.048}]
set slots {}
set column_x {}
for {set group 0} {$group < 4} {incr group} {
    set west_x [expr {$core_left + $group * (2 * $sram_width + $channel + $back_gap)}]
    set east_x [expr {$west_x + $sram_width + $channel}]
    lappend column_x $west_x $east_x
    lappend slots [list $west_x $lower_y MY] [list $west_x $upper_y R180]
    lappend slots [list $east_x $lower_y R0] [list $east_x $upper_y MX]
}
place_on_slots [instances_of fakeram_256x64] $slots
report_macros
puts [format "floorplan: lane channels %.2f um, spine %.2f um" $channel [expr {$upper_y - $lower_y - $sram_height}]]

# feedthrough and port pins
# Every pin lies in the first lane channel, above the top region. Each north pin takes exactly the x of
# the south pin that it meets in the partition above, so the stacked copies join by straight wires.
set south_only {scan_in[7] scan_in[6] scan_out[7] scan_out[6]}
set pairs {}
for {set bit 5} {$bit >= 0} {incr bit -1} { lappend pairs "scan_in\[$bit\]" "scan_fwd_out\[$bit\]" }
for {set bit 5} {$bit >= 0} {incr bit -1} { lappend pairs "scan_out\[$bit\]" "scan_ret_in\[$bit\]" }
lappend pairs scan_en scan_en_out rst_n rst_n_out
lappend pairs {acc_id_in[1]} {acc_id_out[1]} {acc_id_in[0]} {acc_id_out[0]} clk clk_out
foreach name {valid op[1] op[0]} { lappend pairs "bc_in_$name" "bc_out_$name" }
for {set bit 8} {$bit >= 0} {incr bit -1} { lappend pairs "bc_in_x\[$bit\]" "bc_out_x\[$bit\]" }
for {set bit 8} {$bit >= 0} {incr bit -1} { lappend pairs "bc_in_y\[$bit\]" "bc_out_y\[$bit\]" }
for {set channel_index 0} {$channel_index < 3} {incr channel_index} {
    lappend pairs "pk_out_valid\[$channel_index\]" "pk_in_valid\[$channel_index\]"
    for {set bit 0} {$bit < 8} {incr bit} {
        set low [expr {8 * $channel_index + $bit}]
        lappend pairs "pk_out_count\[$low\]" "pk_in_count\[$low\]" "pk_out_angle\[$low\]" "pk_in_angle\[$low\]"
    }
}
set tail {pk_out_valid[3]}
for {set bit 24} {$bit < 32} {incr bit} { lappend tail "pk_out_count\[$bit\]" "pk_out_angle\[$bit\]" }

set south $south_only
set north {}
foreach {lower upper} $pairs {
    lappend south $lower
    lappend north $upper
}
lappend south {*}$tail
check_pin_list [concat $south $north]

set first_x [expr {[lindex $column_x 0] + $sram_width + 2.0}]
set last_x [expr {[lindex $column_x 1] - 2.0}]
set offsets [spread_offsets [llength $south] $first_x $last_x 0.048 0.012]
place_pins_at $south $offsets south M5
set paired_offsets [lrange $offsets [llength $south_only] [expr {[llength $south_only] + [llength $north] - 1}]]
place_pins_at $north $paired_offsets north M5
check_pin_partners $south $north [llength $south_only]

# taps and power grid
place_taps 25 $macro_halo
partition_grid

# clock feedthrough and root
# clk_out gets a chain of two buffers straight up the channel, about 31 um apart, and the
# partition's own clock starts from one small root buffer beside the pin, so that the port drives
# little wire. They are placed after the taps to find free sites.
buffer_feedthrough clk clk_out 2 $feedthrough_cell
split_port_loads clk $clock_port_cell

# broadcast feedthroughs
# Each broadcast bit passes the partition through a chain built as the clock's, so that it reaches the
# partition above no earlier than the clock does, and it keeps the hold that the port budgets ask for.
foreach bit [expand_bits {bc_in_valid bc_in_op[1..0] bc_in_x[8..0] bc_in_y[8..0]}] {
    buffer_feedthrough $bit [string map {bc_in bc_out} $bit] 2 $feedthrough_cell
    split_port_loads $bit $broadcast_port_cell
}

# scan flops
swap_scan_flops scan_en

report_floorplan
save_stage 2_floorplan
