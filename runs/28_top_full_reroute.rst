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

