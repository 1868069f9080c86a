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

The slice is not signed off. Both partitions pass sign-off with their
figures recorded in runs/signoff.csv: the tile (run 20a, on the current
RTL) at setup +12.9 ps at SS and hold +4.4 ps at FF, with no ECO round,
and the crossbar (run 18b) at setup +0.9 ps and hold +5.1 ps, with one.
The crossbar's RTL has not changed since run 18b.

The top is not routed in this build. Rebuilt against those partitions
(run 21a, flow of commit 819c19c, 8 threads), it met its clock-tree
estimates and reached setup +0.29 ps and hold -3.66 ps on the global
routes, but its detailed route converged slowly: 27,060 violations after
the first pass, 2,229 after the eighth and 620 after the sixteenth,
about five and a half hours in, when the session's runs ended. The
violations gather in the channels beside the crossbar and between the
store's two SRAMs. The top's sign-off figures in signoff/pending are
still run 11's.

Runs 22a to 22c (runs/16_top_channels.rst) measured the channels beside
the crossbar: their 10 um bins hold 66 to 88% of their area in cells
after the tree's stage, while the top's free area as a whole holds 35%.
Runs 23a to 23g (runs/17_top_route_rebuild.rst) rebuilt everything on an
empty build folder: both partitions repeat their recorded sign-off
figures exactly, and the top repeats run 21b's (global route without
overflow, setup +0.67 ps and hold +2.75 ps after repair; first detailed
pass 25,513 violations in 31.3 minutes on 8 threads, 18.4 on 14). Three
changes against the channels' crowding were measured and none is in the
flow: one site of placement padding stalled the global route (over 43
extra passes), more of M2 and M3 held back in the global route detoured
the tree (-192.3 ps setup and -267.8 ps hold before repair), and partial
placement blockages of 55% over the channels emptied their hottest bins
(88% to 63%) for 7.6% more wire and hold at -17.9 ps after the route
stage's repair.

Sign-off's IR check takes a partition's whole current on one node at its
centre, which overstates the top's drop (signoff/pending, evf_top:ir,
whose reason starts with "tool:"). The project's own check,
`make ir-spread`, spreads each partition's current along its supply pins
and stands in for it. It found the west and east tiles' inner pin ends
20 um from the nearest stack (VDD 2.96% on a placed top with a trial
power table), and the top's grid now has straps over them (commit
3466eab, VDD 1.14%, VSS 0.89% on the same table). That grid has been
built to its global route (run 21b), not yet through the detailed route.

