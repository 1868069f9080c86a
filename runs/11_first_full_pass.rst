===================================================
Runs 11 and 12: the first full pass at every level
===================================================

The partitions' routed layouts of run 7 went through the ECO stage, the
final stage and a full sign-off run. The top was rebuilt from synthesis
against the partitions' final views and routed for the first time. Its
placement and clock tree used the flow of commit d41183c; its route used
commit 7c07569, whose changes this record explains. Every run used a fixed
thread count (8 for the top, 4 for the tile, 3 for the crossbar).

ECO reroute
-----------

Run 7's ECO stage rerouted only the nets whose pins had changed. Its
detailed route stopped twice on the tile:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1/u_expander/u_egress/skid_data\[31\]$_DFF_P_/SI does not have access point

The flop was not touched, its net kept its wires, and the router's pin-access
summary had counted no pin without an access point. The error came in the
second optimization pass, when a worker tore up that net. The stage now
removes every signal wire and routes the whole level again from the updated
guides, as the route stage does. This costs a full detailed route (63
minutes for the tile on 4 threads, about two hours for the crossbar on 3).

The partitions' ECO
-------------------

Each level went through the stage on its run-7 layout. A first round
repaired setup and slew on the extracted wires, swapped cells to RVT where
paths missed hold and setup had 40 ps to spare, buffered what hold was
left, and routed the level again (runs 12a and 12b). The tile then took a
second round on the first round's extraction (run 12c).

.. code-block:: text

   evf_tile, first round
   eco: before repair, setup WNS -371.7 TNS -1947.3  hold WNS -2.5 TNS -7.1 ps
   eco: 30 cells swapped to RVT for hold, setup WNS 13.5 TNS 0.0  hold WNS -2.5 TNS -2.5 ps
   eco: 68 new, resized or moved instances, 136 nets touched
   after reroute  setup WNS -146.7 TNS -472.8  hold WNS 3.7 TNS 0.0 ps

   evf_tile, second round
   eco: 4 cells swapped to RVT for hold, setup WNS 29.8 TNS 0.0  hold WNS 4.2 TNS 0.0 ps
   eco: 7 new, resized or moved instances, 15 nets touched
   after reroute  setup WNS -72.1 TNS -117.7  hold WNS 4.7 TNS 0.0 ps

   evf_xbar, first round
   eco: before repair, setup WNS -5.0 TNS -5.0  hold WNS -9.4 TNS -302.2 ps
   eco: 130 cells swapped to RVT for hold, setup WNS 13.0 TNS 0.0  hold WNS -7.3 TNS -187.6 ps
   eco: 650 new, resized or moved instances, 1285 nets touched
   after reroute  setup WNS 3.8 TNS 0.0  hold WNS 2.8 TNS 0.0 ps

The crossbar's misses are gone. The tile's worst paths still run from the
table-load registers through chains of hold buffers to the fanout-table
SRAMs' write-data pins. The hold buffers are BUFx2 cells driving 20 to
29 fF each, and the wires between them come out of every reroute about
100 ps slower than their estimate. Each round closes the estimate and the
next route opens part of it again:

