# Keady-PPHT

Keady-PPHT finds straight line segments in a 512 x 384 binary edge map with the progressive
probabilistic Hough transform. It takes the edge map over a 64-bit AXI4-Stream port, votes
randomly drawn edge pixels into a 256-angle by 512-bin histogram held in four identical
accumulator partitions, walks each line whose bin reaches the threshold, and sends every
segment long enough as one 64-bit AXI4-Stream beat. It is built in ASAP7 as one top,
`keady_ppht`, with four copies of the accumulator partition `ppht_accum` and one walker partition
`ppht_walker`, and 78 SRAM macros. The specification's clock is 1.4 GHz (714 ps at most), and
releases 1.3 and 1.4 are a 1.5 GHz grade (666 ps) of the same design. Release 1.4 adds spare cells
to every level for metal-only ECOs.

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

Release 1.4 has release 1.3's RTL, testbench, outlines, pins, south-edge pin order, constraints
and margins, with `clk` at 666 ps. Each level carries clusters of 17 spare cells (two scan flops,
NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, inverters, a buffer and tie cells), placed
and fixed after the first global placement by a script that finds free rows by query, with every
input tied low and every output open: 17 clusters (289 cells, 1.0 %) in the accumulator, 16 (272,
3.0 %) in the walker and 22 (364, 4.0 %) at the top, where the 30 um reach sets the count. Every
standard-cell site lies within 29.34 um of a cluster. The spare flops are clocked from the start
and stand off the scan chains, and an ECO joins one to its chain by wiring alone (`make
spare-join`). The plan is the specification's section Spare cells, and its review is U1 to U5 in
[doc/design_review.rst](doc/design_review.rst). Sign-off's setup slack at SS is +20.6 ps in the
accumulator, +25.8 ps in the walker and +24.3 ps at the top, and flat timing gives +19.2 ps.
Power at the top is 231.6 mW against 231.1 mW in release 1.3, of which the spares take 1.19 mW.

Earlier releases are rebuilt by checking out their commits and running `make signoff`:

- Release 1.0 is commit `f5d4ef9` ([runs/release_1.0.rst](runs/release_1.0.rst)).
- Release 1.1 is commit `e1affa3` ([runs/release_1.1.rst](runs/release_1.1.rst)): release 1.0 with
  one functional ECO of the register port's reset crossing, built by the same `make signoff` on
  release 1.0's routed top.
- Release 1.2 is commit `7583ab1` ([runs/release_1.2.rst](runs/release_1.2.rst)): release 1.1
  taken into the mainline, with each SRAM clocked only in the cycles that access it, at 224.7 mW
  against release 1.1's 470.9 mW. Its patches from release 1.1 are kept in
  [eco/1_reset_crossing](eco/1_reset_crossing).
- Release 1.3 is commit `474a0e5` ([runs/release_1.3.rst](runs/release_1.3.rst)): release 1.2 at
  666 ps, without spares. Release 1.2's layouts had missed 666 ps by 36.3 ps in the accumulator,
  19.6 ps at the top and 27.6 ps flat, with every failing class limited by logic depth or by the
  accumulator's own port budgets, not by wire ([runs/speed_analysis.rst](runs/speed_analysis.rst)),
  and release 1.3 closed that by constraints and layout alone.

`tb/` and `tests/cases/` are the specification's and unchanged since release 1.2, and sign-off's
`lock` check compares them. The figures below are release 1.4's, from the runs above, unless a row
names another release.

What changed from release 1.0, and why:

- The register port's `reg_clk` half took the `clk` domain's reset through a two-stage synchronizer
  without a reset of its own, so an `rst_n` pulse shorter than about two `reg_clk` periods could
  leave a captured request to be performed after the reset; release 1.0 asks the chip to hold
  `rst_n` low for 16 ns. In release 1.1 that half's handshake reset is a `ppht_reset_sync` that the
  `clk` domain's reset clears at once and that is released through two `reg_clk` edges, with the
  scan-mode hold of the other reset synchronizers, and the request level that crosses into `clk` is
  ANDed with it. The AND came from the review of the change, whose seven findings are in
  [doc/design_review.rst](doc/design_review.rst) (T1 to T7) with their fixes in the specification.
  The ECO adds 6 cells and removes 3 at the top, moves none and reroutes 17 nets. The failing case,
  `rst_n` pulses from one `clk` period to 16 ns across a captured write, fails on release 1.0's RTL
  and netlists and passes on release 1.1's.
