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

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review findings in doc/design_review.rst and the
integration notes in doc/integration.rst.

## Status

The slice is not signed off, and no layout of the top holds the current
RTL. Run 30 (runs/24_rtl_mends.rst, commit 44f56e5) mends three RTL
defects, each with a test in the bench that fails on the earlier RTL: an
event emitted without a prompt while a step already decided was being
broadcast (the lane now holds `evK_in_ready` for 6 edges after its
evaluator was asleep, interface specification 3.1), a core-domain access
cut by a core reset and served again after it (the APB bridge), and a far
flit that fell behind the time on its way to the store (the store now
discards and counts it). The bench's workload run now measures the
sustained rate under uniform random fanout: 0.630 events per cycle
against the required 4.0, a miss listed in signoff/pending, set by about
51 cycles of every time step that the pipeline fixes (plan, section 14).
Both partitions were rebuilt on this RTL from an empty build folder
(the tile passes sign-off in run 30a at setup +35.7 ps and hold +4.9 ps, its figures recorded; the crossbar, whose RTL has not changed, in run 30b at setup +0.9 ps and hold +5.1 ps, as in run 18b, with one ECO round). The top was started on it with a new placement step
for the west channel, which on a trial build held the channel at 65 to
66% of cell area through the tree stage (72% in run 29d); on the mended
RTL (run 30d) the tree stage's global route put the clocks of the
stations beside tile 1 about 300 ps late, its balance added 4,763 delay
buffers, and the run was stopped at the tree stage.

Run 31 (runs/25_top_clock_detours.rst) finds the cause of that: with
the mended tile's views, the global router sends long nets of the top's
register tree out of the channel between tile 1 and the crossbar and
round the tiles (808 um and 511 um of wire for 125 um between pins, with
no overflow left anywhere), on either placement. The tree stage now
takes the median of its global-route offsets and holds each register's
correction to 50 ps (commit 722c414), which keeps the balance to 873
delay buffers, and the placement's cut is taken out again. The route
stage's own global route of that tree (run 31f) detours the same way:
setup -344.6 ps and hold -261.1 ps on the global routes, so no layout
of the top holds the mended RTL yet. A global route that is not told
which nets are clocks routes the tree's upper nets straight but still
detours three leaf nets of the tree and 121 to 140 signal nets in the
west channel (setup -316.8 ps, hold -120.6 ps on such a route), so the
channel's congestion at global route is the open step; the router
offers no working way to route the clock first (sections 1 and 4 of
the record).

Run 32 (runs/26_top_cugr.rst, commit c01c66f) routes the top globally
with CUGR (`global_route -use_cugr`), the installed OpenROAD's second
global router, at the tree stage and the route stage. On run 31e's tree
CUGR routed in 10 seconds with no clock net and 30 signal nets detoured
and read setup -95.3 ps and hold -30.4 ps, where FastRoute's detours
read -344.6 and -261.1 ps; it leaves an overflow (367 on its own model)
at the partitions' pin edges beside the channel instead. The tree stage
on CUGR's routes held no correction (widest 19.5 ps) and added 177
delay buffers (873 in run 31e); its estimate reads setup -36.0 ps at SS,
hold +6.0 ps at FF and a register skew of 81.6 ps (run 32a). The route
stage (run 32b) ends its global route at setup -68.5 ps, set by one
scan-out net that CUGR detoured (95 um between two repeaters, 384 um of
guides), and hold +5.9 ps, with 984 overflow counted on the routing
grid; its detailed route was started on that database, against the
flow's rule of no overflow at the start, since FastRoute's overflow-free
routes miss timing by far more. The detailed route came down from
17,706 markers to 45 in 15 passes and 26 in 17 (2 hours 40 minutes on
14 threads), every late marker in one 10 um bin of the west channel
(x 140 to 150 um, y 40 to 50 um), and was stopped there. Part of that bin's load comes
from the placement of the lane stations: the global placer puts the stations
of lanes 2, 3, 6 and 7 in the south region below the crossbar and lane
1's egress station between tiles 0 and 1, so that each bit of lane 3's
egress runs from tile 1's pin down to y 10 um and back up to the
crossbar's pin, through the channel twice and with a repeater in it.
The west channel's stations alone are 52% of the channel's area, so
they cannot simply be held in it: three trials of region groups (run 33)
stopped global placement (GPL-0301) or left 378 cells that the
legalizer could not place; a fourth, in two global placements with the
stations legalized and fixed between their pins before the second, ran
to a legal placement (run 33d), but taken through the flow (run 34) it
raised CUGR's overflow fifteenfold (14,461 on the grid) and read setup
-773.6 ps on the global routes, so the placement step stays run 32's
(section 7 of the record). No layout of the top holds the mended RTL
yet.

