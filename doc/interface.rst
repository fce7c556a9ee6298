Keady-PPHT interface
====================

Keady-PPHT takes a 512 x 384 binary edge map on one 64-bit AXI4-Stream port and returns
line segments on another, both on ``clk``. Its registers sit behind a four-phase
request and acknowledge port on ``reg_clk``, which is asynchronous to ``clk``. All
pins are on the south edge. The function behind the ports is specified in plan.rst.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 666 ps from release 1.3 (714 ps up to release 1.2)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 4.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``reg_clk`` domain, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - edge map beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - edge map beat accepted
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - 64 pixels, 1 for an edge pixel
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - segment or end-of-frame beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - end-of-frame beat
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs

Port timing
-----------

Delays are the share outside the block. They count from the port's clock as it arrives
at the block's registers (their mean arrival, once the clock tree is built), so the
registers that face the block outside are taken to be clocked at that time too. Inputs
are driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode and clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - functional, ``clk``
     - 290 ps
     - 290 ps
   * - ``m_axis_*``
     - functional, ``clk``
     - 320 ps
     - 320 ps
   * - ``reg_*`` except ``reg_clk`` and ``reg_rst_n``
     - functional, ``reg_clk``
     - 1.8 ns
     - 1.8 ns
   * - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - functional, ``clk``
     - 143 ps
     - 143 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - functional, ``reg_clk``
     - 800 ps
     - 800 ps
   * - every port but the clocks and resets
     - shift, 10 ns
     - 2 ns
     - 2 ns

In functional mode ``scan_in`` and ``scan_out`` have a hold check only, because they
carry no function while ``scan_en`` is 0. Their setup is checked in shift mode.
``rst_n`` and ``reg_rst_n`` have no clocked budget. In both modes each must reach its
synchronizers within one ``clk`` period of the pin (666 ps from release 1.3), and it has no
hold check.

Edge map input
--------------

A frame is 3,072 beats. Beat b carries row ``y = b / 8`` (rounded down) and the pixels
``x = 64 * (b mod 8) + i``, where i is the bit of ``s_axis_tdata``. Bit 0 is the
leftmost pixel of the beat, and row 0 is the top of the image. Set ``s_axis_tuser`` on
beat 0 and ``s_axis_tlast`` on beat 3,071.

The block accepts the first beat only when it is idle, that is when the previous frame
has ended and its end-of-frame beat has been accepted. Within a frame,
``s_axis_tready`` may drop while the loader compacts a beat with many edge pixels, and
the loading rate is not specified. ``s_axis_tready`` is low during a ``clk`` reset, the
reset hold after it, and from the last beat of a frame until the block is idle again.
While the block is idle, ``s_axis_tready`` is high and does not wait for
``s_axis_tvalid``. Counted from the edge that accepts the end-of-frame beat as edge 0,
it is high from edge 3, where the next frame's first beat can be accepted.

Malformed frames are handled as follows. The short-frame and long-frame flags are
STATUS bits 5 and 6 and bits 33 and 34 of the end-of-frame beat.

.. list-table::
   :header-rows: 1

   * - Input
     - What the block does
     - DROPPED
     - Flag
   * - A beat without ``s_axis_tuser`` while idle
     - accepts and drops it
     - +1
     -
   * - ``s_axis_tuser`` on beat 1 to 3,071
     - takes the beat as data
     -
     -
   * - ``s_axis_tlast`` on beat b before 3,071
     - ends the frame's data with beat b and treats the rest of the map as empty,
       with ``s_axis_tready`` low while it writes it
     -
     - short frame
   * - No ``s_axis_tlast`` on beat 3,071
     - ends the frame at beat 3,071, then accepts and drops the following beats up to
       and including the next beat with ``s_axis_tlast``, whatever their
       ``s_axis_tuser``. No frame starts before that beat.
     - +1 each
     - long frame

Segment output
--------------

For each frame the block sends one beat for each emitted segment, in the order of the
hits that found them, and then one end-of-frame beat. Bit 63 and ``m_axis_tlast`` both
tell the two kinds apart.

