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

![Routed top, run 24a: the four tiles and the crossbar as outlined macros under the top's wiring, the store SRAMs grey, the top's own cells green (LVT), blue (RVT) and red (SLVT)](doc/images/evf_top_route.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off. Both partitions pass sign-off with their
figures recorded in runs/signoff.csv: the tile (run 20a, on the current
RTL) at setup +12.9 ps at SS and hold +4.4 ps at FF, with no ECO round,
and the crossbar (run 18b) at setup +0.9 ps and hold +5.1 ps, with one.
The crossbar's RTL has not changed since run 18b.

The top is routed against those partitions (run 24a, flow of commit
dcee3b3, merged into main as 510af73). Partial placement blockages of 55%
over the channels beside the crossbar, taken out before legalization,
let its detailed route converge: 24,443 violations after the first pass,
14 after the twelfth and 1 from the seventeenth pass on, in 3 hours
13 minutes on 7 threads (runs/18_top_channel_blockages.rst). Blockages
over the three hottest stretches alone (run 24b) did not help and were
stopped. The swap and final stages followed, and sign-off's own run on
that top fails (SIGNOFF FAIL; 20 checks pass):

- setup +0.27 ps at SS; hold -0.14 ps at FF on 2 of 17,103 endpoints,
  one scan link (run 11: -110.7 and -21.5 ps);
- 4 pins over the slew limit at SS, worst 0.362 ns (run 11: 172);
- the router's last marker, an M5 short between a top clock wire and
  tile 1, where the tile's abstract leaves a gap in its M5 obstruction;
- port skew at SS 48.3 ps against 44.45 ps, as the top's tree spreads
  from 69.3 ps on its estimate to 122.0 ps on the extracted wires;
- LVS and DRC found evf_tile not drawn as in its library: the tile's and
  the crossbar's GDS each have a via cell VIA_VIA56_3_2_66_58, drawn
  differently, and the GDS merge joined them. The final stage now
  merges copies whose via cells carry the partition's name
  (scripts/gds_unique.py), and sign-off's lvs check passes on the
  rebuilt final stage;
- DRC: 60 "M6 may not bend" markers near the north edge over tiles 0
  and 2; the grid's V8 and M7 markers of run 11 are gone. With the
  renamed via cells, sign-off's second run on the same routed top finds
  no DRC marker in the rules that it judges on its 156 windows (68,889
  lie in 14 rules that stock blocks break too) and passes LVS (23 checks
  pass; open:
  routing, clocks, slack, electrical, IR drop, record);
- IR drop 6.05% VDD and 6.02% VSS with each tile's current on one node
  (the tool: row below).

Since run 24a the flow has changed in three places, none of them yet
through sign-off on a routed top (runs/19_top_abstract_fix_stage.rst):
the partitions' abstracts close M1 to M4 over the core and hold every M5
supply shape, which the abstract writer left out; the tree stage holds
the clock groups of port registers to +/-15 ps; and a fix stage after
the swap stage adds slew buffers beside partition outputs, clock delays
for early port registers and hold buffers on the routed database with
every other wire kept, though its reroute has not yet finished and
`make` leaves it out unless asked. Run 25, the top rebuilt from its floorplan on
abstracts that closed M5 whole, stalled in its detailed route beside
tile 1's table-load bank (37 markers after 18 passes, about 10 minutes a
pass) and was stopped, so it has no routed database; the abstracts were
then opened again between the M5 straps. The figures of the top below
are therefore still run 24a's.

The macros and levels rows of run 11 went away with the rebuild against
the partitions' current views, and the lvs and drc rows with the GDS
merge's renamed via cells; all four are removed from signoff/pending.

Sign-off's IR check takes a partition's whole current on one node at its
centre, which overstates the top's drop (signoff/pending, evf_top:ir,
whose reason starts with "tool:"). The project's own check,
`make ir-spread`, spreads each partition's current along its supply pins
and stands in for it. It found the west and east tiles' inner pin ends
20 um from the nearest stack (VDD 2.96% on a placed top with a trial
power table), and the top's grid now has straps over them (commit
3466eab, VDD 1.14%, VSS 0.89% on the same table). That grid is routed
in run 24a, where sign-off's DRC no longer finds run 11's V8 spacing and
M7 width markers in its stacks.