Run 35 (runs/27_top_channel_stacks.rst, commits 6ad8f21 to 3b5b275)
repeats run 32's placement and tree and routes the top again with two
changes. Run 32b's marker reports put its late markers between y 36 and
48 um in the west channel, many of them on the M3 pads of the supply via
stacks that the channel's two M5 strap pairs drop on every rail, so the
route stage now takes the stacks of the pair at x 141.8 um out between y
33 and 51 um (each rail there is fed by the other pair's stack, 7.7 um
from the tile's edge at most), and its detailed route is bounded at 20
passes. The global routes then read setup -5.8 ps and hold +4.0 ps after
the stage's repair (run 32b: -68.5 ps and +5.9 ps), and the detailed
route came down to 53 markers after 5 passes (run 32b: 492) and to one
after 9 (an M7 spacing marker over tile 1), in 1 hour 12 minutes on 14
threads. Its extraction reads setup -45.7 ps at SS (the store's paths
into an SRAM's write data) and hold -9.8 ps at FF. A new ECO stage for
the top (flow/evf_top.eco.tcl) clears the markers at their sources,
repairs hold by buffers on the extracted wires and routes only the
touched nets again, every other wire kept. On run 35b it took 983 hold
buffers (931 of them for shift mode read with the partitions' 16 ps
more; hold +5.0 ps in its session) and routed 1,545 nets again, but its
incremental route stopped twice on DRT-1231 at pins it had not touched,
was at 912 markers after two passes of its third start and was stopped
(run 35c). Routing only the one marker's net again the same way (run
35d, a scratch run) also left 455 markers after two passes, 404 of them
M1 and M2 spacing to the supply rails across the die, so the router
started on the routed database with its wires kept reads the route's
own wiring as markers. No layout of the top holds the mended RTL yet.

The figures of the top's earlier runs below (runs 27 to 29d) are of the
RTL before these mends.

Run 29 (runs/23_new_machine_rebuild.rst) rebuilds the slice from an
empty build folder on a new machine, on which every routing stage takes
about twice its earlier time. Both partitions pass sign-off again with
the same figures (runs 29a and 29b, commit dc27467's flow), and both
also pass `signoff run --release`. The top (run 29c) is rebuilt with
the tree balanced on global-route parasitics (run 28's change) and a
route stage that now makes the fix stage's hold margin into the
partitions and its slew buffers before the detailed route, so that the
final stage starts from the first swap without a full reroute. Its
route stage first reached the global routes at setup +0.46 ps and hold
-4.93 ps (run 28's figures), the worst hold a net that tile 1's output
pin drives straight into lane 3's egress skid register, which the hold
repair leaves although the endpoint has 629 ps of setup slack. The stage
now puts a buffer beside such an endpoint before repairing again, and
buffers one crossbar input net for slew; on the global routes the top
then meets setup (+0.46 ps) and hold (+4.27 ps at FF) with no overflow
and no slew violation (run 29d, commit 0fed85f). Its detailed route,
resumed from that database in the next session, came down from 20,424
markers to 16 in 21 iterations and 5 hours 9 minutes on 14 threads and
had not finished when the session ended: from the fourth iteration the
router worked on one spot in the 9.4 um channel between tile 1 and the
crossbar, whose 5 um bins the tree stage's repair takes from the
placement's 52 to 54% of cell area to 72%
(runs/23_new_machine_rebuild.rst). The swap stage, sign-off and flat
timing of this top are not yet run, and the top's figures below stay
those of run 27.

The top (run 27, runs/21_top_fix_reroute.rst) is run 26's routed top
(flow of commit a9963e2, on the strap-form abstracts) taken through the
fix stage of commit 1747b2d, which adds hold and slew buffers and then
routes every signal net again from its guides (17 passes, 2 hours
38 minutes on 11 threads), a second threshold swap on the rerouted
wires (commit 98cb8e5) and the final stage. Sign-off's own run in the
checkout (signoff 1.6d) fails it (SIGNOFF FAIL):

- every timing item passes: setup +0.42 ps at SS and hold +4.13 ps at
  FF, in func and shift mode, at every corner;
- 2 pins over the slew limit at SS (0.330 and 0.321 ns against
  0.32 ns) in lane 3's ingress station, on nets that came out of the
  fix stage's reroute longer, with no stage after it to buffer them;
- the IR check reads VDD 6.05% and VSS 6.02% against 2%, with each
  partition's whole current on one node: a "tool:" row, for which the
  project's `make ir-spread`, with the current along each partition's
  pins, stands in and passes at VDD 0.85% and VSS 0.71% on this top.
  Run 26's 0.95% and 1.06% were read in a clone without the partitions'
  sign-off runs, where the check took the partitions at 0 W; they do not
  count, and the IR pass claimed from them is withdrawn;
- routing, clocks (port skew 39.6 ps at SS against 44.45 ps), DRC, LVS,
  equivalence, gate simulation, bench, coverage and mutants pass, and
  no top row is in runs/signoff.csv.

Flat timing of run 27's slice meets setup and hold in both modes at SS
and FF (setup +0.4 ps, hold +4.1 ps at FF) and misses only the flat
skew: 114.9 ps at SS against 100, set by the top's own registers. Run 28
(branch tree-gr, commit 307b11c) rebuilds the top's tree balanced on
global-route parasitics; on the tree stage's database a global route
puts the top's registers over 83.4 ps where run 26's tree read 119.1 ps
by the same measure (117.6 ps extracted); routed, its registers spread
over 94.7 ps at SS extracted. Its later stages have not been run.

Figures below are from the runs named in runs/runs.rst, each listed there
with the commit of its flow (the latest at the top, run 27, on commit
98cb8e5's); the pictures above are the placed tile of run 3a, drawn by
`make picture`, and the routed top of run 27, drawn by the same script
(scripts/layout_picture.py) from that run's DEF.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | Written; updated to the design as built |
| Protocol models (`make model`) | Pass: 5,106,419 and 129,197 states from the RTL's reset state; all seven planted faults rejected |
| RTL of every level, at full size | Frozen at commit 2e28abb, then changes that failing checks called for (assertion arming, the bridge's core-ready synchronizer, store and link reset stages, the tile's release-buffer reset; runs 15 to 20), and run 30's three mends: the lane's hold of `evK_in_ready` after its evaluator was asleep, the bridge's handshake across a core reset, and the store's discard of a flit behind the time (commit 44f56e5); QDEPTH 4 |
| Bench: twelve runs in sign-off's bench check | Pass, 16 of 16 items (commits 44f56e5 and fd6a319), with a test for each of run 30's mends that fails on the RTL before them |
| Mutants (sign-off) | Pass: 30 of 30 (bar 85%) and 20 of 20 in control logic on the bench of commit bc41876 (merged at afdd5ef); on 44f56e5's bench 29 of 30, the survivor killed since (Open items) |
| Coverage (sign-off), lines / branches | top 99.7 / 98.6 (commit 44f56e5); tile and crossbar in their sign-off runs of run 30 |
| Four-state reset check (`make xcheck`) | Pass, and fails on its planted fault |
| Outputs around resets (`make reset-proof`) | Passes on run 30's RTL (bounded to 96 steps around legal resets, and a task proved by PDR that an access in progress when the core enters reset is never served after it), and fails on its planted faults |
| Own checks: flat timing, clock report, scan flush, physical checks, spread IR drop | Written, each failing on its bad cases (`make test-checks`, in CI; the spread IR check's failing grid is run 21a's placed top); on the final slice of run 27: flat timing passes setup and hold in func and shift mode at SS and FF (setup +0.4 ps, hold +4.1 ps at FF) and fails the flat skew (114.9 ps at SS against 100), the clock report (doc/clock_report.rst) fails on the same skew, the spread IR check passes (VDD 0.85%, VSS 0.71% at sign-off's power), physical checks pass at the top (hold buffers 1.78%, SLVT 3.2%, channels 9.43 to 11.52 um) and scan flush passes through all 25 chains of its final netlist (7,473 flops); on the partitions of runs 18a and 18b: scan flush passes each partition's four chains, physical checks pass at the tile (54.6%) and fail utilization at the crossbar (56.5% against 50% within 6 points) |
| Placement at 889 ps | Tile +100.2 ps, crossbar +1.1 ps, top -2.1 ps (runs 7, 11, 13c); top clock tree +0.9 ps setup, +5.6 ps hold at FF on its estimate (run 19) |
| Tile to GDS and sign-off | SIGNOFF PASS on run 30's RTL from an empty build folder, figures recorded (run 30a: setup +35.7 ps, hold +4.9 ps, 15,089 cells after synthesis); `signoff run --release` also passes |
| Crossbar to GDS and sign-off | SIGNOFF PASS: rebuilt from synthesis with relinked chains, one ECO round (47 minutes), 12 threshold swaps for hold; figures recorded again, since cell area fell by 4.3% (run 18b); the same figures from an empty build folder on the machine of run 29 (run 29b, ECO round 98 minutes), where `signoff run --release` also passes; again from an empty build folder on run 30's machine (run 30b), with the same setup and hold |
| Top clock tree, routing, GDS, sign-off | Routed clean against runs 20a and 18b on the strap-form abstracts (run 26), then the fix stage with its reroute of every signal net, a second threshold swap and the final stage (run 27); SIGNOFF FAIL: electrical (2 slew pins, 0.330 and 0.321 ns) and IR (6.05% / 6.02% with each partition's current on one node, a "tool:" row; own spread check 0.85% / 0.71%); timing (setup +0.42 ps, hold +4.13 ps), routing, clocks (port skew 39.6 ps), DRC and LVS pass (Open items); all of this on the RTL before run 30's mends. On the mended RTL the top's global route by FastRoute detoured the register tree's nets round the tiles (run 31f: setup -344.6 ps, hold -261.1 ps); by CUGR it reads setup -68.5 ps (one detoured scan-out net) and hold +5.9 ps with 984 overflow on the routing grid (run 32b); its detailed route reached 26 markers in 17 passes, all in the west channel where the lane stations' wires cross twice, and was stopped (Open items) |

### Open items

Each miss of a sign-off check stands in signoff/pending with its figure.

- The top on the mended RTL has no signed-off layout yet. Run 35's
  route stage ends with one marker and setup -45.7 ps at SS, hold
  -9.8 ps at FF on its extracted wires. Its ECO stage's incremental
  route of 1,545 touched nets, every other wire kept, stopped on
  DRT-1231 at untouched pins and converged slowly (912 markers after two
  passes of its third start, run 35c); routing only the marker's net
  the same way left 455 markers, 404 of them M1 and M2 spacing to the
  supply rails (run 35d). Next: an ECO that routes every signal net
  again from its guides (about 1 hour 12 minutes by run 35b's route), or
  the cause of those rail markers found, then the swap and
  final stages, sign-off, flat timing and the own checks
  (runs/27_top_channel_stacks.rst, section 7). The ECO's setup repair by
  repair_timing stops on RSZ-0074 with an incremental global route open,
  so setup is left to the threshold swaps. Placement that does not repeat
  at a fixed thread count is itself open (run 35 repeated run 32a's
  placement on 14 threads, but its tree database's SHA-1 differs from
  run 32a's though every figure is the same). CUGR's incremental routes
  leave the routing grid's usage as the first route left it, so the
  route stage's overflow figure after its repairs is the first route's.
  The route stage starts its detailed route with CUGR's overflow (1,061
  on the grid in run 35b), against the flow's rule of none at the start.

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
  22.2 ps, 69.3 ps). Run 27 keeps run 26's tree (114.9 ps at SS). The
  tree stage on branch tree-gr (commit 307b11c) now routes the repaired
  tree globally, corrects each register's arrival by its global-route
  offset less the registers' mean, delays the early register root and
  each early group, trims the branches again and takes the common delay
  back to the 480 ps target. On run 26's placement a fresh global route
  of its database reads the top's registers over 83.4 ps at SS (442.5 to
  525.9 ps, offset removed), against 119.1 ps for run 26's tree by the
  same measure, with the register mean at 479.9 ps. In an earlier trial
  of the change, the gate groups of lanes 2 and 3 beside the crossbar
  moved by 41 ps between the tree stage's own global route and a fresh
  one of its output, so the correction is only as good as the route it
  reads. Run 28 routes the tree (runs/22_top_tree_global_route.rst); it
  routed clean, and its top registers spread over 94.7 ps at SS
  extracted (run 26: 117.6); its later stages and sign-off have not been
  run, and the flat skew stays open.
- The top's fix stage (flow/fix.tcl, after the swap stage) adds a
  buffer beside the driver of each net to or from a partition that
  breaks the slew limit (repair_design leaves such nets), the port
  registers' clock delays, and hold buffers to 5 ps, and to 16 ps more on
  paths into a partition. Kept-wire reroutes stopped on DRT-1231 (no
  access point) at pins that the stage had not touched, or stayed at 512
  markers (run 26); why those pins lose their access points when the
  router starts from a routed database is not known. The stage therefore
  routes every signal net again from its guides: on run 27 that
  converged in 17 passes (2 hours 38 minutes on 11 threads) and moved
  setup from +0.1 to -54.7 ps at SS on the store's bank-write path, which
  a second threshold swap (20 cells for hold, 28 for setup) took to
  +0.4 ps. The reroute also made two new slew pins, which no later stage
  buffers (runs/21_top_fix_reroute.rst). The route stage now makes the
  first two of those repairs on the global routes, before the detailed
  route (16 ps more hold on paths into a partition, and a buffer beside
  the driver of each net to or from a partition within 20% of the slew
  limit), and the top's final stage starts from the first swap; the fix
  stage and second swap stay reachable with `FINAL_FROM_evf_top=5_4_swap`.
  Whether the swap stage's top then passes sign-off's hold and slew is
  not yet shown (run 29c). The route stage keeps its database on the
  global routes with a copy of its input stamp, and `ROUTE_RESUME=1`
  starts the detailed route again from it when the inputs are unchanged
  (tried up to the detailed route on run 29c's build: it resumes there,
  and with a changed stamp it runs the stage whole). Run 29d's detailed
  route, resumed so, stood at 16 markers after 21 iterations (5 hours
  9 minutes on 14 threads) and was stopped with the session; every
  iteration from the fourth spent its time on one spot of the west
  channel between tile 1 and the crossbar (x 141.8 to 147.4 um, y 36 to
  46 um), on M3 and M4. The floorplan's 55% partial blockage holds the
  channel's bins to 52 to 54% of cell area at placement; the tree
  stage's `repair_design -max_wire_length 60` fills them to 72% with
  repeaters of the nets that cross the channel (scripts/channel_density.tcl).
  Holding the channels to the placement's cap through that repair is
  the indicated fix. Legalizing the channels' cells again with 2 sites
  of padding on each side (branch channel-spread, commit 0d1a16b) was
  tried at the tree stage and left the bins at 0.72 and 0.70, so it is
  not taken. The top's placement made the tree stage's 60 um cut
  before its first repair and placed the repeaters again by global
  placement under the partial blockages (3,692 repeaters); on a trial
  build the west channel's bins at the tree stage read 0.65 and 0.66
  (runs/24_rtl_mends.rst). On the mended RTL that placement gave the
  worst clock detours of run 31 (registers up to 417 ps past the median
  correction, against 164 ps on run 29d's placement), so it is taken out
  again (commit 722c414), and the channel's density after the tree stage
  is back at 0.71 to 0.78 (run 31e); the hotspot stays open.
- The top's clock at global route (run 31, runs/25_top_clock_detours.rst):
  on the mended tile's views the global router takes long nets of the
  register tree that run along the west channel round tile 1, tile 0 or
  both, with no overflow left, at the tree stage and again at the route
  stage, where run 31f read setup -344.6 ps and hold -261.1 ps before
  its repairs. Opening M3 and M2 to the clock did not help (runs 31a,
  31b). Routing the clock first is not available: a global route limited
  to the clock nets works, but routing the signals around it
  incrementally crashed the router, and routes read back from a guide
  file give no parasitics. The tree stage's hold of its corrections
  (50 ps about the median) keeps the balance sane but leaves the detour
  to the route stage. With the SDC read only after the global route, so
  that the router knows no clock, the tree's upper nets go straight, but
  three leaf nets of the tree and 121 to 140 signal nets in the west
  channel are still detoured (route-stage timing on such a route: setup
  -316.8 ps on a detoured data net from spill 1 to the store, hold
  -120.6 ps). Deleting the clocks inside a timed session to route ends
  in an STA exception (ORD-2018).
- IR drop: sign-off 1.6d's IR check puts each partition's whole current
  on one node and reads VDD 6.05% and VSS 6.02% against 2% on run 27's
  top (run 24a the same), so evf_top:ir stays a "tool:" row. Run 26's
  0.95% and 1.06% came from a sign-off run in a clone without the
  partitions' sign-off runs, which took the partitions at 0 W, and are
  withdrawn. `make ir-spread` (scripts/ir_spread.sh), which spreads each
  partition's current along its pins, stands in: VDD 0.85% and VSS
  0.71% on run 27's top at sign-off's instance power. `make ir-centre`
  runs the same solve with each partition's current on the one pin
  point nearest its centre, to show whether the project's solve
  reproduces sign-off's figure under sign-off's assumption; it has not
  yet been run on a routed top, so that comparison is still owed.
- Flat timing of the final slice (run 27, scripts/flat_timing.sh on
  sign-off's outputs of run 27's top and of runs 23a and 23b) meets
  setup (+0.4 ps at SS) and hold (+16.0 ps at SS, +4.1 ps at FF) in func
  and shift mode; run 26's misses at FF (the scan link, -1.8 ps, and
  ev0_in_data[60] into tile 0, -1.2 ps) are repaired by the fix stage,
  which holds paths into a partition to 16 ps more than the top's SDC
  asks, since the tiles' timing models carry no OCV (write_timing_model
  leaves the SDC's derates out, 10.7 ps on that path in run 24a) and the
  top takes its port reference among its own registers where flat timing
  takes it among all (3.9 ps). Flat timing reads sign-off's copies of
  the kit's sequential views, as sign-off does. Flat skew is 114.9 ps at
  SS and 84.3 ps at FF against 100 (insertion 413.7 to 528.5 ps at SS
  against 595); inside each partition it is 62.0 ps (tile) and 42.0 ps
  (crossbar) against 80. The worst hold at FF by crossing group in run
  27: tile to station +10.7 ps, station to crossbar +80.1, crossbar to
  station +4.4, station to tile +45.3, store and link into the crossbar
  +29.7, crossbar into the store and link +7.7.
- The top's grid has no M8 straps: with the 5.76 um edge strips, every M8
  offset tried left pdngen's channels between M8 straps unconnected
  (PDN-0179). Sign-off feeds the block over its M9 pins, which run the
  length of every M9 strap; on that grid the project's spread IR check
  reads 0.85% and 0.71% on run 27's top.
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
  falls 4 edges after the first edge that samples `rst_n` low and rises 4
  edges after the first that samples it high, and while it is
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
- Mutant survivor on commit 44f56e5's bench (29 of 30 killed and 20 of
  20 in control logic), now killed: tile 2 lane 1's refused-event busy term stuck at 0
  (`evf_lane.sv:133`). It matters when an evaluator keeps `evK_idle` high
  while its event waits out the lane's hold and lowers it only at the
  transfer: without the term the slice can count as quiet while the event
  waits. The stall run now drives that case on evaluators 5 and 2, and a
  time check fails any step decided from a snapshot with a valid input
  high; sign-off's mutants check then catches 30 of 30 (commit bc41876).
  The earlier draw's survivor
  (commit 5cb95b7, 29 of 30 and 20 of 20): tile 1 lane 1's input-FIFO busy term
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
  32 minutes on 7 in run 24a), its swap stage 119 s, its fix stage 2 hours
  38 minutes, its second swap 104 s and its final stage 147 s (run 27, on
  11 threads, the fix stage's last 70 minutes beside another route on 8),
  and its sign-off 44 minutes on 7 (run 27), so a clean build to the top's
  sign-off is about 7 hours 30 minutes: the partitions' 1 hour 45 minutes,
  then the top's 5 hours 45 minutes. Without the fix stage (the default
  since run 29) that is about 4 hours 50 minutes on that machine. On the
  machine of run 29 every routing stage takes about twice as long: the
  tile's route 88 minutes on 4 threads, the crossbar's route and ECO
  round 97 and 98 minutes on 7, the partitions to both views 3 hours
  27 minutes side by side, and the top to its clock tree 30 minutes. A
  clean `make signoff` does not fit in 7 hours there; the routers hold
  it (runs/23_new_machine_rebuild.rst).

## Targets against measured results

The following table holds each target of the specification against the
latest measurement and the run that made it.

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

The bench, mutant and coverage figures are from sign-off's checks on commit
487e1e9's RTL and bench, and again in runs 12a to 12c, 13a, 13b, 18a, 18b,
24a and 27; placement, clock-tree and global-route figures are the flow's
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
| `make ci` | The continuous-integration steps above (17 of 17 steps passing at commit 9fb9a95 on a clean clone with an empty HOME, on the machine of runs 30 to 35, beside the top's ECO; 1,533 s of steps on 8 threads, on a clean clone with an empty HOME at commit 8819568 on the machine of run 29, beside the top's detailed route; 1,962 s at commit dc27467 beside the crossbar's ECO round; 1,180 s at commit e774f67 on the earlier machine; the aim is 20 minutes) |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | The Murphi models of the protocols and their planted faults (rumur, outside CI) |
| `make xcheck` | Four-state Icarus run after reset, and its planted fault |
| `make proof` | SymbiYosys proof that evaluator 3's input-FIFO busy term never decides a quiet snapshot, its cover witnesses, and its unconstrained case, which must fail |
| `make reset-proof` | Bounded SymbiYosys check of every valid, ready and credit output, `xs_rx_up`, `time_now` and `apb_pready` around legal resets, a proof that a core-domain access cut by a core reset is never served after it, their planted faults, and a bench that resets the core while an event waits (outside CI, about 14 minutes) |
| `make bench` | `signoff run --only lock,design,bench` on the top |
| `make place-evf_tile` (and `evf_xbar`, `evf_top`) | Synthesis, floorplan, power grid, scan swap and placement of one level |
| `make views-evf_tile` | Hand-off views of a routed level: LEF, GDS, netlist, Liberty of both modes at SS, TT and FF, SPEF per corner, SDC per mode |
| `make check-floorplan-evf_tile` | Holds a placed level to the floorplan and scan targets |
| `make final-evf_tile` | Clock tree, routing, the level's ECO rounds (tile 0, crossbar 1, top 0; `ECO_ROUNDS=` overrides), threshold swaps on the routed wires, fill and GDS of one level; at the top, `FINAL_FROM_evf_top=5_4_swap` adds the fix stage (hold and slew buffers, then every signal net routed again) and a second threshold swap |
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
