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
