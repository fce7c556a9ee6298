Sign-off of the accumulator partition
=====================================

Two whole runs of ``signoff run signoff/ppht_accum.toml -j 4`` were made on the routed partition,
both modes (``func`` and ``shift``) at SS, TT and FF.

First run
---------

The first run failed nine checks, all from one cause. Sign-off writes the final netlist from the
routed DEF, and the layout scripts had given a buffer and its output net the same name (the port root
buffers, the feedthrough chains and the scan enable tree)::

    ERROR rtl    ... final.v:135464: ERROR: Cannot add cell `\bc_in_op_0__root' because a signal
                 with the same name was already created
    FAIL  parasitics  SS: 336 of 37193 loaded nets have no or partial parasitics

The netlist could not be read, so ``rtl``, ``equiv``, ``structure``, ``crossings``, ``power``, ``ir``
and the final gate simulation stopped, and the 336 nets of those names lost their parasitics in the
timing. The ``sdc`` check also failed on ``clk_out``, whose budget was written from the clock source
while sign-off counts port budgets from the mean register clock arrival::

    fail output_delay/func: clk_out: [0.231, 0.824] ns against the mean clock arrival at SS

The nets now end in ``_net`` (``flow/lib/buffers.tcl``), and ``clk_out``'s budget counts from the
clock pin (``against = "pin"`` in ``signoff/ppht_accum.toml``), because ``clk_out`` is the clock
itself. The layout was built again from scratch with unchanged slack.

Second run
----------

The second run, on the layout of commit ``5d05762``, passed every check::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ppht_accum: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ===============  ===============
Figure                     First run        Second run
=========================  ===============  ===============
Failed checks              9                0
Setup slack (SS)           +19.2 ps         +16.9 ps
Hold slack (FF)            +5.7 ps          +9.6 ps
Nets without parasitics    336              0
Lines, branches covered    not run          100 %, 100 %
Mutants caught             not run          93 %, control 100 %
Power (workload)           not run          92.9 mW
Static IR drop             not run          0.32 %
=========================  ===============  ===============

The run's figures were written to ``runs/signoff.csv`` with ``--record``. Two mutants survived inside
the allowance: a lane's half-word select inverted and one bit of a peak comparison stuck at 0. The
SRAMs have only a typical timing view, so paths that touch them are estimates, and the kit has no GDS
for them, so DRC and LVS take them as black boxes at their LEF pins.
