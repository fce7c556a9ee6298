Clock feedthrough of the accumulator
====================================

``clk_out`` carries the clock to the partition above. The first check of the accumulator's SDC on the
synthesized netlist flagged it::

    Warning: There is 1 output port missing set_output_delay.
      clk_out
    Warning: There is 1 unconstrained endpoint.
      clk_out

A generated clock on the port left both warnings in place, and a plain output delay was checked
against the falling edge half a period early. The port now has an output delay for each edge against
the same edge one period later, so the chain is bounded like a data path. The partition budgets count
one feedthrough of about 100 ps into ``pk_in_*``, so the bound is 100 ps (an output delay of 593 ps).

Before the tree is built, the clock net drives every sink of the partition, and a path from the clock
port through it reads over a nanosecond. The floorplan therefore splits the port at once: a root buffer
beside the pin takes the partition's own sinks, and a chain of three buffers runs straight up the
first lane channel to ``clk_out``, about 23 um apart and kept from later repair.

The first chain used RVT buffers and took 100.2 ps, which missed the tighter first bound of 79 ps::

    Startpoint: clk (clock source 'clk')
    Endpoint: clk_out (output port clocked by clk)
                     357.0  357.0   clock clk (fall edge)
                     100.2  457.2   clock network delay
                            -21.2   slack (VIOLATED)

With SLVT buffers the chain takes 67.1 ps::

     3.2   23.3   10.6  367.6 v clk (in)
     1.0    8.9   19.9  387.5 v clk_out_feedthrough_1/Y (BUFx4f_ASAP7_75t_SL)
     1.0    7.9   16.2  403.7 v clk_out_feedthrough_2/Y (BUFx4f_ASAP7_75t_SL)
     5.0   14.7   20.4  424.1 v clk_out_feedthrough_3/Y (BUFx4f_ASAP7_75t_SL)
                             32.9   slack (MET)

===================  ============  =========  ===========
Chain                Feedthrough   Bound      Slack
===================  ============  =========  ===========
3 x BUFx4f, RVT      100.2 ps      79 ps      -21.2 ps
3 x BUFx4f, SLVT     67.1 ps       100 ps     +32.9 ps
===================  ============  =========  ===========

The slack is read on estimated wires before the tree. Not checked here: the chain after the clock tree
step, which must keep it apart from the partition's own tree, and its delay on routed wires. The
partition views carry the chain as a 40 to 60 ps arc from ``clk`` to ``clk_out`` at SS.
