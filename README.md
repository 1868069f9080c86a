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

![Routed top, run 27: the four tiles and the crossbar as outlined macros under the top's wiring, the store SRAMs grey, the top's own cells green (LVT), blue (RVT) and red (SLVT)](doc/images/evf_top_route.png)

![Top after its ECO stage on the mended RTL, run 38b (one marker left, not finished): the same colours, the partitions' areas white under the top's M7 wiring](doc/images/evf_top_eco_38.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off, and no finished layout of the top holds the
current RTL.

- RTL: commit 44f56e5 holds three mends, each with a bench test that fails
  on the RTL before it: the lane holds `evK_in_ready` low for 6 edges after
  its evaluator was asleep (an unprompted event is no longer lost to a step
  already decided, interface specification 3.1), the APB bridge's request
  synchronizer is off the core reset (a core-domain access cut by a core
  reset is not served again after it), and the store discards and counts a
  far flit behind the current time.
- Partitions: the tile and the crossbar pass sign-off on that RTL, rebuilt
  from an empty build folder twice (runs 36a and 36b at commit 1c48299's
  flow, runs 37a and 37b at commit eb26b43's, each with the figures of
  runs 30a and 30b; tile setup +35.7 ps and hold +4.9 ps, crossbar
  +0.9 ps and +5.1 ps).
- Top: the last finished top layout is run 27 (commit 98cb8e5), on the RTL
  before the mends; it does not hold them, and sign-off fails it on slew
  (2 pins) and on the "tool:" IR row. No top layout on the mended RTL has
  finished. The nearest is run 38b (commit 29c434f's flow): its route
  stage (run 38a) left 6 markers and setup -52.4 ps at SS, and its ECO
  stage repaired hold (+5.1 ps with the partitions' 16 ps) and rerouted
  every signal net to one M3 spacing marker between a lane station's net
  and the VSS stack at (147.18, 39.96) um in the west channel, so the
  stage failed and the swap, final and sign-off stages did not run.
  Threshold swaps close its setup in a scratch copy (0.0 ps, run 38d),
  but 27 pins stay over the 320 ps slew limit at SS, on repeater chains
  whose global routes go round the crossbar. Commit c49b0ee splits such
  nets on the global routes (0 slew violations there, setup +8.4 ps,
  hold +14.8 ps, run 38g); its detailed route converged more slowly than
  run 38a's and was stopped after seven passes (run 39a;
  runs/30_top_route_slew.rst).
- Sustained throughput is 0.630 events per cycle against the required 4.0,
  a miss listed in signoff/pending and set by the time-advance scheme
  (specification, section 14).

The figures below name the run that made them; runs/runs.rst lists each
run with the commit of its flow, and the run records in runs/ tell how
each was reached. The pictures above are the placed tile of run 3a
(`make picture`), the routed top of run 27, on the RTL before the
mends, and the top after run 38b's ECO stage (scripts/layout_picture.py
on each run's DEF).

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; true of the RTL of commit 44f56e5 |
| Protocol models (`make model`) | Pass: 5,106,419 and 129,197 states from the RTL's reset state; all seven planted faults rejected |
| RTL of every level, at full size | Commit 44f56e5; QDEPTH 4 |
| Bench: twelve runs in sign-off's bench check | Pass, 16 of 16 items (commits 44f56e5 and fd6a319; the evf_top bench again at 413dda4), with a test for each of the three mends that fails on the RTL before it. Since commit 413dda4 the spill run measures the store's write rate with the four spill channels busy: 1.91 writes a cycle against a bar of 1.8; with the store's pairing term faulted to one write a cycle it reads 0.98 and fails |
| Mutants (sign-off) | Pass: 30 of 30 (bar 85%) and 20 of 20 in control logic (commit bc41876, and again in CI at commit 8e9a1c3) |
| Bench on planted faults (`make bench-fault`) | Pass: the store's pairing fault (one write a cycle) caught by test=spill (commit 8e9a1c3); the script fails on its three bad cases in `make test-checks` |
| Coverage (sign-off), lines / branches | top 99.7 / 98.6 (commit 44f56e5, and the same in CI at commit 8e9a1c3); tile and crossbar in runs 30a and 30b |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Outputs around resets (`make reset-proof`) | Passes on commit 44f56e5's RTL (bounded to 96 steps around legal resets, and a PDR proof that an access in progress when the core enters reset is never served after it), and fails on its planted faults |
| Own checks: flat timing, clock report, scan flush, physical checks, spread IR drop | Written, each failing on its bad cases (`make test-checks`, in CI). Last run on run 27's slice (RTL before the mends): flat setup +0.4 ps and hold +4.1 ps at FF, flat skew 114.9 ps at SS against 100 (fail), spread IR 0.85% / 0.71%, physical checks pass at the top, scan flush passes all 25 chains. Not yet run on the mended RTL's top |
| Tile to GDS and sign-off | SIGNOFF PASS (run 30a: setup +35.7 ps, hold +4.9 ps; the same in runs 36a and 37a from an empty build folder) |
| Crossbar to GDS and sign-off | SIGNOFF PASS (run 30b: setup +0.9 ps, hold +5.1 ps, one ECO round; the same in runs 36b and 37b) |
| Top to GDS and sign-off | On the mended RTL: not finished (Open items); run 38b's ECO stage ends one marker from clean, with hold repaired and 27 slew violations at SS; its setup (-52.2 ps extracted) closes by swaps in a scratch copy (run 38d). Run 27, on the RTL before the mends: SIGNOFF FAIL on electrical (2 slew pins, 0.330 and 0.321 ns) and IR (a "tool:" row); timing, routing, clocks, DRC and LVS pass |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top on the mended RTL has no finished layout (runs 35b to 38b;
  runs/29_top_route_modes.rst, runs/30_top_route_slew.rst). Run 38a's
  route stage (commit 29c434f) ended with 6 markers in the west channel
  and no M7 marker; the ECO stage then added 458 hold buffers and
  rerouted every signal net to one M3 marker against the channel's last
  VSS stack column at (147.18, 39.96) um, which its stack removal rightly
  keeps, and failed. Every marker of runs 38a and 38b lies in the west
  channel between y 37 and 46 um.
- Slew at the top: run 38b's wires hold 27 pins over 320 ps at SS (up to
  699 ps), nearly all on repeater chains of the placement's repair_design
  whose global routes go round the crossbar (`net3401`: 69 um apart,
  366 um of wire). The M7 blockages along the strap columns lengthened
  them (66 um in run 37d), but leaving out the eight over the crossbar
  did not cure the slew (run 38e, 28 violations on the global routes).
  Commit c49b0ee's route stage splits 38 such nets by a buffer and reads
  no slew violation on its global routes (run 38g), but its detailed
  route stood at 933 markers after seven passes, 913 in the west channel,
  against run 38a's 313 (run 39a, stopped by the end of the session), so
  the split may cost the channel what it saves in slew. That detailed
  route, the ECO, swap and final stages, the top's sign-off, flat timing,
  the clock report and the own checks have not run. From the top's tree that
  is about 5.5 hours on this machine (route stage 2 hours 21 minutes, ECO
  1 hour 32 minutes in run 38), more than fits in one session with room
  to spare.
