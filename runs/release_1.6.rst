Release 1.6 sign-off
====================

Release 1.6 mends two faults of the top's own logic and keeps release 1.5's STATUS bit 7
(*output held*). STATUS bits 0 to 3 now set exactly one phase at every ``clk`` edge outside a
reset and its hold, and ``reg_rst_n`` can no longer split a register request between two. The
top was laid out again from the patched RTL with release 1.4's flow, floorplan, pins,
constraints and margins, and the partitions are release 1.4's, laid out again with identical
final DEFs.

Release 1.4's RTL, constraints and testbench are unchanged. The RTL, model and testbench of
release 1.5 and the RTL and testbench of release 1.6 are patches in ``eco/2_output_held/`` and
``eco/3_status_phase/``, which make applies to a copy (``build/keady_ppht_r16/src``). ``make
r16-layout`` lays out every level in ``build/keady_ppht_r16/build`` with the release's own
rules, and ``signoff/keady_ppht_r16.toml`` signs the new top off.

The figures below come from a clean clone of commit ``952b2a4`` with an empty ``build/``, in
which ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` built every level of releases 1.4 and
1.6, ran the partitions' and the new top's whole sign-off under the release bars, the checks
across the levels, the views and the change's own tests on release 1.6's build, and held
release 1.4's final DEFs, as one command. ``952b2a4`` adds the top's row to
``runs/signoff.csv`` from a whole sign-off run with ``--record`` in the main checkout, on the
same final DEF, so that the release runs' ``record`` check has figures to compare with. A
second clean run at ``d932b29`` (below) passed every step, and its ``record`` checks held every
figure to that file.

Verdicts
--------

``make signoff`` printed its table (``build/signoff/summary/summary.rst``)::

    ======================  =======  ==========  ==========================================================================================
    Step                    Verdict  Time        Last line
    ======================  =======  ==========  ==========================================================================================
    ppht_accum              PASS     21 min 0 s  SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ppht_walker             PASS     14 min 56 s  SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    r16-layout              PASS     2 min 18 s  stream: wrote build/keady_ppht_r16/build/keady_ppht/6_final.gds with 262 cells
    r16-release-defs        PASS     0 min 0 s   r16: PASS, the new run's partitions are release 1.4's
    keady_ppht_r16          PASS     31 min 36 s  SIGNOFF PASS keady_ppht_r16: 31 passed; not applicable: frozen, antenna, rebuilt
    r16-floorplan           PASS     0 min 4 s   summary: 47 passed, 0 failed, 0 waived, 1 for information
    r16-check-spares        PASS     0 min 5 s   spares: PASS at ppht_accum ppht_walker keady_ppht
    r16-scan-shift          PASS     0 min 9 s   scan_shift: PASS
    four-state-r16          PASS     0 min 1 s   four_state: PASS in 0 s
    r16-equiv-ppht_accum    PASS     0 min 11 s  equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    r16-equiv-ppht_walker   PASS     0 min 5 s   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    r16-equiv-keady_ppht    PASS     0 min 4 s   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    r16-flat-timing         PASS     0 min 58 s  flat_timing: PASS
    r16-clock-report        PASS     0 min 23 s  clock_report: PASS
    r16-ir-sum              FAIL     1 min 33 s  ir_sum: FAIL
    r16-views               PASS     5 min 52 s  views: written to build/keady_ppht_r16/build/views
    r16-check-views         PASS     0 min 2 s   check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    r16-compare-pins        PASS     0 min 2 s   compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and
    r16-bench-old           PASS     1 min 10 s  verdict: PASS, 6 runs of bench fail, each only with 'STATUS bits 3 to 0 read' or 'not 0x82
    r16-reg-capture         PASS     0 min 9 s   PASS
    r16-reg-capture-old     PASS     0 min 6 s   PASS
    r16-phase-probe         PASS     3 min 31 s  PHASE PROBE PASS
    r16-phase-probe-old     PASS     3 min 21 s  r16: PASS, the probe fails on release 1.5's RTL
    release-defs            PASS     0 min 0 s   release: PASS, every level's final DEF is release 1.4's
    r16-measure             PASS     0 min 13 s  measure: wrote build/keady_ppht_r16/build/measure/measure.rst in 13 s
    ======================  =======  ==========  ==========================================================================================

    signoff_all: 24 of 25 steps passed in 87 min 49 s, logs in build/signoff/summary

One step failed. ``make r16-ir-sum`` read the partitions' sign-off runs, which were made on
``build/ppht_accum`` and ``build/ppht_walker``, against the new run's copies of the partitions
in ``build/keady_ppht_r16/build``, and refused them::

    ir_sum: FAIL the ir check of ppht_accum has no build/signoff/ppht_accum/ir/VDD.voltage.csv
    newer than build/keady_ppht_r16/build/ppht_accum/6_final.def

The new run lays the partitions out again after their sign-off runs, with the same DEFs
(``r16-release-defs``), so the dates of its copies prove nothing about the runs. ``d932b29`` gives
the sum the DEFs that the runs were made on, and ``make r16-ir-sum`` then passed in the same clone
and build::

    ir_sum: u_walker         VDD   0.447     M6 (190.564, 1.977)    6.880     7.327     1.047    3.0 % (21.0 mV)  within
    ir_sum: 12 sums, 0 misses, 0 items not evaluated
    ir_sum: PASS

A second clean clone, of ``d932b29``, with an empty ``build/``, then ran the same command, and
every step passed, the three levels again with SIGNOFF PASS under the release bars::

    ======================  =======  ==========  ==========================================================================================
    Step                    Verdict  Time        Last line
    ======================  =======  ==========  ==========================================================================================
    ppht_accum              PASS     20 min 58 s  SIGNOFF PASS ppht_accum: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ppht_walker             PASS     15 min 24 s  SIGNOFF PASS ppht_walker: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    r16-layout              PASS     2 min 16 s  stream: wrote build/keady_ppht_r16/build/keady_ppht/6_final.gds with 262 cells
    r16-release-defs        PASS     0 min 0 s   r16: PASS, the new run's partitions are release 1.4's
    keady_ppht_r16          PASS     33 min 23 s  SIGNOFF PASS keady_ppht_r16: 31 passed; not applicable: frozen, antenna, rebuilt
    r16-floorplan           PASS     0 min 6 s   summary: 47 passed, 0 failed, 0 waived, 1 for information
    r16-check-spares        PASS     0 min 8 s   spares: PASS at ppht_accum ppht_walker keady_ppht
    r16-scan-shift          PASS     0 min 11 s  scan_shift: PASS
    four-state-r16          PASS     0 min 1 s   four_state: PASS in 0 s
    r16-equiv-ppht_accum    PASS     0 min 15 s  equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    r16-equiv-ppht_walker   PASS     0 min 7 s   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    r16-equiv-keady_ppht    PASS     0 min 4 s   equiv: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode rep
    r16-flat-timing         PASS     1 min 23 s  flat_timing: PASS
    r16-clock-report        PASS     0 min 31 s  clock_report: PASS
    r16-ir-sum              PASS     1 min 46 s  ir_sum: PASS
    r16-views               PASS     6 min 5 s   views: written to build/keady_ppht_r16/build/views
    r16-check-views         PASS     0 min 2 s   check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    r16-compare-pins        PASS     0 min 2 s   compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and
    r16-bench-old           PASS     1 min 9 s   verdict: PASS, 6 runs of bench fail, each only with 'STATUS bits 3 to 0 read' or 'not 0x82
    r16-reg-capture         PASS     0 min 6 s   PASS
    r16-reg-capture-old     PASS     0 min 6 s   PASS
    r16-phase-probe         PASS     3 min 55 s  PHASE PROBE PASS
    r16-phase-probe-old     PASS     3 min 52 s  r16: PASS, the probe fails on release 1.5's RTL
    release-defs            PASS     0 min 0 s   release: PASS, every level's final DEF is release 1.4's
    r16-measure             PASS     0 min 15 s  measure: wrote build/keady_ppht_r16/build/measure/measure.rst in 15 s
    ======================  =======  ==========  ==========================================================================================

    signoff_all: 25 of 25 steps passed in 92 min 5 s, logs in build/signoff/summary
    signoff_all: PASS

The new top's final DEF is the same in both clones. Release 1.6 is therefore commit
``d932b29``.

A third clean clone, of ``fa6ceff``, ran the same command. Its RTL and testbench patches differ
from ``d932b29``'s in comment text only, and its documents state the capture after ``reg_rst_n``
and the spacing after a clear as they now stand. The first run of that clone, from an empty
``build/``, rebuilt every layout and gave SIGNOFF PASS at both partitions, with the ``lock``
check not applicable because the clone had been placed where that check finds nothing to compare
with. It was stopped during the top's sign-off. The clone was moved and the command run again on
the same ``build/``, which reused the layouts. All 25 steps passed in 100 min 2 s, SIGNOFF PASS
under the release bars with ``lock`` passed at ``ppht_accum`` (30 passed, 26 min 2 s),
``ppht_walker`` (30, 21 min 58 s) and ``keady_ppht_r16`` (31, 34 min 8 s). The final DEFs are
the same as above (``c28ae8ec…``, ``87893826…``, ``0f9f307e…``), and the top's figures equal the
second clone's (setup +30.4 ps, hold +9.7 ps, 231.66 mW, 9,204 synthesized cells).

The top's whole run under the release bars at ``952b2a4`` gave, in the order of its checks::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  crossings    9 of 9 items passed, 153 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  corners      11 of 11 items passed, 159 s
    PASS  routing      6 of 6 items passed, 286 s
    PASS  clocks       16 of 16 items passed, 330 s
    PASS  constrained  19 of 19 items passed, 330 s
    PASS  sdc          23 of 23 items passed, 331 s
    PASS  exceptions   3 of 3 items passed, 332 s
    PASS  power        4 of 4 items passed, 345 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  macros       15 of 15 items passed, 442 s
    PASS  ir           2 of 2 items passed, 505 s
    PASS  bench        16 of 16 items passed, 551 s
    PASS  gatesim      24 of 24 items passed, 793 s
    PASS  mutants      9 of 9 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 22 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS keady_ppht_r16: 31 passed; not applicable: frozen, antenna, rebuilt

Cause and change
----------------

STATUS bits 0 to 3 (loading, voting, walking, idle) must set exactly one phase outside a
``clk`` reset and its hold. In release 1.5 the dispatcher decoded voting from its vote, hit,
walk, return and resume modes and walking from its walk mode alone, so the settle and end
modes gave no phase and a walk gave two. The top took idle from the loader's input state,
which returns one edge after the end-of-frame beat is accepted, and loading from the loader's
active flag, which rises one edge after the first beat is accepted. Traced at every edge, the
bits read 0000 after the first beat, in the settle mode and from the end mode to the
acceptance, 0110 in a walk, voting in the return step, and idle during the reset hold.

Release 1.6 decodes voting from the settle, vote, hit and end modes until ``eof_sent``, walking
from the walk, return and resume modes, loading from the loader's ``frame_busy`` while the
dispatcher rests, and idle from ``eof_sent`` or from a resting block with no frame after the
reset hold.

The register port's ``reg_clk`` half captured a request when
``reg_req & ~ack_q & handshake_idle & reg_reset_n & handshake_reset_n`` was high.
``reg_reset_n``, the output of the ``reg_clk`` reset synchronizer, falls at any time when
``reg_rst_n`` is asserted, and ``reg_rst_n`` clears none of the capture flops. With the enable
reaching the request level and write data 40 ps later than the write enable and address, a
read of STATUS cut by ``reg_rst_n`` 20 ps before its capturing edge left the request level set,
the write data at the read's 0, and the write enable and address at the previous write's. The
``clk`` half then wrote 0 to THRESHOLD without ``reg_ack``. Release 1.6 takes ``reg_reset_n``
into the enable through a ``reg_clk`` flop, ``port_open_q``, so the enable changes only at
``reg_clk`` edges. A first version sampled the synchronizer's first stage, which kept the
acceptance edge, and sign-off's ``crossings`` check refused it::

    fail reset/rst_n: rst_n to u_reg_reset_sync.stage1: stage 1 of 2 (u_reg_reset_sync.stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds
    u_reg_reset_sync.stage2, u_register_bridge.port_open_q

since two second stages can resolve apart. The flop now samples the synchronizer's output, so
the port accepts requests one ``reg_clk`` edge later after either reset.

The review of the change gave W1 to W8 (``doc/design_review.rst``). W1 (the testbench's
lost-write case expected release 1.5's rule), W2, W4, W6 and W7 (documents), W5 (the top
chains' polarity) and W8 (a comment) were taken. W3, a variant that keeps release 1.5's rule,
was not, because its request level would still take the asynchronous reset term.

Tests of the change
-------------------

Each new check was run on release 1.6's RTL and on release 1.5's, where it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.6
     - Release 1.5
   * - Patched testbench, sign-off's ``bench`` (``make r16-bench``, ``make r16-bench-old``)
     - 16 of 16 items, 4,980 STATUS reads checked for bits 0 to 3 over the 12 runs
     - 6 runs fail, each only on the phase checks, the held end-of-frame reads (0x82) and the
       write that ``reg_rst_n`` meets at its first ``reg_clk`` edge
   * - Phase probe, every ``clk`` edge of the directed, ``r6_two_frames`` and resets runs
       (``make r16-phase-probe``, ``make r16-phase-probe-old``)
     - ``PHASE PROBE PASS``: 0 violations over 65 walks, 1,270 return and 236 resume edges
     - ``PHASE PROBE FAIL: 14525 violations`` (0110 in walks, 0000 in settle and end modes and
       after a first beat, 1000 in the reset hold)
   * - Register capture with the enable's spread, ``reg_rst_n`` stepped in 5 ps across the
       capturing edge and the edge before it (``make r16-reg-capture``,
       ``make r16-reg-capture-old``)
     - PASS: every step performed once or ignored, no register changed otherwise
     - mixed-field writes in the 35 ps window before the edge where the request group is late
       (THRESHOLD reads 0x00)

In the testbench the directed run reads STATUS back to back through all its cases (2,609 reads,
371 of them in a walk), the end-of-frame beat is held with ``m_axis_tready`` low for 100 cycles
before 20 reads that must return 0x82, and timed reads land on the first beat's edge, the edge
after it, the end-of-frame acceptance and the edge after that. ``reg_reset_lost_write`` now
expects a write that ``reg_rst_n`` meets before its capturing edge to be performed once without
``reg_ack``, and raises the write that must be ignored only after the reset's first
``reg_clk`` edge. The register port's wait bound of 10 ``reg_clk`` cycles after ``reg_rst_n``
(``tests/unit/register_port``) was measured again on release 1.6's bridge: at most 8.94 cycles,
as in release 1.5.

Figures against release 1.4 and 1.5
-----------------------------------

.. list-table:: Top-level figures
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 (ECO, not signed off)
     - Release 1.6
   * - Top's setup slack at SS, sign-off
     - +24.3 ps
     - +23.0 ps
     - +30.4 ps
   * - Top's hold slack at FF, sign-off
     - +10.1 ps
     - +5.8 ps
     - +9.7 ps
   * - Flat timing, setup at SS and hold at FF
     - +19.2 ps, +9.4 ps
     - +19.2 ps, +5.9 ps
     - +19.2 ps, +9.4 ps
   * - Power on the workload at TT
     - 231.6 mW
     - 231.6 mW
     - 231.7 mW
   * - Top's synthesized and placed standard cells
     - 9,038 and 11,022
     - 9,119 (synthesis of the patched RTL) and 11,022
     - 9,204 and 11,250
   * - Top's spare cells, unused, and farthest site
     - 364, 29.34 um
     - 354, 32.24 um from a complete cluster
     - 364, 29.34 um
   * - Top's static drop, and the worst partition plus top
     - 0.46 %, 1.05 %
     - 0.46 %, 1.05 %
     - 0.46 %, 1.05 %
   * - Chains 10 and 11 (flops and inversions)
     - 2,069 and 2,069, 80 and 80
     - 2,070 and 2,071, 80 and 80
     - 2,070 and 2,070, 81 and 81

The partitions are release 1.4's (accumulator +20.6 ps setup and +9.4 ps hold, walker +25.8 and
+11.9 ps). The flat setup figure is the accumulator's own worst path, and the top's buses keep at
least 113.7 ps of setup at SS and 60.9 ps of hold at FF (``make r16-flat-timing``).

Final DEFs
----------

.. table:: Final DEFs, SHA-256

   ===========================  ================  ================================================================
   Level                        Release           SHA-256 of ``6_final.def``
   ===========================  ================  ================================================================
   ``ppht_accum``               1.4, and 1.6      ``c28ae8ec09dbbdb91338733d624fa6fcdfa821b639ac9d59ce0de9c921068260``
   ``ppht_walker``              1.4, and 1.6      ``87893826326df93022208540940a2254962e05516c6ac44c3ecd8edf1bd0cd63``
   ``keady_ppht``               1.4               ``50c3285782318821bea7ce9b1b8ec0e3419274d6ce74adb30e27d7d5d6d3f979``
   ``keady_ppht`` (new run)     1.6               ``0f9f307e2cb961b5cca5056c7ff41c56509ba648e7dcc7f2846a708acae3cadb``
   ===========================  ================  ================================================================

The new top's DEF is the same in the main checkout and in the clean clone.

Not checked
-----------

- No simulation with the layout's delays was run of the register port, and ``port_open_q``
  resolving late after an assertion is reasoned about, not simulated.
- The ports cannot show where a walk's return step runs or where a load ends, so the testbench
  catches a wrong phase there only where it breaks one-hot, and the probe takes the load's end
  from the loader's ``load_done``.
- The testbench cannot tell a write performed twice from one performed once by its value.
- The testbench's case that raises a write after the reset's first ``reg_clk`` edge expects the
  write ignored, as a simulation without delays gives. With the layout's reset path, where the
  reset falls less than one ``clk`` period before that edge, the next edge may capture it
  (*Keady-PPHT interface*, Resets).
- No run steers a STATUS read onto the edge that sets bit 7.
- The release 1.4 top's own sign-off was not run again for release 1.6. Its DEF is release
  1.4's (``make release-defs``).
- CI (``.ci/run``) ran end to end in a clean clone of ``fa6ceff`` with an empty ``build/`` and no
  ``HOME``, and passed in 1,683 s (in a clean clone of ``bc4f3e0`` before, in 1,805 s). The later
  commits change records only.

