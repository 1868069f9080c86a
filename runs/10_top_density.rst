=================================================
Run 10: the top at placement density 0.80, to CTS
=================================================

Runs 6 and 9 showed that at the partitions' placement density of 0.62 the
store does not fit into the top's north region. Between 2,600 and 4,300 of
its cells spread into the channels beside the tiles, and whichever free-map
quarter landed there set the worst path. The top's own cells fill about 37%
of the area left around the partitions, so the spread came from the density
target, not from a lack of room.

The top now places at a target density of 0.80, while the partitions keep
0.62, and gets the partitions' full setup repair (four passes with TNS
repair, then two more after legalization) in place of the two bounded
passes that the store's earlier long paths had needed. The run used commit
2e28abb's RTL, the top's clock-tree script of run 8, and partition views
written from the tile's run-5a layout and the crossbar's clock-tree
database.

Placement and global route
--------------------------

.. code-block:: text

   worst slack max -2.27
   tns max -3.28
   u_store/old_bank[0]/D        -2.27
   u_store/far_count[78]/D      -0.81
   u_store/head_select[20]/D    -0.20

A trial global route of this placement, before the clock tree, ended with
no overflow in about five minutes with 0.25 of every layer kept back. With
the route stage's earlier settings (0.50 on M2, 0.40 on M3) the global route
of run 8's placement had not converged in an hour. The top's route script
now uses 0.25 on every layer, and on this run's clock-tree database its
global route ended with no overflow in about ten minutes.

The following table compares the placements.

===========================  ==========  ==========
Top placement, SS            Run 6c      Run 10
===========================  ==========  ==========
Density target               0.62        0.80
WNS (ps)                     -14.9       -2.3
TNS (ps)                     -51         -3.3
Failing endpoints            10          3
Placed area (um2)            61,047      61,017
Stage time (s)               442         210
===========================  ==========  ==========

Clock tree
----------

The tree was built by the top's own script (run 8). Its report at SS on
estimated wires reads:

.. code-block:: text

   sinks at SS (ps)                      count     mean      min      max     skew
   top flops                              7337    478.0    454.9    503.9     49.0
   u_store/u_bank0/u_macro/clk               1    495.2
   u_store/u_bank1/u_macro/clk               1    495.3

   partition clock pins (ps)               pin   inside flat mean flat min flat max
   u_xbar/clk                            189.0    297.2    486.2    475.3    497.5
   u_tile0/clk                           203.9    279.7    483.6    470.0    512.9

   flat window                           454.9    512.9   skew 58.0 ps

Every flop and SRAM clock pin lands between 454.9 and 512.9 ps, a flat
skew of 58.0 ps against 100, and the top's own flops span 49.0 ps against
80. The partitions' insertion is taken from their own reports, and the
crossbar's is its clock-tree estimate.

After the tree, port buffers, repair and hold repair, the stage reports:

.. code-block:: text

   func   slow  estimated  setup WNS      3.3 TNS        0.0   hold WNS     13.4 TNS        0.0 ps
   func   fast  estimated  setup WNS    190.6 TNS        0.0   hold WNS      5.1 TNS        0.0 ps
   shift  slow  estimated  setup WNS   4152.2 TNS        0.0   hold WNS     13.1 TNS        0.0 ps
   shift  fast  estimated  setup WNS   4911.2 TNS        0.0   hold WNS      2.2 TNS        0.0 ps

Hold buffers take 179.0 um2, 2.81% of the top's 6,371.5 um2 of logic cells
(43,914 cells), and 1.3% of the cells are SLVT. The worst setup paths are
the store's least-time fold (+3.3 ps) and the walk's tail copy (+4.6 ps).

Not run
-------

The stage's own timing report stopped on the clock line at the top,
because the shared latency procedure found no clk arrival at the pclk
flops. The figures above come from its four summary files, which were
written first. The procedure now leaves those flops out, and a rerun of the
report on this database gives the same summary with its clock line (7,339
sinks, mean 478.0 ps, skew 49.0 ps). After the clean global route, the route stage's
repair_design on global-route parasitics had not finished its first
iteration over 46,851 nets after 35 minutes and was stopped, so the top has
no detailed route, GDS, extracted timing or sign-off run. Why the repair
stalls there was not studied. The partition views were not yet
written from the partitions' final layouts.
