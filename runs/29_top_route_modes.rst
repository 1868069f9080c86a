==================================================================
Run 37: the top's route with hold repaired by mode and M7 halos
==================================================================

Runs 35b, 36d and 36e ended the top's detailed route one marker from
clean, M7 spacing between ``spill_data[108]`` and the VDD stack from
tile 1's lone M9 strap down to its M6 pin at (136.10, 55.02) um, and the
ECO stage then spent a second detailed route of every signal net on 983
hold buffers (runs/28_top_full_reroute.rst). This run rebuilds the slice
from an empty build folder on the same machine (15 cores, 47 GB) and
routes the top with a stage that puts an M7 halo round each supply stack
over the partitions and repairs hold in each mode with the extraction's
loss as margin (commit eb26b43). RTL of commit 44f56e5.

1. Partitions (runs 37a and 37b)
================================

``make final-evf_tile THREADS=4`` and ``make final-evf_xbar THREADS=7``
side by side, then ``make views-*`` and ``make signoff-*`` (tile on 4
threads, crossbar on 3 beside the top's placement and route). Both repeat
runs 36a and 36b figure for figure:

.. code-block:: text

   level     route     ECO round  sign-off                 setup (SS)  hold (FF)  cell area
   tile      3,588 s   none       SIGNOFF PASS, 29 passed  +35.7 ps    +4.9 ps    2,696 um2
   crossbar  4,407 s   3,892 s    SIGNOFF PASS, 28 passed  +0.9 ps     +5.1 ps    3,980.7 um2

The crossbar's ECO round added 230 hold buffers in shift mode and routed
again to 0 markers. The crossbar's views were written at 13:44, 2 hours
28 minutes after the start; its sign-off took 33 minutes on 3 threads.

2. The top's placement and tree (run 37c)
=========================================

``make place-evf_top THREADS=14`` (184 s) and ``make cts-evf_top
THREADS=12`` (822 s). The placement's SHA-1 (b161a8c3) is not run 36's
(efd44837); the tree's stage figures equal runs 32a and 36 to the digit
(setup -36.0 ps at SS, hold +6.0 ps at FF, skew 81.6 ps on the estimate,
177 group delay buffers).

A scratch top built on the partitions' placed views (outside the flow's
build folder, to try the stage's new code before the partitions were
routed) stopped in its tree stage on RSZ-3009 at ``u_tile2/ev0_out_data[52]``
with hold at -333 ps; placed views carry no clock insertion, so no top
was tried that way again.

3. The top's route stage (run 37d)
==================================

``make route-evf_top THREADS=12``, route stage of commit eb26b43, 6,560 s
(1 hour 49 minutes, 24.9 GB). The M7 halos (1,288, 0.05 um round each
landing) changed the global route: CUGR's summary read 535 and the grid
964 overflow (run 36d: 579 and 1,061), with setup -68.0 ps and hold
-24.8 ps on the first global routes (-139.4 ps and -45.7 ps).

.. code-block:: text

   step on the global routes                    setup WNS   hold WNS   buffers
   setup repair, 20 ps margin, 4 passes         +3.1 ps                165, 400 resized
   shift mode, +16 ps at the partitions' clocks +5490 ps    -15.4 ps   2,797 hold
   functional mode, the same                    -86.8 ps    -24.8 ps   3,176 hold
   after isolation and 8 slew buffers           -91.9 ps    +17.2 ps   30 slew violations

The detailed route took 18 passes and 1 hour 24 minutes:

.. code-block:: text

   18,659  4,286  3,206  213  31  17  17  2  1  1  1  1  1  1  1  1  1  1

Its last marker is the old spot one track over: metal spacing on M7
between ``spill_data[108]`` and the halo at (136.408 to 136.448, 54.826 to
55.214) um. The net runs from tile 1's pin ``sp_data[44]`` (139.34,
58.67) um to the spill station at (142.8, 32.8) um, and its global route
goes down M7 in the cell column x 136.23 to 136.80 um, which the strap's
landings (x 135.84 to 136.36 um, one every 8.64 um) share. The wire sits
0.05 um from the landing, against 0.072 um.

Extracted timing (``reports/5_route_timing.txt``)::

    func   slow  extracted  setup WNS   -128.5 TNS   -10994.9   hold WNS     23.9 TNS        0.0 ps
    func   slow  extracted  clock sinks 7357  mean 449.9  min 393.4  max 513.2  skew 119.7 ps
    func   fast  extracted  setup WNS    176.3 TNS        0.0   hold WNS      6.6 TNS        0.0 ps
    func   fast  extracted  clock sinks 7357  mean 273.0  min 239.1  max 319.6  skew 80.5 ps
    shift  slow  extracted  setup WNS   3644.2 TNS        0.0   hold WNS     11.2 TNS        0.0 ps
    shift  fast  extracted  setup WNS   4405.6 TNS        0.0   hold WNS      5.7 TNS        0.0 ps

Hold now meets at FF in both modes on the extraction (run 36d: -9.7 and
-9.8 ps). Setup does not: the shift-mode repair took its setup guard in
shift mode, where clk runs at 10 ns, so its 2,797 buffers went on paths
that functional mode times at 889 ps. The worst paths on the global
routes ran from the store SRAMs' read data to the other bank's write data
(``body_from_b[5]`` to ``u_bank1/u_macro/wd_in[13]``, -91.9 ps) and from
``held_valid`` to ``far_count`` and ``rj_data`` (-49.7 ps).

4. The ECO stage's reading (run 37e, stopped)
=============================================

