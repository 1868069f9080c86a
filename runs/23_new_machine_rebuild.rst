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

3. The top (run 29c)
====================

``make cts-evf_top THREADS=8`` (beside the crossbar's sign-off), then
``make final-evf_top THREADS=13``. The tree stage repeats run 28's
figure for figure: 2 root and 167 group delay buffers, registers on the
global-route correction 448.7 to 523.6 ps (75.0 ps), estimate 435.6 to
536.0 ps, register mean 479.9 ps. Synthesis took 69 s, the floorplan
56 s, the grid 5 s, placement 275 s and the clock tree about 20 minutes.
The route stage was under way when this record was written.
