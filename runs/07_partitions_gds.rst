==========================================
Run 7: partitions to GDS with an ECO stage
==========================================

Both partitions were rebuilt from synthesis with the flow of this run. The
tile has denser M5 straps, the routing stages have new global-route layer
settings and hold margins, and an ECO stage now runs between routing and
the final stage. Run 5a had failed the tile's sign-off on hold, port
buffers and IR drop. In run 5b the crossbar's detailed route had been
stopped with a projected hold-buffer share over the limit.

IR drop in the tile
-------------------

The drop of run 5a peaked at the tops of the register files' pin channels:

.. code-block:: text

   ir  drop/VDD  1.4106 % (at most 1), 9.87 mV at clkbuf_sram_3 (48.708, 83.43)
   ir  drop/VSS  1.2694 % (at most 1), 8.89 mV at clkbuf_sram_7 (75.6, 83.7)

With M5 at a 5.4 um pitch, only one strap pair of each 8 um channel reached
above the highest M6 strap. The SRAM clock buffers at the channel tops drew
their current over up to 4 um of 18 nm followpins, about 28 ohm/um on M1
and M2 together. Each register file also fed its 3 mA through a single M5
strap and its vias. The grid was rebuilt on the routed layout of run 5a and
solved as sign-off solves it, with sign-off's instance powers and source
points. The drops are given in the following table.

========================================  ========  ========
Partition grid on the layout of run 5a    VDD       VSS
========================================  ========  ========
M5 at 5.4 um (run 5a)                     1.41%     1.27%
M5 at 5.4 um, 1.08 um over the macros     1.41%     1.27%
M5 at 2.7 um                              0.60%     0.52%
========================================  ========  ========

The tile now has its M5 straps at 2.7 um. The crossbar has no SRAMs and
keeps 5.4 um. With an even layer adjustment of 0.25, the extra straps left
51 overflows on M5 at the tops of the tile's table channels. M3 at 0.15 and
M5 at 0.10 clear them.

Hold buffers in the crossbar
----------------------------

Run 5b had 2,159 hold buffers after the clock tree (3.97% of cell area). On
the global routes, repair with a 10 ps margin added 2,264 more:

.. code-block:: text

   [INFO RSZ-0046] Found 2806 endpoints with hold violations.
       final |       0 |    2264 |            0 |    +4.1% |  10.002 |   0.000 | g_queue[3].u_queue/entry_data[254]$_DFF_P_/SI

Of the buffers from the clock-tree stage, 1,545 ran from a flop to a scan
input: 811 on queue entries, 320 on output skids and 177 on output
registers. The other 614 ran from an input port, 293 of them ahead of the
port buffer. The chains are stitched by location, so neighbouring links
join flops behind different clock gates, whose arrivals differ by up to
23 ps at FF. Each input bit reaches four clock-gated entries. Most
endpoints were a few ps short of the 10 ps margin, on estimates that read
port paths up to 8 ps longer than their extracted wires. The second repair
therefore doubled the share for misses that were mostly not there.

A minimum input delay from the launching stations was derived and not
used. A station's output flop (``SDFHx1``) switches about 30 ps after its
clock at FF. The stations are held within 20 ps of the top's mean arrival,
and the top's and the crossbar's means within 10 ps of their common target.
A station can therefore be clocked 40 ps before the crossbar's mean, and
its data can change 10 ps before that mean. No positive minimum can be
claimed, so the input budget stays at 0 and the top's flat hold check
covers the rest. Two other changes were tried on the clock-tree stage and
not kept. With the kit's delay cells freed, repair used fewer buffers
(1,827) but more area (4.60%). ``-balance_levels`` did not change the tree.

The route stage now repairs hold without margin on the global routes. The
ECO stage repairs it on the extracted wires with a 5 ps margin.

Detailed routing of the crossbar
--------------------------------

