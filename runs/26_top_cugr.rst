==============================================================
Run 32: the top's global route by CUGR in place of FastRoute
==============================================================

Run 31 (runs/25_top_clock_detours.rst) left the top on the mended RTL
at its route stage's global route, where FastRoute removes its overflow
beside tile 1 by detouring clock and data nets round the tiles (run 31f:
no overflow, setup -344.6 ps, hold -261.1 ps before any repair). This run
compares the two global routers of the installed OpenROAD (FastRoute, the
default, and CUGR, ``global_route -use_cugr``) on run 31e's tree-stage
database, then takes the top through the flow with CUGR at the tree
stage's and the route stage's global routes. Machine of runs 30 and 31
(15 cores, 47 GB), partitions of runs 30a and 30b, RTL of commit 44f56e5.

1. The two routers on run 31e's tree
====================================

Each line is a scratch script (outside the flow) on run 31e's
``4_cts.odb`` with the route stage's layer settings (``route_layers``,
M4 to M6 at no adjustment) and the SDC read, so that the router knows
the clock nets; timing is on the global routes before any repair (setup
at SS, hold the worse of SS and FF), and a net counts as detoured when
its guides are longer than twice its half perimeter plus 30 um.

.. code-block:: text

   router     settings                       time      overflow   wire length   setup     hold     clock sinks at SS   detoured clock / signal
   FastRoute  50 congestion iterations       ~7 min    0          n/a           -344.6    -261.1   n/a                 5 / 140     (run 31f, run 31 section 4)
   FastRoute  same, 20% critical nets        9 m 16 s  0          624,600 um    -271.7    -108.6   425.4 to 633.4 ps   3 / 157
   FastRoute  1 congestion iteration         11 s      518        n/a           n/a       n/a      n/a                 n/a
   CUGR       (as the flow's)                10 s      367        589,386 um    -95.3     -30.4    402.3 to 549.6 ps   0 / 30

FastRoute's overflow after its first iteration (518: at most 8 in a
horizontal and 11 in a vertical edge) lies mostly on M6 at the
crossbar's west edge (152 cells of the routing grid over capacity at x
150 to 160 um, y 40 to 60 um, where the pins of lanes 2 and 3 sit) and
on M3, M5 and M7 at tile 1's east edge (x 130 to 145 um, y 30 to 50
um). Its next 49 iterations remove it by detours. CUGR's overflow (its
summary: "Total wire overflow: 367") lies mostly on M4 and M6 at the
corner where tiles 0 and 1 face the crossbar (x 120 to 140 um, y 80 to
100 um: 325 cells over capacity on M4, 118 on M6). Both routers find the
same shortage; FastRoute trades it for detours, CUGR leaves it.

CUGR gave the same overflow on 4 and on 8 threads. With other hold-backs
on M2 and M3 it was not better (4 threads):

.. code-block:: text

   M2 / M3 adjustment   overflow   setup     hold
   0.25 / 0.10 (flow)   367        -95.3     -30.4
   0.00 / 0.00          604        -89.0     -5.1
   0.10 / 0.05          747        -210.0    -8.9
   0.40 / 0.20          346        -200.7    -6.3

so the flow's adjustments stay. Two CUGR routes in one session are not
independent: the second one read 26,293 of overflow, as if the first
one's wires were still in place, so each variant above ran in a session
of its own.

The route stage's repairs on CUGR's routes (a scratch copy of the route
stage up to its detailed route, the incremental routes also by CUGR)::

    route: on global routes, setup WNS -95.3 TNS -22926.6  hold WNS -30.4 TNS -1233.0 ps
    setup repair: 87 buffers, 194 cells resized, WNS -0.029 ps
    hold repair: 346 buffers, then 477 with the partitions' 16 ps margin
    route: after the repair, setup WNS 0.5 TNS 0.0  hold WNS 5.8 TNS 0.0 ps, 17 slew violations

For comparison, run 30c's tree (the tile and top before run 30's mends,
on the placement with the cut of long nets) routed by FastRoute in 3
minutes 35 seconds with no overflow, no clock net and 10 signal nets
detoured, where run 30d's tree (the same placement step on the mended
RTL and tile) had not finished 40 of FastRoute's 50 iterations after 28
minutes on 3 threads.

