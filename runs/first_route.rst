First routing of every level
============================

The partitions were taken from placement to GDS first, and the top was then placed and routed with the
abstract LEF and the Liberty views written from the partitions' routed databases. Each stage saves a
database and a DEF: ``4_clock`` (tree and repair at SS and FF), ``5_route`` (global route, repair on the
global routes, antenna check, detailed route), ``5_eco`` (repair on extracted wires, only where slack
is missed) and ``6_final`` (fill, final DEF and SPEF). ``6_final.gds`` is streamed from the final DEF
with the cells' GDS and, at the top, the partitions' GDS.

Global routing
--------------

The accumulator used a fifth of its tracks at most (M3), and one gcell edge in the spine ended one
track over the derated capacity with the platform's share of 0.25 on every layer. The router reported
that the edge still had free tracks::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The walker ended 46 edges over, most of them on M6 over the pixel-map SRAMs at mid-height, where M6 is
the only horizontal layer above the macros::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (79.2300, 67.2600) - (79.8000, 67.8300) on Layer -
    M6              471828        105036           22.26%             1 /  0 / 28

The straps on M5 and M6 are already blockages to the global router, and those layers carry no cell
pins, so the walker keeps 0.25 on M2 to M4 and takes only 0.05 from M5 and M6. That left one edge one
track over, with free tracks, and the detailed router closed both partitions with no violation. The top
used under 10 % of any layer and had no overflow.

The top
-------

The top's first detailed route left five M5 spacing violations, all just below ``u_accum0``::

    violation type: Metal Spacing
        srcs: net:VDD net:net252
        bbox = (22.0080, 173.8410) - (22.0320, 173.8930) on Layer M5

The top's M5 straps ran up to 173.84 um, 0.16 um below the partition, and some of the partition's
south pins sit one track beside a strap. The partitions' grid now has a halo, so that the core straps
stop 1.2 um short of each partition, where the top row of the south band ends, and the wires can turn
away from the straps before they reach the pins. The route then closed with no violation, and
``check_wiring`` found no open on any net at any level, so every partition pin that the top uses is
reached. Signal wires over the partitions run on M7 only, since the abstracts block M1 to M6 there.

A later run of the top left five violations after the repair on extracted wires, in the dispatcher's
multiplier, where 162 hold buffers had gone in among routed wires although hold was met by 9.7 ps
against a margin of 10 ps::

    [WARNING DRT-9910] 5 violations are left after 12 rounds; this call does not close the route.

The repair on extracted wires now runs only where setup or a hold margin of 5 ps is missed, and the
router is called once more where markers are left. The top's extracted timing met both, so its routes
stand as the router left them.

GDS
---

KLayout streams each level's final DEF with every LEF given by its full path, since the technology
file's own LEF paths count from the DEF's folder. The script stops with an error where a cell has no
drawing, unless it is one of the SRAMs, whose kit has no GDS (those cells stay empty in the GDS), and
where a partition brings a cell of the same name as the top's with other contents. Its first run on the
top stopped on that check::

    stream: error: VIA_VIA56 differs between build/ppht_accum/6_final.gds and the top

The two cells were the same drawing, but the layers read from the DEF carry their names and those read
from the GDS do not. The check now compares layer and datatype numbers. The top's GDS holds four
placements of the accumulator and one of the walker.

Timing by stage
---------------

Setup is the worst slack at SS and hold the worst at FF, from the layout tool, on estimated wires up
to global routing and on extracted wires after detailed routing. All figures in ps.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Stage                           Accum.      Accum.      Walker      Walker      Top         Top
                                setup       hold        setup       hold        setup       hold
==============================  ==========  ==========  ==========  ==========  ==========  ==========
tree built, before repair       -12.9       -27.7       +9.9        -29.3       -0.8        -15.1
tree, repaired                  -5.5        +10.0       +29.1       +10.0       +12.8       +10.2
global route                    -18.9       +6.5        +9.8        +0.8        +15.7       +5.3
global route, repaired          +1.8        +6.5        +50.6       +10.0       +15.7       +12.5
detailed route, extracted       +15.1       +3.7        +69.4       -2.4        +20.3       +12.3
final                           +15.2       +3.7        +69.4       +9.6        +20.3       +12.3
==============================  ==========  ==========  ==========  ==========  ==========  ==========

The accumulator's hold at FF ends on the broadcast chain, which repair may not touch. The top's figures
rest on the partitions' timing views and on the SRAMs' typical-only views, so they are estimates.

Sign-off against the layout tool
--------------------------------

``signoff run signoff/NAME.toml --only slack,electrical,clocks`` on the routed partitions passed every
item of the three checks::

    PASS  electrical   13 of 13 items passed, 285 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  clocks       10 of 10 items passed, 438 s
    figures: period_ns=0.714 setup_slack_ns=0.019168 hold_slack_ns=0.005723     (ppht_accum)
    figures: period_ns=0.714 setup_slack_ns=0.074626 hold_slack_ns=0.010712     (ppht_walker)

============  ===============  ===============  ===============  ===============
Partition     Setup at SS,     Setup at SS,     Hold at FF,      Hold at FF,
              layout tool      sign-off         layout tool      sign-off
============  ===============  ===============  ===============  ===============
ppht_accum    +15.2            +19.2            +3.7             +5.7
ppht_walker   +69.4            +74.6            +9.6             +10.7
============  ===============  ===============  ===============  ===============

The layout tool is 4 to 5 ps pessimistic on setup and 1 to 2 ps on hold. Sign-off's worst setup paths
are the return stations of the accumulator (``pk_in_angle[8]`` to ``return_angle[8]``) and the
walker's stepper, and its worst hold is an input register of each partition (``bc_in_y[7]`` to
``bc_y_q[7]``, ``pm_wr_addr[9]`` to ``u_port.load_addr_q[9]``). Sign-off measured 231 and 169 ps of
mean clock latency at SS, 12 and 19 ps of skew, and 28 and 31 ps of clock slew at TT.

On ``bc_in_y[7]`` to ``bc_y_q[7]`` the two disagree by 12 ps: the layout tool reads 18.3 ps of hold
with 11.1 fF on the net behind the input's root buffer, while sign-off's report gives that net 0.31 fF
and 5.7 ps, although its own SPEF holds 10.5 fF for the net. That hold of 5.7 ps is the least margin of
the accumulator, and flat timing across the levels has read hold inside a block 4 to 6 ps worse than
the block alone.

Run times
---------

On 8 threads, from an empty build folder, each target taking what the one before it left:

============================================  ========
Target                                        Time
============================================  ========
``make final-ppht_accum``                     83 s
``make final-ppht_walker``                    73 s
``make views-ppht_accum views-ppht_walker``   28 s
``make final-keady_ppht``                     66 s
``make pictures``                             20 s
============================================  ========

``make final-all`` does the same in one call in about 4 minutes. A second build gave the same final DEF
and SPEF at every level, byte for byte.

Not run here: sign-off's routing, DRC, LVS, antenna, grid and IR checks, flat timing across the levels,
and any sign-off of the top.
