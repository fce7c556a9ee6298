Bus plan against the routing
============================

Flat timing (``make flat-timing``) now holds each top-level bus's long run against the layer that the
floorplan plans for it. The accumulator partitions have their pins on M5 on both edges, each north pin
above its south partner, so the broadcast, the peak returns, the scan chains and the clock are planned
on M5 north to south through them. The walker's buses are planned on M6 east to west over the east
pool SRAM and on M4 at the walker's pins. A bus is marked off plan where more than a fifth of its run
in the planned direction lies on other layers.

On the layouts of commit ``9d7d8b6`` the clock and every walker bus keep to their plan (83 % to 100 %
of each run). The broadcast (58 % to 66 % on M5), the peak returns (69 % to 79 %) and the scan chains
(44 % to 78 %) are off plan, with the rest of the run on M3::

    flat_timing: OFF PLAN broadcast, top to u_accum3: 66 % of its 7085 um north-south run on M5
    flat_timing: OFF PLAN peak return, u_accum3 to u_accum2: 69 % of its 4470 um north-south run on M5
    flat_timing: OFF PLAN scan chains, u_accum1 to top: 44 % of its 650 um north-south run on M5

Cause
-----

Each broadcast bit crosses an accumulator partition through two repeaters, which the floorplan places
in the rows about 31 um and 61 um above the south edge, so the feedthrough is three nets of about 31
um. In ``ppht_accum``'s final DEF the nets of ``bc_x[0]`` are routed so:

====================================  ===========  ===========
Net                                   M3 (um)      M5 (um)
====================================  ===========  ===========
south pin to first repeater           31.0         0.0
first repeater to second repeater     30.4         0.0
second repeater to north pin          0.0          31.2
====================================  ===========  ===========

The global router assigns each net's layers by its own cost. With the partition's M3 lightly used (a
fifth of its tracks at most, ``flow/ppht_accum/setup.tcl``), it put the two lower nets there, which
saves the via stacks between the repeaters' M1 pins and M5, and kept only the last net on M5. The
peak returns and the scan chains are buffered in the same way and split in the same way. This reading
of the router's choice comes from the routed wires; the router gives no reason of its own.

The layer does not limit these buses. Their worst flat setup slack at SS is 265.5 ps (broadcast to
``u_accum3``) and 314.1 ps (peak returns), and their hold slack at FF at least 58.9 ps. Holding them to
M5 would take a layer range for each net, which the flow does not give the router, and it would gain
no slack that a target needs. The table in the README therefore keeps the flag as a note.
