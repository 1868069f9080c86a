=========================================================
Run 13: the partitions rebuilt with the threshold-swap stage
=========================================================

Both partitions were built again from synthesis to GDS with `make` on 7
threads each, side by side, from the committed flow. The flow now ends
with a threshold-swap stage (5_2_swap) after the last reroute: along paths
that miss hold or setup, and at drivers of pins over the slew limit, it
swaps cells between the RVT, LVT and SLVT flavours, whose footprints and
pins are the same, so that every wire stays as routed. A swap is taken
back when the other check loses its margin (hold 5 ps, setup 10 ps) or
the path does not gain. The machine showed about 30% steal time during
these runs, and the routes took longer than the same stages in runs 7
and 12 on fewer threads.

The tile, run 13a
-----------------

The route took 96 minutes (8 h 22 min of CPU time) and ended with no
violation after six passes. On its extraction the tile met setup and slew
and missed hold at FF by 2.4 ps:

.. code-block:: text

   func   slow  extracted  setup WNS     31.3 TNS        0.0   hold WNS      6.4 TNS        0.0 ps
   func   fast  extracted  setup WNS    260.2 TNS        0.0   hold WNS     -2.2 TNS       -3.9 ps
   shift  slow  extracted  setup WNS   4424.1 TNS        0.0   hold WNS     13.4 TNS        0.0 ps
   shift  fast  extracted  setup WNS   4903.6 TNS        0.0   hold WNS     -0.2 TNS       -0.2 ps

The ECO stage's first round had been started on it as the flow then set
(two rounds, each a full detailed route of every signal net), and was
stopped: with this little to repair, the tile now takes no ECO round and
goes straight to the swap stage. A first swap pass that swapped only
until hold reached zero left +0.5 ps at FF; the stage now swaps up to
its 5 ps hold margin, which flat timing needs (a partition's hold reads
a few ps worse there than alone). It swapped 87 cells from LVT to RVT and
left setup untouched:

.. code-block:: text

   swap: before, setup WNS 31.3 TNS 0.0  hold WNS -2.4 TNS -4.1 ps  slew violations 0
   swap: 87 cells swapped for hold, setup WNS 31.3 TNS 0.0  hold WNS 4.8 TNS 0.0 ps  slew violations 0
   swap: after, setup WNS 31.3 TNS 0.0  hold WNS 4.8 TNS 0.0 ps  slew violations 0

In that pass the stage itself had read setup WNS -772 ps after the hold
swaps, while the final stage's report sessions and sign-off read
+31.3 ps. A trial with a full timing update after every swap read
+31.3 ps throughout, so the stage now updates after each swap. Run again
with that change, it made the same 87 swaps, and its database, netlist,
SPEF and GDS were byte for byte those that sign-off had passed. In shift
mode, read in the same session after the functional constraints, setup
still reads -4463 ps against +4424 ps in a fresh session; the stage reads
only hold there (+5.7 ps, +5.0 ps fresh).

Sign-off's full run on the final layout passed every check but the
electrical and record items, whose pending rows no longer matched a
miss. With those rows removed, a run with --record wrote the figures to
runs/signoff.csv, and the next full run ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   14 of 14 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 126 windows; --seed draws others
   PASS  record       18 of 18 items passed
   SIGNOFF PASS evf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===================================  ==============
Tile, run 13a (sign-off)             Figure
===================================  ==============
Setup at SS / TT / FF (ps)           +31.3 / +195.6 / +260.2
Hold at SS / TT / FF (ps)            +12.8 / +10.3 / +4.9
Shift mode hold at FF (ps)           +4.9
Clock latency / skew (ps)            282.3 / 46.4
Power (mW), of it SRAMs              52.0, 49.7
IR drop                              0.60%
Cells, cell area                     19,073, 2,754.3 um2
Utilization                          55.1%
Hold buffers                         1,396, 3.69% of cell area
SLVT cells                           40, 0.2%
===================================  ==============

The worst setup path runs from the table-load flag through the table-load
decode to a fanout-table word's clock gate enable; the worst hold path is
an evaluator port into a lane's input flit register. The project's
physical checks pass on the final database (hold buffers 3.69%, SLVT
0.2%, utilization 55.1% against 52% within 6 points, 10 M6 bands with
none of the tile's own signal shapes inside them).

The crossbar, run 13b
---------------------

The route took 160 minutes and read the same figures as run 7b before its
ECO round (setup -5.0 ps at SS, hold -9.4 ps at FF and -16.4 ps in shift
mode at FF). The crossbar keeps one ECO round: its hold repair in shift
mode and in functional mode added delay buffers, 967 instances were new,
resized or moved, and the reroute of every signal net took another
108 minutes and exited with status 0:

.. code-block:: text

   eco: before repair, setup WNS -5.0 TNS -5.0  hold WNS -9.4 TNS -302.2 ps
   eco: after hold repair, setup WNS 12.9 TNS 0.0  hold WNS 5.0 TNS 0.0 ps
   eco: 967 new, resized or moved instances, 1916 nets touched
   after reroute  setup WNS 11.7 TNS 0.0  hold WNS 3.6 TNS 0.0 ps

The reroute left two pins over the slew limit. The swap stage took hold
to its margin with 33 swaps from LVT to RVT and cleared both slew pins
by swapping one driver, an inverter in output port 2, from LVT to SLVT:

.. code-block:: text

   swap: before, setup WNS 11.7 TNS 0.0  hold WNS 3.6 TNS 0.0 ps  slew violations 2
   swap: 33 cells swapped for hold, setup WNS 11.7 TNS 0.0  hold WNS 5.0 TNS 0.0 ps  slew violations 2
   swap: 1 cells swapped for slew, setup WNS 11.7 TNS 0.0  hold WNS 5.0 TNS 0.0 ps  slew violations 0

Here the stage's shift-mode reading of hold (+5.8 ps) differs from the
final stage's fresh report session (+2.1 ps at FF, which holds the scan
enable at the flops' SE pins rather than at the port, so that registers
behind clock gates stay clocked) and from sign-off (+5.0 ps).

