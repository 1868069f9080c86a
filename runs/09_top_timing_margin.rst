===================================================
Run 9: store restructuring against the -14.9 ps top
===================================================

Run 6c placed the top at -14.9 ps with ten failing endpoints: the candidate
registers of free-map quarters 0 and 2, and the input-queue registers of spill
channels 1 and 2 behind the store's arbitration. Five restructured versions of
the store were placed with the same flow and partition views (runs 9a to 9e).
Every one placed worse than run 6c, and the RTL stays as committed.

Cause
-----

The cell locations of run 6c show where the store's logic lands. The north top
region (x from 136 to 245 um, y above 108 um) cannot hold the whole store. In
run 6c, 3,273 of its 23,679 placed cells are outside the region, 2,211 of
them in free-map quarters. Quarter 0 lies entirely in the 9 um channel between
the two east tiles (x from 245 to 379 um, y from 90 to 99 um), and 513 cells
of quarter 2 lie in the 4 um strip between the north-east tile and the die
edge. Stretched along such a channel, the quarter's taken index drives its
128-entry decoder and the 128 bitmap updates through a chain of slew buffers:

.. code-block:: text

   g_quarter[0].u_quarter/taken_index[6]/QN     fanout 9   110.9 ps
   7 x load_slew / wire buffer (BUFx6f, BUFx4f)            +246.6 ps
   ... decoder, search, enable multiplexer
   g_quarter[0].u_quarter/cand_index[0]/D       arrival 844.4 ps   slack -14.93

The spill-channel endpoints start at the write stage's wheel register
(``stage_select``), whose output drives the old-tail multiplexers and tail
enables as well as the arbitration compare (fanout 8, 20.7 fF, 166 ps from the
clock).

Changes tried
-------------

Each version keeps the cycle-level behaviour, and no latency changed. All ten
bench runs passed on every version with unchanged figures
(``events_per_cycle`` 4.612, ``wheel_rate`` 1, ``first_fanout_cycles`` 13,
``time_advance_cycles`` 7). The four-state check passed its good run and caught
its bad copy on 9a, 9d and 9e, and was not run on 9b and 9c. Assertions tie
each new copy to the register that it mirrors.

- 9a: the bitmap drops the candidate one cycle after it is chosen, so the
  taken index and its decoder are gone (1,472 fewer cells in the quarters),
  with the candidate mask decoded from two groups of index bits. The
  arbitration compares the queue heads with its own copy of the slot wheels,
  cleared while a slot is empty.
- 9b: the arbitration copy of 9a, and the quarter as in run 6c, except that
  the taken index serves the search only and the bitmap clears a taken entry
  from its own registered predecode of the index (24 flops a quarter). The old tail body is picked from the tail registers before the
  bypass, the walk's tail copy is selected by one-hot job wheels, and the far
  counts step by one with the late enables chosen last.
- 9c: 9b, and the arbitration reads the bank of each listed tail from its own
  flops instead of the tail addresses.
- 9d: 9c, with store-side copies of the four candidate valid bits, so that a
  distant quarter's valid bit no longer runs out to the grant and back as the
  take in one cycle, and a third copy of the slot wheels for the old-tail
  multiplexers.
- 9e: 9d with the quarter of 9a.

Results
-------

The following table gives the placement of each version. The figures are the
flow's own at SS after placement and repair. Cells outside counts the store's
placed cells outside the north region.

=====  ==========  ==========  ==========  ============  ===============  ==========================
Run    WNS (ps)    TNS (ps)    Failing     Area (um2)    Cells outside    Quarters outside (cells)
=====  ==========  ==========  ==========  ============  ===============  ==========================
6c     -14.9       -51         10          61,047        3,273            q0 1,698, q2 513
9a     -89.0       -554        32          60,834        2,583            q0 758, q3 372
9b     -71.0       -2,947      209         61,017        3,455            q0 1,757, q3 427
9c     -362.7      -53,824     over 300    61,049        4,029            q0 320, q1 1,539, q2 1,850
9d     -113.8      -9,568      over 300    61,011        4,328            q0 1,725, q1 1,731, q2 386
9e     -104.1      -8,331      251         60,828        2,921            q2 1,307, q3 981
=====  ==========  ==========  ==========  ============  ===============  ==========================

Each fix removed its own path. The quarter's internal search left the worst
list in 9b, and the arbitration paths from ``stage_select`` left it in 9a.
The worst endpoints then moved to whatever the placer had spread out this
time: the round trip of candidate valid and take to a quarter in the channel
(9b, -39 ps), a quarter split over the channel, the strip and the north
region (9c, -363 ps), the core reset's tree into the TAU (9b, -71 ps),
the SRAM write data through long wires (9b, -48 ps) and the list heads (9e,
-104 ps). The repair step of the top's placement script takes two passes on
the worst path and left weak cells on long wires in the paths read from 9a
and 9b, for example an INVx1 driving 18 fF at a slew of 206 ps in 9b.

Between 2,600 and 4,300 store cells leave the north region in every version,
and which quarter leaves, whole or split, changes with each netlist. Run 6c
had quarter 0 in one compact block of the channel. Its -14.9 ps is one draw
from that spread, not a margin that an RTL change of this size can keep. A
positive margin needs the store's cells held together. The quarters can be
given their own region of the floorplan, the north region can be enlarged,
or the store can be made smaller by about the 3,000 cells that leave.

Not run
-------

Mutants were not run, because no version met the placement goal. Clock tree,
routing and hold of the top were not run. The variants are not committed.
