Mutants of the top-level testbench
==================================

The first mutant check of the top caught 22 of the 30 mutants drawn over all modules, below the
85 % that sign-off asks for::

    FAIL  mutants
      all      73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
      control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Seven of the eight survivors in the accumulator and the peak station changed counts or bins of a few
angles in one lane, for example::

    0,all,survived,,"rtl/accum/ppht_accum_lane.v:130: '(step != 0) & ~step[0]' stuck at 0 ...
        in the logic of u_accum3.g_group[1].u_group.g_lane[3].u_lane.issue"
    5,all,survived,,"rtl/accum/ppht_accum_csa.v:15: u_accum3.g_group[0].u_group.g_lane[0].u_lane
        .u_bin.u_csa_2b.majority[8] stuck at 0 ..."
    108,control,survived,,"rtl/accum/ppht_accum_lane.v:306: u_accum3.g_group[1].u_group.g_lane[2]
        .u_lane.c_bypass inverted ..."

The cases decide their hits on a few strong lines, so a wrong count at an angle that never holds the
peak changes no output. Angles above 191 almost never decide a hit, because a tie goes to the lowest
angle.

Sensitive case
--------------

The new case ``sensitive`` (run ``+test=sensitive``) has eight frames at threshold 6, minimum length
1 and maximum gap 0. Frame k holds a group of six pixels for every angle a with a % 8 = k. The pixels
of a group share one bin at their angle and at no lower angle. Three lie within 1/32 of a bin above
the lower edge of that bin, the first as near the image border as the strip allows, and three lie
within 1/32 below its upper edge. An address error of that size at any angle therefore splits the
group and its hit is lost. No group pixel lies on the bin of another group of its frame. Near the
axes and the diagonals the strips hold too few pixels, and those angles take a plain line group.

Simpler frames were tried on the model first and left too many lanes untested. A frame of 300
random edgels at threshold 2 decided hits in 48 of the 64 lanes. Groups of three at threshold 3 were
taken apart by chance triples at lower angles, and 51 angles decided no hit. Groups that sat near
one edge of their bin only were moved as a whole by the bin adder's carry faults and still met in
the next bin.

The model shows that 244 of the 256 angles decide a hit and that every lane decides 2 to 5 hits. For
each of the 64 lanes, a bin error of 1/32 of a bin, up and then down, at the lane's angles changes
the expected output. The generator refuses a case that misses either condition. It was seen to
refuse groups whose pixels all sit near the upper edge::

    check failed as it should: a bin error down in partition 0 lane 0 leaves the output unchanged

These checks take ``make -f model/model.mk model`` from about 3 s to about 14 s.

Before sign-off, each of those seven survivors was run on the mutated netlist with the new case, and
each failed it, for example::

    mutant 5 test=sensitive    FAIL  BENCH FAIL at 18095.259 ns: sensitive output beat 63
    mutant 9 test=sensitive    FAIL  BENCH FAIL at 44983.071 ns: sensitive output beat 155
    mutant 11 test=sensitive   FAIL  BENCH FAIL at 5183.283 ns: sensitive output beat 0

Reset hold
----------

The testbench allowed a first beat from the tenth ``clk`` edge after ``rst_n`` rises. It now
requires ``s_axis_tready`` low at edges 1 to 11 and high at edge 12, after every release of
``rst_n``. Edge 12 is the two synchronizer edges, the hold of 8 cycles and the registered
``s_axis_tready``. Every release now falls between two ``clk`` edges, so that the testbench and the
synchronizer count the same edges. On netlists with the hold one cycle shorter or longer, the check
failed at once::

    BENCH FAIL at 30.345 ns: s_axis_tready is 1 11 edges after rst_n was released, inside the reset hold
    BENCH FAIL at 31.059 ns: s_axis_tready is 0 12 edges after rst_n was released, where the reset hold has ended

Results
-------

================================  ================  ================
Figure                            Before            After
================================  ================  ================
Runs                              11                12
Simulation time of all runs       14.5 s            18.0 s
All modules                       22 of 30 (73 %)   27 of 30 (90 %)
Control logic                     16 of 20 (80 %)   18 of 20 (90 %)
Mutant check at -j 4 and -j 3     882 s             730 s
================================  ================  ================

The second draw differs from the first in two mutants, which were caught. The first survivor of the
first draw (the issue logic of lane 3 in group 1 of ``u_accum3``) is no longer drawn. It failed
``+test=sensitive`` on the mutated netlist before the check.

Survivors
---------

No port-level test can show the five survivors of the second check.

* ``u_hits.high_q[3]`` stuck at 1 and bit 6 of ``u_dropped.high_q`` stuck at 0 act only in the high
  halves of HITS and DROPPED, past 65,536 hits and past 4,194,304 dropped beats. A hit takes 40
  cycles or more and a dropped beat one cycle, so either needs more simulation time than all the runs
  together may use.
