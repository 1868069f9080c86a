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

![Routed top, run 26: the four tiles and the crossbar as outlined macros under the top's wiring, the store SRAMs grey, the top's own cells green (LVT), blue (RVT) and red (SLVT)](doc/images/evf_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off. Both partitions pass sign-off with their
figures recorded in runs/signoff.csv: the tile (run 20a, on the current
RTL) at setup +12.9 ps at SS and hold +4.4 ps at FF, with no ECO round,
and the crossbar (run 18b) at setup +0.9 ps and hold +5.1 ps, with one.
The crossbar's RTL has not changed since run 18b.

The top is routed against those partitions (run 26, flow of commit
a9963e2; runs/20_top_strap_abstract.rst) on abstracts that close M1 to
M4 over each partition's core and hold every M5 supply shape as drawn,
since the abstract writer leaves supply straps out (run 24a's one short
lay on such a strap). Its detailed route ended clean after 14 passes in
1 hour 41 minutes on 11 threads, and its route stage took 1 hour
49 minutes. Sign-off's own run on the swap and final stages' outputs
(signoff 1.6d, in a clone of commit d56438a with run 26's build copied
in) fails (SIGNOFF FAIL):

- hold -1.75 ps at FF in func and shift mode on one scan link
  (u_store/u_free/g_quarter[1].u_quarter/free_map[101] to the scan input
  of tile_tl_data[159]); setup +0.11 ps at SS;
- 2 pins over the slew limit at SS (0.390 and 0.331 ns against
  0.32 ns), two INVx1 cells of lane 3's ingress station each driving
  about 57 um of wire into an input of u_tile1;
- routing (no open, short or rule marker), clocks (port skew 38.9 ps at
  SS against 44.45 ps), IR drop (VDD 0.95%, VSS 1.06% against 2%), DRC
  and LVS pass; their pending rows are removed, the IR "tool:" row with
  them, since sign-off 1.6d's IR check passes this top;
- that run's lock and levels checks do not count, since the clone has no
  lock folder beside it and no sign-off runs of the partitions; both
  passed on run 24a's top in the checkout.

The fix stage (flow/fix.tcl, after the swap stage) repairs hold to 5 ps
on the routed database, with 16 ps more into the partitions, buffers
slew nets to and from partitions and delays early port registers, and
reroutes only the nets that it touched. Its reroute used to stop on
DRT-1231 (a pin with no access point) at pins that it had not touched;
it now takes the wires off the named pins' nets and routes again from
the database as it was. On run 26's database (with the earlier slew
rule, which left one of the two slew pins) its first attempt stopped
30% into the first pass and its second in the third pass, on another
pin, about 70 minutes in; with those nets rerouted too, its third ran
all 33 passes and stayed at 512 markers (M1 and M2 spacing against kept
wires). The stage now routes every signal net again from its guides,
as the partitions' ECO stage does (not yet run). The
stage has not yet finished on a top, and `make` runs the top's final
stage from the swap stage unless `FINAL_FROM_evf_top=5_3_fix` asks for
the fix stage (runs/20_top_strap_abstract.rst).

