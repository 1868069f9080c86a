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