- The top-level testbench compares every word of the 64 accumulator SRAMs with the reference model
  after each broadcast's writes, at each hit's resume edge and at each frame's end, and the pixel map
  at each frame's end, on the RTL and on the final netlists. The SRAM models report their writes to a
  package, since sign-off does not let the bench name paths inside the design. Eight new cases play
  inside the existing runs. Sign-off's mutant check passes at every level with its own draw and with
  `--seed 1` and `--seed 2`, and every survivor has a better test or a written outcome
  ([runs/mutants.rst](runs/mutants.rst), sections Histogram scoreboard and Draws with the new cases).
  The twelve runs take 19.5 s in Verilator, against 10.8 s with release 1.0's testbench on the
  same machine, and sign-off's bench, coverage and gate-level checks at the top took 131 s, 124 s
  and 178 s alone (`--only`, `-j 4`). Release 1.0's layouts and layout figures are unchanged.

Closed since release 1.0:

- The top's second mutant draw (`--seed 1`), which caught 22 of 30, now catches 26 of 30.
- The 10-cycle wait after `reg_rst_n` (review finding T3) is measured by the register port's unit
  testbench ([tests/unit/register_port](tests/unit/register_port/README.rst)): at most 8.94
  `reg_clk` cycles in 1,200 trials at 666 and 714 ps. With a third acknowledge stage it fails at
  11.93.
- The register port's reset crossing, in release 1.1 ([doc/interface.rst](doc/interface.rst),
  section Resets, says which release behaves which way).

Open:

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
- The spare check asks every spare to be unused, so the ECO job must list the spares that it uses,
  and `[frozen]` against the DEFs that `make views` keeps comes with that job (U1, U4).
- The accumulator's port inputs, whose hold buffers come from their minimum input delay of 0, set
  its +5.7 ps in release 1.3. In release 1.4 they do not bind, and no budget was changed.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 714 ps at most; 666 ps for the 1.5 GHz grade | setup slack at 666 ps: accumulator +20.6 ps, walker +25.8 ps, top +24.3 ps; flat across the levels +19.2 ps | sign-off runs, `make flat-timing` |
