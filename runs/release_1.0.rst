Release 1.0 sign-off
====================

Release 1.0 is signed off from a clean checkout with an empty ``build/``, by ``make signoff`` at the
default 8 layout threads, and then by ``signoff run signoff/NAME.toml --release`` at each level in
the same checkout (section *Runs with --release*). ``make signoff`` builds every level from the committed
files, runs each level's whole ``signoff run`` (``-j 4``), the partitions first, and then every
check across the levels.

Two clean runs were made. The first, at commit ``9d7d8b6`` with ``SIGNOFF_FLAGS=--record``, gave
SIGNOFF PASS at every level and wrote ``runs/signoff.csv``, but the IR sum failed: its solver ran in
its own folder and could not open its script by the relative path of the build folder. Commit
``f5d4ef9`` gives the script by an absolute path, and ``make ir-sum`` then passed on the same run's
reports. The second run, at ``f5d4ef9`` and without ``--record``, is the release run. Its ``record``
check holds every level's figures to the file that the first run wrote. The flow is the same at both
commits, so the layouts are the same.

Levels
------

First run, commit ``9d7d8b6``::

    SIGNOFF PASS ppht_accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ppht_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS keady_ppht: 30 passed; not applicable: frozen, antenna, rebuilt, record

    PASS  drc          3 of 3 items passed, 3029 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 563 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 71 s
            note: 2 faults are planted only at a release

The second run, at commit ``f5d4ef9``, is in the section *Release run* below.

=============================  ==================  ==================  ==================
Figure                         ppht_accum          ppht_walker         keady_ppht
=============================  ==================  ==================  ==================
Verdict                        SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
Run time                       26 min              19 min              52 min
Setup slack, SS                +16.2 ps            +37.1 ps            +26.3 ps
Hold slack, FF                 +9.7 ps             +8.5 ps             +9.4 ps
Placed cells                   34,131              11,407              10,540
Power, workload at TT          92.9 mW             80.8 mW             470.9 mW
Static IR drop, worst rail     0.32 %              1.03 %              0.94 %
Mutants, all and control       97 %, 100 %         87 %, 80 %          90 %, 90 %
Lines, branches covered        100 %, 100 %        100 %, 99.0 %       99.9 %, 98.9 %
DRC markers judged             0                   0                   0
=============================  ==================  ==================  ==================

The top's power counts each partition with the power of its own run. The SRAMs have only typical
timing views and no layout, so paths through them, their power and the drop they cause are
estimates, and DRC and LVS take them at their LEF pins.

Checks across the levels
------------------------

=================  =======  ==========  ===============================================================
Step               Verdict  Time        Result
=================  =======  ==========  ===============================================================
floorplan          PASS     8 s         47 passed, 0 failed
scan-shift         PASS     13 s        every chain of every level shifts
four-state         PASS     1 s         no unknown after reset
equiv-ppht_accum   PASS     18 s        equivalent
equiv-ppht_walker  PASS     8 s         equivalent
equiv-keady_ppht   PASS     6 s         equivalent
flat-timing        PASS     1 min 22 s  func: setup +25.1 ps at SS, hold +9.3 ps at FF; 0 misses
clock-report       PASS     40 s        worst return-station skew 48.0 ps against 100 ps
ir-sum             FAIL     1 s         solver script not found; passed after ``f5d4ef9``
views              PASS     1 min 14 s  every hand-off view written
check-views        PASS     2 s         LEF and Liberty at SS, TT and FF match ports, order, budgets
measure            PASS     19 s        every target met
=================  =======  ==========  ===============================================================

The first run took 100 min 47 s for the checks and 6,281 s with the flow. The IR sum on the first run's
reports, after the fix::

    ir_sum: u_walker         VDD   0.968     M6 (190.564, 1.977)     7.210     8.178     1.168    3.0 % (21.0 mV)  within
    ir_sum: top's own cells  VSS   2.170     clkbuf_leaf_9_clk_root_net (45.52, 169.29)   -   2.170   0.310   1.5 % (10.5 mV)  within
    ir_sum: 12 sums, 0 misses, 0 items not evaluated
    ir_sum: PASS