Figures below are from the runs named in runs/runs.rst, each listed there
with the commit of its flow (the latest at the top, run 26, on commit
a9963e2's); the pictures above are the placed tile of run 3a, drawn by
`make picture`, and the routed top of run 26, drawn by the same script
(scripts/layout_picture.py) from that run's DEF.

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
| Own checks: flat timing, clock report, scan flush, physical checks, spread IR drop | Written, each failing on its bad cases (`make test-checks`, in CI; the spread IR check's failing grid is run 21a's placed top); on the final slice of run 26: flat timing fails (setup +0.1 ps at SS, hold -1.8 ps at FF in func and shift mode, flat skew 117.6 ps at SS); on that of run 24a: physical checks pass at the top (hold buffers 2.40%, SLVT 3.2%, channels 9.43 to 11.52 um), the spread IR check passes (VDD 0.85%, VSS 0.71% at sign-off's power), scan flush passes through all 25 chains of the three final netlists; on the partitions of runs 18a and 18b: scan flush passes each partition's four chains, physical checks pass at the tile (54.6%) and fail utilization at the crossbar (56.5% against 50% within 6 points) |
| Placement at 889 ps | Tile +100.2 ps, crossbar +1.1 ps, top -2.1 ps (runs 7, 11, 13c); top clock tree +0.9 ps setup, +5.6 ps hold at FF on its estimate (run 19) |
| Tile to GDS and sign-off | SIGNOFF PASS on the current RTL, figures recorded (run 20a, setup +12.9 ps, hold +4.4 ps) |
| Crossbar to GDS and sign-off | SIGNOFF PASS: rebuilt from synthesis with relinked chains, one ECO round (47 minutes), 12 threshold swaps for hold; figures recorded again, since cell area fell by 4.3% (run 18b) |
| Top clock tree, routing, GDS, sign-off | Routed clean against runs 20a and 18b on the strap-form abstracts, through the swap and final stages (run 26, 1 hour 49 minutes of route stage on 11 threads); SIGNOFF FAIL, misses in slack (hold -1.75 ps on one scan link) and electrical (2 slew pins); routing, clocks (port skew 38.9 ps), IR drop (0.95% / 1.06%), DRC and LVS pass (Open items) |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top's detailed route converged in run 24a (3 hours 13 minutes on 7
  threads, one M5 short on a tile supply strap that the abstract left
  open) and in run 26 on the strap-form abstracts (1 hour 41 minutes on
  11 threads, clean). Run 25, on abstracts with M5 closed whole, stalled
  in the west channel beside tile 1 and was stopped; one run each does
  not settle whether the abstract form or the route's variation made the
  difference.
- The top's tree spreads from 69.3 ps on its estimate to 122.0 ps at SS
  on the extracted wires (run 24a). Timed sink by sink, the registers
  behind clock gates sit 9.1 ps after the mean on the estimate and 30.3 ps
  after it on the extracted wires, and the ungated tree's registers
  10.5 ps before it and 34.8 ps before it, so the arrivals fall into two
  groups (about 420 to 440 ps and 490 to 520 ps at SS). Sign-off's port
  skew read 48.3 ps at SS against 44.45 ps in run 24a. The tree stage
  now holds port registers' groups to +/-15 ps, and in run 26 port skew
  passes at 38.9 ps, though the top's registers still spread over
  117.6 ps at SS (411.9 to 529.5 ps). Read stage by stage on run 26,
  the change arises above the clock gates, not below them: the ungated
  tree's root net (net1588, a BUFx4 by the south edge driving 106 um of
  M7) is 14.9 ps faster extracted than on the tree stage's M5 wire
  model, and the gated side's upper nets slower (runs/20_top_strap_abstract.rst,
  section 6). On run 26's tree-stage database a global route's
  parasitics order the registers as the extraction does (correlation
  0.981, 7.0 ps deviation about a 39.9 ps offset, spread 118.1 ps against
  117.6 ps extracted), where the placement estimate does not (0.828,
  22.2 ps, 69.3 ps). Balancing the tree on global-route parasitics is
  the next change to the tree stage; it has not been run, and the flat
  skew stays open.
- The top's fix stage (flow/fix.tcl, after the swap stage) adds cells on
  the routed database with every other wire kept: a buffer beside the
  driver of each net to or from a partition that breaks the slew limit
  (repair_design leaves such nets), the port registers' clock delays,
  and hold buffers to 5 ps, and to 16 ps more on paths into a partition.
  Its reroute stopped on DRT-1231 (no access point) at pins that it had
  not touched, which no new or moved cell lies near, and again at other
  pins with those pins' nets rerouted, and the third attempt stayed at
  512 markers for 25 passes; the stage now routes every signal net again
  from its guides. Why those pins lose their access points when
  the router starts from a routed database is not known. It is not yet
  in the default path (`FINAL_FROM_evf_top=5_3_fix` asks for it) and has
  not been through sign-off (runs/20_top_strap_abstract.rst).
- IR drop: sign-off 1.6d's IR check passes run 26's top (VDD 0.95%,
  VSS 1.06% against 2%), so the "tool:" row of run 24a (6.05% and 6.02%
  with each partition's current on one node) is removed. `make ir-spread`
  (scripts/ir_spread.sh), which spreads each partition's current along
  its pins, stays as the project's own check; on run 24a's routed top it
  read VDD 0.85% and VSS 0.71%, and it has not been run on run 26.
- Flat timing of the final slice (run 26, scripts/flat_timing.sh on
  sign-off's outputs of run 26's swap stage and of runs 23a and 23b)
  meets setup at SS (+0.1 ps) and hold at SS (+8.0 ps) in func and shift
  mode, and misses hold at FF by 1.8 ps (TNS -11.9 ps): the scan link
  that sign-off's slack check names (-1.75 ps) and the evaluator data
  port ev0_in_data[60] into tile 0's input FIFO (-1.2 ps; -8.3 ps in run
  24a, where the top, timed against the tiles' models, read +7.1 ps). The
  tiles' timing models carry no OCV, since write_timing_model leaves the
  SDC's derates out (10.7 ps on that path in run 24a), and the top takes
  its port reference among its own registers where flat timing takes it
  among all (3.9 ps), so the fix stage repairs paths into a partition to
  16 ps more hold than the top's SDC asks. Flat timing reads sign-off's
  copies of the kit's sequential views, as sign-off does (shift mode read
  -18.2 ps at FF on run 24a before that). Flat skew is 117.6 ps at SS and
  84.7 ps at FF against 100 (insertion 411.9 to 529.5 ps at SS against
  595); inside each partition it is 62.0 ps (tile) and 42.0 ps
  (crossbar) against 80. The worst hold at FF by crossing group in run
  26: tile to station +9.5 ps, station to crossbar +80.6, crossbar to
  station +7.3, station to tile +44.6, store and link into the crossbar
  +30.0, crossbar into the store and link +10.2 (run 24a: -4.1).
