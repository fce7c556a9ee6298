# Walker partition settings

set sdc constraints/ppht_walker.func.sdc
set macros {fakeram_256x128}
set blocks {}

# outline
source flow/lib/outline.tcl
set die_width $walker_width
set die_height $band_height

# SRAM columns: 16.72 x 84 um macros, two to a column, back-to-back pairs 2 um apart, and a plain
# channel of 8 um along the west edge for the pins and the port registers
set sram_width 16.72
set sram_height 84.0
set back_gap 2.0
set west_channel 8.0
set macro_halo 1.0

# signal layers
set signal_layers M2-M6
set clock_layers M4-M6

# scan chains
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_bands 8

# placement
set port_buffer_cell BUFx2_ASAP7_75t_SL
set place_density 0.60
set setup_margin 0

# clock tree
set clock_port_cell BUFx6f_ASAP7_75t_SL
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_skew 20
set hold_margin 10
# On extracted wires the repair aims at 9 ps. At 5 the release 1.2 build came out at +4.8 ps of hold
# in sign-off, on the pixel-map write inputs, and flat timing across the levels has read hold inside
# a block 4 to 6 ps worse.
set routed_hold_margin 9

# routing
# Above the pixel-map SRAMs only M5 and M6 are free, and M6 is the one horizontal layer there. With the
# platform's share of 0.25 on every layer, global routing left 46 gcell edges over capacity, most on M6
# over the SRAM columns at mid-height. The straps already count as blockages and M5 and M6 carry no pins,
# so those two layers keep all but 0.05 of their tracks, and M2 to M4 keep the platform's share for pin
# access.
set layer_adjustments {M2-M4 0.25 M5-M6 0.05}
set top_layer M6

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
