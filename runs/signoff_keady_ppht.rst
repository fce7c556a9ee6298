Sign-off of the top
===================

One whole run of ``signoff run signoff/keady_ppht.toml -j 4`` was made on the routed top of commit
``0df8995``, with the routed partitions' abstracts, Liberty views and GDS, in both modes at SS, TT
and FF. It took 47 minutes, most of it in DRC over the merged GDS (314 windows) and mutants.

Before it, two checks run alone (``--only``) on the same layout found the top's configuration short of
two entries, which were added: the scan inputs, which a setup false path in functional mode makes
asynchronous, are listed as static in that mode, and the two low register address bits, which select
no register, are allowed as unread inputs.

Result
------

::

    PASS  slack        42 of 42 items passed
    PASS  crossings    9 of 9 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9657 % (at most 1.5), 27.8 mV at u_accum0 (139.056, 219.177)
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 ... at (74.64, 30.91) in keady_ppht; stock blocks have none
    FAIL  levels       1 of 2 items passed
            fail ppht_walker: build/signoff/ppht_walker/report.json says FAIL
    SIGNOFF FAIL keady_ppht (not signed off): 26 passed; failed: ir, drc, levels

==============================  ===============
Figure                          Value
==============================  ===============
Setup slack, SS                 +37.4 ps
Hold slack, FF                  +8.3 ps
Power (workload)                470.9 mW
Die area                        154,679 um2 (goal at most 154,680)
Cells over all levels           129,306
Mutants caught                  90 %, control 90 %
Lines, branches covered         99.9 %, 98.9 %
Launch-to-decision latency      21 cycles
Router violations               0
DRC markers                     1
==============================  ===============

Misses
------

``ir``. The check puts each partition's whole power at the centre of each of its 18 M6 supply pins.
The voltage file shows 4.685 mA in the 4.3 um of M6 between that centre and the nearest M7 via on
every strap of ``u_accum0``, which accounts for 26 of the 27.8 mV. Inside the partition the current
enters each pin along its whole length from the partition's own grid, where the partition's own run
reads 0.32 %. In the same run the top's own cells read at most 2.12 mV (0.30 %) on VDD and 2.39 mV
(0.34 %) on VSS. The item stays open as a tool item, and ``make ir-sum`` stands in.

``drc``. One V0.M1.AUX.3 marker sits at a pin of ``_11600_`` (OR2x2) in the top region, where the
router's M1 wire meets the cell's V0. Both partitions have none. It needs an ECO reroute of that net,
which is not done yet.

``levels``. The walker's report of the time said FAIL on mutants (24 of 30). With the
``walker_paths`` case the walker's third run gives SIGNOFF PASS, and the top's ``levels`` check, run
alone afterwards, passes::

    PASS  levels       2 of 2 items passed, 7 s

The top was not run whole again in this pass, so its recorded verdict stays FAIL, with ``ir`` and
``drc`` open in ``signoff/pending``.

The run's figures were written to ``runs/signoff.csv`` with ``--record``.