2. What changed in the flow
===========================

- flow/evf_top.cts.tcl: the tree stage's global route, on whose
  parasitics the tree is balanced, is CUGR's.
- flow/evf_top.route.tcl: the first global route and the incremental
  routes after the repairs are CUGR's. The stage's overflow figure is
  counted on the routing grid that the router leaves in the database
  (the sum over routing layers and cells of usage above capacity), since
  CUGR's incremental route prints no summary; on run 31e's tree that
  count read 749 where CUGR's summary read 367. A database without a
  routing grid stops the stage. The detailed route now starts with the
  overflow that CUGR leaves, which the stage logs and writes to
  reports/5_route_global.txt; before, any overflow stopped the stage.
  The earlier parser also read 0 when the router printed no table, which
  CUGR's first route showed (it printed "route: global route overflow 0"
  for a route whose summary said 367); the grid count replaces it.

3. Tree stage (run 32a)
=======================

``make cts-evf_top THREADS=12`` placed the top again with the committed
placement step (no cut of long nets, 174 s) and built the tree (708 s).
With CUGR's routes, no register's global-route correction reached the
50 ps hold, and the balance added a fifth of run 31e's delay buffers::

    cts: 7355 registers on global routes, common offset -3.5 ps (median)
    cts: 0 corrections held to +/- 50 ps, the widest 19.5 ps
    cts: registers on corrected arrivals 426.4 to 527.1 ps
    cts: 0 root and 177 group delay buffers, registers on corrected arrivals 426.4 to 527.1 ps

against run 31e's 1,114 held corrections (widest 164.0 ps) and 873
group delay buffers. The stage's estimate (``reports/4_cts_timing.txt``)::

    func   slow  estimated  setup WNS    -36.0 TNS    -1191.3   hold WNS     14.1 TNS        0.0 ps
    func   slow  estimated  clock sinks 7357  mean 482.1  min 434.3  max 515.9  skew 81.6 ps
    func   fast  estimated  setup WNS    235.2 TNS        0.0   hold WNS      6.0 TNS        0.0 ps
    shift  fast  estimated  setup WNS   4806.6 TNS        0.0   hold WNS      2.7 TNS        0.0 ps

The registers spread over 81.6 ps at SS on the estimate, against 114.0 ps
in run 31e.

4. Route stage (run 32b)
========================

``make route-evf_top THREADS=14`` on run 32a's tree. CUGR's first route
and the stage's repairs::

    route: overflow 545 in the router's summary, 984 on the routing grid
    route: on global routes, setup WNS -96.2 TNS -5714.1  hold WNS -42.7 TNS -1010.1 ps
    route: hold with 16 ps more at the partitions' clock pins: WNS -9.9 TNS -280.5 ps
    route: overflow not given in the router's summary, 984 on the routing grid
    route: 105 pins within 20% of the slew limit on global routes, 14 nets to or from partitions buffered
    route: overflow not given in the router's summary, 984 on the routing grid
    route: after the repair, setup WNS -68.5 TNS -2431.4  hold WNS 5.9 TNS 0.0 ps, 13 slew violations
    route: the detailed route starts with 984 overflow on the routing grid

The setup repair (four passes) left one endpoint, ``scan_out[1]`` at
-68.8 ps; the two hold repairs (231 and 230 buffers) and the incremental
routes brought the store's paths from ``held_valid`` back to -34.8 ps and
the TNS to -2431.4 ps. The count on the routing grid read 984 after
each of the two incremental routes as after the first route, to the
unit: CUGR's incremental route does not appear to write its usage back
to the grid, so that figure is the first route's and not a count of the
final routes. This is a weakness of the stage's own check, not mended.

