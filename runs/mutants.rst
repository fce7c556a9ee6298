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
