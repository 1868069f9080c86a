=====================================================================
Run 38: the top's route and ECO on the mended RTL, one marker short
=====================================================================

Run 37 left the top's route stage of commit 5979cdc judged at its global
routes only (setup +8.4 ps, hold +14.8 ps, run 37g;
runs/29_top_route_modes.rst). This run takes that stage (commit 29c434f,
whose change from 5979cdc is a comment) through its detailed route and
the top's ECO stage, on the same machine (15 cores, 47 GB), from run
37c's placement and tree, with the partitions' views of runs 37a and 37b.
RTL of commit 44f56e5. Runs 38c to 38h are scratch sessions outside the
flow's build folder, on the databases of runs 38a and 38b.

1. The route stage (run 38a)
============================

``make route-evf_top THREADS=14``: 8,487 s (2 hours 21 minutes), 27.3 GB.
The global route and its repairs repeat run 37g figure for figure (72 M7
blockages, overflow 557 in CUGR's summary and 1,001 on the grid; setup
+8.4 ps, hold +14.8 ps and 16 slew violations after the repairs). The
detailed route's markers by pass:

.. code-block:: text

   20,428  5,038  4,220  1,018  507  373  313  253  177  59  37  21  18  17  16  16  6  6  6  6  6

The six that are left lie in the west channel, between x 141.7 and
147.4 um and y 37 and 46 um: five M3 spacing and one M3 short, each
between a signal and a VDD or VSS stack of the channel (at x 141.8 and
147.2 um). No M7 marker is left: the blockages along the stacks over the
partitions took the last one of runs 35b to 37d away.

Extracted timing (``reports/5_route_timing.txt``)::

    func   slow  extracted  setup WNS    -52.4 TNS     -622.5   hold WNS     23.8 TNS        0.0 ps
    func   slow  extracted  clock sinks 7357  mean 449.2  min 397.7  max 490.5  skew 92.7 ps
    func   fast  extracted  setup WNS    228.1 TNS        0.0   hold WNS      7.3 TNS        0.0 ps
    func   fast  extracted  clock sinks 7357  mean 272.1  min 241.5  max 300.9  skew 59.4 ps
    shift  slow  extracted  setup WNS   3595.2 TNS        0.0   hold WNS     13.2 TNS        0.0 ps
    shift  fast  extracted  setup WNS   4368.0 TNS        0.0   hold WNS      4.0 TNS        0.0 ps

Against run 37d: setup -52.4 ps (-128.5), hold +7.3 and +4.0 ps at FF
(+6.6 and +5.7), skew 92.7 ps at SS (119.7). The worst setup paths run
into the store's SRAMs: ``walk_select[4]`` to ``u_bank0/u_macro/ce_in``
(-52.4 ps) and the body registers to the write data (-48.6 ps). The
worst one passes two of the stage's hold buffers (BUFx2 RVT, 62.7 and
51.8 ps at SS) and an INVx1 that drives 17.3 fF at 220.8 ps of slew.

2. The ECO stage (run 38b)
==========================

The chain went on with ``make final-evf_top THREADS=14``. The ECO stage
(flow/evf_top.eco.tcl, unchanged since commit eb26b43) ran 5,503 s
(1 hour 32 minutes, 27.0 GB)::

    eco: before, setup WNS -52.4 TNS -622.5  hold WNS 7.3 TNS 0.0 ps
    eco: 6 markers from the route
    eco: 0 supply stacks taken out, 4 signal nets to route again
    eco: shift mode, setup WNS 5484.7 TNS 0.0  hold WNS -12.1 TNS -1315.0 ps
    eco: functional mode, setup WNS -27.4 TNS -117.0  hold WNS -4.5 TNS -12.3 ps
    eco: after hold repair, setup WNS -27.4 TNS -117.0  hold WNS 5.1 TNS 0.0 ps
    eco: 458 new, resized or moved instances, 916 nets touched
    eco: 53938 signal nets lose their wires and are routed again from their guides

