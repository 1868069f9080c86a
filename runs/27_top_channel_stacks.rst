====================================================================
Run 35: the top's route with the west channel's supply stacks thinned
====================================================================

Run 32b (runs/26_top_cugr.rst) left the top's detailed route at 26
markers after 17 passes, all in one 10 um bin of the channel between
tile 1 and the crossbar. This run reads that route's marker reports
(kept per pass, ``reports/5_route_drc.rpt-N.rpt``), takes the supply via
stacks of one strap pair out of the markers' stretch of the channel,
bounds the detailed route at 20 passes and routes the top again.
Machine of runs 30 to 34 (15 cores, 47 GB), partitions of runs 30a and
30b, RTL of commit 44f56e5.

1. Placement and tree repeated
==============================

``make place-evf_top THREADS=14`` gave run 32a's placement bit for bit
(SHA-1 efd44837), and ``make cts-evf_top THREADS=12`` gave a tree whose
stage figures equal run 32a's to the digit (0 corrections held, widest
19.5 ps; 177 group delay buffers; setup -36.0 ps at SS, hold +6.0 ps at
FF, skew 81.6 ps), though its database's SHA-1 (5888bb7d) is not run
32a's (e2476533), so run 32b's kept global routes could not be resumed.

The route stage of commit b5d8a62 with the detailed route bounded at 20
passes (run 35a) then repeated run 32b's global route and repair figure
for figure (CUGR's summary 545, 984 on the routing grid; setup -96.2 ps
and hold -42.7 ps before the repair, -68.5 ps and +5.9 ps after it, 13
slew violations). It was stopped as its detailed route began, to take
the change below.

2. Where run 32b's markers lay
==============================

A count of run 32b's marker reports (a scratch Python script over
``5_route_drc.rpt-N.rpt``; N counts passes from 0):

.. code-block:: text

   after pass   markers   in x 139 to 151 um, by y (um)             on a VDD or VSS shape
   5            492       36-46: 436, 46-58: 39                      24 on M3 at x 141.8-142.0, 21 on M3/M4 at x 147.1-147.4
   11           184       36-46: 182                                 10 on M3 at x 141.8-142.0, 8 at x 147.1-147.4
   17           26        42-48: 26                                  6 on M3 at x 141.8-142.0, 3 at x 147.2-147.4

The markers on supply shapes are metal spacing and shorts to the M3
pads of the M2 to M5 via stacks under the channel's two M5 strap pairs,
at x 141.8 um (2.3 um from tile 1's edge) and 147.2 um. Each pair has a
stack on every rail, one every 0.27 um, so each pair is a wall of M3
and M4 pads across the channel's wiring. The late markers are otherwise
metal spacing on M3 and end-of-line keep-out on M5 between signal nets
in the same stretch.

3. The change
=============

The route stage now takes out, before its global route, the stacks of
the pair at x 141.8 um between y 33 and 51 um (66 stacks, 198 vias,
V2 to V4). Each rail in that stretch is still fed by the stack of the
pair at x 147.2 um, at most 7.7 um from its far end at tile 1's edge,
and the M5 straps stay whole. The stage fails unless it finds one via
per rail and cut layer (33 on VDD and 33 on VSS, each on V2, V3 and
V4).

4. Run 35b: global route and repair
===================================

``make route-evf_top THREADS=14`` with the change::

    route: supply vias taken out of the west channel's stacks at x 141.5 to 142.2 um, y 33.0 to 51.0 um: {VDD M4} 33 {VDD M3} 33 {VDD M2} 33 {VSS M4} 33 {VSS M3} 33 {VSS M2} 33
    route: overflow 579 in the router's summary, 1061 on the routing grid
    route: on global routes, setup WNS -139.4 TNS -18879.4  hold WNS -45.7 TNS -782.8 ps
    route: hold with 16 ps more at the partitions' clock pins: WNS -9.9 TNS -301.3 ps
    route: 134 pins within 20% of the slew limit on global routes, 10 nets to or from partitions buffered
    route: after the repair, setup WNS -5.8 TNS -17.6  hold WNS 4.0 TNS 0.0 ps, 17 slew violations
    route: the detailed route starts with 1061 overflow on the routing grid

CUGR's overflow rose from 984 to 1,061 on the grid and its first routes
read worse (setup -139.4 ps against -96.2 ps, at the store's
``queue_body`` registers), but after the stage's repair setup is -5.8 ps
(run 35a: -68.5 ps on the detoured scan-out net) and hold +4.0 ps. The
detailed route started on that database at 17:53 on 14 threads.

5. Run 35b: detailed route
==========================

The detailed route's markers by pass (the router's own count after each
of its 20 passes)::

    17,022  3,321  2,549  276  53  11  10  10  1  1  1  1  1  1  1  1  1  1  1  1

against run 32b's 17,706, 4,092, 3,006, 771, 492 and 26 after 17 passes.
The fifth pass's 53 markers lay 44 in the bin x 140 to 150 um, y 40 to
50 um, 21 of them on supply shapes (13 on the stacks of the pair at x
147.2 um, which now feed the thinned stretch alone). From the ninth pass
one marker was left: metal spacing on M7 between ``spill_data[108]`` and
VDD at (136.36, 54.89) um, over tile 1, beside a stack of the top's M9
strap down to the tile's M6 pins. The stage took 4,783 s (1 hour 20
minutes; its detailed route about 1 hour 12 minutes) and 26.3 GB on 14
threads, against run 32b's 2 hours 40 minutes to its 17th pass.

