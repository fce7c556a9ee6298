First placement of every level
==============================

Every level was built from a clean build folder with ``make place-all pictures`` in under a minute of
wall time on 8 threads. Each placement run printed::

    ppht_accum   worst slack max -7.9   tns max -29.2   worst slack min -2.1
                 cells: 29169 standard cells, 2451 SLVT (8.4 %)
    ppht_walker  worst slack max 34.4   tns max 0.0     worst slack min 7.9
                 cells: 9923 standard cells, 704 SLVT (7.1 %)
    keady_ppht   worst slack max 11.3   tns max 0.0     worst slack min -0.3
                 cells: 9954 standard cells, 587 SLVT (5.9 %)

Every level is within the goal for this stage, a worst slack no worse than -36 ps (5 % of the
period), and the SLVT share stays below 35 % at each. Over the four accumulator copies, the walker and the
top, 8.1 % of the cells are SLVT. Floorplan and placement run again from the same inputs gave
byte-identical DEF files at every level.

==========  ==========  ==========  ======  ===============================  ============
Level       WNS ps      TNS ps      SLVT    Worst path                       Cells on it
==========  ==========  ==========  ======  ===============================  ============
ppht_accum  -7.9        -29.2       8.4 %   acc_id_in[1] to acc_id_out[1]    3 (one XOR)
ppht_walker +34.4       0.0         7.1 %   u_stepper.phase_q to             17
                                            u_stepper.position_error
keady_ppht  +11.3       0.0         5.9 %   u_dispatcher.lfsr_q to           12
                                            u_dispatcher.product2_q
==========  ==========  ==========  ======  ===============================  ============

Accumulator paths
-----------------

The worst path is the partition index, two inverters and an XOR from ``acc_id_in`` at the south edge
to ``acc_id_out`` at the north edge, 93 um away::

     1    2.6   24.7    9.8  309.8 ^ acc_id_in[1] (in)
     2   11.9   30.0   14.4  324.2 v rebuffer1059/Y (INVx4_ASAP7_75t_SL)
     1    9.4   30.8   27.6  351.8 ^ rebuffer1060/Y (INVx6_ASAP7_75t_SL)
     1    5.2   62.1   48.7  400.5 ^ _30554_/Y (XOR2x1_ASAP7_75t_SL)
                62.1    0.4  400.9 ^ acc_id_out[1] (out)

Its budget of 300 ps in and 300 ps out leaves 93 ps for the gate and the wire across the partition,
and the index never changes while the design runs. The next paths run through the lanes' bin adders,
four full adders deep from the lane's angle constants and the group's coordinate registers
(``sin_next``, ``x_one_q``, ``y_negative_q``), and miss by 5 to 7 ps. None misses by far, so no
RTL change is needed for this stage. If the margin is wanted back after the clock tree, these are the
changes to make:

- give the index a budget of 200 ps each way, since it is tied at the top, or take ``acc_id_out``
  from a register;
- copy the group coordinate registers once per lane, so that each bin adder reads a register beside
  it.

Pictures
--------

``img/ppht_accum_place.png``, ``img/ppht_walker_place.png`` and ``img/keady_ppht_place.png`` show the
density of placed cells over the macros. In the accumulator the logic of each lane group gathers in
its channel around the SRAMs' address pins at mid-height. In the walker the port controller fills the
channels nearest the top region, and the port registers sit in the 8 um strip along the west edge. In
the top region the logic lies in the channel between the pool SRAMs, near the pins and under the
accumulator's pins.

Not done at this stage: clock tree, routing, extraction and hold repair. The hold figures above are
with ideal clocks. The top is placed with the partitions' abstract LEF and Liberty written from their
placed databases, which is enough for this trial. Every figure that rests on the SRAMs or on these
views is an estimate.
