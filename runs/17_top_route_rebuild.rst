=====================================================================
Runs 23a to 23g: a clean rebuild, and trials at the top's channels
=====================================================================

These runs were made on a new machine with an empty build folder. The
partitions were rebuilt and signed off again, run 22c's placement padding
was put into the flow and taken out again after its global route, a
global-route layer setting was tried against the channels' crowding, and
the top's detailed route was started twice.

1. Runs 23a and 23b: the partitions rebuilt
===========================================

``make signoff-evf_tile THREADS=4`` and ``make signoff-evf_xbar THREADS=7``
on commit 50f3f52, side by side, each followed by its views. Both
reproduce the figures recorded from runs 20a and 18b exactly:

.. code-block:: text

   SIGNOFF PASS evf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup_slack_ns=0.012906 hold_slack_ns=0.004371 cell_area_um2=2705.4 power_mw=51.999
   SIGNOFF PASS evf_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     setup_slack_ns=0.000915 hold_slack_ns=0.005054 cell_area_um2=3980.7 power_mw=1.7393

The tile's route stage took 44.7 minutes on 4 threads; the crossbar's took
49.9 minutes, and its ECO round 46.2 minutes, on 7 threads. The crossbar's
ECO round touched 533 nets and its final timing is +0.9 ps setup at SS
and +5.1 ps hold at FF, as in run 18b.

2. Run 23c: one site of padding, and its global route
=====================================================

Commit 8a97939 put run 22c's padding into the flow: a top-only placement
script set ``set_placement_padding -global -left 1 -right 1`` (fixed cells
none) before global placement, and the top's clock-tree and route stages
set it again after loading. The top then placed and built its tree on 10
threads exactly as run 22c had (setup -5.4 ps, TNS -9.9 ps at SS; hold
+12.6 ps at SS and +4.9 ps at FF; skew 79.3 ps at SS on estimates).

Its global route did not converge. A scratch script ran the route
stage's global route alone (the same layers and adjustments, without the
SDC, 2 threads) on this tree database and on one built without padding
(run 23d's, same views and grid):

.. code-block:: text

   with padding      more than 43 extra passes, over 30 minutes, stopped
   without padding   11 extra passes, 94 s, overflow 0, demand 768,907 of 5,960,525 (12.9%)

Run 22c's global route had also not ended after 24 minutes. The padding
moves few cells between regions: counted by cell centre on the two tree
databases, the west channel holds 7,205 cells (1,181.5 um2) with padding
and 7,176 (1,178.4 um2) without, the east channel 6,903 and 6,915, and
the row channels between the tiles 1,982 and 1,983 (west) and 1,428 and
1,408 (east). Why the global route needs so many more passes with it was
not found, since the trial was stopped before the router wrote its
congestion report. Commit 40dcff9 takes the padding out again.

3. Run 23e: M2 and M3 held back further at the top
==================================================

The detailed route's markers at the top are mostly M2 end-of-line
keep-out and M3 spacing and shorts in the channels (runs 11, 16b). A
scratch copy of the route stage held back 0.40 of M2 and 0.30 of M3 (the
flow holds back 0.25 and 0.10, and nothing on M4 to M6) on run 23d's tree
database, 6 threads. The trial's global route alone converged with 0
overflow in 380 s, with M2's demand down from 161,271 to 138,476 and M3's
from 241,946 to 219,634, and the total up by 5.5% (810,933). In the route
stage, before any repair:

.. code-block:: text

   run 23d  route: on global routes, setup WNS -36.1 TNS -1737.8  hold WNS -17.2 TNS -309.4 ps
   run 23e  route: on global routes, setup WNS -192.3 TNS -4286.5  hold WNS -267.8 TNS -134161.9 ps

(total wirelength 532,647 um against 562,929 um). The wires pushed up
crowd the tree's M4 to M6, and the tree's leaf nets detour, as in run 19.
The run was stopped in its hold repair; the flow keeps 0.25 and 0.10.

4. Run 23d: the top without padding, to its detailed route
==========================================================

The top's placement and tree on the flow of commit 50f3f52 (the
placement and tree scripts are the same at 40dcff9), 3 threads in a
scratch worktree, then the route stage of commit 6c713ce on 8 threads.
Its figures equal run 21b's: tree setup +0.9 ps at SS and hold +5.6 ps at
FF, skew 74.9 ps at SS on estimates; global route 0 overflow, and after
the stage's repair setup +0.67 ps and hold +2.75 ps on the global routes.

The detailed route's first pass ended with 25,513 violations after 31.3
minutes (4 h 5 min of CPU, 18.4 GB peak), against run 21a's 27,060 after
41.9 minutes. It was stopped in its second pass, since at run 21a's pace
the route could not end before this session's runs would, and its
markers' places are written only at its end.

5. Run 23f: six passes from the global routes
==============================================

