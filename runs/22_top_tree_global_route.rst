=========================================================
Run 28: the top's tree balanced on global-route parasitics
=========================================================

Runs 24a, 26 and 27 left the top's own registers spread over 114.9 to
122.0 ps at SS on the extracted wires, against 69.3 ps on the tree
stage's placement estimate, and the flat skew over 100 ps. On run 26's
tree-stage database a global route's parasitics predicted the extracted
arrivals (correlation 0.981, deviation 7.0 ps about a common offset of
39.9 ps) where the placement estimate did not (0.828, 22.2 ps;
runs/20_top_strap_abstract.rst, section 6). This run changes the tree
stage to balance on that prediction and routes the result. The flow is
that of branch tree-gr (commit 307b11c, on commit 1747b2d), run in a clone
with run 26's placement and the partitions of runs 20a and 18b; the
final stage starts from the first swap stage, since the branch predates
the second (commit 98cb8e5).

1. The change
=============

After the timing repair of the tree stage (flow/evf_top.cts.tcl, section
"Balance on global routes"), the placed design is routed globally with
the route stage's layer settings, and each register's arrival at SS on
the global routes, less its arrival on the placement estimate, less the
mean of that difference over all registers, becomes its correction.
On corrected arrivals:

- the early register root is delayed, one BUFx4 at a time, each step
  measured, while it lies more than half a step below the later root's
  mean and its own latest register stays within 5 ps of the latest of all;
- each group of registers (behind one clock gate, or on one leaf of the
  ungated tree) whose earliest register lies more than 60 ps below the
  latest register gets whole BUFx4 steps, at the gate's clock pin or in
  front of its own registers, towards the middle of that window, never
  past the latest register by more than 5 ps;
- the partition branches are trimmed again to the new register mean, the
  common delay at the port is taken back, buffer by buffer, to the 480 ps
  target, and hold is repaired again.

Delay is only added. The partitions' clock pins take no correction,
since run 26's extraction read them within 4 ps of the estimate while a
global route reads them 30 ps earlier than the registers' offset would
say.

2. Trials on run 26's placement (4 threads, outside the flow)
=============================================================

.. code-block:: text

   trial  where the correction was read        registers, fresh global route of the stage's database
   -      run 26's tree (no correction)        422.1 to 541.2 ps, spread 119.1 ps (extracted: 117.6)
   1      before the port buffers and repair   not kept: the route read a common offset of 93.5 ps
                                               and the gated tree earlier than the ungated one,
                                               where the finished tree reads 36.4 ps and 48.5 ps later
   2      after repair, fixed 25 ps steps,     439.6 to 552.0 ps, spread 112.4 ps; the root's two
          groups padded at their own pin       steps added 57 ps, and a padded buffer of the ungated
                                               tree that also drove leaf buffers delayed 23 groups,
                                               some already late, by 70 to 76 ps
   3      after repair, measured root steps,   442.5 to 525.9 ps, spread 83.4 ps (1st to 99th
          ungated groups padded in front of    percentile 444.7 to 522.4 ps); the stage's own
          their registers (commit 307b11c)     correction 448.7 to 523.6 ps, 75.0 ps

Trial 3's stage log:

.. code-block:: text

   cts: 7343 registers on global routes, common offset 36.2 ps
   cts: registers on corrected arrivals 422.4 to 540.5 ps
   cts: root clkbuf_regs_0_clk/A, 3628 registers, corrected mean 448.8 ps
   cts: root clkbuf_0_clk/A, 3715 registers, corrected mean 497.8 ps
   cts: root clkbuf_regs_0_clk/A, 2 delay steps, corrected mean 497.4 ps
   cts: 2 root and 167 group delay buffers, registers on corrected arrivals 471.0 to 546.0 ps
   cts: 1 common delay steps taken back, register mean 479.9 ps

In trial 2, the corrected arrivals of the gate groups of lanes 2 and 3
beside the crossbar fell by 65 ps between the stage's own global route
and a fresh one of the stage's output, 24 ps of it the common delay taken
back and 41 ps a change in the route, so the correction is only as good
as the route it reads.

3. The run
==========

``make final-evf_top THREADS=8`` in the clone, from the tree stage:

.. code-block:: text

   clock tree stage   688.3 s
   tree stage report  func slow estimated  setup WNS -58.8 TNS -1263.9  hold WNS 6.1 ps
                      clock sinks 7345  mean 480.3  min 435.6  max 536.0  skew 100.4 ps (estimate)
                      top flops, global-route correction  448.7  523.6  skew 75.0 ps
   route stage        global route overflow 0, 574,854 um (584,195 um after the repair's reroute)
                      on global routes, setup WNS -80.2 TNS -4507.9  hold WNS -46.5 TNS -17231.3 ps
                      after the repair: setup +0.46 ps, hold -4.93 ps (TNS -12.06 ps)

The setup miss on the estimate (-58.8 ps) is the balance itself: the
estimate no longer sees the arrivals that the balance aims at. On the
global routes the route stage's repair took the top to setup +0.46 ps and
hold -4.93 ps, against +0.14 ps and -8.20 ps in run 26.

Detailed route markers after each pass (8 threads; CI and other runs
beside it part of the time):

.. code-block:: text

   24,711  7,337  6,154  1,188  695  572
   then 419  208  106  38  17  17  17  4  20  13  6  5  5  1  1  1  1  1  0 (clean after 28 passes)

Extracted, after the route stage (``reports/5_route_timing.txt``):

.. code-block:: text

   func   slow  extracted  setup WNS    -42.5 TNS    -1212.0   hold WNS     15.9 ps
   func   slow  extracted  clock sinks 7345  mean 482.9  min 440.8  max 535.5  skew 94.7 ps
   func   fast  extracted  setup WNS    225.6 TNS        0.0   hold WNS     -5.4 TNS  -12.2 ps
   func   fast  extracted  clock sinks 7345  mean 301.7  min 267.7  max 353.5  skew 85.7 ps

The top's registers spread over 94.7 ps at SS extracted, against 117.6 ps
in run 26 and 114.9 ps in run 27, with the mean at 482.9 ps. Setup
(-42.5 ps) and hold at FF (-5.4 ps) are before the swap stage; the swap,
fix and second swap stages, sign-off and flat timing of this run have not
been run, so its flat skew with the partitions is not yet known.
