Outline from the first synthesis
================================

The planning outline of 296 x 592 um assumed 62,000 cells of 0.12 um2 in each accumulator partition.
The first floorplan of the accumulator at its planning size of 296 x 102 um reported::

    floorplan: core 29272.7 um2, cells 28412 (4230.0 um2), macros 11235.8 um2, taps 104.3 um2
    floorplan: utilization 52.8 % (cells and macros over the core)

That is well under the starting utilization of 62 %, so the outline was derived again from the cell
area after the scan flops were swapped in.

Derivation
----------

The top stays a 1:2 rectangle of width W. The south band keeps its height of 172 um, which the pool
SRAMs (166.6 um) and the walker's two stacked pixel-map SRAMs (2 x 84 um) set. Above it stand four
accumulator partitions of height h, 2 um apart, and a 4 um strip, so 2W = 172 + 2 + 4h + 6 + 4 and
W = 92 + 2h. An accumulator partition spans the die, W x h, with a core 2.16 um smaller each way.
For 62 % of (4,230 + 11,236) um2 the core must hold about 24,950 um2, which gives h = 93 um and
W = 278 um.

The walker then gets the rest of the south band. Its 12 SRAMs take 16,854 um2 and its cells about
1,450 um2, so 62 % needs a core of about 29,500 um2, which a width of 176 um gives at 172 um height.
The top region shrinks from 110 um to 100 um to leave that room. Its two pool SRAMs and about
1,440 um2 of cells stay near 45 % of the top region and the north strip, which is enough for the
loader and dispatcher beside the pins.

Both sides of the die are whole numbers of sites (0.054 um) and rows (0.27 um), because the top's core
is the whole die: 278.1 x 556.2 um.

========================  =============  ==============
Item                      Planning       Derived
========================  =============  ==============
top outline               296 x 592      278.1 x 556.2
accumulator partition     296 x 102      278.1 x 93
walker partition          184 x 172      176 x 172, at x = 102.1
top region                110 x 172      100 x 172
lane channels             about 39       34.0
spine (between SRAMs)     about 16       6.7
accumulator utilization   52.8 %         62.2 %
walker utilization        59 %           62.0 %
========================  =============  ==============

The figures are in ``flow/lib/outline.tcl``, which all three floorplans read.

Effect on timing
----------------

Placed at the slow corner, the smaller accumulator kept its worst slack within 0.5 ps. The two worst
paths were the same in both runs, the index feedthrough and the clock feedthrough::

    296 x 102:  worst slack max -21.2   tns max -105.5   (clk to clk_out)
    278 x 93:   worst slack max -21.7   tns max -207.2   (acc_id_in[0] to acc_id_out[1])

The total grew on the paths from the partition index register (``acc_id_q``) into the lanes' bin
units, which now fan out over 278 um. The clock feedthrough was then mended on its own
(:doc:`clock_feedthrough`).

Not checked here: routing. The spine shrank to 6.7 um, so the broadcast station and peak tree now sit
in the lane channels, and global routing will show whether the channels carry the SRAM pins and the
spine's wiring together.
