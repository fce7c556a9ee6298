# Keady-PPHT

Keady-PPHT finds straight line segments in a 512 x 384 binary edge map with the progressive
probabilistic Hough transform. It takes the edge map over a 64-bit AXI4-Stream port, votes
randomly drawn edge pixels into a 256-angle by 512-bin histogram held in four identical
accumulator partitions, walks each line whose bin reaches the threshold, and sends every
segment long enough as one 64-bit AXI4-Stream beat. It is built in ASAP7 as one top,
`keady_ppht`, with four copies of the accumulator partition `ppht_accum` and one walker partition
`ppht_walker`, and 78 SRAM macros. The specification's clock is 1.4 GHz (714 ps at most), and
releases 1.3 to 1.6 are a 1.5 GHz grade (666 ps) of the same design. Release 1.4 adds spare cells
to every level for metal-only ECOs. Release 1.5 adds STATUS bit 7 (output held) by such an ECO on
release 1.4's routed top, and was not signed off. Release 1.6 keeps bit 7, sets exactly one of
STATUS bits 0 to 3 at every edge outside reset, and keeps `reg_rst_n` from splitting a register
request between two, by a new run of the top with release 1.4's partitions.

<img src="runs/img/keady_ppht_r16_final.png" width="160" alt="Routed top level of release 1.6" align="right">

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and south-edge pin
order are in [doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst). All four accumulator positions use one partition
master, and the top ties off `u_accum3`'s unused north inputs.

## Status

Release 1.6 is signed off at commit `d932b29`: in a clean clone with an empty `build/`,
`make signoff SIGNOFF_FLAGS=--release THREADS=8` passed all 25 of its steps in 92 min 5 s, with
SIGNOFF PASS under the release bars at both partitions and at release 1.6's top
([runs/release_1.6.rst](runs/release_1.6.rst)). A first clean run at `952b2a4` passed 24 of 25;
its IR sum was refused on the dates of the partitions' DEFs, which `d932b29` mends. Commits after
`d932b29` change records, documents and comment text in the RTL and testbench patches. A clean
run at `fa6ceff` passed all 25 steps again under the release bars, on the same final DEFs and
with the same figures.

| Level | Release | Verdict | Checks | Run time |
|---|---|---|---|---|
| `ppht_accum` | 1.4, used by 1.6 | SIGNOFF PASS with `--release` | 30 passed | 20 min 58 s |
| `ppht_walker` | 1.4, used by 1.6 | SIGNOFF PASS with `--release` | 30 passed | 15 min 24 s |
| `keady_ppht_r16` | 1.6 | SIGNOFF PASS with `--release` | 31 passed, `levels` and `record` included | 33 min 23 s |
| `keady_ppht` | 1.4 | SIGNOFF PASS at `cec7dcc` | 30 passed in `make signoff`, 31 with `--release` | not run for 1.6 |
| `keady_ppht_eco2` | 1.5 | not signed off | 27 passed in a clean `make signoff` at `d814dc5`; the other four lacked the patched synthesis | superseded by 1.6 |

Release 1.6 has release 1.4's RTL, constraints and testbench as released, with the RTL, model
and testbench changes of releases 1.5 and 1.6 as patches in `eco/2_output_held/` and
`eco/3_status_phase/`, which make applies to a copy under `build/keady_ppht_r16/src`. Make lays
out every level again in `build/keady_ppht_r16/build`: the partitions from release 1.4's RTL,
whose final DEFs must equal release 1.4's (`make r16-release-defs`), and the top from the patched
copy, with the flow, floorplan, pins, constraints and margins of release 1.4. `tb/` and
`tests/cases/` are the specification's and unchanged since release 1.2, and sign-off's `lock`
check compares them. The figures below are release 1.6's, from the run above, unless a row names
another release.

Release 1.5's metal-only ECO (`make eco2-layout`, `scripts/eco/spare_eco.py`,
`flow/keady_ppht_eco2/`, `signoff/keady_ppht_eco2.toml` and the `eco2-*` targets) stays in the
tree, outside `make all`, `make signoff` and CI, whose last commit to run it is `f07e68b`
([runs/release_1.5.rst](runs/release_1.5.rst)).