* ``hold_count_q[2]`` inverted is equivalent. Reading the counter with bit 2 inverted, it passes 4,
  1, 6, 3, 0, 5, 2 and 7, so it reaches 7 at the same edge as the true count, ``hold_done_q`` rises
  at the same edge, and the counter is read by nothing else. The proof did not finish in its minute.
* ``'!old_low'`` stuck at 1 in ``state_hit`` gives a test-and-restore hit for state 3 as well as
  state 2. State 3 is never written. The loader writes 0 or 1, a test-and-set writes 2, a
  test-and-restore writes 1 and a clear writes 0, and every word of the pixel map is written by the
  load before any pixel-state operation of the frame.
* The lost reset of ``d_vote`` in ``u_accum1`` acts only in a reset of one edge. ``d_vote`` takes
  ``c_update & c_vote``, and ``c_update`` is reset, so a second reset edge clears ``d_vote``. The
  reset synchronizer holds its output low for two edges after the release, so every partition
  reset lasts two edges or more. ``scan_en`` could cut the reset short, but even then the stray
  ``peak_valid`` reaches only channel 1 of the peak station, which takes its timing from channel 0,
  and the next vote's first slot overwrites the lane peak.

Not checked here: the gate-level runs and coverage with the new run, and the runs at 8 lanes.

Mutants of the walker partition
===============================

The walker's sign-off draws its mutants inside ``keady_ppht_tb.dut.u_walker`` and runs the
top-level testbench against them. Its first check caught 24 of the 30 mutants of the all-modules
draw, below the 85 % asked for, while the control draw passed::

    FAIL  mutants
      all      80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
      control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

Two of the six survivors could be reached from the top's ports::

    3,all,survived,,"rtl/walker/ppht_walker_port.v:110: u_port.load_stays stuck at 1 in
        'if (!rst_n) begin', in the logic of u_port.load_held"
    6,all,survived,,"rtl/common/ppht_angle_table.v:11: u_stepper.u_table.sin_term[0] stuck at 0 ..."

Walker paths case
-----------------

The new case ``walker_paths`` is played as the last case of the ``directed`` run, so the number
of runs stays at twelve. Its one frame holds two lines at threshold 30, minimum length 1 and
maximum gap 3:

* a line at angle 3 (C = 3275, S = 121), 300 rows long from (150,10), drawn with the walk's own
  nearest-pixel rule,
* a line on the bottom row from x = 380 to 511.

S of angle 3 is odd. When the walker's table loses the low bit of S, the walk steps the first
line with S = 120 and the far endpoint of its segment moves from (138,309) to (139,309). The older
cases had no long line whose endpoint falls on such a rounding boundary. The generator searches
the angles with an odd S for one whose walk with the low bit cleared changes the expected output
(``--search walker_paths``), and refuses the case otherwise.

With ``load_held`` stuck high, the port controller writes its last loader beat again in every
free slot. That beat is word 3071 (y = 383, x = 448 to 511), so every test-and-set and every
clear in that word is undone soon after it is made. No case had edge pixels in that word. In
``walker_paths`` the walk of the bottom line un-votes 13 voted pixels of word 3071. The generator
runs the model with the last word kept at its loaded value and refuses the case unless the
output changes.

Both checks were seen to refuse bad frames. At angle 8, whose S is even, and without the bottom
line, the generator stopped with::

    check failed as it should: the walker's S without its low bit leaves the output unchanged

Without the bottom line, the model with a frozen last word gave the same output as the reference
model. The case adds 0.1 s to ``make -f model/model.mk model``, which passes.

In the mutant check, both survivors now fail the ``directed`` run::

    mutant 3 test=directed,seed=2  BENCH FAIL at 45910.557 ns: m_axis beat beyond the 3 the
        model gives: segment (448,383)-(511,383) angle 128 length 64
    mutant 6 test=directed,seed=2  BENCH FAIL at 44299.773 ns: walker_paths output beat 0

Results
-------

================================  ================  ================
Figure                            Before            After
================================  ================  ================
Runs                              12                12
Simulated time of ``directed``    38 us             47 us
Wall time of all runs             17.4 s            16.6 s
All modules                       24 of 30 (80 %)   26 of 30 (87 %)
Control logic                     16 of 20 (80 %)   16 of 20 (80 %)
Time of the mutant check          1042 s            347 s
================================  ================  ================

The wall times are those of the mutant check's own first pass, on a loaded machine. The top's
bench (``signoff/keady_ppht.toml``, lock, design and bench) passes with the new case.

Survivors
---------

Port-level tests cannot show the four remaining survivors of the all-modules draw. To confirm
the conditions below, you can bind a probe to ``ppht_walker_port`` and ``ppht_walker_stepper``
in a scratch build of the bench. In all twelve runs it counted 0 cycles with ``hold_valid`` high,
0 pixel-state requests behind an issued operation and 0 cycles with a loader beat waiting beside a
walker request. In the workload, directed and backpressure runs the same probe counted 1,295 to
4,432 cycles of pixel-state requests and 3,779 to 17,089 cycles of walker requests.

