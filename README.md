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

![Placed top, run 10: the four tiles and the crossbar as outlined macros, the store SRAMs grey, the top's own cells green (LVT), blue (RVT) and red (SLVT)](doc/images/evf_top_place.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off. The RTL is frozen (specification, section 16).
Both partitions are routed to GDS after the ECO stage and run through the
full sign-off command (runs 12a to 12c). The crossbar now meets timing at
every corner and misses the slew limit on one pin; the tile passes hold
everywhere and misses setup by 72.1 ps on its table-load nets and slew on
14 pins. The top has been placed, given its clock tree and routed globally
without overflow against the partitions' final views (run 11); its
detailed route was running at this commit, so it has no GDS, sign-off run,
flat timing or final scan flush yet. Figures below are from the commits and
runs named in runs/runs.rst; the pictures above are the placed tile of run
3a, drawn by `make picture`, and the placed top of run 10, drawn by the same
script (scripts/layout_picture.py) from that run's DEF.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; updated to the design as built |
| Protocol models (`make model`) | Pass: 11.4 million and 138,130 states; all seven planted faults rejected |
| RTL of every level, at full size | Frozen at commit 2e28abb, then one change to the assertions' arming that a failing gate simulation called for; QDEPTH 4 |
| Bench: ten runs in sign-off's bench check | Pass |
| Mutants (sign-off) | Pass: 27 of 30 (bar 85%) and 18 of 20 in control logic; five survivors analysed (Open items) |
| Coverage (sign-off), lines / branches | tile 100 / 100, crossbar 100 / 100, top 99.3 / 97.7; in CI |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Own checks: flat timing, clock report, scan flush, physical checks | Written, each failing on its bad cases (`make test-checks`, in CI); physical checks on both partitions' final layouts of runs 12b and 12c (the crossbar fails utilization, Open items); flat timing and the top's final scan flush not run |
| Placement at 889 ps | Tile +100.2 ps, crossbar +1.1 ps, top -2.1 ps (runs 7, 11) |
| Tile to GDS and sign-off | GDS after two ECO rounds; sign-off 25 checks pass, open on slack (-72.1 ps setup at SS, 3 endpoints), slew (14 pins) and record (run 12c) |
| Crossbar to GDS and sign-off | GDS after one ECO round; sign-off 24 checks pass, slack met at every corner, open on slew (1 pin, 0.3275 ns) and record (run 12b) |
| Top clock tree, routing, GDS, sign-off | Tree and global route without overflow against the partitions' final views (run 11); detailed route running at this commit; GDS and sign-off not run |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top has no detailed route yet. Against the routed partitions'
  abstracts its global route first overflowed, and then ran the register
  tree's nets round the crossbar, because the global router gave M7 no
  capacity in any gcell row under a partition's M6 obstruction. With M8 in
  the global range (no capacity of its own) the route is clean, and the
  global-route estimate reads -98.8 ps setup on the synchronous reset's
  nets into the link and -19.2 ps hold on the link's receive ports (run
  11). The route stage takes no repair on global-route parasitics at the
  top, since run 10's did not finish, so these are left to the ECO stage.
  The top's detailed route had 20,332 violations after its first pass and
  4,953 after its first repair pass (108 minutes on 8 threads), and was
  still running at this commit. Its sign-off, the flat timing and the
  scan flush of the final slice wait for it.
- The crossbar's layout after one ECO round meets setup and hold at every
  corner and misses slew on one output port buffer's input, 0.3275 ns
  against 0.32 ns (run 12b). Its second round is the first run of the
  incremental reroute: 226 instances changed and 450 nets touched, the
  router stopped once on DRT-1231 after about 80 minutes at the scan input
  of u_switch/g_output[1].u_output/out_data[36], and the stage rerouted that
  net and started again. It had not finished at this commit.
- Gate simulation of the crossbar's final netlist failed at one of three
  random start states (run 7c): the tile's two-flop reset pipeline can start
  as 1 then 0, which armed the lanes' assertions in one reset cycle and then
  checked a random state for one cycle out of reset. The assertions now arm
  only after 16 reset cycles in a row; sign-off's gate simulation of the same
  netlist then passes all 20 runs. Synthesis drops the arming registers,
  but the tile's synthesized netlist still moved from 14,969 to 14,996 cells
  in the mapping, so the tile's layout of run 7 was built from the earlier,
  functionally equal netlist. The crossbar's RTL has no such registers.
- The tile misses setup by 72.1 ps at SS on 3 endpoints and slew on 14
  pins after two ECO rounds (run 12c; run 7d was -371.7 ps and 34 pins).
  The paths run from the table-load registers through chains of BUFx2 hold
  buffers to the fanout-table SRAMs' write-data pins, and their wires come
  out of each reroute about 100 ps slower than the repair's estimate. Each
  ECO round so far has rerouted every signal net; the stage now keeps the
  untouched wires and reroutes a net again when the router finds no access
  point at one of its pins (DRT-1231), which is what stopped run 7's ECO.
  A third round with that version repaired the three paths on estimates
  (+20.5 ps, 10 nets touched) and was rerouting at this commit. The tile's IR
  drop passes sign-off at 0.60% (VDD) and 0.52% (VSS). Sign-off counts
  49.7 mW of SRAM power in the tile, the kit models' own 37.3 mW plus the
  specification's 12.4 mW, which the locked limits add per instance.