The ECO stage (commit eb26b43) read run 37d's database::

    eco: before, setup WNS -128.5 TNS -10992.0  hold WNS 6.6 TNS 0.0 ps
    eco: 1 markers from the route
    eco: 0 supply stacks taken out, 1 signal nets to route again
    eco: shift mode, setup WNS 5441.0 TNS 0.0  hold WNS -9.6 TNS -1042.2 ps
    eco: functional mode, setup WNS -103.5 TNS -9519.8  hold WNS -5.1 TNS -18.5 ps
    eco: after hold repair, setup WNS -103.5 TNS -9519.8  hold WNS 5.0 TNS 0.0 ps
    eco: 447 new, resized or moved instances, 894 nets touched
    eco: 54105 signal nets lose their wires and are routed again from their guides

With the partitions' 16 ps, shift mode still found 370 endpoints below
the 5 ps margin (418 buffers), led by evaluator inputs into tile 0
(``u_tile0/ev1_in_data[39]``), and functional mode 29 (``u_tile0/tl_data``).
The stage was stopped as its reroute began: a second detailed route of
every signal net takes about 1 hour 35 minutes, and the session's time
did not allow it with the setup miss above. The stage's pass-through for a
clean route with nothing to repair was therefore not exercised.

5. Changes for the next run (commits a5d5781 and 5979cdc)
=========================================================

- Shift-mode hold repair: the setup guard is the functional guard (10 ps)
  plus the difference of the two clk periods, so that a shift-mode hold
  buffer keeps 10 ps of functional setup on the global routes.
- M7 over the partitions: the landings under each strap over a partition
  get one obstruction from the lowest to the highest, 0.05 um wider on
  every side (72 on the placed views), so that the global route sees that
  cell column taken, and the obstructions are taken out after the
  detailed route.

Run 37f: the route stage of commit a5d5781 on run 37c's tree, on 14
threads, judged at the global route and stopped as its detailed route
began:

.. code-block:: text

   step on the global routes                    setup WNS   hold WNS   buffers
   first global route (72 M7 blockages)         -139.7 ps   -10.0 ps   overflow 557 / 1,001
   setup repair, scan enable free               -63.1 ps               131, 356 resized
   shift mode, guard 10 ps + 9,111 ps           +5439 ps    -15.6 ps   1,993 hold
   functional mode                              -48.8 ps    -11.9 ps   3,847 hold
   after isolation and 17 slew buffers          -48.8 ps    +16.3 ps   17 slew violations

The store's SRAM write data no longer led the setup paths. The setup
repair's four passes stopped at ``u_tile0/scan_in[1]`` (-63.1 ps), a scan
link into tile 0 whose setup check the tile's functional Liberty view
times at 889 ps, and the hold buffers then took the store's ``held_valid``
fanout (``far_count``, ``rj_data``) to -48.8 ps. The shift-mode repair
left 15.6 ps of hold at ``u_link/safe_capture[9]`` (RSZ-0064) where a
buffer would have cost functional setup. Commit 5979cdc repairs setup in
functional mode with the scan enable held low, before the hold repair
and once more after it without removing buffers. Its message gives the
free scan enable as the cause of the scan link's miss; run 37g shows
otherwise (below), and commit 29c434f takes that reason out of the
stage's comment.

Run 37g: the route stage of commit 5979cdc on run 37c's tree, on 14
threads, up to the start of its detailed route, which the end of the
session stopped:

.. code-block:: text

   step on the global routes                    setup WNS   hold WNS   buffers
   first global route (72 M7 blockages)         -139.7 ps   -10.0 ps   overflow 557 / 1,001
   setup repair, functional mode                -62.4 ps               131, 356 resized
   shift mode, guard 10 ps + 9,111 ps           +5439 ps    -15.6 ps   1,993 hold
   functional mode                              -48.8 ps    -11.9 ps   3,847 hold
   setup repair after the hold repair           -18.9 ps    +14.7 ps   116, 5 resized
   after isolation and 17 slew buffers          +8.4 ps     +14.8 ps   16 slew violations

The first setup repair read the same -62.4 ps at ``u_tile0/scan_in[1]``
with the scan enable held low as run 37f did with it free. The repair
after the hold buffers brought the ``held_valid`` fanout back, and the
slew buffer on the scan link's net (one of the 17 nets to or from the
partitions) left setup at +8.4 ps on the global routes with hold at
+14.8 ps, against -5.8 ps and +4.0 ps in run 36d. Its global routes are
kept (``5_route_global.odb``), but the comment change of the next commit
changes the stage's input stamp, so a later ``ROUTE_RESUME=1`` runs the
stage whole.

6. Where this leaves the top
============================

- The partitions pass sign-off on the mended RTL from an empty build
  folder again (runs 37a and 37b).
- The top has no finished layout on the mended RTL. Run 37d's route
  meets hold on its extraction but misses setup by 128.5 ps at SS, a
  fault of its shift-mode repair, and keeps one M7 marker at the old
  spot.
- Hold on evaluator inputs into the partitions still loses up to about
  29 ps between the global routes and the extraction (+19 ps with the
  partitions' 16 ps on the global routes, -9.6 ps with them extracted),
  so the ECO stage still adds about 450 buffers and routes every signal
  net again. Not traced: how much of that is the clock's mean arrival,
  which sets the ports' reference and fell from 294.4 ps on the tree's
  estimate to 273.0 ps extracted at FF.
- Next: the route stage as it now stands (run 37g's to the start of its
  detailed route), its detailed route, the ECO, swap and
  final stages, sign-off, flat timing, the clock report and the own
  checks. From the top's tree that is about 5 hours on this machine.
