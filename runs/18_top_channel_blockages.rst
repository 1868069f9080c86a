=====================================================================
Runs 24a and 24b: partial placement blockages in the channels, routed
=====================================================================

Run 23f placed the top's detailed-route tail in the channels beside the
crossbar: after six passes, 1,122 of 1,930 markers lay in one 10 um bin
of the west channel (x 140 to 150 um, y 40 to 50 um), where tile 1's
table-load register bank sits among the stations of lanes 2 and 3.

1. The bin's contents
=====================

Read from run 23d's global-route database (scripts run by hand, not
committed), that bin holds 74 flops of the table-load bank and 64
BUFx16f. The BUFx16f are the long-wire repeaters that the tree stage's
``repair_design -max_wire_length 60`` puts on the table-load broadcast:
each bit of ``tl_data`` leaves the APB bridge in the south region
(u_apb at x = 181.8, y = 17.4 um), runs up the west channel to tile 1's
bank and on to tile 0's bank at y = 140 um, and the repeater sits at the
branch to tile 1's flop:

.. code-block:: text

   driver u_apb/_0895_ INVx3 (181.8, 17.4)
   max_length2615/A BUFx6f (182.2, 19.8)
     wire179/A BUFx16f (240.5, 44.1)  -> tile 3's bank (244.8, 46.6), wire2319 -> tile 2's bank
   wire180/A BUFx16f (149.1, 45.5)
     tile_tl_data[81] (144.5, 47.7)      tile 1's bank
     wire2318/A BUFx4f (144.6, 96.3) -> tile_tl_data[17] (144.7, 140.0), tile 0's bank

So the bin carries a register bank, its 64 repeaters, and the two
stations of lanes 2 and 3, beside 77 of tile 1's pins and 104 of the
crossbar's.

2. Two floorplans
=================

Both runs put partial placement blockages into the top's floorplan
(flow/evf_top.floorplan.tcl) and remove them as the first detailed
placement begins (flow/evf_top.place.tcl, a top-only placement script
that then runs flow/place.tcl), because the legalizer treats a partial
blockage as a full one (run 23g). They ran side by side, each with
``make route-evf_top THREADS=7`` in a worktree of its own commit, against
the partitions of runs 23a and 23b.

* Run 24a, commit dcee3b3: 55% over each whole channel beside the
  crossbar (x 139.392 to 150.912 and 237.312 to 248.832 um, y 21.6 to
  108.0 um), run 23g's floorplan.
* Run 24b, commit 86a82ff: 40% over the three stretches where run 23f's
  markers gathered: the west channel from y = 27.0 to 59.4 um and from
  86.4 to 108.0 um, and the east channel from 81.0 to 108.0 um.

3. Placement, tree and global route
===================================

Run 24a repeated run 23g figure for figure on 7 threads (23g ran on 2):

.. code-block:: text

   run   tree stage (SS setup / FF hold, estimated)   west channel       east channel       bins >70%  >60%
   23d   +0.9 / +5.6 ps                               67.7%, worst 88%   58.3%, worst 81%   11         29
   24a   -18.4 (TNS -230.6) / +5.3 ps                 48.6%, worst 63%   40.9%, worst 56%    3         21
   24b   +1.5 / -7.4 ps                               51.9%, worst 69%   52.6%, worst 84%    5         22

   run   global route   wire (um)   on global routes (setup / hold)   after the route stage's repair
   24a   0 overflow     573,376     -47.6 / -42.6 ps                  setup -0.81 TNS -1.60, hold -17.94 TNS -63.0 ps (15 hold buffers)
   24b   0 overflow     569,500     -86.2 / -17.3 ps                  setup +3.08, hold -3.86 TNS -5.80 ps (50 hold buffers)

Both repairs ended with RSZ-0064 (unable to repair all hold checks within
margin), at 24a on ``g_lane[3].u_ingress/skid_data[25]`` and at 24b on
``g_lane[7].u_ingress/skid_data[47]``. Run 24b's smaller blockages moved
the hot spot rather than emptying it: the east channel's bin at x = 240,
y = 40 um rose to 84%.

4. Detailed route
=================

Run 24a's route stage ran 3 hours 32 minutes on 7 threads (12,747 s,
21.6 GB at its peak), of which the detailed route took about 3 hours
13 minutes. The router's count after each pass, from its log
(build/evf_top/logs/5_route.log), against run 23f's six passes on 14
threads from run 23d's floorplan:

