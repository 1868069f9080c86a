============================================================
Run 8: the top's clock tree and a first pass to GDS
============================================================

The top was taken from placement through its clock tree with the stage
scripts evf_top.cts.tcl, evf_top.route.tcl and evf_top.final.tcl, on the
committed RTL (store of commit d5dd653), in scratch build folders. The
partition views under build/ came from placement with an ideal clock, so
their arcs did not yet carry the partitions' insertion. The runs therefore
read a tile view written by views.tcl from the tile's final database and
SPEF, and a crossbar view written the same way from its clock-tree database
on estimated wires. The tile's insertion is taken from its final clock
report (279.7 ps mean, 266.1 to 309.0 ps) and the crossbar's from its
clock-tree estimate (297.2 ps, 286.3 to 308.5 ps).

Clock tree
----------

The partitions' and SRAMs' clock pins are cut from the clock before the
builder runs, so that it builds the register tree alone. The SRAMs then hang
on the net above the nearest ungated leaf. Each partition pin gets a branch
from the port: a trunk of BUFx12 every 75 um along the south region and up
the channel beside its tile pair, and a buffer 2 um outside the pin. The
register tree is held back by delay buffers at its root until no branch is
late, and each branch is then trimmed up to the top's mean less its
partition's insertion, the last step taking whichever buffer size lands
nearest. Common delay at the port brings the mean to the slice's 480 ps
latency target.

The first tree spread the top's registers over 129 ps. The builder treats
the 63 clock gates as macro sinks, clustered four at a time over up to
267 um, so the gated registers' means lay between 444 and 562 ps against
475 to 540 ps for the ungated tree:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 267.3 um.
   g_lane[4].u_egress/u_out_gate   64 sinks  mean 443.8
   u_far/u_skid_gate               64 sinks  mean 562.5

The script now balances each clock gate to the middle of the ungated range,
and each ungated leaf into a window of 60 ps about it: early groups get delay
buffers on their clock pin, late ones move to an earlier net of the ungated
tree within 50 um. The builder also moves each clock gate to the middle of
its registers, at times onto a partition (g_spill[3]'s gate went from
(231.6, 12.2) to (277.7, 53.5) um, inside u_tile3), and legalization then
moved it 35 um away after the balance had been measured, which opened its
registers to 432 to 486 ps. The tree is now legalized before it is
measured.

The following table gives the insertion at SS on estimated wires for three
versions of the stage on the same netlist: the builder's tree alone before
repair, the gates balanced by their mean on the unlegalized tree, and the
script as it stands, both of the last after repair.

=====================================  ==========  ==========  ==========
Sinks at SS (ps)                       Builder     Gates by    Gates and
                                       alone       mean        leaves
=====================================  ==========  ==========  ==========
Top flops, minimum                     435.6       431.6       456.1
Top flops, maximum                     564.4       527.2       522.1
Top flops, skew                        128.8       95.6        66.1
Top flops, mean                        494.1       483.5       486.5
SRAM ``u_bank0``, ``u_bank1``          513.7       506.8       506.7
``u_tile0`` to ``u_tile3`` clock pins  211 to 214  202 to 204  205 to 206
``u_xbar`` clock pin                   196.2       189.3       189.3
Flat window (pins plus insertion)      436 to 564  432 to 527  456 to 522
=====================================  ==========  ==========  ==========

Each partition's flat mean, its pin's arrival plus its own insertion, lies
within 1.6 ps of the top's mean (484.9 to 486.5 ps against 486.5 ps). The
flat window is 66.1 ps against the specification's 100 ps, the top's own
skew 66.1 ps against 80 ps, and the latest sink is at 522 ps against the
595 ps cap.

Timing after the tree
---------------------

On estimated wires, after port buffers, repair and hold repair with a 6 ps
margin:

.. code-block:: text

   func   slow  estimated  setup WNS    -86.9 TNS    -4229.9   hold WNS      6.8 TNS        0.0 ps
   func   fast  estimated  setup WNS    193.9 TNS        0.0   hold WNS      3.3 TNS        0.0 ps
   shift  slow  estimated  setup WNS   3924.9 TNS        0.0   hold WNS      6.8 TNS        0.0 ps
   shift  fast  estimated  setup WNS   4788.1 TNS        0.0   hold WNS      3.3 TNS        0.0 ps