Figures below are from the runs named in runs/runs.rst, each listed there
with the commit of its flow (the latest at the top, run 24a, on commit
dcee3b3's); the pictures above are the placed tile of run 3a, drawn by
`make picture`, and the routed top of run 24a, drawn by the same script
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
| Own checks: flat timing, clock report, scan flush, physical checks, spread IR drop | Written, each failing on its bad cases (`make test-checks`, in CI; the spread IR check's failing grid is run 21a's placed top); on the final slice of run 24a: flat timing fails (func setup +0.3 ps at SS, hold -8.3 ps at FF in func and shift mode on the evaluator ports into the tiles, flat skew 122.0 ps; shift mode read on sign-off's sequential views since commit 7ef1054, -18.2 ps before), physical checks pass at the top (hold buffers 2.40%, SLVT 3.2%, channels 9.43 to 11.52 um), the spread IR check passes (VDD 0.85%, VSS 0.71% at sign-off's power), scan flush passes through all 25 chains of the three final netlists; on the partitions of runs 18a and 18b: scan flush passes each partition's four chains, physical checks pass at the tile (54.6%) and fail utilization at the crossbar (56.5% against 50% within 6 points) |
| Placement at 889 ps | Tile +100.2 ps, crossbar +1.1 ps, top -2.1 ps (runs 7, 11, 13c); top clock tree +0.9 ps setup, +5.6 ps hold at FF on its estimate (run 19) |
| Tile to GDS and sign-off | SIGNOFF PASS on the current RTL, figures recorded (run 20a, setup +12.9 ps, hold +4.4 ps) |
| Crossbar to GDS and sign-off | SIGNOFF PASS: rebuilt from synthesis with relinked chains, one ECO round (47 minutes), 12 threshold swaps for hold; figures recorded again, since cell area fell by 4.3% (run 18b) |
| Top clock tree, routing, GDS, sign-off | Routed against runs 20a and 18b with one router marker left, through the swap and final stages (run 24a, 3 hours 32 minutes of route stage on 7 threads); SIGNOFF FAIL, 20 checks passing, misses in slack (hold -0.14 ps), electrical (4 slew pins), routing (the one marker), clocks (port skew), LVS and DRC (evf_tile's merged via cell and 60 M6 bends, both gone with the renamed via cells: the second sign-off run passes LVS and DRC, 23 checks passing) and IR drop (tool: row) (Open items) |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top's detailed route converged in run 24a (3 hours 13 minutes on 7
  threads) with partial placement blockages of 55% over the channels
  beside the crossbar, which the top's placement script takes out before
  legalization. Its one marker was an M5 short between the top's clock
  wire clknet_1_0_0_clk and tile 1 at (127.5, 40.6) um, on one of the
  tile's M5 supply straps: the abstract writer draws obstructions from
  signal wires only. The partitions' abstracts now obstruct M1 to M5 over
  the core and every supply shape (flow/views.tcl, run 25). With those
  abstracts the top's route in run 25 ran slower in the west channel
  beside tile 1's table-load bank (30 markers after pass 16, against 1 in
  run 24a; runs/19_top_abstract_fix_stage.rst).
- The top's tree spreads from 69.3 ps on its estimate to 122.0 ps at SS
  on the extracted wires (run 24a). Timed sink by sink, the registers
  behind clock gates sit 9.1 ps after the mean on the estimate and 30.3 ps
  after it on the extracted wires, and the ungated tree's registers
  10.5 ps before it and 34.8 ps before it, so the arrivals fall into two
  groups (about 420 to 440 ps and 490 to 520 ps at SS). Sign-off's port
  skew (48.3 ps at SS against 44.45 ps, the link's receive registers
  early) is the first casualty. The tree stage now holds port registers'
  groups to +/-15 ps, and the fix stage puts a delay buffer on the clock
  pin of each port register more than 40 ps early at SS on the routed
  wires. Which part of each branch carries the change is not yet read,
  and the flat skew stays open.
- The top's fix stage (flow/fix.tcl, after the swap stage) adds cells on
  the routed database with every other wire kept: a buffer beside each
  partition output pin whose net breaks the slew limit (repair_design
  leaves nets that a partition drives alone), the port registers' clock
  delays, and hold buffers to 5 ps, and to 16 ps more on paths into a
  partition. On run 24a's database (a dry run that stops before the
  reroute) it cleared the 4 slew pins with 2 buffers and took func hold
  from -0.1 to +5.0 ps at FF. Its reroute on that database stopped on
  DRT-1231 (no access point) at the scan-enable pins of two untouched
  cells beside new buffers, 40% into the router's first pass, again with
  the nets of every cell within 2 um of a changed one rerouted, and again
  with a site of padding on either side of every new cell. Its reroute
  has therefore not finished, and `make` runs the top's final stage from
  the swap stage; `FINAL_FROM_evf_top=5_3_fix` runs it through the fix
  stage.
- Sign-off's IR check puts each partition's whole current on one node at
  its centre (run 24a: 6.05% and 6.02% at u_tile1's and u_tile3's
  centres, against 2%),
  which a tile draws through every stack on its nine pins. The pending
  row evf_top:ir starts with "tool:", and `make ir-spread`
  (scripts/ir_spread.sh), which spreads the current along the pins,
  stands in for it. On a placed top with a trial power table it fails run
  21a's grid (VDD 2.96% at tile 2's inner pin end) and passes the grid of
  commit 3466eab (VDD 1.14%, VSS 0.89%). On the routed top of run 24a,
  at sign-off's own instance power (each tile at its run's 52 mW), it
  passes at VDD 0.85% and VSS 0.71%, where sign-off's one-node figure is
  6.05% and 6.02%, the figure that the replica gave on run 21a's placed
  top.
