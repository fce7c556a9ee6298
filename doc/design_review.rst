Keady-PPHT design review
========================

Before any design work the plan was reviewed by reviewers who had no part in it and
worked from the requirements and the plan alone. They took concrete cases through it
step by step, recomputed its area, pin, timing, latency and IR budgets, and reported
only faults that they could show with a failing case. Findings R1 to R10 come from that
review. Findings S1 to S5 come from a second reading of the revised plan, again by
reading and arithmetic with nothing run. Each fix is written into plan.rst, and a later
change to the architecture is reviewed the same way and added here. Findings T1 to T7
come from the review of release 1.1's change to the register port's reset crossing,
worked from the requirements and the changed specification alone, with short and long
``rst_n`` pulses at both clock phases, ``reg_rst_n`` alone, a reset during scan shift and
a pulse during a read. Findings P1 to P3 come from the review of release 1.2's clock gate in
front of every SRAM, worked from the specification and the change alone. The changed
modules were simulated against copies without the gates on the same random stimulus
(200,000 cycles of the lane at 16 and 8 lanes and of the walker's port, 100,000 of the
pool, with resets, clears, bypasses and scan windows, and 20,000 scan captures from
random states), and every output and every register that takes read data matched in
every cycle. The gate's output was seen to rise only at edges where the enable or
``scan_en`` was high before the edge, with the enable moved through both clock phases.
Findings U1 to U5 come from the review of release 1.4's spare cells, worked from the plan's
Spare cells, Floorplan, Scan and Clocking sections, the flow and check scripts and the trial
build of all three levels, with nothing run but reading and small analyses of that build's
DEFs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit leaves a popped edgel marked voted that never launches
     - serious
     - Popped and marked edgels still launch with their decisions discarded, and the
       walk starts after the last of them
     - r1_next_on_line
   * - R2
     - The frame ends while launched votes still wait for their decision
     - serious
     - The frame ends only when all decisions are in, the walker is idle and all
       un-votes have launched
     - r2_ten_edgels
   * - R3
     - Each half of the register port sees only its own reset
     - serious
     - The ``reg_clk`` half is held in reset by either reset, and the outcome of a
       request across each reset is specified
     - resets (seeds 5 and 6), reg_resets (seeds 7 and 8)
   * - R4
     - The peak return from ``u_accum3`` pays the clock feedthrough twice
     - serious
     - The broadcast is a feedthrough in the clock's direction, and each partition
       registers the returns from above
     - flat timing across the levels
   * - R5
     - ``s_axis_tready`` completes one beat after reset is asserted
     - moderate
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are gated by the
       asynchronously asserted synchronizer output
     - resets (seeds 5 and 6)
   * - R6
     - A register write in mid-frame changes results at a cycle that the model cannot
       know
     - moderate
     - Shadow registers loaded at a frame's first beat
     - r6_two_frames
   * - R7
     - The latency margin at 8 lanes was stated as 8 cycles
     - moderate
     - The latency table gives both sizes, each with 4 cycles of margin
     - workload, on RTL and the final netlist
   * - R8
     - The accumulator partitions started at 65 % utilization
     - moderate
     - A 296 x 592 um outline with 296 x 102 um accumulator partitions, derived again
       from the first synthesis as 278.1 x 556.2 um with 278.1 x 93 um partitions
     - floorplan check (``make check``)
   * - R9
     - The rho bin expression works only with a floor, and with no margin
     - moderate
     - The floor expression, identical in the RTL and the model
     - r9_corners
   * - R10
     - Read-modify-writes of one pixel-map word from the dispatcher and the walker can
       interleave
     - moderate
     - One port controller serializes all accesses and forwards a pending write
     - r10_pop_walk_word
   * - S1
     - Two broadcasts 9 cycles apart make a lane read and write its SRAM on one edge
     - serious
     - Each broadcast launches on an even edge, at least 8 cycles (16 at 8 lanes)
       after the one before
     - the top's unit bench (an assertion on every broadcast's edge and spacing), the
       accumulator's unit bench (spacings of 8 to 40 cycles)
   * - S2
     - The upper accumulator partitions are still in reset when the first clear
       arrives
     - serious
     - A reset hold of 8 cycles with ``s_axis_tready`` low and the dispatcher idle
     - resets (seeds 5 and 6)
   * - S3
     - A discarded decision can lose a whole segment
     - serious
     - The return step un-votes each discarded edgel that is still voted and returns
       it to the pool
     - c3_discarded_hit
   * - S4
     - A walk that tests only the nearest pixel loses a line that steps by one pixel
     - serious
     - A corridor of the nearest pixel and its two minor-axis neighbours in both passes
     - c4_corridor
   * - S5
     - A reset of the register-port domain alone can corrupt a write in flight
     - moderate
     - A captured request completes in the ``clk`` half exactly once, without
       ``reg_ack``
     - reg_resets (seeds 7 and 8)
   * - T1
     - A request captured before a short ``rst_n`` pulse is still performed after the
       reset, because the request level clears only at the next ``reg_clk`` edge
     - serious
     - The request level that crosses into ``clk`` is ANDed with the handshake reset, so
       it falls as soon as that reset asserts
     - reg_resets (seeds 7 and 8) of release 1.1, with ``rst_n`` pulses from one ``clk``
       period to 16 ns
   * - T2
     - The specification named one ``reg_clk`` reset synchronizer where two act, and
       "falls at once" had no edge to check
     - minor
     - ``reg_ack`` is gated by the ``reg_clk`` reset synchronizer, which both resets clear,
       and is low at every ``reg_clk`` edge from the assertion
     - the bench's ``reg_ack`` checks: none at a sample after ``reg_rst_n`` asserts, none
       three cycles into ``rst_n``, and in release 1.1 none within four edges after
       ``rst_n`` rises
   * - T3
     - The edges to the first accepted request after each reset were miscounted, and a
       request after ``reg_rst_n`` can wait past 8 cycles for a captured one
     - moderate
     - The reset table counts from the pins, and the wait of up to 10 cycles is stated
     - reg_resets (seeds 7 and 8), where the bench allows 200 cycles; from release 1.3 the
       register port's unit testbench (tests/unit/register_port) measures the bound: at most
       8.94 cycles in 1,200 trials at 666 and 714 ps, and 11.93 with a third acknowledge
       stage, which it fails
   * - T4
     - "Captured" had no definition at the ports
     - minor
     - A request is captured at the first ``reg_clk`` edge at which ``reg_req`` is high
       while the port accepts, and a reset within 714 ps before that edge leaves the
       outcome unspecified
     - reg_resets (seeds 7 and 8), with ``reg_rst_n`` clear of the capturing edge
   * - T5
     - A reset during scan shift has no effect, which the Resets section did not say
     - minor
     - The resets act only with ``scan_en`` at 0, and are applied after shifting
     - ``make scan-shift``, reset during shift: both resets low for 8 shift cycles, every
       chain bit kept
   * - T6
     - "A reset pulse of any length" had no lower bound
     - minor
     - Each reset is held low for at least one ``clk`` period (714 ps)
     - reg_resets (seeds 7 and 8) of release 1.1, with 714 ps pulses
   * - T7
     - "Registers can be read and written during the reset hold" cannot happen after
       ``rst_n``
     - minor
     - The port accepts its first request after the reset hold, and the sentence is gone
     - reg_resets (seeds 7 and 8), which read in the first ``reg_clk`` cycle after
       ``rst_n``
   * - P1
     - The ICG behind ``ppht_clock_gate`` (x1, and the platform bars larger ICGs) drives
       the 25 fF SRAM clock pin with a 357 to 427 ps transition at SS, over the macros'
       227 ps limit, and adds 76 to 90 ps at FF between the tree and the macro
     - moderate
     - The tree builder gives each gated SRAM clock net a buffer of its own, so the gate
       drives one buffer input, and balances the macro pin with the registers
     - sign-off ``electrical`` (transition at every macro pin) and ``slack`` (setup at
       each gate's enable, hold at the SRAM inputs) at each level
   * - P2
     - The specification still described the SRAM clock pins as ungated sinks of the
       register tree, named no hold check at the gate's enable, and said that ``rd_out``
       keeps the last word read, which after a write is the old word of that address
     - moderate
     - Section SRAM clock pins describes the gated tree, and the new section SRAM clock
       gates names both checks at the enable and the word that ``rd_out`` keeps
     - the text
   * - P3
     - With the gates, ``rd_out`` holds real data where the model gave unknowns at an
       edge without an access, so a register that took read data from the wrong macro
       or in the wrong cycle gives wrong values instead of unknowns
     - minor
     - No change. The testbench compares every output, every accumulator word and the
       pixel map with the reference model, so a wrong value fails as an unknown did
     - sign-off ``bench``, ``gatesim`` and ``mutants`` on the gated design
   * - U1
     - The checks know a spare flop by its name. After an ECO a spare flop in use fails the
       shift test and the spare check even when it is stitched correctly, and passes the
       floorplan check when it is left off the chains
     - moderate
     - The floorplan check and the shift test count a spare flop apart only while its QN is
       open, so a used spare is held to its chain and counted as a scan flop. The spare check
       still asks every spare to be unused, and the ECO job lists the spares that it uses
     - ``make spare-join``: ``spare_c05_flop_0`` of ``ppht_accum`` joined to chain 0 by the
       plan's steps shifts with 4,989 flops on the chains, and the same spare in use but off
       the chains fails the shift test
   * - U2
     - Spare flops are ungated sinks where most functional flops are gated, so the tree gives
       them branches of their own, and a spare used as a lane's state bit loads at every edge
     - moderate
     - The flops stay on the root net, so that a spare serves any unit near it. The plan
       gives the cluster's AOI22 and an inverter as the hold mux of a spare that joins a gated
       group, and counts the leaf buffers that clock only spares in the spares' power
     - the power analysis's spare table (clock share); the hold mux is not yet tested
   * - U3
     - Sites at the top lie over 30 um from the cells of their nearest cluster, and the spare
       check passes them because it measures to the edge of the cluster's box
     - minor
     - The plan defines the distance to the nearest point of the cluster's box and gives the
       largest distance of each level. The cover and the sampling are unchanged
     - ``make check-spares``
   * - U4
     - The metal-only ECO has no start layout and no stage of its own, and the flow's later
       stages add, move and refill cells
     - moderate
     - ``make views`` keeps each level's final DEF as ``LEVEL.def``, the start of ``[frozen]``
       for the ECO. The plan says that the ECO is a stage of its own on that layout, which
       reroutes only the changed nets, with no repair, placement or fill
     - not yet: sign-off ``frozen`` against the kept DEFs comes with the ECO
   * - U5
     - The count rule asks for one cluster per 100 cells, where the script and the table give
       one spare cell per 100 cells
     - minor
     - The rule now reads: spare cells make at least 1 % of the level's cells (one cluster of
       17 per 1,700 cells), counted when the spares are made
     - the text only; ``make check-spares`` does not count against the level's cells

