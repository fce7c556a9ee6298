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
set place_density 0.60
set setup_margin 0
