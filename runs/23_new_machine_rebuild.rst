==================================================================
Run 29: the slice rebuilt on a new machine, route-stage repairs
==================================================================

The build folder of runs 23 to 28 was lost with the machine that held it.
This run rebuilds the slice from an empty build folder on its successor
(15 cores of an AMD EPYC at 2.0 GHz, 47 GB), with the flow of commit
dc27467: the partitions as before, and the top with the tree stage
balanced on global-route parasitics (run 28's change, now on the main
line) and a route stage that makes the fix stage's repairs before the
detailed route.

1. The route stage's new repairs
================================

Run 27's fix stage, after the detailed route, gave paths into a partition
16 ps more hold than the top's SDC asks and buffered nets to or from a
partition that broke the slew limit, and then routed every signal net
again from its guides (2 hours 38 minutes on 11 threads), which moved
setup by 54.8 ps and made two new slew pins. The route stage
(flow/evf_top.route.tcl) now makes both repairs on the global routes,
after its own setup and hold repair and before the incremental global
route, so that the new buffers are routed with the rest:

- with the partitions' clock pins given 8 + 16 ps of hold uncertainty,
  hold is repaired again to the stage's 6 ps margin, and the pins'
  uncertainty is set back to the SDC's 8 ps;
- with the design's transition limit lowered by 20% (320 ps to 256 ps),
  every net over it that a partition's pin drives or loads gets a
  BUFx6f beside its driver, as the fix stage places it; the limit is
  then set back.

The top's final stage now starts from the first swap stage
(``FINAL_SOURCE_evf_top := 5_2_swap`` in flow/flow.mk);
``FINAL_FROM_evf_top=5_4_swap`` still takes it through the fix stage and
the second swap. The two additions were first run in a session of their
own on the tile's placed database (``build/evf_tile/3_place.odb``, no
partition pins, so only the SRAMs' nets counted): the limit went from
3,391 to 3,533 violating pins and back, and 10 SRAM nets took a buffer.

2. The partitions (runs 29a and 29b)
====================================

``make signoff-evf_tile THREADS=4`` and ``make signoff-evf_xbar
THREADS=7``, side by side, then ``make views-*``. Stage wall times on
this machine, in seconds, against the run table's earlier machine (runs
18a and 18b, minutes there):

.. code-block:: text

   stage            tile (4 threads)        crossbar (7 threads)
   synthesis        20                      25
   floorplan, grid  12                      13
   placement        35                      39
   clock tree       98                      141
   route            5,252 (18a: 40.9 min)   5,811 (18b: 50.7 min)
   ECO round        none                    5,890 (18b: 47.1 min)
   swap stage       66                      88
   final stage      100                     106
   sign-off         about 1,870 (-j 4)      about 1,330 (-j 7)
   views            about 90                110

Every stage that routes took about twice its time on the earlier machine.

Tile, run 29a: SIGNOFF PASS (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults), setup +12.9 ps at SS, hold +4.4 ps at FF,
cell area 2,705.4 um2, utilization 54.6%, power 52.0 mW, IR 0.60%, the
figures of runs 20a and 23a. ``signoff run --release`` on the same build
(-j 4, 1,642 s): SIGNOFF PASS, 29 passed, the same not applicable.

Crossbar, run 29b: SIGNOFF PASS (28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults), setup +0.9 ps at SS, hold
+5.1 ps at FF, cell area 3,980.7 um2, utilization 56.5%, power 1.74 mW,
IR 0.35%, clock skew 42.0 ps, port skew 21.8 ps, the figures of runs 18b
and 23b. Its ECO round touched 272 instances and 533 nets, as in run 18b.
``signoff run --release`` on the same build (-j 2, 4,017 s, beside the top's
route stage on 13 threads): SIGNOFF PASS, 28 passed, the same not
applicable.

3. The top (run 29c)
====================

``make cts-evf_top THREADS=8`` (beside the crossbar's sign-off), then
``make final-evf_top THREADS=13``. The tree stage repeats run 28's
figure for figure: 2 root and 167 group delay buffers, registers on the
global-route correction 448.7 to 523.6 ps (75.0 ps), estimate 435.6 to
536.0 ps, register mean 479.9 ps. Synthesis took 69 s, the floorplan
56 s, the grid 5 s, placement 275 s and the clock tree about 20 minutes.
The route stage's first try (commit 7185bc4's stage, 13 threads, 30
minutes to the detailed route):

.. code-block:: text

   route: global route overflow 0
   route: on global routes, setup WNS -80.2 TNS -4507.9  hold WNS -46.5 TNS -17231.3 ps
   route: hold with 16 ps more at the partitions' clock pins: WNS -6.9 TNS -41.7 ps
   route: 130 pins within 20% of the slew limit on global routes, 0 nets to or from partitions buffered
   route: after the repair, setup WNS 0.5 TNS 0.0  hold WNS -4.9 TNS -7.7 ps, 0 slew violations