(hold here with the partitions' 16 ps). The reroute of every signal net,
markers by pass:

.. code-block:: text

   20,186  5,294  4,292  848  418  373  353  347  202  147  12  8  7  7  2  2  1  1  1  1  1

It ends on one marker, and the stage fails as it should, keeping
``5_1_eco_failed.odb``: M3 metal spacing between
``g_lane[2].u_ingress/_034_`` and the VSS stack at (147.18, 39.96) um.
The other column of the channel's stacks (x 141.5 to 142.2 um) is taken
out between y 33 and 51 um by the route stage, so this stack is the only
one that feeds its rail's stretch of the channel, and the stage's stack
removal rightly leaves it (a scratch session ran a copy of the stage's
stack-removal code on the failed database and its marker report). The swap, final and sign-off stages did not
run.

3. What the swaps would close (runs 38c and 38d, scratch)
=========================================================

Run 38c: flow/swap.tcl on run 38a's database and SPEF in a scratch build
folder (1 thread). Run 38d: the failed ECO database extracted with the
flow's extract_corners and then flow/swap.tcl (8 threads).

.. code-block:: text

   run  input                  before            setup swaps  after             hold (func, FF)  slew violations
   38c  38a route, extracted   -52.4 / -622.5    65           +0.2 / 0          +7.3 ps          27 to 24
   38d  38b ECO, extracted     -52.2 / -696.7    74           0.0 / 0           +7.2 ps          29 to 27

Threshold swaps alone close setup at SS on both. They do not close slew:
27 pins stay over 320 ps at SS on run 38b's wires, so the electrical check
of sign-off would fail the top as it stands.

4. The slew misses: detoured repeater chains
============================================

A scratch session on run 38c's output listed the nets behind the 24 slew
violations (``report_check_types -max_slew``, SS). All but one are driven
by a repeater of the placement's repair_design (``wire``,
``max_length``; the other by an INVx4), and they run between the south
region (y below 21.6 um), the west
channel (x 139.4 to 150.9 um) and the east channel (x 237.3 to
248.8 um); the worst is ``net3401``, from (185.1, 19.8) to (147.6,
52.2) um, 699 ps at the far buffer. Its wire in run 38a runs down M7 to
the die's south edge, east on M6 at y 1.04 um to x 263 um, north on M5
over tile 3, west on M4 along the crossbar's north edge at y 109 um and
down M5 in the west channel. The global route already took that path
(its guides). Wire length, summed from each database's wires (scratch):

.. code-block:: text

   net                              37d (halos)  38a (halos and M7 blockages)
   net3401                          66 um        366 um
   u_tau/net2192                    69 um        310 um
   net2176                          60 um        235 um
   u_counters/u_drop_gate/net2828   191 um       415 um
   net3327                          124 um       312 um
   u_tau/net3507                    210 um       352 um

Run 37d's route ended with 30 slew violations on its global routes too,
so the detours are not new with the blockages, but they are longer. Run
38e (scratch, 1 thread) ran the route stage to the start of its detailed
route with the eight blockages over the crossbar left out (64 over the
tiles): overflow 964 on the grid (run 37d's), setup +8.4 ps and hold
+14.8 ps after the repairs, and 28 slew violations on the global routes,
against 16 with all 72. Leaving out the crossbar's blockages alone
therefore does not cure the slew.

Runs 38f and 38g (scratch, 1 thread, to the start of the detailed route)
try a buffer on each detoured net inside the top, committed as c49b0ee:
each net within 20% of the limit on its global route, with no partition
pin, gets a BUFx6f for its loads more than 10 um from the driver, placed
at the centre of the net's global-routing cell that lies farthest from
both ends, outside the partitions.

.. code-block:: text

   run  nets split                         setup WNS   hold WNS   slew violations on the global routes
   38f  44 (any net 10 um from its ends)   +8.4 ps     -12.8 ps   0
   38g  38 (20 um from its ends)           +8.4 ps     +14.8 ps   0

In run 38f six of the splits were short nets by the store's SRAMs and the
time-advance unit, and the faster wires took the SRAMs' write-data hold
(``fold_time[9]`` to ``u_bank1/u_macro/wd_in[41]``) to -12.8 ps; run 38g
leaves nets whose cells all lie within 20 um of their ends alone. Run
38g's route has not been through a detailed route.

5. The hold lost between the global routes and the extraction
==============================================================

Run 38h (scratch, 8 threads) loaded run 38a's database on its global
routes (``5_route_global.odb``, the netlist that the detailed route
kept), routed it globally again with the stage's own settings (overflow
1,034 on the grid), and timed the evaluator input that leads the ECO's
shift-mode hold repair, ``ev1_in_data[39]`` into tile 0, at FF in shift
mode with the partitions' 16 ps; then it read run 38a's SPEF into the
same session and timed it again:

