=====================================================================
Run 26: the top on strap-form abstracts, and the fix stage's reroute
=====================================================================

Run 25 stalled in its detailed route on abstracts that closed M5 whole
over the partitions' cores. This run rebuilds the top from its placement
on the abstracts that the views stage now writes (commit 1307258): M1 to
M4 closed over each partition's core and every M5 supply shape as drawn
(98 straps in the tile, 32 in the crossbar), on the same partitions
(runs 20a and 18b). The top's flow is that of commit a9963e2; the fix
stage's reroute is changed in section 4.

1. Placement, tree and global route
===================================

``make final-evf_top THREADS=11`` (the floorplan's stamp still held,
so the run started at placement):

.. code-block:: text

   stage                        wall time
   placement                    84.8 s
   clock tree                   173.9 s
   route (global, repair,       6,536.6 s (1 h 49 min), of it 1 h 41 min of detailed route
     detailed, extraction)
   swap                         119.3 s
   final                        90.5 s

   route: global route overflow 0, 573,945 um (582,526 um after the repair's reroute)
   route: on global routes, setup WNS -46.3 TNS -2828.6  hold WNS -47.5 TNS -8081.4 ps
   after the route stage's repair: setup +0.14 ps, hold -8.20 ps (TNS -37.8 ps)

2. Detailed route
=================

Markers after each pass of the router (11 threads), against run 25 on
the abstracts with M5 closed whole:

.. code-block:: text

   pass   run 26   run 25
   0      24,606   24,989
   1       6,876    7,438
   2       6,348    6,420
   3       1,125    1,446
   4         638      844
   5         380      632
   6         263      490
   7         219      384
   8         147      315
   9         117      218
   10         26       80
   11         15       54
   12         15       46
   13          0       37

The route ended clean after 14 passes in 1 hour 41 minutes, with no net
breaking an antenna rule. Whether the tracks between the tiles' M5
straps, which the strap-form abstract gives back, are what let the west
channel finish, or the route's own variation from run to run, is not
settled by one run each.

On the extracted wires, before the swap stage (route stage's report):

.. code-block:: text

   func   slow  extracted  setup WNS    -33.5 TNS     -702.8   hold WNS     16.8 TNS        0.0 ps
   func   slow  extracted  clock sinks 7345  mean 469.9  min 411.9  max 529.5  skew 117.6 ps
   func   fast  extracted  setup WNS    240.2 TNS        0.0   hold WNS     -9.5 TNS      -33.9 ps
   shift  fast  extracted  setup WNS   4433.5 TNS        0.0   hold WNS    -13.2 TNS     -718.4 ps

The setup misses at SS were the store's bank write data
(``u_store/body_from_a[1]`` to ``u_bank1/u_macro/wd_in[44]``, -33.4 ps),
the free map's fourth quarter and the link's receive data. The swap
stage took them to +0.1 ps and func hold at FF to -1.8 ps
(reports/5_2_swap.txt: before setup -33.5, hold -9.5 ps, 4 slew pins;
after setup +0.1, hold -1.8 ps, 2 slew pins).

3. Sign-off of the swapped top
==============================

Sign-off's own run (signoff 1.6d, ``signoff run -j 6``) on the final
stage's outputs from the swap stage, in a clone of commit d56438a with
run 26's build copied in, which has no lock folder beside it and no
sign-off runs of the partitions in its build folder, so its lock and
levels checks do not count here (both passed on run 24a's top in the
checkout):

.. code-block:: text

   SIGNOFF FAIL evf_top (not signed off): 23 passed; failed: routing, clocks, levels;
     open: slack, electrical, record
   clocks   fail pending/*: nothing fails under the pending row evf_top:clocks: remove the row
            port_skew/func/SS/clk: 0.038899 ns (at most 0.04445), u_store/rj_data[54]$_DFFE_PP_/CLK
              at 0.431, mean 0.4699; 0 of 201 port registers over
   routing  fail pending/*: nothing fails under the pending row evf_top:routing: remove the row
            opens 0 of 49413 signal nets, shorts 0, rules 0 violations
   ir       PASS: VDD 0.95%, VSS 1.06% (against 2%), over the 22 and 21 M9 pin shapes
            note: nothing fails under the pending row evf_top:ir in signoff 1.6d
   drc      PASS: 258 rules on 156 of 780 windows; 68,512 markers in 14 rules that stock blocks
            break too, not judged
   lvs      PASS
   slack    hold/func/FF and hold/shift/FF: -0.001753 ns,
            u_store/u_free/g_quarter[1].u_quarter/free_map[101]$_SDFF_PN1_/QN to
            tile_tl_data[159]$_DFF_P_/SI; 1 of 17103 endpoints
            setup/func/SS +0.000111 ns (u_link/read_pointer[0] to u_link/recv_data[33])
   electrical  slew/func/SS and slew/shift/SS: 2 pins over, g_lane[3].u_ingress/_451_/Y 0.3899 ns
            and g_lane[3].u_ingress/_416_/Y 0.3307 ns (at most 0.32)
   figures: cell_area_um2=6696.1 wire_length_um=4.9433e+05 power_mw=20.747

Routing, clocks (port skew 38.9 ps at SS against 44.45 ps) and IR drop
now pass; their pending rows are removed. Sign-off 1.6d's IR check no
longer fails on this top, so the "tool:" row goes with them. What is
left on the swap stage's top is one scan link 1.75 ps short of hold at
FF and two slew pins. Both slew pins are INVx1 cells of lane 3's ingress
station, each driving about 57 um of wire to an input pin of u_tile1
(``ingress_data[198]`` to ``u_tile1/xi1_data[6]``, ``ingress_data[233]``
to ``xi1_data[41]``); the route stage's repair_design left both.

4. The fix stage's reroute: DRT-1231
====================================

Run 25's record said that the two pins on which the fix stage's reroute
stopped (``u_tau/advance$_SDFF_PN0_/SE`` and
``u_store/tail_body[137]$_DFF_P_/SE`` on run 24a's database) sit beside
new buffers. Read again on a dry run's database of the stage with
padding, no new, resized or moved cell lies within 2 um across or one
row up or down of either; both nets (``net4015``, 52 pins, and
``net4076``, 48 pins) have the same pins before and after the fix, and
the router's pin access, run alone (``pin_access``) on the unchanged and
on the fixed database, gives each pin the same one access point on M1.
The kept wire of ``net4015`` joins the pin's M2 bar on M2 at its far end
(x = 171.570 um), about 1 um from that access point (x = 172.557 um).
Whether that joint is the cause is not known.

The stage now reroutes only the nets that it touched, catches DRT-1231,
reads the named pins from the router's own messages (``utl::teeStringBegin``
around ``detailed_route``), takes the wires off those pins' nets and
routes again from the database as it was, up to four times; the rerouting
of every neighbour's net and the padding are gone (commit d56438a).

* On run 24a's database (4 threads beside run 26's route): attempt 1
  stopped on the same two pins 30% into the first pass (17 minutes 50
  seconds); attempt 2, with ``net4015`` and ``net4076`` rerouted too,
  finished the first pass with 1,146 markers and was into the second when
  it was stopped to free memory for run 26.
* On run 26's database (section 5, 8 threads): attempt 1 stopped on
  ``tile_tl_data[245]$_DFF_P_/SE`` (``net4151``) 30% into the first
  pass; attempt 2 finished the first pass (730 markers, 27 minutes) and
  the second (512) and stopped in the third on
  ``g_lane[5].u_ingress/skid_data[51]$_DFF_P_/D`` (``net5596``), about
  70 minutes in; attempt 3, with both nets' wires taken off, ran all
  33 passes (0 to 32) without a stop and stayed at 512 markers from the
  eighth pass on (489 M1 and M2 spacing, 10 shorts, 9 end-of-line
  keep-outs, 1 cut short), so the stage failed on its router check after
  about 2 hours 20 minutes in all.

``tile_tl_data[245]`` is the same flop with the same pin as
``u_tau/advance``, and its kept wire joins the SE pin's M2 bar the same
way, at the end 1 um from the access point (x = 243.405 against
244.377 um). The D pin of ``skid_data[51]`` breaks that pattern: its
kept M2 wire ends at x = 240.561 um, the access point's x. The cause is
therefore still not known, and the retry costs a restart of the whole
reroute each time, since the router writes nothing back to the database
when it stops. A restart after a stop in a late pass costs about as much
as routing every net again from its guides, which is what the
partitions' ECO stage does (``flow/eco.tcl``, clean in each of three
rounds). After a first stop the fix stage now does the same: every
signal net loses its wire and is routed from the incremental global
route's guides (commit a4a70a0). Since the kept-wire route also stalls
where it does not stop, as the tile's did in run 12d (787 markers for 64
passes), the stage now routes every signal net again from its guides at
once, with no kept-wire attempt. That version has not been run; on the
top it should take about as long as the route stage's detailed route
(1 hour 41 minutes on 11 threads in run 26).

5. The fix stage on run 26
==========================

``make final-evf_top THREADS=8 FINAL_FROM_evf_top=5_3_fix`` on commit
d56438a (reports/5_3_fix.txt):

.. code-block:: text

   before, shift mode: setup WNS 5486.4 TNS 0.0  hold WNS -25.0 TNS -5132.5 ps  slew violations 2
   before, func mode: setup WNS 0.1 TNS 0.0  hold WNS -9.1 TNS -144.7 ps  slew violations 2
                      (hold with 16 ps more at the partitions' pins)
   port registers: mean arrival 469.9 ps at SS, 0 early, 0 late
   port registers at FF: mean arrival 293.7 ps, widest 25.1 ps from it
   slew violations at: g_lane[3].u_ingress/_451_/Y, g_lane[3].u_ingress/_416_/Y
   after 0 buffers on partition outputs: ... slew violations 2
   after slew repair: setup WNS 0.1 TNS 0.0  hold WNS -9.1 TNS -144.7 ps  slew violations 1
   after hold repair: setup WNS 0.1 TNS 0.0  hold WNS 5.0 TNS 0.0 ps  slew violations 1
   196 new, resized or moved instances, 392 nets touched
   route attempt 1 stopped on DRT-1231 at tile_tl_data\[245\]$_DFF_P_/SE (net4151); their nets lose their wires

This version buffers a slew net only where a partition drives it, so
repair_design left one of the two ingress nets over the limit. The stage
now also buffers beside its driver a net that breaks the slew limit into
a partition's input pin (commit 5116407); a dry run of that version on
run 26's swapped database (4 threads) cleared both:

.. code-block:: text

   after 2 buffers on nets to or from partitions: setup WNS 0.1 TNS 0.0  hold WNS -9.1 TNS -144.7 ps  slew violations 0
   after hold repair: setup WNS 0.1 TNS 0.0  hold WNS 5.0 TNS 0.0 ps  slew violations 0
   197 new, resized or moved instances, 394 nets touched

Its full run was started beside the first and stopped before its
reroute, since the two together would not have left memory for either
and it could not have reached sign-off in the session.

6. Where the top's tree spreads
===============================

The top's registers spread over 69.3 ps at SS on the tree stage's
estimate and 117.6 ps on run 26's extracted wires (411.9 to 529.5 ps).
Every clock-tree pin's arrival at SS was timed twice on run 26's swapped
database, once on the placement estimate with the tree stage's wire
model (``set_wire_rc -clock -layer M5``) and once on the route's
extraction, and each pin's change was split along its path from the
clock port (a scratch script; its figures are not from a committed
check):

.. code-block:: text

   gated sinks    3,937: change +14.5 ps mean (-21.6 to +39.4); at their clock gate's
                  CLK input +14.2 ps, from the gate's input to the sink +0.3 ps (-2.1 to +8.6)
   ungated sinks  3,406: change -24.7 ps mean (-42.6 to +22.6)

   input of                 net                 estimate   extracted   change
   clkbuf_regs_0_clk/A      net1588             161.7      146.8       -14.9   root of the ungated tree
   clkbuf_0_clk/A           net1588             159.5      156.1        -3.4   root of the gated tree
   clkbuf_0_clk_regs/A      clk_regs            210.4      191.7       -18.7
   clkbuf_1_1_0_clk_regs/A  clknet_0_clk_regs   244.6      223.6       -21.0
   wire1501/A               clknet_1_1_0_clk    264.6      273.8        +9.2   a wire buffer in the gated tree

So the clock gates and what lies below them carry almost none of the
change; it arises in the few nets above them, and most of the ungated
side's in one net. ``net1588`` is driven by ``clock_register_delay_11592``
(BUFx4) at (196.6, 2.2) um by the south edge and runs up 106 um of M7 to
``clkbuf_regs_0_clk`` at (216.5, 109.1) um and across M6 and M5 to
``clkbuf_0_clk`` at (148.8, 67.5) um. The estimate prices every clock
wire as M5, so the long M7 run to the ungated root comes out 14.9 ps
faster extracted than estimated, and the ungated tree's next levels lose
about 6 ps more; on the gated side a wire buffer and the leaf nets near
the crossbar come out slower. The tree stage balances the gated against
the ungated side on that estimate, which is why the two groups part on
the extracted wires. Balancing the tree on global-route parasitics
(which know each wire's layer), or driving the register tree's root from
beside its loads so that no long trunk differs in layer from the
estimate, are the fixes to try; neither has been run.

To see whether global-route parasitics would serve, run 26's tree-stage
database (4_cts.odb, before any repair) was timed at SS on the
placement estimate and again after a global route with the route
stage's layer settings (``estimate_parasitics -global_routing``), and
each of its 7,343 registers compared with the same register on the
routed, extracted wires of the swap stage (a scratch script):

.. code-block:: text

   tree stage, placement estimate     mean 473.5 min 440.4 max 509.7 spread 69.3 ps
   tree stage, global-route estimate  mean 509.8 min 458.6 max 576.7 spread 118.1 ps
   routed, extracted                  mean 469.9 min 411.9 max 529.5 spread 117.6 ps
   extracted minus placement estimate     mean -3.7 sd 22.2, widest from its mean 43.1; correlation 0.828
   extracted minus global-route estimate  mean -39.9 sd 7.0, widest from its mean 15.1; correlation 0.981

The global-route estimate is about 40 ps slow everywhere but orders the
registers as the extraction does (7.0 ps standard deviation about that
offset, against 22.2 ps for the placement estimate), and it shows the
spread that the routed top has. Balancing the tree's groups on
global-route parasitics, rather than on the placement estimate, is
therefore the next change to the tree stage; it has not been run.
