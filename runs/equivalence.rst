Equivalence of the netlists
===========================

Every level is proved equal to its RTL twice: once for the synthesized netlist and once for the
netlist written from the newest layout database of the flow (``6_final`` once the level has been
routed). The reference is built from the level's own file list (``design.json`` for the top,
``designs/LEVEL.json`` for the partitions). SRAMs are compared at their pins, and at the top the two
partitions are read as their Liberty views, so they too are compared at their pins. You run the
proofs with::

    make equiv-all          # layout netlist of every level, as CI runs it
    make equiv-synth-all    # synthesized netlist of every level
    make equiv-ppht_accum   # one level (also equiv-ppht_walker, equiv-keady_ppht, equiv-synth-LEVEL)

Each proof uses ``EQUIV_THREADS`` threads (2) and fails when it has no answer after
``EQUIV_BUDGET_S`` seconds (600). Only a proof of equivalence passes. A difference fails, and so does
a proof that ends without an answer, since a real fault can end that way. Setting ``EQUIV_AFTER=final``
makes each layout proof run the flow to that target first. The settings and the scripts are in
``tools/equiv.mk`` and ``tools/equiv/``.

What is claimed
---------------

Every power-up state of the netlist behaves as some power-up state of the RTL, and from there the two
agree at every output and at every pin of an SRAM or partition, on every cycle. Registers are matched
by behaviour, not one to one. Scan enable is held at 0. The own scan chains of a level are stitched
after placement while the RTL ties their outputs low, so ``scan_out`` is taken off both designs. The
bits that come from other levels (``scan_out[7:2]`` of the accumulator, ``scan_out[9:0]`` of the top)
are brought back on a port of their own and are compared.

The top has two clocks, and its proof runs with the control rule off, because no proof is found with
it on. Glitches on clocks and resets and the crossings between ``clk`` and ``reg_clk`` are therefore
not checked here. The top's proof also lets an x of the RTL take any value (see below).

Results
-------

The databases are those of the latest full flow run, and every proof ran at 2 threads. Cells are
standard-cell instances in the proved netlist, with taps, fillers and decaps left out. Outputs are the
output bits compared.

=============  ===========  =======  ==========  ===================  =======  ============  =======  ======
Level          Netlist      Cells    Scan flops  Boxes                Outputs  Result        Proof    Memory
=============  ===========  =======  ==========  ===================  =======  ============  =======  ======
ppht_accum     routed       34,126   4,988       16 SRAMs             106      equivalent    21 s     1.0 GB
ppht_accum     synthesized  27,973   0           16 SRAMs             106      equivalent    20 s     1.1 GB
ppht_walker    routed       11,177   2,191       12 SRAMs             78       equivalent    8 s      0.4 GB
ppht_walker    synthesized  8,505    0           12 SRAMs             78       equivalent    10 s     0.4 GB
keady_ppht     routed       10,531   2,151       2 SRAMs, 5 blocks    110      equivalent    6 s      0.3 GB
keady_ppht     synthesized  9,061    0           2 SRAMs, 5 blocks    110      equivalent    5 s      0.4 GB
=============  ===========  =======  ==========  ===================  =======  ============  =======  ======

Each make target took 2 to 3 s more than its proof, for the reference and the netlist. The whole set
takes about 85 s, so no level needs to be split.

Bringing up the top
-------------------

The partitions were proved as soon as the scan outputs were taken off. The top took these steps.

With the partitions as black boxes written from the RTL, the checker could not read the synthesis
stages that guide it, because those stages instantiate the partitions as Liberty cells and hold no
box for them. The partitions are now read as their Liberty views on both sides, and the stages are
read. That alone still gave no answer.

The checker then pointed at ``m_axis_tvalid`` and the output queue's head register. The queue reads
its three-entry ring with a two-bit pointer, and the RTL gives x when the pointer is 3. The pointer
never reaches 3 from reset, but a proof that must match every value of that x has to show it. With an
x of the RTL allowed to take any value, the proof takes 4 s. Note that this applies to every x of the
top's RTL, which also has x as the default of eight selectors elsewhere. Guarding the ring read in
``rtl/top/ppht_output_queue.v`` should let the top go back to the stricter setting, which has to be
tried again then.

======================================================  ===========  ========
Top proof                                               Result       Time
======================================================  ===========  ========
Partitions as RTL black boxes, stages not read          no answer    406 s
Partitions as Liberty views, stages read                no answer    418 s
The same, with both resets held for 8 cycles            no answer    622 s
Any value for an x of the RTL                           equivalent   4 s
The same, with the control rule on                      no answer    388 s
======================================================  ===========  ========

The first version took the whole ``scan_out`` port off both designs, which left 6 bits of the
accumulator and 10 of the top unchecked. A wrapper module around both designs brought them back, but
its names no longer matched the synthesis stages, so the accumulator took 115 s instead of 14 s and
the top gave no answer after 391 s. The port is now split in place on both sides, with the names kept.

Seen to fail
------------

A copy of the routed accumulator netlist with one AND2 changed to an OR2 (instance ``_37525_``) failed
after 62 s as not equivalent, at bit 36 of an SRAM's write data in group 3, lane 0. A copy of the
routed top netlist with one NAND2 changed to a NOR2 (instance ``_11566_``) ended after 402 s with no
answer, which fails. The unchanged top proof with a budget of 1 s also ended with no answer and
failed. The checker's lines for these runs are in ``tools/equiv/excerpts.rst``.

Not checked
-----------

The own scan chains (``scan_out`` of each level's own chains, and every path from ``SI``) are left to
the scan shift simulation. Glitches and clock-domain crossings at the top are left to the sign-off
crossing check. Taps, fillers and decaps are left out of the proved netlists, and supply pins are not
compared. The top trusts each partition's pins, and the partition proofs cover what lies behind them.
A fault in the top can end with no answer rather than a difference, and then costs about 7 minutes
before it fails.