A scratch script loaded run 23d's global-route database (the route stage
now writes it before every detailed route), and ran the detailed route for
a fixed number of passes on 14 threads, to write the markers' places.

The script's ``-droute_end_iter 5`` gave six passes (0 to 5), in 83
minutes in all:

.. code-block:: text

   pass   violations   minutes   CPU minutes        (run 21a, 8 threads)
   0      25,513       18.4      245                27,060
   1       8,344       24.5      320                 9,359
   2       7,406       10.9      134                 8,115
   3       2,661       10.9       97                 3,367
   4       2,209        8.6       42                 2,753
   5       1,930        8.0       24                 2,445

The first pass gave the same count on 8 and on 14 threads. Its markers,
binned by scripts/marker_regions.py:

.. code-block:: text

   1930 markers; west channel 1696, east channel 201, over tiles 27, between SRAMs 5, north region 1
   types: Lef58EolKeepOut/M4 256, Short/M3 251, Lef58EolKeepOut/M3 228, Lef58EolKeepOut/M5 147,
          Metal Spacing/M3 138, Lef58EolKeepOut/M2 111, Lef58CutSpacingTable/V3 108, Short/M5 87
   10 um bins: (140,40) 1122, (140,30) 279, (240,90) 172, (140,90) 126, (140,100) 114, (130,100) 52, ...

So by the sixth pass the route's trouble is one place: 1,122 of the 1,930
markers lie in the 10 um bin at x 140 to 150 um, y 40 to 50 um, and 279 in
the bin below it. That bin is the hottest of the tree's database (88% of
its area in cells). Read from the probe's database, it holds 126 scan
flops, 64 of them the table-load register bank of tile 1
(``tile_tl_data``, ``tile_tl_addr``; 74 of that bank's flops lie in the
west channel between y = 30 and 60 um), 93 cells of lane 3's and 45 of
lane 2's ingress station, 64 BUFx16f and 27 BUFx12, and it faces 77 of
tile 1's pins and 104 of the crossbar's. The table-load bank sits beside
tile 1's table-load pins, which face the crossbar's lane 2 and 3 pins
across the 11.52 um channel. The bin below holds lanes 2 and 3's egress
stations (257 cells). The east channel's bin at y = 90 um is the
corresponding place of tile 2.

6. Run 23g: partial placement blockages beside the crossbar
============================================================

A scratch copy of the floorplan stage put a partial placement blockage of
55% maximum density over each channel beside the crossbar (x 139.392 to
150.912 um and 237.312 to 248.832 um, y 21.6 to 108.0 um), and a scratch
top-only placement script removed both after global placement, since the
legalizer treats a partial blockage as a full one: with them still in
place, detailed placement failed on 925 cells (DPL-0036). Flow of
commit 40dcff9 otherwise, 2 threads, against run 23d:

.. code-block:: text

   (tree stage's database)   west channel      east channel      bins over 70%  over 60%
   run 23d                   67.7%, worst 88%  58.3%, worst 81%  11             29
   run 23g                   48.6%, worst 63%  40.9%, worst 56%   3             21

The cells went north and south of the crossbar: the south region's share
rose from 27.2 to 34.3%, and the north region's worst bin from 75 to 78%.
The placement ended at -5.39 ps (run 23d -1.28 ps) and the tree at
-18.4 ps setup at SS (TNS -230.6 ps, on the store's walk and far-count
paths) and +5.3 ps hold at FF. The global route converged with 0 overflow
and 573,376 um of wire (7.6% more), and the route stage's repair ended as
follows:

.. code-block:: text

   route: on global routes, setup WNS -47.6 TNS -3067.1  hold WNS -42.6 TNS -18759.0 ps
   after repair: setup WNS -0.81 TNS -1.60, hold WNS -17.94 TNS -63.00 ps (15 hold buffers)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst hold: g_lane[3].u_ingress/skid_data[25]$_DFF_P_/D

The run was stopped at the start of its detailed route, and its global-route
database kept.

The same scratch script then ran its detailed route from that database
on 9 threads: the first pass ended with 24,443 violations after 31.7
minutes (run 23d: 25,513), and the run was stopped in its second pass at
the end of the session's working time. A first pass's count says little
about the tail, which in run 23f sat in the bins that these blockages
empty; their effect on the later passes has not been measured.

7. A detailed route started again
=================================

Run 23d's route cannot be carried over from one session to the next: a
detailed route called on a routed database routes it again from its
first pass. On the tile's routed database (run 23a), ``detailed_route``
began its first pass over the whole block and stopped 2.6 minutes in with
DRT-1231 (no access point at u_spill/out_data[40]'s scan enable), the
error that the ECO stage works round by destroying the wires (run 11).

8. Not done
===========

* The top's detailed route to the end, its sign-off, views, flat timing,
  clock report and the IR check on a routed top.
