=====================================================================
Run 25: closed partition abstracts, port windows and the fix stage
=====================================================================

Run 24a left sign-off's routing, clocks, slack and electrical checks
open at the top. This run rebuilds the top from its floorplan on the same
partitions (runs 20a and 18b) with three changes, one for each cause.

1. Causes in run 24a
====================

* Routing. The one short, ``clknet_1_0_0_clk`` against ``u_tile1`` on M5
  at (127.5, 40.6) um, lies on one of the tile's M5 supply straps. The
  abstract writer draws obstructions from signal wires only, so the
  tile's abstract obstructed 3,913 of its 11,546 um2 on M5 and left every
  strap (0.12 um wide at a 2.7 um pitch) open to the top's router.
* Port skew. On run 24a's routed database with the route's extraction,
  the fix stage's measurement (section 5) reads the mean clock arrival at
  SS as 476.8 ps and ``u_link/arrive_data[56]`` at 428.4 ps, the figures
  of sign-off's port skew check. The 27 registers more than 40 ps early
  are the link's receive data and safe-time capture registers.
* Slack and electrical. The two hold misses are a direct scan link
  (``tile_tl_valid[2]`` to ``tile_tl_data[157]``/SI) that the swap stage
  cannot slow, and the four slew pins are the loads of two crossbar
  outputs, for example ``xbar_out_data[244]``, driven by the partition's
  own output cell into 36.7 fF of wire to lane 3's ingress station.
  repair_design does not buffer a net that a partition pin drives.

2. Changes
==========

=====================================  ================================================================
File                                   Change
=====================================  ================================================================
flow/views.tcl                         In run 25, each partition's abstract obstructs M1 to M5 over the
                                       box that holds its core and every supply shape on that layer
                                       (tile 1.080 to 132.516 um by 1.057 to 85.343 um); M6 keeps the
                                       writer's obstructions, since the top routes in the bands between
                                       the partition's M6 straps. After run 25, M5 holds each supply
                                       shape as drawn instead (section 4)
