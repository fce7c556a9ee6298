# Accumulator partition settings

set sdc constraints/ppht_accum.func.sdc
set macros {fakeram_256x64}
set blocks {}

# outline
source flow/lib/outline.tcl
set die_width $top_width
set die_height $accum_height

# SRAM columns: 16.72 x 42 um macros, back-to-back pairs 2 um apart
set sram_width 16.72
set sram_height 42.0
set back_gap 2.0
set macro_halo 1.0

# signal layers
set signal_layers M2-M6
set clock_layers M4-M6

# scan chains and scan enable
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_bands 8

# placement
set port_buffer_cell BUFx2_ASAP7_75t_SL
set place_density 0.60
# Repair aims 15 ps above zero setup slack. At 0 the release 1.2 build came out at +6.3 ps in
# sign-off, on broadcast inputs whose paths carry hold buffers; at 15 it came out at +11.7 ps, and at
# 25 it gained 2 ps more for a third more SLVT cells.
set setup_margin 15

# clock feedthrough and tree
set feedthrough_cell BUFx6f_ASAP7_75t_SL
set clock_port_cell BUFx6f_ASAP7_75t_SL
set broadcast_port_cell BUFx4f_ASAP7_75t_SL
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_skew 20
set hold_margin 10
# On extracted wires the repair aims at half that, since the layout tool read hold 0 to 2 ps below
# sign-off there, and flat timing across the levels has read hold inside a block 4 to 6 ps worse.
set routed_hold_margin 5

# routing
# Global routing used a fifth of the tracks at most (M3) with the platform's share of 0.25 on every
# layer, and left one gcell edge in the spine one track over the derated capacity, with tracks free, so
# that share is kept.
set layer_adjustments {M2-M6 0.25}
set top_layer M6

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