* ``hold_index[1]`` stuck at 1 and the lost ``hold_valid`` term in ``hold_valid`` both act
  only when the hold register is in use. A pixel-state request is held only when it arrives
  the cycle after another operation issued. Pops start at least 4 cycles apart, the return step
  waits for each response before the next request, the load ends before the vote phase, and the
  walk starts only when no pop is in progress. The return step begins only after ``wk_busy``
  falls, several cycles after the walker's last clear has issued.
* ``walk_req_valid`` stuck at 0 in ``issue_load`` acts only when a loader beat waits while the
  walker has a request. The walker runs in the vote phase, after the frame's last word is
  written, and the next frame's first beat is accepted only after the end-of-frame beat has left,
  which needs the walker idle.
* ``error_start[13]`` stuck at 1 is equivalent. ``error_start`` is -B in 14 bits, and B, the
  larger of abs(C) and abs(S), lies between 2317 and 3277, so bit 13 is always 1. Every walk
  loads the constants before the stepper starts. The proof did not finish within its minute.

The control draw still has four survivors in the stepper and the corridor (92, 93, 94 and 111),
which were not studied here because that draw passes.

Not checked here: the gate-level runs and coverage with the new case.

Hold register
-------------

A rerun of ``signoff run signoff/ppht_walker.toml --only mutants -j 4`` still leaves the two
hold register mutants above::

    survivor 17 (all): rtl/walker/ppht_walker_port.v:98: u_port.hold_index[1] stuck at 1 in
        'if (!hold_keep) begin', in the logic of u_port.hold_index
    survivor 29 (all): rtl/walker/ppht_walker_port.v:94: u_port.hold_valid stuck at 0 in
        'hold_valid | !issue_ps', in the logic of u_port.hold_valid

No stimulus at the top's ports reaches the register, for the reasons given above. The walker's
unit testbench drives the partition's own ports, where the specification (section Pixel map) lets
a request follow another operation at once. Its same-word section already sent test-and-sets
in the cycle after a walker clear issued, so that they waited in the register, and it checked each
answer and its latency of 4 cycles. The testbench now counts the requests issued from the register
and fails a section that expects some and sees none.

The ``hold_valid`` term keeps a second request that arrives in the cycle in which the first leaves
the register. Nothing drove that case, so a new section sends 150 pairs of requests in
consecutive cycles, the first in the cycle after a walker read or clear issued, during a walk along
300 rows. Each answer is checked for its hit and for a latency of 4 or 5 cycles, and every target
pixel is probed after the walk::

    walker tb: 618 requests issued from the hold register, 0 of them with the next request arriving
    walker tb: 301 requests issued from the hold register, 150 of them with the next request arriving

With the pairs sent one at a time after the walk instead, the new check failed as it should::

    walker tb: ERROR at cycle 458766: no request arrived as a held request issued

Each mutant was written by hand into a copy of ``rtl/walker``, and the unit testbench failed both::

    mutant 17  walker tb: ERROR at cycle 383579: pixel-state hit 0, expected 1
    mutant 29  walker tb: ERROR at cycle 442027: pixel-state latency 27, expected 5

The specification now says which request spacing the partition serves and why the register stays.
That rule was checked on a cycle model of the controller's issue logic with random walker traffic.
No request was lost or reordered in 134,020 patterns that keep it. Without the term, 21,780 of
them lost a request, and none did while requests stayed at least two cycles apart.

================================  ================  ================
Figure                            Before            After
================================  ================  ================
Unit testbench cycles             439,657           457,836
Requests from the register        619               919
Pairs taken through the register  0                 150
Walker check, all modules         26 of 30 (87 %)   26 of 30 (87 %)
Walker check, control logic       16 of 20 (80 %)   16 of 20 (80 %)
================================  ================  ================

Sign-off's check runs only the top-level testbench, so its figures do not move, and 17 and 29 stay
in its report. The unit testbench would count only as an extra bench in the walker's sign-off
configuration, which was not tried. ``make unit`` passes in both simulators.

Mutants of the accumulator partition
====================================

The accumulator's sign-off draws its mutants inside ``keady_ppht_tb.dut.u_accum0`` and runs the
top-level testbench against them. The check caught 28 of the 30 mutants of the all-modules draw
and left two survivors::

    survivor 10 (all): rtl/accum/ppht_accum_lane.v:266: g_group[2].u_group.g_lane[1].u_lane.b_half
        inverted
    survivor 28 (all): rtl/accum/ppht_accum_peak_select.v:16: g_group[0].u_group.u_peak_tree.g_four
        .u_lower.lower_count[3] stuck at 0 in 'upper_count > lower_count' ...

Peak ties case
--------------

Mutant 28 makes the first select of group 0's peak tree read bit 3 of its lower count as 0. It then
takes angles 4 to 7 over angles 0 to 3 whenever the lower count has bit 3 set and the upper count
lies less than 8 below it or equals it. Only a hit decided at angles 0 to 3 shows this. The older
cases decide such hits only at counts with bit 3 clear (6 in ``sensitive``, 16 in ``malformed``) or
far above the counts at angles 4 to 7 (120 against at most 12 in ``overflow``, 30 against 12 in
``walker_paths``).