The testbench's reset runs assert each reset alone in mid-traffic, ``rst_n`` at
several offsets from the clock edge, a reset across a register request in flight, and an
access in the first cycle after each reset ends. The runs overflow, saturate, malformed
and small cover the specification's special cases rather than a finding.

Failing cases
-------------

R1
   A vote launches at 0 and hits at 21. The edgel for the launch at 24 has already been
   popped and its pixel marked voted. If launches stopped at the hit, that edgel would
   not vote, and a walk over it would un-vote bins that it had not added to. Launched
   after the walk, its vote would follow its own un-vote and leave a cleared pixel
   voting. The test has a hit whose next popped edgel lies on the walked line.

R2
   Ten edgels lie on one horizontal run at y = 100, with THRESHOLD 10 and MIN_LENGTH 5.
   The tenth pop empties the pool 33 cycles before its vote's decision. A frame end that
   tested only the pool and the walker would send the end-of-frame beat first, and the
   only segment would be lost or land in the next frame. The test requires the segment
   before ``m_axis_tlast``.

R3
   A write is performed in the ``clk`` half at 3.57 ns and ``rst_n`` is asserted at
   5.0 ns, yet ``reg_ack`` still rises at 8.0 ns from a synchronizer that only
   ``reg_rst_n`` resets. With ``rst_n`` at 3.7 ns the phase of the clocks decides
   whether the write survives. With ``reg_rst_n`` alone the ``clk`` half went on
   performing writes.

