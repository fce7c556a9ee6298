Closure of the top
==================

The top's whole sign-off run of commit ``0df8995`` failed on three items: one DRC marker, the static
drop at the partitions' centres, and ``levels``. This record gives the cause and the fix of each, and
the clean rebuild that followed.

DRC marker V0.M1.AUX.3
----------------------

The marker sat at (74.637, 30.915) um on the V0 of an ``OR2x2_ASAP7_75t_R`` in the top region. The
kit's rule asks that a V0 be exactly as wide as the M1 around it, across that M1. The top of commit
``c1b6a37``, routed again at 4 threads, gave the same marker, and its shapes there were read from the
GDS:

::

    V0  OR2x2_ASAP7_75t_R  (74.628,30.906) (74.646,30.924)
    M1  keady_ppht         (74.628,30.888) (74.646,30.924)    router wire
    M1  keady_ppht         (74.628,30.906) (74.646,30.942)    router wire
    V1  VIA12              (74.628,30.924) (74.646,30.942)    to an M2 wire running east
    V1  VIA12              (74.628,30.888) (74.646,30.906)    to an M2 wire running west

The router had joined an M2 wire from the west and one to the east through two VIA12 on the cell's
pin, with an M1 jog between them. The pin ends in a short east-west stub of M1, (74.610, 30.906) to
(74.651, 30.924), whose last 18 nm hold the V0. The jog crossed that stub upright, over the V0, so the
merged M1 stood beyond the V0 on all four sides. The router was allowed on M1,
because the flow called ``detailed_route -bottom_routing_layer M1``, and it does not know the V0 rule.
That routing of the top held 4,248 M1 wire pieces besides via pads.

The flow now routes from the first signal layer, M2, at every level. The rule was then checked alone,
over the top region of each layout, with the kit's own V0.M1.AUX.3 expression in KLayout:

=======================================  ================  ========================  =========
Layout                                   M1 wire pieces    V0.M1.AUX.3 markers       Threads
=======================================  ================  ========================  =========
Top of ``c1b6a37``, bottom layer M1      4,248             1, at (74.637, 30.915)    4
Top, new M7 straps, bottom layer M1      not counted       0                         4
Every level, bottom layer M2             0                 0                         8
=======================================  ================  ========================  =========

The second row shows that another routing can miss the marker by chance, so the fix is the routing
layer and not the new grid. Sign-off's whole DRC over the merged GDS is in the run below.

Static drop at the partitions
-----------------------------

Sign-off feeds each partition's current into the top's grid at the centre of each of the partition's
M6 supply pins. With M7 straps on a 10.8 um pitch from x = 2.0 um, the nearest M7 via to the
accumulators' centre line (x = 139.05 um) was about 4.3 um away, and the top read 3.97 % on VDD at
``u_accum0``'s centre, against 1.5 %.

The M7 pitch is now a fifth of the distance between the accumulators' centre line and the walker's
(x = 190.1 um), 10.21 um, and its offset puts one VDD and VSS pair astride each line. The walker's
line then falls five pitches away on a pair as well. The partitions' current now enters the top's
grid within 0.5 um of sign-off's feed point.

==============================  ====================  ====================
Top's ir check                  10.8 um pitch         10.21 um pitch
==============================  ====================  ====================
VDD                             3.97 %, 27.8 mV       0.93 %, 6.5 mV
VSS                             3.58 %                0.94 %, 6.6 mV
==============================  ====================  ====================

Both columns have the partitions' power from their own runs, at ``u_accum0``'s centre. The first is
the whole run of commit ``0df8995``, the second ``signoff run signoff/keady_ppht.toml --only ir`` on
the top of commit ``c846362``, after ``--only power,ir,drc`` runs of both partitions on their current
GDS. A top run whose partitions have no such report gives them no power and reads only the top's own
cells (0.30 % and 0.35 %), so the partition runs must come first. The pending row for the top's ir
check was removed.

``make ir-sum`` now adds the levels up where the current passes between them: for each partition
instance and rail, the top's drop at the worst via between its M7 straps and the partition's M6 pins,
plus the partition's own worst drop. On the same runs:

=====================  ======  ============================  ========  ========  ========
Instance               Rail    Top at worst feed via (mV)    Own (mV)  Sum (mV)  Sum
=====================  ======  ============================  ========  ========  ========
u_accum0 to u_accum3   VDD     2.096                         2.220     4.316     0.62 %
u_walker               VDD     0.968                         7.210     8.178     1.17 %
u_accum0 to u_accum3   VSS     2.094                         2.180     4.274     0.61 %
u_walker               VSS     0.969                         5.730     6.699     0.96 %
=====================  ======  ============================  ========  ========  ========

Outline
-------

The top's core was its whole die. Rows on the south and north edges had their rails centred on the
edge, so the M1 and M2 rails, and the M7 straps that the grid generator runs to them, reached 9 nm past
the outline. The GDS box and the LEF abstract overhung with them. Clipping only the straps left the
rails at half width, and the router then reported 114 Rect Only and 6 Min Width markers on them. The
core now stops one row (0.27 um) short of both edges, and the walker is placed on the south edge below
the core. The top's GDS box now equals its outline, (0, 0) to (278.1, 556.2) um.

Levels
------

The ``levels`` check of the top's earlier run read the walker's report from before the walker's
third run. In the clean ``make signoff`` every level runs whole, the partitions first, on the same GDS
and RTL, and the top's ``levels`` check passes on both partitions' reports (*Release 1.0 sign-off*).

Clean rebuild
-------------

``make signoff`` now runs every level's whole sign-off and every check across the levels even after a
failure, and prints one table of verdicts and times. From a clean checkout it gave SIGNOFF PASS at all
three levels. The record of the run, with each level's report lines, the figures of ``make measure``
and the times, is *Release 1.0 sign-off* (``runs/release_1.0.rst``).

=============================  ================================  ================================
Item                           Top's run of ``0df8995``          Release 1.0
=============================  ================================  ================================
Verdict                        SIGNOFF FAIL                      SIGNOFF PASS
DRC markers judged             1 (V0.M1.AUX.3)                   0
Static drop, ``ir`` check      3.97 %                            0.94 %
``levels``                     walker's earlier FAIL read        2 of 2 items passed
Setup slack, SS                +37.4 ps                          +26.3 ps
Hold slack, FF                 +8.3 ps                           +9.4 ps
Pending rows                   3                                 0
=============================  ================================  ================================

The top's setup slack fell by 11 ps with the M2 bottom routing layer and the new grid. Its worst path
now runs from ``m_axis_tready`` to the output queue's count register.
