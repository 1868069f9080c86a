==================================================================
Run 27: the fix stage's full reroute, a second swap, and sign-off
==================================================================

Run 26's top passed sign-off's routing, clock, DRC and LVS checks after
its swap stage and missed slack (hold -1.75 ps on one scan link) and
electrical (2 slew pins). This run takes run 26's swap-stage database
through the fix stage as commit 1747b2d has it (hold buffers to 5 ps,
16 ps more into a partition, slew buffers beside the drivers of nets to
and from partitions, then every signal net routed again from its
guides), then through the threshold swaps a second time on the
rerouted wires (commit 98cb8e5), and signs the result off in the
checkout. The partitions are those of runs 20a and 18b.

1. The fix stage
================

``make final-evf_top THREADS=11 FINAL_FROM_evf_top=5_3_fix`` on run 26's
build (``build/evf_top/reports/5_3_fix.txt``):

.. code-block:: text

   before, func mode: setup WNS 0.1 TNS 0.0  hold WNS -9.1 TNS -144.7 ps  slew violations 2
   slew violations at: g_lane[3].u_ingress/_451_/Y, g_lane[3].u_ingress/_416_/Y
   after 2 buffers on nets to or from partitions: setup WNS 0.1  hold WNS -9.1 ps  slew violations 0
   after hold repair: setup WNS 0.1 TNS 0.0  hold WNS 5.0 TNS 0.0 ps  slew violations 0
   197 new, resized or moved instances, 394 nets touched
   router violations 0, nets breaking antenna rules 0
   after reroute: setup WNS -29.7 TNS -86.5  hold WNS 1.7 TNS 0.0 ps  slew violations 2

   stage wall time 9,479.4 s (2 h 38 min) on 11 threads, peak 24.2 GB

The detailed route's markers after each pass (11 threads; the last 70
minutes shared the machine with run 28's tree and route stages on 8 more
threads):

.. code-block:: text

   24,845  6,878  6,503  1,308  653  478  314  306  231  140  53  20  17  17  1  1  0

so the reroute of every net from its guides converged in 17 passes where
run 26's kept-wire attempts had stopped on DRT-1231 or stayed at 512
markers. The new wires moved the timing, though: the stage report of the
fix stage's database, in a session of its own, read

.. code-block:: text

   func   slow  extracted  setup WNS    -54.7 TNS     -137.1   hold WNS     18.0 TNS        0.0 ps
   func   fast  extracted  setup WNS    240.6 TNS        0.0   hold WNS      1.7 TNS        0.0 ps
   shift  fast  extracted  setup WNS   4491.4 TNS        0.0   hold WNS     -8.7 TNS      -15.4 ps

with the worst setup path from ``u_store/body_from_b[5]`` into the write
data of ``u_store/u_bank1/u_macro`` (arrival 1,342.9 ps), the store's
bank-write path that run 26's extraction had also read worst before its
swap stage (-33.5 ps).

2. The second threshold swap
============================

Since threshold swaps keep every wire, they belong after the last
reroute. The swap stage (flow/swap.tcl) now takes its input and output
from ``SWAP_INPUT`` and ``SWAP_OUTPUT`` and runs a second time at the
top, from the fix stage's database and SPEF to ``5_4_swap``, and the
top's final stage starts from there (flow/flow.mk). Rerun with the
changed script, the first swap stage wrote a database byte for byte the
same as before (sha1 6b565cf...), so the fix stage's stamp held.

.. code-block:: text

   swap: before, setup WNS -54.7 TNS -137.1  hold WNS 1.7 TNS 0.0 ps  slew violations 2
   swap: 20 cells swapped for hold, setup WNS -54.7 TNS -137.1  hold WNS 4.1 TNS 0.0 ps
   swap: 28 cells swapped for setup, setup WNS 0.4 TNS 0.0  hold WNS 4.1 TNS 0.0 ps
   swap: 0 cells swapped for slew, ... slew violations 2
   stage wall time 103.9 s; final stage 147.2 s

The stage report of ``5_4_swap`` reads setup +0.4 ps at SS and hold
+4.1 ps at FF in func mode, and in shift mode still -8.7 ps at FF on
``scan_in[20]`` into the scan input of
``g_spill[1].u_spill/skid_data[26]``. Sign-off and flat timing read
+4.1 ps at FF in shift mode on the same database (sections 3 and 5);
run 26 showed the same difference (-13.2 ps in the stage report, -1.75 ps
in sign-off). Why the stage report's shift session reads the port path
lower has not been found.