R4
   The clock runs up through each partition with a feedthrough delay F of about 90 to
   100 ps at SS, while the unregistered return from ``u_accum3`` came down through three
   partitions. That path paid 3F of skew and three crossings in one cycle, about 848 ps
   at RVT against 714 ps. The decision stays at 21 cycles (29 at 8 lanes) with the
   stations. The flat timing with extracted parasitics is reported for each bus in the
   bus plan.

R5
   A frame is loading with ``s_axis_tvalid`` and ``s_axis_tready`` high, and ``rst_n``
   is asserted 0.3 ns after an edge. A synchronously reset ``s_axis_tready`` stays high
   until the next edge, where the edge detector counts a beat that the cleared loader
   drops.

R6
   MAX_GAP is written from 3 to 4 while the walker is on a run of exactly four empty
   pixels. Whether the write lands in one cycle or the next depends on the
   synchronizer's phase, and it decides the segment, its clears and un-votes and all
   later pops. THRESHOLD and SEED behave the same way. In the test the registers are
   written during the first frame, which must match the model with the old values, and
   the second frame must match it with the new ones.

R7
   At 8 lanes the decision falls at 29 against a bound of 33, which is a margin of 4.
   The testbench reads MAX_LATENCY on the RTL and on the final netlist.

R8
   62,000 cells at 0.12 um\ :sup:`2` and 16 macros of 702 um\ :sup:`2` in 290 x 99 um
   give 65 %, while the top region sat at 50 %. The planned partitions start at 61.9 %
   and the walker at 60.8 %. The first synthesis gave far fewer cells, so the outline was
   derived again for 62 %, and the floorplan check holds the accumulator at 62.2 % and
   the walker at 62.0 %.

