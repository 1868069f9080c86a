===========================================================
Run 31: the top's clock tree against detoured global routes
===========================================================

Run 30d's tree stage, the top on the mended RTL (commit 44f56e5) against
runs 30a and 30b, failed to balance: its global route of the built tree
read the stations beside tile 1 about 300 ps late and the balance added
4,763 delay buffers. This run looks for the cause and tries changes to
the tree stage, on the machine of run 30 (15 cores, 47 GB), with run
30a's tile and run 30b's crossbar as the partitions. No stage after the
route stage's global route was run, and no layout of the top holds the
mended RTL.

1. The detour
=============

A global route of run 30d's tree-stage database, with the tree stage's
settings (``route_layers``, M4 to M6 at no adjustment, 50 congestion
iterations), ended with no overflow and took two nets of the register
tree far from their pins (``report_wire_length -global_route`` and the
placement's half perimeter, a scratch script outside the flow)::

    net                   pins  half perimeter  global route
    clknet_1_0_0_clk      5     124.8 um        807.7 um
    delaynet_11_clk       6     126.7 um        510.7 um

``clknet_1_0_0_clk`` is driven from above the crossbar's north-west
corner (156.3, 109.1) into the channel between tile 1 and the crossbar
(the west channel) and below the crossbar's south-west corner (152.9,
19.4); ``delaynet_11_clk`` from the junction of the west channel with the
channel between tiles 0 and 1 (143.7, 95.3). Their route guides go over
tile 1 on M7 to its south edge, along the die's south edge on M4 and M6,
and for one branch of ``delaynet_11_clk`` up the die's west edge and
along its north edge over tile 0 before coming down at x = 144 um. On
those routes the clock reaches the leaf buffer of lane 3's egress
station at 1,056 ps at SS against 319 ps on the placement estimate. The
tree stage's balance (flow/evf_top.cts.tcl, section "Balance on global
routes") takes such an arrival as true and pads every other group
towards it.

Tried on the same database and settings, outside the flow:

- Neither net carries a non-default rule; the builder's non-default
  rules sit on the 155 roots of the gated subtrees.
- ``grt::add_net_to_route`` limits a global route to the nets given: on
  the tile's tree database a route of its 546 clock nets alone left
  every signal net without a guide. Routing the signals afterwards
  around those routes did not work: ``global_route -start_incremental``
  and a connect of a signal net ended in a segmentation fault in
  ``GlobalRouter::addDirtyNet``; with every net routed first, a
  disconnect and connect of each clock net was read as no change
  (``rerouting 0 nets``); and ``grt::read_guides`` of a merged guide
  file leaves no parasitics to time (GRT-0008). A clock routed ahead of
  the signals is therefore not available in this flow.

2. Trials at the tree stage
===========================

Each trial is the tree stage (``make cts-evf_top``, 6 or 8 threads)
from the named placement; the figures are the stage's own log lines and
its estimate (SS setup, FF hold).

.. code-block:: text

   run  placement              change                           corrected arrivals    delay buffers
   30d  cut of nets > 60 um    (none)                           401.0 to 864.2 ps     4,763
   31a  cut                    clock on M3 to M8                up to 790.9 ps        stopped
   31b  cut                    clock on M2 to M8                426.9 to 923.0 ps     stopped
   31c  cut                    median offset, 50 ps hold        widest 417.2 ps       867; stage error
   31d  run 29d's (no cut)     (none)                           426.8 to 651.1 ps     2,441
   31e  run 29d's (no cut)     median offset, 50 ps hold        widest 164.0 ps       873

Runs 31a and 31b opened M3, then M2 too, to the top's clock, on the idea
that the router weighs a net held to some layers against the usage of
all of them; the late registers stayed, so that idea was dropped and the
layers are as before.

Runs 31c and 31e take the median of the registers' offsets as the
common offset (the mean was pulled up by the detoured ones: 22.7 ps in
run 31d against a median of 3.1 ps) and hold each register's correction
to 50 ps either side of it. Run 26's extraction, where no such detour
was taken, differed from the placement estimate by about 40 ps at most
for a group, and a second global route of one database moved a group by
41 ps (run 28), so 50 ps keeps what a route repeats. Run 31e's log::

    cts: 7355 registers on global routes, common offset 3.1 ps (median)
    cts: 1114 corrections held to +/- 50 ps, the widest 164.0 ps
    cts: registers on corrected arrivals 446.3 to 565.9 ps
    cts: 0 root and 873 group delay buffers, registers on corrected arrivals 446.3 to 565.9 ps

and its estimate (``reports/4_cts_timing.txt``)::

    func   slow  estimated  setup WNS    -65.6 TNS    -7494.2   hold WNS     16.2 TNS        0.0 ps
    func   slow  estimated  clock sinks 7357  mean 471.6  min 411.4  max 525.4  skew 114.0 ps
    func   fast  estimated  setup WNS    212.5 TNS        0.0   hold WNS      6.0 TNS        0.0 ps
    shift  fast  estimated  setup WNS   4796.3 TNS        0.0   hold WNS     -1.6 TNS       -1.9 ps

Run 31d's estimate, without the hold: setup -168.7 ps at SS, registers
411.4 to 629.5 ps at SS (skew 218.1 ps), hold -41.1 ps at SS in shift
mode. Run 31e's west channel (``scripts/channel_density.tcl``, 5 um
bins at y 35, 40 and 45 um) reads 0.49, 0.59 and 0.52 placed and 0.71,
0.78 and 0.68 after the tree stage, as in run 29d (0.72, 0.72, 0.68).