The new case ``peak_ties`` has four frames at threshold 8, minimum length 1 and maximum gap 0.
Frame p holds 15 short lines of 8 pixels, one for each two-input select of partition p's peak
trees (three in each group tree and three in the partition tree). The pixels of a line share one
bin at angles on both sides of its select and at no lower angle, and no other bin of the frame
ever holds 8 pixels. Each line therefore hits on its own last vote with a tie of 8, which the
select must give to its lower side. With a set bit of the lower count read as 0, the segment
leaves with the upper side's angle.

The generator follows every vote through the lane peaks, the group and partition trees and the
top's station, and checks that this gives the model's own peaks. It then puts bit 3 of the lower
count stuck at 0 on each of the 60 selects in turn, and refuses the case unless each changes the
expected output. With lines of 7 pixels, whose ties leave bit 3 clear, it stopped with::

    FAIL peak_ties: bit 3 of the lower count stuck at 0 leaves the output unchanged at 60 selects,
        first at partition 0 group 0 select lower

The case is played after ``sensitive`` in the ``sensitive`` run, so the bench keeps its twelve
runs. It adds about 7 s to ``make -f model/model.mk model``, which passes in 21 s.

The mutant bench was built again with the new testbench and cases. Mutant 28 failed the
``sensitive`` run at the first tie of group 0, while the run passed with no mutant on::

    BENCH FAIL at 79442.853 ns: peak_ties output beat 3
        expected segment (485,279)-(485,286) angle 2 length 8 (tdata 00008028f7962fe5)
        got      segment (485,279)-(485,286) angle 7 length 8 (tdata 00008078f7962fe5)

Half-word select
----------------

Mutant 10 is equivalent. ``b_half`` is read only at the edge after it is loaded, since ``b_update``
is ``a_update`` one edge later, and only into ``c_half``. In the mutant, ``c_half`` is therefore the
complement of ``bin[0]`` at every update of that lane (angles 36 to 39 of ``u_accum0``). The
register also toggles on idle cycles, because its hold path takes the inverted value, but it is
never read then. ``c_half`` enters only the byte index ``{c_half, c_slot[1:0]}``, which becomes k
XOR 4. That maps the eight bytes of a word one to one onto themselves, so the count of bin 2w + h
at slot j is kept in byte ``{~h, j}`` of word w and no two counts share a byte. Every read, bypass
and write of a count uses the same byte, and the clear writes whole words of zero. Every frame
starts with the clear, before its first vote, so from then on each count read, each new count and
each lane peak equals the clean design's. Only the SRAM's contents differ, and nothing but the lane
itself reads them.

The check's proof cuts the SRAMs out, so it cannot see this, and its rule for RAMs sets aside an
inverted address bit but not a byte select. To test the argument, a probe bound to ``ppht_accum``
in a scratch build of the mutant bench printed every partition peak with its time. With mutant 10,
the workload, directed and sensitive runs gave the same 2,438, 1,726 and 12,666 peaks as with no
mutant, while mutant 28 changed the workload's peaks.

Results
-------

The rerun of ``signoff run signoff/ppht_accum.toml --only mutants -j 4`` gave::

    PASS  mutants      2 of 2 items passed, 223 s
          note: survivor 10 (all): rtl/accum/ppht_accum_lane.v:266: g_group[2].u_group.g_lane[1]
          .u_lane.b_half inverted

================================  ================  ================
Figure                            Before            After
================================  ================  ================
All modules                       28 of 30 (93 %)   29 of 30 (97 %)
Control logic                     20 of 20 (100 %)  20 of 20 (100 %)
Simulated time of ``sensitive``   74 us             105 us
Wall time of all runs             12.9 s            14.3 s
Time of the mutant check          224 s             223 s
================================  ================  ================

The wall times are those of the mutant check's own first pass. ``make bench`` on the top passes
with the new case, with coverage of 99.9 % of lines and 98.9 % of branches.

Not checked here: the gate-level runs with the new case, the top's own mutant check, and the case
at 8 lanes, for which the generator builds 28 lines instead of 60.

Second draw
===========

After the release runs, sign-off's mutant check was run again at each level with another draw
(``signoff run signoff/NAME.toml --only mutants --seed 1``, each with its own ``--out``), on the
release's RTL and testbench. These runs are no sign-off. The top's all-modules draw failed::

    FAIL  mutants      1 of 2 items passed, 720 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

============  ============================  =================  =======
Level         All modules                   Control logic      Verdict
============  ============================  =================  =======
keady_ppht    22 of 30 (73 %, at least 85)  17 of 20 (85 %)    FAIL
ppht_accum    26 of 30 (87 %)               18 of 20 (90 %)    PASS
ppht_walker   27 of 30 (90 %)               18 of 20 (90 %)    PASS
============  ============================  =================  =======