R9
   At pixel (0, 0) angles 51 to 53 give exactly bin 0, and at (0, 383) angles 203 to
   205 give 255.53 bins above the centre, which round to 512 and wrap to 0. The test
   votes these corner pixels at those angles.

R10
   The pixel map has no write mask, so a test-and-set and a walker clear are both
   read-modify-writes of a 128-bit word. If the dispatcher's write of word w lands
   between the walker's read and write of w, one update is lost. In the test a pop and
   a walk touch the same word in adjacent cycles.

S1
   At 16 lanes a vote launched at 0 reads at 5, 7, 9 and 11 and writes last at 14. A
   broadcast launched at 9 reads first at 14, on the edge of that write. Every run
   launches votes back to back, and saturate adds repeated updates of one word.

S2
   Each partition registers its reset before passing it on, so ``u_accum3`` leaves
   reset four edges after the top's partition reset register. A beat accepted right
   after reset launches the clear while ``u_accum2`` and ``u_accum3`` are still in
   reset. The reset runs offer a first beat in the first cycle after ``rst_n`` ends.

S3
   With THRESHOLD 40, line B has 40 edgels, of which 39 have voted. B's last
   edgel launches after a hitting vote of line A, so its decision is discarded. It stays
   voted and out of the pool, and B is never walked. The model has the same return step.

S4
   A line lies at y = 100 for x = 10 to 131 and at y = 101 for x = 132 to 254. Walked
   from (50, 100) at angle 128 with MAX_GAP 4 and MIN_LENGTH 150, the nearest-pixel
   walk ends at x = 131 and nothing is emitted. The corridor walk emits one segment of
   length 245.

S5
   ``reg_rst_n`` falls 1.5 ns into a THRESHOLD write, and the phase of the clocks
   decides whether the write lands correctly or writes zero. The request, address and
   data are now held in ``reg_clk`` registers that only the ``clk`` reset resets.

T1
   A write of THRESHOLD = 64 is captured at ``reg_clk`` edge 0. ``rst_n`` is low from
   0.10 to 0.814 ns, so the ``clk`` half leaves reset at 2.49 ns while the request level
   is still high until edge 4.0. The ``clk`` half performs the write after the reset, and
   THRESHOLD reads 64 where 20 is specified. A pulse 150 ps later drops the write, so the
   phase of the clocks decided the outcome. With the request level ANDed with the handshake
   reset, it falls within the reset's path delay of the assertion, and the ``clk`` half
   never sees it after leaving reset.

T3
   ``reg_rst_n`` cuts a captured write at 0.1 ns and a read is raised at 0.7 ns. The
   write completes inside, its acknowledge is seen low at 24 ns, and only then is the read
   captured. Its ``reg_ack`` comes at 36 ns, 8.8 cycles after ``reg_req`` rose.

U1
   An ECO puts ``spare_c05_flop_0`` of ``ppht_accum`` to use and stitches it into chain 0 by
   the plan's three steps. The shift test finds 4,989 scan flops with a connected QN in the
   netlist that it simulates but expects 4,988, because it leaves every name of the form
   ``spare_cNN_flop_N`` out of that count, and it stops with "only 4989 of the scan flops of
   ppht_accum were found". The spare check fails the same flop, whose D, SI and SE are no
   longer on ``spare_c05_low``. If the ECO leaves the flop off the chain instead, the
   floorplan check's scan flops, scan chains and scan enable items still pass, since they
   leave spare names out, and the shift test stops on its count before it can report a flop
   on no chain.

