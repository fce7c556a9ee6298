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
set place_density 0.60
set setup_margin 0