.. code-block:: text

   pass   24a violations   minutes (7 threads)   23f violations (14 threads)
   0      24,443           40.6                  25,513
   1       6,886           53.5                   8,344
   2       6,514           18.9                   7,406
   3       1,570           13.3                   2,661
   4         921            7.4                   2,209
   5         812            6.2                   1,930
   6         697            5.0
   7         621            4.5
   8         477            5.1
   9         292            5.6
   10        110            6.2
   11         14            5.9
   12 to 15   11, 10, 10, 10   1.0 to 2.0 each
   16          1           17.7
   17 to 51    1            under 0.5 each

Run 24b, on the same machine at the same time, had 27,200 violations
after its first pass, 8,717 after its second and 7,894 after its third,
and was stopped then; its smaller blockages do not shorten the route.

The markers of run 24a's passes, binned by scripts/marker_regions.py
from the router's report after each pass (reports/5_route_drc.rpt-N.rpt):

.. code-block:: text

   pass 3  1570 markers; west channel 1228, north region 105, over tiles 103, between SRAMs 66, east channel 59
           10 um bins: (140,30) 440, (140,40) 440, (140,90) 146, (140,100) 93, ...
   pass 7   621 markers; west channel 581, east channel 33, over tiles 6, south region 1
           10 um bins: (140,30) 303, (140,40) 240, (130,100) 38, (240,40) 33, ...
   pass 9   292 markers; west channel 253, east channel 33, over tiles 5, south region 1

So the blockages cleared the tail from the store and the channels' north
ends, and the last place to clear was again the west channel at y = 30 to
50 um, beside tile 1's table-load bank and lanes 2 and 3's stations.

One marker stayed from pass 16 to the end, alternating between an M5
short and an M5 spacing marker:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_tile1 net:clknet_1_0_0_clk
       bbox = (127.6320, 40.5550) - (127.6560, 40.5970) on Layer M5

It lies over tile 1, not in a channel. The tile's abstract
(build/evf_tile/views/evf_tile.lef) draws its M5 obstruction from the
tile's own wires, so it leaves gaps; at this point (x = 121.9, y = 49.4 um
in the tile's frame) there is a gap from x = 121.464 to 122.448 um
between obstruction shapes, and the top's router took a wire of the
clock net ``clknet_1_0_0_clk`` through it on M5, beside the tile's
notched shape. The route stage's comment says that over the partitions
only M7 and the M6 bands that the abstracts leave open are free; the
abstract does not hold M2 to M5 closed as that assumes. The fix is an
abstract that covers M1 to M5 whole over each partition; it changes the
partitions' views and with them the top's floorplan onward, so it was
not made in this run.

5. Timing after the route, the swap stage and the final stage
=============================================================

``make signoff-evf_top THREADS=14`` continued in the same worktree
(commit dcee3b3, the top's ECO rounds at 0, so the route's database goes
to the swap stage as it is):

.. code-block:: text

   stage        mode  corner  setup WNS / TNS (ps)    hold WNS / TNS (ps)   clock skew
   route        func  SS      -43.3 / -1,158.3        +17.4                 122.0 (417.4 to 539.3)
   route        func  FF      +230.0                  -8.0 / -54.0          101.3 (255.4 to 356.7)
   route        shift SS      +3,853.1                -11.8 / -201.9
   route        shift FF      +4,504.9                -18.8 / -2,201.6
   swap, final  func  SS      +0.3                    +17.3                 122.0
   swap, final  func  FF      +230.0                  -0.1 / -0.2           101.3
   swap, final  shift SS      +3,853.0                -11.8 / -201.9
   swap, final  shift FF      +4,505.6                -18.3 / -2,025.1

The swap stage took 146 cells to slower thresholds for hold, 171 to
faster ones for setup and one for slew, in 131 s, and left 4 slew
violations. The worst setup paths on the route's wires were the store's
writes into its SRAMs (``u_store/body_from_a[1]`` to
``u_bank1/u_macro/wd_in[44]``, -43.3 ps), the link's receive buffer and
the free map's candidate index. Shift mode's hold misses, which the swap
stage does not repair, and the tree's spread on extracted wires (122.0 ps
at SS against 69.3 ps estimated) are open.

6. Sign-off
===========

``signoff run -j 11 signoff/evf_top.toml --out build/signoff/evf_top`` on
run 24a's final database (commit 510af73's tree, 30 minutes, most of it
the DRC deck on 156 windows):