.. code-block:: text

   load_data[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       81.4  383.5
   hold3378/Y ... hold1971/Y (seven BUFx2_ASAP7_75t_R)  813.5 1197.0
   u_lane1/u_expander/u_fanout_table/u_macro/wd_in[32]  85.4 1282.4
   slack (VIOLATED)                                           -146.7

Both rounds ran each as a session of its own and both ended with exit
status 1 after writing every output (database, SPEF and reports), with no
error in the log; the cause was not found. The crossbar took one round,
since a second would have cost another two hours of rerouting at the time.

The following table compares the partitions' sign-off results.

==============================  =============  =============  =============  =============
Sign-off item                   Tile, run 7d   Tile, run 12a  Crossbar, 7c   Crossbar, 12b
==============================  =============  =============  =============  =============
Setup at SS (ps)                -371.7 (31)    -146.7 (11)    -5.0 (1)       met
Hold at FF (ps)                 -2.5 (2)       +3.8           -9.3 (174)     met
Hold at TT (ps)                 +1.4           +7.9           -5.7 (8)       met
Slew over 0.32 ns at SS         34 pins        12 pins        28 pins        1 pin
Worst slew (ns)                 0.485          0.425          0.458          0.3275
Hold buffers                    3.60%          3.72%          4.68%          5.68%
Clock skew, sign-off (ps)       40.5           40.6           45.4           42.1
IR drop VDD / VSS               0.60 / 0.52%   0.60 / 0.52%   pass           0.29 / 0.35%
Checks passed                   24             25             22             24
==============================  =============  =============  =============  =============

Endpoint counts are in parentheses. The crossbar's run 12b failed its slack
check only on the pending row that its run-7c misses had left, which no
longer matched a miss; the row has been removed.

The tile's second round (run 12c) took its setup miss from -146.7 to
-72.1 ps on 3 endpoints (TNS -117.7 ps), its slew misses from 12 to 14
pins but their worst from 0.425 to 0.388 ns, and met hold at every corner
(FF +4.9 ps). Sign-off passes 25 checks at the tile and 24 at the
crossbar. The physical checks on the final layouts pass hold-buffer
share, SLVT share and the M6 reservation at both; utilization passes at
the tile (55.1% against 52% within 6 points) and fails at the crossbar
(58.7% against 50%).

The top's route
---------------

The top was placed and given its clock tree as in run 10, now against the
partitions' final views. Placement ended at -2.1 ps (run 10: -2.3 ps). The
clock tree met its window at SS on estimated wires: 7,339 sinks between
463.6 and 518.8 ps, a skew of 55.2 ps. Its hold repair ended at +6.0 ps
in a session with both corners loaded, but in report sessions of their
own the ports' hold read -5.8 ps at SS and -7.8 ps at FF in shift mode.
The SDC's port budgets count from the register nearest the mean arrival,
and the stage had read its SDC before the branches were trimmed and
balanced. The clock-tree script now reads the SDC again on the finished
tree; this run's tree was built before that change.

The first global route, with a quarter of every layer held back, had not
converged after 30 minutes. A five-pass trial ended with 3,701 overflows,
all but 203 of them vertical and most at zero capacity beside the crossbar
and over the tiles' inner edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              684956        117516           17.16%             0 /  4 / 415
   M6              614357         54232            8.83%             5 /  1 / 178
   M7              834793         57706            6.91%             1 /  4 / 2952

Run 10 had used a crossbar abstract written from its clock-tree database,
with M3 to M5 about 5% obstructed. The routed crossbar's abstract obstructs
M1 to M5 over about 95% of its area and M6 over 57%, so the top's vertical
wires can cross the partitions on M7 alone. M7 open, with M3, M5 and M6
at 0.10 and M4 at 0.20, cleared the overflow, but on the global routes the
top then read -187.8 ps setup and -122.6 ps hold. The register tree's
nets ran round the crossbar: the net of clkbuf_5_4_0_clk_regs, from just
north of the crossbar to four leaf buffers south of it, had 149 um of
guides on M4, 78 on M5 and 25 on M7, and its far leaf arrived 162 ps
after its driver.

With M7 as the global router's top layer, every gcell row that a
partition's M6 obstruction touches got no M7 capacity at all. Removing the
power grid's via stacks raised M7's resources by 1.6%; deleting the
partitions, or only their M6 obstructions, raised them from 1,237,740 to
1,945,425. With M8 in the global router's range and all of its capacity
held back, M7 keeps its tracks over the partitions, and the detailed
router is set back to M7 once the guides exist.

==============================================  ==============  ==============
Top global route, run 11                        M7 top layer    M8 in range
==============================================  ==============  ==============
M7 resources                                    1,237,740       1,552,397
M7 guides over the crossbar (um)                176             3,287
Guides of clknet_5_4_0_clk_regs M4 / M5 / M7    133 / 99 / 9    39 / 19 / 90
Overflow                                        0               0
Setup on global routes (ps)                     -187.8          -98.8
Hold on global routes (ps)                      -122.6          -19.2
==============================================  ==============  ==============

The guide figures come from trial routes of the same database. The route
stage takes no repair on global-route parasitics at the top (run 10's had
not finished its first iteration in 35 minutes). What is left are the
synchronous reset's nets from the south region to the link, -98.8 ps,
and the link's receive ports, -19.2 ps hold.

The detailed route ended its first pass with 20,332 violations, most of
them on M2 and M3, after 50 minutes on 8 threads:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       91    410      0   1636      0    317      0    223      0      5      0     11
   Short                0   1590     94   1040     23    297     26    291      0     10      0     60
   eolKeepOut           0   5250      0   1216      0    928      0    211      0     11      0      9

The first repair pass left 4,953 after another 58 minutes. The later
passes were still running when this record was written, so
the top has no GDS, sign-off run, flat timing, flat clock report or final
scan flush yet.

Not run
-------

The top's ECO, final stage and sign-off, and the project's flat timing,
flat clock report and scan flush of the final slice. Two ECO rounds with
the incremental reroute were still running when this record was written.
The crossbar's second round had touched 450 nets; its router stopped once
on DRT-1231 after about 80 minutes, the stage rerouted the net of the pin
that it named, and the route started again:

.. code-block:: text

   eco: 226 new, resized or moved instances, 450 nets touched
   eco: no access point at u_switch/g_output\[1\].u_output/out_data\[36\]$_DFF_P_/SI, u_switch/g_output\[1\].u_output/_163_ routed again

The tile's third round resized three cells on the table-load paths (+20.5
ps on estimates) and touched 10 nets.
