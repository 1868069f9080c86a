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

The slice is not signed off. No level has a clock tree, routing or GDS yet,
so no full `signoff run` has been made. The figures below come from commit
5e33c11 for the bench and from the placement runs of commit 916b445 (runs 3a to
3c in runs/runs.rst); the picture above is the placed tile of run 3a, drawn by
`make picture` (scripts/layout_picture.py).

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; updated to the design as built |
| Protocol models (`make model`) | Pass: 11.4 million and 138,130 states; all seven planted faults rejected |
| RTL of every level, at full size | Complete; QDEPTH 4 |
| Bench: ten runs in sign-off's bench check | Pass |
| Mutants (sign-off) | Pass; four survivors have no killing test yet (see Open items) |
| Coverage (sign-off) | 99.8% of lines, 98.9% of branches |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Tile and crossbar placed at 889 ps | Pass at SS, at their utilization targets |
| Top placed at 889 ps | Open: WNS -943 ps in the overflow store's write arbitration and -274 ps in the time-advance unit's minimum; both are being pipelined |
| Clock trees, routing, GDS, full sign-off, flat timing, hold, IR drop | Not started |

### Open items

- The top misses placement timing by 943 ps (store) and 274 ps (TAU); run 3c.
- Mutant survivors without a killing test: the APB SLICE read-case match
  stuck at 1 (no read returns a wrong value; it changes `apb_prdata` outside
  reads, where the interface defines no value), tile 1 lane 1's FIFO busy
  stuck at 0 in the lane report and the store's writer-valid term of its busy
  report (in every scenario tried another busy report covered the gap; not
  proved redundant), and a wheel ready term (`evf_wheel.sv:554`).
- The top's own logic is 32,411 cells against the planned 13,000 (the store
  alone is 18,064); the size check's bar of 1.5 times the locked 26,000 is met.
- The protocol models start the lanes after reset with a far phase for time 0,
  while the RTL starts them in the back phase with no marker owed.
- Partition timing views are written in functional mode only.

## Targets against measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +146.5 ps (placement estimate) | run 3a |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +1.1 ps (placement estimate) | run 3b |
| Setup at SS, 889 ps, top | WNS >= 0 | -943.2 ps (placement estimate) | run 3c |
| Hold at FF | >= 0 | not run | |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, port to every sink | <= 595 ps | not run (no tree) | |
| Skew inside a partition / flat | <= 80 / 100 ps | not run | |
| Hold buffers, share of cell area | < 8% per level | not run | |
| SLVT share of cells | <= 28% | tile 0.2%, crossbar 0.1%, top 3.1% | runs 3a to 3c |
| Static IR drop | <= 1.0% partition, 2.0% top | not run | |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% | runs 3a, 3b |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um | flow/evf_top.floorplan.tcl |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv |
| Cells after synthesis: tile, crossbar, top's own | plan 20,000, 19,000, 13,000 | 14,958, 20,470, 32,411 | runs 3a to 3c |

Bench figures are from sign-off's bench check on commit 5e33c11; the placement
figures are the flow's estimates with ideal clocks, not sign-off results.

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
