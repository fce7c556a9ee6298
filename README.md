# Keady-PPHT

Keady-PPHT finds straight line segments in a 512 x 384 binary edge map with the progressive
probabilistic Hough transform. It takes the edge map over a 64-bit AXI4-Stream port, votes
randomly drawn edge pixels into a 256-angle by 512-bin histogram held in four identical
accumulator partitions, walks each line whose bin reaches the threshold, and sends every
segment long enough as one 64-bit AXI4-Stream beat. It is built in ASAP7 as one top,
`keady_ppht`, with four copies of the accumulator partition `ppht_accum` and one walker partition
`ppht_walker`, and 78 SRAM macros. The specification's clock is 1.4 GHz (714 ps at most), and
releases 1.3 to 1.5 are a 1.5 GHz grade (666 ps) of the same design. Release 1.4 adds spare cells
to every level for metal-only ECOs, and release 1.5, in progress, adds STATUS bit 7 (output held)
by such an ECO on release 1.4's routed top.

<img src="runs/img/keady_ppht_final.png" width="160" alt="Routed top level" align="right">

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and south-edge pin
order are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). All four accumulator positions use one partition
master, and the top ties off `u_accum3`'s unused north inputs.

## Status

Release 1.4, the 1.5 GHz grade with spare cells, is signed off at commit `cec7dcc`: in a clean
clone with an empty `build/`, `make signoff SIGNOFF_FLAGS=--record THREADS=8` passed all 17 of
its steps in 98 min 18 s (the three levels' whole sign-off runs and every check across the
levels), and `signoff run signoff/NAME.toml --release` then gave SIGNOFF PASS at every level
([runs/release_1.4.rst](runs/release_1.4.rst)). Commits after it add `make spare-join` and
NumPy to CI, extend the power analysis, and change records and documents; none changes a
layout or a sign-off input.

| Level | Release | Verdict | Checks | Run time (`make signoff`, `--release`) |
|---|---|---|---|---|
| `ppht_accum` | 1.4 | SIGNOFF PASS | 29 passed in `make signoff`, 30 passed with `--release` | 22 min 24 s, 21 min 12 s |
| `ppht_walker` | 1.4 | SIGNOFF PASS | 29 passed in `make signoff`, 30 passed with `--release` | 17 min 39 s, 15 min 42 s |
| `keady_ppht` | 1.4 | SIGNOFF PASS | 30 passed in `make signoff`, 31 passed with `--release`, `levels` on both partitions' runs | 48 min 9 s, 38 min 16 s |
| `keady_ppht_eco2` | 1.5 | not signed off | 27 passed in a clean `make signoff` at `d814dc5`; `size`, `equiv`, `gatesim` and one fault lacked the patched synthesis, and passed in a run of their own at `13fbe06`; no `--release` run | 52 min 53 s, not run |

Release 1.5 is in progress ([runs/release_1.5.rst](runs/release_1.5.rst)). In a clean clone of
`d814dc5`, `make signoff SIGNOFF_FLAGS=--record THREADS=8` passed 29 of its 31 steps in
253 min 19 s: every release 1.4 level gave SIGNOFF PASS again, every rebuilt final DEF has release
1.4's SHA-256, and the ECO's layout, spare, scan, four-state, flat timing, clock, IR, views and
pin checks passed. The ECO's sign-off and its proof failed only because `make signoff` did not
synthesize the patched RTL, which `13fbe06` adds. A clean `make signoff` with that step and the
`--release` runs at the four levels are still to run.

Release 1.4 has release 1.3's RTL, testbench, outlines, pins, south-edge pin order, constraints
and margins, with `clk` at 666 ps, and adds clusters of spare cells to every level for metal-only
ECOs. `tb/` and `tests/cases/` are the specification's and unchanged since release 1.2, and
sign-off's `lock` check compares them. The figures below are release 1.4's, from the runs above,
unless a row names another release; release 1.5's figures come from the clean `make signoff` at `d814dc5`.