The stage's extracted timing (``reports/5_route_timing.txt``)::

    func   slow  extracted  setup WNS    -45.7 TNS     -322.5   hold WNS      4.7 TNS        0.0 ps
    func   slow  extracted  clock sinks 7357  mean 450.2  min 412.1  max 537.2  skew 125.1 ps
    func   fast  extracted  setup WNS    170.7 TNS        0.0   hold WNS     -9.7 TNS     -115.1 ps
    func   fast  extracted  clock sinks 7357  mean 273.5  min 247.0  max 345.7  skew 98.7 ps
    shift  slow  extracted  setup WNS   3642.6 TNS        0.0   hold WNS     -7.1 TNS      -91.3 ps
    shift  fast  extracted  setup WNS   4404.1 TNS        0.0   hold WNS     -9.8 TNS    -1155.7 ps

Setup misses at SS on the store's paths into SRAM bank 1's write data
(``body_from_b[3]`` to ``wd_in[46]``, -45.7 ps, through a hold buffer
of the route stage's repair and five repeaters), hold at FF on evaluator
inputs into tiles 2 and 3 and on scan links (-9.8 ps at most).

6. Run 35c: the top's ECO stage
===============================

The ECO stage (``make -f flow/flow.mk LEVEL=evf_top THREADS=14 eco``)
was started three times on run 35b's routed database before it ran:

- with ``repair_timing -setup`` (sizing only) after CUGR's incremental
  route was opened, and then with the incremental route opened ahead of
  the parasitics, it stopped on RSZ-0074 ("Failed to build tree from
  global routes for pin u_store/_28246_/Y and net u_store/_12761_ ...
  found route to 1 pins, expected 7"); with FastRoute's incremental route
  in place of CUGR's it stopped the same way, so the setup repair was
  taken out and setup is left to the swap stage (commit 52658bd)
- the stage's own figures, in the session that reads the route's
  extraction::

      eco: before, setup WNS -45.7 TNS -324.6  hold WNS -9.7 TNS -57.5 ps
      eco: 1 markers from the route
      eco: 0 supply stacks taken out, 1 signal nets to route again
      eco: shift mode, setup WNS 5424.1 TNS 0.0  hold WNS -25.7 TNS -6680.6 ps
      eco: functional mode, setup WNS -29.3 TNS -160.8  hold WNS -9.7 TNS -53.0 ps
      eco: after hold repair, setup WNS -29.3 TNS -160.8  hold WNS 5.0 TNS 0.0 ps
      eco: 983 new, resized or moved instances, 1544 nets touched

  Shift mode, read with the paths into the partitions held to 16 ps
  more, took 931 hold buffers (401 endpoints), functional mode 52 more.
- its incremental detailed route of the 1,545 nets, every other wire
  kept, counted 587 markers after its first pass (about 26 minutes on 14
  threads) and 456 after its second, and then stopped on DRT-1231 ("Pin
  g_lane\[4\].u_ingress/out_data\[13\]$_DFF_P_/D does not have access
  point"), a pin whose net the ECO had not touched. The stage read the
  pin from its log, where the message had not yet been written, and
  failed; it now reads the stage's standard output as well.

The third start took the same repair, met the same DRT-1231 after the
same two passes, took that pin's net (``g_lane\[4\].u_ingress/_208_``)
off too and routed again: 1,045 markers after the first pass of that
second route and 912 after its second.
Its third pass then named two more pins without an access point
(``g_lane\[7\].u_ingress/out_data\[27\]$_DFF_P_/D`` and
``u_store/stage_kept\[91\]$_DFFE_PP_/SE``), of which the stage took only
the last one's net off before routing a third time; it now takes off the
net of every pin named so far. The third route was stopped at 21:56, an
hour and 43 minutes into the stage, to leave the session's remaining
time to the records: at two passes and about 35 minutes a route, with
markers falling from 1,045 to 912 in the second, the incremental route
of 1,545 nets does not converge in the time that a full detailed route
takes (run 35b: 1 hour 12 minutes to one marker).

7. Where this leaves the top
============================

- The route stage (run 35b) is one marker from clean, with setup
  -45.7 ps at SS and hold -9.8 ps at FF on its extraction.
- An ECO that keeps every untouched wire runs into DRT-1231 on pins that
  it did not touch, as the fix stage found in runs 24a and 26, and
  converges slowly when it touches 1,545 nets.
- Next: either an ECO with far fewer touched nets (the one marker's net,
  and hold left to the swap stage's slower flavours or taken with fewer
  buffers; 931 of the 983 came from shift mode read with the partitions'
  16 ps more), or the ECO's reroute of every signal net from its guides,
  which the route stage's own detailed route shows to take about 1 hour
  12 minutes; then the swap and final stages, sign-off, flat timing and
  the own checks.

8. Run 35d: an incremental route of the marker's net alone
==========================================================

A scratch copy of the ECO stage without its hold repair (outside the
flow; output ``5_1_eco_try``) took run 35b's one marker's net
(``spill_data[108]``) off and routed it again with every other wire
kept, on 14 threads. Its first pass counted 456 markers and its second
455 (about 35 minutes in all), and it was stopped at the session's end.
A count of the second pass's report (a scratch Python script):

.. code-block:: text

   markers   type and layer          on a VDD or VSS shape   where (20 um bins with the most)
   307       metal spacing, M2       404 of the 455          x 120-140 y 80-100: 60, x 140-160 y 0-20: 47,
   145       metal spacing, M1                                x 200-220 y 0-20: 30, x 100-120 y 80-100: 29,
   2         short, M7                                        x 180-200 y 0-20: 29, x 240-260 y 80-100: 22
   1         metal spacing, M3

So the markers of the incremental routes (runs 35c and 35d) are mostly
M1 and M2 spacing to the supply rails, spread along the south region and
the channel between the tiles, and not where the ECO changed anything:
the detailed router, started on a routed database with its wires kept,
reads the route stage's own clean wiring against the rails as markers.
Why is not yet known; an ECO that routes every signal net again from its
guides avoids the question.