.. list-table:: Segment beat (``m_axis_tlast`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - x0
   * - [17:9]
     - y0
   * - [26:18]
     - x1
   * - [35:27]
     - y1
   * - [43:36]
     - angle
   * - [53:44]
     - length
   * - [63:54]
     - 0

(x0, y0) and (x1, y1) are the segment's end pixels, x from 0 at the left and y from 0
at the top. The angle a is the histogram angle of the line, ``a * pi / 256`` between
the x axis and the line's normal. The length is in pixels along the line's major axis.
plan.rst gives the walk that finds them.

.. list-table:: End-of-frame beat (``m_axis_tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - segments in the frame
   * - [31:16]
     - FRAMES after this frame, modulo 65,536
   * - [32]
     - pool overflow
   * - [33]
     - short frame
   * - [34]
     - long frame
   * - [62:35]
     - 0
   * - [63]
     - 1

``m_axis_tvalid`` stays high until its beat is accepted, except at a ``clk`` reset. An
output queue of 4 beats holds beats while ``m_axis_tready`` is low. When it is full the
walker waits, which slows the frame and changes no result.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Step
     - Requester
     - Block
   * - 1
     - raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable
     -
   * - 2
     -
     - performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read
   * - 3
     - drops ``reg_req``
     -
   * - 4
     -
     - drops ``reg_ack``

Hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from step 1 until ``reg_ack``
rises, and start the next request only after ``reg_ack`` has fallen. With both resets
inactive, ``reg_ack`` rises within 8 ``reg_clk`` cycles of ``reg_req`` rising and falls
within 8 cycles of ``reg_req`` falling. Each request is acknowledged. The registers
live in the ``clk`` domain, and the port crosses into it through synchronizers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x50504854
     - block identifier ("PPHT")
   * - 0x004
     - STATUS
     - RO
     - 0
     - phase and frame flags, below
   * - 0x010
     - THRESHOLD
     - RW
     - 20
     - [7:0] count at which a vote hits
   * - 0x014
     - MIN_LENGTH
     - RW
     - 16
     - [9:0] least length of an emitted segment
   * - 0x018
     - MAX_GAP
     - RW
     - 3
     - [7:0] most consecutive empty steps within a segment
   * - 0x01C
     - SEED
     - RW
     - 1
     - [31:0] LFSR seed, where 0 acts as 1
   * - 0x020
     - EDGELS
     - RO
     - 0
     - edge pixels in the frame
   * - 0x024
     - OVERFLOW
     - RO
     - 0
     - edge pixels beyond the pool's 8,192
   * - 0x028
     - VOTES
     - RO
     - 0
     - vote launches
   * - 0x02C
     - UNVOTES
     - RO
     - 0
     - un-vote launches
   * - 0x030
     - HITS
     - RO
     - 0
     - hits acted on (walks)
   * - 0x034
     - SEGMENTS
     - RO
     - 0
     - segments emitted
   * - 0x038
     - CYCLES
     - RO
     - 0
     - ``clk`` cycles of the frame
   * - 0x03C
     - UPDATE_CYCLES
     - RO
     - 0
     - cycles with a launch window open or an update waiting
   * - 0x040
     - MAX_LATENCY
     - RO
     - 0
     - largest launch-to-decision latency in cycles
   * - 0x044
     - FRAMES
     - RO
     - 0
     - frames ended since reset
   * - 0x048
     - DROPPED
     - RO
     - 0
     - beats dropped outside frames since reset

Unlisted bits and unmapped addresses read 0. Writes to them and to RO registers are
ignored. An RW register reads back the value last written, not the copy that the
running frame uses. All counters are 32 bits and wrap. EDGELS to MAX_LATENCY clear at
a frame's accepted first beat and hold from the edge at which the frame ends until the
next first beat. FRAMES and DROPPED clear only at a ``clk`` reset. CYCLES,
UPDATE_CYCLES and MAX_LATENCY are defined in plan.rst.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Set
   * - 0
     - loading
     - from the accepted first beat to the end of the load
   * - 1
     - voting
     - from the end of the load until the end-of-frame beat is accepted, except while
       bit 2 is set
   * - 2
     - walking
     - from the start of a walk until voting resumes
   * - 3
     - idle
     - from the end of the reset hold, or from the acceptance of an end-of-frame beat,
       until the next accepted first beat
   * - 4
     - overflow
     - the current or last frame overflowed the pool
   * - 5
     - short frame
     - the current or last frame ended early
   * - 6
     - long frame
     - the current or last frame lacked its last ``s_axis_tlast``
   * - 7
     - output held
     - from release 1.5: from a ``clk`` edge at which ``m_axis_tvalid`` is high and
       ``m_axis_tready`` low until the next accepted first beat

Bits 0 to 3 are all 0 during a ``clk`` reset and its reset hold, and exactly one is set
otherwise. Walking starts with the walk itself, so the cycles between a hit's decision and
its walk read voting. Releases 1.4 and 1.5 do not keep this rule. They read no phase in
the cycle after a first beat and in the settle and end modes, idle during the reset hold,
voting with walking during a walk, and voting alone in the return step. Bits 4 to 6 clear at a frame's first beat. Those of the running frame are
set during its load, and hold their values from the end of the load.

Bit 7 tells you that the block had a beat waiting on ``m_axis`` while you held
``m_axis_tready`` low, at any time since the current or last frame's first beat was
accepted. It is set at every such edge and clears at the edge that accepts a first beat,
except where that edge also holds a beat back, in which case it stays set. A ``clk``
reset clears it. A STATUS read returns the bit as it stood before the ``clk`` edge at
which the register file performs the read, so a read performed at the edge that sets or
clears bit 7 returns the old value. Release 1.4 and earlier read bit 7 as 0.

THRESHOLD, MIN_LENGTH, MAX_GAP and SEED are copied into shadow registers one ``clk``
edge after a frame's first beat is accepted, and the frame uses only the copies. A write
therefore takes effect from the next frame. A write performed at the edge that accepts
the first beat is still seen by that frame, and a later one is not. The edge at which a write is performed follows ``reg_req`` through a synchronizer,
so for a write whose request overlaps the first beat the order is free. If a frame must
use a new value, wait for the write's ``reg_ack`` before you present the frame's first
beat.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer. Keep both
clocks running while a reset is asserted and after it ends, and hold each reset low for at
least one ``clk`` period (666 ps from release 1.3, 714 ps before). Such a pulse takes full effect in the domain that it
resets, whatever its length, because the synchronizer holds its output low for two edges
after the release. The resets act only with ``scan_en`` at 0 (section Scan).

In release 1.1 the ``clk`` domain's reset clears the ``reg_clk`` half of the register port
at once, so an ``rst_n`` pulse of any length drops a request that the port has captured.
Release 1.0 saw that reset only through a synchronizer of two ``reg_clk`` stages. With
release 1.0, hold ``rst_n`` low for at least four ``reg_clk`` periods (16 ns) for the
register port's outcome below. After a shorter pulse, a request that the port had captured
may be performed once after the reset ends, without ``reg_ack``, as after ``reg_rst_n``.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge map and segment ports
     - Register port
   * - ``rst_n`` asserted
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. The frame in progress and
       the beats in the output queue are lost.
     - ``reg_ack`` falls at once. A request in flight is dropped (release 1.0: with
       ``rst_n`` low for at least 16 ns), and any write it made is undone by the reset.
       Registers and counters return to their reset values.
   * - ``rst_n`` released
     - Counted from the first ``clk`` edge after ``rst_n`` rises as edge 1,
       ``s_axis_tready`` is low at edges 1 to 11 and high at edge 12, where the first
       beat can be accepted with the block idle. The 11 edges are 2 edges of
       synchronizer delay, a reset hold of 8 cycles and 1 edge for the registered
       ``s_axis_tready``.
     - The port accepts requests from the third or fourth ``reg_clk`` edge after
       ``rst_n`` rises (from the fourth in release 1.6), which is after the reset hold.
   * - ``reg_rst_n`` asserted
     - not affected
     - ``reg_ack`` falls at once and stays low. A request that the port had captured is
       performed exactly once, without ``reg_ack``. A request not yet captured is
       ignored.
   * - ``reg_rst_n`` released
     - not affected
     - The port accepts the next request from the third ``reg_clk`` edge after
       ``reg_rst_n`` rises (the fourth in release 1.6), once any captured request has
       completed inside.

A request is captured at the first ``reg_clk`` edge at which ``reg_req`` is high while
the port accepts requests. ``reg_ack`` is gated by the output of the ``reg_clk`` reset
synchronizer, which either reset clears at once, so it is low at every ``reg_clk`` edge
from the assertion of a reset until the port accepts requests again.

In release 1.6, after ``reg_rst_n`` falls, the port still captures at the first ``reg_clk``
edge that follows. Where the reset falls less than one ``clk`` period before that edge, it
may also capture at the next one. A request whose ``reg_req`` is high at the first edge,
even one raised after the assertion, is performed exactly once, without ``reg_ack``, and
one first high at the next edge is performed exactly once, without ``reg_ack``, or
ignored. Any other request is ignored until the port accepts requests again, and no
other register changes. In release 1.5 and earlier, a reset asserted within one ``clk``
period before the edge that captures a request leaves that request's outcome unspecified.

An access in the first cycle after a reset ends waits and is not lost. A beat presented
then is accepted after the reset hold. A request raised then is performed, with
``reg_ack``, once the port accepts requests. After ``rst_n`` that is after the reset hold,
so the first read of STATUS shows the block idle, or loading where a first beat was
presented meanwhile, because that beat is accepted at edge 12, before the port can
perform the read. From release 1.5 it also shows bit 7
(output held) at 0, even where ``rst_n`` came while a beat was held on ``m_axis``, because
the reset clears the bit and drops the beats in the output queue. After ``reg_rst_n`` with
a captured request still completing inside, the next request waits for it and may take up
to 10 ``reg_clk`` cycles to its ``reg_ack``. If ``reg_req`` is still high when the port leaves
reset, it is taken as a new request. After ``reg_rst_n`` alone, such a request is performed
a second time, so drop ``reg_req`` during the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A loader write and another access to the pixel map
     - They cannot meet, because pops, walks and return steps are stopped during the
       load.
   * - A test-and-set or test-and-restore and a walker read or clear on one pixel-map
       word
     - The port controller performs them one at a time in the order accepted, and a
       read sees each earlier update, a pending write included. The frame rules put the
       last pop's test-and-set before the walk and the walk's clears before the return
       step's test-and-restore.
   * - Two pops whose pixels share a pixel-map word
     - The test-and-sets are performed in pop order, and the second sees the first.
   * - A pool entry removed and another appended
     - They cannot meet, because pops are stopped during the load and from a hit until
       voting resumes.
   * - A pop that takes the last pool entry
     - The entry is removed and no entry moves.
   * - Broadcasts launched back to back that update one histogram word
     - The second update sees the first through the lane's bypass, so counts are exact
       up to saturation.
   * - A vote and the un-vote of the same pixel
     - The un-vote launches after the vote, because the walk starts after the last vote
       launch.
   * - A register write while a frame runs
     - The frame keeps its shadow copy. The new value reads back at once and applies
       from the next frame.
   * - A register write in the cycle in which a first beat is accepted
     - The frame does not see it.
   * - A read of a counter or STATUS while it changes
     - The value at one ``clk`` edge between ``reg_req`` and ``reg_ack``, all 32 bits
       from that edge. Which edge is free.
   * - A request across ``rst_n`` or ``reg_rst_n``
     - As in the reset table. The outcome does not depend on the phase of the two
       clocks.
   * - A beat offered at the edge at which ``rst_n`` is asserted
     - Not accepted, because ``s_axis_tready`` falls with the reset.
   * - A first beat offered while the previous frame finishes
     - It waits with ``s_axis_tready`` low until the end-of-frame beat is accepted.
   * - The dropped beats after a long frame and its end-of-frame beat
     - The order is free.

Scan
----

``scan_en`` = 1 selects shift mode, in which all chains shift at 10 ns and the reset
synchronizers hold their outputs inactive, so neither reset acts. Keep ``scan_en`` at 0 in
functional mode, and apply ``rst_n`` with ``scan_en`` at 0 after shifting and before
functional use.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and plan.rst lists the flops of
each chain.

South-edge pin order
--------------------

All pins are on the south edge, on M5, in the order below from west to east. The
``s_axis`` pins follow the edge detector's order and the ``m_axis`` pins the DMA's.
The pin placement script takes the order from this table, one pin per line after its
number.

::

     1  s_axis_tvalid
     2  s_axis_tready
     3  s_axis_tdata[0]
     4  s_axis_tdata[1]
     5  s_axis_tdata[2]
     6  s_axis_tdata[3]
     7  s_axis_tdata[4]
     8  s_axis_tdata[5]
     9  s_axis_tdata[6]
    10  s_axis_tdata[7]
    11  s_axis_tdata[8]
    12  s_axis_tdata[9]
    13  s_axis_tdata[10]
    14  s_axis_tdata[11]
    15  s_axis_tdata[12]
    16  s_axis_tdata[13]
    17  s_axis_tdata[14]
    18  s_axis_tdata[15]
    19  s_axis_tdata[16]
    20  s_axis_tdata[17]
    21  s_axis_tdata[18]
    22  s_axis_tdata[19]
    23  s_axis_tdata[20]
    24  s_axis_tdata[21]
    25  s_axis_tdata[22]
    26  s_axis_tdata[23]
    27  s_axis_tdata[24]
    28  s_axis_tdata[25]
    29  s_axis_tdata[26]
    30  s_axis_tdata[27]
    31  s_axis_tdata[28]
    32  s_axis_tdata[29]
    33  s_axis_tdata[30]
    34  s_axis_tdata[31]
    35  s_axis_tdata[32]
    36  s_axis_tdata[33]
    37  s_axis_tdata[34]
    38  s_axis_tdata[35]
    39  s_axis_tdata[36]
    40  s_axis_tdata[37]
    41  s_axis_tdata[38]
    42  s_axis_tdata[39]
    43  s_axis_tdata[40]
    44  s_axis_tdata[41]
    45  s_axis_tdata[42]
    46  s_axis_tdata[43]
    47  s_axis_tdata[44]
    48  s_axis_tdata[45]
    49  s_axis_tdata[46]
    50  s_axis_tdata[47]
    51  s_axis_tdata[48]
    52  s_axis_tdata[49]
    53  s_axis_tdata[50]
    54  s_axis_tdata[51]
    55  s_axis_tdata[52]
    56  s_axis_tdata[53]
    57  s_axis_tdata[54]
    58  s_axis_tdata[55]
    59  s_axis_tdata[56]
    60  s_axis_tdata[57]
    61  s_axis_tdata[58]
    62  s_axis_tdata[59]
    63  s_axis_tdata[60]
    64  s_axis_tdata[61]
    65  s_axis_tdata[62]
    66  s_axis_tdata[63]
    67  s_axis_tlast
    68  s_axis_tuser
    69  m_axis_tvalid
    70  m_axis_tready
    71  m_axis_tdata[0]
    72  m_axis_tdata[1]
    73  m_axis_tdata[2]
    74  m_axis_tdata[3]
    75  m_axis_tdata[4]
    76  m_axis_tdata[5]
    77  m_axis_tdata[6]
    78  m_axis_tdata[7]
    79  m_axis_tdata[8]
    80  m_axis_tdata[9]
    81  m_axis_tdata[10]
    82  m_axis_tdata[11]
    83  m_axis_tdata[12]
    84  m_axis_tdata[13]
    85  m_axis_tdata[14]
    86  m_axis_tdata[15]
    87  m_axis_tdata[16]
    88  m_axis_tdata[17]
    89  m_axis_tdata[18]
    90  m_axis_tdata[19]
    91  m_axis_tdata[20]
    92  m_axis_tdata[21]
    93  m_axis_tdata[22]
    94  m_axis_tdata[23]
    95  m_axis_tdata[24]
    96  m_axis_tdata[25]
    97  m_axis_tdata[26]
    98  m_axis_tdata[27]
    99  m_axis_tdata[28]
   100  m_axis_tdata[29]
   101  m_axis_tdata[30]
   102  m_axis_tdata[31]
   103  m_axis_tdata[32]
   104  m_axis_tdata[33]
   105  m_axis_tdata[34]
   106  m_axis_tdata[35]
   107  m_axis_tdata[36]
   108  m_axis_tdata[37]
   109  m_axis_tdata[38]
   110  m_axis_tdata[39]
   111  m_axis_tdata[40]
   112  m_axis_tdata[41]
   113  m_axis_tdata[42]
   114  m_axis_tdata[43]
   115  m_axis_tdata[44]
   116  m_axis_tdata[45]
   117  m_axis_tdata[46]
   118  m_axis_tdata[47]
   119  m_axis_tdata[48]
   120  m_axis_tdata[49]
   121  m_axis_tdata[50]
   122  m_axis_tdata[51]
   123  m_axis_tdata[52]
   124  m_axis_tdata[53]
   125  m_axis_tdata[54]
   126  m_axis_tdata[55]
   127  m_axis_tdata[56]
   128  m_axis_tdata[57]
   129  m_axis_tdata[58]
   130  m_axis_tdata[59]
   131  m_axis_tdata[60]
   132  m_axis_tdata[61]
   133  m_axis_tdata[62]
   134  m_axis_tdata[63]
   135  m_axis_tlast
   136  reg_req
   137  reg_we
   138  reg_addr[0]
   139  reg_addr[1]
   140  reg_addr[2]
   141  reg_addr[3]
   142  reg_addr[4]
   143  reg_addr[5]
   144  reg_addr[6]
   145  reg_addr[7]
   146  reg_addr[8]
   147  reg_addr[9]
   148  reg_addr[10]
   149  reg_addr[11]
   150  reg_wdata[0]
   151  reg_wdata[1]
   152  reg_wdata[2]
   153  reg_wdata[3]
   154  reg_wdata[4]
   155  reg_wdata[5]
   156  reg_wdata[6]
   157  reg_wdata[7]
   158  reg_wdata[8]
   159  reg_wdata[9]
   160  reg_wdata[10]
   161  reg_wdata[11]
   162  reg_wdata[12]
   163  reg_wdata[13]
   164  reg_wdata[14]
   165  reg_wdata[15]
   166  reg_wdata[16]
   167  reg_wdata[17]
   168  reg_wdata[18]
   169  reg_wdata[19]
   170  reg_wdata[20]
   171  reg_wdata[21]
   172  reg_wdata[22]
   173  reg_wdata[23]
   174  reg_wdata[24]
   175  reg_wdata[25]
   176  reg_wdata[26]
   177  reg_wdata[27]
   178  reg_wdata[28]
   179  reg_wdata[29]
   180  reg_wdata[30]
   181  reg_wdata[31]
   182  reg_ack
   183  reg_rdata[0]
   184  reg_rdata[1]
   185  reg_rdata[2]
   186  reg_rdata[3]
   187  reg_rdata[4]
   188  reg_rdata[5]
   189  reg_rdata[6]
   190  reg_rdata[7]
   191  reg_rdata[8]
   192  reg_rdata[9]
   193  reg_rdata[10]
   194  reg_rdata[11]
   195  reg_rdata[12]
   196  reg_rdata[13]
   197  reg_rdata[14]
   198  reg_rdata[15]
   199  reg_rdata[16]
   200  reg_rdata[17]
   201  reg_rdata[18]
   202  reg_rdata[19]
   203  reg_rdata[20]
   204  reg_rdata[21]
   205  reg_rdata[22]
   206  reg_rdata[23]
   207  reg_rdata[24]
   208  reg_rdata[25]
   209  reg_rdata[26]
   210  reg_rdata[27]
   211  reg_rdata[28]
   212  reg_rdata[29]
   213  reg_rdata[30]
   214  reg_rdata[31]
   215  clk
   216  reg_clk
   217  rst_n
   218  reg_rst_n
   219  scan_en
   220  scan_in[0]
   221  scan_in[1]
   222  scan_in[2]
   223  scan_in[3]
   224  scan_in[4]
   225  scan_in[5]
   226  scan_in[6]
   227  scan_in[7]
   228  scan_in[8]
   229  scan_in[9]
   230  scan_in[10]
   231  scan_in[11]
   232  scan_out[0]
   233  scan_out[1]
   234  scan_out[2]
   235  scan_out[3]
   236  scan_out[4]
   237  scan_out[5]
   238  scan_out[6]
   239  scan_out[7]
   240  scan_out[8]
   241  scan_out[9]
   242  scan_out[10]
   243  scan_out[11]
