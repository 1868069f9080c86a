=====================================
Run 4: store and TAU timing at the top
=====================================

Run 3c placed the top at -943.2 ps. The worst path started at a spill
station's output and ran through about 35 levels of the store's five-writer
arbitration (wheel compares between writers, old-tail bank choice, grants)
into its used-entry count:

.. code-block:: text

   g_spill[1].u_spill/out_data[24]$_DFF_P_/QN  ->  u_store/u_free/used[8]$_SDFF_PN0_/D   -943.16
   (arrival 1776.2 ps, required 833.1 ps)

The spill stations missed by 411 ps from the store's combinational full flag,
and the TAU by about 77 ps on its own endpoints (its snapshot-to-minimum
stage placed at 912 ps against 650 ps in a unit synthesis).

The TAU's first stage now compares every lane with every other and with the
low bits of the store and safe offsets at once; its unit estimate went from
+197.7 to +436.6 ps with the same latency. The store now takes each writer
into a two-entry input queue with a flop ready, carries each grant out one
cycle later in a write stage, reserves the grants in flight against the 512
entries, and returns freed entries to the bitmap a cycle later.

============================  ============  ============
Top placement, SS             Run 3c        Run 4
============================  ============  ============
WNS (ps)                      -943.2        -191.3
TNS (ps)                      -1,310,023    -63,136
Failing endpoints             1,755         943, all store
Store cells (flow synthesis)  17,928        22,983
Placed area (um2)             60,032        60,891
============================  ============  ============

Run 4 was made in a scratch build folder on the store of commit aff0d1a and
the TAU of commit ff96050. The remaining groups are the walk's next-entry
fetch into the SRAM's chip enable (-191 ps), the write stage's slot choice
(-128 ps), the free-map candidate replacement (-123 ps) and the core reset's
fan-out into the store (about -100 ps). All ten bench runs, seeds 2 and 3 of
the spill, order, stall and link runs, and the four-state check passed on this
RTL.

Not run: clock tree, routing and hold of the top.

Second round
------------

A flop now records whether the walk's cursor is at its wheel's tail, so the
tail compare left the walk step and the SRAM chip-enable path; the fetch was
split by source with the free test ANDed last; the write stage reads the event
from the queue entry instead of muxing it at the grant; the slot-B quarter
choice uses slot A's valid bit; and the store has its own reset flop.

============================  ============  ============
Top placement, SS             Run 4         Run 4b
============================  ============  ============
WNS (ps)                      -191.3        -77.0
TNS (ps)                      -63,136       -2,505
Failing endpoints             943           128
Store cells (flow synthesis)  22,983        23,441
============================  ============  ============

Run 4b was made in a scratch build folder on the store of commit d5dd653. Its remaining failures
are the write stage's grant (-77 ps), the earliest-offset subtract from the
current time (-64 ps), a quarter's candidate index (-51 ps), the walk step into
the tail registers (-43 ps) and four link paths from the TAU's time_now into
the link's routing register (-49.6 ps), which were not failing before and
follow the changed placement.
