============================================
Run 6: top placement from -77.0 to -14.9 ps
============================================

Run 4b left the top placed at -77.0 ps. Its failing paths were long chains
of logic behind registers with a large fanout: the store's slot B choice
behind the input queues' read pointers, the earliest-offset subtract behind
the store's copy of the time, the write stage's execute and quarter choice
feeding the take of every free-map quarter and the 8 x 52 enables of the tail
bodies, and the link's routing subtract at the end of the long wire from the
time-advance unit.

Each group was restructured at its cause. Only the fourth item below
changes a cycle count, and only inside the slice:

- Each input queue keeps the one-hot wheels of its head and second entry in
  their own flops, so the arbitration starts from flops instead of the read
  pointer's multiplexer. The bodies are still read through the pointers.
- The quarters of both slots are chosen at once as one-hot vectors. Slot B
  takes its first choice, or its second when slot A takes the same quarter,
  which gives exactly the former choice without waiting for slot A's.
- A tail body is written one cycle after its change, from the write stage's
  kept body or the walk's previous entry, and the old tail word of a
  back-to-back append reads it through a bypass. The walk never reaches a
  tail in that cycle, which an assertion checks. The per-wheel flags of a
  tail at the current time are now recomputed every cycle from the current
  body, and the walk reads its wheel's tail from its own register.
- The earliest offset is formed in two 16-bit steps. The store stays busy
  for one more cycle after its least time or the current time changes, so
  the offset is still exact whenever it reports quiet. A pass whose last
  entry lowers the least time therefore ends its busy report one cycle
  later.
- The link keeps its own copy of the time, advanced by the broadcast step
  at the same edge as ``time_now``, so its subtract starts from local flops.
  An assertion holds the copy equal to ``time_now`` in every cycle.

The placement was made on commit 2e28abb's RTL with the flow's top scripts
in a scratch build folder, against copies of the tile and crossbar views of
run 5. The same flow on the RTL of run 4b gives -77.02 ps and -2,505 ps again,
so the views did not move the baseline. The report of the placed database ends:

.. code-block:: text

   worst slack max -14.93
   tns max -50.65
   Design area 61047 um^2 86% utilization.

   u_store/u_free/g_quarter[0].u_quarter/taken_index[6]  ->  .../cand_index[0]/D   -14.93
   (arrival 844.4 ps, required 829.4 ps)

The following table compares the two placements.

=====================================  =============  =============
Top placement, SS                      Run 4b         Run 6c
=====================================  =============  =============
WNS (ps)                               -77.0          -14.9
TNS (ps)                               -2,505         -51
Failing endpoints                      128            10
Store arbitration (``stage_writer``)   -77.0          +62.1
Earliest offset                        -64.1          +301.4
Free-map quarters (``cand_index``)     -50.6          -14.9
Link routing register                  -49.6          +221.5
Tail bodies                            -43.1          +251.0
Tail flags (``tail_now``)              -39.3          +77.1
Input queues (``count``, ``head``)     -21.7          -3.5
Store cells (flow synthesis)           23,441         23,112
Placed area (um2)                      60,904         61,047
=====================================  =============  =============

Of the ten endpoints that still fail, three are the candidate registers of
quarters 0 and 2 (-14.9 to -7.1 ps), where the taken index drives the
quarter's 128-entry decoder through a chain of seven slew buffers, and seven
are registers of the input queues of spill channels 1 and 2 behind the
arbitration (-3.5 to -1.2 ps).

Two placements of intermediate versions ended at -243.4 ps (run 6a) and
-400.4 ps (run 6b). In 6a the quarter choice was written as a search of a
masked vector and mapped into about 25 levels. In both, one free-map quarter
was spread along the channel east of the store (x from 243 to 340 um) and
its own search missed by up to 400 ps. The top is placed at 86%
utilization, and a small change of the netlist moves which part of the
store overflows into the channels, so the margin of run 6c should be read
with that in mind. A variant of 6c whose link routed against a copy of the
time one cycle late placed at -19.0 ps and -364 ps and was not kept.

All ten bench runs pass on this RTL with unchanged figures
(``events_per_cycle`` 4.612, ``wheel_rate`` 1, ``first_fanout_cycles`` 13,
``time_advance_cycles`` 7), and the four-state check passes its good run and
catches its bad copy. The mutants check passed with 26 of 30 and 18 of 20 in
control logic, with the same six survivors as before at their new lines.

Not run: clock tree, routing and hold of the top.