- Hold on evaluator inputs into the partitions loses up to about 29 ps
  between the top's global routes and its extraction (runs 37 and 38:
  the route stage repairs hold on the global routes to a 19 ps margin
  with the partitions' 16 ps, and run 38b's ECO stage read -12.1 ps in
  shift mode extracted with them), more than that margin,
  so the ECO stage still adds hold buffers (458 in run 38b) and routes
  every signal net a second time. Traced on one path (run 38h,
  `ev1_in_data[39]` into tile 0 at FF in shift mode, +25.0 ps on the
  global routes, -9.0 ps extracted): 17.5 ps is the ports' reference,
  since the top's register tree reads faster extracted, and 14.5 ps is
  tile 0's clock pin arriving later, through the trunk net
  `clock_trunk_2_1_out`, 76 um of M5 up the west channel with no
  non-default rule and 13.7 fF of its 18.1 fF coupling to its
  neighbours. Neither a rule on the trunk nor a margin that follows it
  has been tried.
- A flit from the peer slice that falls behind the current time (after
  the peer's own reset, interface specification 6) reaches its wheel's
  late check in the very edge in which the wheel's copy of the time
  changes. A probe bench outside the repository, sending such flits 0 to
  8 edges after the last idle rise, passed on the RTL and failed (a flit
  kept and released at the wrong time) with one more register on the
  tiles' time input, so that margin is 0 edges and nothing in the RTL or
  the bench guards it. The same reading of the RTL found no other place
  where the causes of commit 44f56e5's three mends recur.
- Sustained throughput: 0.630 events per cycle against 4.0 (bench
  test=workload, 640 events in the slice, 100 steps). A step releases
  38.0 events in 60.4 cycles; 17 cycles pass from the time change to
  wheel 0's first release, the wheels start their releases 2 cycles
  apart, and an answer takes 13 edges to its wheel and 6 more to the next
  time. Even a full slot on every wheel would give about 1.1 events per
  cycle, so the target needs a different time-advance scheme. At 1,024
  events the rate is 0.418.
- After a core reset too short for the APB bridge to see before it ends,
  core-domain accesses end with PSLVERR until 8 `clk` plus 6 `pclk`
  cycles after the fall (up to 64.4 ns measured), and when a second core
  reset falls before that bound, an access that starts after the second
  fall can complete normally (interface specification, section 6). No
  bound free of the clock ratio was found for that case.
- The lane's hold of `evK_in_ready` (6 edges) matches the depth of the
  time-advance unit's decision pipeline; nothing checks the two against
  each other if either changes. The Murphi models do not model an
  unprompted emission against a decided step.
- IR drop: sign-off 1.6d's IR check puts each partition's whole current
  on one node and read VDD 6.05% and VSS 6.02% against 2% on run 27's
  top, so evf_top:ir is a "tool:" row. `make ir-spread`
  (scripts/ir_spread.sh), which spreads each partition's current along
  its pins, stands in: VDD 0.85% and VSS 0.71% on run 27's top. `make
  ir-centre`, the same solve with each partition's current on one pin
  point near its centre, has not been run on a routed top.
- Flat skew: 114.9 ps at SS against 100 on run 27's slice (84.3 ps at
  FF), set by the top's own registers (413.7 to 528.5 ps at SS). The
  top's tree stage balances on CUGR's global routes; run 35b's extraction
  reads 125.1 ps at SS over the top's sinks.
- The top's grid has no M8 straps: every M8 offset tried left pdngen's
  channels between M8 straps unconnected (PDN-0179). Sign-off feeds the
  block over its M9 pins.
- The crossbar's utilization is 56.5% of its core against the project's
  50% within 6 points (run 18b), after the tree, the timing repair of a
  block that meets setup by 0.9 ps and 1,048 hold buffers. The tile is at
  54.6%.
- The crossbar's route repairs hold without margin on its global routes;
  its shift paths then miss by about 5.5 ps at FF on the extracted wires,
  so it keeps one ECO round.
- The top's route stage starts its detailed route with CUGR's overflow
  (1,061 on the routing grid in run 35b), against the flow's rule of none
  at the start; FastRoute's overflow-free routes of the same placement
  detour the register tree round the tiles (run 31f: setup -344.6 ps).
  CUGR's incremental routes leave the grid's usage as the first route
  left it, so the stage's overflow figure after its repairs is the first
  route's.
- A detailed route started again on a routed database of this flow reads
  the route's own wiring as markers, mostly M1 and M2 spacing to the
  supply rails, even with nothing changed (run 36c on the tile: 397
  markers, then DRT-1231 on an untouched pin; runs 35c and 35d on the
  top: 912 and 455), although sign-off's DRC passes that wiring; the
  cause inside the router is not known. The ECO stages therefore route
  every signal net again from its guides. repair_timing -setup stops on
  RSZ-0074 with an incremental global route open, so setup on the
  extracted wires is left to the threshold swaps.
- The top's placement repeats at 14 threads (run 35 repeated run 32a's
  placement bit for bit), but its tree database did not (every figure
  equal, SHA-1 different).
- `make reset-proof` reads the ports: there `xs_tx_valid`,
  `xs_rx_credit`, `xs_rx_up` and `apb_pready` follow `xs_rx_up` or the
  bridge's reset as the specification asks. Read against each unit's own
  reset net instead, they are still high in their unit's first reset
  cycle; this is not counted as a miss.
- Mutants: tile 1 lane 1's input-FIFO busy term stuck at 0 (drawn at
  commit 5cb95b7) cannot be killed by any legal input; `make proof`
  proves with SymbiYosys (ABC's PDR) that whenever that term alone could
  change evaluator 3's bit of the time-advance snapshot, the snapshot is
  not quiet either way, under the idle rule of the interface
  specification, section 3.3, and a core reset of at least 4 cycles.
- Flat timing reads one SPEF joined from every level's
  (scripts/spef_flatten.py), because in this OpenSTA each `read_spef
  -path` replaced the previous one in a test case.
- Partition timing views are written for both modes, but the top's
  sign-off configuration takes one Liberty per corner and times shift
  mode on the functional views.
- The partitions' ECO rounds of runs 12a to 12c exited with status 1
  after writing every output, with no error in their logs; later rounds
  exited with status 0. The cause was not found.
- Scripts kept outside the default flow: the fix stage (flow/fix.tcl) and
  second threshold swap, which route every signal net of the top again
  after the first swap, made run 27 at commit 98cb8e5 and are reached with
  `FINAL_FROM_evf_top=5_4_swap`; the top's layout no longer uses them.
- Turnaround (runs 36 and 37): the tile builds to both views in 67 to 80
  minutes on 4 threads and the crossbar in 135 to 148 minutes on 7 (route
  65 to 73 minutes, ECO round 52 to 65), side by side; the top's placement
  takes 3 minutes on 14 threads, its tree 12 to 14 minutes on 12, its
  route stage 89 minutes on 14 (run 36d) or 109 minutes on 12 (run 37d,
  with 6,000 more hold buffers), and its ECO stage about 1 hour 35
  minutes on 14.

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it. The top's figures of run 27
are of the RTL before commit 44f56e5's mends.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +35.7 ps (sign-off) | 30a | 44f56e5 |
| Hold at FF, tile | >= 0 | +4.9 ps (sign-off) | 30a | 44f56e5 |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +0.9 ps (sign-off) | 18b | bbc5574 |
| Hold at FF, crossbar | >= 0 | +5.1 ps (sign-off) | 18b | bbc5574 |
| Setup at SS, 889 ps, top | WNS >= 0 | +0.42 ps (sign-off); flat +0.4 ps | 27 | 98cb8e5 |
| Hold, top | >= 0 | +4.13 ps at FF in func and shift mode (sign-off); flat +4.1 ps at FF, +16.0 ps at SS | 27 | 98cb8e5 |
| Slew at SS, top | <= 0.32 ns | 2 pins over: 0.330 and 0.321 ns (sign-off) | 27 | 98cb8e5 |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency, run 30 | 44f56e5 |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency, run 30 | 44f56e5 |
| Events per cycle, eight wheels, sustained under uniform random fanout | >= 4.0 | 0.630, missed (signoff/pending): about 51 cycles of each time step are fixed by the pipeline | bench test=workload, run 30 | 44f56e5 |
| Events per cycle into empty wheels (burst, the fabric rate) | none | 4.414 | bench test=workload, run 30 | 44f56e5 |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate, run 30 | 44f56e5 |
| Store writes per cycle, four spill channels busy | two a cycle (interface specification, section 6); bench bar >= 1.8 | 1.91 | bench test=spill | 413dda4 |
| Clock insertion, every flop and SRAM, flat | <= 595 ps at SS | 413.7 to 528.5 ps (flat timing, extracted) | 27 | 98cb8e5 |
| Skew flat / inside a partition / top's flops | <= 100 / 80 / 80 ps | 114.9 flat at SS (84.3 at FF), tile 62.0 and crossbar 42.0 in the flat tree, top 114.9 (flat timing); tile 46.8 and crossbar 42.0 in their own sign-off | 27; 18a, 18b | 98cb8e5; bbc5574 |
| Port registers against their level's mean | <= 44.45 ps (5% of the period) | 39.6 ps at SS (sign-off) | 27 | 98cb8e5 |
| Hold buffers, share of cell area | < 8% per level | tile 1.84%, crossbar 1.92%, top 1.78% (final) | 18a, 18b, 27 | bbc5574, 98cb8e5 |
| SLVT share of cells | <= 28% | tile 0.2%, crossbar 0.2%, top 3.2% (final) | 18a, 18b, 27 | bbc5574, 98cb8e5 |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 0.60% VDD, 0.52% VSS; crossbar 0.28% VDD, 0.35% VSS (sign-off); top 6.05% VDD, 6.02% VSS in sign-off with each partition's current on one node (a "tool:" row), 0.85% VDD, 0.71% VSS in `make ir-spread` | 18a, 18b, 27 | bbc5574, 98cb8e5 |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% placed; 54.6% / 56.5% final | 3a, 3b, 18a, 18b | 916b445, bbc5574 |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um (physical checks) | 27 | 98cb8e5 |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv | 98cb8e5 |
| Cells after synthesis: tile, crossbar, top's own | estimate 20,000, 19,000, 13,000; corrected 15,000, 20,470, 39,000 | 14,996, 20,470, 38,575 | 13a, 13b, 13c | 93889bd, d726988 |
| Outline, tile / crossbar / top | <= 11,600 / 7,500 / 74,000 um2 | 11,545.8 / 7,465.0 / 73,793.6 um2 (sign-off) | 18a, 18b, 27 | bbc5574, 98cb8e5 |
| Power at TT, bench workload | none | 230.5 mW for the slice (sign-off of the top, with the partitions' own figures) | 27 | 98cb8e5 |

Placement, clock-tree and global-route figures are the flow's estimates,
not sign-off results.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at every level, the
bench on its planted faults, the four-state reset check, the busy-report proof, the project's own checks on
their good and bad test cases, the tile partition through global placement
with the floorplan check, the synthesis of the crossbar and the top, and
`signoff run --early` at every level.

| Target | What it does |
|---|---|
| `make ci` | The continuous-integration steps above (18 of 18 steps passing at commit 9fb0487 on a clean clone with an empty HOME, in about 29 minutes beside a 14-thread route run (19 minutes alone at b88f3bf); the aim is 20 minutes) |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | The Murphi models of the protocols and their planted faults (rumur, outside CI) |
| `make xcheck` | Four-state Icarus run after reset, and its planted fault |
| `make proof` | SymbiYosys proof that evaluator 3's input-FIFO busy term never decides a quiet snapshot, its cover witnesses, and its unconstrained case, which must fail |
| `make reset-proof` | Bounded SymbiYosys check of every valid, ready and credit output, `xs_rx_up`, `time_now` and `apb_pready` around legal resets, a proof that a core-domain access cut by a core reset is never served after it, their planted faults, and a bench that resets the core while an event waits (outside CI, about 14 minutes) |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make bench-fault` | The bench on copies of the RTL with the faults listed in tests/bench_faults/faults.txt, each of which its named test must fail on with its named message (scripts/bench_fault.sh) |
| `make place-evf_tile` (and `evf_xbar`, `evf_top`) | Synthesis, floorplan, power grid, scan swap and placement of one level |
| `make views-evf_tile` | Hand-off views of a routed level: LEF, GDS, netlist, Liberty of both modes at SS, TT and FF, SPEF per corner, SDC per mode |
| `make check-floorplan-evf_tile` | Holds a placed level to the floorplan and scan targets |
| `make final-evf_tile` | Clock tree, routing, the level's ECO rounds (tile 0, crossbar 1, top 1; `ECO_ROUNDS=` overrides), threshold swaps on the routed wires, fill and GDS of one level; at the top, `FINAL_FROM_evf_top=5_4_swap` adds the fix stage (hold and slew buffers, then every signal net routed again) and a second threshold swap |
| `make signoff` | Every level to GDS and through the sign-off command, then the own checks (not yet run through on the mended RTL) |
| `make views` | Hand-off views of every level: LEF, Liberty per corner, GDS, netlist, SPEF and SDC |
| `make own-checks` | Flat timing and clock report, scan flush and physical checks on the signed-off results |
| `make test-checks` | The own checks on their good and bad test cases |

Tools: the `signoff` command, Yosys with read_slang, SymbiYosys with ABC and
Yices, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7
platform under `$FLOW_HOME`, all as installed on the build machine; rumur
(Debian package) for `make model`.
The build folder `build/` may be a link to a scratch disk; every stage is redone
when the content of its inputs changes.

## Repository

| Path | Contents |
|---|---|
| rtl/common | Field package, SRAM, clock-gate and synchronizer wrappers, station |
| rtl/tile, rtl/xbar, rtl/top | The three levels |
| tb | Top-level bench, reference model, macro simulation models |
| tests | Faults planted for the bench (tests/bench_faults), four-state check bench, scan flush bench, busy-report and reset proof harnesses (tests/formal), the reset bench (tests/reset_probe), the own checks' test runner and their test inputs (tests/cases) |
| model | Murphi models of the message protocols and the wheel pipeline |
| constraints | SDC per level, both modes |
| flow | Yosys and OpenROAD scripts, one per stage, and their make rules |
| signoff | Locked limits and the sign-off configuration of each level |
| designs | design.json of each level |
| scripts | CI steps, floorplan and physical checks, flat timing, scan flush, four-state check, layout picture |
| runs | Run table and run records |
| doc | Specification, interface, design review, integration notes |
