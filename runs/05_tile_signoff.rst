======================================
Run 5: tile to GDS and its sign-off
======================================

The tile was taken through the clock tree, routing, fill and GDS with the
stages 4_cts, 5_route and 6_final, and the sign-off command was run on it in
full twice (out folder build/signoff/evf_tile).

The first run failed on structure (the release format's zero bits and the
ignored net bits, now listed under [[allow]]), on 16 output slews of up to
372 ps against 320 ps at SS, on 29 input ports that met logic with no buffer,
and on gate simulation from all ones, where the store's assertions judged
state before the reset had acted (now armed by the reset). The flow then
buffered every port and repaired slew with a 20% margin.

The second run passed lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc,
lvs, corners, parasitics, clocks, sdc, constrained and exceptions. It failed on:

.. code-block:: text

   slack       hold/func/FF  -0.003309 ns, xi0_data[56] to u_lane0/u_wheel/in_flit[56]$_DFF_P_/D; 4 of 7093 endpoints miss
   electrical  port_buffers  2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]
   ir          drop/VDD      1.4106 % (at most 1), 9.87 mV at clkbuf_sram_3 (48.708, 83.43)
   ir          drop/VSS      1.2694 % (at most 1), 8.89 mV at clkbuf_sram_7 (75.6, 83.7)
   record      run           runs/signoff.csv has no row for evf_tile

=============================  ==================  ==================
Figure (sign-off, run 2)       Value               Limit
=============================  ==================  ==================
Setup slack, SS                +63.8 ps            >= 0
Hold slack, FF                 -3.3 ps             >= 0
Clock insertion, SS, mean      279.7 ps            300 +/- 40 (plan)
Skew inside the tile, SS       42.9 ps (flops 31)  80 ps
Port-register skew             17.3 ps             44.5 ps
Hold buffers                   6.17% of area       < 8%
SLVT share                     0.3% of cells       28%
Utilization (sign-off)         55.2%               52% placed
Router DRC, KLayout DRC        0, 0                0
Static IR drop, VDD            1.41%               1.0%
Power at the workload          52.0 mW             (49.7 mW macros)
=============================  ==================  ==================

The hold misses are four input-port endpoints of a few picoseconds; a hold
margin of 10 ps on the global routes was not enough, and 15 ps nearly doubled
the buffers, so the fix is a hold repair on the extracted wires after detailed
routing. The two scan outputs are the last flops of their chains, which also
drive logic; the clock-tree stage now buffers every output port, tested only
through that stage. The IR drop peaks at the tops of the SRAM pin channels,
where the SRAM clock buffers sit, and needs denser M5 straps there. Note that
sign-off computes it at 49.7 mW of macro power: the kit models' own 37.3 mW
plus the specification's 12.4 mW (2.0, 1.2 and 1.5 mW per macro), which the
locked limits add to each instance. At the specification's macro power alone
the drop would be lower; that was not run.

The crossbar's clock tree placed with +11.5 ps setup and +8.4 ps hold at the
placement estimate (insertion mean 297.2 ps, skew 22.2 ps), and its global
route had no overflow, but hold repair on the global routes projected about
9% of area in hold buffers, over the 8% limit: each input bit fans out to four
clock-gated queue entries with a minimum input delay of 0. Its detailed route
was stopped after 53 minutes at 10.5 GB.

Not run: the crossbar and top to GDS, flat timing, the scan-chain flush.
