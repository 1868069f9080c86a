=====================================================================
Run 30: three RTL mends, the sustained throughput, a new layout begun
=====================================================================

This run takes three RTL defects and a sustained throughput figure into
the design and its testbench, rebuilds both partitions on the mended RTL
from an empty build folder on a new machine (15 cores, 47 GB), and starts
the top on the same RTL with a change to its placement for the channel
that held run 29d's detailed route.

1. RTL mends
============

Each mend has a test in the project's testbench that fails on the RTL of
commit c701c8c and passes on the mended RTL. The bench has twelve runs,
the most that sign-off's bench check allows, so each test sits in an
existing run.

**Unprompted event against a step already decided** (test=stall). The
TAU decides a step from a snapshot of the idle inputs sampled three edges
earlier and loads ``time_now`` six edges after that sample. An evaluator
that woke without a prompt in those edges was taken with the old time,
and its flit of T+1 reached its wheel behind the new time T+20, was
discarded and counted late. The lane's input FIFO now holds
``evK_in_ready`` low for the 6 edges after the last edge at which its
evaluator was asleep (``evK_idle`` high, no valid, no released event
offered or taken), and reports the lane busy in the cycle after it
refuses an offered event. An offered released event ends the hold, so a
prompted evaluator loses no cycle. The tile's ports are unchanged. On the
old RTL the test fails with::

    BENCH FAIL: time moved from 143 to 163, expected one of 144 (earliest
    event 144) (test stall, ev0 emits unprompted 2 edges after the last
    idle rise, fanout delay 1 to wheel 0, ...)

and for a peer-slice entry with ``flit of time 104 leaves on xs_tx at time
123, not later than the slice's time``. The event is now taken at the new
time and released at its stamp plus its delay, for every d from 0 to 9.
A hold one edge shorter loses d = 2 in a scratch testbench.

**Core-domain access cut by a core reset** (test=apb_reset). The request
synchronizer into ``clk`` was reset by the core reset, so the core took
the reset for the request having fallen and served the cut access again.
It no longer has the core reset, and the core's ready level stays low
after a reset until the request is low and the bridge has seen the ready
level low (a second synchronizer returns what the bridge saw). The merged
bridge still failed the test with ``write of 004 leaves 0 on apb_prdata,
expected 3``: the read register, loaded when the core starts an access,
sat behind a clock gate that the core reset opens, so the reset loaded it
with the cleared ``SLICE``. Its gate now ignores the reset. The test
sweeps 52 trials (setup phase ending 30 ns before to 10 ns after the fall
of ``rst_n``, resets of 4 to 23 cycles); on the old RTL every trial fails,
27 with ``SLICE`` left at 9. A reset too short for the bridge to see
before it ends now keeps accesses from completing normally until 8
``clk`` plus 6 ``pclk`` cycles after its fall (interface specification,
section 6), and the test's last read waits for that bound. The reset
proof (``make reset-proof``) gains a task that claims an access in
progress when the core enters reset is never served after it; it is
proved by PDR and fails on a planted bridge fault.

**Far flit passed by a decided step** (test=link). With the link down and
up again, ``xs_safe_time`` gives no bound, and a peer flit of 220 that
arrived while a step from 180 to 240 was being broadcast was stored as
far, never counted late, and released after the time had wrapped. Each of
the store's five input queues now compares an arriving flit's time with
the store's registered copy of ``time_now``; a flit behind it is taken
from its writer, not stored, and counted in ``LATE_COUNT``. On the old
RTL the test fails with ``time moved from 240 to 2147483887 with no event
pending``.

After the mends the bench passes 16 of 16 items (commit 44f56e5).

2. Sustained throughput
=======================

The workload run is now a closed loop under uniform random fanout: each
evaluator has 32 nets of one fanout entry with a uniformly random wheel
and a delay of 1 to 31, drawn without rejection, and answers each
released event at the next edge with one event on a random net, so 640
events stay in the slice. After 40 steps of warm-up the figure counts
releases over 100 whole steps. On the mended RTL (bench of commit
44f56e5):