- Flat timing of the final slice (run 24a, `make flat-timing` on sign-off's
  outputs of runs 23a, 23b and 24a) meets setup at SS (+0.3 ps) and hold
  at SS (+1.0 ps) in func mode, and misses hold at FF by 8.3 ps (TNS
  -1,182.3 ps) from the evaluator data ports into the tiles' input FIFOs,
  where the top, timed against the tiles' models, reads +7.1 ps. The
  tiles' timing models carry no OCV, since write_timing_model leaves the
  SDC's derates out (10.7 ps on that path), and the top takes its port
  reference among its own registers where flat timing takes it among all
  (3.9 ps). The fix stage therefore repairs paths into a partition to
  16 ps more hold than the top's SDC asks. Shift mode read -18.2 ps at FF
  because the kit's sequential views pass no clock through a clock gate
  with scan_en held at 1, so the SDC took its port reference among the
  ungated registers alone; flat timing now reads sign-off's copies of
  those views (as sign-off does), and on run 24a's outputs shift mode
  reads -8.3 ps at FF and +1.0 ps at SS, as func mode does. Flat skew is
  122.0 ps at SS and 101.3 ps at FF against 100 (insertion 417.4 to
  539.3 ps against 595); inside each partition it is 62.0 ps (tile) and
  42.0 ps (crossbar) against 80. The worst hold at FF by crossing group:
  tile to station +6.5 ps, station to crossbar +72.5, crossbar to station
  +0.5, station to tile +30.7, store and link into the crossbar +33.1,
  crossbar into the store and link -4.1 (u_xbar's output 8 into
  u_link/xs_tx_data[62]).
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
  to both views), and the top to its clock tree in 6 to 10 minutes. The
  top's route stage took 3 hours 32 minutes on 7 threads (run 24a, beside
  run 24b on 7 more), its swap stage 131 s and its final stage about
  2 minutes on 14, and its sign-off 30 minutes on 11, so a clean build is
  about 6 hours: the partitions' 1 hour 45 minutes, then the top's 4 hours
  15 minutes.

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 889 ps, tile | WNS >= 0 | +12.9 ps (sign-off) | run 20a |
| Hold at FF, tile | >= 0 | +4.4 ps (sign-off) | run 20a |
| Setup at SS, 889 ps, crossbar | WNS >= 0 | +0.9 ps (sign-off) | run 18b |
| Hold at FF, crossbar | >= 0 | +5.1 ps (sign-off) | run 18b |
| Setup at SS, 889 ps, top | WNS >= 0 | +0.27 ps (sign-off); flat +0.3 ps | run 24a |
| Hold, top | >= 0 | -0.14 ps at FF (sign-off, 2 endpoints, one scan link); flat -8.3 ps at FF in func and shift mode (shift mode read on sign-off's sequential views, commit 7ef1054; -18.2 ps before) on the evaluator ports into the tiles | run 24a |
| First fanout written into its wheel | <= 15 cycles | 13 | bench test=latency |
| New time after the last quiescence report | <= 8 cycles | 7 | bench test=latency |
| Events per cycle, eight wheels | >= 4.0 | 4.612 | bench test=workload |
| Events per cycle, one wheel | >= 0.99 | 1.000 | bench test=wheel_rate |
| Clock insertion, every flop and SRAM, flat | <= 595 ps at SS | 417.4 to 539.3 ps (flat timing, extracted) | run 24a |
| Skew flat / inside a partition / top's flops | <= 100 / 80 / 80 ps | 122.0 flat at SS (101.3 at FF), tile 62.0 and crossbar 42.0 in the flat tree, top 122.0 (flat timing); tile 46.8 and crossbar 42.0 in their own sign-off (runs 18a, 18b) | runs 24a, 18a, 18b |
| Hold buffers, share of cell area | < 8% per level | tile 1.84%, crossbar 1.92%, top 2.40% (final) | runs 18a, 18b, 24a |
| SLVT share of cells | <= 28% | tile 0.2%, crossbar 0.2%, top 3.2% (final) | runs 18a, 18b, 24a |
| Static IR drop | <= 1.0% partition, 2.0% top | tile 0.60% VDD, 0.52% VSS; crossbar 0.28% VDD, 0.35% VSS; top 6.05% VDD, 6.02% VSS (sign-off, one node per partition); spread along the pins 0.85% VDD, 0.71% VSS at sign-off's power (`make ir-spread`) | runs 18a, 18b, 24a |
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
| `make ci` | The continuous-integration steps above (17 of 17 steps passing in 820 s of steps on 8 threads, on a clean clone with an empty HOME at commit 79bc52b; the aim is 20 minutes) |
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
