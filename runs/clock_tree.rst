Clock trees
===========

Every level builds its trees in ``flow/<level>/clock.tcl`` from the placed database, reads the SDC
again once the tree is built so that the port budgets count from the registers' mean arrival, and then
repairs setup and hold with the slow (SS) and fast (FF) corners loaded together. The figures below are
on estimated wires, from the accumulator partition unless noted.

Root buffer and feedthrough chain
---------------------------------

The first tree of the accumulator had 377 to 383 ps of insertion delay, and the clock port alone took
about 190 ps of it::

     2   29.8  243.3   82.9   82.9 ^ clk (in)
     1    3.7   21.4  108.7  191.6 ^ clk_root/Y (BUFx12f_ASAP7_75t_R)

The placer had moved the root buffer and the feedthrough chain to clk_out from their pins to the middle
of the partition, and the tree builder moved the root further, so the port's BUFx2 driver saw 30 fF
of wire. The floorplan now fixes both on free sites beside the pin (``fix_at_site``), the root is a
BUFx6f, whose input is half that of a BUFx12f, and the tree is built below the root with the port's
net and the chain left out (``set_cts_config -skip_nets``). The chain has two SLVT BUFx6f in place of
three BUFx4f, which took the clk_out bound of 100 ps at SS from 5 ps short to 30 ps to spare.

====================================  ==============  ==============
Accumulator, after the tree           First tree      Root fixed
====================================  ==============  ==============
clock port slew at SS                 243 ps          45 ps
insertion delay at SS (tree builder)  377 to 383 ps   270 to 283 ps
clk to clk_out at SS                  105 ps          70 ps
====================================  ==============  ==============

The walker and the top split their clock ports in the same way.

SRAM clock pins
---------------

Four ways of clocking the 16 lane SRAMs were tried on one placement. In the first three the SRAM
clock pins were taken off the net before the tree was built and joined to it afterwards::

    clock: 16 macro clock pins taken off the clock net

Hanging each pin on the leaf net nearest to it put up to six 25 fF pins on one leaf buffer. The SRAMs
were then clocked 100 ps after their registers at FF, and hold repair stopped at its buffer limit::

    268.7 ^ g_group[3].u_group.g_lane[0].u_lane.g_bank[0].u_sram.u_ram/clk (fakeram_256x64)
    -100.3   slack (VIOLATED)
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6580 buffers

A buffer of its own for each SRAM, fed from the net that feeds the nearest leaf, still left the SRAMs
late, because most leaves sit behind the lane clock gates and the ungated leaves near a column are far
away (worst hold -113 ps). Choosing the feed by its arrival, so that each SRAM would be clocked 40 ps ahead of
its registers, found only coarse steps in the ungated part of the tree near each column: the SRAMs
landed between 131 and 296 ps against a mean of 280 ps, and the broadcast inputs missed setup by 6 ps
after repair.

Left on the net, the SRAM clock pins are sinks of the register tree like the flops, and the tree
builder gives each SRAM a leaf buffer of its own. That tree clocked them 30 ps after the registers at
FF, and hold was met after the usual repair of the SRAM inputs, whose hold time is 50 ps. The flow
keeps this tree.

=================================  ==================  ============  ============
Accumulator, after repair          SRAM clock against  Worst hold    Hold buffers
                                   their registers
=================================  ==================  ============  ============
pins on the nearest leaf           +102 ps at FF       -100.3 ps     6,580 (cap)
own buffer, nearest feed           +112 ps at FF       -113.0 ps     6,567 (cap)
own buffer, feed by arrival        -149 to +16 at SS   +0.5 ps       1,930
sinks of the register tree         +30 ps at FF        +7.1 ps       3,595
=================================  ==================  ============  ============

Setup is left out of the table, because the first runs were dominated by the partition index path
(:doc:`port_paths`). The last two ended at -5.8 and +0.1 ps.

The last tree needs about 3,600 hold buffers on the SRAM inputs, which is the price of the 50 ps hold
time of the lane SRAMs. Sign-off later measured 28 ps of clock slew at most and 12 ps of skew on the
routed partition.

The top
-------

At the top the clk tree starts below its root buffer, and the two partitions on it, ``u_accum0`` and
``u_walker``, are sinks at the insertion delay that their timing views give (about 216 to 237 ps for
the accumulator at SS). The clock that each accumulator partition passes to the next keeps its short
straight wire between the partitions. The tree builder reported::

    [INFO CTS-0901]  Latency 115.4 - 352.9 ps, skew 237.5 ps, largest slew at a register 37.4 ps, wire 3447 um
    [INFO CTS-0901]  Latency 59.3 - 60.1 ps, skew 0.8 ps, largest slew at a register 20.5 ps, wire 116 um

The first line counts the partitions' own trees. Counted as sign-off counts a register, midway between
the early and the late arrival with 5 % derates, the top's registers and the partitions' registers lie
as follows.

==================================  ============  ============
Mean clock arrival                  SS            FF
==================================  ============  ============
top registers                       343 ps        225 ps
u_accum0 registers                  341 ps        226 ps
u_walker registers                  336 ps        218 ps
clk pin of u_accum0                 114 ps        80 ps
clk pin of u_accum1                 161 ps        110 ps
clk pin of u_accum2                 205 ps        140 ps
clk pin of u_accum3                 250 ps        169 ps
==================================  ============  ============

The tree is therefore balanced to ``u_accum0``'s registers within 2 ps and to ``u_walker``'s within
7 ps, the feedthrough from one accumulator partition to the next is 45 to 47 ps at SS on the top's
estimated wires, and the reg_clk tree of 84 flops has 1 ps of skew. An earlier build of the top, from an
older version of its output queue, came out with its registers 20 ps ahead of ``u_accum0``'s, so the
balance holds to about the tree's skew limit of 20 ps rather than exactly.

Not checked here: flat timing across the levels, which is the only check of the return paths between
partitions and of the broadcast's hold at the partition boundaries.