The first two lines repeat run 28's. The partitions' extra margin found
32 endpoints and left the worst hold where the stage's own repair had
left it (-4.9 ps, as in run 28). No net to or from a partition was
within 20% of the slew limit when the check ran, before the repair's
incremental global route. Read again in a session of its own on the
kept global-route database (``5_route_global.odb``, after that route),
two pins were over 320 ps: ``u_xbar/in_data[141]`` at 404 ps and its
driver ``g_lane[2].u_egress/_444_/Y`` at 383 ps, an INVx1 at
(152, 17) um driving 28.0 fF of global route to the crossbar's west
edge at (151, 53) um, 36 um away, so the route detours; the two nets of
run 26 (``ingress_data[198]`` and ``[233]`` to ``u_tile1``) read 208 and
127 ps there. The detailed route was stopped, and the check now runs on
the routes that the incremental global route leaves, with another
incremental route when it buffers (commit 31ed48a).

The second try, with that change:

.. code-block:: text

   route: global route overflow 0
   route: on global routes, setup WNS -80.2 TNS -4507.9  hold WNS -46.5 TNS -17231.3 ps
   route: hold with 16 ps more at the partitions' clock pins: WNS -6.9 TNS -41.7 ps
   route: slew buffer on xbar_in_data[141]
   route: 132 pins within 20% of the slew limit on global routes, 1 nets to or from partitions buffered
   route: after the repair, setup WNS 0.5 TNS 0.0  hold WNS -4.9 TNS -12.1 ps, 0 slew violations
   reports/5_route_global.txt: overflow 0, worst slack max 0.46, min -4.93, tns min -12.06

The worst hold paths on the global routes (``reports/5_route_global.txt``):

.. code-block:: text

   u_tile1/xo1_data[23]  g_lane[3].u_egress/skid_data[23]$_DFF_P_/D   -4.93
   xs_rx_data[45] (input)  u_link/arrive_data[45]$_DFF_P_/D           -4.35
   u_tile1/xo1_data[10]  g_lane[3].u_egress/skid_data[10]$_DFF_P_/D   -2.16
   u_tile1/xo1_data[19]  g_lane[3].u_egress/skid_data[19]$_DFF_P_/D   -0.62

Timed in a session of its own on the kept database (func, FF, scan
enable free), the worst path is ``u_tile1/xo1_data[23]`` straight into
the skid register's D pin over 4.7 ps of wire, with 629.1 ps of setup
slack on the same endpoint: the tile's clock pin sits at 115.4 ps and
its clock-to-output is 250.5 ps, while the skid register, behind lane
3's skid clock gate, is clocked at 368.5 ps. The repair had all the
setup room it needed and still added nothing on this net, which a
partition's output pin drives, as repair_design leaves such nets
unbuffered. In the same session, after a legalization, a BUFx2 placed
by script beside each endpoint below the 6 ps margin whose net a
partition's output pin drives (8 nets: six of tile 1's outputs into lane
3's egress skid registers, two of the crossbar's into lane 2's ingress
skid registers) took hold from -4.87 to +3.75 ps, and the hold repair
run again then added 14 buffers and reached +6.01 ps, with setup
unchanged at +0.35 ps. The route stage now does this after the repair's
incremental global route (commit 0fed85f). The link input ``xs_rx_data[45]`` read +17.0 ps in that session
against -4.35 ps in the stage; the difference was not read.

The stage took 22 minutes to its global-route database. The worst hold
on the global routes (-4.93 ps, TNS -12.06 ps) is run 28's, where the
stage's repair stops; run 28's extraction read -5.4 ps at FF there,
which the swap stage is left to close. The detailed route started at
about 07:45 on 13 threads and was stopped at 08:00 for the third try.

The third try, with the hold isolation (commit 0fed85f):

.. code-block:: text

   route: hold with 16 ps more at the partitions' clock pins: WNS -6.9 TNS -41.7 ps
   route: hold isolation buffer on egress_data[215] to g_lane[3].u_egress/skid_data[23]$_DFF_P_/D
   ... (8 nets, as in the trial)
   route: 8 hold isolation buffers
   route: slew buffer on xbar_in_data[141]
   route: 132 pins within 20% of the slew limit on global routes, 1 nets to or from partitions buffered
   route: after the repair, setup WNS 0.5 TNS 0.0  hold WNS 4.3 TNS 0.0 ps, 0 slew violations
   reports/5_route_global.txt: overflow 0, worst slack max 0.46, min 4.27, tns 0.00 and 0.00

On the global routes the top now meets setup (+0.46 ps) and hold
(+4.27 ps at FF) with no overflow and no slew violation, 21 minutes
after the stage started. The database was written at 08:20 with its
copy of the input stamp, so ``ROUTE_RESUME=1 make final-evf_top``
starts the detailed route from it. The detailed route started at 08:20
and was stopped when the session's runs ended; the swap stage, final
stage, sign-off and flat timing of this top have not been run.

