RTL freeze
==========

The RTL is frozen at commit ``2cc0304``. From then on an RTL change needs a reason from a report, a
review finding or a failing test.

Changes before the freeze
-------------------------

One RTL change followed from the first full pass. The top's equivalence proof (``make
equiv-keady_ppht``) gave no answer while an unknown of the RTL was held to the RTL, because the
output queue read its ring of three entries by a 2-bit pointer, which the RTL gives as unknown at
the unused value 3::

    equiv: no answer after 418 s        (golden_x free, before)
    equiv: layout equivalent after 3 s  (golden_x free, after 2cc0304)

The ring is now read by an explicit select, which reads slot 0 at the unused value. The testbench
passed unchanged (``signoff run --only lock,design,bench``, 16 of 16 items).

Findings that changed no RTL
----------------------------

=====================================================  ==============================================
Finding                                                Handled by
=====================================================  ==============================================
``acc_id_in`` to ``acc_id_out`` missed setup by 61 ps  no setup check on that static path, with its
                                                       reason in the SDC and in doc/plan.rst
Top ``scan_in`` through three partitions missed        no setup check in functional mode, where the
setup by 201 ps                                        scan inputs carry no data; timed in shift mode
Mutants surviving in the accumulator lanes             the ``sensitive`` case (runs/mutants.rst)
Buffer and net of one name in the final netlist        the layout scripts (flow/lib/buffers.tcl)
=====================================================  ==============================================

Every level met setup at SS and hold at FF after routing, and flat timing across the levels met
both in both modes, so no other path called for a change of the RTL.
