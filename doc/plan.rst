Keady-PPHT specification
========================

Keady-PPHT finds straight line segments in a 512 x 384 binary edge map with the
progressive probabilistic Hough transform. The edge detector streams each frame in over
a 64-bit AXI4-Stream port. The block stores the frame in a pixel map, draws its edge
pixels (edgels) in random order and votes each one into a histogram of 256 angles by
512 distance (rho) bins. When a vote lifts a bin to the threshold, the block walks the
image along that line and clears what it walked. If the segment is long enough, it
leaves on a second 64-bit AXI4-Stream port and its votes are taken back out of the
histogram. Each frame ends with an end-of-frame beat.

The block runs at 1.4 GHz (714 ps) in ASAP7, the specification's longest period, and from
release 1.3 it is built and signed off as a 1.5 GHz grade (666 ps). Its ports, beat formats and
registers are specified in interface.rst, and the findings of the plan review are kept in
design_review.rst.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, planned
     - First synthesis
     - Routed
     - Macros
   * - Top
     - ``keady_ppht``
     - 1
     - 22,000
     - 8,880
     - 10,645
     - 2 x ``fakeram7_2048x39`` (edgel pool)
   * - Accumulator partition
     - ``ppht_accum``
     - ``u_accum0`` to ``u_accum3``
     - 62,000 each
     - 28,409 each
     - 34,126 each
     - 16 x ``fakeram_256x64`` each
   * - Walker partition
     - ``ppht_walker``
     - ``u_walker``
     - 20,000
     - 8,467
     - 11,177
     - 12 x ``fakeram_256x128`` (pixel map)

The design holds 78 macros. It was planned at about 290,000 cells, and the first
synthesis gave 4 x 28,409 + 8,467 + 8,880 = 130,983 standard cells at 16 lanes
(``runs/first_synthesis.rst``). The routed counts are those of the clean build in the
run table (``runs/runs.rst``, first routing) and include the clock trees, hold buffers
and port buffers but not taps and fillers. That is 158,326 standard cells for the whole
design. Later RTL changes moved the synthesized counts a little, to 27,895 for the
accumulator, 8,505 for the walker and 9,019 for the top's own logic. The outline was
derived again from the synthesized cell area, as described under Floorplan.

The top contains the loader, the edgel pool, the dispatcher, the threshold test, the
registers with their clock-domain crossing, and the output queue. The four accumulator
partitions hold the histogram and are placed from one master. The walker partition
holds the pixel map, its port controller and the corridor walker.

The number of lanes in each accumulator partition is the parameter ``LANES`` of
``ppht_accum``, with its default set in that module because the top instantiates the
partitions without overrides. At 8 lanes the accumulator synthesized to 15,705 cells.
Both sizes fall well short of the estimate of 62,000, and 16 lanes is the nearer, so
``LANES`` stays at its default of 16. Both values must work. Figures
below are for 16 lanes, with the 8-lane figure in parentheses where it differs.

Frame phases
------------

A frame passes through four phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - Starts at
     - Ends when
   * - Load
     - the accepted first beat (``s_axis_tuser``)
     - the last pixel-map word is written and the pool is complete
   * - Vote
     - edge V, the first launch edge after the load
     - a hit is decided, or the frame ends
   * - Walk
     - the walk's start at edge W (section Hits)
     - voting resumes at edge R
   * - Finish
     - the frame-end condition
     - the end-of-frame beat has been accepted on ``m_axis``

A phase bit toggles on every ``clk`` edge from the end of reset. The edges at which it
holds its launch value are called even edges. Broadcasts and pop starts fall only on
even edges, and V and R are even edges. In the rules below edges are numbered from V,
so even edges carry even numbers. Results do not depend on where V falls in absolute
time, which is left to the RTL.

Loading
~~~~~~~

The loader takes 3,072 beats of 64 pixels, eight beats to a row. It writes each beat as
one 128-bit pixel-map word, with each edge pixel set to pending and the others set to
empty. It appends the coordinates of each edgel to the pool in raster order (x
ascending within a beat, beats in order). ``s_axis_tready`` may drop while the loader
compacts a beat with many edgels, and the loading rate is not specified.

At the accepted first beat the top copies THRESHOLD, MIN_LENGTH, MAX_GAP and SEED into
shadow registers, clears the frame counters and loads the LFSR. The running frame uses
only the shadow copies, so a register write takes effect from the next frame. This
keeps the results independent of the clock cycle at which a write crosses into the
``clk`` domain.

The dispatcher broadcasts one clear at the first even edge from the first beat on that
the launch spacing rule allows. Each lane then writes zero to all its words. The clear
ends long before V because the load takes at least 3,072 cycles.

Vote phase
~~~~~~~~~~

The pop pipeline is specified cycle by cycle, so that the reference model
(``model/ppht_model.py``) gives the same segments and counters as the RTL. The model
keeps a current and a next value for each register, in the manner of the firmware
emulators described in section V of "Emulation of a prototype FPGA track finder for the
CMS Phase-2 upgrade with the CIDAF emulation framework".

.. list-table::
   :header-rows: 1

   * - Constant
     - 16 lanes
     - 8 lanes
     - Meaning
   * - SPACING
     - 8
     - 16
     - least distance in cycles between two broadcasts
   * - T_POP
     - 12
     - 12
     - from a pop's start to the earliest launch of its edgel
   * - DEC
     - 21
     - 29
     - from a launch to its registered threshold decision
   * - Pop interval
     - 4
     - 4
     - least distance between two pop starts

