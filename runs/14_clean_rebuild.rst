=================================================================
Runs 16 to 19: the slice rebuilt on an empty build folder
=================================================================

The build folder was empty at the start of these runs, so every level was
rebuilt from synthesis with the flow of commit d2e726e and later. The
partitions ran side by side (tile on 4 threads, crossbar on 7), and the
top's trials ran beside them on 3 to 4 threads. Stage times are in the run
table.

1. Run 16, the top against the partitions' clock-tree views
===========================================================

The top needs the partitions' views before its floorplan, so its first
runs read views written from the partitions' clock-tree databases (one
session per mode and corner, as for the final views) in a folder of their
own, and a tree insertion taken from the last measured figures. Run 16a
is synthesis to global route on 4 threads. Its global route needed 5
extra passes and took 37 s:

.. code-block:: text

   trial: estimate setup 0.9 hold 5.6
   trial: GRT setup WNS -37.1 TNS -1686.8 hold WNS -2.7 TNS -10.1
   u_store/stage_valid[1] -> u_store/visit_addr[5]                  setup  -37.1
   u_store/u_free/g_quarter[1]...free_map[12] -> ...free_map[53]/SI  hold    -2.7

Every sink's clock arrives 2.1 to 18.3 ps later on the global routes than
on the tree's estimate (mean 9.2 ps), and the skew moves from 74.9 to
76.7 ps. No clock net longer than 70 um of span is routed more than 1.25
times its span. The detours of runs 15b and 15e (up to 135 um of route for
28 to 40 um of span, and a spill station's gated leaf routed to twice its
141 um span) did not recur, so the top's global route is taken to depend
on its placement rather than to need a changed tree.

The top's route stage repaired only hold on the global routes. Four
bounded setup passes without the last-gasp moves, followed by the hold
repair and the incremental route, took 39 s:

.. code-block:: text

   trial: after setup repair setup WNS 0.6 TNS 0.0
   trial: after post (39 s) setup WNS 0.6 TNS 0.0 hold WNS 5.9 TNS 0.0

The route stage now runs the same setup passes (commit d2e726e).

Run 16b is the detailed route of run 16a's repaired database on 3
threads, beside the partitions' routes. Its first two passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20217.    (pass 0, about 22 min)
   [INFO DRT-0199]   Number of violations = 4299.     (pass 1, about 36 min)

Run 14's second pass had ended with 6,371. The 4,299 markers after pass 1
are end-of-line keep-outs on M2 and M3 (1,455), M3 spacing (828) and
shorts on M2 and M3 (463); 971 of them involve a supply net. They gather
in the 10 um channel between the store's two SRAMs, whose pins face it
(x 189 to 199 um, y 130 to 180 um, about 900 markers), and in the
channels beside the crossbar (x 140 to 150 um and 240 to 250 um). The
run was stopped after pass 1 to read them.

2. Run 17, a scan output shorted in the netlist
===============================================

Run 17a is the tile rebuilt from synthesis with its chains relinked by
clock leaf. Its timing met (setup +27.6 ps at SS, hold +4.2 ps at FF after
59 swaps), but sign-off failed three checks that had passed in run 13a:

.. code-block:: text

   FAIL  structure    1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  equiv        16 of 3331 registers' next states differ from the synthesised netlist: u_lane0.u_wheel.rep_late, ...
   FAIL  rtl          4 of 354 outputs differ from the RTL: rep0_next_offset[0], ...

The relinking cut each scan output port from its net and joined it to the
new last flop of its chain. The old net kept its functional loads and its
name, scan_out[0], so the written netlist had an internal net of the
port's name, driven by a repair buffer of u_lane0's wheel, beside the
port's own output buffer: the two merged into one net with two drivers.
The database itself was correct, which is why LVS passed. The relinking
now renames such a net (scan_link_<chain>), and a check after it stops the
stage when any net carries a port's name without being that port's net.
Run on run 17a's clock-tree database, the check fails:

.. code-block:: text

   CHECK FAILS: scan: net scan_out[0] is not the net of the port of that name

Run 17b is the crossbar's route of the same build. Both partitions were
rebuilt from their clock tree (commit bbc5574); the routes repeated their
violation counts pass for pass, since only a net's name had changed.

3. Run 18, the partitions
=========================

