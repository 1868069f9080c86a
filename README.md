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

![Routed top, run 11: the four tiles and the crossbar as outlined macros under the top's M5 and M6 wiring, the store SRAMs grey, the top's own cells green (LVT), blue (RVT) and red (SLVT)](doc/images/evf_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off. Both partitions are signed off: rebuilt from
synthesis with the threshold-swap stage, each ends with SIGNOFF PASS and
its figures in runs/signoff.csv (tile run 13a with no ECO round, crossbar
run 13b with one; flow of commit 93889bd). The top was last routed and
signed off in run 11, against the partitions' run-7 abstracts: it misses
setup by 110.7 ps and hold by up to 21.5 ps, misses slew, port buffers and
IR drop (4.6% and 4.9% against 2%), fails DRC in its power grid above M6,
and fails LVS and the macro check because the partitions were rerouted
after it was built. Its rebuild against the signed-off partitions (runs
13c and 14, flow of commit d726988) did not finish its detailed route in
the session, so none of those figures is replaced yet.

The flow has since moved on (commit cfda52d and later), judged at the
clock tree and the global route (runs 15a to 15e, commit 46c49c3):

- The top's outline is 388.224 x 190.08 um with 5.76 um edge strips, and
  every evaluator port has a buffer beside it.
- Every clock-tree stage relinks the scan chains leaf by leaf, which cut
  the crossbar's hold buffers at that stage from 2,151 to 678.
- The APB bridge completes a core access in the first pclk cycle after an
  APB reset, as the interface specifies.
- Each free-map quarter of the store takes its reset through a flop of
  its own, and the link and the TAU take the last reset stage themselves.
- The top's route stage repairs hold on the global routes.

None of this is routed yet. The top's global routes read -98.9 ps setup
and -22.2 ps hold (run 15d) and, with the link's and TAU's reset stage,
-345.6 and -407.5 ps (run 15e); the detours of the tree's leaf nets set
both (Open items). The partitions' sign-off figures are from the flow
before these changes, and `make` rebuilds every level from its clock tree
onward.

Figures below are from the runs named in runs/runs.rst, each listed there
with the commit of its flow; the pictures above are the placed tile of
run 3a, drawn by `make picture`, and the routed top of run 11, drawn by
the same script (scripts/layout_picture.py) from that run's DEF.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; updated to the design as built |
| Protocol models (`make model`) | Pass: 5,106,419 and 129,197 states from the RTL's reset state; all seven planted faults rejected |
| RTL of every level, at full size | Frozen at commit 2e28abb, then one change to the assertions' arming that a failing gate simulation called for, one to the APB bridge's core-ready synchronizer that the bench's first-cycle run called for, a reset flop per free-map quarter of the store, and the link's and TAU's own last reset stage (runs 15, 15d, 15e); QDEPTH 4 |
| Bench: twelve runs in sign-off's bench check | Pass, 16 of 16 items (commit 5cb95b7) |
| Mutants (sign-off) | Pass: 29 of 30 (bar 85%) and 20 of 20 in control logic (commit 5cb95b7); the one survivor cannot be killed by legal input, as `make proof` shows (Open items) |
| Coverage (sign-off), lines / branches | tile 100 / 100, crossbar 100 / 100, top 99.3 / 97.7; in CI |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Outputs around resets (`make reset-proof`) | Fails, listed in signoff/pending: an `evK_out_valid` can be high in the first cycle with `xs_rx_up` low. Every other claim holds to 96 steps, and fails on its planted fault |
| Own checks: flat timing, clock report, scan flush, physical checks | Written, each failing on its bad cases (`make test-checks`, in CI); on the final slice (run 11): flat timing fails (setup -110.7 ps, hold -29.6 ps, flat skew 101.7 ps), scan flush passes through all 25 chains of the three final netlists; physical checks pass at the tile and the top and fail utilization at the crossbar; on the rebuilt partitions (runs 13a, 13b): scan flush passes each partition's four chains, physical checks pass at the tile and fail utilization at the crossbar (59.1%) |
| Placement at 889 ps | Tile +100.2 ps, crossbar +1.1 ps, top -2.1 ps (runs 7, 11, 13c) |
| Tile to GDS and sign-off | SIGNOFF PASS: rebuilt from synthesis, routed without an ECO round, 87 threshold swaps for hold; 28 checks pass, figures recorded (run 13a) |
| Crossbar to GDS and sign-off | SIGNOFF PASS: rebuilt from synthesis, one ECO round, 33 threshold swaps for hold and one for slew; figures recorded (run 13b) |
| Top clock tree, routing, GDS, sign-off | Routed with 0 router violations and GDS (run 11); sign-off passes 21 checks including clocks, bench, mutants, coverage, gate simulation and equivalence, and misses slack, electrical, LVS, DRC, macros and IR drop (Open items). Rebuilt against runs 13a and 13b to its clock tree (run 13c); its detailed route (run 14) unfinished. With port buffers and relinked chains to its global route (runs 15a, 15b) |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top misses setup by 110.7 ps at SS on 135 endpoints, the synchronous
  reset's three long buffered wires from the south region into the link,
  and hold at every corner (worst -21.5 ps at FF on 457 endpoints), since
  its own tree spreads to 79.3 ps at SS on the routed wires against 55.2 ps
  estimated (run 11). The route stage takes no repair on global-route
  parasitics at the top, since run 10's did not finish, and the ECO stage
  was not run there: its detailed route alone took 162 minutes on 8
  threads, with 20,332 violations after the first pass. The flow now
  passes the top's routed database straight to the threshold-swap stage
  for hold and setup (no ECO round), and its clock-tree stage cuts every
  net at 60 um of wire; a hold margin of 20 ps at that stage, meant to
  cover the tree's spread, ran into the repair's cap of 10,000 buffers and
  left 17 cells unplaceable, so the margin stays at 6 ps (run 13c).
- The top's global route first overflowed and then ran the register
  tree's nets round the crossbar, because with M7 as its top layer the
  global router gave M7 no capacity in any gcell row under a partition's M6
  obstruction. With M8 in the global range (no capacity of its own) the
  route is clean.
- Sign-off at the top also fails slew (172 pins at SS), port buffers (969
  evaluator and idle ports run straight to a tile pin, because their
  buffers had no room in the 2.3 um strip at the die edge; the flow now
  places one beside each port in 5.76 um strips, run 15a),
  IR drop (4.61% VDD and 4.91% VSS against 2%, worst in the south tiles,
  each supply entering on 22 M9 pin shapes), and LVS and the macro check:
  the top was built against the partitions' run-7 abstracts, and both
  partitions were rerouted by their ECO afterwards. DRC, on 156 of the
  die's 780 windows, finds 25,919 V8 spacing and 160 M7 width markers in
  the power grid's via stacks from M6 to M9, and 10 M6 bends at the north
  edge.
- Flat timing of the final slice (run 11) finds hold at SS worst on the
  evaluator ports into the tiles' input FIFOs (-20.7 ps), which the top's
  own timing sees only through the tile's view, and a flat skew of
  101.7 ps at SS against 100 (insertion 427.4 to 529.1 ps against 595).
- The tile's earlier layouts (runs 7 and 12) missed setup on its
  table-load nets after each ECO reroute, whose full detailed route of
  every signal net came out about 100 ps slower on those nets than the
  repair's estimate. Rebuilt from synthesis (run 13a), its first route met
  setup and slew and missed hold by 2.4 ps at FF, so it now takes no ECO
  round, and the swap stage closes hold on the routed wires. The ECO
  stage keeps the full reroute: a round that kept the untouched wires
  (run 12d) stopped twice on DRT-1231 and then stayed at 787 spacing
  violations on M1 and M2.
- In runs 12a to 12c both ECO rounds of the tile and the crossbar's round
  ended with exit status 1 after writing every output, with no error in
  their logs; the cause was not found. The crossbar's round in run 13b,
  run by `make`, exited with status 0.
- Mutant survivor (29 of 30 killed and 20 of 20 in control logic, sign-off's
  mutants check on commit 5cb95b7): tile 1 lane 1's input-FIFO busy term
  stuck at 0 cannot be killed by any legal input. It changes the busy report
  only while an event waits in the FIFO with the expander empty. `make proof`
  proves with SymbiYosys (ABC's PDR) that whenever that term alone could
  change evaluator 3's bit of the time-advance snapshot, the same snapshot
  holds evaluator 3 not idle or a table load busy, so the snapshot is not
  quiet either way and no output changes. The proof assumes the idle rule of
  the interface specification, section 3.3, the shortest core reset pulse of
  4 cycles and a reset at the start, and leaves both clocks, every other
  input, the SRAM outputs, the crossbar, the store, the link and the counters
  free. Two cover witnesses show that the case is reached, once with
  evaluator 3 idle and a table load busy, and without the idle rule the proof
  finds a counterexample. The free-map quarter's take forced on
  (`evf_store_quarter.sv:80`), which delayed a write into the store's last
  free entry by a cycle, is now killed by the run test=full_store. That run
  fills the store's 512 entries, frees one, and requires each lone far flit
  into that entry to keep its empty-store latency of 23 edges, because a
  writer is stalled only for bandwidth.
- The physical checks pass both partitions' final layouts on hold-buffer
  share, SLVT share and the M6 reservation, but the crossbar's utilization is
  59.1% of its core against 50% within 6 points (placed at 50.0%; run 13b);
  the clock tree, repair and 3,539 hold buffers added the rest. The tile is
  at 55.1% (run 13a).
- Flat timing reads one SPEF joined from every level's
  (scripts/spef_flatten.py), because in this OpenSTA each `read_spef -path`
  replaced the previous one in a test case.
- The top's own logic is 38,575 cells (run 13c's synthesis) against the
  first estimate of 13,000; the store alone is about 23,000. The
  specification's cell limit of the top is now twice the corrected 39,000.
- Run 14, the top's detailed route against the signed-off partitions, did
  not finish: after about 5 hours on 8 threads, beside other runs, its
  third pass ended with 5,649 violations (23,341 after its first). Its
  final stages and sign-off have not been run.
- The top's global route is not stable from run to run: with the same
  flow and the link's and TAU's own reset stage added, run 15e needed 30
  extra passes and read -345.6 ps setup and -407.5 ps hold, the hold on a
  spill station whose gated clock leaf spans 140 um and was routed twice
  that length. Routing the tree first and keeping a gated leaf's flops
  together are the next steps.
- With the port buffers, the relinked chains and a reset flop per
  free-map quarter, the top's global route (run 15d) reads -98.9 ps setup,
  led by the core reset from the south region into the link and the TAU
  (run 11's class) and a free-map quarter's candidate search, and -22.2 ps
  hold on scan links between leaves. Every top sink's clock arrives 20 to
  68 ps later on the global route than on the tree's estimate, because the
  global route detours the tree's leaf nets, and the east stations move
  most (run 15b). The route stage now repairs hold on the global routes,
  which took run 15b's hold from -48.2 to -7.9 ps in a trial; a reset flop
  per region for the link and the TAU is not yet written.
- The top's grid has no M8 straps: with the 5.76 um edge strips, every M8
  offset tried left pdngen's channels between M8 straps unconnected
  (PDN-0179). Sign-off feeds the block over its M9 pins, which run the
  length of every M9 strap; the drop of this grid has not been measured.
- An `evK_out_valid` can stay high for one cycle after `xs_rx_up` falls.
  The tile's ready flops take the tile's first reset flop, so every
  `evK_in_ready` falls with `xs_rx_up`, but the release register takes the
  second one and falls a cycle later. The TAU has cleared `time_now` by
  then, so a waiting event is offered with its old time against a
  `time_now` of 0. This breaks the specification's rule that every valid
  output is low in reset (section 9) and the interface specification's rule
  that an event of time T is offered only while `time_now` equals T
  (section 3.2). `make reset-proof` finds it with a legal core reset (BMC
  task release, step 35 of 96) and on the uncut RTL (its bench, a 4-cycle
  reset, an event of time 5 against 0). Its other claims hold to 96 steps
  with a legal pulse of either reset, alone or together: `xs_rx_up` is low
  for exactly the `rst_n` pulse, five edges later, and while it is low
  every `evK_in_ready`, `xs_tx_valid` and `xs_rx_credit` is low and
  `time_now` is 0. In the first cycle after the reset `time_now` is 0 and no
  valid output is high, and `apb_pready` is low after the third `pclk` edge
  that samples `presetn` low until the bridge leaves reset.
- The partitions' sign-off (runs 13a, 13b) predates the relinked chains;
  both must be rebuilt from their clock tree to take them.
- Partition timing views are now written for both modes, but the top's
  sign-off configuration takes one Liberty per corner and times shift mode
  on the functional views.

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +31.3 ps (sign-off) | run 13a |
| Hold at FF, tile | >= 0 | +4.9 ps (sign-off) | run 13a |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +11.7 ps (sign-off) | run 13b |
| Hold at FF, crossbar | >= 0 | +5.0 ps (sign-off) | run 13b |
| Setup at SS, 889 ps, top | WNS >= 0 | -110.7 ps (sign-off, 135 endpoints); flat -110.7 ps | run 11 |
| Hold, top | >= 0 | -21.5 ps at FF (sign-off, 457 endpoints); flat -29.6 ps (shift, SS) | run 11 |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, every flop and SRAM, flat | <= 595 ps at SS | 427.4 to 529.1 ps (flat clock report, extracted) | run 11 |
| Skew flat / inside a partition / top's flops | <= 100 / 80 / 80 ps | 101.7 flat, tile 62.7 and crossbar 42.1 in the flat tree, top 79.3 (run 11 with runs 12b and 12c); tile 46.4 and crossbar 44.4 in their own sign-off (runs 13a, 13b) | runs 11, 13a, 13b |
| Hold buffers, share of cell area | < 8% per level | tile 3.69%, crossbar 6.20%, top 2.73% (final) | runs 13a, 13b, 11 |
| SLVT share of cells | <= 28% | tile 0.2%, crossbar 0.2%, top 1.1% (final) | runs 13a, 13b, 11 |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 0.60% VDD, 0.52% VSS; crossbar 0.29% VDD, 0.35% VSS; top 4.61% VDD, 4.91% VSS (sign-off) | runs 13a, 13b, 11 |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% placed; 55.1% / 59.1% final | runs 3a, 3b, 13a, 13b |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um | flow/evf_top.floorplan.tcl |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv |
| Cells after synthesis: tile, crossbar, top's own | estimate 20,000, 19,000, 13,000; corrected 15,000, 20,470, 39,000 | 14,996, 20,470, 38,575 | runs 13a, 13b, 13c |
| Outline, tile / crossbar / top | <= 11,600 / 7,500 / 74,000 um2 | 11,545.8 / 7,465.0 um2 (sign-off); top 73,794 um2 in the flow (388.224 x 190.08 um) | runs 13a, 13b, 15a |

The bench, mutant and coverage figures are from sign-off's checks on commit
487e1e9's RTL and bench, and again in runs 12a to 12c, 13a and 13b; placement, clock-tree
and global-route figures are the flow's estimates, not sign-off results.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at every level, the
four-state reset check, the busy-report proof, the project's own checks on
their good and bad test cases, the tile partition through global placement
with the floorplan check, the synthesis of the crossbar and the top, and
`signoff run --early` at every level.

| Target | What it does |
|---|---|
| `make ci` | The continuous-integration steps above (28 minutes on 8 threads on a clean clone at commit e2a1acd, beside a routing run; the aim is 20) |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | The Murphi models of the protocols and their planted faults (rumur, outside CI) |
| `make xcheck` | Four-state Icarus run after reset, and its planted fault |
| `make proof` | SymbiYosys proof that evaluator 3's input-FIFO busy term never decides a quiet snapshot, its cover witnesses, and its unconstrained case, which must fail |
| `make reset-proof` | Bounded SymbiYosys check of every valid, ready and credit output, `xs_rx_up`, `time_now` and `apb_pready` around legal resets, its planted fault, and a bench that resets the core while an event waits (outside CI, about 14 minutes, fails at present) |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make place-evf_tile` (and `evf_xbar`, `evf_top`) | Synthesis, floorplan, power grid, scan swap and placement of one level |
| `make views-evf_tile` | Hand-off views of a routed level: LEF, GDS, netlist, Liberty of both modes at SS, TT and FF, SPEF per corner, SDC per mode |
| `make check-floorplan-evf_tile` | Holds a placed level to the floorplan and scan targets |
| `make final-evf_tile` | Clock tree, routing, the level's ECO rounds (tile 0, crossbar 1, top 0; `ECO_ROUNDS=` overrides), threshold swaps on the routed wires, fill and GDS of one level |
| `make signoff` | Every level to GDS and through the sign-off command, then the own checks (not yet run through for the top) |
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
| tests | Four-state check bench, scan flush bench, busy-report and reset proof harnesses (tests/formal), the reset bench (tests/reset_probe), the own checks' test runner and their test inputs (tests/cases) |
| model | Murphi models of the message protocols and the wheel pipeline |
| constraints | SDC per level, both modes |
| flow | Yosys and OpenROAD scripts, one per stage, and their make rules |
| signoff | Locked limits and the sign-off configuration of each level |
| designs | design.json of each level |
| scripts | CI steps, floorplan and physical checks, flat timing, scan flush, four-state check, layout picture |
| runs | Run table and run records |
| doc | Specification, interface, design review, integration notes |
