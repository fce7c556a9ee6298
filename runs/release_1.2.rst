Release 1.2 sign-off
====================

Release 1.2 is release 1.1 with its ECO of the register port's reset crossing taken into the RTL,
and with each SRAM clocked through a clock gate enabled by the SRAM's ``ce`` (``rtl/common``'s SRAM
wrappers; doc/plan.rst, section "SRAM clock gates"). The figures below come from a clean clone of
commit ``7583ab1`` with an empty ``build/``, at the default 8 layout threads:

- ``make final-all`` built every level;
- each level ran ``signoff run signoff/NAME.toml --only
  lock,design,bench,size,placement,routing,power,slack,exceptions,constrained,sdc --record`` with its
  own ``--out``, to renew runs/signoff.csv, since sign-off refuses ``--record`` with ``--release``;
- each level then ran ``signoff run signoff/NAME.toml --release -j 4``, the partitions first;
- the checks across the levels ran as make targets: floorplan, scan-shift, four-state,
  equiv-ppht_accum, equiv-ppht_walker, equiv-keady_ppht, flat-timing, clock-report, ir-sum (again
  after the level runs, which it reads), views, check-views, compare-pins, measure.

``make signoff`` as one command (scripts/signoff_all.sh) was not run end to end for this release:
its steps above were run one by one. CI (``.ci/run``) was not run end to end on this machine.

Verdicts
--------

::

    SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels    (--release, 24 min)
    SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release, 17 min)
    SIGNOFF PASS keady_ppht: 31 passed; not applicable: frozen, antenna, rebuilt            (--release, 49 min)

Every check across the levels exited 0; their last lines::

    flat_timing: func SS: worst setup 20.4 ps, worst hold 25.1 ps
    flat_timing: func FF: worst setup 189.2 ps, worst hold 9.6 ps
    ir_sum: 12 sums, 0 misses, 0 items not evaluated
    check_views: PASS: the top's LEF and Liberty at SS, TT, FF match the RTL, the pin order and the port budgets
    check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and edge pin order of release 1.1
    scan_shift: keady_ppht: reset during shift PASS
    four_state: 290451 samples, 0 unknown

Power
-----

``power_mw`` on the locked workload, release 1.1 from runs/signoff.csv at ``e1affa3`` (its top is
the ECO's run) and from runs/power_analysis.rst, release 1.2 from the runs above:

.. table:: Power (mW)

   ===========  ===========  ===========  =====  ==========
   Level        Release 1.1  Release 1.2  Goal   Change
   ===========  ===========  ===========  =====  ==========
   ppht_accum   92.86        43.98        48     -52.6 %
   ppht_walker  80.85        36.76        40     -54.5 %
   keady_ppht   470.92       224.69       420    -52.3 %
   ===========  ===========  ===========  =====  ==========

Sign-off's groups of release 1.2 (report.json): the accumulator's macro group is 38.27 mW (86.44 in
1.1), clock 1.76 (2.32), sequential 2.54 (2.58), combinational 1.41 (1.51); the walker's macro group
33.16 (76.97), clock 1.24 (1.55); the top's own clock group 1.53 (1.65). The assumed SRAM power
(132 mW over the design) does not change; the saving is the SRAMs' clock-pin power, which the SRAM
models charge on every clock edge whatever ``ce`` does (runs/power_analysis.rst, section "SRAM
enables and clock power"). A reading of 339 mW "in standard cells" counts that clock-pin
power: the standard cells drew 34.4 mW in release 1.1.

Timing and layout
-----------------

.. table:: Main figures, release 1.1 against 1.2

   ===========  ==============  ==============  =============  =============  ===========
   Level        Setup SS 1.1    Setup SS 1.2    Hold FF 1.1    Hold FF 1.2    Drop 1.2
   ===========  ==============  ==============  =============  =============  ===========
   ppht_accum   +16.2 ps        +11.7 ps        +9.7 ps        +9.8 ps        0.62 %
   ppht_walker  +37.1 ps        +70.2 ps        +8.5 ps        +9.8 ps        0.50 %
   keady_ppht   +27.8 ps        +31.4 ps        +9.5 ps        +10.5 ps       0.44 %
   ===========  ==============  ==============  =============  =============  ===========

The accumulator's setup slack is 4.5 ps below release 1.1's: the gated SRAM clocks add a gate's
delay to each SRAM's clock, and the partition's setup margin was raised from 0 to 15 ps (+6.3 to
+11.7 ps at sign-off); a margin of 25 gave 2 ps more at 22 % SLVT and was not taken. The walker's
routed hold margin went from 5 to 9 ps. All other targets hold as the passing checks above show:
outlines, pins and edge order (compare-pins), utilization, channels, layers, SLVT, drop, latency,
cycles per update, flat timing, scan and the clock report.

Layout figures
--------------

The clean clone's ``make measure`` and ``make clock-report`` tables were not kept, so the release
build's SLVT share, utilization and clock tree figures were not recorded. The figures below come
from a rebuild of the same files: ``make final-all`` at 8 layout threads in a checkout of
``6730463``, whose RTL, constraints, flow and sign-off configurations equal ``7583ab1``'s, then
``make flat-timing``, ``make clock-report`` and ``make measure``. Its flat timing printed the
release run's lines exactly, and the layout pictures it wrote equal the committed ones::

    flat_timing: func SS: worst setup 20.4 ps, worst hold 25.1 ps, in 8 s
    flat_timing: func FF: worst setup 189.2 ps, worst hold 9.6 ps, in 7 s

.. table:: ``make measure`` of the rebuild

   ============================  ==============================================
   Figure                        Rebuild of release 1.2
   ============================  ==============================================
   Starting utilization          62.3 % accumulator, 62.0 % walker
   Final utilization             64.2 % accumulator, 63.0 % walker
   Widest plain channel          6.6 um accumulator, 2.0 um walker
   SLVT share                    8.4 % accumulator (2,804 of 33,373), 11.9 %
                                 walker (1,353 of 11,377), 6.8 % top's own
                                 cells (720 of 10,629), 8.5 % of the design as
                                 instantiated (13,289 of 155,498)
   Clock insertion at SS (FF)    top 327.9 ps (213.0), u_accum0 336.5 (218.9),
                                 u_accum3 477.6 (311.7), u_walker 327.3 (211.8)
   Skew within a scope at SS     8.8 ps top, 10.6 ps accumulator, 19.9 ps walker
   Skew across the boundary      48.8 ps at the return stations (budget 100),
                                 19.0 ps top to u_accum0 (budget 36), 6.6 ps
                                 top to u_walker (budget 36)
   ============================  ==============================================

The clock tree's buffer and gate counts were not gathered for release 1.2.

Open
----

signoff/pending is unchanged (walker mutant survivors, accumulator buses on M3, SRAM estimates,
sampled DRC). The figures are estimates through SRAM models without layout.