Figures below are from the runs named in runs/runs.rst, each listed there
with the commit of its flow (the latest at the top, run 23d, on commit 6c713ce's; run 23g's figures are from a scratch floorplan); the pictures above are the placed tile of
run 3a, drawn by `make picture`, and the routed top of run 11, drawn by
the same script (scripts/layout_picture.py) from that run's DEF.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; updated to the design as built |
| Protocol models (`make model`) | Pass: 5,106,419 and 129,197 states from the RTL's reset state; all seven planted faults rejected |
| RTL of every level, at full size | Frozen at commit 2e28abb, then one change to the assertions' arming that a failing gate simulation called for, one to the APB bridge's core-ready synchronizer that the bench's first-cycle run called for, a reset flop per free-map quarter of the store, the link's and TAU's own last reset stage (runs 15, 15d, 15e), and the tile's release buffer on the ready flops' earlier reset, which `make reset-proof` called for; QDEPTH 4 |
| Bench: twelve runs in sign-off's bench check | Pass, 16 of 16 items (commits 5cb95b7 and 6575683) |
| Mutants (sign-off) | Pass: 29 of 30 (bar 85%) and 20 of 20 in control logic (commit 5cb95b7, and in CI at 52d11e3); the one survivor cannot be killed by legal input, as `make proof` shows (Open items) |
| Coverage (sign-off), lines / branches | tile 100 / 100, crossbar 100 / 100, top 99.3 / 97.7; in CI |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Outputs around resets (`make reset-proof`) | Passes on the changed tile RTL to 96 steps, and fails on its planted fault; it found the release buffer's late reset (Open items) |
| Own checks: flat timing, clock report, scan flush, physical checks, spread IR drop | Written, each failing on its bad cases (`make test-checks`, in CI; the spread IR check's failing grid is run 21a's placed top); on the final slice (run 11): flat timing fails (setup -110.7 ps, hold -29.6 ps, flat skew 101.7 ps), scan flush passes through all 25 chains of the three final netlists; on the partitions of runs 18a and 18b: scan flush passes each partition's four chains, physical checks pass at the tile (54.6%) and fail utilization at the crossbar (56.5% against 50% within 6 points) |
| Placement at 889 ps | Tile +100.2 ps, crossbar +1.1 ps, top -2.1 ps (runs 7, 11, 13c); top clock tree +0.9 ps setup, +5.6 ps hold at FF on its estimate (run 19) |
| Tile to GDS and sign-off | SIGNOFF PASS on the current RTL, figures recorded (run 20a, setup +12.9 ps, hold +4.4 ps) |
| Crossbar to GDS and sign-off | SIGNOFF PASS: rebuilt from synthesis with relinked chains, one ECO round (47 minutes), 12 threshold swaps for hold; figures recorded again, since cell area fell by 4.3% (run 18b) |
| Top clock tree, routing, GDS, sign-off | Routed with 0 router violations and GDS (run 11); sign-off passes 21 checks and misses slack, electrical, LVS, DRC, macros and IR drop (Open items). Rebuilt against runs 20a and 18b (run 21a): 620 router violations after 16 detailed-route passes, not finished (Open items) |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top's detailed route does not converge in time. Against the
  partitions of runs 20a and 18b (run 21a) it went from 27,060 violations
  after its first pass to 620 after its sixteenth, in about five and a
  half hours on 8 threads; from the fifth pass on, each took 11 to 20
  minutes with fewer than three threads busy. In earlier runs on the same
  placement the violations lay in the channels west and east of the
  crossbar and between and beside the store's two SRAMs, mostly M2
  end-of-line keep-out and M3 spacing and shorts. Run 11's detailed route
  had ended with 0 violations after close to three hours. A detailed route
  cannot be carried from one session to the next: called again on a routed
  database it routes from its first pass (runs/17_top_route_rebuild.rst,
  section 7), so the top's route has to end within one session's runs.
  The channels hold the stations and about half of the top's cells. Runs
  22a to 22c and 23c to 23g tried a lower placement target, placement
  padding, more of M2 and M3 held back, and partial blockages over the
  channels (figures in Status); only the blockages both emptied the hot
  bins and kept the global route, and they cost 17.9 ps of hold on the
  global routes that the swap stage would have to take back. Whether they
  shorten the detailed route has not been measured. Six passes of run
  23d's detailed route on 14 threads (run 23f, 83 minutes) left 1,930
  markers, 1,122 of them in one 10 um bin of the west channel (x 140 to
  150 um, y 40 to 50 um) and 279 in the bin below it: there tile 1's
  table-load register bank (`tile_tl_data`, `tile_tl_addr`) sits beside
  tile 1's table-load pins, which face the crossbar's lane 2 and 3 pins,
  among lane 2's and 3's stations. Next: take the table-load banks of
  tiles 1 and 2 out of those bins (a placement region for them, or a
  partial blockage over those bins alone), then route on 14 threads.
- Sign-off's IR check puts each partition's whole current on one node at
  its centre (run 11: 4.61% and 4.91% at u_tile1's centre, against 2%),
  which a tile draws through every stack on its nine pins. The pending
  row evf_top:ir starts with "tool:", and `make ir-spread`
  (scripts/ir_spread.sh), which spreads the current along the pins,
  stands in for it. On a placed top with a trial power table it fails run
  21a's grid (VDD 2.96% at tile 2's inner pin end) and passes the grid of
  commit 3466eab (VDD 1.14%, VSS 0.89%); it has not run on a routed top
  or at sign-off's power.
