# Keady-PPHT

Keady-PPHT finds straight line segments in a 512 x 384 binary edge map with the progressive
probabilistic Hough transform. It takes the edge map over a 64-bit AXI4-Stream port, votes
randomly drawn edge pixels into a 256-angle by 512-bin histogram held in four identical
accumulator partitions, walks each line whose bin reaches the threshold, and sends every
segment long enough as one 64-bit AXI4-Stream beat. It is built in ASAP7 for 1.4 GHz as one
top, `keady_ppht`, with four copies of the accumulator partition `ppht_accum` and one walker
partition `ppht_walker`, and 78 SRAM macros.

![Routed top level](runs/img/keady_ppht_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and south-edge pin
order are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). All four accumulator positions use one partition
master, and the top ties off `u_accum3`'s unused north inputs.

## Status

Every level is routed to GDS at full size from the committed files (`make final-all`, about
four minutes on 8 threads), and a whole `signoff run` of each level has been made in both modes.
The RTL is frozen at commit `2cc0304` (see [runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The
design is not signed off: both partitions give SIGNOFF PASS, and the top has two open items, listed
with their figures in [signoff/pending](signoff/pending). The figures below come
from the layouts of commit `0df8995` and the sign-off runs recorded in
[runs/signoff.csv](runs/signoff.csv).

| Level | Sign-off verdict | Record |
|---|---|---|
| `ppht_accum` | SIGNOFF PASS, 27 checks passed | [runs/signoff_ppht_accum.rst](runs/signoff_ppht_accum.rst) |
| `ppht_walker` | SIGNOFF PASS, 27 checks passed | [runs/signoff_ppht_walker.rst](runs/signoff_ppht_walker.rst) |
| `keady_ppht` | SIGNOFF FAIL on `ir` (a tool item), one DRC marker (V0.M1.AUX.3) and `levels`, which read the walker's earlier report and passes when run again alone; 26 checks passed | [runs/signoff_keady_ppht.rst](runs/signoff_keady_ppht.rst) |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 714 ps | setup slack at sign-off: accumulator +16.9 ps, walker +35.0 ps, top +37.4 ps; flat across the levels +33.0 ps | sign-off runs, `make flat-timing` |
| Hold at SS and FF | 8 ps uncertainty | hold slack at sign-off: accumulator +9.6 ps, walker +10.4 ps, top +8.3 ps; flat +8.3 ps at FF | sign-off runs, `make flat-timing` |
| Register clock, scan shift, modes | 250 MHz asynchronous, 100 MHz, `func` and `shift` | every level timed in both modes at SS, TT and FF | sign-off runs |
| Port delays | 290 ps in, 320 ps out, 1.8 ns on the register port | the top's `sdc` check passes | sign-off run of the top |
| Starting utilization | 62 % per partition | 62.2 % accumulator, 62.0 % walker | `make check` |
| Plain channels | at most 12 um | 2.0 um in the partitions | `make check` |
| Routing layers | partitions M1 to M6, top M1 to M7 | no wire above M6 in a partition or above M7 at the top | sign-off `routing`, `make check` |
| SLVT share | at most 35 % of cells | 18.7 % accumulator, 12.5 % walker, 5.3 % top, at the first routing | [runs/first_route.rst](runs/first_route.rst) |
| Static IR drop | 3 % per rail, 1.5 % per level | accumulator 0.32 %, walker 1.03 %, top 3.97 % at the partition centres (a tool item, see below), 0.34 % over its own cells; partition plus top at most 1.34 % | sign-off runs, `make ir-sum` |
| Cycles per update (`bench_update_cycles`) | at most 8.0 | 8.00 on RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Launch-to-decision latency (`bench_max_decision_latency`) | at most 25 cycles | 21, asserted after every frame of every run on RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Clock skew across the levels | not given | at most 46.9 ps at the return stations against a budget of 100 ps | `make clock-report` |
| Cells | about 290,000 (62,000 per accumulator partition) | 4 x 34,126 + 11,407 + 10,563 placed cells at sign-off (129,306 over all levels as sign-off counts them) | sign-off runs |

`LANES` stays at 16, since 16 lanes (28,409 cells at the first synthesis) come nearer the planned
62,000 cells per accumulator partition than 8 lanes (15,705). Every level is well short of its
estimate, and no level is padded ([runs/first_synthesis.rst](runs/first_synthesis.rst)). The
outline was derived again for 62 % starting utilization: 278.1 x 556.2 um.

The top's `ir` check is open as a tool item. It puts each partition's whole power at the centre of
each of the partition's M6 supply pins, so the current crosses a few microns of one M6 strap to the
nearest M7 via, and that strap reads 3.97 % at `u_accum0`'s centre. Inside the partition the current
enters each pin along its whole length from the partition's own grid. `make ir-sum` stands in: it
adds each partition's own drop from its own sign-off run to the worst drop over the top's own cells
in the top's run, and every sum stays under 3 %.

The SRAMs have only typical timing views, so figures on paths through them are estimates, and the
kit has no GDS for them, so their cells stay empty in the GDS and sign-off's DRC and LVS take them
at their LEF pins.

## Bus plan

Every top-level bus with its width, the layers its wires take, its stations, the repeaters on
its worst path and the partitions it passes through, with its worst slack from flat timing of
the routed top linked with every routed partition and their extracted parasitics
(`make flat-timing`, [runs/flat_timing.rst](runs/flat_timing.rst)). All buses close with
margin at both corners and in both modes.

| Bus | Hop | Bits | Layers (share of length) | Stations | Repeaters | Fed through | Worst setup at SS (ps) | Worst hold at FF (ps) |
|---|---|---|---|---|---|---|---|---|
| broadcast | top to u_accum0 | 21 | M5 30 %, M6 30 %, M3 20 %, M4 14 % | 1 (launch register) | 5 | none | 308.5 | 68.4 |
| broadcast | top to u_accum1 | 21 | M3 41 %, M5 28 %, M6 26 % | 1 (launch register) | 7 | u_accum0 | 298.1 | 68.3 |
| broadcast | top to u_accum2 | 21 | M3 49 %, M5 27 %, M6 20 % | 1 (launch register) | 9 | u_accum0, u_accum1 | 286.5 | 68.2 |
| broadcast | top to u_accum3 | 21 | M3 54 %, M5 27 %, M6 16 % | 1 (launch register) | 11 | u_accum0, u_accum1, u_accum2 | 275.0 | 68.2 |
| peak return | u_accum3 to u_accum2 | 51 | M5 84 %, M3 14 % | 1 a hop, 4 from u_accum3 | 5 | none | 319.3 | 96.8 |
| peak return | u_accum2 to u_accum1 | 51 | M5 84 %, M3 14 % | 1 a hop, 4 from u_accum3 | 5 | none | 319.3 | 96.8 |
| peak return | u_accum1 to u_accum0 | 51 | M5 84 %, M3 14 % | 1 a hop, 4 from u_accum3 | 5 | none | 319.4 | 96.9 |
| peak return | u_accum0 to top | 68 | M5 53 %, M4 28 %, M2 8 %, M3 8 % | 1 a hop, 4 from u_accum3 | 4 | none | 375.2 | 61.3 |
| pixel-map write | top to u_walker | 141 | M6 45 %, M5 20 %, M3 11 %, M4 10 %, M7 8 % | 1 | 7 | none | 173.3 | 79.3 |
| pixel-map write | u_walker to top | 1 | M6 29 %, M5 25 %, M3 22 %, M4 18 %, M2 6 % | 1 | 5 | none | 71.4 | 81.2 |
| pixel state | top to u_walker | 20 | M6 42 %, M5 20 %, M3 19 %, M4 10 %, M2 8 % | 1 each way | 6 | none | 256.3 | 85.4 |
| pixel state | u_walker to top | 2 | M6 62 %, M3 27 %, M5 7 % | 1 each way | 3 | none | 399.7 | 71.4 |
| walk | top to u_walker | 27 | M3 45 %, M5 20 %, M1 20 % | 1 each way | 5 | none | 235.9 | 101.5 |
| walk | u_walker to top | 1 | M5 39 %, M6 37 %, M3 15 %, M4 7 % | 1 each way | 3 | none | 399.3 | 70.6 |
| un-vote | u_walker to top | 19 | M6 66 %, M4 12 %, M5 11 %, M3 9 % | 1 each way | 3 | none | 167.8 | 63.4 |
| un-vote | top to u_walker | 1 | M3 70 %, M6 20 %, M4 6 % | 1 each way | 5 | none | 322.6 | 100.8 |
| segment | u_walker to top | 55 | M6 60 %, M5 16 %, M4 10 %, M7 8 %, M3 5 % | 1 each way | 6 | none | 141.6 | 89.0 |
| segment | top to u_walker | 1 | M7 26 %, M3 25 %, M5 20 %, M6 15 %, M4 8 %, M2 5 % | 1 each way | 6 | none | 269.4 | 125.2 |
| configuration | top to u_walker | 18 | M5 44 %, M6 30 %, M3 14 %, M7 5 % | 1 (shadow register) | 5 | none | 189.4 | 117.5 |
| clock | u_accum0 to u_accum3 | 1 | M5 99 % | none | 2 a partition | u_accum0, u_accum1, u_accum2 | skew 44 to 45 a hop | skew 29 to 30 a hop |

## Use

You need the tools that `tools/` names (see [tools/README.rst](tools/README.rst) for their
versions and which one runs each step), the open tools OpenROAD, Yosys, Verilator and KLayout
with the ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow`), and the sign-off command `signoff`,
which is the project's sign-off. Make `build/` a link to a folder under `/var/cache` if you want
results to survive a fresh checkout.

| Command | What it does |
|---|---|
| `make model` | runs the reference model's self-test and regenerates `tests/cases/` |
| `make unit` | runs the unit benches of the accumulator, the walker and the top |
| `make bench` | runs the testbench through `signoff run --only lock,design,bench` |
| `make final-all` | synthesizes, places and routes every level to GDS, with the partitions' views |
| `make signoff` | builds every level, signs off each and runs the checks across the levels |
| `make early` | runs `signoff run --early` on each placed level |
| `make check` | holds the levels to the floorplan and scan targets, shifts every scan chain and looks for unknowns after reset |
| `make equiv-all` | proves each level's routed netlist equal to its RTL |
| `make flat-timing`, `make clock-report`, `make ir-sum` | the checks across the levels |
| `make ci` | the test command that CI runs |

Only `SIGNOFF PASS` from `signoff run` counts as signed off.