The route of run 5b had not hung. The router's log is written in 4 kB
blocks, and its last block ended at track assignment. The crossbar carries
300,000 um of global-route wire in an 84 um core, 2.5 times the tile's wire
per area, with M2 and M3 at 54% and 60% of their derated capacity. The
router's violations gather on M2, where the pins are accessed. Its global
route now holds back 60% of M2, 50% of M3 and 30% of M4, and only 10% of
M5 and 20% of M6. On the placement of run 5b this took 38% of the demand
off M2 and 23% off M3, for 5% more wire and no overflow.

The detailed route then took 2 h 22 min on three threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7602.     (pass 0, 33 min)
   [INFO DRT-0199]   Number of violations = 875.      (pass 1, 55 min)
   [INFO DRT-0199]   Number of violations = 588.      (pass 2, 36 min)
   [INFO DRT-0199]   Number of violations = 9.        (pass 3, 16 min)
   [INFO DRT-0199]   Number of violations = 0.

The router spends its time building every window over the dense wiring,
not in a few crowded spots. Only a larger outline or a lower placement
density would shorten it further, and both were left as they are.

ECO stage
---------

The stage ``eco`` writes ``5_1_eco.odb`` from the routed database, with
the route's extraction read into each corner. It repairs slew, capacitance
and setup, then hold. Cells on failing hold paths are swapped to their RVT
twins where their setup slack keeps 40 ps, since a swap keeps every wire.
What is left gets delay buffers. Unchanged cells are locked while the new
ones are legalized. Only nets whose pins changed or moved lose their
wires, and the incremental global route gives them new guides. With
nothing to repair, the routed database passes through unchanged.

The tile's extraction showed the table-load nets detoured at the tops of
the table channels, with a setup miss that the global route had not shown.
The ECO rebuffered them:

.. code-block:: text

   eco: before repair, setup WNS -371.7 TNS -1947.3  hold WNS -2.5 TNS -7.1 ps
   eco: 30 cells swapped to RVT for hold, setup WNS 13.5 TNS 0.0  hold WNS -2.5 TNS -2.5 ps
   eco: 68 new, resized or moved instances, 136 nets to reroute

In this run the untouched nets had their guides removed, so that the
router would take only the 136 touched nets. Track assignment then took
only those (853 wires), but the router still built every window of the
partition. Its first pass took 19 min on three threads and left 938
violations, mostly M1 and M2 spacing beside the new cells and shorts
against existing wires, and the second left 444. The third pass stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1/u_expander/u_egress/skid_data\[31\]$_DFF_P_/SI does not have access point

The net of that pin had not been touched. The router had ripped it up
near a new cell and found no guide to route it again. The stage now keeps
every net's guides, and on DRT-1231 it removes the wires of the named
pin's net and runs the router again, up to three times. That version has
not been run. An ECO that only swaps flavours needs no reroute, while one
that adds cells costs about as much as the repair passes of a full route.

Figures
-------

The figures of each stage are given in the following table. Clock figures
are at SS from the clock pin to every flop and SRAM clock pin. Those
marked "est." are on placement estimates and the rest on extracted wires.

===================================  ==============  ==============  ==============
Figure                               Crossbar 5b     Crossbar 7      Tile 7
===================================  ==============  ==============  ==============
Placement WNS, SS (ps)               +1.1            +1.1            +100.2
Clock tree: hold-buffer share        3.97%           3.90%           3.61%
Clock tree: mean, skew (est., ps)    297.2, 22.2     297.2, 22.2     306.5, 65.7
Global route: overflow               0               0               0
Global route: hold buffers added     2,264 (+4.1%)   473 (+0.8%)     7
Detailed route: violations           stopped         0               0
Routed: setup WNS, SS (ps)           not reached     -5.0            -371.7
Routed: hold WNS, FF (ps)            not reached     -9.3            -2.5
Routed: mean, skew (ps)              not reached     299.7, 45.4     288.4, 62.7
Routed: hold-buffer share            projected 9%    4.68%           3.60%
ECO: hold-buffer share               not reached     5.68%, not      stopped
                                                     rerouted
===================================  ==============  ==============  ==============