- The top's last sign-off figures are run 11's: setup -110.7 ps at SS on
  the synchronous reset wires into the link, hold -21.5 ps at FF, 172 slew
  misses, 969 ports without a buffer (the flow now places one beside each
  of the 1,064 evaluator ports), IR drop 4.61% VDD and 4.91% VSS against
  2%, DRC markers in the grid's M6 to M9 stacks (since redrawn at the V8
  cut pitch), and LVS and macro checks against abstracts that no longer
  exist. Each stands in signoff/pending until the top is signed off again.
- Flat timing of the final slice (run 11) finds hold at SS worst on the
  evaluator ports into the tiles' input FIFOs (-20.7 ps), and a flat skew
  of 101.7 ps at SS against 100 (insertion 427.4 to 529.1 ps against 595).
- The top's grid has no M8 straps: with the 5.76 um edge strips, every M8
  offset tried left pdngen's channels between M8 straps unconnected
  (PDN-0179). Sign-off feeds the block over its M9 pins, which run the
  length of every M9 strap; with the current spread along the partitions'
  pins the drop is estimated above, and sign-off has not measured it.
- The crossbar's utilization is 56.5% of its core against the project's
  50% within 6 points (run 18b; 59.1% in run 13b). The relinked chains
  took its hold buffers from 3,539 to 1,048 (1.92% of cell area); the
  rest of the growth is the tree and the timing repair of a block that
  meets setup by 0.9 ps. The tile is at 54.6% (run 18a).
- The crossbar's route repairs hold without margin on its global routes,
  and its shift paths then miss by 5.5 ps at FF (TNS -223.8 ps) on the
  extracted wires, so it keeps its ECO round (47 minutes, run 18b).
- `make reset-proof` (outside CI, about 14 minutes) found that an
  `evK_out_valid` stayed high in the first cycle with `xs_rx_up` low: the
  tile's ready flops took the first of its two reset flops and each
  wheel's release buffer the second, and the TAU had already cleared
  `time_now`, so a waiting event was offered with its old time against 0.
  That broke the specification's rule that every valid output is low in
  reset and the interface specification's rule that an event of time T is
  offered only while `time_now` equals T. The release buffer now takes the
  ready flops' reset. On the changed RTL the proof's claims hold to 96
  steps with a legal pulse of either reset, alone or together: `xs_rx_up`
  is low for exactly the `rst_n` pulse, five edges later, and while it is
  low every `evK_in_ready`, `evK_out_valid`, `xs_tx_valid` and
  `xs_rx_credit` is low and `time_now` is 0; in the first cycle after the
  reset `time_now` is 0 and no valid output is high; and `apb_pready` is
  low after the third `pclk` edge that samples `presetn` low until the
  bridge leaves reset. Its witness reaches an event of a time after 0
  offered in the last cycle before the core enters reset, its bench passes
  on the uncut RTL, and its planted fault fails. Read against each unit's
  own reset net rather than `xs_rx_up`, `xs_tx_valid`, `xs_rx_credit`,
  `xs_rx_up` and `apb_pready` are still high in their unit's first reset
  cycle; at the ports each follows `xs_rx_up` or the bridge's reset as
  above, so this is not counted as a miss.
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
- In runs 12a to 12c both ECO rounds of the tile and the crossbar's round
  ended with exit status 1 after writing every output, with no error in
  their logs; the cause was not found. Later rounds, run by `make`, exited
  with status 0 (runs 13b, 18b).
- Flat timing reads one SPEF joined from every level's
  (scripts/spef_flatten.py), because in this OpenSTA each `read_spef -path`
  replaced the previous one in a test case.
- The top's own logic is 38,575 cells (run 13c's synthesis) against the
  first estimate of 13,000; the store alone is about 23,000. The
  specification's cell limit of the top is now twice the corrected 39,000.
- Partition timing views are written for both modes, but the top's
  sign-off configuration takes one Liberty per corner and times shift mode
  on the functional views.
