Keady-PPHT integration notes
============================

Keady-PPHT reaches the chip as one hard block, ``keady_ppht``, of 278.1 x 556.2 um in
ASAP7. It holds four copies of the accumulator partition ``ppht_accum``, one walker
partition ``ppht_walker`` and 78 SRAM macros. Releases 1.3 to 1.6 run at 1.5 GHz (666 ps),
and releases 1.0 to 1.2 at 1.4 GHz (714 ps). Release 1.4 adds spare cells for metal-only ECOs,
and release 1.6 is the current one. Every signal pin
is on the south edge on M5, the supply pins are M7 straps over the whole outline, and
the block routes its signals on M2 to M7. You connect it to the edge detector and the DMA over two
AXI4-Stream ports on ``clk``, and to the register bus over a four-phase port on
``reg_clk``. What the ports do is specified in *Keady-PPHT interface*, and the floorplan,
clocking and partition budgets in *Keady-PPHT specification*.

Outline
-------

The block is a rectangle 278.1 um wide and 556.2 um high, with its origin at the
south-west corner (0, 0). Its area is 154,679 um\ :sup:`2`, against the specification's
goal of at most 154,680 um\ :sup:`2`. Both sides are whole numbers of sites (0.054 um)
and rows (0.27 um), 5,150 sites by 2,060 rows. The block's rows span its full width
and stop one row short of the south and north edges, so that no rail reaches past the
outline, and the walker partition stands on the south edge below them. Place the block with its origin on your site
and row grid and on the M5 track grid (0.048 um), which keeps its pins on your M5
tracks.

The outline was derived from the first synthesis for 62 % starting utilization in each
partition, and it replaced the planned 296 x 592 um (*Keady-PPHT specification*,
Floorplan, Sizing). A south band 172 um high holds the top region (x 0 to 100 um),
with the pins and the two pool SRAMs, and the walker (x 102.1 to 278.1 um). The four
accumulator partitions, each 278.1 x 93 um, are stacked above it from y = 174 um, and a
4.2 um strip of tie cells closes the block at the north. The specification's
Floorplan, Regions section gives every region.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - South
     - M5
     - all 243 signal pins
   * - West, north and east
     -
     - none
   * - Whole outline
     - M7
     - ``VDD`` and ``VSS`` straps (see Supply)

The signal pins stand at a pitch of 0.192 um (four M5 tracks) and span x = 26.75 to
73.21 um, between the two pool SRAMs. Pin n, counted from 1 at the west end, has its
centre at about x = 26.75 + 0.192 (n - 1) um. The order is the numbered list in the
South-edge pin order section of *Keady-PPHT interface*. The floorplan reads its pin
order from that list, and the floorplan check holds the placed pins to it. In outline the
list runs as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Ports, west to east
   * - 1 to 68
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata[0]`` to ``[63]``,
       ``s_axis_tlast``, ``s_axis_tuser``
   * - 69 to 135
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[0]`` to ``[63]``,
       ``m_axis_tlast``
   * - 136 to 214
     - ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[11]``, ``reg_wdata[0]`` to ``[31]``,
       ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
   * - 215 to 218
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
   * - 219 to 243
     - ``scan_en``, ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to ``[11]``

Each clock pin drives one ``BUFx6f_ASAP7_75t_SL`` beside it, ``scan_en`` drives a buffer
tree, and every other port that switches has a ``BUFx2_ASAP7_75t_SL`` beside its pin. The
block was timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.
The Liberty model gives the pin capacitances.

Supply
------

``VDD`` and ``VSS`` are M7 straps, 0.544 um wide and 0.384 um apart, in pairs about 10
um apart across the whole width and over the full height of the block. They are its
supply pins, and the LEF abstract gives the place of each. The abstract also shows small
M6 shapes of ``VDD`` and ``VSS`` where the top's M6 straps meet the west and east edges.
They are ends of the block's own grid, so connect the supply on M7 only. They join the top's M6 straps
and the M6 supply pins of each partition. Below them the top has M1 and M2 rails and M5
and M6 straps on a 5.4 um pitch in the top region, in the gaps and in the north strip.
The M6 to M7 vias are drawn at a cut pitch of 78 nm, because the default via array
breaks the V6 spacing rule, and your M7 to M8 vias may need the same care.