The crossbar's ECO was run up to legalization in a scratch folder: 130
swaps and 598 more buffers bring hold to the 5 ps margin at 5.68% of cell
area, with 1,285 nets to reroute.

Not run or not finished
-----------------------

The tile's ECO stopped on DRT-1231 after 45 min. The changed stage, which
keeps every net's guides and retries the router after destroying the wires
of the net named in the error, was run once more and stopped on the same
pin in the router's second iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1/u_expander/u_egress/skid_data\[31\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 216 DRT-1231

The error that reaches Tcl carries only the message number, so the retry
found no pin name and gave up. The net is a scan link that the ECO did not
touch. The tile's final stage, its views and its sign-off run
were not reached, so the new grid's drop has not been measured by sign-off and the
fast view's clock-to-output was not checked. The crossbar's ECO was run only
up to legalization, in a scratch folder, and its final stage, views and
sign-off were not run. Neither partition has a row in ``runs/signoff.csv``.

Crossbar sign-off without the ECO (run 7c)
------------------------------------------

The crossbar's routed database was taken through the final stage without
its ECO, with views written one corner per session, and run through the
full sign-off command, which ended with:

.. code-block:: text

   SIGNOFF FAIL evf_xbar (not signed off): 22 passed; failed: design, gatesim, slack, electrical, record

DRC, LVS, routing, IR drop, clocks, constraints, exceptions, crossings,
equivalence, power, coverage, bench and mutants pass. The failures read:

.. code-block:: text

   FAIL  slack        23 of 30 items passed
         fail setup/func/SS: -0.004967 ns, u_switch/grant_q[14] to g_queue[1].u_queue/in_ready; 1 of 10614 endpoints
         fail hold/func/FF: -0.009319 ns, in_data[71] to g_queue[1].u_queue/entry_data[199]; 174 of 10614 endpoints
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 28 pins over; worst output1995/A 0.4577 ns (at most 0.32)
   FAIL  gatesim      10 of 20 items passed
         fail final/test=workload: fails from seed2: evf_wheel.sv:702: Assertion failed in evf_tb.dut.u_tile0.u_lane0.u_wheel

Its design check also failed, because the configuration named the bench's
memory models while the design file listed none; the design file now lists
them. The gate simulation passes the synthesis netlist at every start state
and the final netlist at seeds 1 and 3 and with all ones. At seed 2 the
assertion fires 4 ns into every test. The tile's reset pipeline (two flops)
can start as 1 and then 0, which gives the lane one reset cycle, arming its
checks, and then one cycle out of reset with a random state before the
reset arrives. This was reasoned from the RTL and the log and not proved. Once the
assertions armed only after 16 reset cycles in a row, sign-off's gate
simulation of the same final netlist passed all 20 runs, seed 2 included.
The slack and slew misses are what the ECO stage repairs, which was not run
on the crossbar.

Tile sign-off without the ECO (run 7d)
--------------------------------------

With the ECO stopped, the tile's routed database was taken through the
final stage and the full sign-off command in the same way:

.. code-block:: text

   SIGNOFF FAIL evf_tile (not signed off): 24 passed; failed: ir; open: slack, electrical, record
   fail setup/func/SS: -0.37167 ns, load_data[38] to u_lane1/u_expander/u_fanout_table/u_macro/wd_in[38]; 31 of 7093 endpoints
   fail hold/func/FF: -0.002534 ns, ...g_spill_entry[1].data_q[20]/QN to ...g_queue_entry[7].data_q[5]/SI; 2 of 7093 endpoints
   fail slew/func/SS: 34 pins over; worst hold1853/A 0.4853 ns (at most 0.32)

The IR drop is 0.60% on VDD and 0.52% on VSS, the same as the flow's own
solver gave, so the denser M5 straps meet the partition's 1.0%. The ir
check failed only because the pending list still held the old IR row,
which is now removed. DRC, LVS, gate simulation, equivalence, clocks (mean
insertion 288.3 ps, skew 40.5 ps), bench, coverage and mutants pass. The
setup miss is the table-load path of run 7a, which the ECO repairs, and
the port buffers of run 5a's miss are in place.

