Flat timing, clock skew and IR across the levels
================================================

The three checks across the levels (``make flat-timing``, ``make clock-report`` and ``make ir-sum``)
were first run on the routed databases of every level, the top included, on 3 threads. The results
below are from the DEFs with MD5 sums ``c61746c2`` (``ppht_accum``, written at 09:33), ``baf79d11``
(``ppht_walker``, 09:34) and ``07773fae`` (``keady_ppht``, 09:54). Two earlier top routes (09:17 and
09:35) were also timed while the scripts were being written, and are named where they differ.

Extraction
----------

The first extraction ran in the layout tool. On ``ppht_accum`` it gave a median total capacitance 14 %
above that of the sign-off run's SPEF of the same layout, with resistances within 2 % once the via
resistances were set. Without them the tool guessed the cuts' resistance, and the median net resistance
came out at 0.36 of sign-off's. The same script run in OpenROAD gave sign-off's SPEF, net for net::

    layout tool   37193 nets   cap median 1.139   res median 0.980   (against sign-off's SPEF)
    OpenROAD      37193 nets   cap median 1.000   res median 1.000

The extraction step therefore runs in OpenROAD. On the top of 09:17 the choice moved the flat worst
setup slack at SS from +15.5 ps (layout tool's parasitics) to +23.6 ps, and hold from +25.8 to +25.4 ps.

Timer
-----

The timing sessions stay in the layout tool, although it disagrees with sign-off's timer on a level
alone. With the sign-off run's own netlist, SPEF and constraints of ``ppht_accum``:

=============================  ==============  =============  ========================
Timer                          Setup, SS       Hold, SS       Mean clock latency, SS
=============================  ==============  =============  ========================
sign-off's report              +19.1 ps        +28.5 ps       231.0 ps
OpenROAD, these scripts        +19.1 ps        +28.5 ps       231.0 ps
layout tool, these scripts     +14.8 ps        +9.3 ps        248.7 ps
=============================  ==============  =============  ========================

The difference is in sign-off's timer. On sign-off's worst path (``pk_in_count[22]`` to
``return_count[22]``) the two timers part at the first clock buffer::

    OpenROAD      2.3   11.3   20.5   39.3 ^ clk_root/Y (BUFx6f_ASAP7_75t_SL)
    layout tool  11.2   27.1   25.4   43.9 ^ clk_root/Y (BUFx6f_ASAP7_75t_SL)

The SPEF gives the net ``clk_root`` 8.9 fF, but the net bears the name of a cell, and OpenROAD's reader
drops its wire (``report_net clk_root``: wire capacitance 0.00). It leaves 40 drivers of ``ppht_accum``
unannotated and 336 partly annotated, where the layout tool annotates all of them and warns of the
names (1639 nets in the flat design). Sign-off's slack of that path is 19.1 ps against 16.7 ps
with every wire counted. The flow's netlists should give these nets names of their own.

Port reference
--------------

The first flat run missed setup on the top's input ports::

    u_loader.fifo_count_q[1]$_SDFF_PP0_/D   975.64 1006.64  -31.00 (VIOLATED)
    Startpoint: s_axis_tvalid (input port clocked by clk)
     397.32  397.32   clock network delay (propagated)
     290.00  687.32 ^ input external delay

The top's constraints count the port budgets from the register nearest the mean clock arrival. In the
flat design that mean took in the partitions' 22,000 registers, which are clocked up to 150 ps after the
top's, so the input delay started 397 ps after the clock edge in place of about 330. The flat session now
leaves the partitions' registers out of ``all_registers`` while the constraints are read, which gives the
reference of the top alone. The worst setup slack went from -31.0 ps to +15.5 ps, against +14.7 ps in
the top's own final report.

Unannotated boundary nets
-------------------------

The first fault run removed the top's net into ``u_accum0/bc_in_valid`` from the top's SPEF. The check
did not fail: the timer reported every loaded driver annotated, since ``u_accum0``'s part of the same flat
net had parasitics, and took the top's wire of about 14 um as ideal. The checks now compare every
level's SPEF with the routed nets of its DEF before timing, and the fault is refused::

    flat_timing: FAIL build/hier/faults/flat_timing/unannotated.spef leaves out 1 routed nets of
    build/keady_ppht/6_final.def, such as _03343_

Stale sign-off parasitics
-------------------------

The sign-off run of ``ppht_accum`` started at 09:21 on the DEF of 09:15, and the flow rewrote that DEF at
09:33 with 253 fewer nets. The run's report, written at 09:44, lists the SHA-256 of the new DEF,
so the first rule (take the run's SPEF where the report lists the current DEF) chose the SPEF of the
old layout. The flat session then found 8 drivers partly annotated and stopped. A sign-off SPEF is now
taken only if it is also newer than the DEF and the run's netlist equals the one written from the DEF.
The IR sum likewise requires the ir check's voltage files to be newer than the DEF.

Results
-------

Flat timing passes in both modes at both corners:

======  ======  ===========  ==========  ==================================================================
Mode    Corner  Setup (ps)   Hold (ps)   Worst setup path
======  ======  ===========  ==========  ==================================================================
func    SS      +27.8        +25.4       ``u_dispatcher.count_q[9]`` to ``u_dispatcher.product2_q[11]``
shift   SS      +158.6       +25.4       ``u_register_bridge.hold_addr_q[0]`` to ``read_data_q[21]``
func    FF      +192.9       +9.6        ``m_axis_tready`` to ``u_output_queue.count_q[1]``
shift   FF      +429.1       +9.6        ``u_register_bridge.hold_addr_q[5]`` to ``read_data_q[3]``
======  ======  ===========  ==========  ==================================================================

The worst hold path lies inside ``u_accum0``, on a lane's scan input (9.6 ps at FF).

Every bus hop meets setup and hold. The narrowest are the pixel-map write's ready (+150.3 ps) and the
segment bus (+151.2 ps) from ``u_walker`` at SS, and the walk bus from ``u_walker`` (+59.7 ps hold) at FF.
The clock feedthrough takes 44.4 to 44.8 ps from each accumulator partition to the next at SS and 29.4 to
29.5 ps at FF.

===============  ====================  ====  ====================  ========  ==========  ==========
Bus              Hop                   Bits  Main layers           Repeat.   Setup SS    Hold FF
===============  ====================  ====  ====================  ========  ==========  ==========
broadcast        top to u_accum0       21    M5, M4, M3, M6        5         +274.5      +73.9
broadcast        top to u_accum3       21    M5, M3, M4            11        +255.8      +70.9
peak return      u_accum3 to u_accum2  51    M5, M3                5         +319.3      +96.8
peak return      u_accum0 to top       68    M5, M4, M2, M3        6         +359.1      +65.3
pixel-map write  top to u_walker       141   M6, M5, M4, M3, M7    3         +228.0      +69.8
segment          u_walker to top       55    M6, M5, M7, M4        4         +151.2      +90.1
walk             u_walker to top       1     M3, M6, M5            2         +427.2      +59.7
===============  ====================  ====  ====================  ========  ==========  ==========

The full table, one row for each of the 20 hops, is written to ``build/hier/flat/bus_plan.rst``.

The clock report passes. The mean latency of each level's registers in the flat design:

==========  ====================  ====================
Scope       Mean latency, SS      Mean latency, FF
==========  ====================  ====================
top         320.9 ps (skew 6.4)   210.5 ps (skew 7.9)
u_accum0    328.8 ps (skew 8.6)   215.1 ps (skew 13.9)
u_accum3    463.3 ps (skew 8.6)   303.6 ps (skew 13.9)
u_walker    319.7 ps (skew 22.2)  207.6 ps (skew 18.4)
==========  ====================  ====================

Each accumulator partition's registers sit 245.0 to 253.6 ps (SS) behind its own clock pin. Across the
boundaries, the return stations launch at most 46.9 ps later than they capture (budget 100 ps). The
largest skew on a balanced boundary is 11.2 ps, on the pixel-map write into ``u_walker`` (budget 36 ps).
The top's balance to ``u_accum0`` moved with each top route:

===========  =======================================
Top route    Skew between the top and ``u_accum0``
===========  =======================================
09:17        14.6 ps
09:35        31.9 ps
09:54        10.3 ps
===========  =======================================

Faults
------

Each check failed on its damaged inputs under ``build/hier/faults/``:

==================  ================================================  ===========================================
Check               Damage                                            Result
==================  ================================================  ===========================================
flat timing         1000 times the resistance into u_accum0's         broadcast setup -2063.1 ps at SS, exit 1
                    broadcast input
flat timing         that net left out of the top's SPEF               refused, exit 1
clock report        1000 times the resistance between the clock       return stations' skew 2015.5 ps, exit 1
                    feedthrough buffers of ppht_accum
clock report        ppht_accum_ss.lib missing                         refused, exit 1
IR sum              a partition's own drop raised to 16 mV            u_accum3 VDD 22.00 mV over 21.0 mV, exit 1
IR sum              top's report missing, no drop figures, a          each refused, exit 1
                    partition not in the voltage file, stale reports
==================  ================================================  ===========================================

Run times
---------

==================================  ==========
Step                                Wall time
==================================  ==========
extraction of the three levels      42 to 52 s
make flat-timing (four sessions)    47 to 74 s
make clock-report (eight sessions)  35 to 43 s
make hier-faults                    102 to 116 s
==================================  ==========

What was not checked
--------------------

The IR sum has not run on real figures. No level has a whole sign-off run on its current DEF: the top's
and the walker's have none, and the one of ``ppht_accum`` was made on an older DEF and its power and ir
checks stopped (``yosys exited with 1 ... Cannot add cell `\bc_in_op_0__root'``, the same naming fault as
above). The script stops there with exit 1, and its sum was tested only on the reports that the fault
run builds. The flat timing used the own extraction at every level for the same reason. Setup at FF and
hold at SS are timed and judged, but the bus table shows only setup at SS and hold at FF.