Every release with its commit, its record and what it changed is listed in
[runs/releases.rst](runs/releases.rst), which also holds the longer notes on the spare cells, the
changes since release 1.0, latency and throughput, the static drop across the levels, the
hand-off views and the faults of the project's own checks. The runs of the flow at full size
are listed in [runs/runs.rst](runs/runs.rst).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 714 ps at most; 666 ps for the 1.5 GHz grade | setup slack at 666 ps: accumulator +20.6 ps, walker +25.8 ps, top +30.4 ps; flat across the levels +19.2 ps | sign-off runs, `make r16-flat-timing` |
| Hold at SS and FF | 8 ps uncertainty | hold slack: accumulator +9.4 ps, walker +11.9 ps, top +9.7 ps; flat +9.4 ps at FF | sign-off runs, `make r16-flat-timing` |
| Register clock, scan shift, modes | 250 MHz asynchronous, 100 MHz, `func` and `shift` | every level timed in both modes at SS, TT and FF | sign-off runs |
| Port delays | 290 ps in, 320 ps out, 1.8 ns on the register port | the top's `sdc` check passes; the top's Liberty model meets every budget at SS, TT and FF | sign-off run of the top, `make r16-check-views` |
| Outline | at most 154,680 um2 (278.1 x 556.2 um) | 154,679 um2 | sign-off `goals` |
| Starting utilization | 62 % per partition | 62.4 % accumulator, 62.1 % walker | `make r16-measure` |
| Plain channels | at most 12 um | 6.6 um accumulator, 2.0 um walker | `make r16-measure` |
| Final utilization | not given; outlines fixed | 64.6 % accumulator (64.5 % without spares), 63.2 % walker (63.0 %), 92.0 % top with its macros and partitions | `make r16-measure` |
| Spare cells | about 1 % of each level's cells, every site within 30 um of a cluster | 289, 272 and 364 cells (1.0 %, 3.0 %, 4.0 %) in 17, 16 and 22 clusters, all unused; farthest site 28.58, 28.46 and 29.34 um | `make r16-check-spares`, `make r16-views` |
| Routing layers | partitions M1 to M6, top M1 to M7 | signals on M2 to M6 in the partitions and M2 to M7 at the top, rails on M1 and M2 | sign-off `routing`, `make r16-floorplan` |
| SLVT share | at most 35 % of cells | 11.4 % accumulator, 13.1 % walker, 7.6 % top's own cells, 11.3 % of the design as instantiated | `make r16-measure` |
| Static IR drop | 3 % per rail, 1.5 % per level | accumulator 0.30 %, walker 0.98 %, top 0.46 %; partition plus top at its worst feed via at most 1.05 % (`u_walker`, VDD) | sign-off runs, `make r16-ir-sum` |
| Cycles per vote or un-vote (`bench_update_cycles`) | at most 8.0 | 8.00 on the RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Launch-to-decision latency (`bench_max_decision_latency`) | at most 25 cycles | 21 in every run on the RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Clock skew across the levels | not given | at most 48.2 ps at the return stations against a budget of 100 ps, 11.2 ps between the top and `u_walker` against 33 ps | `make r16-clock-report` |
| Power | at most 420 mW on the workload (the project's goal) | 231.7 mW on the testbench's workload at TT and 666 ps | sign-off `power` of the top |
| Cells | about 290,000 (62,000 per accumulator partition) | 4 x 34,059 + 12,018 + 11,250 standard cells in the final layouts (159,504 as instantiated), 1,792 of them spares | `make r16-measure`, sign-off runs |

## Bus plan

Every top-level bus with its width, the layer that the floorplan plans for its long run and the
share of that run on it, the layers its wires take, its stations, the repeaters on its worst path,
the partitions it passes through, and its worst slack from flat timing of the routed top linked
with every routed partition and their extracted parasitics (`make r16-flat-timing` on release
1.6's layouts, at 666 ps).
The long run counts every bit's route from register to register in the planned direction. A bus is
marked off plan where more than a fifth of it lies elsewhere. Inside the accumulators the router
took up to 31 % of the broadcast's run and up to 26 % of the peak returns' off M5, mostly onto M3,
for the reason in [runs/bus_plan.rst](runs/bus_plan.rst). Every bus closes with margin at both corners and in both
modes.

| Bus | Hop | Bits | Planned layer | On plan | Off plan | Layers (share of length) | Stations | Repeaters | Fed through | Setup SS (ps) | Hold FF (ps) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| broadcast | top to u_accum0 | 21 | M5 north-south | 73 % of 1783 um | yes | M5 48 %, M6 19 %, M3 17 %, M4 13 % | 1 (launch register) | 5 | none | 276.5 | 79.3 |
| broadcast | top to u_accum1 | 21 | M5 north-south | 70 % of 3772 um | yes | M5 56 %, M3 23 %, M6 11 %, M4 8 % | 1 (launch register) | 7 | u_accum0 | 267.6 | 77.8 |
| broadcast | top to u_accum2 | 21 | M5 north-south | 69 % of 5741 um | yes | M5 59 %, M3 26 %, M6 8 %, M4 6 % | 1 (launch register) | 9 | u_accum0, u_accum1 | 256.5 | 75.1 |
| broadcast | top to u_accum3 | 21 | M5 north-south | 69 % of 7729 um | yes | M5 61 %, M3 27 %, M6 6 % | 1 (launch register) | 11 | u_accum0, u_accum1, u_accum2 | 244.0 | 72.4 |
| peak return | u_accum3 to u_accum2 | 51 | M5 north-south | 74 % of 4582 um | yes | M5 59 %, M3 21 %, M6 13 % | 1 a hop, 4 from u_accum3 | 5 | none | 271.8 | 96.4 |
| peak return | u_accum2 to u_accum1 | 51 | M5 north-south | 74 % of 4583 um | yes | M5 59 %, M3 21 %, M6 13 % | 1 a hop, 4 from u_accum3 | 5 | none | 271.7 | 96.4 |
| peak return | u_accum1 to u_accum0 | 51 | M5 north-south | 74 % of 4583 um | yes | M5 59 %, M3 21 %, M6 13 % | 1 a hop, 4 from u_accum3 | 5 | none | 271.9 | 96.5 |
| peak return | u_accum0 to top | 68 | M5 north-south | 82 % of 3563 um | no | M5 59 %, M6 15 %, M3 13 %, M4 8 %, M2 5 % | 1 a hop, 4 from u_accum3 | 7 | none | 253.0 | 70.6 |
| pixel-map write | top to u_walker | 141 | M6 east-west, M4 at the pins | 94 % of 10719 um | no | M6 41 %, M5 29 %, M4 12 %, M3 10 % | 1 | 5 | none | 177.9 | 75.6 |
| pixel-map write | u_walker to top | 1 | M6 east-west, M4 at the pins | 87 % of 132 um | no | M4 33 %, M5 25 %, M6 25 %, M2 9 %, M3 8 % | 1 | 4 | none | 113.7 | 64.7 |
| pixel state | top to u_walker | 20 | M6 east-west, M4 at the pins | 85 % of 836 um | no | M5 50 %, M3 18 %, M6 18 %, M4 8 % | 1 each way | 5 | none | 184.7 | 91.0 |
| pixel state | u_walker to top | 2 | M6 east-west, M4 at the pins | 97 % of 115 um | no | M3 33 %, M5 30 %, M6 29 %, M4 7 % | 1 each way | 3 | none | 385.1 | 71.8 |
| walk | top to u_walker | 27 | M6 east-west, M4 at the pins | 89 % of 1484 um | no | M6 34 %, M4 19 %, M5 19 %, M3 17 %, M2 7 % | 1 each way | 5 | none | 194.3 | 96.3 |
| walk | u_walker to top | 1 | M6 east-west, M4 at the pins | 89 % of 44 um | no | M3 39 %, M6 38 %, M5 10 %, M4 7 %, M2 5 % | 1 each way | 4 | none | 361.8 | 71.3 |
| un-vote | u_walker to top | 19 | M6 east-west, M4 at the pins | 91 % of 921 um | no | M5 37 %, M6 30 %, M4 14 %, M3 13 % | 1 each way | 5 | none | 145.7 | 60.9 |
| un-vote | top to u_walker | 1 | M6 east-west, M4 at the pins | 89 % of 55 um | no | M6 46 %, M3 22 %, M5 18 %, M4 8 %, M2 6 % | 1 each way | 3 | none | 298.7 | 81.2 |
| segment | u_walker to top | 55 | M6 east-west, M4 at the pins | 87 % of 2766 um | no | M5 30 %, M7 23 %, M6 21 %, M3 14 %, M4 9 % | 1 each way | 4 | none | 120.8 | 74.7 |
| segment | top to u_walker | 1 | M6 east-west, M4 at the pins | 91 % of 42 um | no | M3 37 %, M5 32 %, M6 25 % | 1 each way | 5 | none | 216.2 | 122.6 |
| configuration | top to u_walker | 18 | M6 east-west, M4 at the pins | 85 % of 624 um | no | M5 31 %, M3 29 %, M6 17 %, M7 16 % | 1 (shadow register) | 6 | none | 141.8 | 115.9 |
| scan chains | top to u_accum1 | 2 | M5 north-south | 78 % of 592 um | yes | M5 58 %, M3 13 %, M2 11 %, M6 7 %, M4 7 % | none | 8 | u_accum0 | 7473.4 | 118.6 |
| scan chains | top to u_accum2 | 2 | M5 north-south | 67 % of 782 um | yes | M5 53 %, M3 25 %, M2 9 %, M6 8 % | none | 10 | u_accum0, u_accum1 | 7376.0 | 144.5 |
| scan chains | top to u_accum3 | 2 | M5 north-south | 59 % of 971 um | yes | M5 48 %, M3 32 %, M2 8 %, M4 6 % | none | 12 | u_accum0, u_accum1, u_accum2 | 7304.1 | 172.9 |
| scan chains | u_accum1 to top | 2 | M5 north-south | 53 % of 656 um | yes | M5 46 %, M3 35 %, M6 9 %, M7 6 % | none | 8 | u_accum0 | 7315.3 | 230.7 |
| scan chains | u_accum2 to top | 2 | M5 north-south | 74 % of 847 um | yes | M5 66 %, M3 19 %, M4 6 % | none | 10 | u_accum1, u_accum0 | 7140.9 | 313.2 |
| scan chains | u_accum3 to top | 2 | M5 north-south | 83 % of 1035 um | no | M5 74 %, M3 13 %, M4 5 % | none | 12 | u_accum2, u_accum1, u_accum0 | 6943.9 | 401.9 |
| clock | u_accum0 to u_accum3 | 1 | M5 north-south | 100 % of 284 um | no | M5 99 % | none | 2 a partition | u_accum0, u_accum1, u_accum2 | skew 45 to 46 a hop | skew 30 to 30 a hop |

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
| `make signoff` | builds every level of release 1.4 and of release 1.6, runs the partitions' and release 1.6's top's whole sign-off, the checks across the levels, the views and the change's own tests on release 1.6's build, and holds release 1.4's DEFs, each step even after an earlier failure, and prints one table of verdicts and run times (`build/signoff/summary/summary.rst`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars |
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
| `make r16-source` | writes release 1.6's patched copy of the RTL, model, testbench and constraints to `build/keady_ppht_r16/src` |
| `make r16-layout` | lays out every level of release 1.6 in `build/keady_ppht_r16/build`, the partitions from release 1.4's RTL and the top from the patched copy, to GDS |
| `make r16-release-defs` | holds the new run's partition DEFs to release 1.4's SHA-256 |
| `make r16-bench` | the patched testbench on the patched RTL, through sign-off's function checks |
| `make r16-bench-old`, `make r16-phase-probe-old`, `make r16-reg-capture-old` | the patched testbench, the phase probe and the capture test on release 1.5's RTL, where each must fail on the faults that release 1.6 mends |
| `make r16-phase-probe` | checks STATUS bits 0 to 3 at every `clk` edge of three testbench runs, from a probe bound into the top |
| `make r16-reg-capture` | sweeps `reg_rst_n` across the register port's capturing edge with the capture enable's spread (see [eco/3_status_phase/reg_capture/README.rst](eco/3_status_phase/reg_capture/README.rst)) |
| `make r16-floorplan`, `make r16-check-spares`, `make r16-scan-shift`, `make four-state-r16`, `make r16-equiv-keady_ppht` | the floorplan, spare, scan, four-state and equivalence checks on release 1.6's build |
| `make r16-flat-timing`, `make r16-clock-report`, `make r16-ir-sum`, `make r16-measure` | the checks across the levels and the measurement on release 1.6's build |
| `make r16-views`, `make r16-check-views`, `make r16-compare-pins` | release 1.6's hand-off views under `build/keady_ppht_r16/build/views/`, their check and the pin comparison with release 1.1 |
| `make r16-pictures` | the placement, layout and spare pictures of release 1.6's top under `runs/img/` |
| `make release-defs` | holds every level's rebuilt final DEF in `build/` to release 1.4's SHA-256 (`runs/release_1.4.sha256`) |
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
- Findings T3, T5, T6 and T7 of the review changed only the specification. A reset during scan
  shift (T5) is tested by `make scan-shift`. T4's unspecified outcome near the capturing edge is
  replaced in release 1.6 by the capture rule of the interface's Resets section.
- The spare flops hang on the ungated root net, where most functional flops of the partitions are
  gated, so the tree gives some of them leaf buffers of their own. The walker's new root buffer on
  that net raised its drop from 0.44 % to 0.98 %, within its 1.5 %. A spare that joins a gated
  group holds its value through the cluster's AOI22 and an inverter, which no test has exercised
  yet (review finding U2).
- Release 1.5 was never signed off. Release 1.6 carries its bit 7 in the RTL and replaces its
  layout.
- STATUS bit 7: no run steers a STATUS read to the very edge that sets the bit, and no testbench
  run sets and clears it at one edge (set wins), which only release 1.5's review matched, on the
  ECO's gates.
- STATUS bits 0 to 3: the ports cannot show where a walk's return step runs or where a load ends
  after the last beat, so the testbench catches a wrong phase there only where it breaks one-hot,
  and reaches the settle window only by the spread of its read times. The phase probe checks
  every edge, but takes the end of a load from the loader's `load_done` and the end of a walk from
  the next pop's pixel request. The directed STATUS reads use frames from the existing cases in
  `tests/cases/`, which are the specification's, so no run plays three long lines at THRESHOLD 6
  or sixteen short frames back to back.
- Register capture: the unit test models the capture enable's spread in RTL (40 ps either way)
  and sweeps `reg_rst_n` in 5 ps steps. No simulation with the layout's delays was run, and
  `port_open_q` resolving late after an assertion is reasoned about, not simulated. The
  testbench cannot tell a write performed twice from one performed once by the value, which the
  unit test counts. Its case that raises a write after the reset's first `reg_clk` edge expects
  the write ignored, as a simulation without delays gives. With the layout's reset path, where
  the reset falls less than one `clk` period before that edge, the next edge may capture the
  write, so a run with those delays would have to accept either outcome there.
- Release 1.6's port accepts requests one `reg_clk` edge later after either reset, and a request
  raised after `reg_rst_n` is asserted and still high at the next `reg_clk` edge is performed
  without `reg_ack`. A master that holds `reg_req` through the reset then has it performed a
  second time, as the interface warns. Review finding W3 gives a variant that keeps release 1.5's
  rule, which was not taken (`doc/design_review.rst`).
- Both top scan chains of release 1.6 shift with the other polarity than release 1.4's (chain 10
  with 2,070 flops and 2,070 inversions, chain 11 with 81 and 81), so a test program made for
  release 1.4 must be regenerated (review finding W5).
- The floorplan stage is keyed to all of `doc/interface.rst`, so a text change there reruns it
  (the DEFs stay the same, by `make release-defs` and `make r16-release-defs`).
- The accumulator's port inputs, whose hold buffers come from their minimum input delay of 0, set
  its +5.7 ps in release 1.3. In release 1.4 they do not bind, and no budget was changed.