The setup miss is the store's write stage and free-map candidate paths, the
placement's -77.0 ps plus the top's own skew. Hold repair inserted 3,135
buffers, 3.58% of the cell area against the 8% limit. Setup repair after the
tree is bounded to 20 iterations without the last-gasp moves, which ran for
over ten minutes on one store path without improving it.

Routing
-------

A global route of the tree's database, with a flat 25% layer adjustment,
overflowed by 21,902 after three congestion passes (21,497 after ten), most
of it within 15 um of the west and east die edges:

.. code-block:: text

   M5              872339        166589           19.10%             0 / 10 / 3505
   M6              732268        111529           15.23%            12 /  0 / 7132
   M7              897304         67863            7.56%             0 /  9 / 8322
   Total          4625655        975173           21.08%            22 / 27 / 21902

The clock-tree stage had buffered every port, and the 1,064 evaluator ports
run straight to tile pins 2.3 um inside the die edge. Their 960 buffers
filled that strip, and their wires crossed the tiles on M5 to M7. The evaluator
ports now keep no buffer at the top, since the tile buffers each of them
itself. Without those buffers, and with the route stage's own layer
adjustments (M2 50%, M3 40%, M4 25%, M5 15%, M6 and M7 20%), three passes
left an overflow of 498, and ten passes 289 (M5 183, M6 63, M7 37) in four
minutes. The two changes were not tried apart.

The route stage itself, with its 50 congestion passes on the database
without those buffers, had not finished its first global route after an
hour on 4 threads and was stopped, so no detailed route was reached. The
remaining overflow sits where the tiles' inner-edge pins meet the channel
between the tile rows (x 100 to 140 um and 240 to 280 um, y 80 to 120 um),
and the next attempt should spread those pins or open the channel before it
raises the pass count.

Fill and GDS
------------

The final stage was run on the clock-tree database, as a test of its fill,
netlist, GDS and clock report. KLayout merged the kit's cells and the tile's
own GDS into a 62.9 MB layout. The crossbar has no GDS yet, so its cell is
left empty, and reports/6_final_gds.txt says so. The clock report gives the
same figures as the tree's at SS and, at FF, the top's flops at 273.9 to
331.8 ps (mean 295.1) against 294.8 to 295.5 ps for the tiles' means. The
crossbar has no FF insertion figure, so the flat window at FF is not given.

Sign-off
--------

The sign-off command was run with the checks that need no routed wires, on
the clock-tree database and on the filled database with its GDS:

.. code-block:: text

   PASS  lock, size, placement, grid, macros, crossings (7 of 7 items)
   N/A   antenna      the kit has no antenna rules
   FAIL  structure    fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, xs_rx_data[0], xs_rx_data[1], xs_rx_data[2], xs_rx_data[3] and 2 more
   FAIL  routing      fail opens: 47348 of 47681 signal nets open (no detailed route)
   ERROR levels       error run: macro evf_xbar: there is no file build/evf_xbar/6_final.gds
   ERROR parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners
                      error run: extraction found no routed net

The seven unread inputs are bits 5 to 0 of ``xs_rx_data``, whose fields the
link receiver writes itself, and ``apb_penable``, which only an assertion
reads. They are now listed with their reasons, and structure passes.

The crossings check asked for the synchronizers of the APB handshake, the
two resets and the staging registers that the handshake qualifies, which
signoff/evf_top.toml now lists. The top's scan chains 20 to 23 hold 1,794 to
1,797 flops each on ``clk`` and chain 24 holds 130 on ``pclk``. None mixes
the clocks or ends on a synchronizer's first stage.

Not run or not checked
----------------------

No detailed route of the top was reached, so there is no routed database,
no router or KLayout DRC count, no extracted timing, no sign-off timing,
power or IR figure, and no LVS. The route attempt was made on the tree of
the previous script version with the 988 port buffers taken out of its
database by hand, which the script now leaves out itself; the script's own tree gave
the same clock figures. The crossbar's insertion and view rest on its
clock-tree estimate, and both partitions' insertions will move when their
final views land. The flat window adds each partition's own measured spread
to its pin's arrival and is an estimate until flat timing is run. Gate-level
simulation, the bench, coverage, mutants, equivalence and the scan flush
were not run on the top.