.. code-block:: text

    bench: 640 events in flight, 100 steps, 3802 releases in 6036 cycles, 0.630 per cycle
    bench:   step of 60.4 cycles: 17.0 to the first release, 21.6 releasing, 1.0 to the last answer, 20.7 to the new time
    bench:   first release of wheels 0 to 7 after the time change: 17.0 19.0 21.0 23.0 25.0 27.0 29.0 31.0
    bench: 1024 events in flight, 50 steps, 3105 releases in 7434 cycles, 0.418 per cycle

About 51 cycles of a step are fixed: 17 from the time change to wheel 0's
first release, 14 more until wheel 7's, 1 to the answer and 19 from the
answer to the next time. The target of 4.0 is missed and stands in
signoff/pending. The burst into empty wheels, the fabric rate, reaches
4.414 (``burst_events_per_cycle``). The figure on the RTL before the lane
mend was 0.621.

3. Channel change at the top's placement
========================================

Run 29d's detailed route spent hours on one spot of the west channel,
whose bins the tree stage's ``repair_design -max_wire_length 60`` took
from 54% to 72% of cell area. The repeaters sit on long nets such as the
table-load data from the bridge in the south region to the table
registers beside tile 1, and were legalized into the channel without its
partial blockage. The top's placement now makes the same cut before its
first repair and runs global placement again incrementally with the
blockages in place (flow/evf_top.place.tcl). It added 3,621 repeaters.
Tried on a scratch build with the tile of commit c701c8c and this run's
crossbar (``scripts/channel_density.tcl``, west channel, 5 um bins):

==================================  ========  ========  ========
Database                            y 35-40   y 40-45   y 45-50
==================================  ========  ========  ========
Run 29d, tree stage                 0.72      0.72      0.68
Trial, placement                    0.51      0.59      0.56
Trial, tree stage                   0.65      0.66      0.65
==================================  ========  ========  ========

The trial's tree stage estimated setup at -13.9 ps at SS and hold at
+5.8 ps at FF. Its route stage and detailed route were not run.

4. The top on the mended RTL
============================

Run 30d builds the top on commit 44f56e5's RTL with the placement cut,
against runs 30a and 30b. Placement is close to the trial: 3,692
repeaters, setup -0.43 ps on the estimate, and the west channel's bins at
y 35 to 50 at 0.50, 0.62 and 0.58. The tree stage then fails to balance.
Its global route of the built tree puts the clocks of the stations beside
tile 1 far later than the rest (tree-stage log):

.. code-block:: text

    cts: registers on corrected arrivals 401.0 to 864.2 ps
    cts: group g_lane\[2\].u_ingress/u_skid_gate/u_icg/CLK, 64 registers at 837.3 ...
    cts: group g_spill\[1\].u_spill/u_out_gate/u_icg/CLK, 64 registers at 775.7 ...
    cts: 4 root and 4763 group delay buffers, registers on corrected arrivals 499.8 to 862.0 ps

The balance chases those groups with 4,763 delay buffers (run 29d: 167),
the top's registers end at 461.8 to 871.3 ps at SS on the estimate, setup
at -349.4 ps and hold at -154.3 ps at FF, and the channel bins rise to
0.80 to 0.95. The trial (run 30c), with the same flow and placement step
but the earlier tile, read 427.8 to 532.3 ps on the same correction. The
cause of the late global routes of lanes 2 and 3 and spill 1 was not
found in the session; the tree stage's global route does not log its
overflow. The balance's reliance on a single global route of the tree,
which one congested spot can throw off by 300 ps, is a weakness of the
tree stage. The route stage was stopped.

5. What was not run
===================

The top on the mended RTL reached its tree stage only (section 4); its
global and detailed route, swap,
final stage, sign-off, flat timing, scan flush and IR checks were not
run, so no layout yet holds the mended RTL at the top. The Murphi models
were not extended to unprompted emission against a decided step.