Sign-off's full run passed every check but electrical and record, whose
pending rows no longer matched a miss. With both rows removed, sign-off
ran again with --record, which wrote the figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   14 of 14 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evf_xbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A further full run on the same layout compared its figures with the
recorded ones:

.. code-block:: text

   SIGNOFF PASS evf_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

===================================  ==============
Crossbar, run 13b (sign-off)         Figure
===================================  ==============
Setup at SS / TT / FF (ps)           +11.7 / +146.8 / +211.6
Hold at SS / TT / FF (ps)            +15.6 / +9.9 / +5.0
Shift mode hold at FF (ps)           +5.0
Clock latency / skew (ps)            299.1 / 44.4
Power (mW)                           1.74
IR drop VDD / VSS                    0.29% / 0.35%
Cells, cell area                     27,485, 4,159.4 um2
Utilization                          59.1%
Hold buffers                         3,539, 6.20% of cell area
SLVT cells                           57, 0.2%
===================================  ==============

The worst setup path runs from a switch grant register to a queue's ready
flag, the worst hold path between two queues' entry registers. The
project's physical checks pass hold-buffer share, SLVT share and the M6
reservation, and fail utilization: 59.1% of the core against 50% within
6 points (placed at 50.0%), since the clock tree, repair and 3,539 hold
buffers added the rest. The scan flush shifted a pattern through the
crossbar's four chains (5,272 flops) and the tile's four (3,331 flops) in
their final netlists.

The top's clock tree, run 13c
-----------------------------

The top was placed again against the two partitions' final views of runs
13a and 13b (placement -2.1 ps at SS, as in run 11) and given its clock
tree with the stage's two changes from run 11: every net cut at 60 um of
wire, and a hold margin of 20 ps. The wire cut found 958 long wires and
inserted 1,625 buffers in 975 nets. With the 20 ps margin, hold repair
found 7,376 endpoints below it, stopped at its cap of 10,000 buffers, and
the legalizer could not place 17 cells:

.. code-block:: text

   [INFO RSZ-0046] Found 7376 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10000 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

The margin went back to run 11's 6 ps, and the stage was run again. It
found 2,086 endpoints and inserted 2,600 hold buffers, and on estimated
wires reads:

.. code-block:: text

   func   slow  estimated  setup WNS      4.5 TNS        0.0   hold WNS      6.2 TNS        0.0 ps
   func   slow  estimated  clock sinks 7339  mean 484.8  min 463.4  max 518.8  skew 55.4 ps
   func   fast  estimated  setup WNS    238.6 TNS        0.0   hold WNS      3.7 TNS        0.0 ps
   func   fast  estimated  clock sinks 7339  mean 293.2  min 273.3  max 320.6  skew 47.4 ps
   shift  slow  estimated  setup WNS   4032.5 TNS        0.0   hold WNS      6.2 TNS        0.0 ps
   shift  fast  estimated  setup WNS   4845.2 TNS        0.0   hold WNS     -0.6 TNS       -5.2 ps

The top's own logic is then 45,458 cells (6,551.2 um2), with hold
buffers at 2.85% of that area and 1.6% SLVT cells.

A global route of that database, with the route stage's settings, in a
session of its own and without the detailed route, ended with no overflow
in about four minutes:

.. code-block:: text

   Total          5244078        733128           13.98%             0 /  0 /  0
   route: global route overflow 0
   route: on global routes, setup WNS -26.6 TNS -372.6  hold WNS -14.2 TNS -711.2 ps

Run 11 read -98.8 ps setup and -19.2 ps hold at the same point. The
synchronous reset's wires no longer lead: the worst setup paths now run
inside the store, from a free-map quarter's candidate flag to the tail
address (-26.6 ps), and the worst hold paths are scan links from a lane's
ingress registers to a spill station's scan inputs (-14.2 ps).

Not run
-------

The top's detailed route (162 minutes on 8 threads in run 11), its swap,
final and view stages and its sign-off did not fit the time left after
the partitions, so the top's sign-off figures are still run 11's, on the
partitions' run-7 abstracts. The flat timing, the flat clock report and
the scan flush of the whole slice were not run on the rebuilt partitions.