Measured figures
----------------

From ``make measure`` on the final layouts of the first run (``build/measure/measure.rst``):

============================  ===============================  ============================================
Figure                        Scope                            Measured
============================  ===============================  ============================================
Starting utilization          ppht_accum, ppht_walker          62.2 %, 62.0 % (target 62 % +- 1.5 points)
Widest plain channel          ppht_accum, ppht_walker          2.0 um, 2.0 um (at most 12 um)
SLVT share                    ppht_accum, ppht_walker, top     18.7 %, 9.1 %, 5.8 % of each level's cells
SLVT share                    design, as instantiated          17.2 % (at most 35 %)
Clock insertion delay         top's clk                        309.3 ps at SS, 195.6 ps at FF
Clock insertion delay         u_accum0 to u_accum3             321.1 to 458.2 ps at SS, about 46 ps a partition
Clock insertion delay         u_walker                         304.0 ps at SS, 197.4 ps at FF
Skew across a boundary        return stations                  48.0 ps (at most 100 ps)
Skew across a boundary        top with u_accum0 or u_walker    21.3 ps, 15.1 ps (at most 36 ps)
============================  ===============================  ============================================

The worst flat slack of every bus is in the README's bus plan. The broadcast, the peak returns and the
scan chains run partly on M3 inside the accumulators, off their planned M5 (``runs/bus_plan.rst``).

Release run
-----------

The second clean ``make signoff``, at commit ``f5d4ef9`` without ``--record``, is the release run.
Every level gave SIGNOFF PASS, with its ``record`` check held to ``runs/signoff.csv``::

    SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keady_ppht: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  record       17 of 17 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Its steps, as ``make signoff`` printed them::

    =================  =======  ==========  ==========================================================================================
    Step               Verdict  Time        Last line
    =================  =======  ==========  ==========================================================================================
    ppht_accum         PASS     25 min 58 s  SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ppht_walker        PASS     17 min 47 s  SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    keady_ppht         PASS     51 min 43 s  SIGNOFF PASS keady_ppht: 31 passed; not applicable: frozen, antenna, rebuilt
    floorplan          PASS     0 min 5 s   summary: 47 passed, 0 failed, 0 waived, 1 for information
    scan-shift         PASS     0 min 9 s   scan_shift: PASS
    four-state         PASS     0 min 1 s   four_state: PASS in 1 s
    equiv-ppht_accum   PASS     0 min 16 s  equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    equiv-ppht_walker  PASS     0 min 6 s   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    equiv-keady_ppht   PASS     0 min 5 s   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    flat-timing        PASS     1 min 28 s  flat_timing: PASS
    clock-report       PASS     0 min 32 s  clock_report: PASS
    ir-sum             PASS     2 min 28 s  ir_sum: PASS
    views              PASS     1 min 14 s  views: written to build/views
    check-views        PASS     0 min 2 s   check_views: PASS: the top's LEF and Liberty at SS, TT, FF match the RTL, the pin order an
    measure            PASS     0 min 19 s  measure: wrote build/measure/measure.rst in 18 s
    =================  =======  ==========  ==========================================================================================

``make signoff`` reported 15 of 15 steps passed in 102 min 13 s, and took 6346 s in all with the flow (exit 0). Its layouts are the
same files as the first run's, byte for byte, so the figures above hold for both runs.

Runs with --release
-------------------

After the clean ``make signoff``, in the same checkout at commit ``f5d4ef9`` and on its build folder,
``signoff run signoff/NAME.toml --release`` was run at each level, one at a time, the partitions
first, so that the top's ``levels`` check read the partitions' release reports. A release run
allows nothing on the pending list (which is empty) and also plants the faults marked
``release = true``: at the top, the two flat-timing faults (a wire given a thousand times its
resistance, and a routed wire left out of the parasitics). No file changed between the runs.

::

    SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS keady_ppht: 31 passed; not applicable: frozen, antenna, rebuilt

