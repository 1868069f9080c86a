==============================================================
Run 36: a new machine's rebuild and the top's full-reroute ECO
==============================================================

Run 35 left the top's route one marker from clean, with setup -45.7 ps
at SS and hold -9.8 ps at FF on its extracted wires, and two ECO
attempts that kept the untouched wires and did not converge (runs 35c
and 35d, runs/27_top_channel_stacks.rst). The top's ECO stage now
repairs hold on the extracted wires, then takes every signal net's wire
off and routes the whole top again from the guides (commit 1c48299).
This run rebuilds the slice from an empty build folder on a new machine
of the same kind (15 cores, 47 GB) and takes the top through that stage.
RTL of commit 44f56e5.

1. Partitions (runs 36a and 36b)
================================

``make signoff-evf_tile THREADS=4`` and ``make signoff-evf_xbar
THREADS=7``, side by side, then ``make views-*``. Stage wall times in
seconds:

.. code-block:: text

   stage            tile (4 threads)        crossbar (7 threads)
   synthesis        21                      25
   floorplan, grid  12                      10
   placement        31                      41
   clock tree       82                      135
   route            3,340                   3,881
   ECO round        none                    3,128
   swap stage       48                      53
   final stage      60                      71

The crossbar was started on 7 threads, stopped a few minutes into its route
stage, started again on 11 and stopped again within a minute, and then
routed on 7 from the kept tree database, so every stage of it ran on 7
threads as in run 30b. The tile's sign-off (``signoff run -j 4``) passed:
SIGNOFF PASS, 29 passed, not applicable frozen, antenna, rebuilt,
levels, faults; setup +35.7 ps at SS, hold +4.9 ps at FF, cell area
2,696.02 um2, 15,089 cells after synthesis, IR 0.60%, power 52.1 mW,
the figures of run 30a. The tile to both views took 79 minutes 44
seconds.

2. A detailed route started again on a clean routed database (run 36c)
======================================================================

Runs 35c and 35d found that the detailed router, started on the top's
routed database with its wires kept, reads hundreds of markers against
the supply rails where the route stage's own route had ended with one.
The same was tried on the tile's route-stage database
(``build/evf_tile/5_route.odb``, whose route ended at 0 markers), by a
scratch script outside the flow (the flow's ``detailed_layers``, then
``detailed_route -droute_end_iter 2`` on 4 threads), once with nothing
changed and once with one signal net's wire taken off
(``u_lane0/u_expander/_0116_``). Both read the same:

.. code-block:: text

   pass   markers
   0      397   (0 at 10 and 20% of the pass, then rising)
   1      397
   2      stopped: DRT-1231, u_lane0/u_expander/u_egress/out_data[28]$_DFF_P_/D
          has no access point

   397 markers after pass 0, by type, layer and whether VDD or VSS is one of the sources:
   211  metal spacing  M2  supply
   109  metal spacing  M1  supply
    58  metal spacing  M2  signal
    17  metal spacing  M1  signal
     2  metal spacing  M3  supply

The tile passes sign-off's DRC on that wiring (run 36a), so the router,
started again on a routed database of this flow, reads wiring that it
wrote itself as markers, mostly M1 and M2 spacing to the rails, does not
clear them in its next pass, and loses a pin's access point on a net that
nothing touched. It does so with no net changed at all, so runs 35c and
35d saw this and not an effect of their ECOs. The cause inside the
router is not known. An ECO that keeps wires is therefore not used; the
partitions' ECO stage and now the top's take every signal net's wire off
and route again from the guides, which the crossbar's ECO round of this
run did to 0 markers.

3. The top's placement and tree
===============================

``make place-evf_top THREADS=14`` gave run 32a's placement bit for bit
again (SHA-1 efd44837), on the views of runs 36a and 36b, and ``make
cts-evf_top THREADS=12`` a tree with run 32a's figures to the digit (0
corrections held, 177 group delay buffers, setup -36.0 ps at SS, hold
+6.0 ps at FF, skew 81.6 ps on the estimate), whose database's SHA-1
(6036c941) is neither run 32a's nor run 35's. Placement took 173 s and
the tree 719 s.

4. The top's route stage (run 36d)
==================================