Run 31c, on the cut's placement, ended with status 1 after the stage's
last legalization, before its reports; the text of the error was not
kept, since the flow sent each stage's standard output to /dev/null. The
flow now keeps it in ``logs/<stage>.out`` (commit 2f64e44). The cut,
whose placement also gave the worst detours (runs 30d, 31a to 31c), is
taken out of the top's placement (commit 722c414), with the hold of the
corrections.

3. The route stage on run 31e's tree
====================================

Run 31f is the route stage (``make route-evf_top THREADS=7``) on run
31e's tree. Its global route ended with no overflow, and on the global
routes, before any repair::

    route: global route overflow 0
    route: on global routes, setup WNS -344.6 TNS -61929.3  hold WNS -261.1 TNS -58672.1 ps

Its setup repair (four passes) left -285.7 ps on 152 endpoints, and its
hold repair found 1,112 endpoints below the margin; the stage was
stopped there. The route stage's global route takes the clock round the
tiles as the tree stage's did, so the hold of the corrections only hid
the detour from the balance: the clock that the route stage reads is as
late as the uncorrected balance said. The hold of the corrections stays
in the flow, since it keeps the balance from padding the whole tree
towards one detoured net, but it does not mend the detour.

4. Global routes that do not know the clock
===========================================

The global router counts a net as a clock from the timing constraints
(``GRT-0019 Found 1351 clock nets`` with the SDC read, ``Found 0`` without
it). On run 31e's tree-stage database, a scratch script (outside the
flow, 4 to 6 threads) routed with the tree stage's settings and counted
the nets whose guides are longer than twice their half perimeter plus
30 um:

.. code-block:: text

   constraints read   layer change        clock nets detoured   signal nets detoured
   yes                (none)              5 of 1,351            140 of 47,565
   no                 (none)              3                     121
   no                 M2 and M3 at 0.0    2                     73

With the constraints read, the two upper nets of the register tree are
among them (``clknet_1_0_0_clk`` 125.0 um between pins, 325.5 um of
guides; ``delaynet_11_clk`` 128.1 um, 344.9 um); without, they are not.
Three leaf nets in the west channel are detoured either way
(``clknet_leaf_308_clk_regs``, ten sinks, 52.5 um between pins and 286.7
um of guides; ``clknet_leaf_15_clk`` 73.9 um and 279.9 um;
``clknet_5_1_0_clk_regs`` 63.0 um and 200.6 um), as are 121 to 140
signal nets, so part of the detour is the channel's own congestion
and not the clock's. A second such route with the constraints read
listed the 140 detoured signal nets: 32 between tile 1's pins and the
lane stations, 20 between tile 0's and the lane stations, 8 inside
spill stations, 4 from the crossbar to lane stations, 5 in the TAU, 3 in
the link, 2 from tile 1 to spill stations, and 59 driven by the flow's
repeaters (``wire``, ``max_length`` and ``load_slew`` buffers); by their
first pin, 56 lie in the west channel (x 140 to 160 um, y 0 to
80 um) and 25 beside tile 1's north edge (x 80 to 120 um, y 80 to
100 um). The channel between y 25 and 60 um holds, besides
the spill and lane stations and the table-load data registers, 324
repeaters of ``repair_design`` (``wire``, BUFx3 to BUFx16f).

A scratch script that does what the route stage does up to its first
timing, but reads the SDC only after the global route, so that the
router knows no clock, read on run 31e's tree (8 threads, 7 minutes of
global route, no overflow)::

    blind: on global routes, setup WNS -316.8 TNS -58658.8  hold WNS -120.6 TNS -23168.6 ps
    blind: clock sinks 7357 at SS 425.4 to 642.4 ps

against run 31f's setup -344.6 ps and hold -261.1 ps with the clock
known. With the clock known and M2 and M3 held back by nothing (the
flow holds back 25% and 10%), the same script read setup -319.6 ps,
hold -185.6 ps and clock sinks at 424.7 to 731.9 ps at SS (4 minutes
20 seconds of global route), so the capacity that the flow keeps back
for the detailed router is not the whole of it either. Its worst setup path is not the clock's: spill 1's
``out_data[62]`` register in the west channel drives its output net for
287.5 ps and the first repeater after it takes 208.7 ps, a data net
detoured like the others, on its way to the store's queue. So the
west channel's congestion at global route, which the mended tile's
views bring about on either placement, is the cause to mend; a clock
unknown to the router removes only the upper tree's detours.

Removing the clocks from a timed session to route (``delete_clock
[all_clocks]``, then reading the SDC again) ended in an STA exception
(``ORD-2018 Pin is not ITerm or BTerm or modITerm``) in the next timing
update, so it is not usable in the flow. A tree stage with that change
(run 31g) ended earlier, with a segmentation fault in the hold repair
before the change was reached, on a database that run 31e's stage had
passed through; why is not known.

5. What was not run
====================

No detailed route, swap, final stage, sign-off, flat timing, scan flush
or IR check of the top on the mended RTL was run. The cause of the
detours is known as far as sections 1 and 4 go: the router sends long
nets of the register tree, and 121 to 140 signal nets, out of the west
channel, with no overflow left anywhere, on both placements. With the
earlier tile the same correction read the registers over 422.4 to
540.5 ps (run 28, trial 3) and 427.8 to 532.3 ps (run 30c); its
detours were not counted. The tile's pins are unchanged; its abstract's
blockages inside M1 to M6 and its timing views differ. Why the mended
tile makes the west channel busier at global route was not found; the
channel's cell density after the tree stage is the same as in run 29d
(section 2).