flow/evf_top.cts.tcl                   Groups that clock a top register on a port path (315 registers
                                       in 39 groups, pclk's included) are balanced into +/-15 ps of the
                                       middle of the ungated range, the rest into +/-30 ps
flow/fix.tcl, flow/flow.mk             A fix stage after the swap stage, on the swapped routed database
                                       with every other wire kept: a buffer beside each partition output
                                       that breaks the slew limit, a delay buffer on the clock pin of
                                       each port register more than 40 ps early at SS, and hold repair
                                       to 5 ps, and to 16 ps more on paths into a partition (section 6);
                                       not in the default path until its reroute finishes (section 5)
=====================================  ================================================================

3. Placement, tree and global route
===================================

``make final-evf_top THREADS=11`` from the floorplan, on commit 57c97f0:

.. code-block:: text

   cts: 315 top registers on port paths in 39 groups, window +/- 15.0 ps
   cts: 17 groups moved, 90 delay buffers, registers 343.5 to 412.6 ps      (run 24a: 69 delay buffers)
   func   slow  estimated  setup WNS    -18.4 TNS     -242.2   hold WNS     10.0 TNS        0.0 ps
   func   slow  estimated  clock sinks 7345  mean 473.5  min 440.4  max 509.7  skew 69.3 ps
   func   fast  estimated  setup WNS    212.6 TNS        0.0   hold WNS      5.3 TNS        0.0 ps
   route: global route overflow 0
   route: on global routes, setup WNS -46.6 TNS -3142.0  hold WNS -57.3 TNS -17521.3 ps
   after the route stage's repair: setup +0.45 ps, hold -9.63 ps (TNS -25.3 ps, RSZ-0064)

4. Detailed route, stopped
==========================

The detailed route on 11 threads went as run 24a's did for ten passes and
then stalled beside tile 1's table-load bank. Markers after each pass,
from the router's reports (reports/5_route_drc.rpt-N.rpt), with the
minutes of each pass from its log:

.. code-block:: text

   pass   run 25 markers   minutes (11 threads)   run 24a markers (7 threads)
   0      24,989           20.2                    24,443
   1       7,438           25.8                     6,886
   2       6,420           13.9                     6,514
   3       1,446            9.1                     1,570
   4         844            6.5                       921
   5         632            6.2                       812
   6         490            4.4                       697
   7         384            3.7                       621
   8         315            4.8                       477
   9         218            5.6                       292
   10         80            4.2                       110
   11         54           15.3                        14
   12         46           12.6                        11
   13, 14     37, 37        9.4, 9.9                  10, 10
   15, 16     30, 30       10.2, 8.6                  10, 1
   17         40            6.1                         1
   18         37           about 10                     1

From pass 11 on each pass took about as much CPU time as wall time, so
one worker's region held it and more threads would not have shortened it.
After pass 18, 33 of the 37 markers lay in the west channel, 21 of them in
the 10 um bin at x = 140, y = 40 um, most of them M3 spacing between
signal wires and the supply's M3 via pads at x = 141.8 um. The route was
stopped there (3 hours 7 minutes of detailed route), since with about
10 minutes a pass it could not reach the swap, fix and final stages and
sign-off in the session. Run 25 has no routed database.

The global route held 585,058 um of wire on 50,089 nets, against run
24a's 573,376 um on 47,921. Run 24a's top had 663 um of M5 wire over the
partitions' cores (199 um over tile 1's, 60 um of it within 3 um of the
core's edge), which run 25's abstracts closed; whether that is what
slowed the west channel's last passes, or the route's own variation from
run to run, was not settled. The abstracts now close M1 to M4 over the
core and add each M5 supply shape as drawn (98 straps in the tile, 32 in
the crossbar, every via's M5 inside a strap), which keeps the strap that
run 24a's short lay on closed and gives back the tracks between the
straps (commit 1307258). That abstract has not been routed yet.

5. The fix stage on run 24a's database
======================================

The fix stage was run on run 24a's swapped database and the route's
extraction (kept in a scratch folder), first as a dry run that stops
before the reroute (FIX_DRY_RUN=1, 1 thread, 2 minutes 27 seconds):

.. code-block:: text

   before, func mode: setup WNS 0.3 TNS 0.0  hold WNS -10.0 TNS -666.5 ps  slew violations 4
                      (hold with 16 ps more at the partitions' pins; -0.1 ps without)
   port registers: mean arrival 476.8 ps at SS, 27 early, 0 late
   port registers at FF: mean arrival 299.6 ps, widest 41.5 ps from it
   slew violations at: hold6688/A, g_lane[3].u_ingress/_287_/A2, hold5849/A, g_lane[3].u_ingress/_347_/A2
   after 2 buffers on partition outputs: ... slew violations 0
     u_link/arrive_data[56]$_DFF_P_/CLK 428.4 to 448.2 ps            (27 registers, 1 delay buffer each)
   after hold repair: setup WNS 0.3 TNS 0.0  hold WNS 5.0 TNS 0.0 ps  slew violations 0
   302 new, resized or moved instances, 530 nets touched

The reroute was then run on the same database. A first test on 3 threads
beside run 25's route, held to 15 GB, ran out of memory 7 minutes 24
seconds into the router's first pass (10% done, no marker). On 14 threads
alone the first pass reached 40% in 9 minutes 39 seconds, with 300
markers, and the router stopped on DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tau/advance$_SDFF_PN0_/SE does not have access point
   [ERROR DRT-1231] Pin u_store/tail_body\[137\]$_DFF_P_/SE does not have access point

Neither cell had been touched; both sit beside new buffers. The stage's
retry, which looked for cell names in the error, found none, since the
error that reaches the script carries only its code. With the nets of
every cell within 2 um of a changed one rerouted as well, the router
stopped on the same two pins 30% into its first pass (2,601 markers), so
the pins are blocked by the placement and not by wires. The stage then
also gave new and resized cells a site of padding on either side while
they were legalized (largest move 10.6 um), and the router stopped on the
same two pins 40% into its first pass (2,783 markers), 10 minutes in.
Why those two pins lose their access points when the router starts from
a routed database, and not in the full route, was not found. Until the
stage's reroute finishes, the top's final stage starts from the swap
stage by default, and ``FINAL_FROM_evf_top=5_3_fix`` asks for the fix
stage.

6. Flat timing against the top's view of the partitions
=======================================================

On run 24a's slice, flat timing (scripts/flat_timing.sh) read hold
-8.3 ps at FF from the evaluator data ports into the tiles' input FIFOs,
where sign-off's top, timed against the partitions' Liberty models, read
+7.1 ps on the same path. One factor at a time, in copies of the flat
session (func mode, FF, ``ev0_in_data[60]`` to
``u_tile0/u_lane0/u_fifo/entry_data[168]``):

.. code-block:: text

   session                                                        slack (ps)
   flat, as the check runs it                                     -8.26
   1. sign-off's port reference pin forced in the SDC             -4.38
   2. and no derate inside u_tile0                                +6.54
   3. and ideal transition at the tile's first two cells          +6.87
   the top against the tile's fast model (sign-off)               +7.09

* The tile's fast model holds a hold check of 135.22 ps at that pin:
  its clock insertion (172.35 ps) and the flop's hold (4.36 ps) less the
  data delay to the flop (41.49 ps), with no derate. write_timing_model
  leaves the SDC's derates out: a model written with every derate at 1.0
  is the same file. With the tile's 5% derates the check would be
  180.97 + 4.36 - 39.42 = 145.91 ps, 10.7 ps more.
* Both sessions take the port reference from at_mean_arrival, but the top
  sees only its own registers (the partitions are cells), and flat timing
  sees every register of the slice (mean 295.69 ps at FF); the chosen
  pins differ by 3.9 ps.
* The two sessions' parasitics are the same (the flow's SPEF and
  sign-off's extraction have the same D_NET sections), and so are the
  clocks at the reference, the input slews and the top's derates.

Sign-off judges the top against the partitions' models as they are
given, and its figure stands for its check; flat timing is the
project's own check across both levels and is not met on these paths.
The fix stage therefore repairs paths into a partition to 16 ps more
hold than the top's SDC asks (10.7 + 3.9 ps, and 1.4 ps for the rest of
the difference), with a clock uncertainty on each partition's clock pin
in its own session only.

In shift mode, flat timing read -18.2 ps at FF where func mode read
-8.3 ps. The kit's sequential views give the clock gate's CLK to GCLK arc
a ``when`` condition, so with scan_en held at 1 no gated register has a
clock, and the top's SDC took its port reference from the ungated
registers alone (``tile_time_now[19]``, 266.7 ps at FF, against 276.7 ps
in func mode). Sign-off reads its own copies of those views without the
condition. Flat timing now reads those copies from sign-off's output
folder (commit 2a1547b, merged as c255533), and fails when the folder is
missing; on run 24a's outputs shift mode then reads -8.3 ps at FF and
+1.0 ps at SS, as func mode does.

7. The tree's spread on extracted wires
=======================================

The top's tree spreads from 69.3 ps on the tree stage's estimate to
122.0 ps at SS on run 24a's extracted wires. Each of the 7,322 top sinks
was timed in both (this run's tree-stage database, whose placement and
tree are run 24a's but for the port groups' delay buffers, and run 24a's
swap-stage database with the route's extraction; scripts run by hand,
not committed), and its offset from the mean was compared:

.. code-block:: text

   sinks                  count   offset from the mean, estimated   extracted
   behind a clock gate    3,916   +9.1 ps                            +30.3 ps
   on the ungated tree    3,406   -10.5 ps                           -34.8 ps

   groups that moved most (offset change, extracted less estimated)
   ungated leaves north of the crossbar, x 143 to 177, y 111 to 132 um     -41 to -52 ps
   g_spill[1].u_spill/u_out_gate (151, 44)                                 +40.3 ps
   g_lane[4].u_ingress/u_out_gate (244, 93)                                +35.9 ps
   g_lane[3].u_ingress/u_skid_gate, g_lane[5].u_ingress gates              +34.5 to +35.2 ps

   extracted arrivals at SS, sinks per 10 ps bin from 410 ps
   80  1055  654  687  384  378  155  354  560  1479  930  459  170

The extracted arrivals fall in two groups, about 420 to 440 ps (the
ungated store and the leaves north of the crossbar) and 490 to 520 ps
(the gated stations), with the mean of 476.8 ps between them. The
estimate balances the two groups to within 20 ps of each other, and the
extraction takes them 45 ps further apart, so the clock gates' branches
are slower and the ungated tree faster than the estimate that the tree
stage balances on. Which part of each branch carries the change (the
gates' output wires, the layers that the router gave the ungated trunk)
was not read. The balance window of the tree stage is therefore wide
enough on the estimate and not on the routed wires; the port registers'
delay buffers of the fix stage cover sign-off's port skew, and the flat
skew (122.0 ps against 100 ps) stays open.
