=====================================================================
Runs 22a to 22c: cell density in the top's channels
=====================================================================

Run 21a's detailed route spent over five hours on markers in the
channels beside the crossbar and around the store's SRAMs. These runs
measure how full those channels are and try two placement changes
against it, each in a scratch worktree on commit bc57610 with the
partitions of runs 20a and 18b. None of the changes is committed: the
flow of commit 3466eab stands.

1. How full the channels are
============================

A scratch script summed the standard-cell area (taps and fill left out)
in 10 um bins and in the regions between the partitions, on run 21b's
placed and clock-tree databases (placement density target 0.70):

.. code-block:: text

   region            free area   cells (um2)   share   (after the tree's stage, run 21b)
   west channel      2,190       1,196         54.6%   x 139.4 to 150.9 um
   east channel      2,190       1,128         51.5%   x 237.3 to 248.8 um
   north of xbar     5,687       2,947         51.8%   store 2,255 um2 of it
   south of xbar     1,866         506         27.1%
   west edge strip   1,095          39          3.5%
   east edge strip   1,095          39          3.5%
   whole top        18,744       6,530         34.8%   44,654 cells

Averaged over its whole height the west channel holds 55%, but its
10 um bins between y = 20 and 100 um hold 53 to 78% after placement and
66 to 88% after the tree's stage, which adds the clock, port and hold
buffers of the crossings there. Those bins are where run 16b's first
passes put most of their markers.

2. Run 22a: density 0.55 and one site of padding
================================================

A top-only placement script (a copy of the placement stage with the
target at 0.55 and ``set_placement_padding -global -left 1 -right 1``,
also set in the top's tree and route stages) stopped in its first
legalization: ``DPL-0011 Padding check failed (1056)``, on the fixed port
buffers that the floorplan places edge to edge in the edge strips, and
``DPL-0033``.

3. Run 22b: density 0.55 without padding
========================================

The same placement without padding spread the logic out of the channels
but not out of the hot bins, and moved the store and the link into the
edge strips:

.. code-block:: text

   region            share (run 22b, after the tree's stage)
   west channel      47.9%   (hottest bin, y 40 um: 85%)
   east channel      45.9%
   north of xbar     41.4%
   west edge strip   24.0%   u_link 200 um2
   east edge strip   21.6%   u_store 192 um2

Its global route took 36 minutes and ended with 5 overflow, and on the
global routes the design missed setup by 654.8 ps (TNS -140,675 ps) and
hold by 317.4 ps, against -38.0 and -23.6 ps in run 21a. It was stopped
there. A lower global target is no fix: the bins that hold the stations
stay full, and the store and link are pulled apart.

4. Run 22c: density 0.70 and padding, fixed cells without
=========================================================

Run 22a's padding with the 0.70 target, and with zero padding on every
fixed cell (port buffers and taps). A first attempt that exempted only
the port buffers failed the same check on 384 of them, beside taps.
Its figures are given in section 5 where the run had reached a stage
when the session's runs ended.

5. Results of run 22c
=====================

Placement passed its legalization checks (setup -2.35 ps, TNS -6.6 ps
on the placer's estimate, against -1.28 ps in run 21b), and the tree's
stage met its estimates:

.. code-block:: text

   func   slow  estimated  setup WNS     -5.4 TNS       -9.9   hold WNS     12.6 TNS        0.0 ps
   func   slow  estimated  clock sinks 7345  mean 471.7  min 425.3  max 504.6  skew 79.3 ps
   func   fast  estimated  setup WNS    248.1 TNS        0.0   hold WNS      4.9 TNS        0.0 ps

The channels' share of cell area after the tree's stage is as in run
21b (west 54.8%, east 51.5%), but padding spreads the west channel's
hottest bins: 69 to 79% between y = 20 and 100 um, against 66 to 88%.
Padding does not enter the share, so the free sites between cells are
the gain. The route stage was still in its global route when the
session's runs ended, so this placement has no global-route or
detailed-route figures. The scripts of runs 22a to 22c were not
committed.

6. Not done
===========

* The top's detailed route on any of these placements.
* A placement of the stations that keeps the channels' bins below about
  60% without moving the store: for example partial placement blockages
  over the channels, or cell padding only in the channels.