.. code-block:: text

                                              global routes   extracted
   port reference (mean register arrival)     266.9 ps        249.4 ps
   data at u_tile0/ev1_in_data[39]            305.5 ps        286.1 ps
   u_tile0/clk                                127.5 ps        142.0 ps
     of it, clock_u_tile0_delay_11746         22.0 ps         37.5 ps
   required (24 ps uncertainty, 129.0 ps hold of the tile's view)
                                              280.4 ps        295.0 ps
   slack                                      +25.0 ps        -9.0 ps

Of the 34 ps, 17.5 ps is the port reference: the top's register tree
reads faster extracted (``clkbuf_regs_0_clk`` 37.7 to 31.2 ps), and the
ports' budgets take their reference from it. The other 14.5 ps is tile
0's clock pin arriving later, nearly all in the buffer
``clock_u_tile0_delay_11746``, whose input net ``clock_trunk_2_1_out``
runs 76 um up the west channel on M5 without a non-default rule. Its
extracted capacitance is 18.1 fF, 13.7 fF of it coupling to its
neighbours in the channel, against about 13 fF of M5 at the stage's
per-layer estimate (0.172 fF/um). 152 of the top's 1,214 clock nets,
the tree's own roots among them, carry the tree's non-default rule; the
trunk that the top's tree stage builds to the partitions does not.
Not tried: that rule on the trunk's nets, or a margin on the partitions'
inputs that follows the trunk's coupling.

6. The route stage of commit c49b0ee (run 39a, stopped)
=======================================================

``make route-evf_top THREADS=14`` on run 37c's tree, started beside the
write-up of this record and a local CI run (8 threads). Its global route
and repairs gave run 38g's figures (38 nets split, 0 slew violations,
setup +8.4 ps, hold +14.8 ps, overflow 1,001), and it kept its global
routes (``5_route_global.odb`` with the stage's input stamp) in the build
folder. Its detailed route converged more slowly than run 38a's:

.. code-block:: text

   pass     0       1      2      3      4      5    6
   39a      21,295  6,314  5,027  1,344  1,109  969  933
   38a      20,428  5,038  4,220  1,018  507    373  313

After its seventh pass 913 of the 933 markers lay in the west channel
(630 in the 10 um bin at x 140 to 150 um, y 40 to 50 um), though only 5
of the 38 split buffers stand there. Not traced: whether the split nets'
new global routes now pass through the channel that their detours had
avoided. The end of the session stopped the run.

7. Where this leaves the top
============================

- Run 38b is the nearest the top has come to a finished layout on the
  mended RTL: one M3 marker in the west channel, hold met on the
  extraction with the partitions' 16 ps, setup closed by threshold swaps
  in a scratch copy (run 38d), and 27 slew violations at SS, which
  sign-off's electrical check would fail.
- The route stage of commit c49b0ee splits the detoured nets and reads no
  slew violation on its global routes (run 38g), but its detailed route
  stood at 933 markers after seven passes against run 38a's 313 (run
  39a, stopped); the split may cost the west channel what it saves in
  slew. Its detailed route and everything after it have not finished. From the top's tree that is about
  2 hours 20 minutes of route stage, 1 hour 30 minutes of ECO (a reroute
  of every signal net, as long as the ECO finds hold to repair or the
  route leaves a marker) and about 1 hour 30 minutes of swap, final and
  sign-off on this machine.
- The west channel between y 37 and 46 um holds every marker of runs
  38a and 38b. Not tried: fewer cells there, or a route that leaves
  the channel's last stack column more room.