The worst path starts at tile 0's ``scan_out[1]`` (clock-to-output
517.8 ps in the tile's slow view) and runs through three ``wire``
repeaters to the output buffer of the port at the south centre. On the
placement estimate it has +120.4 ps. A count of the nets on the stage's
kept database (``5_route_global.odb``; guides longer than twice the half
perimeter plus 30 um) finds 1 clock net (``clknet_leaf_15_clk``, 73.9 um
between pins, 185.2 um of guides) and 54 signal nets detoured, among
them that path's ``net3985`` (95.2 um between its two repeaters, 383.6
um of guides). The 54 are mostly repeater-to-repeater nets of 65 to 95
um that cross the west channel at y 50 to 67 um or the south region at
y 18 to 21 um (TAU, table-load and scan nets), and one crossbar ready
net into lane 2's ingress station. CUGR detours far fewer nets than
FastRoute (140 on run 31e's tree), but the long repeater chains through
the channel are still among them.

The detailed route was started on this database, with 984 on the grid
and setup at -68.5 ps, against the flow's working rule of a detailed
route only at no overflow and timing nearly met: the alternative on
these views, FastRoute's detoured routes, had setup at -344.6 ps, and
the route stage's database is kept (``5_route_global.odb``) for a
restart. Its first pass left 17,706 markers after 20 minutes on 14
threads (run 29d's first pass: 20,424).

5. Detailed route (run 32b)
===========================

The detailed route's markers gather where run 29d's did: after its
fifth pass (492 markers), 375 lay in the 10 um bin of the west channel
at x 140 to 150 um, y 40 to 50 um, and 66 in the bin below it. A scratch
script on the stage's kept database counted that bin's cells (x 139.4 to
150.9 um, y 40 to 50 um: 67.4 um2 of cells in 115.0 um2, 59%) and, for
the ``wire`` repeaters of ``repair_design`` between y 30 and 50 um,
traced each back to its source and on to its loads:

.. code-block:: text

   repeaters   source        loads
   95          u_tile1       lane egress stations (tile 1's xo data pins, y 69.5 to 88.3 um,
                             to the stations by the crossbar's lane 2 and 3 pins, y 38.5 to 63.7 um)
   83          u_apb         tile_tl_data registers (the table-load broadcast from the south region)
   16          lane ingress  u_tile1
   9           u_tile1       spill station 1
   7, 3, 2, 1  u_apb         tile_tl_addr, tile_tl_data, tile_tl_lane, tile_tl_table registers
   6           u_tile1       report_lane_next_offset registers

So the bin's wiring is set by the partitions' pin plans: tile 1's lane
pins lie 25 um above the crossbar's lane 2 and 3 pins, and the
table-load broadcast climbs the same channel to tile 1's and tile 0's
banks. Neither is changed by the global router.

The detailed route was stopped after its 17th pass, 2 hours 40 minutes
in, to try a change of placement in the session's remaining time: its
markers by pass were 17,706, 4,092, 3,006, 771, 492, 453, 437, 350,
305, 219, 184, 69, 48, 46, 45, 45 and 26, all of the last ones in that
bin. The last pass, which took it from 45 to 26, was read only after the
stop. The stage's database on its global routes is kept
(``5_route_global.odb`` with its input stamp), but ``ROUTE_RESUME=1``
can use it only while the tree stage's database is run 32a's. The
placement step gave run 32a's database bit for bit once more on 14
threads (SHA-1 efd44837), but a later run on 12 threads gave another
(37886c97, in 96 s against 174 s), so the placement does not always
repeat at a fixed thread count, and run 32a's tree was overwritten by
run 34's: the route stage will run whole.

6. Where the lane stations were placed (runs 32a, 33)
=====================================================

Run 32a's placement, read station by station (the flops of each
station's registers; a scratch script):

.. code-block:: text

   station            x (um)           y (um)          median (x, y)
   lane 0 egress      103.3 to 148.0   66.4 to 98.0    140.7, 77.0
   lane 1 egress      101.4 to 130.7   91.3 to 98.0    116.2, 94.2
   lane 1 ingress     100.2 to 146.8   87.5 to 101.0   133.2, 94.8
   lane 2 egress      142.0 to 158.0   4.0 to 20.2     147.5, 12.2
   lane 3 egress      140.6 to 161.1   5.9 to 25.9     148.3, 14.0
   lane 3 ingress     140.6 to 164.5   8.4 to 20.2     154.4, 15.9
   lane 4 egress      251.1 to 294.6   91.8 to 98.0    272.8, 95.0
   lane 6 egress      220.7 to 246.3   3.2 to 35.9     240.6, 17.0
   lane 7 egress      223.9 to 245.9   9.2 to 32.4     234.8, 18.6
   lane 7 ingress     228.3 to 246.2   4.3 to 20.8     239.5, 14.3

The global placer puts lane 1's egress station in the channel between
tiles 0 and 1, and the stations of lanes 2, 3, 6 and 7 in the south
region below the crossbar. A bit of lane 3's egress then runs from tile
1's pin at y 69.5 um down to its station at y 10 um and back up to the
crossbar's lane 3 pin at y 38.5 to 51.0 um, and each such net got a
repeater in the channel (``wire3850`` to ``wire3855``: BUFx4f at y 37
to 39 um between ``u_tile1/xo1_data[63..56]`` and lane 3's egress
registers at y 8 to 14 um). The west channel's stations alone are 513
um2 of cells, 52% of the channel's 995 um2 beside the crossbar, which
its partial placement blockage holds to 55%.

Run 33 tried to hold the stations in the channels, outside the flow
(a changed ``flow/evf_top.place.tcl`` in a scratch checkout):

- Run 33a: a region group per channel (type INCLUSIVE) created before
  global placement stopped it at once: ``GPL-0301 Utilization 610.760 %
  exceeds 100%``. Without the partial blockages the same regions were
  accepted (utilization 59.4% in each), so the placer counts the
  blockages against a region's area.
- Run 33b: the stations moved into their channel as global placement
  ended, and held there by the regions for legalization: the legalizer failed on
  378 cells (``DPL-0034``), spill station 3's among them, since the
  channel then held the stations and everything else the placer had put
  there.
- Run 33c: a region group for each pair of lanes, between their tile's
  pins and the crossbar's, with the partial placement blockages taken
  out before global placement (west: lanes 2 and 3 at x 139.392 to
  150.912 um, y 38.0 to 95.0 um; lanes 0 and 1 at y 95.0 to 108.0 um in
  the channel and x 139.392 to 160.0 um, y 108.0 to 126.0 um north of
  the crossbar beside tile 0's pins; the east mirrored; 256.5 um2 of
  station cells in 520.7 to 656.6 um2 each). Global placement diverged
  and went back to its iteration 305 at an overflow of 0.247 (GPL-0324,
  GPL-0998), and the stage ended with status 1 in legalization after
  1,105 s on 6 threads. Its error text was lost: a tree stage queued
  behind it with ``;`` started the placement again and overwrote its
  logs.

Global placement alone with run 33c's regions (a scratch script, 8
threads; with and without ``-routability_driven`` the log is the same)
diverges at the same point (back to iteration 305, overflow 0.247) and
ends with the stations where they were meant to be (lane 3's egress
flops at y 42.9 to 74.2 um, its ingress at y 46.5 to 63.7 um, lanes 0
and 1 at y 95.6 to 125.1 um beside tile 0's pins), but with a quarter
of the design's cell area still overlapping, spill stations 0 and 1
partly over tile 0 and tile 1 (x from 136.1 um), for the legalizer to
resolve; that is where run 33c failed.
Without ``-timing_driven`` it diverged at the same iteration, and at a
density of 0.60 at iteration 311 (overflow 0.250), so in this OpenROAD
global placement does not converge with these region groups, whatever
its mode; a station placement will have to be made another way (for
example placed by script beside the pins and fixed through global
placement).

What these trials leave open is a placement that keeps each station
between its pins without overfilling the channel: the west channel
holds 513 um2 of station cells in 995 um2 beside the crossbar, so lanes
0 and 1 (tile 0, whose lane pins lie at y 101 to 126 um, above the
crossbar's top at 108 um) need room north of the crossbar, and the
channel's other cells (spill station 1, tile 1's table-load bank, the
repeaters) room elsewhere.

Run 33d places the stations in two passes instead (a scratch script,
12 threads, on the top's ``2_2_pdn.odb``): the flow's global placement
first; then each lane pair's station cells mapped, keeping their
relative order, from their placed bounding box onto run 33c's region
boxes, legalized (all cells: 63,684 um of displacement, at most 21.5
um), set FIRM, the channel blockages taken out, global placement run
again for every other cell, and the whole legalized with the stations
FIRM (7,485 um of displacement, at most 15.1 um, HPWL +1%). Every step
ran to its end, and the stations lie between their pins:

.. code-block:: text

   station           x (um)           y (um)
   lane 0 egress     140.6 to 157.9   93.7 to 121.8
   lane 1 egress     139.9 to 151.1   98.0 to 123.4
   lane 2 egress     140.6 to 148.3   24.8 to 52.6
   lane 3 egress     140.6 to 148.3   25.4 to 55.4
   lane 3 ingress    140.6 to 148.3   27.0 to 58.9
   lane 6 egress     238.5 to 246.3   30.5 to 62.1
   lane 7 ingress    238.5 to 246.3   30.0 to 53.5

Spill station 1 moved to x 129.0 to 144.1 um, y 60.2 to 98.3 um (the
corner between tiles 0 and 1). Three tries before it failed: a second
``global_placement -incremental`` does nothing when every cell is placed
(GPL-0156); a second global placement with the stations fixed where the
mapping left them, overlapping, diverged (GPL-0305), with and without
the channel blockages; a final legalization with the region groups in
place stopped at ``DPL-0017 cannot place instance
g_lane[1].u_ingress/_432_``, and without the groups (the stations FIRM)
it passed. That placement had no scan stitching, repair or tree, so its
timing (-1,319 ps, unbuffered) says nothing yet; it is the next step's
starting point, to be written into flow/evf_top.place.tcl and taken
through the tree, the route stage and a detailed route.

7. Run 34: the two placements in the flow
=========================================

Commit of this section: run 33d's steps are written into
flow/evf_top.place.tcl (the top's placement step), around the flow's
own global placement, scan stitching, repairs and legalizations.
``make place-evf_top THREADS=12`` ran in 231 s and its checks pass
(``reports/3_place_check.txt``); the stations lie as in run 33d (lane 3's
egress flops at x 140.6 to 148.3 um, y 25.4 to 55.4 um; lanes 0 and 1 at
y 93.7 to 123.4 um), and the placement's estimate (SS, ideal clock)::

    worst slack max -3.39
    tns max -23.89

against run 32a's placement at -2.84 ps and -3.07 ps.

Its tree stage (``make cts-evf_top THREADS=14``) and the first global
route of its route stage::

    cts: 7355 registers on global routes, common offset 2.5 ps (median)
    cts: 1742 corrections held to +/- 50 ps, the widest 281.7 ps
    cts: 0 root and 971 group delay buffers, registers on corrected arrivals 438.4 to 560.3 ps
    func   slow  estimated  setup WNS   -124.1 TNS   -37444.6   hold WNS     14.1 TNS        0.0 ps
    func   slow  estimated  clock sinks 7357  mean 486.3  min 436.6  max 566.9  skew 130.4 ps
    shift  fast  estimated  setup WNS   5056.4 TNS        0.0   hold WNS     -2.4 TNS       -9.6 ps
    route: overflow 8533 in the router's summary, 14461 on the routing grid
    route: on global routes, setup WNS -773.6 TNS -261076.6  hold WNS -164.7 TNS -52230.4 ps

against run 32's 545 and 984 of overflow, setup -96.2 ps and hold -42.7
ps at the same point. With the stations between their pins the channels
carry their 513 um2 of cells and every one of their pins, and CUGR's
overflow rose fifteenfold; the route stage was stopped there. The
stations' double crossing is the lesser load, so the placement step goes
back to run 32's (the commit after run 34's), and run 32b's global-route
database is kept for a restart. Holding the stations between their pins
needs room that the channels do not have; the partitions' pin plans
(tile 1's lane pins 25 um above the crossbar's lane 2 and 3 pins, tile
0's above the crossbar's top) are where that room would have to come
from.