Detailed route of run 29d (resumed)
===================================

The next session found the build folder intact and started the detailed
route again from the kept global-route database
(``ROUTE_RESUME=1 make final-evf_top THREADS=14``; the stage printed
``route: resumed from 5_route_global.odb, whose inputs equal the present
ones``) at 09:10. Pin access took 3 minutes. The router's own counts,
iteration by iteration (from ``logs/5_route.log``):

=========  ==========  ========  ==================
Iteration  Violations  Elapsed   CPU / elapsed
=========  ==========  ========  ==================
0          20,424      35:39     13.2
1          6,828       39:30     13.2
2          5,974       21:28     12.2
3          1,161       17:50     10.7
4          814         8:56      5.2
5          622         9:21      2.7
6          549         9:12      2.4
7          499         9:14      2.0
8          448         11:45     1.6
9          369         11:51     1.4
10         185         11:10     1.2
11         93          11:53     1.5
12         67          25:45     1.1
13         48          21:03     1.1
14         26          12:34     1.1
15         25          13:26     1.1
16         23          8:45      1.1
17         23          12:57     1.8
18         19          7:06      1.1
19         18          1:49      1.2
20         16          1:43      1.0
21         16          1:33      1.0
=========  ==========  ========  ==================

Iteration 22, the router's first "stubborn tiles" iteration, had run for
more than 25 minutes when the session's runs were stopped.

From iteration 4 the router works on one spot on one thread. The
markers of each iteration's DRC report (``reports/5_route_drc.rpt-N.rpt``)
were binned by position: in iterations 8 and 9, 329 of them lay in
x 141.8 to 147.4 um, y 35.8 to 46.1 um, the same number in both; from
iteration 12 on nearly all lie in x 141.8 to 147.2, y 39.9 to 44.3 (21
of iteration 16's 23, the other two at x 239 to 242 in the east channel),
mostly on M3 and M4, shorts and end-of-line keep-outs. That spot is the
9.4 um channel between tile 1's east edge (139.392 um) and the
crossbar's west edge (150.912 um), where its rows run from 140.508 to
149.796 um.

Cell area over area in that channel's 5 um bins, x 140.5 to 149.8 um
(``scripts/channel_density.tcl`` on each stage's database, macros left
out):

============  ========  ========  ========  ========  ========
Database      y 30-35   y 35-40   y 40-45   y 45-50   y 50-55
============  ========  ========  ========  ========  ========
3_place       0.41      0.52      0.54      0.53      0.42
4_cts         0.50      0.72      0.72      0.68      0.52
5_route_gl.   0.51      0.73      0.73      0.69      0.55
============  ========  ========  ========  ========  ========

The floorplan's 55% partial blockage over the channels holds global
placement there (0.52 to 0.54), and the placement stage drops it before
legalization. The tree stage then adds about 20 points in these bins: in
the spot, 6.1 by 11 um, are about a hundred buffers named ``wireN``
(BUFx3, BUFx4f, BUFx6f and BUFx16f, numbered after the tree's own
``clock_balance_delay`` buffers, so from the tree stage's
``repair_design -max_wire_length 60``), against 7 hold buffers and 2
hold isolation buffers of the route stage. The east channel's bins
reach 0.75 and 0.80 at the tree stage as well, but its markers cleared by
iteration 12. The channel's rows are full of repeaters of the nets that
cross it between tile 1's east pins and the crossbar's west pins while
the vertical nets along it run over them on M3.

The indicated fix is to hold the channel bins to the placement's cap
through the tree stage's repair. One form was tried at the tree stage
and does not work: on branch channel-spread (commit 0d1a16b),
``CHANNEL_PAD=2`` legalizes the 4,444 movable cells whose centres lie in
either channel again with 2 sites of padding on each side, then takes
the padding off. It moved them by 1,497 um in all (5.0 um at most) and
left the west channel's bins at y 35 to 45 um at 0.72 and 0.70 of cell
area, where the tree stage alone leaves 0.72 and 0.72, and the balance
on global routes that follows took 310 group delay buffers against 167.
Two sites on cells of 3 to 20 sites do not push the bins past what the
rows hold, so the legalizer keeps the cells where they are. Not yet
tried: limiting the repair's buffering of nets that only cross a
channel, or putting the partial blockages back for an incremental
placement of the repair's buffers. The detailed route stood at 16
markers after 21 iterations (5 hours 9 minutes on 14 threads) and was
stopped in its 22nd; the swap stage, final stage and sign-off of this
top were again not run.

CI at commit 8819568 (a clean clone with an empty HOME, ``.ci/run``):
17 of 17 steps passed in 1,533 s of steps on 8 threads, beside this
detailed route.
