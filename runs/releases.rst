Releases
========

Every release of Keady-PPHT is signed off from a clean clone of its commit with an empty
``build/``. You rebuild an earlier release by checking out its commit and running ``make
signoff``. Each section below gives the release's commit, what it changed and its record, which
holds the verdicts, the figures and what was left unchecked. The runs of the flow at full size are
listed in :doc:`runs`.

Release 1.0
-----------

Release 1.0 is commit ``f5d4ef9``, the first signed-off build of the design, with ``clk`` at the
specification's 714 ps. Its record is :doc:`release_1.0`.

Release 1.1
-----------

Release 1.1 is commit ``e1affa3``: release 1.0 with one functional ECO of the register port's reset
crossing, built by the same ``make signoff`` on release 1.0's routed top. Its record is
:doc:`release_1.1`, and the change is described in section `Changes since release 1.0`_.

Release 1.2
-----------

Release 1.2 is commit ``7583ab1``: release 1.1 taken into the mainline, with each SRAM clocked only
in the cycles that access it, at 224.7 mW against release 1.1's 470.9 mW. Its patches from release
1.1 are kept in ``eco/1_reset_crossing``. Its record is :doc:`release_1.2`.

Release 1.3
-----------

Release 1.3 is commit ``474a0e5``: release 1.2 at 666 ps, without spares. Release 1.2's layouts
had missed 666 ps by 36.3 ps in the accumulator, 19.6 ps at the top and 27.6 ps flat, with every
failing class limited by logic depth or by the accumulator's own port budgets, not by wire
(:doc:`speed_analysis`), and release 1.3 closed that by constraints and layout alone. Its record
is :doc:`release_1.3`.

Release 1.4
-----------

Release 1.4 is commit ``cec7dcc``, the 1.5 GHz grade with spare cells, and its record is
:doc:`release_1.4`. It has release 1.3's RTL, testbench, outlines, pins, south-edge pin order,
constraints and margins, with ``clk`` at 666 ps.

Each level carries clusters of 17 spare cells (two scan flops, NAND2, NOR2, AOI21, OAI21, AOI22,
OAI22, XOR2, XNOR2, inverters, a buffer and tie cells), placed and fixed after the first global
placement by a script that finds free rows by query, with every input tied low and every output
open: 17 clusters (289 cells, 1.0 %) in the accumulator, 16 (272, 3.0 %) in the walker and 22
(364, 4.0 %) at the top, where the 30 um reach sets the count. Every standard-cell site lies
within 29.34 um of a cluster. The spare flops are clocked from the start and stand off the scan
chains, and an ECO joins one to its chain by wiring alone (``make spare-join``). The plan is the
specification's section Spare cells, and its review is U1 to U5 in ``doc/design_review.rst``.

Sign-off's setup slack at SS is +20.6 ps in the accumulator, +25.8 ps in the walker and +24.3 ps
at the top, and flat timing gives +19.2 ps. Power at the top is 231.6 mW against 231.1 mW in
release 1.3, of which the spares take 1.19 mW.

Release 1.5 (not signed off)
----------------------------

Release 1.5 adds STATUS bit 7, *output held*, by a metal-only ECO on release 1.4's routed top,
built from the top's spare cells alone: ten spares of three clusters near the register file and
the output port, 22 nets changed, wires and vias on M1 to M4 and V1 to V3 only, and no cell
added, removed, moved or resized. The partitions, the outline, the pins and the 666 ps grade are
release 1.4's. The plan is the section Release 1.5 ECO plan of ``doc/integration.rst``, its
review is V1 to V9 in ``doc/design_review.rst``, and the patches are in
``eco/2_output_held/``. Its record is :doc:`release_1.5`: a clean ``make signoff`` at
``d814dc5`` rebuilt release 1.4 with identical DEFs and passed every step but the ECO's sign-off
and proof, which lacked the patched RTL's synthesis; ``13fbe06`` adds that step. It was never
signed off, and release 1.6 takes its bit 7 into a new run of the top. The ECO's scripts stay in
the tree, outside ``make all``, ``make signoff`` and CI, whose last commit to run them is
``f07e68b``.