Every release with its commit, its record and what it changed is listed in
[runs/releases.rst](runs/releases.rst), which also holds the longer notes on the spare cells, the
changes since release 1.0, latency and throughput, the static drop across the levels, the
hand-off views and the faults of the project's own checks. The runs of the flow at full size
are listed in [runs/runs.rst](runs/runs.rst).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 714 ps at most; 666 ps for the 1.5 GHz grade | setup slack at 666 ps: accumulator +20.6 ps, walker +25.8 ps, top +24.3 ps; flat across the levels +19.2 ps; release 1.5's top +23.0 ps, flat +19.2 ps | sign-off runs, `make flat-timing` |
| Hold at SS and FF | 8 ps uncertainty | hold slack: accumulator +9.4 ps, walker +11.9 ps, top +10.1 ps; flat +9.4 ps at FF; release 1.5's top +5.8 ps, flat +5.9 ps at FF | sign-off runs, `make flat-timing` |
| Register clock, scan shift, modes | 250 MHz asynchronous, 100 MHz, `func` and `shift` | every level timed in both modes at SS, TT and FF | sign-off runs |
| Port delays | 290 ps in, 320 ps out, 1.8 ns on the register port | the top's `sdc` check passes; the top's Liberty model meets every budget at SS, TT and FF | sign-off run of the top, `make check-views` |
| Outline | at most 154,680 um2 (278.1 x 556.2 um) | 154,679 um2 | sign-off `goals` |
| Starting utilization | 62 % per partition | 62.4 % accumulator, 62.1 % walker | `make measure` |
| Plain channels | at most 12 um | 6.6 um accumulator, 2.0 um walker | `make measure` |
| Final utilization | not given; outlines fixed | 64.6 % accumulator (64.5 % without spares), 63.2 % walker (63.0 %) | `make measure` |
| Spare cells | about 1 % of each level's cells, every site within 30 um of a cluster | 289, 272 and 364 cells (1.0 %, 3.0 %, 4.0 %) in 17, 16 and 22 clusters; farthest site 28.58, 28.46 and 29.34 um; release 1.5 uses 10 of the top's, leaving 354 and a farthest site 32.24 um from a complete cluster | `make check-spares`, `make views` |
| Routing layers | partitions M1 to M6, top M1 to M7 | signals on M2 to M6 in the partitions and M2 to M7 at the top, rails on M1 and M2 | sign-off `routing`, `make check` |
| SLVT share | at most 35 % of cells | 11.4 % accumulator, 13.1 % walker, 7.6 % top's own cells, 11.3 % of the design as instantiated | `make measure` |
| Static IR drop | 3 % per rail, 1.5 % per level | accumulator 0.30 %, walker 0.98 %, top 0.46 %; partition plus top at its worst feed via at most 1.05 % (`u_walker`, VDD) | sign-off runs, `make ir-sum` |
| Cycles per vote or un-vote (`bench_update_cycles`) | at most 8.0 | 8.00 on the RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Launch-to-decision latency (`bench_max_decision_latency`) | at most 25 cycles | 21 in every run on the RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Clock skew across the levels | not given | at most 48.2 ps at the return stations against a budget of 100 ps, 11.7 ps between the top and `u_walker` against 33 ps | `make clock-report` |
| Power | at most 420 mW on the workload (the project's goal) | 231.6 mW on the testbench's workload at TT and 666 ps, 1.19 mW of it in spare cells | sign-off `power` of the top |
| Cells | about 290,000 (62,000 per accumulator partition) | 4 x 34,059 + 12,018 + 11,022 standard cells in the final layouts (159,276 as instantiated), 1,792 of them spares | `make measure`, sign-off runs |

## Bus plan

Every top-level bus with its width, the layer that the floorplan plans for its long run and the
share of that run on it, the layers its wires take, its stations, the repeaters on its worst path,
the partitions it passes through, and its worst slack from flat timing of the routed top linked
with every routed partition and their extracted parasitics (`make flat-timing` in the release
run, at 666 ps).
The long run counts every bit's route from register to register in the planned direction. A bus is
marked off plan where more than a fifth of it lies elsewhere. Inside the accumulators the router
took up to 31 % of the broadcast's run and up to 26 % of the peak returns' off M5, mostly onto M3,
for the reason in [runs/bus_plan.rst](runs/bus_plan.rst). Every bus closes with margin at both corners and in both
modes.

| Bus | Hop | Bits | Planned layer | On plan | Off plan | Layers (share of length) | Stations | Repeaters | Fed through | Setup SS (ps) | Hold FF (ps) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| broadcast | top to u_accum0 | 21 | M5 north-south | 73 % of 1890 um | yes | M5 48 %, M6 17 %, M3 17 %, M4 13 % | 1 (launch register) | 4 | none | 261.8 | 82.2 |
| broadcast | top to u_accum1 | 21 | M5 north-south | 70 % of 3879 um | yes | M5 56 %, M3 23 %, M6 10 %, M4 8 % | 1 (launch register) | 6 | u_accum0 | 253.3 | 79.4 |
| broadcast | top to u_accum2 | 21 | M5 north-south | 69 % of 5848 um | yes | M5 59 %, M3 26 %, M6 7 %, M4 6 % | 1 (launch register) | 8 | u_accum0, u_accum1 | 242.6 | 76.7 |
| broadcast | top to u_accum3 | 21 | M5 north-south | 69 % of 7836 um | yes | M5 61 %, M3 27 %, M6 5 % | 1 (launch register) | 10 | u_accum0, u_accum1, u_accum2 | 230.1 | 74.0 |
| peak return | u_accum3 to u_accum2 | 51 | M5 north-south | 74 % of 4582 um | yes | M5 59 %, M3 21 %, M6 13 % | 1 a hop, 4 from u_accum3 | 5 | none | 271.8 | 96.4 |
| peak return | u_accum2 to u_accum1 | 51 | M5 north-south | 74 % of 4583 um | yes | M5 59 %, M3 21 %, M6 13 % | 1 a hop, 4 from u_accum3 | 5 | none | 271.7 | 96.4 |
| peak return | u_accum1 to u_accum0 | 51 | M5 north-south | 74 % of 4583 um | yes | M5 59 %, M3 21 %, M6 13 % | 1 a hop, 4 from u_accum3 | 5 | none | 271.8 | 96.2 |
| peak return | u_accum0 to top | 68 | M5 north-south | 81 % of 3592 um | no | M5 59 %, M6 15 %, M3 14 %, M4 8 %, M2 5 % | 1 a hop, 4 from u_accum3 | 6 | none | 279.2 | 71.1 |
| pixel-map write | top to u_walker | 141 | M6 east-west, M4 at the pins | 94 % of 10643 um | no | M6 42 %, M5 28 %, M3 11 %, M4 11 %, M7 5 % | 1 | 4 | none | 158.4 | 81.4 |
| pixel-map write | u_walker to top | 1 | M6 east-west, M4 at the pins | 80 % of 141 um | no | M4 24 %, M5 22 %, M6 22 %, M3 21 %, M2 11 % | 1 | 5 | none | 99.3 | 69.6 |
| pixel state | top to u_walker | 20 | M6 east-west, M4 at the pins | 89 % of 817 um | no | M5 51 %, M6 18 %, M3 17 %, M4 7 % | 1 each way | 5 | none | 214.7 | 92.4 |
| pixel state | u_walker to top | 2 | M6 east-west, M4 at the pins | 97 % of 117 um | no | M3 34 %, M6 31 %, M5 28 %, M4 6 % | 1 each way | 4 | none | 378.5 | 69.1 |
| walk | top to u_walker | 27 | M6 east-west, M4 at the pins | 89 % of 1525 um | no | M6 39 %, M3 19 %, M5 17 %, M4 15 %, M2 7 % | 1 each way | 5 | none | 196.4 | 81.9 |
| walk | u_walker to top | 1 | M6 east-west, M4 at the pins | 90 % of 44 um | no | M3 48 %, M6 35 %, M4 10 % | 1 each way | 4 | none | 354.4 | 71.5 |
| un-vote | u_walker to top | 19 | M6 east-west, M4 at the pins | 89 % of 924 um | no | M5 36 %, M6 29 %, M4 15 %, M3 14 %, M2 6 % | 1 each way | 3 | none | 136.4 | 61.4 |
| un-vote | top to u_walker | 1 | M6 east-west, M4 at the pins | 87 % of 61 um | no | M6 45 %, M5 25 %, M4 12 %, M3 10 %, M2 9 % | 1 each way | 3 | none | 282.7 | 90.3 |
| segment | u_walker to top | 55 | M6 east-west, M4 at the pins | 87 % of 2558 um | no | M5 30 %, M7 24 %, M6 21 %, M3 14 %, M4 7 % | 1 each way | 2 | none | 125.5 | 80.5 |
| segment | top to u_walker | 1 | M6 east-west, M4 at the pins | 88 % of 40 um | no | M3 32 %, M5 25 %, M7 15 %, M6 15 %, M4 10 % | 1 each way | 5 | none | 212.9 | 128.0 |
| configuration | top to u_walker | 18 | M6 east-west, M4 at the pins | 87 % of 610 um | no | M5 36 %, M3 29 %, M6 17 %, M7 11 % | 1 (shadow register) | 5 | none | 174.0 | 105.3 |
| scan chains | top to u_accum1 | 2 | M5 north-south | 37 % of 593 um | yes | M3 42 %, M5 28 %, M2 11 %, M4 9 %, M6 6 % | none | 8 | u_accum0 | 7468.3 | 119.9 |
| scan chains | top to u_accum2 | 2 | M5 north-south | 65 % of 782 um | yes | M5 51 %, M3 27 %, M2 9 %, M6 7 %, M4 6 % | none | 10 | u_accum0, u_accum1 | 7368.4 | 152.0 |
| scan chains | top to u_accum3 | 2 | M5 north-south | 43 % of 971 um | yes | M3 44 %, M5 35 %, M2 8 %, M6 7 % | none | 12 | u_accum0, u_accum1, u_accum2 | 7288.3 | 181.7 |
| scan chains | u_accum1 to top | 2 | M5 north-south | 67 % of 657 um | yes | M5 58 %, M3 26 %, M6 6 %, M4 6 % | none | 8 | u_accum0 | 7317.0 | 227.2 |
| scan chains | u_accum2 to top | 2 | M5 north-south | 86 % of 846 um | no | M5 77 %, M3 10 %, M4 6 % | none | 10 | u_accum1, u_accum0 | 7147.2 | 306.8 |
| scan chains | u_accum3 to top | 2 | M5 north-south | 67 % of 1035 um | yes | M5 60 %, M3 27 %, M6 6 % | none | 12 | u_accum2, u_accum1, u_accum0 | 6949.6 | 399.1 |
| clock | u_accum0 to u_accum3 | 1 | M5 north-south | 100 % of 284 um | no | M5 99 % | none | 2 a partition | u_accum0, u_accum1, u_accum2 | skew 46 to 46 a hop | skew 30 to 30 a hop |

## Use

You need the tools that `tools/` names (see [tools/README.rst](tools/README.rst) for their
versions and which one runs each step), the open tools OpenROAD, Yosys, Verilator, KLayout and
ngspice with the ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow`), and the sign-off command
`signoff`, which is the project's sign-off. Make `build/` a link to a folder under `/var/cache` if
you want results to survive a fresh checkout.

| Command | What it does |
|---|---|
| `make model` | runs the reference model's self-test and regenerates `tests/cases/` |
| `make unit` | runs the unit benches of the accumulator, the walker and the top |
| `make bench` | runs the testbench through `signoff run --only lock,design,bench,coverage` |
| `make final-all` | synthesizes, places and routes every level to GDS, with the partitions' views |
| `make signoff` | builds every level of release 1.4, runs each level's whole sign-off and the checks across the levels, then release 1.5's ECO with its own sign-off, its checks and views, each even after an earlier failure, and prints one table of verdicts and run times (`build/signoff/summary/summary.rst`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make early` | runs `signoff run --early` on each placed level |
| `make check` | holds the levels to the floorplan and scan targets, shifts every scan chain, looks for unknowns after reset and checks the spares |
| `make check-spares` | holds each level's spare cells to the plan in the DEFs as they stand (`SPARES_STAGE=6_final` for the final layouts; see [scripts/spares/README.rst](scripts/spares/README.rst)) |
| `make spare-join` | joins a spare flop of the accumulator to its scan chain by wiring alone and shifts the chains |
| `make equiv-all` | proves each level's routed netlist equal to its RTL |
| `make flat-timing`, `make clock-report`, `make ir-sum` | the checks across the levels |
| `make views` | writes the hand-off views of every level under `build/views/` (see [scripts/views/README.rst](scripts/views/README.rst)) |
| `make check-views` | reads the top's LEF and Liberty back and holds them to its ports, its south-edge pin order and its port budgets, and its SDC files to stand alone (see [scripts/check_views/README.rst](scripts/check_views/README.rst)) |
| `make compare-pins` | holds every level's LEF to release 1.1's outline, pins and pin order |
| `make measure` | gathers utilization, plain channels, SLVT share, clock latency and skew and each bus's worst flat slack from the final layouts into `build/measure/measure.rst` |
| `make eco2-synth`, `make eco2-layout` | synthesis of release 1.5's patched RTL, which the ECO's sign-off reads; release 1.5's metal-only ECO on release 1.4's routed top, from the final top DEF that `make views` keeps, to GDS and its picture (`doc/integration.rst`, section Release 1.5 ECO plan) |
| `make eco2-bench`, `make eco2-gates` | the patched testbench on the patched RTL, and on the ECO's synthesis and final netlist, through sign-off's function checks |
| `make eco2-bench-old`, `make eco2-gates-old` | the patched testbench on release 1.4's RTL and netlists, which must fail at the bit 7 check and nowhere else |
| `make check-spares-eco2`, `make scan-shift-eco2`, `make four-state-eco2`, `make equiv-keady_ppht_eco2` | the spare check with the ECO's used spares, scan shift through the joined flop, four-state and the proof on the ECO'd top |
| `make flat-timing-eco2`, `make clock-report-eco2`, `make ir-sum-eco2` | the checks across the levels with the ECO'd top |
| `make views-eco2`, `make check-views-eco2`, `make compare-pins-eco2` | release 1.5's hand-off views of the top under `build/views_eco2/`, their check and the pin comparison with release 1.1 |
| `make release-defs` | holds every level's rebuilt final DEF to release 1.4's SHA-256 (`runs/release_1.4.sha256`) |
| `make ci` | the test command that CI runs |

Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Open items

- The SRAMs have only typical timing views and no layout, so figures on paths through them, their
  power and their drop are estimates, and DRC and LVS take them at their LEF pins.
- The broadcast, the peak returns and the scan chains run partly on M3 inside the accumulators,
  off their planned M5, with slack to spare ([runs/bus_plan.rst](runs/bus_plan.rst)).
- The walker's hold register and the meeting of loader and walker leave survivors in every mutant
  draw of the walker. The specification says that the top never uses them, so no stimulus that it
  allows at the top reaches them, and only the walker's unit testbench drives them. One real walker
  fault (the right border, `--seed 1` mutant 11) has no top-level frame yet.
- DRC in sign-off runs on a sample of each die's windows (314 of 1,568 at the top), and LVS traces
  metal and vias to the cells' pins, since ASAP7 has no LVS deck.
- Findings T3 to T7 of the review changed only the specification. A reset asserted within one
  `clk` period before the edge that captures a request leaves its outcome unspecified (T4). A
  reset during scan shift (T5) is tested by `make scan-shift`.
- The spare flops hang on the ungated root net, where most functional flops of the partitions are
  gated, so the tree gives some of them leaf buffers of their own. The walker's new root buffer on
  that net raised its drop from 0.44 % to 0.98 %, within its 1.5 %. A spare that joins a gated
  group holds its value through the cluster's AOI22 and an inverter, which no test has exercised
  yet (review finding U2).
- Release 1.5 is not signed off: its clean `make signoff` needs a run with the synthesis step of
  `13fbe06`, and `signoff run --release` has not run at any level for it
  ([runs/release_1.5.rst](runs/release_1.5.rst)).
- Release 1.5: no run steers a STATUS read to the very edge that sets bit 7, so that case rests
  on the model and the interface text; no testbench run sets and clears the flag at one
  edge (set wins), which only the review's random patterns on the ECO's gates matched; the loader's one new port is kept out of the
  mutant draw.
- Release 1.5's taps cost the `m_axis_tvalid` output 22.6 ps (+77.6 to +55.0 ps) and the ready
  paths 6.2 ps (+28.4 to +22.2 ps), and the top's hold at FF is now +5.8 ps (flat +5.9 ps), on
  the ready path through the spare buffer.
- After release 1.5's ECO, 897 sites of the top lie more than 30 um from a complete spare
  cluster, the farthest 32.24 um.
- The floorplan stage is keyed to all of `doc/interface.rst`, so a text change there reruns it
  (the DEFs stay release 1.4's, by `make release-defs`). Release 1.5's top LEF lists the power pins
  `VDD` and `VSS` first, and release 1.4's lists them last, with the same 245 pins; `make
  compare-pins-eco2` reads them by name and passes.
- `make eco2-gates-old` and `make eco2-gates` are not in CI (about 200 s each on another machine).
- The accumulator's port inputs, whose hold buffers come from their minimum input delay of 0, set
  its +5.7 ps in release 1.3. In release 1.4 they do not bind, and no budget was changed.