Both partitions pass sign-off (runs 18a and 18b). The crossbar's first run
failed only its record check, on cell area (3,980.7 against the recorded
4,159.4 um2), as the relinked chains took 2,491 hold buffers out; its
figures were recorded again.

.. list-table:: Partitions, run 13 against run 18
   :header-rows: 1

   * - Figure
     - Tile 13a
     - Tile 18a
     - Crossbar 13b
     - Crossbar 18b
   * - Setup at SS (ps)
     - +31.3
     - +27.6
     - +11.7
     - +0.9
   * - Hold at FF (ps)
     - +4.9
     - +4.2
     - +5.0
     - +5.1
   * - Hold buffers
     - not recorded
     - 684 (1.84%)
     - 3,539 (6.20%)
     - 1,048 (1.92%)
   * - Utilization of the core
     - 55.1%
     - 54.6%
     - 59.1%
     - 56.5%
   * - Route, threads
     - 96 min, 7
     - 41 min, 4
     - 160 min, 7
     - 51 min, 7
   * - ECO round
     - none
     - none
     - 119 min
     - 47 min

The crossbar still misses the project's utilization check (50% within 6
points) by 0.5 points. Its scan links no longer carry most of its hold
buffers; what is left of the growth is the tree, the timing repair of a
block that meets setup by 0.9 ps, and 1.92% of hold buffers. The route's
global hold repair without margin leaves the shift paths 5.5 ps short at
FF (TNS -223.8 ps), so the ECO round stays.

4. Run 19, the top against the signed-off partitions
====================================================

Run 19 is the top built by ``make`` against the views of runs 18a and
18b, on 8 threads, with the tree's partition insertion read from their
final clock reports (tile 283.0 ps, crossbar 297.4 ps). Its tree met every
estimate:

.. code-block:: text

   func   slow  estimated  setup WNS      0.9 TNS        0.0   hold WNS     12.7 TNS        0.0 ps
   func   fast  estimated  setup WNS    257.7 TNS        0.0   hold WNS      5.6 TNS        0.0 ps
   flat window                           440.5    523.2   skew 82.7 ps

Its global route needed 25 extra passes (7 minutes, against 5 passes and
37 s in run 16a) and detoured the tree's nets, so the route stage spent
its time in the hold repair, which reroutes each net that it buffers. The
stage was stopped after 35 minutes, and the same global route was timed in
a session of its own:

.. code-block:: text

   trial: GRT setup WNS -141.8 TNS -2447.0 hold WNS -231.5 TNS -54427.8
   u_tile1/sp_data[3] -> g_spill[1].u_spill/skid_data[3]/D          hold  -231.5
   clknet_1_0_0_clk        span 154.7 um, routed 376.2 um
   clknet_leaf_5_clk       span  46.8 um, routed 237.7 um
   clock_trunk_2_1_out     span  78.1 um, routed 158.5 um   (trunk of u_tile0 and u_tile1)

Spill station 1's registers are clocked up to 340 ps later than on the
tree's estimate, and u_tile0 and u_tile1 about 45 ps later (236.9 against
191.5 ps at their pins); every top sink moves 56.2 ps on average. The
detoured nets run in and beside the channel west of the crossbar, which
holds 15,260 of the top's cells (2,163 um2 in the two channels, half
their area). Two other modes of the global router, tried on the same
database, did not remove the detours:

.. list-table:: Global route of run 19's database
   :header-rows: 1

   * - Router setting
     - Time
     - Setup (ps)
     - Hold (ps)
     - Mean sink shift (ps)
   * - As in the flow
     - 428 s
     - -141.8
     - -231.5
     - 56.2
   * - ``-use_cugr``
     - 12 s
     - -163.2
     - -91.3 (TNS -45,567)
     - 107.9
   * - ``-critical_nets_percentage 30``
     - 333 s
     - -91.5
     - -251.0
     - 52.1
   * - Clock on M2 to M7, as the signals
     - stopped after 34 extra passes
     - not read
     - not read
     - not read
   * - Nothing held back on M4
     - 19 extra passes
     - -134.0
     - -184.5
     - not read
   * - Nothing held back on M4 to M6
     - 94 s, 9 extra passes
     - -36.2
     - -16.6 (TNS -961)
     - 34.8 (at most 51.1)