``make route-evf_top THREADS=14`` (route stage of commit 6ad8f21, as in
run 35b) repeated run 35b figure for figure: CUGR's overflow 579 in its
summary and 1,061 on the routing grid; setup -139.4 ps and hold
-45.7 ps on the first global routes, -5.8 ps and +4.0 ps after the
stage's repair, 10 nets to or from partitions buffered for slew, 17 slew
violations; the detailed route's markers by pass::

    17,022  3,321  2,549  276  53  11  10  10  1  1  1  1  1  1  1  1  1  1  1  1

and the same extracted timing (``reports/5_route_timing.txt``)::

    func   slow  extracted  setup WNS    -45.7 TNS     -322.5   hold WNS      4.7 TNS        0.0 ps
    func   slow  extracted  clock sinks 7357  mean 450.2  min 412.1  max 537.2  skew 125.1 ps
    func   fast  extracted  setup WNS    170.7 TNS        0.0   hold WNS     -9.7 TNS     -115.1 ps
    func   fast  extracted  clock sinks 7357  mean 273.5  min 247.0  max 345.7  skew 98.7 ps
    shift  slow  extracted  setup WNS   3642.6 TNS        0.0   hold WNS     -7.1 TNS      -91.3 ps
    shift  fast  extracted  setup WNS   4404.1 TNS        0.0   hold WNS     -9.8 TNS    -1155.7 ps

The stage took 5,344 s and 25.4 GB on 14 threads.

5. The top's ECO stage with its full reroute (run 36e)
======================================================

``make -f flow/flow.mk LEVEL=evf_top THREADS=14 eco`` (commit 1c48299)
on run 36d's routed database::

    eco: before, setup WNS -45.7 TNS -324.6  hold WNS -9.7 TNS -57.5 ps
    eco: 1 markers from the route
    eco: 0 supply stacks taken out, 1 signal nets to route again
    eco: shift mode, setup WNS 5424.1 TNS 0.0  hold WNS -25.7 TNS -6680.6 ps
    eco: functional mode, setup WNS -29.3 TNS -160.8  hold WNS -9.7 TNS -53.0 ps
    eco: after hold repair, setup WNS -29.3 TNS -160.8  hold WNS 5.0 TNS 0.0 ps
    eco: 983 new, resized or moved instances, 1544 nets touched
    eco: 48381 signal nets lose their wires and are routed again from their guides

Shift mode is read here with the partitions' clock pins at 16 ps more
hold uncertainty, as the route stage repairs, hence its -25.7 ps.
Functional mode, read after the shift-mode repair, reads setup -29.3 ps
where the stage read -45.7 ps on the extracted wires before it; the
nets that the repair split take the placement estimate, and which change
moved the worst path was not traced.

The detailed route from the guides began at about 10:48 on 14 threads.
Its markers by pass, against run 36d's route of the same guides less the
ECO's 983 cells and 1,544 touched nets::

    ECO (run 36e)   16,919  3,267  2,609  235  90  51  51  7  7  4  4  3  1  1  1  1  1  1  1  1
    route (36d)     17,022  3,321  2,549  276  53  11  10  10  1  1  1  1  1  1  1  1  1  1  1  1

After the sixth pass 49 of the 51 markers lay in the 10 um bin x 140 to
150 um, y 40 to 50 um of the west channel (scripts/marker_regions.py).
The one marker left after the 20th pass is the route stage's own: metal
spacing on M7 between ``spill_data[108]`` and VDD at (136.36, 54.89) um,
over tile 1, in both full routes of these guides. The route ended at
about 12:21, and the stage then fails by design on a marker left; the
session ended before its failed database was studied.

6. Where this leaves the top
============================

- The route stage on the mended RTL repeats from an empty build folder
  (runs 35b and 36d, figure for figure) and ends one marker from clean.
- A detailed route restarted on a routed database reads its own wiring
  as markers (run 36c), so the top's ECO routes every signal net again;
  with the ECO's 983 hold buffers it converged to the same single M7
  marker as the route stage, in the same 20 passes.
- Next: clear that one spot (spill_data[108] on M7 beside the VDD stack
  of the top's M9 strap down to tile 1's pins at x 136.36 um, y 54.9 um),
  for instance by a routing blockage on M7 beside that stack before the
  route, then the ECO, swap and final stages, sign-off, flat timing and
  the own checks.