The three draws left 22 survivors: 12 in the accumulator's RTL and 10 in the walker's and the
top's own RTL. Each was written by hand into a copy of the RTL and run with the unit testbench of
its partition or of the top:

===============================================  ============
Outcome                                          Survivors
===============================================  ============
Fail the release's unit testbenches              10
Fail only a new section of a unit testbench      5
Equivalent in function                           6
Not caught                                       1 (top 21)
===============================================  ============

Sign-off's check runs only the top-level testbench, so none of these kills count there, and the
top's second draw stays at 22 of 30. The top-level testbench sees the accumulators only through
segments and counters. Mutants 14 and 30 of the top's draw, for example, move one lane's bin sum
by 16 and by 2 parts in 4,096 of a bin, which changes a hit only for a pixel that near a bin edge
at that lane's angles. The ``sensitive`` case places its pixels within 1/32 of a bin edge, which
is far coarser. The unit testbench compares every memory word and every peak, and fails both.

Accumulator survivors
---------------------

Each mutant was written by hand into a copy of ``rtl/accum``, and the accumulator's unit
testbench was run on it at 16 lanes with Verilator. ``run.sh`` takes the copy through
``ACCUM_RTL`` and a build folder through ``BUILD_DIR``, so you can repeat every run below. The
change was limited to the drawn partition and lane by the lane's ``LANE`` parameter and its
``acc_id`` input, which is fixed from the first edge. Mutant 12 was written at the lane's
``test_enable`` connection, which drives only the SE pin of that lane's gate. The 8-lane build
has no lane groups 2 and 3, so no mutant was run at 8 lanes.

===  =============  ====================  ==================================  ======================
No.  Draw           Instance              Change                              Outcome
===  =============  ====================  ==================================  ======================
7    top, all       ``u_accum0`` group 2  ``u_y_booth`` negative[2], the      equivalent
                                          -0 term stuck at 1
12   top, all       ``u_accum1`` lane 11  ``test_enable`` inverted at SE      existing unit test
14   top, all       ``u_accum0`` lane 12  ``u_csa_4`` sum reads               existing unit test
                                          ``sum_3b[4]`` as 0
28   top, all       ``u_accum1`` lane 15  ``d_count[0]`` inverted in the      existing unit test
                                          peak compare
29   top, all       ``u_accum2`` lane 13  ``stepped_count[5]`` stuck at 0     existing unit test
30   top, all       ``u_accum2`` lane 4   bit 1 of ``rows[7]`` set            existing unit test
1    accum, all     ``u_accum0`` lane 12  ``write_word[5]`` stuck at 0 on     existing unit test
                                          the bypass
13   accum, all     ``u_accum0`` lane 14  ``c_clear`` inverted in             existing unit test
                                          ``lane_active``
25   accum, all     ``u_accum0`` lane 13  ``peak_count[7]`` stuck at 0        new unit test
31   accum, all     ``u_accum0`` lane 13  ``lane_busy`` held at 1             existing unit test
102  accum, ctrl    ``u_accum0`` lane 3   ``lookup_load`` held at 1           equivalent
110  accum, ctrl    ``u_accum0`` lane 12  ``start_update`` ignores            existing unit test
                                          ``start_op[1]``
===  =============  ====================  ==================================  ======================

Lane n is lane n mod 4 of group n / 4. The testbench of release 1.0 failed on nine of the
mutants, at these first lines::

    mutant 1    ERROR edge 22187: partition 0 channel 0 peak 37 at angle 49, expected 38 at angle 48
    mutant 12   ERROR idle: 100 gated clock pulses in 100 idle cycles
    mutant 13   ERROR idle: 100 gated clock pulses in 100 idle cycles
    mutant 14   ERROR spacing minimum: bank 12 word 130 holds 0709040503040303, expected 0709050503040303
    mutant 28   ERROR edge 1379: partition 1 channel 0 peak 4 at angle 127, expected 4 at angle 124
    mutant 29   ERROR edge 14747: partition 2 channel 0 peak 20 at angle 178, expected 41 at angle 180
    mutant 30   ERROR spacing minimum: bank 36 word 59 holds 0001020002020304, expected 0101020002020304
    mutant 31   ERROR idle: 100 gated clock pulses in 100 idle cycles
    mutant 110  ERROR edge 27: partition 0 channel 0 valid 1, expected 0

Mutants 14 and 30 move the bin sum by 16 and by 2 parts in 4,096 of a bin, so only a pixel that
near a bin edge shows them. The unit testbench sends 9,500 random votes and un-votes and compares
every memory word after each section, which is enough. Mutant 110 starts a vote walk in that lane with
every clear, and the lane returns a peak where none is due. Mutants 12, 13 and 31 keep one lane's
clock running. The outputs do not change in functional mode, but the testbench counts gated clock
pulses over 100 idle cycles. Mutant 12 also closes that lane's gate in shift whenever the lane is
idle.