Runs 16a and 19 share one placement: their 3_place databases hold the
same cells at the same places (in the channels beside the crossbar,
3,406 and 4,241 cells west, 3,348 and 4,265 east, in the south and north
halves, about half of each half's area in both runs). Their trees differ
only in the trims that the partitions' insertion sets (279.7 and 297.2 ps
taken in run 16a, 283.0 and 297.4 ps read in run 19), yet the global
route needed 5 extra passes for one and 25 for the other, and only the
second detoured the tree. The channels' routing is that close to its
capacity, and the tree's nets lose in the router's rip-up and reroute.

With nothing held back on M4 to M6, no clock net is detoured as before
(the worst, clknet_1_0_0_clk, is routed 218.3 um for 154.7 um of span),
the west tiles' clock pins arrive 7 ps later than estimated, and the
route stage's setup and hold repair then take 127 s to reach setup
+0.2 ps and hold +1.0 ps on the global routes. The top's route stage now
holds nothing back on those layers (commit 2bfceca). What this does to
the detailed route, which loses that reserve, is measured in section 6.

A partial placement blockage of 50% over both channels was also tried:
the detailed placer then spent over ten minutes moving cells out of the
channels, as if the blockages were full, and the run was stopped. The
channels' congestion is the cause to remove, at placement, before the
top is routed again.

5. Release buffer reset
=======================

A bounded proof of the slice's outputs around each reset (``make
reset-proof``) found that an ``evK_out_valid`` stays high in the first
cycle with ``xs_rx_up`` low. The tile's ready flops take the first of its
two reset flops, the release buffer of each wheel the second, and the TAU
has already cleared ``time_now``, so a waiting event is offered with its
old time against a time of 0. The release buffer now takes the ready
flops' reset. On the changed RTL the proof's tasks held and release pass to
96 steps, its witness task still reaches an event offered in the last
cycle before the core enters reset, its bench on the uncut RTL passes, and
its planted fault (ready flops on the later reset) still fails task held.
Sign-off's bench passes 16 of 16 items, and the four-state check passes
and catches its planted fault. The tile rebuilt on the change (run 20a, 4
threads, route 49 minutes beside the top's runs) passes every sign-off
check but the record:

.. code-block:: text

   swap: 32 cells swapped for hold, setup WNS 12.9 TNS 0.0  hold WNS 5.0 TNS 0.0 ps
   record setup_slack_ns | 0.012906, recorded as 0.031296 (within 0.0178)
   record wire_length_um | 1.5466e+05, recorded as 1.5011e+05 (within 3e+03)

6. Detailed route without the reserve on M4 to M6
==================================================

The detailed route of run 19's database with the reserve released and the
stage's repair done (run 19b, 10 threads) stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_xbar/out_data[303] (evf_xbar).

The crossbar's abstract of run 18b has an obstruction inside that pin,
the end of the pin's own wire, which the abstract writer kept:

.. code-block:: text

   PIN out_data[303]   LAYER M4 ;  RECT  86.304 55.248 86.4 55.272 ;
   OBS                 LAYER M4 ;  RECT  86.316 55.248 86.321 55.272 ;

Ten of the crossbar's pins and twelve of the tile's have such an
obstruction. Run 16a read the views of the partitions' clock-tree
databases, which have no signal wires, and runs 13c and 14 read views of
routes that happened to leave none. Metal inside a pin's shape can only
be the pin's own net, so the views stage now drops every obstruction that
lies inside a pin of its layer (commit 12a3f59).

Run 20b is the top rebuilt by ``make`` against the crossbar's views
written with that change, to its route stage on 8 threads. Its placement
and tree are those of run 19. Its global route, without the reserve on
M4 to M6, and the stage's repair read:

.. code-block:: text

   route: global route overflow 0
   route: on global routes, setup WNS -60.3 TNS -2014.2  hold WNS -33.2 TNS -8351.2 ps
   after the repair:        setup WNS  +1.67           hold WNS  -0.34 (TNS -0.34) ps

Its detailed route passed pin access without DRT-0073 and was still in
its first pass when the session's runs ended, so its violation counts and
its time are not known.

7. Not run
==========

* The top's detailed route, final stages and sign-off against runs 18a
  and 18b, and every own check of the final slice (flat timing, clock
  report, views against flat).
* The partitions' views against flat timing, the static drop of the
  top's grid, and DRC of that grid.
* Sign-off's mutants and coverage checks on the release buffer change
  (left to CI).
