===================================================
Runs 11 and 12: the first full pass at every level
===================================================

The partitions' routed layouts of run 7 went through the ECO stage, the
final stage and a full sign-off run. The top was rebuilt from synthesis
against the partitions' final views and routed for the first time. Its
placement and clock tree used the flow of commit d41183c; its route used
commit e17ccbb, whose changes this record explains. The top's stages ran
on 8 threads, the partitions' on 3 or 4.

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
next route opens part of it again. The path after the first round, condensed
from the stage report:

.. code-block:: text

   load_data[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       81.4  383.5
   hold3378/Y ... hold1971/Y (7 BUFx2_R, 1 INVx2_SL)     813.5 1197.0
   u_lane1/u_expander/u_fanout_table/u_macro/wd_in[32]  85.4 1282.4
   slack (VIOLATED)                                           -146.7

Each round ran as a session of its own, and all three ended with exit
status 1 after writing every output (database, SPEF and reports), with no
error in the log; the cause was not found. The crossbar took one round of
this kind, since a second would have cost another two hours of rerouting.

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

The first repair pass left 4,953 after another 58 minutes, and the route
ended with no violation and no antenna finding after 162 minutes in all.
The final stage merged the partitions' GDS of runs 12b and 12c.

.. code-block:: text

   func   slow  extracted  setup WNS   -110.7 TNS    -2658.2   hold WNS     -8.2 TNS      -81.6 ps
   func   slow  extracted  clock sinks 7339  mean 466.5  min 427.4  max 506.8  skew 79.3 ps
   func   fast  extracted  setup WNS    147.4 TNS        0.0   hold WNS    -21.5 TNS    -3237.1 ps
   shift  slow  extracted  setup WNS   3826.3 TNS        0.0   hold WNS    -29.3 TNS    -2074.7 ps
   shift  fast  extracted  setup WNS   4536.4 TNS        0.0   hold WNS    -23.9 TNS    -7524.6 ps

On the extracted wires the top's own clock tree spreads wider than its
estimate, 79.3 ps at SS (55.2 estimated) and 74.8 ps at FF (47.3), so
register-to-register hold now misses too, for instance -21.5 ps from the
store's re-injection data to the far skid at FF, with the capture clock
95 ps after the launch. The setup miss is still the synchronous reset's
three long buffered wires from the south region to the link. The ECO
stage was not run at the top.

Sign-off of the top
-------------------

Sign-off's full run on the top's final layout (run 11) reads:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.11074 ns, u_reset/core_rst_n$_DFF_P_/QN to u_link/send_ready$_SDFF_PN0_/D; 135 of 17168 endpoints miss
         fail hold/func/FF: -0.021517 ns, u_store/rj_data[51]$_DFFE_PP_/QN to u_far/skid_data[1]$_DFF_P_/SI; 457 of 17092 endpoints miss
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 172 pins over; worst u_tau/snap_lane_offset[30]$_DFF_P_/D 0.6318 ns (at most 0.32)
         fail port_buffers: 969 ports meet logic with no buffer or pad between: ev0_idle, ev0_in_data[0], ...
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: evf_tile is not drawn as in its library
   FAIL  macros       13 of 15 items passed
         fail lef/evf_tile: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.6066 % (at most 2), 32.2 mV at u_tile1 (69.102, 46.38)
         fail drop/VSS: 4.9129 % (at most 2), 34.4 mV at u_tile3 (312.21, 43.548)
   PASS  clocks       16 of 16 items passed

The run ends with 21 checks passed, and fails on macros, LVS, DRC, IR
drop, electrical and record, with slack and levels open. Its routing check
failed only on the pending row that run 10 had left, now removed. The DRC
deck, run on 156 of the die's 780 windows, also finds:

.. code-block:: text

   fail rule/M6.AUX.3: 10 of 'M6 may not bend' at (81.93, 184.48) in evf_top, ...
   fail rule/M7.W.2: 160 of 'Max. horizontal width of M7 : 640nm' at (199.48, 137.10) in evf_top, ...
   fail rule/V8.S.1-2: 25919 of 'Min. spacing between V8 : 57.nm' at (202.29, 138.63) in evf_top, ...
        (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The V8 markers lie in the grid's via arrays, as sign-off notes. The M7
width markers are most likely the M7 landings of the via stacks from the
M6 straps and partition pins up to the M9 straps, which take the 1.6 um
width of an M9 strap; they were not checked marker by marker. The M6
bends lie near the die's north edge. The partitions, which stop at M6,
never met these rules.

The misses fall into six classes:

- Timing: setup on the reset's wires into the link and hold at every
  corner, from the top's tree spreading on its routed wires, on the link's
  receive ports and on scan links. The ECO stage is meant for both.
- Slew: 172 pins at SS, worst at a TAU snapshot register and at a spill
  station.
- Port buffers: the 969 evaluator and idle ports run straight to a tile
  pin by design (the clock-tree stage keeps them unbuffered, since their
  buffers had filled the strip at the die edge), and sign-off wants a
  buffer at every switching port.
- Views: the top was placed and routed against the partitions' run-7
  abstracts, and both partitions were rerouted by the ECO afterwards. Their
  new abstracts differ in the obstructions, so the macros check and LVS at
  the top fail until the top is rebuilt against them.
- IR drop: 4.6% and 4.9% against 2%, worst in the south tiles, with the
  supplies entering on 22 M9 pin shapes each.
- DRC: the top's power grid above M6 (V8 spacing, M7 width) and ten M6
  bends at the north edge.

Own checks on the final slice
-----------------------------

Flat timing read the three levels' sign-off netlists and extractions, with
one SPEF joined across the partition pins (4,140 of 4,308 pins joined; the
other 168 were not examined). It agrees with sign-off on setup. Its
worst hold at SS, -20.7 ps, runs from an evaluator port into a tile's
input FIFO (ev5_in_data[51] to u_tile2/u_lane1/u_fifo/entry_data[30]),
which the top's timing sees only through the tile's view, and whose flops
in the east tiles sit about 15 ps later in the flat tree than in the west
ones. The flat figures are given in the following table.

============  =========  =========  ==========  ==========
Flat timing   Setup WNS  Setup TNS  Hold WNS    Hold TNS
============  =========  =========  ==========  ==========
func SS       -110.7     -3,128.8   -20.7       -1,903.3
func FF       +147.4     0          -21.5       -7,241.1
shift SS      +2,432.4   0          -29.6       -4,826.7
shift FF      +3,522.6   0          -22.0       -16,185.2
============  =========  =========  ==========  ==========

The flat clock report puts every flop and SRAM clock pin of the slice
between 427.4 and 529.1 ps at SS, a skew of 101.7 ps against 100 (the
latency limit of 595 ps is met). Inside each tile the skew is 62.7 ps and
inside the crossbar 42.1 ps (limit 80); the top's own flops span 79.3 ps
(limit 80). The physical checks pass at the top: hold buffers 2.73% of the
cell area, 1.1% SLVT cells, and channels of 9.43 to 11.52 um.

The scan flush simulated the three levels' final netlists together in
Icarus (about 50 minutes) and shifted a pattern through every chain, each
partition copy's four and the top's five:

.. code-block:: text

   SCAN SHIFT OK: 25 chains
   SCAN evf_tile   chains 0-3      3331 flops on the chains,   3331 in the module
   SCAN evf_xbar   chains 16-19    5272 flops on the chains,   5272 in the module
   SCAN evf_top    chains 20-24    7467 flops on the chains,   7467 in the module
   SCAN PASS: evf_top, 25 chains

Incremental reroute
-------------------

Two more rounds tried an ECO reroute that kept every untouched wire and,
on DRT-1231, rerouted the net of the pin that the router named and ran
again. The tile's third round (run 12d) resized three cells on the
table-load paths (+20.5 ps on estimates) and touched 10 nets. The router
stopped twice on DRT-1231, the first time at the same scan input as in run
7, and its third attempt stayed at 787 violations for all 64 passes, 785
of them metal spacing on M1 and M2 (the markers that were read all touch
a clock net). The
crossbar's second round touched 450 nets, stopped twice on DRT-1231 in
about two hours, and was then stopped.

.. code-block:: text

   eco: 5 new, resized or moved instances, 10 nets touched
   eco: no access point at u_lane1/u_expander/u_egress/skid_data\[31\]$_DFF_P_/SI, net2967 routed again
   eco: no access point at u_lane0/u_wheel/ev_out_data\[62\]$_SDFF_PN0_/SI, u_lane0/u_wheel/_3134_ routed again
   Error: eco.tcl, 278 eco: 787 router violations, see build/evf_tile/reports/5_1_eco_third_drc.rpt

The stage therefore routes every signal net again, as in rounds 12a to
12c, which ended clean each time.

Not run
-------

The top's ECO stage, and a third round at the tile with the full reroute.
