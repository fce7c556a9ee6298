Floorplan and scan check
========================

The floorplan check holds each placed level to the floorplan and scan targets of the
plan. It reads the level's DEF with the ASAP7 technology and cell LEFs, the SRAM LEFs
and, at the top, the abstracts of the two partitions. It then prints one line for each
item with its status, its figure and its target. CI runs it after placement through
``make check``.

Running the check
-----------------

Run it from the top of the checkout, after the flow has placed every level::

    python3 scripts/check_floorplan.py --build build

The check prints its progress, one line for each item and a summary. It exits with 1
when an item fails or could not be evaluated, and with 0 only when every item passes.
A missing DEF, LEF, flow setting or document section fails every item that needs it,
and so does a DEF statement that the check cannot read.

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--build DIR``
     - Build folder with one folder per level (default ``build``).
   * - ``--level NAME``
     - Check one level (``ppht_accum``, ``ppht_walker`` or ``keady_ppht``). You can give
       it more than once. All three levels are checked by default.
   * - ``--def PATH``
     - Check this DEF instead of ``DIR/NAME/3_place.def``, for example the routed one.
       It needs exactly one ``--level``.
   * - ``--before-stitch``
     - Report unstitched scan chains as ``WAIVED`` instead of ``FAIL``, for a DEF that was
       written before the chains were stitched. On a floorplan DEF, the items that need
       placed cells (halo, overlap and channels) still fail.
   * - ``--interface PATH``
     - Take the pin order table from this document instead of ``doc/interface.rst``.
   * - ``--targets PATH``
     - Use another targets file instead of ``scripts/floorplan_targets.json``.

The targets are kept in ``scripts/floorplan_targets.json``, each with the reason for its
value. Change a target there, never in the script.

Items
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Levels
     - Passes when
   * - utilization
     - partitions
     - Cells and macros cover 62 % of the core at the floorplan, within 1.5 points
   * - outline
     - top
     - The die is twice as high as it is wide, within 1 %, with its origin at (0, 0)
   * - macro halo
     - all
     - No standard cell, tap included, comes within 1 um of a macro
   * - macros in core
     - all
     - Every macro lies inside the core
   * - macro overlap
     - all
     - No macro overlaps another macro or a standard cell
   * - channels
     - all
     - Every plain channel is at most 12 um wide
   * - macro orientation
     - all
     - The pin edge of every SRAM faces at least 12 um of free space
   * - pin sides
     - all
     - Every signal pin is on its edge (see below)
   * - pin partners
     - ``ppht_accum``
     - Every north pin lies at exactly the x of the south pin that it meets above
   * - pin order
     - top
     - The south pins run from west to east in the order of the interface document
   * - partition stack
     - top
     - The accumulator partitions stand unrotated, their feedthrough pins meet, and the
       walker's pins face west
   * - routing layers
     - all
     - Settings, wires, vias and pins stay within M1 to M6 (partitions) or M1 to M7 (top)
   * - scan flops
     - all
     - Every flop is a scan flop, apart from those of the reset synchronizers
   * - scan chains
     - all
     - Each chain runs from its scan input to its scan output, and every scan flop is on
       exactly one chain
   * - scan domains
     - all
     - All flops of a chain take the chain's clock
   * - scan chain ends
     - all
     - No chain ends on the first stage of a ``ppht_sync2``
   * - scan hookup
     - top
     - The top's chains 0 to 9 reach the partitions and pass up the stack, and the unused
       scan inputs of the upper partitions are tied
   * - scan enable
     - all
     - ``scan_en`` reaches every SE pin through non-inverting buffers only
   * - SLVT share
     - all, and the design
     - At most 35 % of the standard cells are SLVT cells

An item that reports a figure without a target, such as the placed utilization of the
top, is printed as ``INFO`` and never fails.

How the figures are taken
-------------------------

Standard cells are the cells of class ``CORE``. Taps, fill and decap cells (classes
``CORE WELLTAP`` and ``CORE SPACER``) count neither as cells for utilization nor for the
SLVT share. Macros are the cells of class ``BLOCK``, which at the top include the
partitions.

The core is rebuilt from the rows. The rows beside a macro at the core edge are cut
away, so the box of the remaining rows can fall short of the core (in ``ppht_walker``
the east column of SRAMs removes every row at the east edge). The check takes the
margin at the south-west corner from the rows, assumes the same margin at the
north-east corner, and rounds the far edges down to whole sites and rows, as the
floorplan does. Utilization is taken on ``2_floorplan.def`` because placement adds
buffers. If that file is missing, the check reads the figure from ``2_floorplan.log``,
and it fails if neither exists. The placed figure is printed beside it.

A channel is the gap on one side of a macro, up to the nearest macro that faces it or
up to the core edge. Gaps narrower than one row (0.27 um) are taken as abutment. A
channel is plain when no standard cell lies in it, and otherwise it is a logic
channel. The check lists every channel with its width and cell count, and it merges
the pieces of one channel that run past several macros.

