# Top-level settings

set sdc constraints/keady_ppht.func.sdc
set macros {fakeram7_2048x39}
set blocks {ppht_accum ppht_walker}

# outline
source flow/lib/outline.tcl
set die_width $top_width
set die_height $top_height
set pool_width 20.33
set macro_halo 1.0

# pin order, as the interface document gives it
set pin_document doc/interface.rst
set pin_heading "South-edge pin order"

# signal layers
set signal_layers M2-M7
set clock_layers M4-M7

# scan chains, one for each clock
set clock_chains {{clk scan_in[10] scan_out[10]} {reg_clk scan_in[11] scan_out[11]}}
set scan_bands 4

# placement
set port_buffer_cell BUFx2_ASAP7_75t_SL
set place_density 0.60
set setup_margin 0

# clock trees
set clock_port_cell BUFx6f_ASAP7_75t_SL
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_skew 20
set hold_margin 10
# On extracted wires the repair aims at half that, since the layout tool read hold 0 to 2 ps below
# sign-off there, and flat timing across the levels has read hold inside a block 4 to 6 ps worse.
set routed_hold_margin 5

# routing
# The top used under a tenth of every layer with the platform's share of 0.25 and ended global routing
# with no overflow, so that share is kept.
set layer_adjustments {M2-M7 0.25}
set top_layer M7

# fill
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
