Release 1.3 sign-off
====================

Release 1.3 is the 1.5 GHz grade of release 1.2: the same RTL, testbench, outlines, pins and
south-edge pin order, with ``clk`` at 666 ps in every level's constraints, in design.json and in
a ``period_ns`` goal of each level's configuration. The figures below come from a clean clone of
commit ``474a0e5`` with an empty ``build/``:

- ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` built every level, ran each level's whole
  sign-off and then every check across the levels, as one command;
- ``signoff run signoff/NAME.toml --release -j 4`` then ran at each level, the partitions first.

Verdicts
--------

``make signoff`` printed its table (``build/signoff/summary/summary.rst``)::

    ppht_accum        PASS  19 min 36 s  SIGNOFF PASS ppht_accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    ppht_walker       PASS  15 min 8 s   SIGNOFF PASS ppht_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    keady_ppht        PASS  48 min 59 s  SIGNOFF PASS keady_ppht: 30 passed; not applicable: frozen, antenna, rebuilt, record
    floorplan         PASS  0 min 4 s    summary: 47 passed, 0 failed, 0 waived, 1 for information
    scan-shift        PASS  0 min 9 s    scan_shift: PASS
    four-state        PASS  0 min 0 s    four_state: PASS in 0 s
    equiv-ppht_accum  PASS  0 min 12 s   equiv: Verdict: EQUIVALENT (exit 0)
    equiv-ppht_walker PASS  0 min 5 s    equiv: Verdict: EQUIVALENT (exit 0)
    equiv-keady_ppht  PASS  0 min 3 s    equiv: Verdict: EQUIVALENT (exit 0)
    flat-timing       PASS  0 min 57 s   flat_timing: PASS
    clock-report      PASS  0 min 27 s   clock_report: PASS
    ir-sum            PASS  1 min 32 s   ir_sum: PASS
    views             PASS  5 min 37 s   views: written to build/views
    check-views       PASS  0 min 2 s    check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    compare-pins      PASS  0 min 2 s    compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and edge pin order of release 1.1
    measure           PASS  0 min 12 s   measure: wrote build/measure/measure.rst in 12 s

The release runs in the same checkout::

    SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keady_ppht: 31 passed; not applicable: frozen, antenna, rebuilt

Each report.json says release true with nothing left out. The top's ``faults`` check planted
10 of 10 faults, the two release-only flat-timing faults among them, its ``levels`` check read
both partitions' release reports, and every ``record`` check held the figures of
runs/signoff.csv. The mutant checks passed with 100 % and 100 % at the accumulator, 86.7 % and
90 % at the walker and 90 % and 90 % at the top (all modules, control).

What changed
------------

runs/speed_analysis.rst times release 1.2's layouts at 666 ps: the accumulator missed setup by
36.3 ps on 511 endpoints, the top by 19.6 ps on 20 and the flat design by 27.6 ps on 1,440, and no
class was limited by wire or placement. The changes, in the order in which they landed:

- Constraints at 666 ps (commit ``0dd12a8``). Every functional SDC, design.json and
  ``designs/*.json`` give ``clk`` 666 ps, and each one-period ``set_max_delay`` of the top follows it.
  The accumulator's budgets that follow the period keep the partition's inside share of release
  1.2 and give up the 48 ps outside, where flat timing showed over 200 ps to spare: ``bc_in_*``
  and ``pk_in_*`` 402 ps (450), ``pk_out_*`` 466 ps (514), ``rst_n`` and ``rst_n_out`` 352 ps
  (400) and ``clk_out`` 545 ps (593, which keeps the feedthrough's 100 ps bound). The walker's,
  the static and the scan budgets stay. Synthesis, placement and repair then ran at 666 ps, and
  the repair took the accumulator's SLVT share from 8.4 % to 15.5 % and the walker's from 11.9 %
  to 16.5 %, within the 35 % bar.
- The scan enable tree's input net is kept from repair (``2551f64``). At 666 ps placement repair
  put an inverter pair on the accumulator's ``scan_en`` port net, in front of 3,740 of its 4,988
  SE pins, and the floorplan check failed its scan enable rule.
- The walker's scan enable leaves move to their loads after placement (``474a0e5``). A leaf left
  where the first placement had put its flops drove a flop 106 um away at 0.328 ns of slew against
  the 0.32 ns limit, and the first clean sign-off run failed the walker's electrical check. It was
  stopped there, and the run recorded here is the second.

The RTL did not change, so the pipeline, the latency and the lane's one-cycle read-to-write path
are those of release 1.2, and no architecture review of a pipeline change was needed. The
testbench and its cases are unchanged, and sign-off's bench and gate-level checks ran them at
666 ps, which they take from design.json.

Classes before and after
------------------------

Worst setup slack at SS of each class of runs/speed_analysis.rst, on release 1.2's layouts at
666 ps and on release 1.3's, from ``make speed`` (the project's own extraction). A class shown as
over 40 has no endpoint within 40 ps of failing. "Layout at 666 ps" is synthesis, placement and
repair run against the 666 ps constraints.

.. table:: Worst setup slack by class (ps)

   =============================  ===========  ===========  ===========  ================
   Class                          Scope        Release 1.2  Release 1.3  Moved by
   =============================  ===========  ===========  ===========  ================
   broadcast (partition inputs)   ppht_accum   -36.3        +6.3         budgets
   peak return (partition ports)  ppht_accum   -34.5        +5.7         budgets
   lane read-modify-write         ppht_accum   -27.6        +14.3        layout at 666 ps
   rho pipeline                   ppht_accum   -21.9        +26.7        layout at 666 ps
   clock feedthrough              ppht_accum   -19.5        +30.4        budget
   peak station decision          keady_ppht   -19.6        over 40      layout at 666 ps
   stream ports                   keady_ppht   -19.2        +29.0        layout at 666 ps
   dispatcher                     keady_ppht   -14.0        +31.4        layout at 666 ps
   loader                         keady_ppht   +12.1        over 40      layout at 666 ps
   walker partition ports         ppht_walker  +22.2        over 40      layout at 666 ps
   walker stepper                 ppht_walker  +26.4        over 40      layout at 666 ps
   =============================  ===========  ===========  ===========  ================

The worst paths of release 1.3 are the accumulator's port inputs. ``pk_in_angle[15]`` to
``return_angle[15]`` passes the port buffer, an AND2 and three hold buffers (111 ps of its 179 ps
in cells), which hold repair needs there because the input's minimum delay is 0 against a late
capture clock. In flat timing the same hop has over 250 ps to spare.

Timing
------

.. table:: Sign-off slack, release 1.2 at 714 ps against release 1.3 at 666 ps (ps)

   ===========  ============  ============  ===========  ===========
   Level        Setup SS 1.2  Setup SS 1.3  Hold FF 1.2  Hold FF 1.3
   ===========  ============  ============  ===========  ===========
   ppht_accum   +11.7         +5.7          +9.8         +9.4
   ppht_walker  +70.2         +52.3         +9.8         +8.9
   keady_ppht   +31.4         +30.0         +10.5        +10.3
   ===========  ============  ============  ===========  ===========

Flat timing across the levels (``make flat-timing``)::

    flat_timing: func SS: worst setup 14.3 ps, worst hold 21.9 ps, in 7 s
    flat_timing: shift SS: worst setup 153.4 ps, worst hold 21.9 ps, in 6 s
    flat_timing: func FF: worst setup 159.3 ps, worst hold 9.4 ps, in 6 s
    flat_timing: shift FF: worst setup 384.6 ps, worst hold 9.4 ps, in 6 s

Release 1.2 gave +20.4 ps setup at SS and +9.6 ps hold at FF at 714 ps.

Power
-----

``power_mw`` on the locked workload at TT, now run at 666 ps, with sign-off's groups
(report.json of the level runs in ``make signoff``). Release 1.2's groups are those that
runs/release_1.2.rst gives.

.. table:: Power (mW)

   ===========  ======  ======  ====  ======  =====  ==========  =======  =======
   Level        1.2     1.3     Goal  Macro   Clock  Sequential  Combin.  Leakage
   ===========  ======  ======  ====  ======  =====  ==========  =======  =======
   ppht_accum   43.98   45.40   48    39.13   1.93   2.78        1.56     2.15
   ppht_walker  36.76   37.18   40    33.27   1.34   2.10        0.46     1.58
   keady_ppht   224.69  231.10  420   226.17  1.51   3.10        0.31     0.27
   ===========  ======  ======  ====  ======  =====  ==========  =======  =======

The top's macro group holds the partitions' power from their runs. The accumulator's macro
group grew from 38.27 to 39.13 mW and its clock group from 1.76 to 1.93 mW with the clock, and
its sequential and combinational groups from 2.54 and 1.41 mW with the clock and the larger SLVT
share. Release 1.2's leakage was not recorded. The per-level goals of release 1.2 (48 and 40 mW,
shares of the top's 420 mW) still hold at 666 ps, so they were not derived again.

Layout and clock tree
---------------------

Release 1.2's column is the rebuild of its files described in runs/release_1.2.rst. The clock
buffers count the buffers and inverters that drive a net marked as clock in the final DEF, port
and feedthrough buffers included, and the gates count the ICG cells.

.. table:: ``make measure``, ``make clock-report`` and the final DEFs

   ===============================  ======================  ======================
   Figure                           Release 1.2             Release 1.3
   ===============================  ======================  ======================
   Cells, accumulator               33,373                  34,229
   Cells, walker                    11,377                  11,477
   Cells, top's own                 10,629                  10,736
   Cells, design as instantiated    155,498                 159,129
   SLVT, accumulator                8.4 %                   15.5 %
   SLVT, walker                     11.9 %                  16.5 %
   SLVT, top's own cells            6.8 %                   8.7 %
   SLVT, design                     8.5 %                   15.1 %
   Starting utilization             62.3 %, 62.0 %          62.4 %, 62.1 %
   Final utilization                64.2 %, 63.0 %          64.6 %, 63.0 %
   Widest plain channel             6.6 um, 2.0 um          6.6 um, 2.0 um
   Insertion at SS, top             327.9 ps (skew 8.8)     336.6 ps (skew 9.1)
   Insertion at SS, u_accum0        336.5 ps (10.6)         356.4 ps (9.3)
   Insertion at SS, u_accum3        477.6 ps (10.6)         494.8 ps (9.3)
   Insertion at SS, u_walker        327.3 ps (19.9)         339.7 ps (20.5)
   Return stations, launch later    48.8 ps (budget 100)    50.9 ps (budget 100)
   Top and u_accum0                 19.0 ps (budget 36)     25.2 ps (budget 33)
   Top and u_walker                 6.6 ps (budget 36)      13.3 ps (budget 33)
   Clock buffers, accumulator       331                     336
   Clock buffers, walker            182                     195
   Clock buffers, top               153                     123
   Clock gates                      36, 24, 4               36, 24, 4
   ===============================  ======================  ======================

Utilization, cells and channels are given as accumulator, walker. The clock report's boundary
budget of 5 % of the period fell from 36 to 33 ps with the period.

Static drop
-----------

Sign-off's drop of each level alone: accumulator 0.67 % (0.62 % in release 1.2), walker 0.44 %
(0.50 %), top 0.46 % (0.44 %). ``make ir-sum`` in the release run::

    ir_sum: top's own cells  VDD   2.500     FILLER_75_1157 (62.53, 20.52)  -         2.500     0.357    1.5 % (10.5 mV)  within
    ir_sum: u_accum0         VDD   1.025     M6 (139.514, 175.977)          4.680     5.705     0.815    3.0 % (21.0 mV)  within
    ir_sum: u_walker         VDD   0.445     M6 (190.564, 1.977)            2.980     3.425     0.489    3.0 % (21.0 mV)  within
    ir_sum: top's own cells  VSS   2.688     FILLER_73_1156 (62.48, 20.25)  -         2.688     0.384    1.5 % (10.5 mV)  within
    ir_sum: u_accum0         VSS   1.024     M6 (138.586, 175.593)          4.030     5.054     0.722    3.0 % (21.0 mV)  within
    ir_sum: u_walker         VSS   0.446     M6 (189.636, 1.593)            3.050     3.496     0.499    3.0 % (21.0 mV)  within
    ir_sum: 12 sums, 0 misses, 0 items not evaluated

``u_accum1`` to ``u_accum3`` give the same sums as ``u_accum0``. Release 1.2's sums were not
kept.

Run times
---------

``make signoff`` took 95 min 21 s with the build of every level. The release runs took 21 min
42 s (accumulator), 16 min 11 s (walker) and 38 min 53 s (top), against 24, 17 and 49 min for
release 1.2's. Release 1.2 did not run ``make signoff`` as one command, so its total has no
counterpart. The layout of all three levels takes under two minutes on 8 threads
(``make -j2 final-all``).

Open
----

signoff/pending is unchanged: the walker's mutant survivors, the accumulator buses partly on M3,
the SRAM estimates and the sampled DRC stay as release rows of the project's own. No
``period_ns`` row is needed, since every level closes at 666 ps. The walker's right-border fault
(``--seed 1`` mutant 11) still has no top-level frame, because the top-level testbench is held
fixed. Review finding T3 is now measured by the register port's unit testbench
(tests/unit/register_port), which fails on a copy with the wait lengthened.

Not run for this release: CI (``.ci/run``) end to end on this machine, and any timing of the
release at other periods than 666 ps except ``make speed SPEED_PERIOD=714`` (own extraction),
which gives +53.7 ps in the accumulator, +98.4 ps in the walker, +77.0 ps at the top and +62.3 ps
flat. The figures rest on SRAM models without layout and are estimates.
