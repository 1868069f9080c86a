=================================================================
Runs 21a and 21b: the top's detailed route and its supply grid
=================================================================

The tile of run 20a was signed off with its figures recorded, and the top
was rebuilt against it and the crossbar of run 18b, with the views of
both written by the views stage of commit 12a3f59. Run 21a is that top
from synthesis to its detailed route with the flow of commit 819c19c on
8 threads. While it routed, the top's supply grid was estimated with each
partition's current spread along its pins, which found two unfed pin
ends; run 21b is the top with the grid fixed (commit 3466eab), which was
stopped in its detailed route.

1. Tile figures recorded
========================

Sign-off's run of the tile of run 20a with ``--record`` wrote the new
figures to runs/signoff.csv, and a second run without it passes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Run 21a, the top to its detailed route
=========================================

The clock tree meets its estimates as in run 19 (setup +0.9 ps at SS,
hold +5.6 ps at FF, 7,345 sinks, skew 74.9 ps at SS). With nothing held
back on M4 to M6 the global route needed 11 extra passes (1 min 49 s), and
the route stage's repair on the global routes ended as follows:

.. code-block:: text

   route: on global routes, setup WNS -38.0 TNS -1769.5  hold WNS -23.6 TNS -678.3 ps
   final |  1 |  39 |  7 |  0 |  0 | +0.0% |  0.287 | ...
   final |  6 |   4 |  0 | +0.0% | -3.662 |  -4.965 | g_lane[3].u_egress/skid_data[44]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The detailed route passed pin access in 2 minutes and then converged
slowly. Its passes are given in the following table.

=========  ===========  ==========  ===========
Pass       Violations   Minutes     CPU minutes
=========  ===========  ==========  ===========
0          27,060       41.9        329
1          9,359        54.6        429
2          8,115        20.0        150
3          3,367        17.0        116
4          2,753        11.7        52
5          2,445        10.8        30
6          2,346        11.1        27
7          2,229        12.3        27
8          2,092        13.9        29
9          2,037        18.3        29
10         1,886        16.7        24
11         1,567        20.2        26
12         1,159        not logged  26
13         see text     not logged  not logged
14         665          not logged  not logged
15         620          not logged  not logged
=========  ===========  ==========  ===========

From pass 5 on, a pass keeps 1.3 to 2.8 of the 8 threads busy, since the
violations gather in a few places. In run 16b's first two passes, on the
same placement with the old M4 to M6 reserve, they lay in the channel
west of the crossbar (x 140 to 150 um, 821 of 4,299 markers), between
the store's two SRAMs (x 190 to 200 um, 707), beside them (x 200 to
220 um, 766) and in the channel east of the crossbar (x 240 to 250 um,
569), mostly end-of-line keep-out on M2 and spacing and shorts on M3. The
channels hold the stations and about half of the top's cells, and the
store's SRAMs face each other's pins across 10 um. After 16 passes and
about five and a half hours the route had 620 violations left (the
thirteenth pass's count was not read from the log), and it
had not finished when the session's runs ended, so the top has no routed
database, sign-off or flat timing in this build. Run 11's detailed
route had ended with 0 violations after close to three hours on 8
threads.

3. The top's supply grid
========================

Sign-off's IR check (OpenROAD's PSM) takes a hardened partition's power
as one current on one node, at the partition's centre on its middle
supply pin. Run 11 found its worst drop there (32.2 mV at u_tile1
(69.102, 46.38), the tile's centre), and a replica of that set-up on run
21a's placed database, with the partitions at their recorded power, 2 mW
per store SRAM and 40 mW spread over the top's cells by area, finds
42.3 mV (6.05%) at the same node, on this grid and on the fixed one alike. A tile draws its 74 mA
over its whole area and through every stack that lands on its nine M6
supply pins, so the single node overstates the top's share by the drop
of one pin carrying all of it.

scripts/ir_spread.sh (``make ir-spread``) solves the same grid with
PSM at sign-off's instance power (the power check's instances.tsv), with
each partition's current split over sinks every 2.16 um along its M6
supply pins. With a trial power table (the partitions at their recorded
power, 3 mW per store SRAM and 1 uW for every other cell but fill and
taps, 44 mW in all), on the placed databases:

.. code-block:: text

   FAIL VDD  drop 20.70 mV = 2.96% (at most 2.0%) at ir_sink_u_tile2_1,251.0280,177.4680   (run 21a's grid)
   PASS VSS  drop 13.80 mV = 1.97% (at most 2.0%) at ir_sink_u_tile3_62,251.0280,13.3080
   PASS VDD  drop 7.97 mV = 1.14% (at most 2.0%) at u_store/u_free/...,236.5470,188.1900   (run 21b's grid)
   PASS VSS  drop 6.26 mV = 0.89% (at most 2.0%) at u_store/_26998_,197.7750,159.8400

Between two stacks of the 21.6 um M9 pitch a tile pin drops 6.7 mV, but
the pitch left the last 18.8 um of the west tiles' pins and the first
20.7 um of the east tiles' (17.5 um on VSS) with no stack, so that end fed
its current from the nearest stack along one 0.288 um pin. Commit 3466eab
adds single M9 straps over those ends (VDD on the west, VDD and VSS on
the east; a VSS strap 0.96 um from the pitch's VDD strap was not drawn by
pdngen, so the east VSS strap sits 4.3 um in). The top's grid moved to
flow/evf_top.pdn.tcl; both partitions' grid stages rebuilt their
databases byte for byte from the shortened flow/pdn.tcl.

The figures above use a trial power table, not sign-off's, and are
measured on placed databases; the check has not run on a routed top.

4. Run 21b, the top on the fixed grid
=====================================

With the grid of commit 3466eab (7 threads, beside run 21a), placement
and the clock tree gave the same figures, the global route needed 11
extra passes, and the route stage's repair ended at setup +0.67 ps and
hold +2.75 ps on the global routes (from -36.1 ps and -17.2 ps, 2 hold
buffers). Its detailed route was stopped after about 50 minutes, because
the two routes held 41 GB of the machine's 47 GB, and the peak of their
later passes was not known.

5. Not done
===========

* The top's detailed route, its sign-off, views, flat timing, clock
  report and the IR check on a routed top.
* A cause-level fix of the detailed route's slow convergence in the
  channels and between the store's SRAMs.