Sign-off feeds each rail over these M7 pins along their whole length and measures the
static drop below them. The requirement is 3 % on each rail, which is 21.0 mV of the
0.70 V supply, and the block spends all of it inside: 1.5 % in each partition, from its
M6 pins to its cells, and 1.5 % in the top, from the M7 straps to the partition pins and
the top's cells. Your grid must therefore hold every M7 strap at the supply along its
length. Any drop in the chip's grid on the way to the straps comes on top of the block's
3 % and must fit the share that the chip's budget sets aside for it. Reach the
straps from M8, which crosses them at right angles.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst drop
     - Run
   * - ``ppht_accum``, M6 pins to cells
     - 0.67 %
     - accumulator sign-off
   * - ``ppht_walker``, M6 pins to cells
     - 0.44 %
     - walker sign-off
   * - top, M7 straps to the top's cells
     - 0.36 % on VDD, 0.38 % on VSS
     - ``make ir-sum``
   * - top, M7 straps to its cells and the partitions' terminals
     - 0.46 %
     - top sign-off
   * - top at the worst partition feed via, plus the partition
     - at most 0.82 % (``u_accum0`` to ``u_accum3``, VDD)
     - ``make ir-sum``

The figures are release 1.3's at 666 ps. The top's sign-off run gives 231.1 mW for the
testbench's workload, and the IR sum draws 330 mA on each rail at 0.70 V. Of this, each
accumulator partition takes 45.4 mW and the walker 37.2 mW in their own runs. These figures rest on the specification's macro powers
(1.5 mW for each ``fakeram_256x64``, 2.5 mW for each ``fakeram_256x128`` and 3 mW for
each ``fakeram7_2048x39``) and are estimates.

Routing layers
--------------

The block routes signals on M2 to M7 and clocks on M4 to M7. Its rails are on M1 and M2
and its straps on M5, M6 and M7. Over the partitions the top's signal wires run on M7
only, because the partitions' abstracts block M1 to M6 there, and M7 carries the supply
straps over the whole outline. Sign-off holds the top to M7 for signals and supplies and
each partition to M6.

You may route over the block on M8, M9 and Pad. Keep M1 to M7 clear inside its outline,
where the block's LEF abstract shows them taken. The buses between the levels inside the
block, with their layers, stations and flat slack, are listed in the bus plan of the
project's README.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Domain
   * - ``clk``
     - 215
     - 666 ps (1.5 GHz) from release 1.3, 714 ps (1.4 GHz) up to release 1.2
     - 10 ns
     - everything but the ``reg_clk`` half of the register port
   * - ``reg_clk``
     - 216
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - the ``reg_clk`` half of the register port

Both clocks enter on the south edge, near x = 68 um. Each pin drives one root buffer
beside it, and the clock's tree starts there. The ``clk`` tree feeds the top's registers
and, as sinks at the insertion delay of their timing views, ``u_accum0`` and
``u_walker``. The clock passes up the stack from ``u_accum0`` to ``u_accum3`` through a
feedthrough in each partition, of about 46 ps at SS. The register port is the only
crossing between the clocks. It passes through two-stage synchronizers and is bounded
inside the block, and the clocks need no phase relation at the boundary.

