# Walker partition floorplan

source flow/lib/start.tcl
source flow/ppht_walker/setup.tcl
foreach part {macros pins buffers taps grid scan report} { source flow/lib/$part.tcl }

open_design netlist

# outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [core_box] core_left core_bottom core_right core_top

# pixel-map SRAM columns
# Six columns of two face each other in pairs across three channels. The west column of each pair is
# mirrored to put its pins on the east, and the upper SRAM of each column is flipped so that address
# and control pins of both meet at mid-height. Bank b takes slot b, so banks 0 to 3 face the
# channel nearest the top region, where the port controller sits.
set first_x [expr {$core_left + $west_channel}]
set channel [expr {($core_right - $first_x - 6 * $sram_width - 2 * $back_gap) / 3.0}]
set lower_y $core_bottom
# Placement moves each SRAM onto the M4 tracks by up to half a pitch, so the upper row starts one
# pitch (48 nm) lower to stay inside the core.
set upper_y [expr {$core_top - $sram_height - 0.048}]
set slots {}
for {set group 0} {$group < 3} {incr group} {
    set west_x [expr {$first_x + $group * (2 * $sram_width + $channel + $back_gap)}]
    set east_x [expr {$west_x + $sram_width + $channel}]
    lappend slots [list $west_x $lower_y MY] [list $west_x $upper_y R180]
    lappend slots [list $east_x $lower_y R0] [list $east_x $upper_y MX]
}
place_on_slots [instances_of fakeram_256x128] $slots
report_macros
puts [format "floorplan: channels %.2f um, west channel %.2f um" $channel $west_channel]

# Every pin is on the west edge, facing the top region. Groups run from south to north in the order of
# the top's units that they meet: loader, output queue, dispatcher and walk control.
set order {scan_in[0..1] scan_out[0..1] scan_en rst_n pm_wr_valid pm_wr_ready pm_wr_addr[0..11] pm_wr_data[0..127]
    clk sg_valid sg_ready sg_x0[0..8] sg_y0[0..8] sg_x1[0..8] sg_y1[0..8] sg_angle[0..7] sg_length[0..9]
    cfg_max_gap[0..7] cfg_min_length[0..9] uv_valid uv_ready uv_x[0..8] uv_y[0..8]
    wk_start wk_busy wk_x[0..8] wk_y[0..8] wk_angle[0..7]
    ps_req_valid ps_req_op ps_req_x[0..8] ps_req_y[0..8] ps_rsp_valid ps_rsp_hit}
set west [expand_bits $order]
check_pin_list $west
place_pins_at $west [spread_offsets [llength $west] [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}] 0.048 0.012] west M4

# taps and power grid
place_taps 25 $macro_halo
partition_grid

# clock root
# The partition's clock starts from one small root buffer beside the pin, so that the port drives
# little wire before and after the tree is built.
split_port_loads clk $clock_port_cell

# scan flops
swap_scan_flops scan_en

report_floorplan
save_stage 2_floorplan