U2
   In ``ppht_accum`` 4,896 of the 4,988 functional flops are clocked through the 16 lane
   gates (4,720 flops) and the four group gates, and only 92 sit on the root tree beside the
   36 gates and the 34 spare flops. The tree gives 13 spare flops branches of their own.
   ``clkbuf_leaf_25_clk_root_net`` (BUFx12f) clocks the five flops of ``spare_c09``,
   ``spare_c11`` and ``spare_c12`` and nothing else, over a 60.8 um half-perimeter, and
   ``clkbuf_6_4_0_clk_root_net`` drives ``clkbuf_7_0__f_clk_root_net`` and leaves 26 and 27,
   which clock only the eight flops of ``spare_c13`` to ``spare_c16``. These five SLVT
   buffers switch at every edge in each of the four partitions, and the walker has two more
   (leaves 73 and 74). The mix uses a spare as a lane's enable or state bit, but the lane's
   flops are gated and the spare is not. The bit therefore changes at every edge unless the
   ECO builds a hold mux from the lane gate's enable, which the mix does not count, or moves
   the spare's CLK onto the lane's leaf, which changes a clock wire and the tree's sinks.

U3
   At the top the site at (101.06, 172.66) um, in the north-east corner of the band under
   ``u_accum0``, lies 30.8 um from the slot of ``spare_c17`` (75.82, 154.98), its nearest
   cluster, 30.7 and 30.9 um from that cluster's two flops and 31.8 um from
   ``spare_c17_inv_1``. The next cluster, ``spare_c16``, is 44 um away. The band's only
   sampled row is at y = 170.78 um and its last sample at x = 99.36 um, so the corner is
   2.5 um from the nearest sample point, more than the 1.5 um that the plan keeps. In all, 80
   sites in seven rows at the top lie over 30 um from the centre of every cluster. The
   accumulator's site (50.79, 91.67) is 30.5 um from ``spare_c02_inv_1`` and the walker's
   (157.11, 1.22) is 30.3 um from ``spare_c12_tiehi_0``. Measured to the edge of each
   cluster's box, all of them lie within 30 um.

U4
   ``[frozen] base_layers`` asks for the same cells in the same places, fill included. The
   release 1.4 layout exists only as the build folder's ``6_final.odb``, which the next build
   replaces, and no stage of the flow starts from it. The repair stage
   (``flow/ppht_accum/eco.tcl``) repairs, places and reroutes whenever setup slack is below
   the setup margin or hold below 5 ps. The trial build's accumulator ends with 10.5 ps of
   setup against a 15 ps margin and 2.36 ps of hold at FF, after that stage had added 4 hold
   buffers, so an ECO taken through the flow adds and moves cells whatever it changes. The
   final stage then places fill again. In the same build the walker's repair stage added 187
   hold buffers.

U5
   ``ppht_accum`` had 28,528 cells at placement. One cluster per 100 cells would make 286
   clusters. The script made 17, the ceiling of 1 % of 28,528 over 17 cells a cluster, and
   the table gives that as a share of 1.0 %.

Release 1.5 ECO
---------------

