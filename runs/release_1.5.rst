Release 1.5 sign-off
====================

Release 1.5 adds STATUS bit 7, *output held*, for the software that drives the block. The bit
is set at every ``clk`` edge at which ``m_axis_tvalid`` is high and ``m_axis_tready`` is low,
and it is cleared at a frame's accepted first beat, as bits 4 to 6 are, and by a ``clk``
reset. It reads 0 in release 1.4. The change is a metal-only ECO on release 1.4's routed top,
built from the top's spare cells alone: no cell is added, removed, moved or resized, the fill
stays in place, and the partitions, the outline, the pins and the 666 ps grade are release
1.4's. The plan is the section Release 1.5 ECO plan of doc/integration.rst, its review is V1
to V9 in doc/design_review.rst, and the interface gives the bit in its STATUS table and in
section Resets.

Release 1.4's RTL, constraints and flow scripts are unchanged, so ``make`` rebuilds release
1.4's databases, and the RTL, model, testbench and constraints of release 1.5 are patches in
``eco/2_output_held/`` that make applies to a copy (``build/keady_ppht_eco2/src``). The ECO
is a scripted stage, ``make eco2-layout``, on the final top DEF that ``make views`` keeps, and
``signoff/keady_ppht_eco2.toml`` signs it off.

The figures below come from a clean clone of commit ``d814dc5`` with an empty ``build/``, in
which ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` built every level of release 1.4, ran
each level's whole sign-off and the checks across the levels, then release 1.5's ECO, its
whole sign-off, its checks across the levels and its views, and last the comparison of every
rebuilt final DEF with release 1.4's, as one command. ``13fbe06`` adds a synthesis step that the
run lacked (below); the other commits after ``d814dc5`` change records and documents only.

Verdicts
--------

``make signoff`` printed its table (``build/signoff/summary/summary.rst``)::

    ======================  =======  ==========  ==========================================================================================
    Step                    Verdict  Time        Last line
    ======================  =======  ==========  ==========================================================================================
    ppht_accum              PASS     47 min 43 s  SIGNOFF PASS ppht_accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, reco
    ppht_walker             PASS     28 min 59 s  SIGNOFF PASS ppht_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, rec
    keady_ppht              PASS     86 min 11 s  SIGNOFF PASS keady_ppht: 30 passed; not applicable: frozen, antenna, rebuilt, record
    floorplan               PASS     0 min 10 s  summary: 47 passed, 0 failed, 0 waived, 1 for information
    spares                  PASS     0 min 10 s  spares: PASS at ppht_accum ppht_walker keady_ppht
    scan-shift              PASS     0 min 19 s  scan_shift: PASS
    four-state              PASS     0 min 1 s   four_state: PASS in 1 s
    equiv-ppht_accum        PASS     0 min 21 s  equiv: Verdict: EQUIVALENT (exit 0)
    equiv-ppht_walker       PASS     0 min 8 s   equiv: Verdict: EQUIVALENT (exit 0)
    equiv-keady_ppht        PASS     0 min 5 s   equiv: Verdict: EQUIVALENT (exit 0)
    flat-timing             PASS     1 min 50 s  flat_timing: PASS
    clock-report            PASS     1 min 3 s   clock_report: PASS
    ir-sum                  PASS     2 min 29 s  ir_sum: PASS
    views                   PASS     12 min 26 s  views: written to build/views
    check-views             PASS     0 min 5 s   check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    compare-pins            PASS     0 min 8 s   compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and
    eco2-layout             PASS     1 min 53 s  stream: wrote build/keady_ppht_eco2/6_final.gds with 262 cells
    keady_ppht_eco2         FAIL     52 min 53 s  SIGNOFF FAIL keady_ppht_eco2 (not signed off): 27 passed; failed: gatesim, size, equiv, fa
    check-spares-eco2       PASS     0 min 11 s  spares: PASS at ppht_accum ppht_walker keady_ppht
    scan-shift-eco2         PASS     0 min 26 s  spares: PASS, 1 used flop on keady_ppht chains
    four-state-eco2         PASS     0 min 1 s   four_state: PASS in 1 s
    equiv-keady_ppht_eco2   FAIL     0 min 1 s   FileNotFoundError: [Errno 2] No such file or directory: 'build/keady_ppht_eco2/1_synth.v'
    flat-timing-eco2        PASS     1 min 48 s  flat_timing: PASS
    clock-report-eco2       PASS     0 min 57 s  clock_report: PASS
    ir-sum-eco2             PASS     3 min 8 s   ir_sum: PASS
    views-eco2              PASS     9 min 8 s   views: written to build/views_eco2
    check-views-eco2        PASS     0 min 1 s   check_views: PASS: every SDC stands alone, with its clock arrivals as numbers
    compare-pins-eco2       PASS     0 min 1 s   compare_pins: PASS: keady_ppht, ppht_accum, ppht_walker keep the outline, pins, shapes and
    release-defs            PASS     0 min 1 s   release: PASS, every level's final DEF is release 1.4's
    measure                 PASS     0 min 21 s  measure: wrote build/measure/measure.rst in 21 s
    measure-eco2            PASS     0 min 21 s  measure: wrote build/keady_ppht_eco2/hier/measure/measure.rst in 21 s
    ======================  =======  ==========  ==========================================================================================

    signoff_all: 29 of 31 steps passed in 253 min 19 s, logs in build/signoff/summary

The ECO's whole run in that ``make signoff`` gave, in the order of its checks::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/keady_ppht_eco2/1_synth.v
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    ERROR equiv        0 of 1 items passed, 55 s
            error run: files.synth: there is no file build/keady_ppht_eco2/1_synth.v
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  frozen       17 of 17 items passed, 97 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  electrical   13 of 13 items passed, 296 s
    PASS  slack        42 of 42 items passed, 300 s
    PASS  placement    4 of 4 items passed, 304 s
    PASS  crossings    9 of 9 items passed, 304 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 429 s
    PASS  clocks       16 of 16 items passed, 507 s
    PASS  constrained  19 of 19 items passed, 529 s
    PASS  sdc          23 of 23 items passed, 555 s
    PASS  exceptions   3 of 3 items passed, 556 s
    PASS  routing      6 of 6 items passed, 557 s
    PASS  bench        16 of 16 items passed, 600 s
    PASS  power        4 of 4 items passed, 625 s
    PASS  macros       15 of 15 items passed, 682 s
    PASS  coverage     3 of 3 items passed, 689 s
    PASS  lvs          7 of 7 items passed, 748 s
    PASS  ir           2 of 2 items passed, 791 s
    ERROR gatesim      12 of 13 items passed, 902 s
            error synth/build: files.synth: there is no file build/keady_ppht_eco2/1_synth.v
    PASS  mutants      13 of 13 items passed, 1537 s
    PASS  drc          3 of 3 items passed, 3107 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR faults       4 of 5 items passed, 60 s
            error eco2_equiv_old_top: the command fails without the fault: make[1]: *** [tools/equiv.mk:116: equiv
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL keady_ppht_eco2 (not signed off): 27 passed; failed: gatesim, size, equiv, faults; not applicable

Two steps failed, for one cause. The ECO's sign-off reads the patched RTL's synthesis
(``build/keady_ppht_eco2/1_synth.v``) as its ``[files] synth``, and ``make signoff`` had no step
that wrote it: ``make eco2-layout`` starts from the final top DEF and does not need it, and the
main checkout and CI had built it with ``make eco2-synth``. Sign-off's ``size``, ``equiv`` and
``gatesim`` then had no file, its fault ``eco2_equiv_old_top`` failed without the fault, and
``make equiv-keady_ppht_eco2`` stopped on the missing file. Every other check of the ECO's run
passed: lock, structure, design, frozen (17 of 17), grid, parasitics, electrical, slack (42 of
42), placement, crossings, corners, rtl, clocks, constrained, sdc, exceptions, routing, bench (16
of 16), power, macros, coverage, lvs, ir, mutants (13 of 13), drc, levels (2 of 2), goals (10 of
10) and four of the five faults. ``13fbe06`` adds the step ``eco2-synth`` ahead of ``eco2-layout``
in ``make signoff`` (32 steps) and to ``make all``.

In the same clone and build, at ``13fbe06``, ``make eco2-synth`` then wrote the netlist (9,119
standard cells), and the four checks ran again on their own, with their own output folder::

    signoff run signoff/keady_ppht_eco2.toml --only gatesim,size,equiv,faults -j 4 \
        --out build/signoff/keady_ppht_eco2_rerun

    PASS  size         2 of 2 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  gatesim      24 of 24 items passed, 251 s
    PASS  faults       5 of 5 items passed, 74 s
    SIGNOFF PARTIAL keady_ppht_eco2 (not signed off): 4 passed; not run: lock, design, bench, ...

and ``make equiv-keady_ppht_eco2`` then gave ``equiv: Verdict: EQUIVALENT (exit 0)`` after 10 s.

That is not one whole sign-off run, so release 1.5 is not signed off by this record. The clean
``make signoff`` with the new step, and ``signoff run --release`` at the four levels, were not
run: on this machine ``make signoff`` took 253 min, against 98 min for release 1.4's, and the
release runs take about as long again. A ``--release`` run of ``ppht_accum`` was started once the
ECO's steps had read the partitions' runs, and stopped within a minute, when the ECO's failure was
seen. Since a
run empties its folder, that left ``build/signoff/ppht_accum`` without its report, which the
top's ``levels`` check reads, so the accumulator's whole run was repeated at ``13fbe06`` on the same build, with ``--record``.
It gave ``SIGNOFF PASS ppht_accum: 29 passed`` in about 40 minutes, with the recorded figures
unchanged, and the ECO's ``levels`` check, run then on its own with its own output folder, gave
``PASS  levels  2 of 2 items passed``.

Each level's final DEF as rebuilt by that run, beside release 1.4's (``make release-defs``,
which holds them to ``runs/release_1.4.sha256``):

.. table:: Final DEFs, SHA-256

   ===============  ====================  ================================================================
   Level            Release               SHA-256 of ``6_final.def``
   ===============  ====================  ================================================================
   ``ppht_accum``   1.4, and as rebuilt   ``c28ae8ec09dbbdb91338733d624fa6fcdfa821b639ac9d59ce0de9c921068260``
   ``ppht_walker``  1.4, and as rebuilt   ``87893826326df93022208540940a2254962e05516c6ac44c3ecd8edf1bd0cd63``
   ``keady_ppht``   1.4, and as rebuilt   ``50c3285782318821bea7ce9b1b8ec0e3419274d6ce74adb30e27d7d5d6d3f979``
   ``keady_ppht``   1.5, the ECO          ``a74571536a9ddd8db4fdd184b1871f44a56fb6c4a79fb2b6cc157466333be6ef``
   ===============  ====================  ================================================================

The copy of the top DEF that ``make views`` keeps, from which the ECO starts, has release 1.4's
SHA-256 too. The ECO's DEF is the same in the main checkout, in the clean clone of CI at
``dd0cfbf`` and in this run.

Cause and change
----------------

The software had no way to tell whether a frame's output was held back by the consumer.
Synthesis of the patched RTL gives one new register and five cells. The ECO stage
(``scripts/eco/spare_eco.py``) finds the spares by their names and the functional nets by
query: the valid ahead of its port buffer, the ready behind its input buffer, the accepted
first beat at the D pin of ``u_loader.frame_start_q`` (behind its hold buffer), the clk
reset at the AND that feeds that register, the D pin of ``u_register_file.read_data_q[7]``,
the register file's access strobe and the address-is-not-1 decode, the last two found by
their function over the registers behind them. Each gate of the mapped logic then takes the
free spare of its kind with the shortest wire to what it joins.

.. table:: Spares used

   ==================  =====================  ========================================
   Spare               Master                 Role
   ==================  =====================  ========================================
   spare_c10_flop_0    SDFHx1_ASAP7_75t_R     flag register, on chain 10
   spare_c10_inv_1     INVx2_ASAP7_75t_L      ``held``, and the next flop's SI
   spare_c08_nand2_0   NAND2x1_ASAP7_75t_L    ``keep_n``, reset and flag
   spare_c09_buf_0     BUFx2_ASAP7_75t_L      ready delayed for hold at FF
   spare_c09_inv_1     INVx2_ASAP7_75t_L      ``tready_n``
   spare_c09_nand2_0   NAND2x1_ASAP7_75t_L    ``stall_n``
   spare_c08_oai21_0   OAI21x1_ASAP7_75t_L    ``next``, the flag's D
   spare_c10_nor2_0    NOR2x1_ASAP7_75t_L     ``status7``, address 1 and flag
   spare_c10_aoi21_0   AOI21x1_ASAP7_75t_L    ``read7_n``, access strobe or old D
   spare_c10_inv_0     INVx2_ASAP7_75t_L      ``read7``, D of ``read_data_q[7]``
   ==================  =====================  ========================================

The changed nets are routed in a scratch session in which every other net is special wiring
with its own shapes, in two passes (below M5 with M4 on top, then the new branches of the two
nets with wires above M4), and their wires are spliced into the patched DEF.

``make eco2-layout`` compares its final DEF with its start (``scripts/eco/layout_changes.py``,
``build/keady_ppht_eco2/6_final_changes.rpt``)::

    changes: cells added 0, removed 0, resized 0, moved 0, of 322067
    changes: nets added 10, removed 0, with changed pins 12, rerouted 22 (10 of them new), of 11534
    changes: shapes changed by layer: V1 60, M2 99, V2 78, M3 82, V3 35, M4 22
    changes: power nets unchanged

Sign-off's ``frozen`` check counted the same: no cell added, removed, moved or resized, 22 nets
rerouted against the goal of at most 22, the ports, pins, pin order, outline and base layers
kept, and no shape changed on M5 to M9, V4 to V9 or the pad layer (``PASS  frozen  17 of 17 items passed``, ``PASS  goals  10 of 10 items passed``).

The 22 nets are the ten new ones (``eco2_held_n``, ``eco2_held``, ``eco2_keep_n``,
``eco2_tready_late``, ``eco2_tready_n``, ``eco2_stall_n``, ``eco2_next``, ``eco2_status7``,
``eco2_read7_n``, ``eco2_read7``), seven that gain a pin (``net192``, ``net1``, ``net1187``,
``net697``, ``net655``, ``_03456_``, ``scan_enable_0_38_net``) and five that lose one
(``_03569_``, ``_00053_``, ``spare_c08_low``, ``spare_c09_low``, ``spare_c10_low``). Both router
passes ended with no violation.

The masks that change are M1 (only where a new V1 lands on a cell's pin), V1, M2, V2, M3, V3
and M4: seven of the metal and via masks. Every base layer and M5 to M9 with V4 to V9 stay
as in release 1.4.

The flag register joins chain 10 (``scan_in[10]``) between ``u_register_file.read_data_q[20]``
and ``u_register_file.read_data_q[4]``. The chain grows from 2,069 flops to 2,070, and its
inversions from 2,069 to 2,071, so a pattern leaves ``scan_out[10]`` with release 1.4's
polarity. ``make scan-shift-eco2`` shifted every chain of the ECO'd top through the partitions'
routed netlists and found the used spare flop on its chain in the DEF.

The review of the plan gave V1 to V9. Two changes came from it before the recorded layout:
the next flop on chain 10 takes the flag through ``spare_c10_inv_1``, so the chain keeps its
inversion parity (V4), and the plan compares with release 1.4's DEF read and timed by the
ECO's own scripts (V3). The taps of V1 and V2 stay, with their cost listed.

Figures against release 1.4
---------------------------

Release 1.4's figures are those of the same ``make signoff`` run, whose rebuilt levels have
release 1.4's DEFs, so they equal release 1.4's record.

.. list-table:: Release 1.5 against release 1.4, both from the clean run
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 (ECO)
   * - Top's setup slack at SS, sign-off
     - +24.3 ps
     - +23.0 ps
   * - Top's hold slack, sign-off
     - +10.1 ps
     - +5.8 ps
   * - Own report, func SS setup and FF hold
     - +21.8 ps, +9.5 ps
     - +21.8 ps, +6.0 ps
   * - Flat timing, setup at SS
     - +19.2 ps
     - +19.2 ps
   * - Flat timing, hold at FF
     - +9.4 ps
     - +5.9 ps
   * - Power on the workload, TT, 666 ps
     - 231.605 mW
     - 231.605 mW
   * - Static drop, top's own cells
     - 0.295 % VDD, 0.329 % VSS
     - 0.295 % VDD, 0.329 % VSS
   * - Static drop, worst sum with a partition
     - 1.047 % (``u_walker``, VDD)
     - 1.047 % (``u_walker``, VDD)
   * - Final utilization of the top
     - 92.0 % of 154,529 um2
     - 92.0 %
   * - Components in the top's DEF
     - 322,067
     - 322,067
   * - Timed endpoints of the top
     - 9,935
     - 9,939
   * - Top's wire length
     - 99,299.8 um
     - 99,400.5 um
   * - Top's spares
     - 364, none used
     - 10 used, 354 left
   * - Complete clusters at the top
     - 22 of 22
     - 19 of 22
   * - Farthest site from a complete cluster
     - 29.34 um
     - 32.24 um, 897 sites beyond 30 um in 12 runs of rows
   * - Length of chain 10
     - 2,069 flops
     - 2,070 flops


The sign-off figures are those of runs/signoff.csv (rows ``keady_ppht`` and
``keady_ppht_eco2``). The own report is ``flow/keady_ppht_eco2/report.tcl``, one corner a session, run
by ``make eco2-layout`` on the ECO in this run; its release 1.4 column is the baseline of the
ECO plan (doc/integration.rst, section Release 1.5 ECO plan), made by the same scripts in the main
checkout from the top DEF whose SHA-256 is given above. Flat timing is ``make
flat-timing`` for release 1.4, on the parasitics of the levels' sign-off runs, and ``make
flat-timing-eco2`` for release 1.5, on the project's own extraction of every level; both give the
worst path across the levels in ``func`` mode, and ``shift`` mode stays above +113 ps of setup and
+5.9 ps of hold. The static drop is ``make ir-sum`` and ``make ir-sum-eco2``, which read the same
partition runs; the ECO's own ``ir`` check passed. Power is the same to the record's precision:
the ten cells were already in the power analysis as spares, and what the flag's toggling adds
lies below 0.001 mW.
The partitions are unchanged, so their utilization (64.6 % and 63.2 %), slack, power and drop
are release 1.4's.

Hold at FF fell by 3.7 ps at the top. The new worst hold path is ``m_axis_tready`` through
``spare_c09_buf_0`` to the flag register's D (+6.0 ps in the own report, +5.8 ps in sign-off,
+5.9 ps flat), against the baseline's +9.5 ps elsewhere; without that buffer the path missed
by 3.9 ps (doc/integration.rst, section Release 1.5 ECO plan). Setup at SS did not move in the
own report or flat. Sign-off's worst setup slack moved from +24.3 to +23.0 ps; its path was not
read, since the ECO's run folder was emptied by the later run of its four checks. The ECO's loads
on ``net192`` and ``net1`` cost the ``m_axis_tvalid`` output 22.6 ps (+77.6 to +55.0 ps) and the
ready paths 6.2 ps (+28.4 to +22.2 ps) in the plan's figures.

The used spares leave three clusters incomplete, and 897 sites, in 12 runs along the rows, lie
more than 30 um from a complete cluster, the farthest at (45.71, 0.41), 32.24 um from
``spare_c04`` (``make check-spares-eco2``).

Function
--------

The patched testbench checks bit 7 and bits 31 to 8 at every STATUS read, against the model's
flag as it stood before the read's access edge, in all twelve runs: with ``m_axis_tready``
held low (``backpressure``) and without, and with directed frames in ``test=resets`` that set
the bit, apply a ``clk`` reset in mid-frame while it is set and read STATUS in the first cycle
after that reset ends. No run was added, since the runs are at their limit of 12.

On release 1.4 the new check fails, and only the new check. ``make eco2-bench-old`` runs the
patched testbench on release 1.4's RTL and ``make eco2-gates-old`` on release 1.4's synthesis
and final netlists, both in the same clone and build, after the top's sign-off run:

- bench: 10 of the 12 runs fail, each only with ``STATUS bit 7 (output held) reads``; the two
  that pass (``saturate`` and ``reg_resets,seed=8``) find the bit clear at every STATUS read.
  Sign-off gave ``FAIL  bench  6 of 16 items passed``. The first failure of ``workload``::

      BENCH FAIL at 26876.527 ns: STATUS bit 7 (output held) reads 0, expected 1 as it stood
      before the access edge at 26864.109 ns

- gatesim: ``FAIL  gatesim  4 of 24 items passed``. The same 10 runs fail on the synthesized and
  on the final netlist, from each of the four starts (three random and all ones), each only with
  ``STATUS bit 7 (output held) reads``.

On release 1.5 the same testbench passes: the ECO's sign-off run gave ``PASS  bench  16 of 16 items passed`` and ``PASS
coverage  3 of 3 items passed`` on the patched RTL, and the run of its four checks ``PASS  gatesim
24 of 24 items passed`` on the patched synthesis and the ECO's final netlist.

The ECO's netlist is proved equal to the patched RTL's synthesis by sign-off's ``equiv`` and
``rtl`` checks and by ``make equiv-keady_ppht_eco2`` (``equiv  6 of 6 items passed`` and ``rtl  6 of 6
items passed``, and ``EQUIVALENT`` from make, in the runs above); release 1.4's routed top in
its place fails that proof (the fault ``eco2_equiv_old_top``). ``make four-state-eco2`` found no
unknown after reset on the patched RTL.

The mutant check of the ECO's configuration draws over ``ppht_register_file`` and the top, with
every unchanged module kept out under ``[[mutants.keep]]``. In the clean run sign-off gave ``PASS  mutants  13 of 13 items
passed``; its draw's share was not read, since the run folder was emptied later. The main
checkout's runs of the same configuration caught 30 of 30 and 20 of 20 with the own draw. Its survivors and the
draws with other seeds are in runs/mutants.rst, section Mutants of release 1.5.

Faults of the ECO's own checks
------------------------------

The ECO's configuration lists five faults, and sign-off planted each: a used spare that the list
leaves out and a used spare left on its tie net (``make check-spares-eco2``), the flag register
taken off its chain (``make scan-shift-eco2``), release 1.4's top in the ECO's place (``make
equiv-keady_ppht_eco2``), and a rebuilt DEF that differs from release 1.4's (``make
release-defs``). In the clean run four of the five were caught and the fifth could not
run for want of the synthesized netlist; the run of the four checks caught all five (``faults  5
of 5 items passed``).

Run times
---------

``make signoff`` took 253 min 19 s on this machine, against 98 min 18 s for release 1.4's on
the machine of that record. Its level runs took 47 min 43 s (accumulator), 28 min 59 s (walker)
and 86 min 11 s (top), against 22 min 24 s, 17 min 39 s and 48 min 9 s, so the machine ran the
same checks about twice as slowly. The ECO's sign-off took 52 min 53 s, of which DRC took most
(3,107 s into the run), and ``make eco2-layout`` 1 min 53 s with both router passes. ``make
views-eco2`` took 9 min 8 s. ``make eco2-bench-old`` spent 82 s in sign-off's bench and ``make
eco2-gates-old`` 314 s in its gatesim.

What failed or went unchecked
-----------------------------

- Release 1.5 is not signed off. No whole sign-off run of ``keady_ppht_eco2`` has passed: the
  clean run failed four checks for want of the synthesized netlist, and those four passed only in
  a run of their own on the same build. The clean ``make signoff`` with the new step and the
  ``--release`` runs at ``ppht_accum``, ``ppht_walker``, ``keady_ppht`` and ``keady_ppht_eco2``
  were not run. CI was not run on the commits of this record.
- The ECO's sign-off run folder was emptied by the run of its four checks, so its detailed
  reports (worst paths, the mutant draw's share, the drop map) were not read after the run; its
  verdict lines and figures are in ``build/signoff/summary/keady_ppht_eco2.log`` and in
  runs/signoff.csv. Its ``synth_cells`` figure is missing from the record, since that run had no
  synthesized netlist.
- No run steers a STATUS read to the very edge that sets bit 7. The interface and the model give
  the old value there, and the check at every read would see a difference, but whether a run
  meets that edge is left to chance (runs/mutants.rst, section Mutants of release 1.5).
- No testbench run has a held beat and an accepted first beat at one edge, where the set wins.
  That case was matched only by the review's random patterns on the ECO's gates (82 patterns,
  doc/design_review.rst, V6).
- ``ppht_loader`` is kept out of the ECO's mutant draw; its one change, the port
  ``frame_accepted``, is drawn where the register file reads it.
- The taps of V1 and V2 cost the ``m_axis_tvalid`` output 22.6 ps and the ready paths 6.2 ps, and
  the top's hold at FF is now +5.8 ps in sign-off (+5.9 ps flat), 3.7 ps below release 1.4's.
- 897 sites of the top lie more than 30 um from a complete cluster after the ECO, the farthest
  32.24 um.
- The floorplan stage is keyed to the whole of ``doc/interface.rst``; the bit 7 text reran it at
  every level, and ``make release-defs`` shows the DEFs unchanged.
- The top's LEF of release 1.5 lists ``VDD`` and ``VSS`` first, release 1.4's last.
- ``make eco2-gates-old`` and ``make eco2-gates`` are not in CI.
- As in release 1.4 (signoff/pending, unchanged): DRC judges a draw of 314 of the top's 1,568
  windows, the kit has no LVS deck, the SRAMs have typical-only views and no drawing, the
  accumulator's buses run partly on M3, and the walker's mutant survivors stand.