The pin edge of each SRAM is found from the pin shapes in its LEF and turned with the
orientation of the instance. The free space in front of that edge must be wider than
the widest plain channel, so that the pins always face a logic channel. The check
lists each column with the orientations of its SRAMs and the side that their pins
face.

The pin sides are read from the pin shapes in the DEF. In ``ppht_accum`` the south
edge takes ``bc_in_*``, ``pk_out_*``, ``acc_id_in``, ``rst_n``, ``clk``, ``scan_en``,
``scan_in`` and ``scan_out``, and the north edge takes the feedthroughs. Each north pin
must meet, at the same x, the south pin of the partition above that it drives or is
driven by:

.. list-table::
   :header-rows: 1

   * - North pin
     - South partner
   * - ``bc_out_*[i]``
     - ``bc_in_*[i]``
   * - ``pk_in_*`` channel c
     - ``pk_out_*`` channel c
   * - ``acc_id_out[i]``
     - ``acc_id_in[i]``
   * - ``rst_n_out``, ``clk_out``, ``scan_en_out``
     - ``rst_n``, ``clk``, ``scan_en``
   * - ``scan_fwd_out[i]``
     - ``scan_in[i]``
   * - ``scan_ret_in[i]``
     - ``scan_out[i]``

Every pin of ``ppht_walker`` is on the west edge. Every signal pin of ``keady_ppht`` is
on the south edge, in the order of the numbered list under "South-edge pin order" in
``doc/interface.rst``. The list must be numbered from 1 without a gap and name each pin
once, or the item fails.

The routing layers come from three places: the ``*_layers`` settings in
``flow/NAME/setup.tcl``, every layer that the level's own flow scripts name, and the
wires, vias and pins of the DEF, the power grid included.

Scan chains are traced on the DEF's nets. From the scan input, the trace passes through
buffers and inverters to exactly one SI pin, then from that flop's QN or Q to the next
SI pin, until it reaches the scan output. A fork, a loop, a break or a flop that is on
no chain fails the item. The clock of each flop is traced back through buffers,
inverters and clock gates to a port. The non-scan flops that are allowed, and the first
stages that must not end a chain, are found from the instances of ``ppht_reset_sync``
and ``ppht_sync2`` in ``rtl/``, so a renamed instance is followed. The SE pins are
traced back through buffers alone. When an inverter is met, the item fails and names
the inverters, even if the polarity is kept.

The design SLVT share counts each level once for every placed copy, so the accumulator
partition is counted four times. It is printed only when all three levels are checked.

What the check does not hold
----------------------------

The check reads geometry and connectivity only. It does not check timing, design
rules, routing congestion, the power grid, IR drop or pin spacing on the tracks. These
are covered by the sign-off run. It does not simulate the scan chains, so a chain that
is connected but shifts wrong data (for example through a wrong clock edge) is not
caught here. The halo is held as a keep-out for cells only, not for wires. The check
does not read a scan-chain section of the DEF, and it does not check the test enable of
the clock gates. At the top, the partitions are seen through their abstracts, so a fault
inside a partition is found only by that partition's own check. The core margin at the
north-east corner is assumed equal to the one at the south-west corner.

Fault tests
-----------

``tests/faults/run_faults.py`` shows the check failing. It first runs the check on the
undamaged layouts. Then, for each fault, it builds a folder under
``build/checks/faults/`` with links to the original files and a damaged copy of one
DEF or document, and it runs the check on that folder. A fault is caught only when the
check exits with 1 and the named item fails with the expected reason. The script exits
with 1 if any fault is missed or if the item does not pass on the undamaged layout::

    python3 tests/faults/run_faults.py --build build

.. list-table::
   :header-rows: 1

   * - Fault
     - Level
     - Damage
     - Item that must fail
   * - ``moved_north_pin``
     - ``ppht_accum``
     - ``bc_out_x[3]`` moved 0.048 um east
     - pin partners
   * - ``mirrored_macro``
     - ``ppht_accum``
     - A west SRAM of lane group 1 placed N, with its pins toward the 2 um back-to-back
       gap
     - macro orientation
   * - ``pin_order_swap``
     - ``keady_ppht``
     - ``s_axis_tdata[0]`` and ``s_axis_tdata[1]`` swapped
     - pin order
   * - ``chain_break``
     - ``ppht_walker``
     - One SI pin taken off its net
     - scan chains
   * - ``wide_plain_channel``
     - ``ppht_accum``
     - The same SRAM moved 12 um east, which leaves a 14 um gap without cells behind it
     - channels
   * - ``wire_on_m7``
     - ``ppht_accum``
     - A wire on M7 added to a partition net
     - routing layers
   * - ``bad_pin_table``
     - ``keady_ppht``
     - The pin order table numbered with a gap
     - pin order
   * - ``missing_def``
     - ``ppht_walker``
     - The placed DEF removed
     - every item
   * - ``unreadable_line``
     - ``ppht_walker``
     - One ``ROW`` statement misspelt
     - every item