Findings V1 to V9 come from the review of release 1.5's metal-only ECO of STATUS bit 7
(*output held*), by a reviewer with no part in the plan. It was worked from the sections
Spare cells and Release 1.5 ECO plan of ``doc/integration.rst``, the RTL patch, the ECO
script and the trial run in ``build/keady_ppht_eco2/``. The flag's next state and the D of
``u_register_file.read_data_q[7]`` were evaluated on the routed netlist's cones with the
kit's cell functions, on 16,384 random patterns each, against the patched RTL. Chain 10 was
traced in both netlists. Release 1.4's database and the ECO's were timed in the same
session at SS and FF in functional mode, with each one's own parasitics, so that every
before-and-after figure below comes from one script.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - The stall gate taps ``net192`` between the OA21 and the output buffer, and
       ``m_axis_tvalid`` loses 23.5 ps of setup at SS, which the plan's timing table does
       not list
     - moderate
     - Take the valid from the port net behind ``output192``, or from a spare nearer the
       OA21, and compare both taps at SS. List the existing paths through every tapped net
       in the plan's timing table, and give the new output timing in the top's timing models
     - the ECO's report script with ``report_checks -to m_axis_tvalid`` on release 1.4 and
       on the ECO, at SS
   * - V2
     - The ready tap behind ``input1`` slows the output queue's own ready paths by 7 to
       8 ps at SS, and ``count_q[0]`` comes within 0.4 ps of the top's worst path
     - minor
     - Record the loss with V1's in the plan's timing table and the release record
     - the same script, ``report_checks -through`` the pins of ``net1``
   * - V3
     - The plan compares the trial's +21.8 ps (SS) and +7.1 ps (FF) with release 1.4's
       sign-off figures, where the same session on release 1.4 gives +23.4 and +9.8 ps. The
       whole ``clk`` tree also runs 5 to 6 ps later in the ECO's database, though no clock
       net changed
     - minor
     - Time release 1.4's DEF read and extracted as ``finish.tcl`` reads the ECO's, use that
       as the baseline, and find the cause of the clock shift before sign-off
     - the report script on both databases, with ``-format full_clock_expanded`` on the
       worst path
   * - V4
     - Chain 10 turns from inverting to non-inverting. Its order and scan enable are right,
       and the shift test passes it, but a test program made for release 1.4 reads every bit
       of chain 10 inverted
     - minor
     - Drive the SI of ``read_data_q[4]`` from ``eco2_held`` (the output of
       ``spare_c10_inv_1``) instead of ``eco2_held_n``, which keeps the parity with no
       further cell. Otherwise give the chain's new length and inversions in the release
       record
     - ``make scan-shift-eco2``, which prints length and inversions (not yet run on the
       trial)
   * - V5
     - The plan says that the reset, the access strobe and the decode were routed in the
       second pass. The access strobe ``net655`` reaches only M4, so it went in the first
     - minor
     - Name only ``net697`` (M6) and ``_03456_`` (M5) for the second pass
     - ``eco_nets.txt``, ``6_final_changes.rpt``
   * - V6
     - Passes: the mapped flag and read bit equal the patched RTL at the set, the clear,
       both at one edge, a ``clk`` reset and a STATUS read
     - none
     - None
     - the cone comparison above, then the separate equivalence proof
   * - V7
     - Passes: hold at FF on every new path, with the ready path the top's worst at +7.1 ps
     - none
     - None
     - sign-off ``slack`` on the ECO
   * - V8
     - Passes: the reset, access strobe, decode and frame start nets keep wide margins with
       their new loads
     - none
     - None
     - the report script
   * - V9
     - Passes: spare reach, tie nets, nets that lose pins and layers
     - none
     - None
     - ``make check-spares-eco2``, sign-off ``frozen``

Failing cases of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

V1
   ``m_axis_tvalid`` is ``head_valid_q`` through ``_09742_`` (INV) and ``_09743_``
   (OA21x2, with the ``clk`` reset and ``scan_en``) onto ``net192``, then ``output192``
   (BUFx2) to the port. ``spare_c09_nand2_0`` sits 14 um from the OA21, and its wire
   takes ``net192`` from 0.98 to 3.59 fF.

   .. list-table::
      :header-rows: 1

      * - At SS, head_valid_q to m_axis_tvalid
        - Release 1.4
        - ECO
      * - ``_09743_`` delay and output slew
        - 43.6 ps, 20.3 ps
        - 57.2 ps, 46.0 ps
      * - ``output192`` delay
        - 49.2 ps
        - 57.9 ps
      * - Slack against the 320 ps output delay
        - +78.5 ps
        - +55.0 ps

   At FF the same path goes from +205.4 to +195.8 ps. The port still meets its constraint,
   but the output's timing changes, and the plan's timing table leaves it out.

V2
   ``net1`` (``input1``, BUFx3, to the queue's INV and AND) goes from 1.89 to 4.18 fF with
   the wire to ``spare_c09_buf_0``, 12.5 um from its nearest pin. At SS ``m_axis_tready`` to
   ``u_output_queue.count_q[0]`` goes from +29.4 to +22.2 ps and to ``head_last_q`` from
   +36.3 to +28.2 ps. The top's worst path (``s_axis_tvalid`` to
   ``u_loader.fifo_count_q[1]``) is +21.8 ps.

V3
   On the worst path the data arrives 0.9 ps later than in release 1.4 and the clock
   under the input delay 6.1 ps later, while the capture clock comes 5.2 ps later. Every
   stage of the tree from ``clkbuf_0_clk_root_net`` (33.5 to 34.3 ps) to
   ``clkbuf_leaf_62`` (34.4 to 35.2 ps) is slower, although 19 clock nets differ in
   capacitance, by at most 0.22 fF (``clknet_11_5__f_clk_root_net``). Release 1.4's
   parasitics come from the flow's own database, and the ECO's from a database read back
   from DEF, so the two extractions may differ in more than the changed nets.

