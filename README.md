# Keady-PPHT

Keady-PPHT finds straight line segments in a 512 x 384 binary edge map with the progressive
probabilistic Hough transform. It takes the edge map over a 64-bit AXI4-Stream port, votes
randomly drawn edge pixels into a 256-angle by 512-bin histogram held in four identical
accumulator partitions, walks each line whose bin reaches the threshold, and sends every
segment long enough as one 64-bit AXI4-Stream beat. It is built in ASAP7 for 1.4 GHz as one
top, `keady_ppht`, with four copies of the accumulator partition `ppht_accum` and one walker
partition `ppht_walker`, and 78 SRAM macros.

![Placed top level](runs/img/keady_ppht_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and south-edge pin
order are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, the reference model, the testbench and the flow through placement are in place at
full size. Clock trees, routing, GDS and a whole sign-off run of each level are not done yet,
so nothing is signed off. The figures below come from commit `a8a221d` unless a row says
otherwise. Open items are listed in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 714 ps | placed, ideal clock: accumulator -7.9 ps, walker +34.4 ps, top +11.3 ps | [runs/first_placement.rst](runs/first_placement.rst) |
| Hold at SS and FF | 8 ps uncertainty | placed, ideal clock only: -2.1 ps worst | [runs/first_placement.rst](runs/first_placement.rst) |
| Register clock, scan shift, modes | 250 MHz asynchronous, 100 MHz, `func` and `shift` | constraints pass `signoff run --early` at every level | `make early` |
| Port delays | 290 ps in, 320 ps out, 1.8 ns on the register port | constraints pass `signoff run --early` at the top | `make early` |
| Starting utilization | 62 % per partition | 62.2 % accumulator, 62.0 % walker | `make check` |
| Plain channels | at most 12 um | 2.0 um in the partitions, 6.4 um at the top | `make check` |
| Routing layers | partitions M1 to M6, top M1 to M7 | set in the flow; not routed yet | |
| SLVT share | at most 35 % of cells | 8.1 % over every placed copy | [runs/first_placement.rst](runs/first_placement.rst) |
| Static IR drop | 3 % per rail, 1.5 % per level | not measured yet | |
| Cycles per update (`bench_update_cycles`) | at most 8.0 | 8.00 on RTL | `make bench` |
| Launch-to-decision latency (`bench_max_decision_latency`) | at most 25 cycles | 21 on RTL, asserted after every frame of every run | `make bench` |
| Cells | about 290,000 (62,000 per accumulator partition) | 4 x 29,169 + 9,923 + 9,954 placed standard cells | [runs/first_synthesis.rst](runs/first_synthesis.rst) |

`LANES` stays at 16, since 16 lanes (27,895 cells) come nearer the planned 62,000 cells per
accumulator partition than 8 lanes (15,229). Every level is well short of its estimate, and no
level is padded.

## Bus plan

The top-level buses, as planned. Layers follow the top's routing (M1 to M7). Worst flat slack
is not measured yet, because no level is routed.

| Bus | Width | Path | Stations | Repeaters | Fed through | Worst flat slack |
|---|---|---|---|---|---|---|
| Broadcast | 21 | dispatcher launch register to `u_accum0`, then buffered through each partition to `u_accum3` | 1, the launch register | in each partition's feedthrough | `u_accum0` to `u_accum2` | not measured |
| Peak returns | 4 x 17 | each partition's output register, registered again in each partition below, to the peak station | 4 for `u_accum3`'s peak | in each partition | `u_accum1` to `u_accum3` | not measured |
| Clock | 1 | top tree to `u_accum0`, then a buffer chain through each partition | none | 3-buffer chain per partition | `u_accum0` to `u_accum2` | not measured |
| Pixel-map write | 141 | loader to `u_walker` | 1 | top placement | none | not measured |
| Pixel state, walk, un-vote, segment | about 120 | top region to `u_walker` and back | 1 each way | top placement | none | not measured |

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
| `make place-all` | synthesizes, floorplans and places every level |
| `make early` | runs `signoff run --early` on each placed level |
| `make check` | holds the placed levels to the floorplan and scan targets |
| `make ci` | the test command that CI runs |

Only `SIGNOFF PASS` from `signoff run` counts as signed off.
