# Outline of the chip and its partitions, in um

# The top is a 1:2 rectangle on its south edge. The walker and the top region fill the south band,
# whose height the pool SRAMs (166.6 um) and the two stacked pixel-map SRAMs (168 um) set. The four
# accumulator partitions are stacked above it, 2 um apart, under a 4 um strip for tie cells.
set top_width 278.1
set top_height 556.2
set band_height 172.0
set top_region_width 100.0
set walker_x 102.1
set walker_width 176.0
set accum_bottom 174.0
set accum_height 93.0
set accum_gap 2.0
set north_strip 4.0

# Rows are 0.27 um and sites 0.054 um. The top's outline is a whole number of both, since its core is
# the die, and every partition core keeps this margin to its die.
set core_margin 1.08
