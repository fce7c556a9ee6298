Port paths after the clock tree
===============================

Once the tree is built, every port budget counts from a reference register near the mean arrival. A
path from an input port to an output port is then launched on the late arrival of that register and
captured on its early arrival, and the timer gives no credit for the clock path that the two share. At
SS, with 5 % derates on about 280 ps of insertion delay, that costs the accumulator's feedthroughs about
45 ps of their share::

       264.6  264.6   clock network delay (propagated)
       450.0  714.6 ^ input external delay
       ...
       222.0  936.0   clock network delay (propagated)
                      g_group[3].u_group.g_lane[1].u_lane.b_slot[0]$_DFFE_PP_/CLK
      -114.0  801.0   output external delay

Partition index
---------------

``acc_id_in`` to ``acc_id_out`` is a +1 of two bits with budgets of 300 ps on each side, which leaves
93 ps at SS for an XNOR, an inverter and 93 um of wire. After the tree it missed by 58 to 61 ps::

    Startpoint: acc_id_in[0] (input port clocked by clk)
    Endpoint: acc_id_out[1] (output port clocked by clk)
       -60.5   slack (VIOLATED)

The index never changes while the clock runs, because the top ties ``u_accum0``'s index to 0 and states
the other copies' values by case analysis. The accumulator's functional SDC therefore drops the setup check
from ``acc_id_in`` to ``acc_id_out`` and keeps its hold check and both port budgets.

Broadcast feedthrough
---------------------

Synthesis gives each broadcast bit one buffer from ``bc_in_*`` to ``bc_out_*``. On the first routed
accumulator the layout tool read 20 of these outputs short of hold at FF, by up to 4.7 ps, and repair
could not mend them without breaking setup::

    bc_out_x[7] (output)                  169.4  164.8   -4.7 (VIOLATED)

Sign-off read the same paths as met by 19 ps, so the layout tool is the more pessimistic of the two
here. The broadcast bits are still rebuilt, because the plan asks that the broadcast reach the
partition above no earlier than the clock does: the floorplan replaces each buffer by a fixed chain of
two SLVT BUFx6f, as for ``clk_out``, and the chain's nets are kept from repair.

The next run missed setup by 7.2 ps on ``bc_in_valid``. Repair had put a BUFx2 between the port and the
chain, to take the partition input register's load off the port::

     2    1.2   13.5    4.0  721.0 v bc_in_valid (in)
     1    4.0   29.8   39.4  760.4 v rebuffer6/Y (BUFx2_ASAP7_75t_R)
     1    4.4   13.3   25.2  785.6 v bc_out_valid_feedthrough_1/Y (BUFx6f_ASAP7_75t_SL)
                              -7.2   slack (VIOLATED)

Each broadcast input port now drives only the chain and one fixed BUFx4f beside the pin, which feeds
the logic inside, and the port's net is kept from repair.

Port buffers
------------

The first sign-off of the routed accumulator failed one electrical check::

    fail port_buffers: 31 ports meet logic with no buffer or pad between: acc_id_in[1], acc_id_out[1],
         pk_in_angle[0], pk_in_angle[10], pk_in_angle[11] and 26 more

Placement now buffers every port that switches before the second global placement (56 inputs and 85
outputs in the accumulator). Ports that already meet a buffer, the clock and the feedthrough chains,
are left as they are.

Scan inputs at the top
----------------------

With the partitions' views written from their routed databases, the top's placement missed by 201 ps
on scan inputs that pass three accumulator partitions before their first flop::

     1    9.5   61.6  123.0  427.4 v u_accum0/scan_fwd_out[4] (ppht_accum)
     1    9.2   60.2  136.0  563.5 v u_accum1/scan_fwd_out[2] (ppht_accum)
     1    1.9   18.0  116.4  679.8 v u_accum2/scan_fwd_out[0] (ppht_accum)
                            -201.1   slack (VIOLATED)

These inputs reach only the scan inputs of flops, which are ignored while scan enable is low, as the
scan outputs' paths already were. The top's functional SDC drops their setup check, and shift mode
times them at 10 ns.

================================  ================  ================
Path                              Before            After
================================  ================  ================
acc_id_in to acc_id_out, SS       -60.5 ps          no setup check
bc_in_valid to bc_out_valid, SS   -7.2 ps           +18.1 ps
port_buffers, sign-off            31 ports          pass
top scan_in, placed, SS           -201.1 ps         +31.9 ps (worst path elsewhere)
================================  ================  ================

Not checked here: the feedthroughs' hold in flat timing, where the broadcast chain meets the clock
chain of the partition above.
