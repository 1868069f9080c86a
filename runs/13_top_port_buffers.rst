=====================================================================
Runs 14 and 15: the top's detailed route, port buffers and scan links
=====================================================================

Run 14 is the detailed route of run 13c's database, the top placed and
given its clock tree against the signed-off partitions (flow of commit
d726988). Runs 15a to 15c try the flow changes that the top's open items
call for, each judged at the clock tree or the global route. The RTL of
runs 15a to 15c is commit f84e3a1's, before the APB fix of section 4.

1. Run 14, detailed route
=========================

The route stage started at 17:21 on 8 threads. Its passes ended with
23,341, 6,371 and 5,649 violations (run 11's first: 20,332), the third
about 5 h after the start, slowed by the runs below on the other cores.
It had not finished when the session ended, so the top has no new
sign-off figures. Its rows in signoff/pending are still run 11's.

2. Run 15a, a buffer at every evaluator port
============================================

Sign-off's electrical check wants a buffer at every switching port, and
run 11 left 969 evaluator and idle ports running straight to a tile pin.
Their buffers had no room: the 2.304 um edge strip less the tiles' 1.08 um
halo left 0.14 um of each row. The outline goal of the specification
allows 74,000 um2, so the strips are now 5.76 um wide (die 388.224 x
190.08 um, 73,794 um2), which leaves 3.6 um of every row beside the
tiles.

The floorplan stage places a BUFx2 for each of the 1,064 west and east
ports, in the row nearest its pin, packed from the die edge, fixed, with
the port net and then the buffer marked don't-touch. The clock-tree
stage's buffer_ports passes them over and buffers the other 325 ports.
The floorplan check counts them:

.. code-block:: text

   PASS   port_buffers       1064 west and east ports, 0 without a buffer within 6 um     (run 15a)
   FAIL   port_buffers       1064 west and east ports, 1064 without a buffer within 6 um  (run 13c)

The rows hold at most three buffers each (304 rows with three, 72 with two,
8 with one).

With the wider strips pdngen stopped on PDN-0179 (remaining channels on M6
between each pair of M8 straps) for every M8 offset tried, for the old and
the shifted M9 offset, and with or without the buffers; without the M8
straps it completed. The M8 straps are dropped, and an M9 pair over each
strip feeds the strip's rows. Sign-off feeds the block over its M9 pins,
which run the length of every M9 strap, so M8 carried no current that M9
does not carry; the effect on the drop has not been measured.

At density 0.80 the placement and tree were as before, but the global
route needed 37 extra passes (28 minutes, run 13c's database: 12 passes,
3.5 minutes) and detoured nets far more:

.. code-block:: text

   detour 413.0 um  guide 437.8 um  HPWL  24.8 um  _0237_            (run 15a)
   detour 394.4 um  guide 445.2 um  HPWL  50.8 um  tl_data[16]       (run 15a)
   detour 241.5 um  guide 282.7 um  HPWL  41.2 um  spill_data[116]   (run 13c, worst)

The densest 20 um squares, in both runs, lie in the north region between
x = 140 and 240 um, where the store's cells take 240 to 310 um2 of each
400 um2. The top now places at density 0.70 (run 15b).

3. Runs 15b and 15c, scan links by clock leaf
=============================================

The crossbar's 3,539 hold buffers of run 13b include 2,421 on scan links,
from one flop's QN to the next flop's SI, and the top's hold misses of
run 13c were scan links too. The chains were cut in placement order
before the tree existed, so consecutive flops often sit on different
leaves and the link takes their skew as hold. After the tree is built,
the clock-tree stage now relinks every chain leaf by leaf, the leaves in
the serpentine order of their middles, removes the buffers that served
only the old links, and takes the estimate again (buffer_ports stopped on
EST-0104 without it). On the crossbar, run 13b's placement gives:

==============================  ============  ============
Crossbar clock-tree stage       Run 13b       Run 15c
==============================  ============  ============
Chains                          placement     605 leaves,
                                order         604 links
                                              between leaves
Hold endpoints before repair    2,662         1,202
Hold buffers inserted           2,151         678
==============================  ============  ============

The top (run 15b, density 0.70, port buffers) relinks its chains over 820
leaves of clk and 16 of pclk and removes 323 buffers of placement-stage
repair on the old links.

==============================  ============  ============  ============
Top                             Run 13c       Run 15a       Run 15b
==============================  ============  ============  ============
Placement WNS / TNS (ps)        -2.1 / -6     -2.0 / -6     -0.5 / -1
Hold buffers at the tree        2,600         2,874         506
Top flops' skew, SS est. (ps)   55.4          57.6          57.0
Global route passes, time       12, 3.5 min   37, 28 min    13, 4.5 min
GR setup WNS / TNS (ps)         -26.6 / -373  -311.5 /      -93.7 /
                                              -10,641       -11,111
GR hold WNS / TNS (ps)          -14.2 / -711  -67.2 /       -48.2 /
                                              -11,439       -15,241
GR slew violations              not counted   many, worst   1, -55 ps
                                              1.115 ns
==============================  ============  ============  ============

Global-route figures come from a session of their own on the clock-tree
database with both corners loaded (worst over corners), as in run 13c.

Run 15b's worst setup paths run from the store's local reset flop
(``u_store/local_rst_n``) to quarter 1's free map, a fanout of several
hundred synchronous resets that the wider placement stretches. Its worst
hold paths run from the tiles' and the crossbar's outputs into the lane
stations (``u_tile2/xo1_data[48]`` to ``g_lane[5].u_egress/skid_data[48]``,
-48.2 ps), which the tree's hold repair had left at +6.0 ps on estimated
wires: the routed clock of those stations arrives later than its estimate.
Neither has been fixed on a routed database.

Which sinks move. Every top sink's clock arrival was read twice on run
15b's clock-tree database, on the placement estimate and after a global
route, at SS and FF. Every sink arrives later on the global route, the
store's by 22 to 36 ps at SS and the east lane stations, spill stations,
table-load registers, APB bridge and reset synchronizers by up to 58 to
68 ps, so the top's own skew grows from 57.0 to 84.7 ps at SS and from
45.3 to 65.5 ps at FF:

.. code-block:: text

   SS, group              sinks  later by (ps)   estimate (ps)   global route (ps)
   g_lane[5].u_egress       131  31.2 to 68.3    472.9 to 507.9  504.1 to 575.9
   g_spill[2].u_spill       131  27.0 to 66.5    489.8 to 504.5  516.8 to 570.6
   tile_tl_data             256  26.1 to 66.5    485.4 to 502.9  523.8 to 569.4
   u_store/u_free           586  26.6 to 32.4    462.4 to 489.7  491.3 to 517.2
   u_store                 2116  22.5 to 35.7    468.3 to 507.6  494.6 to 535.5

The global route detours the tree's own nets: the worst leaf nets of the
register tree take 100 to 135 um of route for 28 to 40 um of span, and one
spill station's gated leaf 278 um for 141 um. The hold repair balances the
estimate, so the routed tree's extra spread lands on the short paths into
the east stations. Routing the tree first on reserved tracks, or repairing
hold on the global route's parasitics, are the next steps.

A hold repair on run 15b's global-route parasitics, in a session of its
own, took 11 minutes and 41 buffers and moved hold from -48.2 to -7.9 ps
(TNS -15,241 to -12.4 ps), with setup unchanged. The top's route stage now
runs it, followed by an incremental global route (commit 86d2312); that
stage has not been run through the detailed route.

Run 15d. The store's reset is now taken by each free-map quarter through
a flop of its own, one cycle after the core as before (commit 9b12887).
The bench passes 15 of 15 on it, and the four-state reset check passes.
On a new synthesis, placement and tree (density 0.70, port buffers,
relinked chains, 497 hold buffers at the tree) its global route reads:

.. code-block:: text

   overflow 0 (6.2 minutes)
   worst slack max -98.90   tns max -5141.07   (run 15b: -93.70, -11111.09)
   worst slack min -22.20   tns min  -343.04   (run 15b: -48.18, -15240.59)
   u_store/u_free/g_quarter[0].u_quarter/taken_index[6] -> cand_index[0]   -98.9
   u_reset/core_rst_n -> u_link/route_now[14]                              -95.6
   u_reset/core_rst_n -> u_tau/snap_fabric_busy[0]                         -88.7

The store's reset paths are gone from the worst list and the setup TNS has
halved, but the core reset from the south region into the link and the
TAU (run 11's class) and a free-map quarter's own candidate search now
lead. The tree of this run came out with 76.5 ps of skew at SS on its
estimate (run 15b: 57.0 ps), so the hold figures of the two runs are not
comparable path by path. A reset flop per region for the link and the TAU
is the next step for the reset class.

Run 15e. The link and the TAU now take the last stage of the core reset
pipeline themselves, in the same cycle as before (commit 183b50a); the
bench passes 15 of 15 and the four-state reset check passes. Its clock
tree is the first of the top to meet every estimate (setup +1.0 ps at SS,
hold +5.6 ps at FF in both modes, 0.45% hold buffers), but its global route
needed 30 extra passes (17 minutes) and reads -345.6 ps setup and
-407.5 ps hold:

.. code-block:: text

   xs_rx_data[15] -> u_link/arrive_data[15]                    setup  -345.6
   u_link/rst_n -> u_link/count[1]                             setup  -122.5
   u_tile1/sp_data[2] -> g_spill[1].u_spill/skid_data[2]       hold   -407.5

The hold miss is the spill station whose gated leaf net was already the
worst detour of run 15b (278 um of route for 141 um of span): its flops
spread over about 140 um under one clock-gate leaf. The link's own reset
flop still misses by 122.5 ps to the link's far flops. The global route
of this top is not stable from run to run: the same flow gave 13 extra
passes in run 15d and 30 here, and the detours of the tree's leaf nets set
both the hold and the late-arriving clocks. Routing the clock tree first,
and a clustering that keeps a gated leaf's flops together, come before any
further reset work. Keeping the tree's nets on M5 to M8 alone, on run
15d's database, made both worse (16 extra passes, setup -114.2 ps, hold
-34.1 ps against -98.9 and -22.2 ps), so the clock keeps M4 to M8.

4. APB access in the first cycle after an APB reset
===================================================

The bench's new run ``test=apb_reset`` reads SLICE in the first pclk
cycle after ``presetn`` rises. The interface's section 6 says that such an
access completes normally; the RTL ended it with PSLVERR:

.. code-block:: text

   BENCH FAIL: APB read of 004 ends with PSLVERR 1, expected 0 (test apb_reset, cycle 505, time 0)

The APB reset cleared the bridge's core-ready synchronizer, which still
read 0 at the bridge's first edge out of reset. It now has no reset and
follows the core's level through an APB reset alone. With the run's
evaluators turned on (it waited for the slice to drain with every
evaluator off), sign-off's bench passes 15 of 15 runs on the fixed RTL,
and the four-state reset check passes and still catches its planted
fault. The top's netlist of run 14 is from the earlier RTL.

5. Not run
==========

* The detailed route, final stages and sign-off of runs 15a, 15b, 15d and 15e.
* The partitions with the relinked chains beyond the crossbar's clock
  tree.
* The static drop of the grid without M8 straps.