Release 1.6
-----------

Release 1.6 is commit ``d932b29``, and its record is :doc:`release_1.6`. It mends two faults of
the top's own logic and keeps release 1.5's bit 7.

- STATUS bits 0 to 3 were not one-hot outside reset. The dispatcher gave no phase in its settle
  and end modes and both voting and walking in its walk mode, and the top took idle and loading
  from loader states that change one edge late. The dispatcher now decodes voting from the
  settle, vote, hit and end modes until the end-of-frame beat is accepted, and walking from the
  walk, return and resume modes, and the top takes loading from the loader's frame-busy flag and
  idle from the end-of-frame acceptance, so exactly one bit is set at every edge outside a
  ``clk`` reset and its hold.
- ``reg_rst_n`` asserted just before the register port's capturing ``reg_clk`` edge could split one
  capture between two requests, because the capture enable took the asynchronously cleared
  output of the ``reg_clk`` reset synchronizer, and a spread of its arrival across the capture
  flops let some load and others not. A write of mixed fields then changed a register that no
  request named. The enable now takes that output through a ``reg_clk`` flop, so every flop of a
  capture loads at the same edge or none does. The port accepts requests one ``reg_clk`` edge
  later after either reset than in release 1.5.

The change was small, so the top was laid out again from the patched copy with release 1.4's
flow, floorplan, pins, constraints and margins, rather than by a second metal-only ECO. The
partitions are release 1.4's, laid out again with identical final DEFs. The review of the change
is W1 to W8 in ``doc/design_review.rst``, and the patches are in ``eco/3_status_phase/``.

Changes since release 1.0
-------------------------

What changed from release 1.0, and why:

- The register port's ``reg_clk`` half took the ``clk`` domain's reset through a two-stage
  synchronizer without a reset of its own, so an ``rst_n`` pulse shorter than about two
  ``reg_clk`` periods could leave a captured request to be performed after the reset. Release 1.0
  asks the chip to hold ``rst_n`` low for 16 ns. In release 1.1 that half's handshake reset is a
  ``ppht_reset_sync`` that the ``clk`` domain's reset clears at once and that is released through
  two ``reg_clk`` edges, with the scan-mode hold of the other reset synchronizers, and the request
  level that crosses into ``clk`` is ANDed with it. The AND came from the review of the change,
  whose seven findings are in ``doc/design_review.rst`` (T1 to T7) with their fixes in the
  specification. The ECO adds 6 cells and removes 3 at the top, moves none and reroutes 17 nets.
  The failing case, ``rst_n`` pulses from one ``clk`` period to 16 ns across a captured write,
  fails on release 1.0's RTL and netlists and passes on release 1.1's.
- The top-level testbench compares every word of the 64 accumulator SRAMs with the reference model
  after each broadcast's writes, at each hit's resume edge and at each frame's end, and the pixel
  map at each frame's end, on the RTL and on the final netlists. The SRAM models report their
  writes to a package, since sign-off does not let the bench name paths inside the design. Eight
  new cases play inside the existing runs. Sign-off's mutant check passes at every level with its
  own draw and with ``--seed 1`` and ``--seed 2``, and every survivor has a better test or a
  written outcome (:doc:`mutants`, sections Histogram scoreboard and Draws with the new cases).
  The twelve runs take 19.5 s in Verilator, against 10.8 s with release 1.0's testbench on the
  same machine, and sign-off's bench, coverage and gate-level checks at the top took 131 s, 124 s
  and 178 s alone (``--only``, ``-j 4``). Release 1.0's layouts and layout figures are unchanged.

Closed since release 1.0:

- The top's second mutant draw (``--seed 1``), which caught 22 of 30, now catches 26 of 30.
- The 10-cycle wait after ``reg_rst_n`` (review finding T3) is measured by the register port's
  unit testbench (``tests/unit/register_port/README.rst``): at most 8.94 ``reg_clk`` cycles in
  1,200 trials at 666 and 714 ps. With a third acknowledge stage it fails at 11.93.