Uncertainty is 21 ps for setup and 8 ps for hold on both clocks in both modes. In flat
timing across the levels the top's registers were clocked on average 309.3 ps after the
``clk`` pin at SS and 195.6 ps at FF (``make clock-report`` in the release 1.0 run). The timing model carries the
insertion delay of each clock pin. Balance your tree to it, as the top's tree is balanced
to its partitions' models, because the port budgets assume that the registers on your
side are clocked with those of the block.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in the domain that they reset. Each may be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted alone
     - Released
   * - ``rst_n``
     - Resets the ``clk`` domain and holds the ``reg_clk`` half of the register port in
       reset. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` fall at once. The
       frame in progress, the output queue and a register request in flight are lost,
       and every register and counter, ``FRAMES`` and ``DROPPED`` included, returns to
       its reset value. The SRAMs keep stale contents, which the next frame overwrites.
     - ``s_axis_tready`` rises at the 12th ``clk`` edge after the release (two
       synchronizer edges, a reset hold of 8 cycles and one registered edge). The
       register port accepts requests from the third or fourth ``reg_clk`` edge after
       ``rst_n`` rises (from the fourth in release 1.6), which is after the reset hold.
   * - ``reg_rst_n``
     - Resets the ``reg_clk`` half of the register port only. ``reg_ack`` falls at once
       and stays low. A request that the port had captured is performed once without
       ``reg_ack``, and one not yet captured is ignored. The ``clk`` domain, the frame
       and the register values carry on.
     - The port accepts the next request from the third ``reg_clk`` edge after
       ``reg_rst_n`` rises (the fourth in release 1.6), once any captured request has
       completed inside.

Keep both clocks running while a reset is asserted and after it ends. A pulse of any
length takes full effect in the domain that it resets. With release 1.0, hold ``rst_n`` low
for at least four ``reg_clk`` periods (16 ns), because its register port's ``reg_clk`` half
sees the ``clk`` domain's reset through a two-stage synchronizer and drops a captured
request only then. After a shorter ``rst_n`` pulse, such a request may be performed once
after the reset, without ``reg_ack``. Release 1.1 clears that half at once, so it needs no
such length. Drop ``reg_req`` during a ``reg_rst_n``, because a request
still high when the port leaves reset is performed a second time. Inside the block each
reset reaches its synchronizers within one ``clk`` period of the pin (666 ps from release 1.3,
714 ps before). In shift mode ``scan_en`` holds
the synchronizer outputs inactive, so neither reset acts while ``scan_en`` is 1. The
Resets section of *Keady-PPHT interface* gives the outcome of each case at the ports.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - ``clk`` 666 ps (714 ps up to release 1.2), ``reg_clk`` 4.0 ns
     - ``constraints/keady_ppht.func.sdc``
   * - ``shift``
     - 1
     - both 10 ns
     - ``constraints/keady_ppht.shift.sdc``

Hold ``scan_en`` at 0 in functional mode. In shift mode every chain shifts, the clock
gates pass the clock (their test enable is ``scan_en``) and the reset synchronizers are
held inactive. The block is signed off in both modes, setup at SS (0.63 V, 100 C) and hold
at SS and FF, with 5 % on-chip variation and 10 % on the SRAM delays.

Port budgets
------------

A budget is the share of the period that the block leaves outside its pin. It counts
from the clock's mean arrival at the block's registers. The minimum delays are 0 ps,
which means that the block's hold checks assume no delay outside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode, clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``func``, ``clk``
     - 290 ps
     - 290 ps
   * - ``m_axis_*``
     - ``func``, ``clk``
     - 320 ps
     - 320 ps
   * - ``reg_*`` but ``reg_clk`` and ``reg_rst_n``
     - ``func``, ``reg_clk``
     - 1.8 ns
     - 1.8 ns
   * - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``func``, ``clk``
     - 143 ps
     - 143 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``func``, ``reg_clk``
     - 800 ps
     - 800 ps
   * - every port but the clocks and resets
     - ``shift``, both clocks
     - 2 ns
     - 2 ns
   * - ``rst_n``, ``reg_rst_n``
     - both
     - none, asynchronous
     -

In functional mode the scan ports have no setup check, because they carry no function
while ``scan_en`` is 0, and their hold is checked. Chains 2 to 7 pass up to three
partitions without a register, so their setup is checked in shift mode alone. In shift
mode ``scan_en`` is timed against both clocks. The partitions' budgets are derived
in the Partitions section of *Keady-PPHT specification*.

Timing models and views
-----------------------

``make views`` writes the hand-off views of the final layouts into ``build/views/``.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - the top with both partition masters merged, each partition
     - your stream-in
   * - LEF abstract
     - the top, each partition
     - placement and routing over the block
   * - Liberty at SS, TT and FF
     - the top, each partition
     - timing around the block
   * - Netlist
     - each level
     - flat timing, simulation and LVS
   * - SPEF, one for SS and one for FF
     - each level
     - flat timing
   * - Clock arrival at the reference register, at SS, TT and FF
     - each level
     - the port budgets of the Liberty model
   * - SDC, one for each mode and corner
     - the top
     - timing around and inside the block, with the clock arrivals as numbers
   * - SDC, one for each mode
     - each partition, with its port budgets
     - the constraints that each partition was signed off with
   * - Spare map (``LEVEL.spares.json``, from release 1.4)
     - each level
     - the spare cells that a metal-only ECO can use (section Spare cells)

Views belong to the release whose commit wrote them. ``make views`` at a release's commit
writes that release's views, and you rebuild an earlier release by checking out its commit:
``f5d4ef9`` (release 1.0), ``e1affa3`` (1.1), ``7583ab1`` (1.2), ``474a0e5`` (1.3) and
``cec7dcc`` (1.4). Release 1.6 (``d932b29``) lays the top out again and keeps release 1.4's
partitions, and ``make r16-views`` writes its views of every level under
``build/keady_ppht_r16/build/views/``: the top's GDS with both partitions merged, the LEFs, the
Liberty models at SS, TT and FF, the netlists, the SPEF, the SDC files and the spare maps.
Release 1.5 was not signed off, and its ECO's views (``make views-eco2``) are not handed over. The LEF abstracts, the outline, the pins and the south-edge pin order are the
same from release 1.1 on (``make compare-pins``), so a chip floorplan made with release 1.1 or
1.2 stays valid with releases 1.3 to 1.6. The GDS, the Liberty models, netlists, SPEF and SDC
change with each release's layouts. Those of releases 1.3 to 1.6 describe the 1.5 GHz grade:
their layouts are signed off with ``clk`` at 666 ps, and their SDC files give 666 ps. The port
budgets of the top are the same as in release 1.2, so your side of each path keeps the same
share at either period. Timed at 714 ps with the same constraints, release 1.4's layouts meet
setup with 58.6 ps to spare in the accumulator, 74.0 ps in the walker, 72.5 ps at the top and
67.2 ps flat (``make speed SPEED_PERIOD=714``, project's own extraction), so the grade also
serves a 714 ps chip clock.

Each Liberty file was written in a session with only its corner loaded, which keeps the
delays of other corners out of it. The constraints that the models were written from
have no driving cell on the clock ports, because the writer counts that cell into every
arc. The arcs therefore start at the ``clk`` and ``reg_clk`` pins as your tree drives
them.

The kit has one set of extraction rules, so the SS and FF parasitics are one extraction
under two names, as in sign-off. The port budgets count from the clock arrival at a
reference register inside the block, which a Liberty model cannot hold, so each model
comes with a small table of that register's early and late arrival. The model writer
leaves out exceptions given with ``-through`` or ``-to``, such as the setup false path to
``scan_out``, so those arcs are pessimistic.

Use the models as follows.

- In functional mode, time setup with the SS model and hold with the SS and FF models,
  one corner in each session. Set ``scan_en`` to 0 by case analysis and give ``clk``
  666 ps (714 ps with the views of release 1.2 or earlier) and ``reg_clk`` 4.0 ns as
  asynchronous clocks.
- In shift mode, use the same models with ``scan_en`` set to 1 and both clocks at 10 ns.
- Use the TT model for typical timing and power only.

A model holds only the arcs to and from the pins. To time the paths inside the block
together with yours, read the netlists with the SPEF of the corner and the SDC of the
mode and corner, which keeps the SRAM derates, as the flat timing across the levels
does. You need the partitions' views only to rebuild or change the top.

The top's SDC files stand alone. There is one for each mode and corner
(``keady_ppht_ss.func.sdc`` and so on), and each gives the early and late clock arrivals
at the reference registers as numbers, taken from the routed top, so you need no sign-off
installation to read them. Read each file in a session that has its corner alone loaded.
The numbers are derived as *Hand-off views*, section The top's constraints, describes. The
output budgets read this way are 26 to 43 ps stricter than sign-off's own constraints,
because a plain number cannot share the clock path that the timer removes against a
reference register. The partitions' SDC files call ``at_mean_arrival`` from the sign-off
command's SDC helpers to place their port budgets on the clock tree, so read them where
that helper is installed. ``make check-views`` holds the top's views to the ports, pin
order and port budgets, and fails an SDC file that calls a helper. ``make compare-pins``
holds every level's LEF to the outline, pins and pin order of release 1.1.

Scan
----

The block has full scan with 12 chains, one clock domain to a chain. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Every flop is a scan flop except those of the reset
synchronizers, which are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops of
     - Passes through
     - Length
   * - 0, 1
     - ``clk``
     - ``u_accum0``
     -
     - 2,494 each
   * - 2, 3
     - ``clk``
     - ``u_accum1``
     - ``u_accum0``
     - 2,494 each
   * - 4, 5
     - ``clk``
     - ``u_accum2``
     - ``u_accum0``, ``u_accum1``
     - 2,494 each
   * - 6, 7
     - ``clk``
     - ``u_accum3``
     - ``u_accum0`` to ``u_accum2``
     - 2,494 each
   * - 8, 9
     - ``clk``
     - ``u_walker``
     -
     - 1,095 and 1,096
   * - 10
     - ``clk``
     - top
     -
     - 2,069 (2,070 in releases 1.5 and 1.6)
   * - 11
     - ``reg_clk``
     - top
     -
     - 80 (81 in release 1.6)

A length counts the scan flops on the chain. Release 1.5's ECO puts the flag register of
STATUS bit 7 on chain 10 and keeps the chain's inversion parity, so every chain shifts
with the polarity of release 1.4. Release 1.6's new run of the top stitches chain 10 with
2,070 flops and 2,070 inversions and chain 11 with 81 and 81 (``port_open_q`` joins it), so
both top chains shift with the other polarity than in release 1.4. The partitions' chains
are release 1.4's.

Shift with ``scan_en`` at 1 and both clocks at 10 ns. The scan flops have an inverting
output only, and a chain may invert the data that it carries. ``make scan-shift
SCAN_SHIFT_STAGE=6_final`` shifts the chains of the routed levels and prints the length
and the number of inversions of each chain.

Spare cells
-----------

From release 1.4 every level holds clusters of spare cells in its base layers, so that a
functional fix after hand-off can be made in metal and vias alone. Each cluster holds two
scan flops, two each of NAND2 and NOR2, one each of AOI21, OAI21, AOI22, OAI22, XOR2 and
XNOR2, two inverters, a buffer and a TIEHI, with every input tied to the cluster's TIELO.
Clusters where no functional flop lies within 60 um (the top's north strip) have no flops.
Every standard-cell site of a level lies within 30 um of a cluster. The accumulator's
clusters come with each of its four placements.

``make views`` writes the spare map of each level, ``LEVEL.spares.json``, from the final
layout, after holding the spares to the specification's rules again. For each cluster it
gives its box and centre in microns, the net that ties its inputs low, the clock net of
its flops and the clock behind it, and for each cell its name, kind, master, origin,
orientation, input nets and output pin. The top's map also gives the origin and
orientation of each partition, so that you can place a partition's clusters in top
coordinates. An ECO script reads the map to find the spares nearest to the logic that it
changes. It moves the inputs that it uses from the low net onto the new logic and
connects the output, and it leaves every cell where it is. A spare flop is clocked from
the start and stands off the scan chains with D, SI and SE tied low. An ECO that uses
one joins it to the nearest link of its clock's chain and moves its SE onto the nearest
scan enable leaf net, as the specification's section Spare cells describes.

Release 1.5 ECO plan
--------------------

Release 1.5 adds STATUS bit 7, *output held*, by a metal-only ECO on release 1.4's routed
top. The bit is set at every ``clk`` edge at which ``m_axis_tvalid`` is high and
``m_axis_tready`` is low, and it is cleared at a frame's accepted first beat and by a
``clk`` reset. The partitions, the base layers, the outline and the pins stay as
released, so no cell is added, removed, moved or resized and the fill stays in place.
Release 1.5 was not signed off, and release 1.6 carries the bit in a new run of the top, so
this plan describes a layout that is not handed over. It shows how a metal-only ECO is made
from the spare cells. The ECO is a scripted stage (``make eco2-layout``) on the final top DEF that ``make
views`` keeps. It finds the spares by their names and the functional nets by query, so
nothing below is typed into it.

Synthesis of the patched RTL gives one new register and five cells for it. The flag's
register ``u_register_file.output_held_q`` takes an AO32 of the clk reset, the inverted
accepted first beat and its own output, or of the reset, the queue's head valid and the
inverted ready. Bit 7 of the read mux gains one OR term, the flag's QN with the
address-is-not-1 decode that STATUS bits 0 to 6 share. The ECO maps the same function onto
the spare kinds, with the read data register of bit 7 keeping its hold mux and taking the
flag on top of it. Only short nets are then cut, and none of them runs above M4.

.. list-table:: New logic on the spares
   :header-rows: 1

   * - Role
     - Function
     - Spare
   * - Flag register (QN is ``held_n``)
     - D = ``next``, SI and SE on the scan chain
     - ``spare_c10_flop_0`` (SDFHx1 RVT)
   * - ``held``
     - INV of ``held_n``
     - ``spare_c10_inv_1``
   * - ``keep_n``
     - NAND2 of the clk reset and ``held``
     - ``spare_c08_nand2_0``
   * - ``tready_late``
     - BUF of ``m_axis_tready``, for hold at FF
     - ``spare_c09_buf_0``
   * - ``tready_n``
     - INV of ``tready_late``
     - ``spare_c09_inv_1``
   * - ``stall_n``
     - NAND2 of ``m_axis_tvalid`` and ``tready_n``
     - ``spare_c09_nand2_0``
   * - ``next``
     - OAI21 of ``keep_n``, the accepted first beat and ``stall_n``
     - ``spare_c08_oai21_0``
   * - ``status7``
     - NOR2 of the address-is-not-1 decode and ``held_n``
     - ``spare_c10_nor2_0``
   * - ``read7_n``
     - AOI21 of the access strobe and ``status7``, or the old D of bit 7
     - ``spare_c10_aoi21_0``
   * - ``read7``
     - INV of ``read7_n``, into D of ``u_register_file.read_data_q[7]``
     - ``spare_c10_inv_0``

The flag is ``next = stall | (reset & held & ~accepted)``. The accepted first beat is
taken from the D pin of ``u_loader.frame_start_q``, which carries it with the reset and
sits behind that register's hold buffer, so the new path from the ``s_axis`` ports starts
clear of hold. The valid is taken ahead of its port buffer, the ready behind its input
buffer, and the reset at the AND that feeds the frame start register. The read data
register keeps its own mux: its D becomes ``old D | (access & address is 1 & held)``,
which is the old D except at an access of STATUS.

Each gate takes the free spare of its kind that gives the shortest wire to the pins it
joins, counted as Manhattan distance to the nearest pin of each existing net and to the
other new gates. A spare of another kind may stand in for an inverter (a NOR2 with one
input tied low) only where it is over 2 um nearer, and no stand-in was chosen. The flag
register must sit on a ``clk`` leaf, so ``spare_c09``'s flops on ``reg_clk`` are left out.
The choice uses 10 cells of three clusters near the register file and the output port:
``spare_c08`` (2), ``spare_c09`` (3) and ``spare_c10`` (5). The other 354 spares and 19
clusters stay as they are.

Nets
~~~~

Ten nets are new, seven existing nets gain a pin and five lose one. A net that only
gains pins keeps its wires, and the router joins the new pin to them. A net that loses a
pin is routed anew. The nets below are those of the trial run of the stage.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
   * - ``eco2_held_n``, ``eco2_held``, ``eco2_keep_n``, ``eco2_tready_late``,
       ``eco2_tready_n``, ``eco2_stall_n``, ``eco2_next``, ``eco2_status7``,
       ``eco2_read7_n``, ``eco2_read7``
     - new
   * - ``net192`` (``m_axis_tvalid`` ahead of its buffer), ``net1`` (``m_axis_tready``),
       ``net1187`` (D of the frame start register), ``net697`` (clk reset), ``net655``
       (access strobe), ``_03456_`` (address is not 1), ``scan_enable_0_38_net``
     - gains a pin
   * - ``_03569_`` (old D of bit 7, now into the AOI21), ``_00053_`` (the scan link),
       ``spare_c08_low``, ``spare_c09_low``, ``spare_c10_low``
     - loses a pin

Masks
~~~~~

The changed nets are routed in a scratch session in which every other net is special
wiring with its own shapes, so that the router can move none of them, and their wires
are then spliced into the patched DEF. Nets whose wires stay below M5 are routed with M4
as the top layer. The two nets that already have wires above M4 (the reset ``net697`` on
M6 and the decode ``_03456_`` on M5) keep those wires and take their new branches in a
second pass, with their layers held to M2 to M4 as far as the router can. The trial
changed wires on M2, M3 and M4 and vias on V1, V2 and V3 only, and M1 only by the
landings of the new V1 vias on cell pins. The ECO therefore needs seven masks (M1 to M4
and V1 to V3), and M5 to M9 and V4 to V9 stay as in release 1.4. The sign-off
configuration holds those layers as frozen.

Timing
~~~~~~

The figures below come from the trial of the stage, extracted and timed one corner a
session by its own report script. The baseline is release 1.4's DEF read, extracted and
timed by the same scripts, which give it +21.8 ps of setup at SS and +9.5 ps of hold at
FF, with the same clock arrivals as the ECO to 0.2 ps.

.. list-table:: New paths
   :header-rows: 1

   * - Path
     - Wire
     - Setup at SS
     - Hold at FF
   * - ``s_axis`` ports to the flag register D
     - 17 um
     - +59.8 ps
     - over +6.0 ps
   * - ``m_axis_tready`` to the flag register D
     - 54 um and the buffer
     - over +59.8 ps
     - +6.0 ps
   * - Flag QN to ``read_data_q[7]`` D
     - 11 um
     - over +100 ps
     - +37.0 ps
   * - ``read_data_q[20]`` QN to the flag SI (scan)
     - 1.4 um
     - +513.3 ps
     - +19.5 ps
   * - Flag, through ``held``, to ``read_data_q[4]`` SI (scan)
     - 5 um
     - +481.2 ps
     - +27.7 ps

.. list-table:: Existing paths through the tapped nets, setup at SS
   :header-rows: 1

   * - Net and worst path through it
     - Release 1.4
     - ECO
   * - ``net192``, ``u_output_queue.head_valid_q`` to the ``m_axis_tvalid`` output
     - +77.6 ps
     - +55.0 ps
   * - ``net1``, ``m_axis_tready`` to ``u_output_queue.count_q[0]``
     - +28.4 ps
     - +22.2 ps
   * - ``net697`` (clk reset), to ``u_dispatcher.pop_gap_q[0]``
     - +103.5 ps
     - +99.4 ps
   * - ``net655`` (access strobe), to ``read_data_q[8]``
     - +207.9 ps
     - +204.2 ps
   * - ``_03456_`` (decode), on the 666 ps read path to ``read_data_q[3]``
     - +144.0 ps
     - +122.6 ps
   * - ``net1187`` (accepted first beat), to the frame start register or the flag
     - +94.7 ps
     - +59.8 ps

Without the buffer the ready path missed hold at FF by 3.9 ps, because the port's minimum
input delay is 0 and the flag register's clock arrives 30 ps after the port's. With it
the path is the top's worst hold path, at +6.0 ps against the baseline's +9.5 ps. The
valid is tapped ahead of its port buffer, where the wire to the nearest cluster (14 um)
takes the OA21's load from 1.0 to 3.6 fF and costs the output 22.6 ps of its margin. No
spare lies nearer, and a tap behind the buffer would load the port net itself. The
longest new wire is ``stall_n`` (21 um, 34 ps of slew at SS), from the cluster beside the
output port to the flag register. Setup at SS stays +21.8 ps, on a path that the ECO does
not touch. The top's timing models of release 1.5 are written from the ECO's database, so
they carry the new output timing.

Scan join
~~~~~~~~~

The flag register joins the ``clk`` chain (``scan_in[10]``) at its nearest link, between
``u_register_file.read_data_q[20]`` and ``u_register_file.read_data_q[4]``, as ``make
spare-join`` joins a spare in the accumulator. Its SI takes the link net, and its SE moves from the tie net to that
register's scan enable leaf (``scan_enable_0_38_net``). The SI of ``read_data_q[4]`` takes
the flag through ``spare_c10_inv_1`` (``eco2_held``) rather than the flag's QN, so the
chain keeps its inversion parity. It grows from 2,069 flops with 2,069 inversions to
2,070 flops with 2,071 inversions, and a pattern leaves ``scan_out[10]`` with the
polarity of release 1.4.

Estimates
---------

The SRAMs have only typical timing views, and their delays carry 10 % derates. The top
was timed and checked with its partitions as abstracts and timing models. The figures
below rest on one or both and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rests on
     - Run
   * - Setup slack at SS, 666 ps
     - accumulator +20.6 ps, walker +25.8 ps, top +30.4 ps (release 1.6)
     - typical-only SRAM views, and at the top the partitions' models
     - sign-off runs
   * - Hold slack at FF
     - accumulator +9.4 ps, walker +11.9 ps, top +9.7 ps
     - the same
     - sign-off runs
   * - Flat timing across the levels
     - setup +19.2 ps at SS, hold +9.4 ps at FF
     - typical-only SRAM views
     - ``make r16-flat-timing``
   * - Static drop of the top
     - 0.46 % in the top's own run, at most 1.05 % with a partition's own drop
     - the partitions' abstracts, with each partition's power at one terminal
     - top sign-off
   * - Workload power at 666 ps
     - 231.7 mW
     - the specification's macro powers, and the partitions' own runs
     - top sign-off

The kit has no GDS for the SRAMs. Their cells are empty in the block's GDS, and
sign-off's DRC and LVS took them at their LEF pins. Put the memories' drawings in before
your DRC and LVS.

Status
------

Release 1.6 is commit ``d932b29``: release 1.4's partitions with a new run of the top that
carries STATUS bit 7 and the corrections of bits 0 to 3 and of the register port's capture.
Only ``SIGNOFF PASS`` from a whole sign-off run counts. A clean ``make signoff
SIGNOFF_FLAGS=--release`` (empty build folder) at ``d932b29`` gives it at every level of release
1.6 under the release bars, and the checks across the levels pass (run record *Release 1.6 sign-off*). Release 1.4 (``cec7dcc``) is signed off in the same way, and release 1.5 was not
signed off. Release 1.3 (``474a0e5``) is the same grade without spares. Releases 1.2
(``7583ab1``), 1.1 (``e1affa3``) and 1.0 (``f5d4ef9``) run at 714 ps, and each release is
rebuilt from its commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Verdict
     - Run
   * - ``ppht_accum``
     - 1.4, used by 1.6
     - ``SIGNOFF PASS``, 30 checks passed with ``--release``
     - clean ``make signoff`` at ``d932b29``, and at ``cec7dcc``
   * - ``ppht_walker``
     - 1.4, used by 1.6
     - ``SIGNOFF PASS``, 30 checks passed with ``--release``
     - clean ``make signoff`` at ``d932b29``, and at ``cec7dcc``
   * - ``keady_ppht_r16``
     - 1.6
     - ``SIGNOFF PASS``, 31 checks passed with ``--release``
     - clean ``make signoff`` at ``d932b29``
   * - ``keady_ppht``
     - 1.4
     - ``SIGNOFF PASS``, 30 checks passed, 31 passed with ``--release``
     - clean ``make signoff`` and ``--release`` at ``cec7dcc``
   * - ``keady_ppht_eco2``
     - 1.5
     - not signed off
     - run record *Release 1.5 sign-off*

Use the views of one release together: release 1.6's views of every level, or release 1.4's.

Releases 1.1 to 1.6 need no minimum length of ``rst_n`` beyond one ``clk`` period, and release
1.0 needs 16 ns (section Resets above). Still open are the estimates above, which rest on the SRAMs'
typical-only views and missing drawings. Sign-off's DRC ran on a sample of the die's windows
(314 of 1,568 at the top), and its LVS traced metal and vias to the cells' pins, since the kit
has no LVS deck.
