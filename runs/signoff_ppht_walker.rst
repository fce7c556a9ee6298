Sign-off of the walker partition
================================

Three whole runs of ``signoff run signoff/ppht_walker.toml`` were made on the routed partition, both
modes at SS, TT and FF.

First run
---------

The first run, on the layout before commit ``0df8995``, failed three checks from one cause and one
from another. The scan output buffer was named ``scan_out[0]_scan_buffer``, and sign-off's parasitics
and power readers could not find an instance with brackets in its name::

    FAIL  parasitics  SS: 2 of 12983 loaded nets have no or partial parasitics: _02182_, net215
    ERROR power  the parasitics do not fit the layout (instance scan_out\[0\]_scan_buffer:A not found)

The ``ir`` check depends on ``power`` and stopped too. The scan enable tree's leaves drove 32 loads,
which left six port registers in the west strip over the slew limit::

    fail slew/func/SS: 6 pins over; worst u_port.load_data_q[54]$_DFF_P_/SE 0.3834 ns (at most 0.32)

The run was stopped before its mutants. The buffer is now named ``scan_out_0__scan_buffer`` and the
walker's scan enable leaves drive 16 loads.

Second run
----------

The second run passed every check but one::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL ppht_walker (not signed off): 26 passed; failed: mutants

=========================  ===============  ===============
Figure                     First run        Second run
=========================  ===============  ===============
Failed checks              4 (mutants       1
                           not run)
Slew over the limit        6 pins           0
Mutants caught (all)       not run          24 of 30
Mutants caught (control)   not run          passed
=========================  ===============  ===============

The surviving mutants sit in the port controller's arbitration between pixel-state operations, walker
accesses and loader writes, in the walker's own angle table lookup, and in one Bresenham start value.
The top's testbench reaches the walker only through whole frames, so it seldom sets up those
meetings. The miss is listed in ``signoff/pending``. The run's figures were written to
``runs/signoff.csv`` with ``--record``.

Third run
---------

The ``walker_paths`` case (runs/mutants.rst) was added to the ``directed`` run, and the miss was taken
off ``signoff/pending``. The third run, at ``-j 6`` on the same layout, passed every check::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ppht_walker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ===============  ===============
Figure                     Second run       Third run
=========================  ===============  ===============
Mutants caught (all)       24 of 30         passed
Setup slack (SS)           +35.0 ps         +35.0 ps
Hold slack (FF)            +10.4 ps         +10.4 ps
Static IR drop             1.03 %           1.03 %
=========================  ===============  ===============

Its figures replaced the second run's in ``runs/signoff.csv``. The top's ``levels`` check, run alone
afterwards (``--only levels``), passes on both partitions' reports.
