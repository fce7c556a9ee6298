Release 1.1 sign-off
====================

Release 1.1 is release 1.0 with one functional ECO of the register port's reset crossing, made on
release 1.0's routed top. Its commit is ``e1affa3``. A clean checkout of that commit with an empty
``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` at the default 8 layout threads, which builds
release 1.0's levels from the committed files, signs them off, runs the checks across the levels,
then builds the ECO, signs it off and runs the same checks on it. ``signoff run
signoff/keady_ppht_eco1.toml --release`` then ran in the same checkout.

The failing case
----------------

The testbench patch ``eco/1_reset_crossing/tb.patch`` extends ``reg_resets`` (seeds 7 and 8) with
``rst_n`` pulses of one ``clk`` period, 2 ns and 4 to 16 ns, each across a write that the ``reg_clk``
half has captured and not yet acknowledged, at phases against both clocks drawn from the run's seed,
and with two pulses in a frame's traffic. After each pulse the written register must read its reset
value, no ``reg_ack`` may come for the dropped request, and a request in the first ``reg_clk`` cycle
after the release must complete with the outcome that the interface gives.

On release 1.0's RTL with only the testbench patch applied, both runs fail::

    reg_resets,seed=7  BENCH FAIL at 13893.088 ns: after a 0.714 ns rst_n pulse with a write in
                       flight: register 0x010 reads 0x00000082, expected 0x00000014
                       BENCH FAIL at 14213.088 ns: after a 2.000 ns rst_n pulse with a write in
                       flight: register 0x014 reads 0x00000084, expected 0x00000010
    reg_resets,seed=8  BENCH FAIL at 13085.992 ns: after a 0.714 ns rst_n pulse with a write in
                       flight: register 0x014 reads 0x0000019b, expected 0x00000010

Sign-off's gate-level runs of release 1.0's synthesized and final netlists with the testbench patch
(``--only gatesim``, own ``--out``) fail the same two runs from all four starts, at the same lines,
and pass the other ten. On release 1.0, pulses of 10 ns and more never failed.

The first form of the fix, the reset synchronizer alone, still failed after a 0.714 ns pulse that
starts within about 0.4 ns after a ``reg_clk`` edge::

    BENCH FAIL at 13009.088 ns: after a 0.714 ns rst_n pulse with a write in flight: register
        0x010 reads 0x00000082, expected 0x00000014

The request level cleared only at the next ``reg_clk`` edge, and the ``clk`` half had left its short
reset by then. The review of the change showed the same case on paper (finding T1 in *Keady-PPHT
design review*), and the request level that crosses into ``clk`` is now ANDed with the handshake
reset. With the final patches all twelve runs pass on the RTL, and ``reg_resets`` passes with seeds
1 to 100 as well (0 of 100 failed). In the release run, sign-off's gate-level runs of release 1.1
pass all twelve runs on the patched synthesis and on the ECO's final netlist, from three random
starts and from all ones (``gatesim``, 24 of 24 items).

The ECO
-------

``make eco1-layout`` synthesizes the patched copy with the release's words, compares every register,
block and output input of the two netlists by simulation and proof, and finds the smallest patch that
brings the release's netlist to the new one. It applies the patch to ``build/keady_ppht/6_final.odb``,
stitches the scan chain past the two removed scan flops, places the new cells with every other cell
locked, reroutes only the nets whose pins changed, fills, extracts and writes the final database,
DEF, SPEF, netlist and GDS into ``build/keady_ppht_eco1/``. It takes about 40 s.

===========================  =========================================================
Change                       Cells and nets
===========================  =========================================================
Removed                      ``u_register_bridge.u_reset_sync.stage1`` and ``stage2``
                             (SDFH scan flops) and the AND2 that inverted the old output
Added                        two DFFASRHQNx1 flops with the old names, an AND2 for the
                             scan-mode hold, an AND3 on the request level, an inverter and
                             a tie cell
Resized, moved               none
Nets rerouted                17, of which 3 new (13 with changed pins, and one that the
                             router moved to make way)
Scan chain ``scan_in[11]``   82 flops, now 80; the other chains are unchanged
Router violations            0
===========================  =========================================================

Sign-off's ``frozen`` check holds the ECO to release 1.0's routed top: ports, pins, pin order,
outline and placement are unchanged, and its figures are ``cells_added`` 6, ``cells_removed`` 3,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 17, within the configuration's goals
of 12, 6 and 24. Only the three cells that the patch replaces are excepted. The ECO's netlist is
proved equal to the patched synthesis by sign-off's ``equiv`` and against its RTL by ``rtl``, and the
project's own proof takes the patched synthesis against the RTL and the ECO's layout netlist against
that synthesis (``make equiv-keady_ppht_eco1``, EQUIVALENT in 2 s and 8 s). The proof of the layout
netlist straight against the RTL gave no answer within its 600 s, since the layout keeps release
1.0's cell names around the patch.

.. image:: img/keady_ppht_eco1_cells.png
   :width: 400
   :alt: The six cells that the ECO added, highlighted among the top's cells

Before and after
----------------

Release 1.0's figures are from the top's whole run and the ECO's from its own, both in the release
run of ``make signoff``. Flat timing, the clock report and the IR sum are the project's checks across
the levels in the same run.

=====================================  ================  ================
Figure                                 Release 1.0       Release 1.1
=====================================  ================  ================
Setup slack, func, SS                  +26.3 ps          +27.8 ps
Hold slack, func, FF                   +9.4 ps           +9.5 ps
Hold slack, func, SS                   +27.8 ps          +27.8 ps
Setup slack, shift, SS                 +159.7 ps         +160.2 ps
Flat timing, setup SS                  +25.1 ps          +27.2 ps
Flat timing, hold FF                   +9.3 ps           +9.3 ps
Placed cells at the top                10,540            10,543
Workload power at TT                   470.9 mW          470.9 mW
Static IR drop of the top              0.94 % (6.57 mV)  0.94 % (6.57 mV)
IR sum, worst partition plus top       1.17 %            1.17 %
Clock skew, return stations            48.0 ps           48.0 ps
Mutants, all and control               90 %, 90 %        90 %, 90 %
Lines, branches covered                99.9 %, 98.9 %    99.9 %, 98.9 %
DRC markers judged                     0                 0
=====================================  ================  ================

The worst setup path of the top does not pass through the change, so its slack moved only with the
reroute of nearby nets.

Run times
---------

The release run of ``make signoff`` took 109 min 45 s after an 8-minute build of every level from an
empty ``build/``:

==============================================  =======  ============
Step                                            Verdict  Time
==============================================  =======  ============
``ppht_accum``                                  PASS     18 min 17 s
``ppht_walker``                                 PASS     13 min 3 s
``keady_ppht``                                  PASS     33 min 1 s
Checks across the levels (floorplan to IR sum)  PASS     3 min 17 s
Views and their check                           PASS     0 min 49 s
ECO layout                                      PASS     0 min 35 s
``keady_ppht_eco1``                             PASS     32 min 24 s
Checks on the ECO (netlist to IR sum)           PASS     3 min 19 s
Views of release 1.1 and their check            PASS     4 min 49 s
Measurement                                     PASS     0 min 11 s
==============================================  =======  ============

::

    SIGNOFF PASS ppht_accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS ppht_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS keady_ppht: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS keady_ppht_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff_all: 25 of 25 steps passed in 109 min 45 s, logs in build/signoff/summary

``SIGNOFF_FLAGS=--record`` left ``runs/signoff.csv`` unchanged for the three levels of release 1.0,
so no layout or bench figure that the file holds moved, and added the 16 figures of
``keady_ppht_eco1``, which were committed after the run. In the same checkout, ``signoff run
signoff/keady_ppht_eco1.toml --release`` then gave SIGNOFF PASS in 12 min 7 s::

    PASS  frozen       6 of 6 items passed, 61 s
    PASS  gatesim      24 of 24 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 494 s
    PASS  drc          3 of 3 items passed, 722 s
            note: the deck ran on 314 of the die's 1568 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS keady_ppht_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its ``report.json`` says release true, with nothing left out. Release 1.0's levels were not run
with ``--release`` again; their release runs are those of release 1.0 at ``f5d4ef9``
(*Release 1.0 sign-off*).

Not run or not met
------------------

* The ECO's configuration plants no fault (``faults`` is not applicable); the project's checks
  that it runs on the ECO were each seen to fail on a damaged input while they were written.
* The handed-off SDC files of release 1.1 give the clock arrivals as numbers, which makes the
  output budgets 26 to 43 ps stricter than sign-off's own constraints.
* Findings T3 to T7 of the review changed the specification only. The testbench does not measure
  the 10-cycle wait after ``reg_rst_n`` (T3), and no test applies a reset during scan shift (T5).
* The estimates of release 1.0 stand: typical-only SRAM views, DRC on a sample of windows and no LVS
  deck.