3. Sign-off
===========

``signoff run -j 7 signoff/evf_top.toml --out build/signoff/evf_top`` in
the checkout (signoff 1.6d, 44 minutes, beside run 28's route on 8
threads):

.. code-block:: text

   SIGNOFF FAIL evf_top (not signed off): 26 passed; failed: ir, slack; open: electrical, record;
     not applicable: frozen, antenna, rebuilt, faults
   FAIL  slack   36 of 37 items passed
         fail pending/*: nothing fails under the pending row evf_top:slack: remove the row
   OPEN  electrical  11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst g_lane[3].u_ingress/_268_/A 0.3298 ns (at most 0.32),
              g_lane[3].u_ingress/_323_/A2 0.321 ns (at most 0.32)
   FAIL  ir      0 of 2 items passed
         fail drop/VDD: 6.0473 % (at most 2), 42.3 mV at u_tile1 (72.558, 46.38)
         fail drop/VSS: 6.0207 % (at most 2), 42.1 mV at u_tile3 (315.666, 43.548)

Every timing item passes: setup +0.42 ps at SS and hold +4.13 ps at FF,
in func and in shift mode, at every corner; the evf_top:slack row is
removed. Routing (no marker), clocks (port skew 39.6 ps against
44.45 ps), DRC, LVS, equivalence, gate simulation, bench, coverage and
the rest pass. Figures from sign-off's report: cell area 6,710.6 um2,
wire 494,204 um, 582,939 vias, clock latency 469.9 ps at SS, the top's
own skew 114.9 ps, clock slew 52.8 ps, power 230.5 mW at TT on the
bench's workload (220.0 mW of it in the macros: the four tiles, the
crossbar and the store's two SRAMs), 115,902 cells in all levels.

The two slew pins are new. Run 26's two (``_451_/Y`` and ``_416_/Y``)
got their buffers and pass. ``_268_/A`` is the input of an INVx1 at
(140.9, 62.1) um, about 44 um from its driver, the SLVT BUFx4f
``g_lane[3].u_ingress/wire3396`` at (148.2, 25.7) um; ``_323_/A2``
hangs, with the hold buffer ``hold6130``, on the crossbar output
``out_data[226]``. Both nets came out of the reroute longer than before,
and no stage after it buffers a net.

4. IR drop: run 26's pass re-read
=================================

Run 26's sign-off, made in a clone of the checkout with run 26's build
copied in, read 0.95% and 1.06%. Its IR script's instance power gives
``u_tile0`` to ``u_tile3`` and ``u_xbar`` 0.0 W, where this run's gives
each tile 0.0520 W and the crossbar 0.0017 W: the clone held no sign-off
runs of the partitions, and the power check took them at nothing. With
the partitions' power, sign-off puts each partition's current on one
node, as in run 24a, and reads 6.05% and 6.02%. Run 26's figures
therefore do not count, the IR pass claimed from them is withdrawn, and
the evf_top:ir row is back as a "tool:" row. The project's own check
with each partition's current spread along its pins stands in
(``make ir-spread`` on this run's database and sign-off's instance
power):

.. code-block:: text

   PASS VDD  drop 5.98 mV = 0.85% (at most 2.0%) at clkbuf_5_30_0_clk_regs,247.2120,186.0300
   PASS VSS  drop 4.96 mV = 0.71% (at most 2.0%) at clkbuf_5_15_0_clk_regs,170.7480,167.9400

5. Flat timing
==============

``SIGNOFF_ROOT=build/signoff OUT=build/checks/flat_timing
FLAT_CROSSINGS=scripts/evf_top.crossings FLAT_GROUPS=1
scripts/flat_timing.sh evf_top`` on this run's sign-off outputs and those
of runs 23a and 23b:

.. code-block:: text

   FLAT func   slow  setup WNS      0.4 TNS        0.0   hold WNS     16.0 TNS        0.0 ps
   FLAT func   fast  setup WNS    235.5 TNS        0.0   hold WNS      4.1 TNS        0.0 ps
   FLAT shift  slow  setup WNS   2406.8 TNS        0.0   hold WNS     16.0 TNS        0.0 ps
   FLAT shift  fast  setup WNS   3526.0 TNS        0.0   hold WNS      4.1 TNS        0.0 ps
   PASS func   slow  insertion     528.5 ps at most, limit 595
   FAIL func   slow  skew          114.9 ps over every sink, limit 100
   PASS func   slow  skew u_tile0..3   62.0 ps inside the partition, limit 80
   PASS func   slow  skew u_xbar       42.0 ps inside the partition, limit 80
   PASS func   fast  skew           84.3 ps over every sink, limit 100
   FLAT FAIL: evf_top

Worst hold at FF by crossing group (from ``crossings_fast.txt``):

.. code-block:: text

   tile to station              +10.7 ps   u_tile3/u_spill/out_data[47] -> g_spill[3].u_spill/out_data[47]
   station to crossbar          +80.1 ps   g_lane[3].u_egress/out_data[17] -> u_xbar/g_queue[3].u_queue/entry_data[145]
   crossbar to station           +4.4 ps   u_xbar/.../g_output[5].u_output/out_data[34] -> g_lane[5].u_ingress/skid_data[34]
   station to tile              +45.3 ps   g_lane[1].u_ingress/out_data[18] -> u_tile0/u_lane1/u_wheel/in_fields[12]
   store and link into crossbar +29.7 ps   u_store/rj_data[13] -> u_xbar/g_queue[9].u_queue/entry_data[13]
   crossbar into store and link  +7.7 ps   u_xbar/.../g_output[8].u_output/out_data[60] -> u_link/xs_tx_data[60]

Flat timing now misses only the flat skew, which the top's own
registers set (413.7 to 528.5 ps at SS); run 28 changes the tree stage
for it.

6. Open after this run
======================

- electrical: the two slew pins above. A buffer on either net needs a
  reroute, and the fix stage's reroute of every net is what made them.
- ir: a "tool:" row (section 4), the own check passing.
- record: no row, since the run is SIGNOFF FAIL.
- flat skew 114.9 ps at SS against 100.

7. The top on the partitions' views against flat timing
=======================================================

``FLAT_DIR=build/checks/flat_timing scripts/views_vs_flat.sh evf_top``
times run 27's top (sign-off's netlist and SPEF) with each partition as
its timing model (runs 20a and 18b, one corner per session) and compares
the worst setup and hold into and out of each partition copy with the
flat timing of section 5, in both modes at SS and FF: 80 of 80 items
within the stated margins (setup 44 ps in func mode and 500 ps in shift
mode, hold 30 ps). Excerpt (ps):

.. code-block:: text

   func   slow  into_u_tile0 setup     flat     41.3  views     67.9  difference   +26.6
   func   slow  into_u_xbar setup      flat    171.2  views    204.5  difference   +33.3
   func   slow  out_of_u_tile0 setup   flat     80.8  views     68.2  difference   -12.6
   func   slow  out_of_u_xbar hold     flat     80.6  views    105.1  difference   +24.5
   func   fast  into_u_tile0 hold      flat      7.1  views     22.4  difference   +15.3
   func   fast  into_u_xbar hold       flat     25.8  views     38.8  difference   +13.0
   func   fast  out_of_u_tile0 hold    flat     12.6  views     24.4  difference   +11.8
   func   fast  out_of_u_xbar hold     flat      4.4  views     17.1  difference   +12.7
   shift  slow  into_u_xbar hold       flat     52.5  views     38.9  difference   -13.6
   VIEWS PASS: evf_top

The views read hold 11.7 to 24.5 ps better than flat timing at every
crossing in func mode, since the models carry no OCV and the top takes
its port reference among its own registers; this is why the fix stage
holds paths into a partition 16 ps above the top's own margin, and why
the top's hold is judged flat.

8. Other own checks on run 27
=============================

``make physical-checks-evf_top`` on ``build/evf_top/6_final.odb``:

.. code-block:: text

   PASS   hold_buffers   1636 buffers, 1.78% of 6696.1 um2 of cell area, limit under 8%
   PASS   slvt_share     1508 of 46476 cells SLVT, 3.2%, limit 28%
   PASS   channels       5 channels, 9.43 to 11.52 um, limit 12

``make scan-flush-evf_top`` on sign-off's final netlist: ``SCAN PASS:
evf_top, 25 chains``, 7,473 flops on the chains and 7,473 in the module.