Tied lane peaks
~~~~~~~~~~~~~~~

Mutant 25 reads bit 7 of the lane peak of lane 13 in ``u_accum0`` (angles 52 to 55) as 0. It
shows only when that lane holds the partition's peak at a count of 128 or more. The testbench
reached such counts only by voting one pixel 300 times, where every angle ties and lane 0 takes
the peak.

The new section ``tied lane peaks`` takes two adjacent angles a and a + 1 of every lane in the
stack, slots 0 and 1, 1 and 2, and so on in turn. Along the line through (256,192) whose normal
lies halfway between them, it finds a pixel that shares a bin with (256,192) at those two angles
and at no other angle of the partition. After a clear, it votes the two pixels in turn 132 times.
After every second vote both angles hold the same count k and every other angle of the partition
holds k / 2 at the bins of that vote, so the peak must be k at angle a. The counts run up to 132.
The section fails when no pixel is found for a lane or when any of a pair's 66 ties is not the
model's peak::

    tied lane peaks, 132 votes per pixel pair
      tied lane peaks: 16384 memory words compared, 0 differ
      64 pixel pairs, 4224 tied peaks decided

At 8 lanes it takes 32 pairs. With the search changed to accept any pixel that shares a bin at
either angle, the section failed as it should::

    ERROR tied peaks: pixel (256,132) decides 0 of 66 ties at angles 0 and 1

Mutant 25 failed the section once the tie passed 127::

    ERROR edge 126709: partition 0 channel 0 peak 64 at angle 0, expected 128 at angle 53

The section also fails mutants 1, 28 and 29 on its own, for example::

    mutant 28   ERROR edge 149389: partition 1 channel 0 peak 2 at angle 125, expected 2 at angle 124

With the new testbench, all ten mutants above fail and mutants 7 and 102 pass.

Equivalent mutants in the accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 7 marks the Booth digit -0 (window 111) of digit 2 negative in the y encoder of group 2
in ``u_accum0``. For that window ``one`` and ``two`` are 0, so the multiple is 0. The clean row
adds 2^13 at the digit's weight through its inverted sign bit. The mutant's row is 14 ones and
adds 2^13 - 1, and its negation bit adds 1 at the same weight in the next row. The rows therefore
sum to the same value for every pixel. The adder tree takes every sum modulo 2^21, and the bits
it does not keep (bits 0 and 1 of the last carry, bits 0 to 6 and 8 of the late carry) stay zero
whatever the negation bits are. To test the argument, the bin sweep was run with digit 2 changed
this way in both encoders. It passed on all 50,331,648 points (256 angles, x 0 to 511, y 0 to
383), which are all the inputs the bin unit takes. The check's proof gave no verdict.

