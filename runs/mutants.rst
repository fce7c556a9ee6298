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
