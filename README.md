# Estampie-EVF

Estampie-EVF is one slice of the event message fabric of a logic-simulation
accelerator. Eight gate evaluators send it 64-bit value-change events. Four tile
partitions expand each event into its fanout through per-evaluator net-index and
fanout-list tables, a 10x10 crossbar partition routes the fanout events, and
timing wheels release them to the evaluators in time order. An overflow store
holds far-future events and full slots, a time-advance unit moves the slice's
current time when nothing is in flight, and a credit-based link joins the slice
to its peer. The slice is built hierarchically in ASAP7 at 1.125 GHz (889 ps):
four copies of `evf_tile` (8 SRAMs each), one `evf_xbar` and the top `evf_top`
(2 SRAMs).

![Placed tile partition, run 3a: macros grey, LVT cells green, RVT blue, SLVT red, M6 reservation bands lilac](doc/images/evf_tile_place.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off. The tile has been taken to GDS and run through
the full sign-off command, which passed 24 of its checks (DRC, LVS, gate
simulation and equivalence among them) and misses hold by 3.3 ps, two scan
port buffers and IR drop. The crossbar has its clock tree; the top is placed
only. Figures below are from commit b9131ec and the runs named in
runs/runs.rst; the picture above is the placed tile of run 3a, drawn by
`make picture` (scripts/layout_picture.py).

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; updated to the design as built |
| Protocol models (`make model`) | Pass: 11.4 million and 138,130 states; all seven planted faults rejected |
| RTL of every level, at full size | Complete; QDEPTH 4 |
| Bench: ten runs in sign-off's bench check | Pass |
| Mutants (sign-off) | Pass: 26 of 30 (bar 85%) and 18 of 20 in control logic; six survivors (Open items) |
| Coverage (sign-off) | 100% of lines and branches at the tile level, 99.8% and 98.9% at the top |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Tile and crossbar placed at 889 ps | Pass at SS, at their utilization targets |
| Top placed at 889 ps | WNS -14.9 ps, within the 45 ps allowed at placement; ten endpoints in the free-map quarters and two spill input queues (run 6c) |
| Tile clock tree, routing, GDS, sign-off | Done; sign-off FAIL on hold (-3.3 ps), two port buffers, IR drop and record (run 5a) |
| Crossbar clock tree and routing | Tree done; global route clean; hold buffers projected over 8% (run 5b) |
| Top clock tree, routing, GDS; flat timing; scan flush | Not started |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top places at -14.9 ps (run 6c, commit 2e28abb), inside the 45 ps
  that placement may miss by, but has no clock tree or routing yet. Its
  north region cannot hold the whole store: 2,600 to 4,300 store cells land
  in the channels in every placement, and five restructured stores placed
  worse (runs 9a to 9e). A positive margin needs the store's cells held
  together, by a larger north region, a region of their own or a smaller
  store.
- The tile misses hold by 3.3 ps at FF on four input ports (a hold repair on
  extracted wires after routing is not yet in the flow), lacks port buffers on
  `scan_out[2]` and `scan_out[3]` (fixed in the clock-tree stage, not yet run
  to GDS), and misses IR drop with 1.41% against its 1.0% share. Sign-off
  computes that drop at 49.7 mW of macro power, the kit models' own 37.3 mW
  plus the specification's 12.4 mW, which the locked limits add per instance.
- The crossbar's hold repair needs about 9% of its area in buffers, because
  each input bit fans out to four clock-gated queue entries with a minimum
  input delay of 0.
- Mutant survivors without a killing test, from the mutants check on the
  current store (the draw changed with it; both checks passed their bars):
  the APB SLICE read-case match stuck at 1 (it changes `apb_prdata` only at
  the end of write transfers, which the interface leaves undefined); tile 1
  lane 1's FIFO busy term (another busy report covers the same state in the
  same snapshot in every case reasoned or simulated; not proved); a store
  phase-F credit bit inverted in its any-credit test (`evf_store.sv:754`); a
  wheel's slot-clear compare bit (`evf_wheel.sv:332`); a free-map quarter's
  candidate replacement forced on (`evf_store_quarter.sv:63`); and the store's
  output-free term of its walk (`evf_store.sv:805`). The last four are not yet
  analysed.