- The top's grid has no M8 straps: with the 5.76 um edge strips, every M8
  offset tried left pdngen's channels between M8 straps unconnected
  (PDN-0179). Sign-off feeds the block over its M9 pins, which run the
  length of every M9 strap; on that grid sign-off's IR check reads
  0.95% and 1.06% on run 26's top.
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
  to both views), and the top to its clock tree in 6 to 10 minutes. The
  top's route stage took 1 hour 49 minutes on 11 threads (run 26; 3 hours
  32 minutes on 7 in run 24a), its swap stage 119 s and its final stage
  91 s, and its sign-off 37 minutes on 6 (run 26), so a clean build to the
  swap stage's sign-off is about 4 hours 30 minutes: the partitions' 1 hour
  45 minutes, then the top's 2 hours 45 minutes. The fix stage's reroute,
  if it has to route every net again, adds about as much as the route
  stage's detailed route.

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +12.9 ps (sign-off) | run 20a |
| Hold at FF, tile | >= 0 | +4.4 ps (sign-off) | run 20a |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +0.9 ps (sign-off) | run 18b |
| Hold at FF, crossbar | >= 0 | +5.1 ps (sign-off) | run 18b |
| Setup at SS, 889 ps, top | WNS >= 0 | +0.11 ps (sign-off); flat +0.1 ps | run 26 |
| Hold, top | >= 0 | -1.75 ps at FF (sign-off, 1 endpoint, one scan link); flat -1.8 ps at FF in func and shift mode (the scan link, and -1.2 ps from ev0_in_data[60] into tile 0); +8.0 ps flat at SS | run 26 |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, every flop and SRAM, flat | <= 595 ps at SS | 411.9 to 529.5 ps (flat timing, extracted) | run 26 |
| Skew flat / inside a partition / top's flops | <= 100 / 80 / 80 ps | 117.6 flat at SS (84.7 at FF), tile 62.0 and crossbar 42.0 in the flat tree, top 117.6 (flat timing); tile 46.8 and crossbar 42.0 in their own sign-off (runs 18a, 18b) | runs 26, 18a, 18b |
| Hold buffers, share of cell area | < 8% per level | tile 1.84%, crossbar 1.92%, top 2.40% (final) | runs 18a, 18b, 24a |
| SLVT share of cells | <= 28% | tile 0.2%, crossbar 0.2%, top 3.2% (final) | runs 18a, 18b, 24a |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 0.60% VDD, 0.52% VSS; crossbar 0.28% VDD, 0.35% VSS; top 0.95% VDD, 1.06% VSS (sign-off 1.6d) | runs 18a, 18b, 26 |
| Utilization, tile / crossbar | 52% / 50% | 51.9% / 50.0% placed; 54.6% / 56.5% final | runs 3a, 3b, 18a, 18b |
| Channels between partitions | <= 12 um | 11.52 and 9.43 um | flow/evf_top.floorplan.tcl |
| Crossbar queue depth | 2 to 4 | 4 | rtl/xbar/evf_xbar.sv |
| Cells after synthesis: tile, crossbar, top's own | estimate 20,000, 19,000, 13,000; corrected 15,000, 20,470, 39,000 | 14,996, 20,470, 38,575 | runs 13a, 13b, 13c |
| Outline, tile / crossbar / top | <= 11,600 / 7,500 / 74,000 um2 | 11,545.8 / 7,465.0 um2 (sign-off); top 73,794 um2 in the flow (388.224 x 190.08 um) | runs 18a, 18b, 15a |

The bench, mutant and coverage figures are from sign-off's checks on commit
487e1e9's RTL and bench, and again in runs 12a to 12c, 13a, 13b, 18a, 18b
and 24a; placement, clock-tree and global-route figures are the flow's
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
| `make ci` | The continuous-integration steps above (17 of 17 steps passing in 1,034 s of steps on 8 threads, on a clean clone with an empty HOME at commit 514d705, beside a router run on 8 more; the aim is 20 minutes) |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | The Murphi models of the protocols and their planted faults (rumur, outside CI) |
| `make xcheck` | Four-state Icarus run after reset, and its planted fault |
| `make proof` | SymbiYosys proof that evaluator 3's input-FIFO busy term never decides a quiet snapshot, its cover witnesses, and its unconstrained case, which must fail |
| `make reset-proof` | Bounded SymbiYosys check of every valid, ready and credit output, `xs_rx_up`, `time_now` and `apb_pready` around legal resets, its planted fault, and a bench that resets the core while an event waits (outside CI, about 14 minutes) |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make place-evf_tile` (and `evf_xbar`, `evf_top`) | Synthesis, floorplan, power grid, scan swap and placement of one level |
| `make views-evf_tile` | Hand-off views of a routed level: LEF, GDS, netlist, Liberty of both modes at SS, TT and FF, SPEF per corner, SDC per mode |
| `make check-floorplan-evf_tile` | Holds a placed level to the floorplan and scan targets |
| `make final-evf_tile` | Clock tree, routing, the level's ECO rounds (tile 0, crossbar 1, top 0; `ECO_ROUNDS=` overrides), threshold swaps on the routed wires, at the top the fix stage on the routed wires when `FINAL_FROM_evf_top=5_3_fix` is given (not by default, since its reroute has not yet finished), fill and GDS of one level |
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