- The register port's reset crossing, in release 1.1 (``doc/interface.rst``, section Resets, says
  which release behaves which way).

Size of the accumulator
-----------------------

``LANES`` stays at 16, since 16 lanes (28,409 cells at the first synthesis) come nearer the
planned 62,000 cells per accumulator partition than 8 lanes (15,705). Every level is well short
of its estimate, and no level is padded (:doc:`first_synthesis`). The outline was derived again
for 62 % starting utilization: 278.1 x 556.2 um.

Latency and throughput
----------------------

The testbench measures both figures after every frame and fails a run that misses either. The
release run gave a launch-to-decision latency of 21 cycles (at most 25) and 8.00 cycles per vote
or un-vote (at most 8) on the RTL (sign-off ``bench``, 12 runs) and in every run of the final
netlists from three random starts and from all ones (sign-off ``gatesim``, 48 runs at each
level).

Static drop across the levels
-----------------------------

Sign-off's ``ir`` check judges each level's drop alone. The top's check puts each partition's
whole power at one terminal in the partition's centre, tied to the middle of every M6 supply pin,
although inside the partition the current enters each pin along its whole length from the
partition's own grid. ``make ir-sum`` adds the levels up where the current passes between them.
For each partition instance and rail it takes the top's drop at the worst via between the top's
M7 straps and the partition's M6 pins, found by solving the top's supply network again from its
sign-off run. It adds the partition's own worst drop and holds each sum to 3 % of the supply
(21 mV), and it holds the top's worst drop over its own cells to the top's 1.5 % share. See
``scripts/ir_sum/README.rst``.

.. table:: Static drop of release 1.4 across the levels

   ============================  ========  =====================  ===============  ===============
   Instance                      Rail      Top at worst feed via  Partition alone  Sum
   ============================  ========  =====================  ===============  ===============
   ``u_accum0`` to ``u_accum3``  VDD       1.03 mV                2.07 mV          3.10 mV, 0.44 %
   ``u_walker``                  VDD       0.45 mV                6.88 mV          7.33 mV, 1.05 %
   ``u_accum0`` to ``u_accum3``  VSS       1.03 mV                1.84 mV          2.87 mV, 0.41 %
   ``u_walker``                  VSS       0.45 mV                6.47 mV          6.92 mV, 0.99 %
   top's own cells               VDD, VSS  2.07 mV, 2.31 mV                        0.30 %, 0.33 %
                                                                                   of 1.5 %
   ============================  ========  =====================  ===============  ===============

Hand-off views
--------------

``make views`` (also run by ``make signoff``) writes under ``build/views/``, from the final
databases: the top's GDS with both partition masters merged and each partition's GDS, a LEF
abstract and Liberty timing models at SS, TT and FF of each level (one corner a session, from
constraints without a driving cell on the clock ports), the final netlist, SPEF for SS and FF, the
partitions' SDC of both modes, the top's SDC of each mode at each corner with the clock arrivals
as numbers, which read without sign-off's helper, and from release 1.4 each level's final DEF, the
start of a metal-only ECO, and its spare map (``LEVEL.spares.json``). None of them is committed.

``make check-views`` reads the top's LEF and Liberty back in an empty wrapper and holds its pins,
directions, layers, south-edge pin order and port arcs to the RTL, ``doc/interface.rst`` and the
port budgets, and holds each SDC to stand alone. ``make compare-pins`` holds every level's LEF to
the outline, pins, shapes and edge pin order of release 1.1 (``runs/pins_1.1``).
``doc/integration.rst`` says how to use them.

Faults of the project's checks
------------------------------

Each sign-off configuration also lists faults of the project's own checks under ``[[fault]]``:
damaged placed DEFs for ``make check``, ``make check-spares`` and ``make scan-shift``, RTL patches
for ``make four-state``, damaged views for ``make check-views``, a small set of reports for ``make
ir-sum``, and damaged parasitics for ``make flat-timing``. Sign-off plants each in a copy of the
project and its build, and the check must fail with the text that the entry gives. The two
flat-timing faults take minutes, so they run only with ``signoff run --release``.