| Hold at SS and FF | 8 ps uncertainty | hold slack: accumulator +9.4 ps, walker +11.9 ps, top +10.1 ps; flat +9.4 ps at FF | sign-off runs, `make flat-timing` |
| Register clock, scan shift, modes | 250 MHz asynchronous, 100 MHz, `func` and `shift` | every level timed in both modes at SS, TT and FF | sign-off runs |
| Port delays | 290 ps in, 320 ps out, 1.8 ns on the register port | the top's `sdc` check passes; the top's Liberty model meets every budget at SS, TT and FF | sign-off run of the top, `make check-views` |
| Outline | at most 154,680 um2 (278.1 x 556.2 um) | 154,679 um2 | sign-off `goals` |
| Starting utilization | 62 % per partition | 62.4 % accumulator, 62.1 % walker | `make measure` |
| Plain channels | at most 12 um | 6.6 um accumulator, 2.0 um walker | `make measure` |
| Final utilization | not given; outlines fixed | 64.6 % accumulator (64.5 % without spares), 63.2 % walker (63.0 %) | `make measure` |
| Spare cells | about 1 % of each level's cells, every site within 30 um of a cluster | 289, 272 and 364 cells (1.0 %, 3.0 %, 4.0 %) in 17, 16 and 22 clusters; farthest site 28.58, 28.46 and 29.34 um | `make check-spares`, `make views` |
| Routing layers | partitions M1 to M6, top M1 to M7 | signals on M2 to M6 in the partitions and M2 to M7 at the top, rails on M1 and M2 | sign-off `routing`, `make check` |
| SLVT share | at most 35 % of cells | 11.4 % accumulator, 13.1 % walker, 7.6 % top's own cells, 11.3 % of the design as instantiated | `make measure` |
| Static IR drop | 3 % per rail, 1.5 % per level | accumulator 0.30 %, walker 0.98 %, top 0.46 %; partition plus top at its worst feed via at most 1.05 % (`u_walker`, VDD) | sign-off runs, `make ir-sum` |
| Cycles per vote or un-vote (`bench_update_cycles`) | at most 8.0 | 8.00 on the RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Launch-to-decision latency (`bench_max_decision_latency`) | at most 25 cycles | 21 in every run on the RTL and on the final netlists | sign-off `bench`, `gatesim` |
| Clock skew across the levels | not given | at most 48.2 ps at the return stations against a budget of 100 ps, 11.7 ps between the top and `u_walker` against 33 ps | `make clock-report` |
| Power | at most 420 mW on the workload (the project's goal) | 231.6 mW on the testbench's workload at TT and 666 ps, 1.19 mW of it in spare cells | sign-off `power` of the top |
| Cells | about 290,000 (62,000 per accumulator partition) | 4 x 34,059 + 12,018 + 11,022 standard cells in the final layouts (159,276 as instantiated), 1,792 of them spares | `make measure`, sign-off runs |

`LANES` stays at 16, since 16 lanes (28,409 cells at the first synthesis) come nearer the planned
62,000 cells per accumulator partition than 8 lanes (15,705). Every level is well short of its
estimate, and no level is padded ([runs/first_synthesis.rst](runs/first_synthesis.rst)). The
outline was derived again for 62 % starting utilization: 278.1 x 556.2 um.

## Latency and throughput

The testbench measures both figures after every frame and fails a run that misses either. The
release run gave a launch-to-decision latency of 21 cycles (at most 25) and 8.00 cycles per vote
or un-vote (at most 8) on the RTL (sign-off `bench`, 12 runs) and in every run of the final
netlists from three random starts and from all ones (sign-off `gatesim`, 48 runs at each level).

## Static drop across the levels

Sign-off's `ir` check judges each level's drop alone. The top's check puts each partition's whole
power at one terminal in the partition's centre, tied to the middle of every M6 supply pin, although
inside the partition the current enters each pin along its whole length from the partition's own
grid. `make ir-sum` adds the levels up where the current passes between them. For each partition
instance and rail it takes the top's drop at the worst via between the top's M7 straps and the
partition's M6 pins, found by solving the top's supply network again from its sign-off run. It adds
the partition's own worst drop and holds each sum to 3 % of the supply (21 mV), and it holds the
top's worst drop over its own cells to the top's 1.5 % share. See
[scripts/ir_sum/README.rst](scripts/ir_sum/README.rst).

| Instance | Rail | Top at worst feed via | Partition alone | Sum |
|---|---|---|---|---|
| `u_accum0` to `u_accum3` | VDD | 1.03 mV | 2.07 mV | 3.10 mV, 0.44 % |
| `u_walker` | VDD | 0.45 mV | 6.88 mV | 7.33 mV, 1.05 % |
| `u_accum0` to `u_accum3` | VSS | 1.03 mV | 1.84 mV | 2.87 mV, 0.41 % |
| `u_walker` | VSS | 0.45 mV | 6.47 mV | 6.92 mV, 0.99 % |
| top's own cells | VDD, VSS | 2.07 mV, 2.31 mV | | 0.30 %, 0.33 % of 1.5 % |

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

## Hand-off views

`make views` (also run by `make signoff`) writes under `build/views/`, from the final databases:
the top's GDS with both partition masters merged and each partition's GDS, a LEF abstract and
Liberty timing models at SS, TT and FF of each level (one corner a session, from constraints
without a driving cell on the clock ports), the final netlist, SPEF for SS and FF, the partitions'
SDC of both modes, the top's SDC of each mode at each corner with the clock arrivals as
numbers, which read without sign-off's helper, and from release 1.4 each level's final DEF, the
start of a metal-only ECO, and its spare map (`LEVEL.spares.json`). None of them is committed. `make check-views` reads
the top's LEF and Liberty back in an empty wrapper and holds its pins, directions, layers,
south-edge pin order and port arcs to the RTL, [doc/interface.rst](doc/interface.rst) and the port
budgets, and holds each SDC to stand alone. `make compare-pins` holds every level's LEF to the
outline, pins, shapes and edge pin order of release 1.1 ([runs/pins_1.1](runs/pins_1.1)).
[doc/integration.rst](doc/integration.rst) says how to use them.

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
| `make signoff` | builds every level, runs each level's whole sign-off and then every check across the levels, each even after an earlier failure, and prints one table of verdicts and run times (`build/signoff/summary/summary.rst`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
| `make ci` | the test command that CI runs |

Only `SIGNOFF PASS` from `signoff run` counts as signed off. Each sign-off configuration also lists
faults of the project's own checks under `[[fault]]`: damaged placed DEFs for `make check`,
`make check-spares` and `make scan-shift`, RTL patches for `make four-state`, damaged views for `make check-views`, a small
set of reports for `make ir-sum`, and damaged parasitics for `make flat-timing`. Sign-off plants each
in a copy of the project and its build, and the check must fail with the text that the entry gives.
The two flat-timing faults take minutes, so they run only with `signoff run --release`.
