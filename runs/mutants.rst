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