The LFSR is a 32-bit Galois register that shifts right, ``lfsr = (lfsr >> 1) ^
(lfsr[0] ? 32'h80200003 : 0)``. It is loaded from the SEED shadow at the first beat, and
a seed of 0 loads 1. It steps once for each pop, at the pop's start edge, and the pop
uses ``r = lfsr[31:16]`` of the new value.

At each even edge t the dispatcher takes these steps in order:

#. Completion. The pop that started at t - T_POP completes. If its pixel was pending,
   its edgel is a ready vote from t on. Otherwise the pop was a skip.
#. Launch. If an update is ready and no broadcast launched after t - SPACING, the launch
   register loads one. Ready votes go first, in the order in which they became ready,
   then un-votes in queue order. An edgel may launch at the edge at which it becomes
   ready.
#. Walk start and resume, as described under Hits.
#. Pop. A pop starts at t when all of these hold:

   - the pool count N is above zero,
   - no hit is being handled,
   - no pop started after t - 4,
   - fewer than two edgels are in flight, counting the pops in progress (started before
     t and not complete) and the ready votes that did not launch in step 2.

A pop at t steps the LFSR and computes ``idx = (r * N) >> 16``. It takes the entry at
idx, moves the entry at N - 1 into slot idx and sets N to N - 1 from t on. It then sends
a test-and-set of the edgel's pixel to the port controller. A pending pixel becomes
voted and the edgel becomes ready at t + T_POP. A pixel in any other state makes the
pop a skip.

For a vote launched at L the top registers the threshold decision at L + DEC, which is
an odd edge. The vote hits when its largest count is at least THRESHOLD. Decisions
arrive in launch order.

When all popped pixels are pending, the rules settle into one vote each SPACING
cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - 16 lanes
     - 8 lanes
   * - 0
     - pop 1 starts
     - pop 1 starts
   * - 4
     - pop 2 starts
     - pop 2 starts
   * - 12
     - vote 1 launches, pop 3 starts
     - vote 1 launches, pop 3 starts
   * - 16
     - vote 2 ready
     - vote 2 ready
   * - 20
     - vote 2 launches, pop 4 starts
     -
   * - 28
     - vote 3 launches, pop 5 starts
     - vote 2 launches, pop 4 starts

From then on pop n + 2 starts at the edge at which vote n launches.

With SEED = 1 and N = 100 at the first pop, the first four pops take these entries.

.. list-table::
   :header-rows: 1

   * - Pop
     - LFSR
     - r
     - N
     - idx
   * - 1
     - 0x80200003
     - 0x8020
     - 100
     - 50
   * - 2
     - 0xC0300002
     - 0xC030
     - 99
     - 74
   * - 3
     - 0x60180001
     - 0x6018
     - 98
     - 36
   * - 4
     - 0xB02C0003
     - 0xB02C
     - 97
     - 66

Hits
~~~~

Let the hitting vote launch at L\ :sub:`h`, so that its decision is registered at
D = L\ :sub:`h` + DEC. A hit is taken only while no other hit is being handled.

#. From D on the hit is being handled and no pop starts.
#. Pops in progress complete. Those that mark their pixel become ready votes and launch
   by the normal rule, so edgels that were already popped and marked still vote.
#. Each vote launched after L\ :sub:`h` goes on the discard list in launch order,
   whether it launched before or after D. Its decision is ignored whenever it arrives,
   also after R.
#. The walk starts at W, the first even edge after D at which no pop is in progress and
   no vote is ready once step 2 of that edge has run. The walker receives the hitting
   vote's pixel and the peak's angle. Because W follows the last discarded launch, an
   un-vote always reaches the broadcast after the vote it cancels.
#. Un-votes from the walk join the un-vote queue and launch by the launch rule. A
   segment joins the output queue.
#. The return step runs once the walker is idle (``wk_busy`` low). For each edgel on the
   discard list, in order, the dispatcher sends a test-and-restore. If the pixel is still
   voted, it becomes pending, an un-vote for the edgel joins the queue and the edgel is
   appended to the pool at index N. If the walk cleared the pixel, the edgel is dropped
   from the list. The return step ends when its last append is done and the un-vote
   queue is empty.
#. Voting resumes at R, the first even edge at or after both the end of the return step
   and the last launch + SPACING. The hit is no longer handled from R on, and the pop
   rules apply again as from V.

In the steady state at 16 lanes four votes launch after the hitting vote (at
L\ :sub:`h` + 8, 16, 24 and 32) and the walk starts at L\ :sub:`h` + 32. At 8 lanes
three launch (at L\ :sub:`h` + 16, 32 and 48) and the walk starts at L\ :sub:`h` + 48.

The return step is needed because a discarded edgel would otherwise stay voted and out
of the pool. With a threshold of 40, a line with 40 edgels of which 39 have voted would
lose its last vote to the discard list and never be walked.

Frame end
~~~~~~~~~

The frame ends at the first edge at which all of these hold:

- the pool is empty (N = 0),
- no pop is in progress and no update is ready,
- no launched vote is waiting for its decision, discarded votes included,
- the walker is idle, the un-vote queue is empty and the return step is done,
- no hit is being handled (the frame ends at R or later).

The top then queues the end-of-frame beat behind the frame's segments, and the frame
counters hold their values from that edge. The next frame's first beat is accepted only
after the end-of-frame beat has left on ``m_axis``. Waiting for all decisions is what
keeps the last hit of a frame in that frame. A frame of ten edgels on one run would
otherwise end with the pool empty before the tenth vote's hit arrives, and its only
segment would be lost.

Pixel map
---------

Each pixel has a 2-bit state.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Written by
   * - 0
     - empty
     - the loader, and the walker's clears
   * - 1
     - pending
     - the loader, and test-and-restore
   * - 2
     - voted
     - test-and-set
   * - 3
     - not used
     - nothing

Code 3 is not written by anything, so it does not occur. Wherever a state is read,
code 3 is taken as empty.

The map is 12 ``fakeram_256x128`` SRAMs, 3,072 words of 128 bits, which is one word per
beat. Pixel (x, y) is in word ``w = 8 * y + x[8:6]``, in SRAM ``w[11:8]`` at address
``w[7:0]``, at bits ``[2i+1:2i]`` with ``i = x[5:0]``.

The SRAMs have no write mask, so each state change is a read-modify-write of a whole
word. One port controller in ``ppht_walker`` serves the loader's word writes, the
dispatcher's test-and-set and test-and-restore, and the walker's reads and clears. It
performs them one at a time in the order it accepts them. A read of a word whose write
is still pending takes the pending word, so that no update is lost to a stale read.
When nothing else uses the controller, a test-and-set answers with a fixed latency,
which T_POP includes. The frame rules keep the sources apart in time (the loader runs
only in the load phase, the walk starts after the last pop has completed, and the
return step follows the walk), so the forwarding matters at the hand-over between them.

A test-and-set or test-and-restore that arrives in the cycle after another operation
issued waits in the controller's hold register and answers one cycle late. A second
request in the next cycle takes the register as the first leaves it and answers two
cycles late. The partition therefore serves requests at least two cycles apart, and two
in consecutive cycles when no request arrived in the two cycles before them. The top
never uses the register, because pops start at least 4 cycles apart, the return step
waits for each answer and the frame rules keep the loader and the walker away from the
pops. The register stays so that the partition does not rely on that spacing, and the
walker's unit testbench drives both cases.

Edgel pool
----------

The pool is two ``fakeram7_2048x39`` SRAMs, 4,096 words of two 18-bit entries
(``{y[8:0], x[8:0]}``), which gives 8,192 entries. Entry e is in word ``e >> 1``, half
``e[0]``, and the RTL chooses how the words map onto the two banks. 8,192 entries cover
an edge density of 4.2 % of the 196,608 pixels. Entries are appended by the loader and
by the return step, and removed by pops. Pops are stopped during a load and from a hit
until R, so an append and a removal cannot meet.

Accumulator
-----------

Angles are ``a * pi / 256`` for a = 0 to 255. Partition p (its ``acc_id``) holds angles
64p to 64p + 63. Lane l holds the 64 / LANES angles from ``64p + (64 / LANES) * l``, and
j numbers the angles within a lane. The partition index enters as ``acc_id_in`` and
leaves incremented as ``acc_id_out``, so one master serves all four places and only
``u_accum0`` has its index tied at the top.

Rho bins
~~~~~~~~

Rho is taken about the image centre (x - 256, y - 192), so it lies within 320 pixels.
512 bins of 1.25 pixels cover that range. Each lane uses the constants
``C = round(0.8 * cos(a) * 4096)`` and ``S = round(0.8 * sin(a) * 4096)`` from
``ppht_angle_table`` and computes the bin as

``bin = 256 + ((C * (x - 256) + S * (y - 192)) >>> 12)``

with an arithmetic shift, which rounds toward minus infinity. The image corners give
the extremes of the sum, from -1,048,576 (-2^20) to 1,046,656, so it fits 21 bits
signed and the bin lies in 0 to 511. The floor is required. Two corners show why.

.. list-table::
   :header-rows: 1

   * - Pixel
     - Angles
     - Sum
     - Sum / 4096
     - Bin with floor
     - Bin with rounding
   * - (0, 0)
     - 51 to 53
     - -1,048,576
     - -256.0
     - 0
     - 0
   * - (0, 383)
     - 203 to 205
     - 1,046,592 to 1,046,656
     - 255.52 to 255.53
     - 511
     - 512, which wraps to 0

At (0, 0) the floor lands on bin 0 with no margin, so any change to the constants or
the expression can push it out of range. The RTL and the model use this expression
unchanged. Each address is computed ahead of the histogram update, as in the pipelined
design of section III (Hough transform track finder) of "Emulation of a prototype FPGA
track finder for the CMS Phase-2 upgrade with the CIDAF emulation framework".

Memory layout
~~~~~~~~~~~~~

A lane owns one ``fakeram_256x64`` at 16 lanes (two at 8 lanes, angles j = 0 to 3 in
SRAM 0 and 4 to 7 in SRAM 1). Four angles of 512 bins at 8 bits are 16,384 bits, which
is one 256 x 64 SRAM. A word holds bins 2w and 2w + 1 for four angles. The word address
is ``bin[8:1]`` and the byte is ``k = {bin[0], angle[1:0]}`` at bits ``[8k+7:8k]``,
where ``angle[1:0]`` is j modulo 4.

Counts are 8 bits. A vote writes ``min(count + 1, 255)`` and an un-vote
``max(count - 1, 0)``. Once a bin has saturated, a later un-vote leaves it below its
true count, and the model does the same.

Read-modify-write schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane does one read-modify-write every two cycles on its single-port SRAM. For a
broadcast launched at L, slot j (one per angle, in increasing j) runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - Partition input register
     - L + 1
   * - Lane-group input register
     - L + 2
   * - Bin address of the first angle
     - L + 3 to L + 4
   * - SRAM read of slot j
     - L + 5 + 2j
   * - Read data register
     - L + 6 + 2j
   * - Write data register (byte select, bypass, saturating add, merge)
     - L + 7 + 2j
   * - SRAM write
     - L + 8 + 2j

The path from the read data register to the write data register gets one cycle. Reads
fall on odd edges and writes on even edges. The read of slot j + 1 comes one edge before
the write of slot j, so when both address the same word the modify step takes the word
from the write data register instead of the read data (the bypass). Adjacent angles
often share a word, so the bypass acts on most votes. The last slot of a broadcast and
the first slot of a broadcast launched SPACING later meet in the same way and use the
same bypass. Older writes have reached the SRAM before the read. At 8 lanes the bypass
also compares the SRAM, because slots 3 and 4 are in different SRAMs.

The clear (op 2) writes zero to all 256 words of each lane SRAM, one word per cycle,
at L + 8 to L + 263, from the write data register at L + 7 to L + 262. By then the last
write of a broadcast launched SPACING earlier is done. The clear returns no peak. The
next broadcast must launch at L + 260 or later, the first launch edge at which its first
read (at L + 5 of its own) follows the clear's last write. A vote launched sooner is
lost or miscounted: while a write is pending, the lane's SRAM takes the write's address,
so a read presented with it returns the old word. The top leaves far more, because a
load takes at least 3,072 cycles.

Launch spacing
~~~~~~~~~~~~~~

Every broadcast (vote, un-vote or clear) launches on an even edge, at least SPACING
cycles after the one before it. A lane then reads only on odd edges and writes only on
even edges, relative to V. SPACING is the read slots of one broadcast, two cycles for
each of the lane's 4 (8) angles. Either half of the rule alone is not enough. A vote
launched at 0 reads at 5, 7, 9 and 11 and writes last at 14. A launch at 9 would read
first at 14, on the same edge as that write. A launch at 6 would read at 11, on the
same edge as a read.

Peak
~~~~

For each vote the lane keeps the largest new count over its angles and that angle, with
the lowest angle winning a tie. The partition's peak tree and output register do the
same over its lanes. The top's peak station takes the largest of the four partition
peaks, again lowest angle first, which on a tie is the lowest partition. Un-votes and
clears return no peak (``pk_out_valid`` low).

Walker
------

The walker starts at the voting pixel along the peak's angle a. With C and S from the
same table, the line runs in direction (-S, C). The major axis is x if ``abs(S) >=
abs(C)`` and y otherwise. Let B be the magnitude of the direction's major component and
A that of its minor component, so B = ``abs(S)`` and A = ``abs(C)`` for major x, and
the reverse for major y. The minor coordinate moves by ``sgn = -sign(C) * sign(S)`` (0
when C or S is 0) for each +1 step of the major coordinate.

Step k = 0 is the voting pixel (m0, n0) in major and minor coordinates. Step k lies at
major coordinate m0 + k, and its nearest minor pixel is

``n_k = n0 + sgn * sign(k) * floor((2 * abs(k) * A + B) / (2 * B))``

which is a Bresenham line rounding half up on ``abs(k)``. The corridor of step k is the
three pixels n_k - 1, n_k and n_k + 1 at that major coordinate. Corridor pixels outside
the image count as empty. A step is a hit if any corridor pixel is pending or voted.

First pass
   For each direction, +1 first and then -1, the walker takes steps k = +-1, +-2 and so
   on while the nearest pixel (m0 + k, n_k) lies inside the image (x 0 to 511, y 0 to
   383). It counts consecutive steps that are not hits, and it ends the direction when
   that count exceeds MAX_GAP or the image ends. The end of each direction is its last
   hit step, or 0 if there was none. This gives k_lo <= 0 <= k_hi.

Length
   The length is k_hi - k_lo + 1 pixels along the major axis, and the segment is
   emitted if the length is at least MIN_LENGTH. Its ends are the line pixels
   (m0 + k, n_k) at k_lo and at k_hi, written as (x0, y0) and (x1, y1). For a major
   y line the major coordinate is y.

Second pass
   For k = k_lo to k_hi, and within each step for the corridor pixels in the order
   n_k - 1, n_k, n_k + 1, each non-empty pixel is set to empty. If the segment is
   emitted and the pixel was voted, an un-vote for it is queued. Un-votes leave in this
   order. Pixels of a segment that is not emitted are cleared, and their votes stay in
   the histogram.

The walker's reads and writes go through the port controller. Its timing is not cycle
exact, and only the order of its un-votes is specified. ``wk_busy`` is high from the
cycle after ``wk_start`` until the walk, its clears, the hand-over of its un-votes and
the hand-over of its segment are complete. The walker waits while the output queue is
full.

The corridor keeps lines that step by one pixel. A line at y = 100 for x = 10 to 131
and y = 101 for x = 132 to 254, walked from (50, 100) at angle 128 with MAX_GAP 4 and
MIN_LENGTH 150, gives k_lo = -40, k_hi = 204 and a segment of length 245 from (10, 100)
to (254, 100). Testing only the nearest pixel would end the walk at x = 131 with a
length of 122, and nothing would be emitted.

Decision latency
----------------

The bound is 25 cycles from the dispatcher's launch register to the threshold decision
(33 at 8 lanes), bus stations included. The farthest partition, ``u_accum3``, sets the
timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge at 16 lanes
     - Edge at 8 lanes
   * - Launch register in the dispatcher
     - 0
     - 0
   * - Partition input register, all four partitions
     - 1
     - 1
   * - Lane-group input register
     - 2
     - 2
   * - Bin address of the first angle
     - 3 to 4
     - 3 to 4
   * - Reads, one every two cycles
     - 5, 7, 9, 11
     - 5 to 19
   * - Read data and new count of the last angle
     - 12, 13
     - 20, 21
   * - Lane peak
     - 14
     - 22
   * - Partition peak tree and output register
     - 15, 16
     - 23, 24
   * - Return stations in ``u_accum2``, ``u_accum1``, ``u_accum0``
     - 17 to 19
     - 25 to 27
   * - Peak station at the top
     - 20
     - 28
   * - Threshold decision
     - 21
     - 29

Both sizes leave 4 cycles of margin (25 - 21 and 33 - 29). Any stage added later is
counted against that margin.

Counters
--------

The counters are listed in interface.rst. Three of them need a definition.

CYCLES
   counts from the edge that accepts a frame's first beat to the edge at which the frame
   ends.

MAX_LATENCY
   is the largest distance from a vote's launch to its registered decision in the
   frame, discarded votes included. The dispatcher stores a time stamp with each launch.
   In a correct design it equals DEC.

UPDATE_CYCLES
   counts each ``clk`` cycle in which a launch window is open or an update is waiting. A
   vote or un-vote launched at L opens a window for the SPACING cycles from L. An update
   is waiting in a cycle if it was ready at an earlier even edge and has not launched.
   The clear opens no window.

The testbench reports ``update_cycles = UPDATE_CYCLES / (VOTES + UNVOTES)``. It is 8.0
(16.0 at 8 lanes) when each ready update launches at its first legal edge, and any
stall raises it. At 1.4 GHz, 8 cycles per update is 175 million updates a second, and at
1.5 GHz 188 million.

Special cases
-------------

Pool overflow
~~~~~~~~~~~~~

A frame with more than 8,192 edgels fills the pool with the first 8,192 in raster
order. Each further edgel is written as pending in the pixel map but is not appended,
and OVERFLOW counts it. Such an edgel does not vote. A walk treats it like any other
edge pixel, so it makes a step a hit and is cleared, without an un-vote because it
never voted. EDGELS counts each edgel of the frame, and the overflow flag is set in
STATUS and in the end-of-frame beat.

Malformed frames
~~~~~~~~~~~~~~~~

While no frame is loading and the previous one has ended, a beat without
``s_axis_tuser`` is accepted and dropped, and a beat with it starts a frame. Within a
frame ``s_axis_tuser`` is taken as data. If ``s_axis_tlast`` comes early, the frame's
data ends with that beat and the loader writes the remaining words as empty itself,
with ``s_axis_tready`` low meanwhile. If beat 3,071 lacks ``s_axis_tlast``, the frame
still ends there and the following beats are dropped up to and including the next beat
with ``s_axis_tlast``. The port behaviour and flags of each case are tabled in
interface.rst.

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer at the top. All flops other than those of the synchronizers take a
synchronous reset, because ASAP7 scan flops have no asynchronous reset. The
synchronizer output also gates ``s_axis_tready`` and ``m_axis_tvalid``, so these fall
at once on assertion and no transfer completes while the logic behind it is in reset.

The partitions receive their reset from one top register, ``part_rst_n_q``, which
drives ``rst_n`` of ``u_accum0`` and ``u_walker``. Each partition registers its
``rst_n`` once and uses that register as its internal reset, and ``ppht_accum`` passes
it on as ``rst_n_out`` to the partition above. Let E be the edge at which the top's
synchronizer output rises. If the first ``clk`` edge after ``rst_n`` rises is counted as
edge 1, E is edge 2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Reset register that releases
     - Logic working from
   * - E
     - top synchronizer output
     - E + 1
   * - E + 1
     - ``part_rst_n_q``
     -
   * - E + 2
     - ``u_walker``, ``u_accum0``
     - E + 3
   * - E + 3
     - ``u_accum1``
     - E + 4
   * - E + 4
     - ``u_accum2``
     - E + 5
   * - E + 5
     - ``u_accum3``
     - E + 6

Without a hold, a beat accepted as soon as the top leaves reset would launch the first
clear while the accumulator partitions, the upper ones longest, are still in reset, and
their histograms would keep stale counts. The top therefore holds ``s_axis_tready`` low
and the dispatcher idle for a reset hold of 8 cycles after E. The hold ends at E + 8,
and the registered ``s_axis_tready`` rises at E + 9.

The first beat can therefore be accepted at edge 12 (E + 10) at the earliest, counted as
above. The 11 edges before it are the two synchronizer edges, the hold of 8 cycles and
one edge for the registered ``s_axis_tready``, and interface.rst gives the same count
at the port. The first clear launches after the first beat, so it reaches the partition
input registers at E + 12 or later, six cycles after ``u_accum3`` starts working. The
chain acts the same way on assertion, so a reset reaches ``u_accum3`` five edges after
the top. The clock must run during and after a reset.

A ``clk`` reset abandons the frame in progress, empties the output queue and returns
all registers and counters to their reset values, DROPPED and FRAMES included. The
pixel-map, pool and histogram SRAMs keep stale data, which the next frame's load and
clear overwrite. ``rst_n`` also holds the ``reg_clk`` half of the register port in
reset and clears its held request, so a request in flight is dropped and leaves no
trace once the reset is over.

That half takes the ``clk`` domain's reset through a reset synchronizer of its own in
``reg_clk`` (``u_register_bridge.u_reset_sync``, a ``ppht_reset_sync``). The ``clk``
domain's reset clears both of its stages at once, and its output is released two
``reg_clk`` edges after that reset ends. The held request level and hold registers clear
at the next ``reg_clk`` edge, which can come after a short pulse has ended, so the request
level that crosses into ``clk`` is ANDed with the synchronizer's output and falls as soon
as the reset asserts. The ``clk`` half therefore never takes a request captured before
the reset, whatever the length and phase of the pulse, and the port accepts no new
request until the ``clk`` half has left reset. In shift mode ``scan_en`` holds the
synchronizer's output released, as for the other reset synchronizers.
This is release 1.1. Release 1.0 took the ``clk`` domain's reset into ``reg_clk``
through a two-stage synchronizer without a reset of its own (``ppht_sync2``). It could
miss an ``rst_n`` pulse shorter than about two ``reg_clk`` periods, and a captured
request was then performed after the reset, so release 1.0 needs ``rst_n`` low for at
least 16 ns.

Reset of the reg_clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets only the ``reg_clk`` half of the register port, which is held in
reset while either reset is asserted. The ``clk`` domain, the frame in progress and the
register values carry on. ``reg_ack`` falls at once and stays low while ``reg_rst_n`` is
asserted. The ``reg_clk`` half captures the write enable, address and data of a request
into hold registers and raises an internal request level. The hold registers and that
level are reset only by ``rst_n`` (through the reset synchronizer above), so a captured
request is performed in the ``clk`` half exactly once, without a ``reg_ack``. Without this
a ``reg_rst_n`` falling 1.5 ns into a THRESHOLD write would let the phase of the two
clocks decide whether the write lands or writes zero.

In release 1.6 the capture enable takes the ``reg_clk`` reset from a flop of its own,
``port_open_q``, which samples the synchronizer's output at every ``reg_clk`` edge, so the
enable changes only at those edges and every flop of one capture loads together. After
``reg_rst_n`` falls, the port therefore still captures at the first ``reg_clk`` edge that
the reset reaches, which is up to one ``clk`` period after the pin. A request whose
``reg_req`` is high at that edge, even one raised after the assertion, is performed
exactly once without ``reg_ack``. Any other request is ignored until the port accepts
requests again, from the fourth ``reg_clk`` edge after the release. In release 1.5 and
earlier the enable takes the synchronizer's output directly, and a reset that falls
between the enable's loads can split one capture between two requests.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Shift mode
     - Domain
   * - ``clk``
     - ``clk``
     - 666 ps (release 1.3; 714 ps up to release 1.2)
     - 10 ns
     - everything but the register port
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - the ``reg_clk`` half of the register port

Uncertainty is 21 ps for setup and 8 ps for hold on both clocks in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5 % on-chip variation. The
SRAMs have typical views only, so their own cell delays get 10 % derates, and every
figure that rests on them is an estimate. In shift mode ``scan_en`` is 1.

Clock feedthrough
~~~~~~~~~~~~~~~~~

``clk`` enters each accumulator partition on its south edge and leaves on its north
edge as ``clk_out``, through a feedthrough of delay F. The partition at position k is
therefore clocked k x F after ``u_accum0``. The feedthrough is a chain of two SLVT
``BUFx6f`` cells, which the floorplan fixes on free sites about 31 um apart on the
straight line between the two pins and keeps from later repair. The partition's own
tree starts from a ``BUFx6f`` root buffer fixed beside the ``clk`` pin, and it is built
below that root with the port's net and the chain left out. The port then drives two
short wires, and the chain's delay stays as built.

The plan took F as 90 to 100 ps at SS. ``clk_out`` is still bounded to 100 ps at SS,
which is the share that the partition above counts for F in its ``pk_in_*`` budget. A
first chain of three RVT ``BUFx4f`` took 100.2 ps (``runs/clock_feedthrough.rst``). The
built chain measured as follows.

.. list-table::
   :header-rows: 1

   * - Feedthrough
     - SS
     - FF
     - Record
   * - ``clk`` to ``clk_out``, partition alone, after its tree
     - 70 ps
     -
     - ``runs/clock_tree.rst``
   * - one partition to the next, flat design, routed
     - 44.4 to 44.8 ps
     - 29.4 to 29.5 ps
     - ``runs/flat_timing.rst``

The top's tree is balanced to the registers of ``u_accum0``, using that partition's
insertion delay from its timing view, and to those of ``u_walker`` in the same way. At
the top both partitions are sinks of the ``clk`` tree at that delay, and the clock that
each accumulator partition passes to the next keeps its short straight wire between the
partitions.

The broadcast runs north, the way the clock does. Each broadcast bit passes each
partition through a chain of two fixed SLVT ``BUFx6f`` built as the clock's, so that it
reaches the partition above no earlier than the clock does. Its input port drives only
that chain and one fixed ``BUFx4f`` beside the pin, which feeds the partition's input
register, and the nets of the port and the chain are kept from repair. The broadcast is
registered in all four partitions at L + 1 and gains the clock's skew for setup. For
hold, the data feedthroughs must be no faster than the clock feedthroughs, which flat
timing checks at FF across the levels.

The peak returns run south, against the clock, so each return path loses one F for
setup. Each partition therefore registers the channels from above in a return station
before passing them on, and each return path crosses one partition boundary in one
cycle. Without the stations the return from ``u_accum3`` would pay 3F of skew and three
partition crossings in one cycle (about 848 ps at RVT against 714 ps, with the planned
F, and against 666 ps in release 1.3).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing across the levels measured these mean register latencies on the routed
design (``runs/flat_timing.rst``). The skew in parentheses is that within the scope.

.. list-table::
   :header-rows: 1

   * - Scope
     - Mean latency, SS
     - Mean latency, FF
   * - top
     - 320.9 ps (6.4 ps)
     - 210.5 ps (7.9 ps)
   * - ``u_accum0``
     - 328.8 ps (8.6 ps)
     - 215.1 ps (13.9 ps)
   * - ``u_accum3``
     - 463.3 ps (8.6 ps)
     - 303.6 ps (13.9 ps)
   * - ``u_walker``
     - 319.7 ps (22.2 ps)
     - 207.6 ps (18.4 ps)

Each accumulator partition's registers sit 245.0 to 253.6 ps behind its own clock pin
at SS. The skew across each boundary is held to a budget. A return station captures
what the partition above launched one feedthrough later, and its ``pk_in_*`` budget
allows 100 ps for that. The top's boundaries with ``u_accum0`` and ``u_walker`` are
balanced, so they allow 5 % of the period (36 ps) either way. The broadcast into the
upper partitions gains skew for setup and is judged for hold by flat timing, so it has
no skew budget.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budget
     - Worst, flat design
   * - peak return from ``u_accumK`` to ``u_accumK-1``
     - launch later by at most 100 ps
     - 46.9 ps
   * - top and ``u_accum0``
     - 36 ps either way
     - 10.3 ps
   * - top and ``u_walker``
     - 36 ps either way
     - 11.2 ps (pixel-map write)

SRAM clock pins
~~~~~~~~~~~~~~~

In each partition every SRAM is clocked through a clock gate of its own (section SRAM
clock gates). The gates' clock pins are sinks of the register tree like the flops, and
the tree builder gives each gated SRAM clock net a buffer of its own, so the x1 gate
drives one buffer input and not the 25 fF macro pin. The SRAM's read and write paths
are one cycle each to and from registers, so the SRAMs are clocked with their
registers, and hold at the SRAM inputs, whose hold time is 50 ps, is met by repair.
In release 1.1, without the gates, that repair took about 3,600 hold buffers in each
accumulator partition.

Taking the SRAM clock pins off the net before the tree is built and joining them
afterwards was tried three ways in the accumulator and dropped
(``runs/clock_tree.rst``). Hung on the nearest leaf net, or given a buffer of their own
from the nearest feed, the SRAMs were clocked over 100 ps after their registers at FF,
and hold repair stopped at its buffer limit. Fed by arrival, they landed between 131 and
296 ps against a mean of 280 ps, and the broadcast inputs missed setup after repair.

Clock gates are the ICG cells behind ``ppht_clock_gate``. Their test enable is
``scan_en``, so gated flops are clocked in shift mode too.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 1.2 each SRAM wrapper clocks its macro through a clock gate of its own whose
enable is the macro's chip enable (``ce``). The macro's Liberty view charges its clock pin
1.345 pJ at every rising and every falling edge, whether or not ``ce`` is high, which is
3.77 mW a macro at 1.4 GHz, while on the workload the accumulator SRAMs are enabled in 20 %
of the cycles, the pixel-map SRAMs in 1 to 7 % and the pool SRAMs in 0 and 28 %
(``runs/power_analysis.rst``).

The gate's latch passes ``ce`` while ``clk`` is low, so the macro sees a rising edge
exactly at the edges where ``ce`` is high, and none at the edges where it is low. An
edge with ``ce`` low did nothing in the macro, so every read and write is performed as
before. The one difference at the pins is that ``rd_out`` keeps the word of the last
access (after a write, the old word of that address) instead of becoming unknown at an
edge without an access. No register takes ``rd_out`` except in the cycle after a read.
``ce`` now also has setup and hold checks at the gate's enable, against the clock before
the gate. The test enable is ``scan_en``, as at every gate, so in shift mode the macros
are clocked at every edge as in release 1.1. The SRAMs are on no scan chain. Sign-off
solves the static drop at the workload's power, which holds each macro's fixed power of
the limits (1.5, 2.5 and 3 mW) and its Liberty power, so the drop falls with the gates too.

Crossings
~~~~~~~~~

The register port is the only crossing between ``clk`` and ``reg_clk``. Its request and
acknowledge levels cross through ``ppht_sync2``. The synchronized ``clk`` reset enters
the ``reg_clk`` half at the asynchronous clears of a ``ppht_reset_sync`` (through a
``ppht_sync2`` in release 1.0). The held write enable, address and data,
and the read data, cross as qualified data. Each is stable while the level that
qualifies it passes its two-stage synchronizer. Every crossing, in either direction, is
bounded by a datapath-only maximum delay of one ``clk`` period (666 ps from release 1.3,
714 ps before) and has no hold check. In shift mode ``scan_en`` holds the ``clk`` reset released where it enters the
``reg_clk`` half, so that crossing carries no path there and has no bound.

In release 1.6 ``port_open_q`` samples the ``reg_clk`` reset synchronizer's output, which
falls asynchronously when ``reg_rst_n`` or ``rst_n`` is asserted. The flop is therefore a
sampling point of an asynchronous signal, timed as an ordinary ``reg_clk`` path. At the
edge after an assertion it can resolve late, as a synchronizer stage can, and it has
nearly one ``reg_clk`` period (4 ns) to settle before the capture flops sample the
enable.

The release of a reset is an ordinary clocked path. ``s_axis_tready`` and
``m_axis_tvalid`` are ANDed with the output of the ``clk`` reset synchronizer and
``reg_ack`` with that of the ``reg_clk`` one, so the release is timed under the port's
budget. The assertion passes the synchronizer's asynchronous clear, an arc that the
timer does not follow. It is bounded only where ``rst_n`` and ``reg_rst_n`` meet the
clear pins, by one ``clk`` period (666 ps) from the pin with no hold check. That is enough because a reset is
asserted without regard to either clock, and the gated outputs follow it through one
AND gate.

Scan
----

The design is full scan with 12 chains, one clock domain to a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops of
     - Passes through
   * - 0, 1
     - ``u_accum0``
     -
   * - 2, 3
     - ``u_accum1``
     - ``u_accum0``
   * - 4, 5
     - ``u_accum2``
     - ``u_accum0``, ``u_accum1``
   * - 6, 7
     - ``u_accum3``
     - ``u_accum0`` to ``u_accum2``
   * - 8, 9
     - ``u_walker``
     -
   * - 10
     - top, ``clk`` domain
     -
   * - 11
     - top, ``reg_clk`` domain
     -

Each accumulator partition stitches its flops between ``scan_in[1:0]`` and
``scan_out[1:0]``. It passes ``scan_in[7:2]`` north as ``scan_fwd_out[5:0]`` and
returns ``scan_ret_in[5:0]`` south as ``scan_out[7:2]``, and ``scan_en`` passes north as
``scan_en_out``. The top ties ``scan_in[7:6]`` of ``u_accum1`` to ``u_accum3`` and
``scan_ret_in`` of ``u_accum3`` to 0. Scan flops are swapped in after the floorplan and
stitched by location after the first global placement. Until then the RTL ties each
partition's chain outputs low.

No chain ends on the first stage of a synchronizer, so that no scan output is driven by
a flop that can go metastable in functional mode. The flops of the reset synchronizers
are not scanned, because they have an asynchronous reset and ASAP7 has no scan flop with
one. In shift mode each reset synchronizer's output is held inactive by its
``test_mode`` input (``scan_en``), so the chains shift freely.

Partitions
----------

Each partition input enters a register of the partition and each output leaves one.
The exceptions are the feedthroughs (``bc_*``, ``clk_out``, ``scan_en_out``,
``scan_fwd_out``, ``scan_ret_in`` to ``scan_out[7:2]``, ``acc_id_out``) and the static
inputs (``acc_id_in`` and the walker's ``cfg_*``). The budgets below are in ps of the
666 ps clock of release 1.3, as the share outside the partition before an input pin (input
delay) or after an output pin (output delay). Release 1.3 derived them again from those of the
714 ps clock: each accumulator budget that follows the period keeps the partition's inside share
and gives up the 48 ps on the outside, where flat timing shows over 200 ps to spare. The static
and scan budgets and the walker's stay, since their paths pass at 666 ps
(``runs/speed_analysis.rst``).

Once the tree is built, every budget counts from the clock's mean arrival at the
partition's registers, taken at the register nearest that mean. The one exception is
``clk_out``, whose budget counts from the clock pin, because ``clk_out`` is the clock
itself. A path from an input pin to an output pin is launched on the late arrival of
the reference register and captured on its early arrival, and the timer gives no credit
for the clock path that the two share. At SS that costs a feedthrough about 45 ps of its
share (``runs/port_paths.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - ``ppht_accum``
     - ``bc_in_*``
     - 402 (450 at 714 ps)
     -
   * - ``ppht_accum``
     - ``bc_out_*``
     -
     - 114
   * - ``ppht_accum``
     - ``pk_in_*``
     - 402 (450 at 714 ps)
     -
   * - ``ppht_accum``
     - ``pk_out_*``
     -
     - 466 (514 at 714 ps)
   * - ``ppht_accum``
     - ``rst_n``, ``rst_n_out``
     - 352 (400 at 714 ps)
     - 352 (400 at 714 ps)
   * - ``ppht_accum``
     - ``acc_id_in``, ``acc_id_out``
     - 300
     - 300
   * - ``ppht_accum``
     - ``clk_out``, each edge against the same edge one period later, from the clock
       pin
     -
     - 545 (593 at 714 ps; 9,879 in shift mode)
   * - ``ppht_walker``
     - all functional inputs and outputs
     - 400
     - 400
   * - both
     - ``scan_*`` in functional mode
     - 143
     - 143
   * - both
     - every other port in shift mode (10 ns)
     - 2,000
     - 2,000

The budgets come from the paths around each pin.

- ``bc_in_*`` 402 (450 at 714 ps). The launch register sits under ``u_accum0``'s pins, so the outside
  share there is a clock-to-output and a short route, about 100 ps. At an upper
  partition the feedthroughs below add about as much delay as the clock feedthrough,
  so the arrival is similar. The partition keeps 264 ps to its input register. In flat
  timing the broadcast met setup at SS by 274.5 ps into ``u_accum0`` and by 255.8 ps
  into ``u_accum3`` (``runs/flat_timing.rst``).
- ``bc_out_*`` 114. It leaves the feedthrough 666 - 402 - 114 = 150 ps for 93 um, less
  the uncertainty and the derates on the clock path common to launch and capture. The
  two-buffer chain meets it by 18.1 ps at SS (``runs/port_paths.rst``).
- ``pk_in_*`` 402 (450 at 714 ps). The partition above launches F later and reaches its pin within
  200 ps, so with the planned F of 100 ps the return arrives at about 100 + 200 + 10 =
  310 ps, which leaves 92 ps of margin. The partition keeps 264 ps to its return
  station. In flat timing the hop from ``u_accum3`` to ``u_accum2`` met setup by
  319.3 ps at SS.
- ``pk_out_*`` 466 (514 at 714 ps). The partition keeps 200 ps for clock-to-output and about 46 um from
  mid-height to the pin.
- ``rst_n`` and ``rst_n_out`` 352 (400 at 714 ps). Each side keeps 314 ps. Going north the clock
  feedthrough helps, so ``rst_n_out`` reaches the partition above at about 314 - F.
- ``acc_id`` 300 each, at both periods. It is static, and the +1 across the partition gets
  114 ps at 714 ps, or 93 ps at SS after the uncertainty (66 and 45 ps at 666 ps), for an XNOR, an inverter and 93 um of wire. Its
  setup check is dropped, as described under Timing exceptions, and its hold check and
  both budgets stay.
- ``clk_out`` 545 (593 at 714 ps). The partition above counts one feedthrough of 100 ps into its
  ``pk_in_*`` budget. The output delay is set for each edge against the same edge one
  period later and counts from the clock pin, which bounds the chain to
  666 - 545 - 21 = 100 ps at SS like a data path. In shift mode 9,879 ps gives the same
  bound at 10 ns.
- Walker 400, at both periods. The top's registers for these ports sit on the east side of the top
  region's central channel, about 100 ps away including a crossing of the east pool
  SRAM, and the walker keeps 314 ps to its port registers in the strip along its west
  edge. In flat timing the narrowest walker hops met setup at SS by 150.3 ps (the
  pixel-map write's ready) and 151.2 ps (segments), and hold at FF by 59.7 ps (walk).
- Scan in functional mode 143, which is 20 % of the 714 ps clock and is kept at 666 ps. ``scan_en`` is static there.

.. list-table::
   :header-rows: 1

   * - Partition
     - Edge
     - Pins
     - Ports
   * - ``ppht_accum``
     - south
     - 110
     - ``clk``, ``rst_n``, ``bc_in_*`` (21), ``pk_out_*`` (68), ``acc_id_in`` (2),
       ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
   * - ``ppht_accum``
     - north
     - 89
     - ``clk_out``, ``rst_n_out``, ``bc_out_*`` (21), ``pk_in_*`` (51),
       ``acc_id_out`` (2), ``scan_en_out``, ``scan_fwd_out`` (6), ``scan_ret_in`` (6)
   * - ``ppht_walker``
     - west
     - 293
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` (4), ``cfg_*``
       (18), ``pm_wr_*`` (142), ``ps_*`` (22), ``wk_*`` (28), ``uv_*`` (20),
       ``sg_*`` (56)

The accumulator's broadcast and peak ports carry the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Content
   * - ``bc_in_op``
     - 0 vote, 1 un-vote, 2 clear. Code 3 is not used.
   * - ``pk_out_*`` slot 0
     - the partition's own peak, registered at L + 16 (L + 24 at 8 lanes) in every
       position of the stack
   * - ``pk_out_*`` slot s + 1
     - ``pk_in_*`` slot s, registered one edge after it arrives
   * - ``pk_out_angle``, each slot
     - the global angle 64p + j of that slot's peak, not the partition's own 6-bit index

Timing exceptions
-----------------

Apart from the case analysis that sets each mode, the constraints hold the exceptions
below and no others. Where a setup check is dropped, the path carries no transition that
a flop takes in that mode, and its hold check stays.

Partition index
   ``ppht_accum.func.sdc`` has no setup check from ``acc_id_in[*]`` to
   ``acc_id_out[*]`` (``set_false_path -setup`` between the ports). The index is tied to
   the constant 0 at ``u_accum0`` and each partition adds 1 combinationally, so the path
   never toggles while the design runs. The partitions' views carry no logic function,
   so the top's SDCs state the constants by case analysis on ``acc_id_in`` of
   ``u_accum1`` to ``u_accum3`` (1, 2 and 3). After the clock tree the 93 ps left
   between the two budgets was failed by the derates on the clock latency alone, and the
   path missed by 60.5 ps at SS (``runs/port_paths.rst``).

Scan inputs of the top
   ``keady_ppht.func.sdc`` has no setup check from ``scan_in[*]``
   (``set_false_path -setup -from``). In functional mode ``scan_en`` is 0, so the scan
   inputs reach only SI pins, which the scan flops ignore in that mode. Chains 2 to 7
   pass up to three accumulator partitions without a register before their first flop.
   ``keady_ppht.shift.sdc`` times these paths at 10 ns with budgets of 2,000 ps.

Scan outputs of the top
   ``keady_ppht.func.sdc`` has no setup check to ``scan_out[*]``
   (``set_false_path -setup -to``) for the same reason. Each scan output carries the
   last flop of a chain, which has no function while ``scan_en`` is 0, and chains 0 to
   7 return through up to three partitions without a register. Shift mode times them
   at 10 ns.

Resets
   Both SDCs of the top bound ``rst_n`` and ``reg_rst_n`` by 666 ps from the pin
   (``set_max_delay -ignore_clock_latency``) with no hold check, in place of a clocked
   input delay. Both resets are asserted at any time and released through two-stage
   synchronizers.

Register-port crossings
   Both SDCs of the top bound each crossing by 666 ps with no hold check, as described
   under Crossings. The functional SDC has five such bounds and the shift SDC four.

The first three exceptions each followed a miss on the paths that they cover.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
     - Record
   * - ``acc_id_in`` to ``acc_id_out``, ``ppht_accum``, SS
     - -60.5 ps
     - no setup check
     - ``runs/port_paths.rst``
   * - ``scan_out[6]`` of the placed top, SS
     - -152.0 ps
     - no setup check, worst slack of the top +17.1 ps
     - ``runs/top_constraints.rst``
   * - ``scan_in`` of the placed top, SS
     - -201.1 ps
     - no setup check, worst slack of the top +31.9 ps
     - ``runs/port_paths.rst``

``clk_out`` has no exception. Its budget counts from the clock pin, as described under
Partitions.

Floorplan
---------

The outline is a 1:2 rectangle standing on its south edge, through which all top pins
leave. The pool and the walker form a bottom band, and the four accumulator
partitions are stacked above it.

Sizing
~~~~~~

Each partition is sized for 62 % starting utilization (cells and macros over the core).
The macros are ``fakeram_256x64`` (16.72 x 42.0 um), ``fakeram_256x128`` (16.72 x
84.0 um) and ``fakeram7_2048x39`` (20.33 x 166.6 um). The bottom band is 172 um high,
set by the 166.6 um pool SRAMs and by the walker's two stacked 84 um SRAMs. Above it
come a 2 um gap, four partitions of height h with three 2 um gaps between them, and a
4 um north strip, which is 184 um plus 4h. A 1:2 outline of width W therefore needs
184 + 4h = 2W, so W = 92 + 2h.

The plan sized the partitions from the cell estimates at an assumed 0.12 um\ :sup:`2`
a cell.

.. list-table:: Planned outline
   :header-rows: 1

   * - Region
     - Cells
     - Macros
     - Cells and macros (um\ :sup:`2`)
     - Outline (um)
     - Utilization
   * - ``ppht_accum``
     - 62,000 x 0.12 = 7,440
     - 16 x 702.24 = 11,235.8
     - 18,675.8
     - 296 x 102 = 30,192
     - 61.9 %
   * - ``ppht_walker``
     - 20,000 x 0.12 = 2,400
     - 12 x 1,404.48 = 16,853.8
     - 19,253.8
     - 184 x 172 = 31,648
     - 60.8 %
   * - Top region
     - 22,000 x 0.12 = 2,640
     - 2 x 3,386.98 = 6,774.0
     - 9,414.0
     - 110 x 172 = 18,920
     - 49.8 %

With 62 % of the outline, h = 18,675.8 / (0.62 W) = 30,122 / W. Together with the 1:2
rule this gave W = 295.7 um, rounded to 296 um, and h = 102 um, for an outline of
296 x 592 um, with the walker 296 - 110 - 2 = 184 um wide.

The first floorplan of the accumulator at 296 x 102 um held 28,412 cells of
4,230.0 um\ :sup:`2` and reached only 52.8 % (``runs/outline.rst``). The cells are
larger than assumed, at about 0.15 um\ :sup:`2` each, but fewer than half as many, so
the outline was derived again from that cell area. It replaces the planned
296 x 592 um. At RTL freeze it becomes the goal on ``die_area_um2``, 278.1 x 556.2 =
154,679 um\ :sup:`2`.

An accumulator partition spans the die (W x h), and its core is 2.16 um smaller each
way, because every partition core keeps 1.08 um (four rows) to its die. 62 % of
4,230 + 11,236 um\ :sup:`2` needs a core of about 24,950 um\ :sup:`2`, which gives
h = 93 um and W = 278 um. The top's core is the whole die, so both sides of the die are
made whole numbers of sites (0.054 um) and rows (0.27 um), which gives 278.1 x 556.2 um.
The north strip takes the extra 0.2 um and is 4.2 um high. The walker gets the rest of
the band. Its 12 SRAMs take 16,854 um\ :sup:`2` and its cells about
1,450 um\ :sup:`2`, so 62 % needs a core of about 29,500 um\ :sup:`2`, which a width
of 176 um gives at 172 um height. The top region shrinks from 110 to 100 um to leave
that room, and the walker starts at x = 102.1 um. The top's two pool SRAMs and about
1,440 um\ :sup:`2` of cells fill under half of the top region and the north strip,
which is enough for the loader and dispatcher beside the pins.

.. list-table:: Outline as built
   :header-rows: 1

   * - Region
     - Cells (um\ :sup:`2`)
     - Macros (um\ :sup:`2`)
     - Outline (um)
     - Utilization, clean build
   * - ``ppht_accum``
     - 4,230
     - 11,235.8
     - 278.1 x 93
     - 62.2 %
   * - ``ppht_walker``
     - about 1,450
     - 16,853.8
     - 176 x 172
     - 62.0 %
   * - Top region and north strip
     - about 1,440
     - 6,774.0
     - 100 x 172 and 278.1 x 4.2
     - 44.7 %

The utilization is that of the clean build at the floorplan, as the run table
(``runs/runs.rst``) gives it. The outline's figures are kept in
``flow/lib/outline.tcl``, which all three floorplans read.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Top region
     - 0 to 100
     - 0 to 172
     - pins, loader, pool SRAMs, dispatcher, threshold, registers, synchronizers,
       output queue
   * - ``u_walker``
     - 102.1 to 278.1
     - 0 to 172
     - pixel map, port controller, walker
   * - ``u_accum0``
     - 0 to 278.1
     - 174 to 267
     - accumulator partition
   * - ``u_accum1``
     - 0 to 278.1
     - 269 to 362
     - accumulator partition
   * - ``u_accum2``
     - 0 to 278.1
     - 364 to 457
     - accumulator partition
   * - ``u_accum3``
     - 0 to 278.1
     - 459 to 552
     - accumulator partition
   * - North strip
     - 0 to 278.1
     - 552 to 556.2
     - tie cells for ``u_accum3``'s unused north inputs

The ties for ``scan_in[7:6]`` of ``u_accum1`` to ``u_accum3`` sit in the 2 um gaps
below those partitions.

Accumulator partition
~~~~~~~~~~~~~~~~~~~~~

The 16 SRAMs stand in eight columns of two, one SRAM in a lower row (y 1.10 to 43.10 um
in partition coordinates) and one in an upper row (y 49.75 to 91.75 um). Pairs of
columns face each other across four lane-group channels of 34.0 um, and each channel
serves the four SRAMs around it (lanes 4c to 4c + 3 for channel c, from 0). The west
column of each pair is mirrored so that the SRAM pins face the channel, and the upper
SRAM of each column is flipped so that the address and control pins of both rows face
the gap between them. The plan had a 16 um spine in that gap for the broadcast station,
the lane-group input registers, the peak tree and the output register. At 93 um height
the gap is 6.7 um, so that logic sits in the lane channels.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - Orientation, lower and upper
   * - Column 0
     - 1.080 to 17.800
     - MY, R180
   * - Channel 0 (feedthroughs and pins)
     - 17.800 to 51.845
     -
   * - Column 1
     - 51.845 to 68.565
     - R0, MX
   * - Column 2
     - 70.565 to 87.285
     - MY, R180
   * - Channel 1
     - 87.285 to 121.330
     -
   * - Column 3
     - 121.330 to 138.050
     - R0, MX
   * - Column 4
     - 140.050 to 156.770
     - MY, R180
   * - Channel 2
     - 156.770 to 190.815
     -
   * - Column 5
     - 190.815 to 207.535
     - R0, MX
   * - Column 6
     - 209.535 to 226.255
     - MY, R180
   * - Channel 3
     - 226.255 to 260.300
     -
   * - Column 7
     - 260.300 to 277.020
     - R0, MX

Back-to-back columns are 2 um apart, within the 12 um limit for plain channels, and
these gaps are blocked for placement. All pins lie in channel 0, which is above the top
region. Each north pin sits at exactly the x of the south pin of the partition above
that it connects to, so the connections between stacked partitions are straight 2 um
jumps. The 110 south pins are on M5 at 0.24 um (five M5 tracks) and span 26.2 um
(x 21.76 to 47.92). The clock and broadcast chains stand on the straight lines between
their pin pairs.

Walker partition
~~~~~~~~~~~~~~~~

The 12 SRAMs stand in six columns of two (y 1.10 to 85.10 um and 86.90 to 170.90 um),
paired across three channels of 20.5 um. An 8 um strip along the west edge holds the
port registers beside the pins and keeps SRAM column 0 off that edge. Columns are
mirrored and flipped as in the accumulator. Bank b takes slot b, so banks 0 to 3 face
channel 0, nearest the top region, where the port controller and the walker sit.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um, partition coordinates)
     - Orientation, lower and upper
   * - West strip (pins, port registers)
     - 1.080 to 9.080
     -
   * - Column 0
     - 9.080 to 25.800
     - MY, R180
   * - Channel 0 (walker, port controller)
     - 25.800 to 46.302
     -
   * - Column 1
     - 46.302 to 63.022
     - R0, MX
   * - Column 2
     - 65.022 to 81.742
     - MY, R180
   * - Channel 1
     - 81.742 to 102.244
     -
   * - Column 3
     - 102.244 to 118.964
     - R0, MX
   * - Column 4
     - 120.964 to 137.684
     - MY, R180
   * - Channel 2
     - 137.684 to 158.186
     -
   * - Column 5
     - 158.186 to 174.906
     - R0, MX

The 293 pins are on the west edge, facing the top region, on M4 at 0.528 um (eleven M4
tracks), and span 154.2 um (y 8.89 to 163.07). From south to north they follow the
top's units that they meet: the loader, the output queue, the dispatcher and the walk
control. The west strip keeps M4 clear of SRAMs on the walker's side of the edge, and
on the top's side 3.1 um lie between the east pool SRAM and the walker. The plan had
put these pins on M6, when column 0 stood at the edge and blocked M1 to M4 there.

Top region
~~~~~~~~~~

The two pool SRAMs face a central channel. The west one (MY) spans x 1.00 to 21.33 um
and the east one x 78.67 to 99.00 um, both from y 1.01 to 167.61 um. The loader sits by
the ``s_axis`` pins. The dispatcher and the threshold test sit under the feedthrough
pins of ``u_accum0``, and the registers that face the walker sit on the east side of
the central channel. The 243 top pins are on M5 at 0.192 um (four M5 tracks), in the
order given in interface.rst, and span 46.5 um (x 26.75 to 73.21) of the central
channel.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and the top on M1 to M7. Signal routing starts at M2
and clock routing at M4. Partition pins are on M5 on the accumulator's north and south
edges and on M4 on the walker's west edge. The SRAMs block M1 to M4. At the top, signal
wires over the partitions run on M7 only, because the abstracts block M1 to M6 there.

Each partition has M1 and M2 rails under its rows and M5 and M6 straps on a 5.4 um
pitch, which also reach the SRAMs' M4 power pins. Its M6 straps are its power pins. The
top has the same rails and straps in its own region, the gaps and the north strip, and
M7 straps over the whole die that drop onto the partitions' M6 straps. The top's core
straps stop 1.2 um short of each partition (1.0 um on the west), so that the top's wires
can turn away from the strap ends before they reach the partition pins
(``runs/first_route.rst``).

Static IR drop must stay within 3 % on each rail. The drops of the two levels add, so
the budget is split into 1.5 % inside each partition (from its M6 pins to its cells)
and 1.5 % in the top (from the supply to the partition pins and to the top's cells).
The macro powers used are these.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Macro power
   * - ``ppht_accum``
     - 16 x 1.5 mW
     - 24 mW each, 96 mW for four
   * - ``ppht_walker``
     - 12 x 2.5 mW
     - 30 mW
   * - Top
     - 2 x 3 mW
     - 6 mW

The cells' power comes from the workload's activity in the power check. The sum of the
two levels' drops is checked across the levels, but it has not yet run on the figures
of a sign-off run, only on the reports that its fault tests build
(``runs/flat_timing.rst``).

Cell library
------------

Each level may use SLVT cells for at most 35 % of its cells, which keeps the whole
design within that limit. The placed clean build had 8.4 % SLVT cells in
``ppht_accum``, 7.1 % in ``ppht_walker`` and 5.9 % in the top, or 8.1 % over the whole
design with the accumulator counted four times (``runs/first_placement.rst``). The
clock and broadcast feedthrough chains use SLVT buffers to keep F short.

Spare cells
-----------

From release 1.4 every level carries spare cells in its base layers, so that a functional
fix after hand-off can be made as a metal-only ECO: every cell keeps its place, and only
metal and vias change. The RTL, the testbench, the outlines, the pins, the clock and
every margin stay as in release 1.3.

Mix
~~~

The mix follows the changes that each level is likely to take. The table gives, for each
change, the cells that one such change needs at most.

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Cells it needs
   * - Top
     - A new RW bit in the register file: write decode and read-back
     - 1 flop; NAND2 and NOR2 for the decode from the decoded address and write strobe;
       AOI22 or OAI22 to hold the bit when not written; INV for the flop's QN; AOI22 and
       NAND2 into the read-data OR
   * - Top
     - A status flag with set and clear
     - 1 flop; AOI21 or OAI21 for ``set | (q & ~clear)``; INV; AOI22 for read-back
   * - Top
     - A counter that saturates instead of wrapping
     - NOR2 or NAND2 to stop the increment at the counter's own carry out; INV
   * - Top
     - Loader, dispatcher or peak station control
     - 1 or 2 flops for a state bit; AOI21, OAI21, NAND2, NOR2 for its next state;
       XOR2 or XNOR2 for a compare bit
   * - Walker
     - Stepper, gap count, segment-length test
     - 1 flop and XOR2 and NAND2 for a further count bit; XNOR2, AOI21 or OAI21 to change
       a comparison (``>`` to ``>=``); NOR2 for a clear
   * - Accumulator
     - A lane's control, the peak compare
     - 1 flop for an enable or state bit, with AOI22 and INV to hold it when the lane's clock
       gate is closed, since the spare flop is not gated; NAND2, NOR2, AOI21; XOR2, XNOR2
       and OAI22 to change the compare or its tie-break

One cluster holds the largest of these, so that any one change finds all it needs in one
place, and the same cluster serves every level:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - register bits; the design's own scan flop, so that a used spare joins a chain as
       any other flop does
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decode, enables, clears
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - set and clear, hold and 2:1 selects, read-back
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compares, counter bits
   * - ``INVx2``
     - 2
     - polarity, and Q from a flop that has only QN
   * - ``BUFx2``
     - 1
     - fan-out, or delay on a hold fix
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the TIELO ties every input of the cluster; the TIEHI is a high source for the ECO

That is 17 cells, 8.3 um of row. The gates and ties are LVT (``_L``): a spare may land on
a path of the 666 ps clock, where repair used LVT and SLVT, and LVT keeps the spares out
of the 35 % SLVT share. The flops are RVT, as the design's flops are. The gates are x1
(x2 for the inverters), which drive a few loads over the 30 um that an ECO wire may span.

Count and spread
~~~~~~~~~~~~~~~~

Spare cells make at least 1 % of each level's cells (one cluster of 17 per 1,700 cells),
counted when the spares are made, and there are as many more clusters as it takes to bring
every standard-cell site within 30 um of a cluster. The distance is measured from the
site's centre to the nearest point of the cluster's box, the smallest rectangle that holds
its cells. A script (``flow/lib/spares.tcl``) places them after the first global
placement, when that placement shows where each unit lies. It takes every position from
the database and none from the settings:

- Slots are boxes of 3.24 um by four rows, on a 1.08 um grid, that lie wholly on rows and
  touch no fixed cell: no macro or its halo (which have no rows), no tap column, and
  nothing within 2 um of a feedthrough chain buffer or a port's root buffer, which keeps
  the clusters off the accumulator's bus feedthrough rows in channel 0.
- At the top, the first clusters go to the slots nearest to the register bridge, the
  register file, the loader, the dispatcher, the peak station, and the cells that meet
  ``u_accum0``'s and ``u_walker``'s signal pins (the bus stations).
- Then, while a sample point of the rows (every eighth row, every 2.16 um) lies more than
  28.5 um from every chosen slot, the lowest such point, then the westmost, gets the slot
  among those that reach it which reaches the most open points. Picks whose points all
  lie within reach of another pick are dropped, latest first.
- Clusters are then added where they are farthest from the others, up to the 1 % count.

The 1.5 um left below the limit covers the spread of a cluster's cells about its slot and
the sites between sample points. The check below measures every site: the largest distance
is 28.6 um in the accumulator, 28.5 um in the walker and 29.3 um at the top, in the
north-east corner of the band under ``u_accum0``. On the release 1.4 build the levels got:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at placement
     - Clusters
     - Spare cells
     - Share
     - Set by
   * - ``ppht_accum``
     - 28,528
     - 17
     - 289
     - 1.0 %
     - the 1 % count
   * - ``ppht_walker``
     - 8,975
     - 16
     - 272
     - 3.0 %
     - the 30 um reach
   * - Top
     - 9,188
     - 22
     - 364
     - 4.0 %
     - the 30 um reach

In the walker the rows lie in three channels of 18.4 um and a 7 um west strip, each
170 um long, which takes four clusters each at 30 um. The top's rows are the 55 um
central channel, a 1.08 um strip beside the walker, the band under ``u_accum0`` and the
278 um north strip, which alone takes five clusters. The accumulator has one master, so
its 17 clusters stand in all four positions, 68 clusters in all. The spare cells take
37.9, 35.7 and 45.4 um\ :sup:`2` of the three levels' rows.

Spare gates
~~~~~~~~~~~

Every input of a spare gate is on the cluster's net ``spare_cNN_low``, which its TIELO
drives, and every output is left unconnected. The gates, the ties and that net are
marked dont_touch, and the cells are placed ``FIRM`` (``FIXED`` in DEF) at the free site
nearest to the slot, before the second global placement, which moves the other cells off
them. Every spare is named ``spare_cNN_<kind>_<n>`` (kind ``flop``, ``nand2``, ``nor2``,
``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``inv``, ``buf``,
``tiehi``, ``tielo``), so that an ECO script finds them by pattern.

Spare flops
~~~~~~~~~~~

A spare flop's clock pin is on the ungated root net of its clock, after the root buffer
beside the clock pin (``clk_root_net``, at the top also ``reg_clk_root_net``), from
before the clock tree is built. The tree therefore takes the spares as sinks and balances
them with the functional flops, and an ECO that uses one changes no clock wire. Most
functional flops of the partitions sit behind clock gates, so the tree gives some spare
flops leaf buffers of their own, whose power is counted with the spares'. A spare that
joins a gated group holds its value through the cluster's AOI22 and an inverter, with the
group gate's enable as the select. The cluster takes the clock of most functional flops within 20 um, else that of the nearest
within 60 um. The top's cluster beside the register bridge takes ``reg_clk``. A cluster
with no functional flop within 60 um, which is only so in the top's north strip, gets no
flops, so that no clock branch runs out to it over the partitions. The flops are kept
from repair from the tree on (the tree builder refuses a sink kept from change).

D, SI and SE are tied low and QN is unconnected, so a spare flop is on no scan chain
and loads 0 at every clock, in shift mode too. Full scan of every functional flop stays:
the floorplan check counts the spare flops apart and still asks every other scan flop
to be on a chain. An ECO that puts a spare flop to use makes it join a chain by metal
alone:

1. Find the chain link nearest to the spare, from a QN to the SI that it feeds, in the
   same clock's chain (the scan chains hold one clock each).
2. Move that SI onto the spare's QN, and the spare's SI from the low net onto the link's
   QN. The chain gains one flop and one inversion; the shift test traces the chain and
   follows it, and a spare inverter of the cluster after the spare's QN keeps the old
   polarity where a test program needs it.
3. Move the spare's SE from the low net onto the nearest scan enable leaf net
   (``scan_enable_0_*``), and its D onto the new logic.

No cell is added, moved or resized, so ``[frozen] base_layers`` holds. The ECO starts from
the release's final layout, which ``make views`` keeps as ``LEVEL.def``, and runs as a
stage of its own that reroutes only the changed nets. The flow's repair stage and fill
must not run on it, since they add and move cells. A used spare flop is held to its chain
by the floorplan check and the shift test, which count a spare flop apart only while its
QN is open.

Power
~~~~~

The spares are idle. Their data inputs are tied, so they draw leakage, and the flops
draw clock power at every edge, on their clock pins and on the tree's share that drives
them. Release 1.4's power figures and the spares' own share (from ``make spare-power``)
are in ``runs/release_1.4.rst``. The power goals (420, 48 and 40 mW) stay.

Utilization
~~~~~~~~~~~

The 62 % starting utilization is that of the function, and the outlines stay. The
spares add their area on top, and ``make measure`` gives each level's utilization with
and without them.

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

``make check`` holds each level's placed spares, and ``make views`` its final spares,
to this plan (``scripts/spares``): the clusters and their cells by type, each cell fixed,
every input tied to its cluster's low net or, for a flop's clock, on a clock net, every
output unloaded, and the largest distance from any standard-cell site to the nearest
cluster, which must be within 30 um. ``make views`` then writes the spare map of each
level, ``LEVEL.spares.json``, which doc/integration.rst describes.