- The top's own logic is about 37,000 cells against the planned 13,000; the
  store alone is 23,441. The size check's bar of 1.5 times the locked 26,000
  is met.
- The protocol models start the lanes after reset with a far phase for time 0,
  while the RTL starts them in the back phase with no marker owed.
- Partition timing views are written in functional mode only.

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +63.8 ps (sign-off, extracted) | run 5a |
| Hold at FF, tile | >= 0 | -3.3 ps (sign-off, 4 endpoints) | run 5a |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +0.75 ps (global-route estimate) | run 5b |
| Setup at SS, 889 ps, top | WNS >= 0 | -14.9 ps (placement estimate) | run 6c |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, partition (plan 300 +/- 40 ps) | flat <= 595 ps | tile 279.7 ps mean at SS; crossbar 297.2 ps (estimate) | runs 5a, 5b |
| Skew inside a partition / flat | <= 80 / 100 ps | tile 42.9 ps; crossbar 22.2 ps; flat not run | runs 5a, 5b |
| Hold buffers, share of cell area | < 8% per level | tile 6.17%; crossbar about 9% projected | runs 5a, 5b |
| SLVT share of cells | <= 28% | tile 0.3%, crossbar 0.1%, top 3.1% | runs 5a, 3b, 3c |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 1.41% VDD, 1.27% VSS | run 5a |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% placed | runs 3a, 3b |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um | flow/evf_top.floorplan.tcl |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv |
| Cells after synthesis: tile, crossbar, top's own | plan 20,000, 19,000, 13,000 | 14,950, 20,470, about 37,000 | sign-off run 5a, runs 3b, 6c |

The bench figures are from sign-off's bench check on commit b9131ec's RTL
(the same in the tile's sign-off run); placement and global-route figures are
the flow's estimates, not sign-off results.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design, bench and mutant checks, the four-state reset check,
the tile partition through global placement with the floorplan check, the
synthesis of the crossbar and the top, and `signoff run --early` at every level.

| Target | What it does |
|---|---|
| `make ci` | The continuous-integration steps above (about 20 minutes on 8 threads) |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | The Murphi models of the protocols and their planted faults (rumur, outside CI) |
| `make xcheck` | Four-state Icarus run after reset, and its planted fault |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make place-evf_tile` (and `evf_xbar`, `evf_top`) | Synthesis, floorplan, power grid, scan swap and placement of one level |
| `make views-evf_tile` | Abstract and timing views of a placed partition |
| `make check-floorplan-evf_tile` | Holds a placed level to the floorplan and scan targets |
| `make final-evf_tile` | Clock tree, routing, fill and GDS of one level |
| `make signoff` | Every level to GDS and through the sign-off command, then the own checks (not yet run through for the crossbar and the top) |

Tools: the `signoff` command, Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform under `$FLOW_HOME`,
all as installed on the build machine; rumur (Debian package) for `make model`.
The build folder `build/` may be a link to a scratch disk; every stage is redone
when the content of its inputs changes.

## Repository

| Path | Contents |
|---|---|
| rtl/common | Field package, SRAM, clock-gate and synchronizer wrappers, station |
| rtl/tile, rtl/xbar, rtl/top | The three levels |
| tb | Top-level bench, reference model, macro simulation models |
| tests | Four-state check bench; test inputs written by the project (tests/cases) |
| model | Murphi models of the message protocols and the wheel pipeline |
| constraints | SDC per level, both modes |
| flow | Yosys and OpenROAD scripts, one per stage, and their make rules |
| signoff | Locked limits and the sign-off configuration of each level |
| designs | design.json of each level |
| scripts | CI steps, floorplan check, four-state check, layout picture |
| runs | Run table and run records |
| doc | Specification, interface, design review, integration notes |