- Turnaround: on this machine the partitions build to sign-off in about
  55 minutes (tile, 4 threads) and 115 minutes (crossbar, 7 threads, with
  its ECO round; runs 23a and 23b, side by side, about 1 hour 45 minutes
  to both views), and the top to its clock tree in 10 minutes. The top's
  route is not measured end to end; its detailed route ran for over five
  and a half hours on 8 threads without finishing (run 21a).

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +12.9 ps (sign-off) | run 20a |
| Hold at FF, tile | >= 0 | +4.4 ps (sign-off) | run 20a |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +0.9 ps (sign-off) | run 18b |
| Hold at FF, crossbar | >= 0 | +5.1 ps (sign-off) | run 18b |
| Setup at SS, 889 ps, top | WNS >= 0 | -110.7 ps (sign-off, 135 endpoints); flat -110.7 ps; +0.29 ps on run 21a's global routes after repair | runs 11, 21a |
| Hold, top | >= 0 | -21.5 ps at FF (sign-off, 457 endpoints); flat -29.6 ps (shift, SS); -3.66 ps on run 21a's global routes after repair | runs 11, 21a |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, every flop and SRAM, flat | <= 595 ps at SS | 427.4 to 529.1 ps (flat clock report, extracted) | run 11 |
| Skew flat / inside a partition / top's flops | <= 100 / 80 / 80 ps | 101.7 flat, tile 62.7 and crossbar 42.1 in the flat tree, top 79.3 (run 11 with runs 12b and 12c); tile 46.8 and crossbar 42.0 in their own sign-off (runs 18a, 18b); flat window 82.7 on the top's tree estimate (run 19) | runs 11, 18a, 18b, 19 |
| Hold buffers, share of cell area | < 8% per level | tile 1.84%, crossbar 1.92%, top 2.73% (final) | runs 18a, 18b, 11 |
| SLVT share of cells | <= 28% | tile 0.2%, crossbar 0.2%, top 1.1% (final) | runs 18a, 18b, 11 |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 0.60% VDD, 0.52% VSS; crossbar 0.28% VDD, 0.35% VSS; top 4.61% VDD, 4.91% VSS (sign-off, one node per partition); spread along the pins 1.14% VDD, 0.89% VSS on the placed top with a trial power table | runs 18a, 18b, 11, 21b |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% placed; 54.6% / 56.5% final | runs 3a, 3b, 18a, 18b |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um | flow/evf_top.floorplan.tcl |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv |
| Cells after synthesis: tile, crossbar, top's own | estimate 20,000, 19,000, 13,000; corrected 15,000, 20,470, 39,000 | 14,996, 20,470, 38,575 | runs 13a, 13b, 13c |
| Outline, tile / crossbar / top | <= 11,600 / 7,500 / 74,000 um2 | 11,545.8 / 7,465.0 um2 (sign-off); top 73,794 um2 in the flow (388.224 x 190.08 um) | runs 18a, 18b, 15a |

The bench, mutant and coverage figures are from sign-off's checks on commit
487e1e9's RTL and bench, and again in runs 12a to 12c, 13a, 13b, 18a and
18b; placement, clock-tree and global-route figures are the flow's
estimates, not sign-off results.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's lock, design, bench, mutant and coverage checks at every level, the
four-state reset check, the busy-report proof, the project's own checks on
their good and bad test cases, the tile partition through global placement
with the floorplan check, the synthesis of the crossbar and the top, and
`signoff run --early` at every level.

| Target | What it does |
|---|---|
| `make ci` | The continuous-integration steps above (17 of 17 steps passing in 988 s of steps on 8 threads, on a clean clone with an empty HOME at commit 40dcff9, beside a detailed route; the aim is 20 minutes) |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | The Murphi models of the protocols and their planted faults (rumur, outside CI) |
| `make xcheck` | Four-state Icarus run after reset, and its planted fault |
| `make proof` | SymbiYosys proof that evaluator 3's input-FIFO busy term never decides a quiet snapshot, its cover witnesses, and its unconstrained case, which must fail |
| `make reset-proof` | Bounded SymbiYosys check of every valid, ready and credit output, `xs_rx_up`, `time_now` and `apb_pready` around legal resets, its planted fault, and a bench that resets the core while an event waits (outside CI, about 14 minutes) |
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
