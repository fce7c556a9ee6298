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
set place_density 0.60
set setup_margin 0