V4
   In release 1.4 chain 10 holds 2,069 flops with 2,069 inversions. The ECO puts the flag
   at position 389, between ``read_data_q[20]`` and ``read_data_q[4]``, and the chain
   holds 2,070 flops with 2,070 inversions. All three flops take
   ``scan_enable_0_38_net``. The neighbours are on ``clknet_leaf_59`` and the flag on
   ``clknet_leaf_58``, and the two links keep +19.4 and +25.0 ps of hold at FF. A pattern
   shifted in at ``scan_in[10]`` therefore leaves ``scan_out[10]`` true where release 1.4
   gave it inverted.

V5
   ``eco_nets.txt`` gives ``net655 40 M4``, ``net697 30 M6`` and ``_03456_ 9 M5``, and the
   hold step puts a net in the second pass only when its top layer is above M4. The changes
   report lists V1 60, M2 100, V2 79, M3 81, V3 33 and M4 21 changed shapes and nothing
   on other layers, so the claim of six masks holds.

V6
   The flag is stored true in ``spare_c10_flop_0`` (D is ``eco2_next``, QN is
   ``eco2_held_n``). ``net192`` already carries the ``clk`` reset, so the stall term is
   low during a reset. ``net1187`` is ``starting`` ANDed with that reset behind
   ``hold1431``. These cases matched the RTL in every pattern: a stall sets the flag
   (2,999 patterns), an accepted first beat without a stall clears it (420), both at one
   edge set it (82), and a ``clk`` reset clears it whatever else is high (4,083, with
   ``scan_en`` random). ``rst_n`` low asserts the synchronizer output at once, so the set
   flag clears at the first ``clk`` edge of the reset and stays clear after the release
   until the next stall. The read term is ``access & (address is 1) & held`` ORed into the
   old D, which equals the RTL in all 2,010 STATUS reads among the patterns. Release 1.4's
   old D is 0 at every STATUS read, so no old term leaks into bit 7. A read whose access
   edge is the set edge returns the flag's old value, as the RTL does. After a reset the
   request synchronizer holds ``access`` low for two edges, so no read falls in the first
   cycle, and the flag is 0 then in any case. With ``scan_en`` high the reset is held
   released and SE selects the chain, as for every other flop (T5).

V7
   At FF ``m_axis_tready`` to the flag's D has +7.1 ps after ``spare_c09_buf_0``, against
   the plan's -3.9 ps without it, and is now the top's worst hold path (release 1.4 had
   +9.8 ps in the same session). The ``s_axis`` ports reach D through ``hold1431``, whose
   extra load moves ``frame_start_q`` hold from +25.9 to +29.7 ps. The flag's QN to
   ``read_data_q[7]`` has +40.0 ps and the scan links +19.4 and +25.0 ps.

V8
   At SS, with their new pins: ``net697`` (reset, 13.15 to 13.85 fF) keeps over +197 ps on
   every path through ``_16342_``, ``net655`` (access strobe, 5.93 to 6.09 fF) goes from
   +209.6 to +204.6 ps, and ``_03456_`` (decode, 5.86 to 7.73 fF) from +144.3 to +122.4 ps
   on the read mux's 666 ps path, where the top's worst of that group is +101.4 ps.
   ``eco2_stall_n`` (21 um, 3.03 fF on a NAND2x1) has a 34.4 ps transition at the flag's
   OAI21, and no transition, load or fanout limit is broken at either corner.

V9
   The ten spares have every input on a new net, and every unused input of ``spare_c08``,
   ``spare_c09`` and ``spare_c10`` is still on its cluster's low net. ``spare_c08`` loses
   its only OAI21, ``spare_c09`` its only buffer and ``spare_c10`` its AOI21 and both
   inverters, but every kind still has a free copy in one of the three clusters, and
   ``spare_c08_flop_0`` and ``_1`` (``clknet_leaf_59``) and ``spare_c10_flop_1`` stay free
   on ``clk``. ``_00053_`` keeps ``_10417_`` and gains the flag's SI, and ``_03569_``
   drives only the AOI21, so no net is left without a driver or a load.

Fixes of release 1.5
~~~~~~~~~~~~~~~~~~~~