=============  ============  ======  ===========  ==============================================================
Level          Verdict       Checks  Wall time    report.json
=============  ============  ======  ===========  ==============================================================
ppht_walker    SIGNOFF PASS  30      7 min 39 s   ``"verdict": "PASS"``, ``"release": true``, nothing not run
ppht_accum     SIGNOFF PASS  30      9 min 26 s   ``"verdict": "PASS"``, ``"release": true``, nothing not run
keady_ppht     SIGNOFF PASS  31      19 min 58 s  ``"verdict": "PASS"``, ``"release": true``, nothing not run
=============  ============  ======  ===========  ==============================================================

The release runs were started without ``-j``, so the command chose its own parallelism, where
``make signoff`` passes ``-j 4``; this is why their wall times are shorter. Every figure equals the
``make signoff`` run's: each ``record`` check passed with the same values (top: setup +26.29 ps,
hold +9.45 ps, 470.92 mW).

Excerpts of the top's release run::

    PASS  drc          3 of 3 items passed, 1020 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 172 s
    PASS  record       18 of 18 items passed, 0 s

    faults: flat_timing_resistive_wire    the command exited with 2 and printed 'MISS broadcast, top to u_accum0'
    faults: flat_timing_unannotated_wire  the command exited with 2 and printed 'leaves out 1 routed nets'
    levels: ppht_accum                    build/signoff/ppht_accum/report.json says PASS
    levels: ppht_walker                   build/signoff/ppht_walker/report.json says PASS

The partitions' release runs planted their two routine faults each (accumulator:
``detached_scan_input``, ``moved_north_pin``; walker: ``unclocked_flop``, ``detached_scan_input``);
they have no release-only fault. Their mutant checks gave the same figures as before: accumulator
29 of 30 (all) and 20 of 20 (control), walker 26 of 30 and 16 of 20, top 27 of 30 and 18 of 20.

What the release runs leave out, as their notes say: DRC runs on a sample of each die's windows
(56 of 280, 65 of 324 and 314 of 1568); the SRAMs are black boxes at their LEF pins in DRC and LVS,
and ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins without extracting
devices; their timing views are typical only, so paths through them, power and drop are estimates;
the gate-level activity for power has no cell delays, so glitch power is left out.

Other draws after the release
-----------------------------

Sign-off's DRC and mutant checks judge a random draw: DRC a fifth of each die's 10 um windows, and
30 mutants over all modules and 20 in control logic. After the release runs, both were run again
on the release's layouts and RTL with other draws, by ``signoff run signoff/NAME.toml --only drc
--seed N`` and ``--only mutants --seed 1``, each with its own ``--out``. These runs are no
sign-off, and nothing in the release changed for them.

DRC passed in every draw, with no marker in a judged rule:

===========  =====================  ================  =================================
Level        Seeds                  Windows a draw    Result of each draw
===========  =====================  ================  =================================
ppht_accum   1, 2, 3                56 of 280         PASS, 0 judged markers
ppht_walker  1, 2, 3                65 of 324         PASS, 0 judged markers
keady_ppht   1, 2                   314 of 1568       PASS, 0 judged markers
===========  =====================  ================  =================================

With the release run's own draw, that is four draws at each partition and three at the top. The
draws overlap, and the windows that no draw reached were not listed. Each draw's count of markers
in the stock rules differs (16,241 to 17,184 at the accumulator, 105,067 and 106,476 at the
top), which shows that other windows were taken.

The second draw of mutants (``--seed 1``) failed at the top, with 22 of 30 mutants over all
modules caught (73 %, against 85 %) and 17 of 20 in control logic. The accumulator's draw passed
with 26 of 30 and 18 of 20, and the walker's with 27 of 30 and 18 of 20. Each survivor was run
against the unit testbenches, and five sections were added to them; *Mutants of the top-level
testbench*, section Second draw, gives each outcome. Sign-off's own draw, which the release
runs used, is unchanged.

That review found that the register port's ``reg_clk`` half can miss an ``rst_n`` pulse shorter
than about two ``reg_clk`` periods, so a captured request is then performed after the reset. The
interface's section Resets now asks for ``rst_n`` low for at least 16 ns. The top-level
testbench's reset with a write in flight holds ``rst_n`` low for three ``reg_clk`` periods or
more, and passes.
