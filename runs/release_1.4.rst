Release 1.4 sign-off
====================

Release 1.4 is release 1.3 with spare cells in the base layers of every level, so that a
functional fix after hand-off can be made as a metal-only ECO. The RTL, the testbench, the
outlines, the pins, ``clk`` at 666 ps and every constraint and margin are those of release
1.3. The plan is the section Spare cells of *Keady-PPHT specification*, and its review is
U1 to U5 in doc/design_review.rst. The figures below come from a clean clone of commit
``cec7dcc`` with an empty ``build/``:

- ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` built every level, ran each level's whole
  sign-off and then every check across the levels, as one command;
- ``signoff run signoff/NAME.toml --release -j 4`` then ran at each level, the partitions first.

Sign-off refuses ``--record`` and ``--release`` in one run, so the two ran one after the other.

Verdicts
--------

``make signoff`` printed its table (``build/signoff/summary/summary.rst``)::

    ppht_accum        PASS  22 min 24 s  SIGNOFF PASS ppht_accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    ppht_walker       PASS  17 min 39 s  SIGNOFF PASS ppht_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    keady_ppht        PASS  48 min 9 s   SIGNOFF PASS keady_ppht: 30 passed; not applicable: frozen, antenna, rebuilt, record
    floorplan         PASS  0 min 4 s    summary: 47 passed, 0 failed, 0 waived, 1 for information
    spares            PASS  0 min 5 s    spares: PASS at ppht_accum ppht_walker keady_ppht
    scan-shift        PASS  0 min 10 s   scan_shift: PASS
    four-state        PASS  0 min 1 s    four_state: PASS in 0 s
    equiv-ppht_accum  PASS  0 min 16 s   equiv: Verdict: EQUIVALENT (exit 0)
    equiv-ppht_walker PASS  0 min 6 s    equiv: Verdict: EQUIVALENT (exit 0)
    equiv-keady_ppht  PASS  0 min 4 s    equiv: Verdict: EQUIVALENT (exit 0)
    flat-timing       PASS  1 min 6 s    flat_timing: PASS
    clock-report      PASS  0 min 25 s   clock_report: PASS
    ir-sum            PASS  1 min 35 s   ir_sum: PASS
    views             PASS  5 min 57 s   views: written to build/views
    check-views       PASS  0 min 2 s    check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    compare-pins      PASS  0 min 2 s    compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and edge pin order of release 1.1
    measure           PASS  0 min 13 s   measure: wrote build/measure/measure.rst in 13 s

    signoff_all: 17 of 17 steps passed in 98 min 18 s, logs in build/signoff/summary

The release runs in the same checkout::

    SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keady_ppht: 31 passed; not applicable: frozen, antenna, rebuilt

Each report.json says release true with nothing left out. The top's ``faults`` check planted
11 of 11 faults, the two release-only flat-timing faults among them, and each partition's 3 of
3. The top's ``levels`` check read both partitions' release reports, and every ``record`` check
held the figures of runs/signoff.csv.

Each level's ``faults`` check planted the new spare fault of its configuration (a cluster moved
away in the accumulator, a spare output on a functional net in the walker, a spare input taken
off its low net at the top), and ``make check-spares`` failed on each with the message that the
entry gives. The mutant checks passed with 100 % and 100 % at the accumulator, 86.7 % and 90 %
at the walker and 90 % and 90 % at the top (all modules, control), as in release 1.3.

What changed
------------

In the order in which the changes landed:

- The plan (``2960141``): the mix, the count and spread, the ties, the spare flops' clock and
  scan, power, utilization and the checks.
- The spares in the flow (``3ce5f2f``): ``flow/lib/spares.tcl`` places the clusters after the
  first global placement and the scan stitching, from slots that it finds by query, ties and
  fixes them and keeps them from repair. The spare flops join the clock tree as sinks and are
  kept from repair once it is built.
- The spare check, the spare map and the faults (``31da975``), and utilization with and
  without spares, the spares' power and the integration notes (``3c4d2b4``).
- The review of the plan, U1 to U5 (``3b7a927``). Its fixes: the floorplan check and the shift
  test count a spare flop apart only while its QN is open, ``make views`` keeps each level's
  final DEF as the start of the ECO, and the plan's text.
- A buffer beside each partition's scan enable pin at the top (``cec7dcc``). With the spares in,
  the walker's ``scan_en`` pin ended 30 um from the tree leaf that it shared with the loader's
  flops, at 0.239 ns of slew against its 0.18 ns limit, and a trial ``--only electrical`` run
  of the top failed. No clean run was started before this fix.

After ``cec7dcc`` came ``make spare-join`` (a spare flop joined to its chain by wiring alone,
in CI), the installation of NumPy in CI, the spares' clock share in the power analysis, and
records and documents. None of them changes a layout or a sign-off input.

Spare cells
-----------

Each cluster holds 2 ``SDFHx1_ASAP7_75t_R``, 2 ``NAND2x1``, 2 ``NOR2x1``, one each of
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, 2 ``INVx2``,
a ``BUFx2``, a ``TIEHIx1`` and a ``TIELOx1`` (the gates and ties LVT). ``make check-spares
SPARES_STAGE=6_final`` on the final layouts:

.. table:: Spares of the final layouts

   ===========  ========  =====  =====  ============  =====  ================
   Level        Clusters  Cells  Flops  Clock         Share  Largest distance
   ===========  ========  =====  =====  ============  =====  ================
   ppht_accum   17        289    34     clk           1.0 %  28.58 um
   ppht_walker  16        272    32     clk           3.0 %  28.46 um
   keady_ppht   22        364    34     clk, reg_clk  4.0 %  29.34 um
   ===========  ========  =====  =====  ============  =====  ================

The share is of the level's cells when the spares were made (28,528, 8,975 and 9,188). At
the top, 17 clusters have flops, one of them (``spare_c09``, beside the register bridge) on
``reg_clk``, and the five clusters of the north strip have none. Each level has every cell type
of the mix once per cluster, the flops twice per cluster with flops. Every spare is fixed,
every input is on its cluster's low net (595, 560 and 740 inputs) or, for a flop's clock, on a
clock leaf, and every output is open. The largest distance is from a site's centre to the
nearest point of a cluster's box, over every site (840,160, 724,608 and 731,036). The design
as instantiated holds 4 x 289 + 272 + 364 = 1,792 spare cells in 106 clusters.

The spare pictures (``runs/img/LEVEL_spares.png``) show each level's clusters highlighted.

Utilization
-----------

``make measure``. At the top the partitions count as macros, so its figure is that of the
whole die.

.. table:: Utilization of the final layouts

   ===========  ========  ==================  =================  ===============
   Level        Starting  Final, release 1.3  Final with spares  Without spares
   ===========  ========  ==================  =================  ===============
   ppht_accum   62.4 %    64.6 %              64.6 %             64.5 %
   ppht_walker  62.1 %    63.0 %              63.2 %             63.0 %
   keady_ppht   --        --                  92.0 %             92.0 %
   ===========  ========  ==================  =================  ===============

The spares take 37.9, 35.7 and 45.4 um\ :sup:`2`. The outlines are unchanged.

Timing
------

.. table:: Sign-off slack at 666 ps (ps)

   ===========  ============  ============  ===========  ===========
   Level        Setup SS 1.3  Setup SS 1.4  Hold FF 1.3  Hold FF 1.4
   ===========  ============  ============  ===========  ===========
   ppht_accum   +5.7          +20.6         +9.4         +9.4
   ppht_walker  +52.3         +25.8         +8.9         +11.9
   keady_ppht   +30.0         +24.3         +10.3        +10.1
   ===========  ============  ============  ===========  ===========

Flat timing across the levels (``make flat-timing``)::

    flat_timing: func SS: worst setup 19.2 ps, worst hold 25.4 ps, in 8 s
    flat_timing: shift SS: worst setup 114.2 ps, worst hold 25.4 ps, in 6 s
    flat_timing: func FF: worst setup 159.5 ps, worst hold 9.4 ps, in 6 s
    flat_timing: shift FF: worst setup 383.0 ps, worst hold 9.4 ps, in 6 s

Release 1.3 gave +14.3 ps setup at SS and +9.4 ps hold at FF. The accumulator's port inputs,
whose +5.7 ps release 1.3 named, did not bind here: the spares moved the placement and the
repair that followed, and the accumulator came out at +20.6 ps with fewer SLVT cells (11.4 %
against 15.5 %). No minimum input delay or budget was changed. The walker gave up 26.5 ps of
its setup slack and still has the largest of the three.

Power
-----

``power_mw`` on the locked workload at TT and 666 ps, with sign-off's groups (report.json of the
level runs in ``make signoff``).

.. table:: Power (mW)

   ===========  ======  ======  ====  ======  =====  ==========  =======  =======
   Level        1.3     1.4     Goal  Macro   Clock  Sequential  Combin.  Leakage
   ===========  ======  ======  ====  ======  =====  ==========  =======  =======
   ppht_accum   45.40   45.45   48    39.13   1.93   2.84        1.55     2.13
   ppht_walker  37.18   37.33   40    33.27   1.46   2.13        0.46     1.57
   keady_ppht   231.10  231.60  420   226.50  1.64   3.16        0.31     0.27
   ===========  ======  ======  ====  ======  =====  ==========  =======  =======

The spares' own share, from ``scripts/power/power_analysis.py`` on the same run folders
(section Spare cells of its output):

.. table:: Power of the spare cells (uW)

   ===========  =====  =====  ========  =========  =======  ===========  =====  =====
   Level        Cells  Flops  Internal  Switching  Leakage  Clock share  Total  Share
   ===========  =====  =====  ========  =========  =======  ===========  =====  =====
   ppht_accum   289    34     62.5      0.0        0.2      177.6        240.4  0.5 %
   ppht_walker  272    32     58.4      0.0        0.2      68.8         127.4  0.3 %
   keady_ppht   364    34     58.8      0.0        0.3      43.6         102.8  0.04 %
   ===========  =====  =====  ========  =========  =======  ===========  =====  =====

The internal power is that of the spare flops' clock pins, and the leakage is at TT, sign-off's
power corner (about seven times as much at SS). The clock share weights the power of every
clock buffer above a spare flop by the spare flops' share of the sinks below it, so leaf
buffers that clock only spares count in full. With the accumulator counted four times the
spares take 1.19 mW of the top's 231.6 mW.

Static drop
-----------

Sign-off's drop of each level alone: accumulator 0.30 % (0.67 % in release 1.3), walker 0.98 %
(0.44 %), top 0.46 % (0.46 %). The walker's worst point is its new ``clkbuf_0_clk_root_net``
(a ``BUFx16f``) at (83.16, 86.67) um. In release 1.3 the walker's root net drove two leaf
buffers. With the 32 spare flops on that net the tree builder gave it this root buffer in
channel 1, 3 to 18 um from the ``BUFx16f`` roots of the gated branches.

``make ir-sum`` in the release run::

    ir_sum: top's own cells  VDD   2.066     FILLER_634_870 (47.01, 171.72)               -         2.066     0.295    1.5 % (10.5 mV)  within
    ir_sum: u_accum0         VDD   1.026     M6 (139.514, 175.977)                        2.070     3.096     0.442    3.0 % (21.0 mV)  within
    ir_sum: u_walker         VDD   0.447     M6 (190.564, 1.977)                          6.880     7.327     1.047    3.0 % (21.0 mV)  within
    ir_sum: top's own cells  VSS   2.306     clkbuf_leaf_42_clk_root_net (35.53, 170.91)  -         2.306     0.329    1.5 % (10.5 mV)  within
    ir_sum: u_accum0         VSS   1.025     M6 (138.586, 175.593)                        1.840     2.865     0.409    3.0 % (21.0 mV)  within
    ir_sum: u_walker         VSS   0.448     M6 (189.636, 1.593)                          6.470     6.918     0.988    3.0 % (21.0 mV)  within
    ir_sum: 12 sums, 0 misses, 0 items not evaluated

``u_accum1`` to ``u_accum3`` give the same sums as ``u_accum0``. The largest sum is 1.05 %
(``u_walker``, VDD), against 0.82 % in release 1.3.

Layout and clock tree
---------------------

The clock buffers count the buffers and inverters that drive a net marked as clock in the final
DEF, port and feedthrough buffers included, and the gates count the ICG cells.

.. table:: ``make measure``, ``make clock-report`` and the final DEFs

   ===============================  ======================  ======================
   Figure                           Release 1.3             Release 1.4
   ===============================  ======================  ======================
   Cells, accumulator               34,229                  34,059
   Cells, walker                    11,477                  12,018
   Cells, top's own                 10,736                  11,022
   Cells, design as instantiated    159,129                 159,276
   SLVT, accumulator                15.5 %                  11.4 %
   SLVT, walker                     16.5 %                  13.1 %
   SLVT, top's own cells            8.7 %                   7.6 %
   SLVT, design                     15.1 %                  11.3 %
   Widest plain channel             6.6 um, 2.0 um          6.6 um, 2.0 um
   Insertion at SS, top             336.6 ps (skew 9.1)     341.8 ps (skew 8.5)
   Insertion at SS, u_accum0        356.4 ps (9.3)          347.7 ps (8.4)
   Insertion at SS, u_accum3        494.8 ps (9.3)          485.7 ps (8.4)
   Insertion at SS, u_walker        339.7 ps (20.5)         337.9 ps (24.9)
   Return stations, launch later    50.9 ps (budget 100)    48.2 ps (budget 100)
   Top and u_accum0                 25.2 ps (budget 33)     10.4 ps (budget 33)
   Top and u_walker                 13.3 ps (budget 33)     11.7 ps (budget 33)
   Clock buffers, accumulator       336                     326
   Clock buffers, walker            195                     210
   Clock buffers, top               123                     142
   Clock gates                      36, 24, 4               36, 24, 4
   ===============================  ======================  ======================

Channels are given as accumulator, walker. The walker gained 541 cells: 272 spares, 15 clock
buffers and 254 cells of repair. Every level routed with no router
violation.

Run times
---------

``make signoff`` took 98 min 18 s with the build of every level, against 95 min 21 s for
release 1.3. The level runs in it took 22 min 24 s (accumulator), 17 min 39 s (walker) and
48 min 9 s (top), against 19 min 36 s, 15 min 8 s and 48 min 59 s. The release runs took
21 min 12 s (accumulator), 15 min 42 s (walker) and 38 min 16 s (top), against
21 min 42 s, 16 min 11 s and 38 min 53 s for release 1.3's. The layout of all three levels still takes about two minutes on 8 threads
(``make -j2 final-all``), and the spare placement a few seconds of it.

Open
----

signoff/pending is unchanged: the walker's mutant survivors, the accumulator buses partly on M3,
the SRAM estimates and the sampled DRC stay as release rows of the project's own. The walker's
right-border fault (``--seed 1`` mutant 11) still has no top-level frame, because the top-level
testbench is held fixed.

From the review of the spares (doc/design_review.rst):

- The spare flops hang on the ungated root net, where most functional flops of the partitions are
  gated (U2). The tree gives some spares leaf buffers of their own, and the walker's new root
  buffer raised its drop to 0.98 %. A spare that joins a gated group needs the cluster's AOI22 and
  an inverter as a hold mux, which no test has exercised.
- The spare check still asks every spare to be unused, so the ECO job must list the spares that
  it uses (U1). ``[frozen]`` against the kept DEFs comes with the ECO (U4).
- ``make check-spares`` does not count the spares against the level's cells (U5).

CI (``.ci/run``) ran end to end on this machine in a clean clone of ``75f5b48`` with an empty
``build/`` and no ``HOME``, and exited 0 after 39 min. Not run for this release: any timing at other
periods than 666 ps except ``make speed SPEED_PERIOD=714`` (project's own extraction), which
gives +58.6 ps in the accumulator, +74.0 ps in the walker, +72.5 ps at the top and +67.2 ps
flat. The figures rest on SRAM models without layout and are estimates.