- Both ECO rounds of the tile and the crossbar's first round ended with exit
  status 1 after writing every output, with no error in their logs; the
  cause was not found, and `make` would stop there.
- Mutant survivors (27 of 30 killed): the APB SLICE read-case match stuck at
  1 changes `apb_prdata` only when a table-load write completes, which the
  interface leaves undefined; tile 1 lane 1's FIFO busy term is covered in the
  same snapshot by another report in every case reasoned from the RTL (not
  proved); the store's far-credit bit (`evf_store.sv:762`), a free-map
  quarter's take forced on (`evf_store_quarter.sv:71`) and the walk's
  output-free term (`evf_store.sv:813`) only change timing. The last three
  were applied by hand to every instance and all ten bench runs passed, the
  first two with identical traces.
- The physical checks pass both partitions' final layouts on hold-buffer
  share, SLVT share and the M6 reservation, but the crossbar's utilization is
  58.7% of its core against 50% within 6 points (placed at 50.0%); the clock
  tree, repair and hold buffers added the rest. The tile is at 55.1%.
- Flat timing reads one SPEF joined from every level's
  (scripts/spef_flatten.py), because in this OpenSTA each `read_spef -path`
  replaced the previous one in a test case.
- The top's own logic is 38,445 cells against the planned 13,000; the store
  alone is about 23,000. The size check's bar of 1.5 times the locked 26,000
  is met.
- The protocol models start the lanes after reset with a far phase for time 0,
  while the RTL starts them in the back phase with no marker owed.
- Partition timing views are written in functional mode only.

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | -72.1 ps (sign-off, 3 endpoints) | run 12c |
| Hold at FF, tile | >= 0 | +4.9 ps (sign-off) | run 12c |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +3.8 ps (sign-off) | run 12b |
| Hold at FF, crossbar | >= 0 | +3.1 ps (sign-off) | run 12b |
| Setup at SS, 889 ps, top | WNS >= 0 | -98.8 ps (global-route estimate, both corners loaded) | run 11 |
| Hold, top | >= 0 | -19.2 ps (global-route estimate, both corners loaded) | run 11 |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, every flop and SRAM, flat | <= 595 ps at SS | top's sinks 463.6 to 518.8 ps (clock-tree estimate); flat figure not measured on this tree | run 11 |
| Skew flat / inside a partition / top's flops | <= 100 / 80 / 80 ps | flat not measured; tile 40.3, crossbar 42.1 (sign-off); top 55.2 (clock-tree estimate) | runs 12c, 12b, 11 |
| Hold buffers, share of cell area | < 8% per level | tile 3.73%, crossbar 5.68% (final); top 2.73% (tree) | runs 12c, 12b, 11 |
| SLVT share of cells | <= 28% | tile 0.6%, crossbar 0.2% (final), top 1.1% (tree) | runs 12c, 12b, 11 |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 0.60% VDD, 0.52% VSS; crossbar 0.29% VDD, 0.35% VSS (sign-off); top not run | runs 12c, 12b |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% placed; 55.1% / 58.7% final | runs 3a, 3b, 12c, 12b |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um | flow/evf_top.floorplan.tcl |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv |
| Cells after synthesis: tile, crossbar, top's own | plan 20,000, 19,000, 13,000 | 14,950, 20,470, 38,445 | sign-off run 5a, runs 3b, 10 |

The bench, mutant and coverage figures are from sign-off's checks on commit
487e1e9's RTL and bench, and again in runs 12a to 12c; placement, clock-tree
and global-route figures are the flow's estimates, not sign-off results.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at every level, the
four-state reset check, the project's own checks on their good and bad test
cases, the tile partition through global placement with the floorplan check,
the synthesis of the crossbar and the top, and `signoff run --early` at every
level.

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
| `make signoff` | Every level to GDS and through the sign-off command, then the own checks (not yet run through for the top) |
| `make views` | Hand-off views of every level: LEF, Liberty per corner, GDS, netlist, SPEF and SDC |
| `make own-checks` | Flat timing and clock report, scan flush and physical checks on the signed-off results |
| `make test-checks` | The own checks on their good and bad test cases |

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
| tests | Four-state check bench, scan flush bench, the own checks' test runner and their test inputs (tests/cases) |
| model | Murphi models of the message protocols and the wheel pipeline |
| constraints | SDC per level, both modes |
| flow | Yosys and OpenROAD scripts, one per stage, and their make rules |
| signoff | Locked limits and the sign-off configuration of each level |
| designs | design.json of each level |
| scripts | CI steps, floorplan and physical checks, flat timing, scan flush, four-state check, layout picture |
| runs | Run table and run records |
| doc | Specification, interface, design review, integration notes |