V1 and V2
   The taps stay where they are. The valid has no spare nearer than ``spare_c09``, 14 um
   from the OA21, and a tap behind ``output192`` would load the port net itself. With the
   taps the output keeps +55.0 ps against its 320 ps budget and the ready paths +22.2 ps.
   The plan's timing section now lists the worst existing path through every tapped net
   before and after, and the top's timing models of release 1.5 are written from the
   ECO's database.

V3
   ``finish.tcl`` and the report script were run on release 1.4's DEF as the baseline.
   They give +21.8 ps of setup at SS and +9.5 ps of hold at FF, against +21.8 and +6.0 ps
   on the ECO (after V4's change), and the same clock latency to 0.2 ps at both corners
   (96.4 to 374.4 ps at SS). The clock shift seen in the review therefore comes from
   comparing the flow's own extraction with one of a database read back from DEF, not from
   the ECO. The plan now compares with that baseline.

V4
   ``scripts/eco/spare_eco.py`` drives the SI of the next flop from ``eco2_held``, so chain
   10 keeps its parity with no further cell. The re-run of the stage kept +27.7 ps of hold
   on that link at FF and moved the ready path's hold from +7.1 to +6.0 ps.

V5
   The plan names ``net697`` and ``_03456_`` alone for the second pass.

Release 1.6
-----------

Findings W1 to W8 come from the review of release 1.6's change to the STATUS phase bits and
to the register port's capture, by a reviewer with no part in it. It was worked from the
sections Register port and Resets of ``interface.rst``, the plan's sections on frame
phases, hits, frame end, the ``reg_clk`` reset, crossings and scan, and the patched copy of
the RTL. A monitor bound into the top checked bits 0 to 3 at every ``clk`` edge against a
reference built from the rule's events, over the twelve testbench runs and ``reg_resets``
seeds 1 to 30, and failed on release 1.5's RTL with 2,000 to 65,000 violations a run. The
register port was simulated alone with the capture enable split between its loads, with
``rst_n`` alone, both resets and 666 ps pulses, in Verilator and Icarus. The reviewer did not
read the partitions, the pool or the peak station, and ran no synthesis, timing or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 34 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W1
     - The RTL change alone fails the testbench's ``reg_resets`` runs (30 of 30 seeds),
       whose lost-write case asserts ``reg_rst_n`` between a request's raise and its
       capturing edge, which now captures
     - major
     - Change the case with the RTL, to expect the write performed once without
       ``reg_ack``, and add a request raised after the assertion and before the first
       edge
     - ``reg_resets`` (seeds 7 and 8) with the patched testbench; the capture unit test's
       sweep around the edge before the capturing one, where the request rises 2 ns after
       the assertion and is performed (8 of 8 requests at each step)
   * - W2
     - The plan still said that only a request captured before ``reg_rst_n`` is
       performed, and the interface did not say that a second edge can capture where the
       reset falls less than one ``clk`` period before the first
     - moderate
     - Give the same rule in both documents
     - reading
   * - W3
     - A smaller change would keep release 1.5's rule: load the hold registers without the
       reset term and give it to the request level and owner flag alone
     - moderate
     - Not taken. The request level would still take a term that the reset asserts
       asynchronously without clearing it, which the change was to remove, and the single
       flop that decides could still resolve late
     - none
   * - W4
     - ``port_open_q`` samples an asynchronously falling reset and is timed as a plain
       ``reg_clk`` path, which the plan does not say
     - minor
     - Name it in the plan's Crossings section with its settling time
     - reading
   * - W5
     - Both top scan chains shift with the other polarity than in release 1.4: chain 10 has
       2,070 flops and 2,070 inversions, chain 11 81 and 81
     - moderate
     - Give the new lengths and inversions in the integration notes
     - ``make r16-scan-shift SCAN_SHIFT_STAGE=6_final``
   * - W6
     - The plan's phase table starts the walk at a hit, and STATUS starts walking at the
       walk's start
     - minor
     - The plan's table starts the walk at W, and the interface says that the cycles from
       the hit's decision to W read voting
     - the phase probe, whose reference starts walking at the walk's start
   * - W7
     - The interface has no note on how releases 1.4 and 1.5 read bits 0 to 3
     - minor
     - Add one sentence
     - reading
   * - W8
     - At the first ``clk`` edge after ``rst_n`` falls, bits 0 to 3 still show the old
       phase, because their registers reset at an edge, while the RTL's comment says none is
       set in a reset. No read completes there
     - minor
     - Correct the comment
     - reading