Mutant 102 makes lane 3 of ``u_accum0`` load its angle constants at every lane clock edge. The
clean lane loads them in reset, at odd steps (the next slot's constants) and at the last start
(slot 0's constants, held while idle). At even steps ``lookup_slot`` is 0, so the extra loads
write slot 0's constants. While the lane is idle the register holds them already. Inside a walk
(steps 2 and 4) the extra load is overwritten at the next edge, at an odd step. The bin unit
loads only at a slot start, which falls on an even step or at ``start_update``. A
``start_update`` at an odd step needs a launch 1, 3 or 5 edges after the previous one, and the
specification (section Launch spacing) puts every launch on an even edge at least 8 edges after
the one before at 16 lanes. The check's proof found a difference in frame 5, since it does not
know that rule.

Results for the accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ================  ================
Figure (16 lanes, seed 1)         Before            After
================================  ================  ================
Votes                             7,124             15,592
Clears                            7                 71
Peaks checked                     49,854            109,137
Station samples                   460,184           797,296
Wall time (Verilator)             1.9 s             3.8 s
Survivors failing the bench       9 of 12           10 of 12
================================  ================  ================

At 8 lanes the votes go from 7,094 to 11,307 and the peaks checked from 49,651 to 79,142. The
accumulator's unit testbench passes in both simulators at 16 and 8 lanes, and so does every
other bench of ``make unit``.

Not checked here: sign-off's check runs only the top-level testbench, so these kills do not
count there, and the top's draw with seed 1 still fails. The check was not run again. The
mutants were run with Verilator at 16 lanes only, except mutant 25, which also failed in the
four-state simulator. Neither the gate-level runs nor coverage were run with the new section.

Walker and top survivors
------------------------

Each mutant was written by hand into a copy of the RTL. A walker mutant was run with the
walker's unit testbench, which takes the copy through ``WALKER_RTL_DIR``. A top mutant was run
with the top's unit testbench in a copy of the tree, because that script reads the RTL of the
tree it sits in. Mutants of shared modules were put into a renamed copy of the module that
only the drawn instance uses (``u_overflow`` for 90, ``u_request_sync`` for 21).

==========  ==============================================================  =====================================
Mutant      Change                                                          Outcome
==========  ==============================================================  =====================================
top 6       ``unvote_count[1]`` stuck at 1 in ``clear_load_total``          equivalent, timing only
top 21      ``rst_n`` stuck at 1 for ``stage1`` of ``u_request_sync``       not caught, see below
top 90      ``u_overflow.low_full_q`` stuck at 0                            caught, new top frame
top 92      ``~vote_ready`` stuck at 1 in ``launch_unvote``                 equivalent
top 103     ``position_step[1]`` stuck at 0 in ``next_step``                caught, new walker section
walker 11   ``pending_next[2]`` stuck at 1 on the hold path of              caught, new walker section
            ``check_pending``
walker 13   ``!issue_load`` inverted in ``load_stays``                      caught, new walker section
walker 17   ``!ps_op`` stuck at 1 in ``op_set``                             caught, existing walker test
walker 97   ``start_table`` inverted as the condition of ``min_length_q``   equivalent
walker 109  ``!op_read`` stuck at 1 in ``write_load_rmw``                   equivalent
==========  ==============================================================  =====================================

The walker's unit testbench already failed mutant 17. A test-and-restore of a pending pixel
then sets the pixel to voted and answers a hit. The section ``pixel state ops`` does exactly
that, in both simulators::

    walker tb: ERROR at cycle 6931: pixel-state hit 1, expected 0

Rounding ties
~~~~~~~~~~~~~

With bit 1 of ``position_step`` read as 0 on its increment, a negative step count never
climbs past -2. From -1 it goes to -2 and then alternates between -3 and -2. The clear pass
starts at the minus end, so it keeps the backward rounding after it passes k = 0. That
rounding takes a tie toward n0, where the walker's rule rounds half up on abs(k). The two
differ only at a tie step, which exists at 16 angles, first at k = 71 (angles 25, 103, 153
and 231). The older walks did not expose it.

The new section ``rounding ties`` walks lines at those four angles through the tie at k = 71,
on the plus side, ending on it, and on the minus side. At each tie step the corridor pixels
and one pixel beyond each side are set. The mutant cleared the wrong pixels there and moved
the segment end::

    walker tb: ERROR at cycle 463533: pixel (276, 221) is 1, expected 0
    walker tb: ERROR at cycle 467567: walk 146: segment (305,135)-(278,221) a25 l87, expected
        (305,135)-(277,221) a25 l87

Right border
~~~~~~~~~~~~

Mutant 11 sets bit 2 of ``check_pending`` in every cycle in which no new step is evaluated.
When the clears of a step cannot all issue in the cycle after its evaluation, the corridor
then also clears the step's third pixel. Inside the image that pixel is empty, or it would be
cleared anyway. Outside the image the step holds no window slot for it, so the clear goes to
the word of window slot 0 at that pixel's index. On a major y line at x = 511 the third pixel
is x = 512, which is index 0 of the line's own word, so the mutant clears (448, y).

The older walk along x = 511 had one pixel per step and nothing at x = 448. The new section
``right border`` puts pixels at x = 510 and 511 on rows 100 to 160, so that each step has two
clears, and voted or pending pixels at x = 448. It probes every pixel at x = 448 after the
walk::

    walker tb: ERROR at cycle 562083: walk 157: 132 un-votes, expected 91
    walker tb: ERROR at cycle 563313: pixel (448, 100) is 0, expected 2

Loads beside requests
~~~~~~~~~~~~~~~~~~~~~

With ``!issue_load`` inverted, a loader beat that cannot issue in the cycle it arrives is
dropped, and a beat that does issue is held and written again. Loader beats alone always find
the slot free, so the older sections only saw slower loads. The port serves loader writes and
pixel-state requests in any mix (specification, section Pixel map). The new section
``load with requests`` loads 300 changed words and sends 100 pixel-state requests, each in the
cycle in which a loader beat is taken, so that the request takes the slot and the beat waits.
The targets lie in words that the load leaves alone. Afterwards every changed pixel and every
target is probed. The testbench counts the beats that waited and fails the section if there
were none::

    walker tb: 99 loader beats waited behind a pixel-state request

With the injection removed from the command file, the check failed as it should::

    walker tb: ERROR at cycle 535092: no loader beat waited behind a pixel-state request

The mutant lost the beats that waited::

    walker tb: ERROR at cycle 574572: pixel (252, 101) is 0, expected 2

Counter carry
~~~~~~~~~~~~~

Mutant 90 keeps the upper half of OVERFLOW at 0. The top's unit testbench now ends with a
fifth frame whose rows 0 to 149 are all edge pixels. That gives 76,800 edgels, of which 68,608
overflow the pool, so EDGELS and OVERFLOW both carry into their upper halves. The first 8,192
edgels are those of the dense frame, and the vote phase matches it (163 votes, 12 segments).
The reference model's broadcast list includes the new frame. The mutant failed the new
frame::

    ERROR register 024 reads 3072 (0x00000c00), expected 68608 (0x00010c00)

Equivalent mutants in the walker and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutant 6 changes only when clears issue. With bit 1 of the queue count read as 1, the
  credit counts at least two queued un-votes and never exceeds the true one, so the queue of
  four cannot overfill, and a clear still issues whenever none is in flight and the queue
  holds at most three. Clears keep corridor order, so the un-votes leave in the same order.
  Each corridor pixel belongs to one step only, so a word read for a later step holds the same
  values of that step's pixels whether an earlier clear reached the word first or not. The
  segment comes from the first pass. The specification fixes only the order of the walker's
  un-votes, not its timing (section Walker). In the unit testbench the mutant gave the same
  segments, un-votes and probes in 542,734 cycles instead of 534,805.
* Mutant 92 lets an un-vote launch beside a ready vote, which would drop the un-vote. That
  needs a valid pop slot and a queued un-vote at once. Un-votes enter the dispatcher's queue
  only in ``M_WALK`` (from the walker) and ``M_RETURN``. The mode leaves ``M_HIT`` only with
  both slots empty, pops start only in ``M_VOTE`` and in the cycle that leaves
  ``M_RESUME``, and ``M_RETURN`` ends only with the queue empty. A probe bound in a copy of
  the top's unit testbench counted::

      probe: 348 launch edges with a ready vote, 780 cycles with queued un-votes, 0 with both

* Mutant 97 loads ``min_length_q`` from ``cfg_min_length`` in every cycle but the one that
  starts the walk. The register is read only in state ``DECIDE``, where it then holds the
  input of the ``LENGTH`` cycle. The walker's ``cfg_*`` are static inputs (specification,
  section Partitions). At the top they come from the MIN_LENGTH shadow, which loads only at
  the first beat of a frame, and the block accepts a first beat only when it is idle, after the
  walker has finished. The value is therefore the same in both states.
* Mutant 109 also loads the write register after a walker read. A read changes no pixel, so the
  word written back is the word read, and the read took any pending write through the
  forwarding path. The write uses a cycle without a read, as a clear's write does, and every
  write still reaches the SRAM before the next one is loaded, since operations issue at least
  two cycles apart. Forwarding from a read's write-back returns the word the SRAM holds. A
  probe bound in the mutant compared each such write with the SRAM's word::

      probe: 29305 writes after walker reads, 0 changed their word

  The unit testbench ran the same 534,805 cycles with and without the mutant.

Request synchronizer reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 21 leaves ``stage1`` of the register file's request synchronizer without its reset.
After a ``clk`` reset the request then reaches the register file one edge earlier if the
request level was high in the last reset cycle. That level is still high only when the
``reg_clk`` half has not yet dropped the held request, which happens for ``rst_n`` pulses
shorter than about 10 ns with a request in flight. A scratch testbench with stand-in
partitions sent a write of THRESHOLD = 5, pulsed ``rst_n`` at 32 points after the request level
rose, and read THRESHOLD back:

=============  =================================  =================================
Pulse width    Write kept, clean RTL              Write kept, mutant 21
=============  =================================  =================================
0.3 ns         32 of 32                           32 of 32
2.3 ns         32 of 32                           32 of 32
4.3 ns         24 of 32                           27 of 32
6.3 ns         11 of 32                           16 of 32
8.3 ns         3 of 32                            6 of 32
10.3 ns        0 of 32                            0 of 32
12.3 ns        0 of 32                            0 of 32
=============  =================================  =================================

The mutant differs only by widening the window in which the write survives. The clean RTL
already keeps the write for most short pulses, although the Keady-PPHT interface (section
Resets) said that a reset pulse of any length takes full effect and that a request in flight
is dropped. The ``reg_clk`` half clears its captured request only through ``u_reset_sync``,
a two-stage synchronizer of the ``clk`` domain's reset with no reset of its own, so it can miss
a pulse shorter than about two ``reg_clk`` periods. That section now asks for ``rst_n`` low for
at least four ``reg_clk`` periods (16 ns) and says that after a shorter pulse a captured request
may be performed once after the reset, without ``reg_ack``. The design was not changed. A test
that passes the clean RTL and fails the mutant would have to pick one of the 11 points where
they differ, so none was written, and mutant 21 stays uncaught.

Results for the walker and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
Walker unit testbench cycles (seed 1)  457,836               534,805
Walker unit testbench walks, probes    144, 21,443           157, 23,237
Top unit testbench frames              4                     5
Top unit testbench broadcasts          366                   693
Top unit testbench wall time           38 s                  45 s
Survivors caught by a unit testbench   1 of 10               5 of 10
Survivors shown equivalent             0 of 10               4 of 10
=====================================  ====================  ====================

Sign-off's check runs only the top-level testbench, so its figures do not move, and all ten
mutants stay in its reports. ``make unit`` passes, the walker's unit testbench in both
simulators, and the top's unit testbench also passes with ``--standins`` and still fails with
``--broken``.

Not checked here: sign-off's mutant check with the new unit sections as extra benches, the
gate-level runs, the register port's reset behaviour for short pulses in the top-level
testbench, and the new walker sections with other seeds.