.. code-block:: text

   SIGNOFF FAIL evf_top (not signed off): 20 passed; failed: macros, routing, clocks, levels;
     open: ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=38526 die_area_um2=73794 core_area_um2=72546 cell_area_um2=6734.7
     wire_length_um=4.9493e+05 power_mw=230.45 setup_slack_ns=0.000269 hold_slack_ns=-0.000144
     timed_endpoints=35524

   FAIL macros    fail pending/*: nothing fails under the pending row evf_top:macros: remove the row
   FAIL levels    fail pending/*: nothing fails under the pending row evf_top:levels: remove the row
   FAIL routing   fail rules/Short/M5: 1 ...: clknet_1_0_0_clk and inst:u_tile1 at 127.500 40.608 um
   FAIL clocks    fail port_skew/func/SS/clk: 0.048348 ns (at most 0.04445), u_link/arrive_data[56]$_DFF_P_/CLK
                  at 0.4284, mean 0.4768; 21 of 201 port registers over
   OPEN slack     fail hold/func/FF: -0.000144 ns (at least 0), tile_tl_valid[2]$_SDFF_PN0_/QN to
                  tile_tl_data[157]$_DFF_P_/SI; 2 of 17103 endpoints miss, by 0.000177 ns in all
                  (the same in shift mode)
   OPEN electrical  fail slew/func/SS: 4 pins over; worst hold6688/A 0.3618 ns (at most 0.32),
                  g_lane[3].u_ingress/_287_/A2 0.3561 ns (at most 0.32) (the same in shift mode)
   OPEN lvs       fail gds/cells: 1 cells differ between the GDS and the database: evf_tile is not
                  drawn as in its library
   OPEN ir        fail drop/VDD: 6.0473 % (at most 2), 42.3 mV at u_tile1 (72.558, 46.38)
                  fail drop/VSS: 6.0207 % (at most 2), 42.1 mV at u_tile3 (315.666, 43.548)
   OPEN drc       fail gds/cells: (as lvs)
                  fail rule/M6.AUX.3: 60 of 'M6 may not bend' at (359.43, 184.48) in evf_top, ...

Against run 11, the last signed-off top:

* The macros and levels rows, the top built against abstracts that no
  longer existed, are gone: the top is now built against the partitions'
  current views. Both rows are removed from signoff/pending.
* Setup at SS went from -110.7 ps to +0.27 ps, and hold at FF from
  -21.5 ps (457 endpoints) to -0.14 ps (2 endpoints, one scan link).
* Slew misses went from 172 pins (worst 0.632 ns) to 4 (worst 0.362 ns),
  and every evaluator port now has its buffer (the electrical check no
  longer counts ports without one).
* The grid's 25,919 V8 spacing and 160 M7 width markers are gone; the M6
  bends at the north edge went from 10 to 60.
* LVS still finds evf_tile not drawn as in its library. The cause, read
  from the GDS files: the tile's and the crossbar's GDS each have a via
  cell named VIA_VIA56_3_2_66_58, 0.848 um high in the tile and 0.904 um
  in the crossbar, and the top's GDS merge (KLayout, the flow's
  def2stream script) joins cells of one name, so the tile no longer
  matches its own GDS. The top's final stage now merges copies of the
  partitions' GDS whose via cells carry the partition's name
  (scripts/gds_unique.py; the copy's tile is the same shapes as the
  original on every layer when both are flattened).
* New: the clocks check's port skew at SS, 48.3 ps against 44.45 ps,
  since the tree spreads from 69.3 ps on its estimate to 122.0 ps on the
  extracted wires; and the routing check's M5 short over tile 1, the
  router's last marker (section 4).
* IR: the tool's row stands. Sign-off's figure on the routed top, 6.05%
  VDD and 6.02% VSS, is the replica's 6.05% of run 21a's placed top: the
  whole current of a tile on one node at its centre.

7. Own checks on the routed slice
=================================

On sign-off's outputs of runs 23a, 23b and 24a (build/signoff):

``make flat-timing`` (with ``FLAT_CROSSINGS=scripts/evf_top.crossings
FLAT_GROUPS=1``), one SPEF joined from every level's:

.. code-block:: text

   PASS func   slow  setup       WNS 0.3 ps, TNS 0.0 ps
   PASS func   slow  hold        WNS 1.0 ps, TNS 0.0 ps
   PASS func   slow  insertion   539.3 ps at most, limit 595
   FAIL func   slow  skew        122.0 ps over every sink, limit 100
   PASS func   slow  skew u_tile0..3  62.0 ps inside the partition, limit 80; u_xbar 42.0
   FAIL func   fast  hold        WNS -8.3 ps, TNS -1182.3 ps
   FAIL func   fast  skew        101.3 ps over every sink, limit 100
   FAIL shift  slow  hold        WNS -11.5 ps, TNS -336.7 ps
   FAIL shift  fast  hold        WNS -18.2 ps, TNS -6050.8 ps
   worst func hold at FF: ev0_in_data[60] (input port) to u_tile0/u_lane0/u_fifo/entry_data[168]

Worst hold at FF by crossing group (crossings_fast.txt):

.. code-block:: text

   tile to station        +6.5 ps   u_tile2/u_lane1/u_expander/u_egress/out_data[45] to g_lane[5].u_egress/skid_data[45]
   station to crossbar   +72.5 ps   g_lane[3].u_egress/out_data[17] to u_xbar/g_queue[3].u_queue/entry_data[145]
   crossbar to station    +0.5 ps   u_xbar/u_switch/g_output[5].u_output/out_data[19] to g_lane[5].u_ingress/skid_data[19]
   station to tile       +30.7 ps   g_lane[1].u_ingress/out_data[59] to u_tile0/u_lane1/u_wheel/in_flit[59]
   store and link in     +33.1 ps   u_store/rj_data[13] to u_xbar/g_queue[9].u_queue/entry_data[13]
   store and link out     -4.1 ps   u_xbar/u_switch/g_output[8].u_output/out_data[62] to u_link/xs_tx_data[62]

``make physical-checks-evf_top``: PASS input, hold buffers (2,212, 2.40%
of 6,734.7 um2), SLVT share (1,522 of 47,015 cells, 3.2%) and channels
(9.43 to 11.52 um).

``make ir-spread`` at sign-off's instance power: PASS VDD 0.85% (5.94 mV
at clkbuf_5_30_0_clk_regs, 247.2, 186.0 um), VSS 0.71% (4.97 mV), where
sign-off's one-node figure is 6.05% and 6.02%.

8. Not done
===========

* The one router marker: an abstract that covers M1 to M5 over each
  partition, and the top rebuilt against it.
* The tree's spread on extracted wires (which sinks move), the port skew,
  the evaluator ports' hold into the tiles in both modes, the crossbar to
  link hold, the slew pins and the 0.14 ps hold miss: an ECO stage at the
  top that keeps the routed wires.
* A detailed route started again on the routed database to reroute one
  net with every other wire kept (scratch, 4 threads) had finished no
  pass after 35 minutes at 17.7 GB, and was stopped.

9. The GDS merge with renamed via cells
=======================================

The final stage was run again with the renamed via cells (``make
final-evf_top``, 116 s on 8 threads; only that stage reran, its stamp
now holding the partitions' GDS and scripts/gds_unique.py). Sign-off's
lvs check alone (``signoff run --only lvs --out
build/signoff/evf_top.lvs``) then passed every item but the pending row:

.. code-block:: text

   FAIL  lvs   7 of 8 items passed, 558 s
         fail pending/*: nothing fails under the pending row evf_top:lvs: remove the row
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
         note: traced to their pins, and not checked inside: evf_tile, evf_xbar

The row evf_top:lvs is removed.

``make scan-flush-evf_top`` on the final netlists (sign-off's layout
outputs of runs 23a, 23b and 24a):

.. code-block:: text

   SCAN chain 0: length 832, true           (chains 0 to 15: the four tiles, 832 or 835)
   SCAN chain 16: length 1318, true         (chains 16 to 19: the crossbar)
   SCAN chain 20: length 1835, inverted     (chains 20 to 24: the top; 24 on pclk, 130)
   SCAN SHIFT OK: 25 chains
   SCAN evf_tile   chains 0-3      3331 flops on the chains,   3331 in the module   (and 4-7, 8-11, 12-15)
   SCAN evf_xbar   chains 16-19    5272 flops on the chains,   5272 in the module
   SCAN evf_top    chains 20-24    7473 flops on the chains,   7473 in the module
   SCAN PASS: evf_top, 25 chains

10. Sign-off again on the rebuilt final stage
=============================================

``signoff run -j 6 signoff/evf_top.toml --out build/signoff/evf_top``
on the same routed top with the renamed via cells (41 minutes, the DRC
deck 2,460 s of it):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 762 s
   PASS  macros       15 of 15 items passed, 860 s
   FAIL  drc          3 of 4 items passed, 2460 s
         fail pending/*: nothing fails under the pending row evf_top:drc: remove the row
         note: the deck ran on 156 of the die's 780 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL evf_top (not signed off): 23 passed; failed: drc; open: routing, ir, slack,
     clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The GDS merge is the only change between the two runs, so the 60 M6
bends came with the joined via cell; where its two drawings met was not
read. The row evf_top:drc is removed. The open rows' figures are those of section 6.
