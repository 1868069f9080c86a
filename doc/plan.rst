================================
Estampie-EVF slice specification
================================

Estampie-EVF is one slice of the event message fabric of a logic-simulation
accelerator. Eight gate evaluators outside the slice send it value-change
events. The slice expands each event into its fanout through per-evaluator
tables, routes the fanout events through a 10x10 crossbar and stores them in
timing wheels, which release them to the evaluators in time order. The slice
advances its current time only when nothing is left in flight. It is built
hierarchically in ASAP7 at 1.125 GHz (889 ps).

The ports, data formats and registers are specified in the Estampie-EVF slice
interface specification, which is the reference for verification.


1. Function
===========

Each evaluator emits 64-bit events that carry a source net, a four-state value
and a 32-bit timestamp. The tile that serves the evaluator looks the net up in
its net-index table, reads up to 255 fanout entries from its fanout-list table
and emits one fabric flit per entry, with the entry's delay added to the
timestamp. The crossbar delivers each flit to the timing wheel of its
destination evaluator, to the inter-slice link or to the overflow store. A
wheel holds 32 time slots of eight events and releases the slot of the current
time to its evaluator. Events that do not fit a slot, or lie 32 or more steps
ahead, are kept in the overflow store and re-injected at their time.

The time-advance unit (TAU) watches every register that can hold a flit. When
the whole slice is quiet, it moves the current time to the earliest pending
event, bounded by the time that the inter-slice link declares safe, and
broadcasts it on ``time_now``. Tables are loaded over APB.

The design has three levels. The tile is hardened once and placed four times,
the crossbar once. The first estimates gave 112,000 cells, of which 52,000
unique. The plan is now corrected to the measured size of the frozen RTL, as
the flow's synthesis maps it. The following table gives both, with the run
that measured each corrected size.

================  ============  ==============  =========  =========  ==========  ======
Level             Module        Instances       Estimate   Corrected  Run         Macros
                                                (cells)    (cells)
================  ============  ==============  =========  =========  ==========  ======
Tile partition    ``evf_tile``  ``u_tile0`` to  20,000     14,996     13a         8
                                ``u_tile3``
Crossbar          ``evf_xbar``  ``u_xbar``      19,000     20,470     13b         0
partition
Top, own logic    ``evf_top``                   13,000     38,575     13c         2
Unique logic                                    52,000     74,041
Slice                                           112,000    119,029                34
================  ============  ==============  =========  =========  ==========  ======

The tile and crossbar counts are sign-off's synthesized cells of runs 13a and
13b, and the top's is the flow's synthesis that run 13c placed (38,445 in
run 10, at the freeze of section 16). The
slice holds 4 x 14,996 + 20,470 + 38,575 = 119,029 cells and 4 x 8 + 2 = 34
SRAM macros. The top's own logic is 3.0 times its estimate, mainly because of
the overflow store (section 6.3), and the crossbar at ``QDEPTH`` 4 is 8% over
its estimate (section 3.2). The floorplan of section 12 is sized from the
measured areas. Evaluator k is served by tile k/2, lane k%2, and enters
crossbar port k. Crossbar port 8 is the inter-slice link and port 9 the
overflow store.


2. Event formats
================

Every event and flit is 64 bits wide. Time is a 32-bit unsigned count that
wraps. A time t is never compared directly. Its offset from the current time,
off(t) = (t - time_now) mod 2^32, is compared instead, and an offset of 2^31 or
more means that t is behind the current time. Minima over times are taken on
offsets, each with a valid bit.

The bit layouts of the evaluator event, the released event, the fabric flit
(which is also the link flit) and the two table words are given in the
interface specification, section 2. The rules below are internal to the
fabric.

* A fanout entry's delay is 1 to 255. A delay of 0 is rejected by the table
  loader, so a flit is always at least one step ahead of the event that caused
  it.
* A net with a count of 0 emits nothing. Fanout-list index base + i wraps
  modulo 512.
* Every unit that injects a flit into the crossbar writes its port field
  (0 to 7 a wheel, 8 the link, 9 the store). The crossbar sends port values
  10 to 15, which no unit produces, to output 9.

The following table shows which unit writes the fabric-only fields.

======================  ====================================  ======  ======
Injecting unit          Port field                            reinj   mark
======================  ====================================  ======  ======
Expander                8 if the slice differs, 9 if the      0       0
                        offset is 32 to 2^31-1, else wheel
Link receiver           9 if the offset is 32 to 2^31-1,      0       0
                        else wheel
Store, re-injection     wheel                                 1       0
Store, end of phase F   wheel                                 1       1
======================  ====================================  ======  ======

A flit with mark = 1 is a marker. It carries no event, and all its fields
other than wheel, port, reinj and mark are 0.


3. Units
========

3.1 Tile lane
-------------

Each tile holds two lanes, one per evaluator, and one spill channel shared by
both lanes. The units of a lane are listed in the following table.

===============  =====================================  ============================
Unit             Function                               Storage
===============  =====================================  ============================
Input FIFO       Skid buffer behind ``evK_in_ready``    flops, 4 entries
Expander         Table reads, delay add, port choice,   ``fakeram7_256x34`` (net
                 one flit per cycle                     index), ``fakeram_256x64``
                                                        (fanout list)
Wheel            32 slots of 8 events, slot =           two ``fakeregfile_128x64``
                 time[4:0], ingress classification      (slots 0-15 and 16-31),
                 and release sequence                   slot counts in flops
Release queue    8 entries of value, gate and pin       flops
                 (19 bits), output register
Lane report      Busy, idle, epoch, next slot,          flops
                 credits and late pulse to the TAU
                 and the store
===============  =====================================  ============================

**Input FIFO.** The FIFO has four entries. ``evK_in_ready`` is a flop that is
high when the FIFO is not full, counting a write in the same cycle, and low in
reset. It is also held low for a while after the evaluator has been asleep,
as section 5 gives. The flop's input is prepared for both values of
``evK_in_valid``, which selects between them last.

**Expander.** The expander reads the net-index word at net[8:1] and selects the
half given by net[0]. It then reads one fanout-list word per cycle at index
j = base + i (word j[8:1], half j[0]) and emits one flit per cycle, up to 255
per event. The next event's net-index read overlaps the current event's last
fanout reads, so the rate stays at one flit per cycle across event boundaries.
At the last stage it adds the delay to the event time and chooses the port as
section 2 gives. A flit behind the current time goes to its wheel, which
discards and counts it. The expander issues an SRAM read only when the result
has a register to land in, so a stall from the crossbar never loses a read. A
table load takes the SRAM port in its cycle and delays the expander's read by
one cycle.

SRAM read data is registered before any logic, with one exception. The
net-index read data passes through the half select and a compare of the count
with 0 and 1 into the head flags, so that the input FIFO's pop depends on flops
alone. This path had 382 ps of slack at placement.

**Wheel ingress.** The wheel takes one flit per cycle, and its ingress never
waits on the release side. Each flit is classified by its offset from the
lane's current time, in this order:

1. A re-injected flit (reinj = 1) goes to the release queue against a credit
   that the wheel has given. A marker ends phase F and is not queued.
2. A flit with an offset of 2^31 or more is discarded, and the lane's late
   pulse is raised once.
3. A flit with an offset of 0 (only the link can deliver one), an offset of 32
   or more, or a full slot goes to the lane's 2-entry spill queue.
4. Any other flit is written into slot time[4:0] at the slot's count, and the
   count increments. Back-to-back flits to one slot are both written.

The ingress ready (``xiL_ready``) is a flop that counts the spill-queue entries
plus the flit in the ingress register. That flit is counted as spilling until
it is classified, so a flit taken while ``xiL_ready`` is high always finds a
spill entry. ``xiL_ready`` is low in reset.

**Release sequence.** The wheel adopts a new time when the epoch bit from the
TAU toggles. For the new time T it then runs three phases.

1. Phase F (far). The wheel grants credits tagged phase F. The store
   re-injects the far-class events of time T for this wheel, in write order,
   one per credit, followed by one marker, which also takes a credit. The
   marker ends phase F.
2. Phase S (slot). The wheel reads slot T[4:0] in index order into the release
   queue and clears its count.
3. Phase B (back). The wheel grants credits tagged phase B. The store
   re-injects the spill-class events of time T for this wheel (full-slot and
   current-time link events), in write order, including those written during
   the step. Phase B lasts until the next epoch.

Far-class events were at least 32 steps ahead when they arrived, so they were
emitted before any slot event of the same time for the same pin from the same
source. Spill-class events were emitted after the slot filled. The order F, S,
B therefore keeps the events of one time for one pin in the order in which
they were emitted.

After a core reset every lane is in phase B of time 0 with no marker owed, and
the store holds every wheel's marker for the current epoch as sent. The first
broadcast then starts the sequence above.

The release queue sends one event per cycle to the output register, which
drives ``evK_out``. Credits and slot reads follow these rules:

* The wheel grants at most one credit per edge, in phases F and B only. Phase
  S grants none, and no credit is granted in the cycle of the marker.
* A credit is granted, and a slot entry is read, only while the free entries
  of the release queue exceed the outstanding credits plus the slot reads in
  flight. A credit is outstanding from its grant until a re-injected flit or
  marker uses it.
* In phase S the wheel reads one entry per edge under this rule and clears
  the slot's count after the last read data has landed in the release queue.
* A new epoch and the marker each set the outstanding count to 0. The store
  drops unused credits at a new epoch and ignores phase F credits after it has
  sent the marker. Its per-wheel credit counters count to 8, the depth of the
  release queue.

**Lane report.** Every report bit is computed from the lane's state after edge
e and registered at edge e+1 in the tile. The fields are listed in the
following table.

=====================  =====  ==================================================
Field                  Bits   Meaning
=====================  =====  ==================================================
``repL_busy``          1      The lane holds a flit or has work pending
``repL_idle``          1      ``evL_idle`` as sampled by the tile's input flop
``repL_epoch``         1      Epoch bit of the time that the lane has adopted
``repL_next_valid``    1      A slot at offset 1 to 31 is not empty
``repL_next_offset``   5      Offset of the nearest such slot, exact whenever
                              busy is 0 in the same report
``repL_credit``        1      One release credit for the store
``repL_credit_phase``  1      0 for phase F, 1 for phase B
``repL_late``          1      One flit was discarded as behind the current time
=====================  =====  ==================================================

The lane is busy while any of these hold a flit or work: the input FIFO,
including an event that it refused at the last edge, the expander stages and
egress register, the ingress pipeline, the spill queue and the tile's spill
register (both lanes report it), phase F or S unfinished, the release queue or
output register not empty, and the two cycles after each ``evK_out``
transfer. The last item covers an evaluator that keeps ``evK_idle`` high for
one cycle after it takes an event.

**Spill channel.** The two lanes' spill queues are arbitrated round robin into
the tile's spill register, a two-entry station with valid and ready towards
the store. Flits pass unchanged.

3.2 Crossbar
------------

The crossbar has one input queue per port, a round-robin arbiter per output,
a grant register and an output stage per port. Each queue entry stores its
output as a one-hot vector computed from the port field at enqueue, so
arbitration, grant and dequeue fit in one cycle (edge 8). The grant is
registered on the dequeue edge, and the flit crosses the switch in the next
cycle into the output register (edge 9). ``in_ready`` is a flop that counts
the entry being written.

Each output stage is its output register plus a two-entry skid. A valid
output holds its data until ``out_ready`` takes it. An arbiter
grants only while its stage could take the flit with ``out_ready`` low on the
grant's edge and on the next, so a grant made one edge before it lands always
has room, and ``out_ready``, which arrives late from the port, never reaches
the arbiter. ``busy`` is a flop that is high while any queue entry, registered
grant, output register or skid entry is valid.

The queue depth ``QDEPTH`` (2 to 4) is the main area variable. It was set at
the first synthesis to the depth that came nearest the planned 19,000 cells,
which is 4, the default in the RTL. The counts for each depth tried are given
in the following table. The first mapping is Yosys with ``abc -D 889``,
without scan flops or a don't-use list. The flow's synthesis is the one that
feeds placement. Saturation throughput was measured by a unit testbench with
all eight tile inputs busy and uniformly random destination wheels.

======  =============  ==============  ===================
QDEPTH  First mapping  Flow synthesis  Saturation
        (cells)        (cells)         (flits per cycle)
======  =============  ==============  ===================
2       12,436         not run         4.956
3       13,552         14,599          4.944
4       15,738         20,482          4.947
======  =============  ==============  ===================

An input requests only the output of its head flit, so the throughput is set
by this head-of-line limit, about 0.62 flits per input per cycle, and not by
the depth. At every depth it is above the required 4 flits per cycle.

3.3 Stations
------------

A station is a two-entry elastic buffer whose ready and valid are flops. It
takes one flit per cycle with one cycle of latency. The top places one station
each way on every tile-to-crossbar port, one on every tile's spill channel,
and one between crossbar output 9 and the store's far writer, whose ready is
not a flop. This gives 8 + 8 + 4 + 1 = 21 stations and 21 x 2 x 64 = 2,688
data flops, of which 2,048 are on the tile-to-crossbar paths, 512 on the spill
channels and 128 on the far path. Each tile-to-crossbar port has 64 data wires
plus valid and ready, so 16 x 66 = 1,056 wires cross two partition boundaries
through one station each, or 2,112 boundary crossings in all.

Plain pipeline flops carry the time broadcast to the tiles (33 bits per tile),
the lane and crossbar reports to the TAU, and the table-load bus.

3.4 Overflow store
------------------

The store holds 512 events in two ``fakeram_256x64`` macros and is specified in
section 6.

3.5 Time-advance unit
---------------------

The TAU takes a snapshot of every busy report and computes the next time as
section 5 gives. ``time_now`` and the epoch bit reset to 0.

3.6 Link interface
------------------

The link interface connects crossbar port 8 to the credit-based ``xs_`` ports
and is specified in section 7.

3.7 APB bridge
--------------

The APB registers sit in the ``pclk`` domain. An access to a core-domain
register or a table load crosses to ``clk`` through a four-phase request and
acknowledge handshake with two-flop synchronizers in both directions. A ready
level from the core and the bridge's registered view of it, returned to the
core, cross the same way and tell the bridge of a core reset. A table
word is staged whole in APB registers and written in one SRAM write, so no
read-modify-write is needed. The load travels on a ``clk`` bus through
pipeline flops to the tile, where it takes the SRAM port for one cycle and the
tile acknowledges it once the write is done. Section 8 gives the access
rules, and the register map is in the interface specification, section 5.


4. Pipeline and latency
=======================

An event's first fanout must be written into its wheel within 15 cycles of its
acceptance at the evaluator port, with no contention. The path takes 13 edges,
as the following table counts, which leaves 2 edges for retiming of the SRAM
read paths.

====  =================================================  ========
Edge  Stage                                              Level
====  =================================================  ========
0     ``evK_in`` handshake, input FIFO write             tile
1     Net-index address captured by the SRAM             tile
2     Net-index word registered                          tile
3     Fanout-list address captured by the SRAM           tile
4     Fanout entry registered                            tile
5     Delay add and port choice, egress register         tile
6     Station                                            top
7     Input queue write                                  crossbar
8     Arbitration and grant, dequeue                     crossbar
9     Output register                                    crossbar
10    Station                                            top
11    Ingress register                                   tile
12    Slot count read, write request registered          tile
13    Wheel SRAM write                                   tile
====  =================================================  ========

Every partition output is driven by a flop and every partition input is
captured by a flop, so each boundary crossing is a single register-to-register
path through one top station.

The path from quiescence to a new time is counted from the edge after which the
last flit-holding register is empty (edge e) or at which an evaluator raises
``evK_idle`` (edge i). The following table gives the stages.

===================================  ==========  ==========
Stage                                From flit   From idle
===================================  ==========  ==========
``evK_idle`` captured by tile flop               i+1
Source report flop                   e+1         i+2
Top report flop                      e+2         i+3
TAU snapshot                         e+3         i+4
Minimum, first stage                 e+4         i+5
Minimum, second stage                e+5         i+6
``time_now`` register                e+6         i+7
===================================  ==========  ==========

A new time is therefore broadcast 6 edges after the last flit leaves and
7 edges after the last ``evK_idle`` rise, against the bound of 8. Both counts
are part of the interface, because the testbench derives wheel writes from
them.


5. Time advance and quiescence
==============================

The current time advances only when the whole slice is quiet. Every register
that can hold a valid flit reports busy, so that a flit is always held by some
reporting register while it moves. The busy sources and their paths to the TAU
are listed in the following table.

======================================  ==============================================
Source                                  Path to the snapshot
======================================  ==============================================
Lanes (all units of section 3.1)        tile report flop, top flop, snapshot
Crossbar queues, registered grants,     crossbar ``busy`` flop, top flop, snapshot
output registers and skids
Stations                                busy computed in the top, two delay flops,
                                        snapshot
Overflow store (pending write, offset   store report, two delay flops, snapshot
0 entry, marker unsent, re-injection)
Link receive path (input flops,         link report, two delay flops, snapshot
buffer, output register) and
transmitter (held flit, or credits
outstanding while the peer is up)
Table-load bus                          two delay flops, snapshot
``evK_idle``                            tile input flop, then as a lane report
``xs_safe_time``                        input flop at the edge that captures
                                        ``xs_rx_*``, two delay flops, snapshot
======================================  ==============================================

Every report reaches the snapshot exactly 3 edges after the state it
describes. One snapshot therefore shows every source in one earlier cycle, and
a snapshot in which every source is quiet proves that nothing is in flight.
``xs_safe_time`` takes the same 3 edges from the edge that captures the link's
receive flits, so a flit received in a cycle is always seen as busy together
with a safe time that does not yet account for it. The alignment costs the top
one flop per lane report bit (8 x 12 = 96), one for the crossbar's busy, two
for each busy source that the top computes, and 3 x 32 = 96 for
``xs_safe_time``.

The TAU decides that the slice is quiet when every snapshot source is not busy,
every lane's idle is 1, every lane's epoch and the store's epoch equal the
current epoch, and the store has not overflowed. Its candidates are the lanes'
next offsets, the store's earliest offset and the safe offset
s = (``xs_safe_time`` - ``time_now``) mod 2^32, where s of 2^31 or more counts
as 0. When the slice is quiet and at least one event candidate is valid, the
TAU computes m, the minimum of the valid event offsets, and the new offset
min(m, s). If the new offset is greater than 0, it broadcasts
``time_now`` + offset and toggles the epoch. With no valid event candidate the
time stays. After a broadcast the TAU takes no further decision until every
epoch matches again.

Each lane and the store report the epoch bit of the time that they have
adopted. The epoch toggles with each broadcast, and the TAU ignores any report
whose epoch is not the current one, so a report from before the last broadcast
can never start another step. A lane's report and its credit pulses leave
through the same two flops (the tile's report flop and the top's), so a credit
granted under an old epoch always reaches the store before the TAU can see the
lane's new epoch. This is why one epoch bit is enough.

The tiles take ``time_now`` and the epoch one flop later than the store and the
link, so the epoch reaches a lane 2 edges after the broadcast. The link
receiver chooses a flit's port against ``time_now`` as the flit enters its
buffer, and the flit then needs longer than 2 edges (the buffer, the crossbar
and a station) to reach its wheel's classification. The wheel has therefore
adopted the time that the routing used. This ordering is reasoned from the
pipeline and not model-checked.

Evaluators stamp each event with ``time_now`` at the edge that takes it.
Release order is kept among the events of one source (an evaluator of this
slice or the link peer) for one wheel, pin and time, and is free between
sources.

A step is broadcast 6 edges after the evaluator state that its snapshot shows
(``evK_idle`` at edge i+1 in section 4, ``time_now`` at i+7). An evaluator that
was idle in that state and starts to emit in the next 6 edges would stamp its
first event with the time that the step is leaving, and the event's flits would
arrive behind the new time. Each input FIFO therefore counts its evaluator as
asleep at an edge at which ``evK_idle`` is high and ``evK_in_valid`` and
``evK_out_valid`` are low, unless a released event was taken at the edge
before, and holds ``evK_in_ready`` low for the 6 edges after each such edge,
counting the reset as one. The event is then taken with the new time. An edge
at which ``evK_out_valid`` is high ends the hold, because the slice has not
been quiet since the offered event's time was broadcast, so an evaluator that
answers a released event loses no cycle. A refused event keeps its lane busy,
so the time holds while the event waits out the hold, and moves on if valid
falls again without a transfer. The hold length follows the report path and the
TAU's two minimum stages, and must change with them.

``xs_safe_time`` is the earliest time that a flit not yet received on ``xs_rx``
can carry. The link transmitter reports busy until every credit has returned,
so a slice never advances while its own link flits are on the way. The peer's
``time_now`` plus the least delay of any fanout entry from the peer to this
slice (1 if unknown) is therefore a safe value, as the integration notes
derive.

The TAU never ignores ``xs_safe_time``. Once a slice has seen ``xs_tx_up``
low, the times of the two slices are unrelated, so from then until both cores
of the pair are reset together the chip must drive ``xs_safe_time`` as the
slice's own ``time_now`` + 0x7FFFFFFF, which never limits its time. A flit
received then may carry any time, and the time may move past it on its way
to a wheel or to the store, which discard it as late (section 6.1).


6. Overflow store
=================

6.1 Writers and lists
---------------------

The store holds 512 events in two ``fakeram_256x64`` macros. It has five
writers, each with valid and ready: the far writer, fed from crossbar output 9
through a station, and the four tile spill channels through their stations.
Far writes are stored as far class and spill writes as spill class.

Each wheel owns a singly linked list of its entries in write order. The tail
entry of each list is held in flops and is written into the SRAM only when the
next entry is appended behind it. Only this slice's events reach the store, so
the slice field is not stored, and re-injected flits carry slice 0, which the
wheel ignores. The port, reinj and mark fields are not stored either. A stored
word has the layout of the following table.

=======  =====================================================
Bits     Content of a stored word
=======  =====================================================
[63:32]  Time
[31:30]  Value
[29]     Class, 1 for far and 0 for spill
[28:26]  0
[25:23]  Next pointer, bits [8:6]
[22:8]   Gate
[7:6]    Pin
[5:0]    Next pointer, bits [5:0]
=======  =====================================================

Free entries are tracked in a 512-entry bitmap in four quarters of 128, each
with its own allocation candidate, so two entries can be taken in one cycle. A
new entry is placed in the bank opposite to the one that its list writes in
that cycle, so two streams settle into alternate banks.

Each writer lands first in a two-entry input queue of the store, whose ready
is a flop, so that the five writers' arbitration starts from flops. The store
makes up to two writes per cycle, one per macro, ahead of its own reads. The
far writer goes first, then the spill channels in round-robin order. Two writes
share a cycle only for different wheels. A grant is carried out one cycle later
in a write stage, which chooses the free entry, writes the old tail word and
updates the entry count, so a write lands two cycles after its handshake. The
grants in the write stage are reserved against the 512 entries: a writer that
the reservation refuses waits, and an event is discarded only when the
registered count says that all 512 entries are used. A writer is stalled for
bandwidth only, never for occupancy, and each writer's own order is kept.
With the four spill channels busy, the bench's spill run measures 1.91
writes a cycle (bench test=spill, commit 413dda4) and fails below 1.8.

A flit reaches the store behind the current time when the time has moved on a
step that was decided before the flit arrived. This happens to a link flit
that the link routed as far against the old time while the times of the pair
are unrelated (section 5). The store takes such a flit from its writer,
discards it and counts it in ``LATE_COUNT`` instead of queueing it, so it is
never stored, released or folded into the earliest time. The check compares
the time in the station's output register with the store's own copy of
``time_now``, which lags the broadcast by one cycle. That lag is safe because
a flit that a snapshot did not see reaches a store input queue no earlier than
3 edges after the broadcast of the step decided from that snapshot (the link
path, the shortest). Every flit that the store queues is therefore at or
ahead of the current time, and stays so until it is re-injected, because a
flit in the store keeps it busy until the walk has folded it into the
earliest time.

6.2 Re-injection
----------------

One walk engine serves the lists, one wheel at a time, and reads one entry per
cycle, with the next pointer of the read data going straight to the SRAM
address. A one-entry skid on its output to crossbar input 9 lets the walk run
from its own flops. At each new time T it serves every wheel's phase F and phase B as
section 3.1 gives. A far pass visits the whole list, re-injects the far-class
entries of time T, relinks the entries that it keeps, folds the earliest time
and then sends the marker. A back pass re-injects the spill-class entries of
time T, including those written during the step. A step with about 430 stored
entries takes about 800 cycles.

The store counts per-wheel credits for each phase, only from credit pulses
whose epoch is the current one, clears all counters at a new epoch, and
ignores phase F credits after it has sent the wheel's marker. Re-injected
flits carry reinj = 1, mark = 0 and port = wheel.

The store registers the core reset once more and leaves reset one cycle after
the rest of the core; its ready outputs are reset flops, so they are low while
it is in reset. The store reports busy while it holds an entry of offset 0,
any wheel's marker for the current epoch is unsent, an input queue, the write
stage or the output skid holds an event, a re-injection is in flight, its walk
is visiting the entries written since its last pass (at most one a cycle), or
its earliest offset is settling. The offset is formed from the least time in two 16-bit steps, so the
store stays busy for one cycle after its least time or the current time
changes. Whenever it reports quiet, its earliest offset is the exact minimum
over all entries.

When all 512 entries are full, an arriving event is discarded and counted in
``DROP_COUNT``, the sticky overflow status is set, and the TAU stops advancing
until a core reset. An event is never discarded while an entry is free. For
scale, three lanes that expand a 255-fanout net to one wheel at one delay
produce 3 x 255 - 8 = 757 spills against 512 entries.

6.3 Size
--------

The store came to about 12,500 cells in a first mapping and to 17,928 in the
flow's synthesis of the first version; the input queues and write stage that
its timing needed bring it to 23,441. Both are more than the 13,000 cells
planned for the whole top. With the 21 stations, the link, the TAU, the APB
bridge and the counters, the top's own logic is 38,575 cells (run 13c), and
the corrected size of section 1, from which the specification's cell limit of
the top is set, is this measured figure. The cause of the deviation from the
first estimate is the store's own state and logic, which the estimate did not
foresee: eight tail words and list pointers in flops, the
512-bit free bitmap with a search in each quarter, the five-writer arbitration
with its queues and the walk engine. The 2,688 data flops of the stations add
to it. The floorplan of section 12 gives the top the area that this logic
needs.


7. Inter-slice link
===================

The link joins this slice to one peer slice in both directions. Flits move on
``xs_tx_*`` and ``xs_rx_*`` with one credit per receive-buffer entry. Each
side drives ``xs_rx_up``, a flop that is 0 while its core is in reset and 1
after, and reads the peer's as ``xs_tx_up``.

**Transmitter.** The transmitter takes flits from crossbar output 8 into its
transmit register, which drives ``xs_tx_data``. Its credit count runs from 0
to 8, resets to 0, is cleared while ``xs_tx_up`` is 0, gains one for every
cycle with ``xs_tx_credit`` = 1 while ``xs_tx_up`` is 1, and loses one for
every flit sent. It sends only while the count is above 0 and ``xs_tx_up`` is
high. A flit taken from output 8 in the cycle in which the peer goes down is
held in the transmit register and sent once the peer is back and has returned
a credit, so it is not lost. The transmitter reports busy while it holds such a
flit, and while ``xs_tx_up`` is 1 and the count is below 8. When ``xs_tx_up``
falls while fewer than 8 credits are held, flits in flight may have been lost,
and the sticky link-lost status is set.

**Receiver.** Received flits are captured by input flops, get their port as
section 2 gives, with reinj and mark cleared, and are written into an 8-entry
buffer. The port is chosen against the link's own copy of ``time_now``, which
the TAU's step advances at the same edge as the broadcast register, so the two
are equal in every cycle (an assertion checks it) and the subtract starts from
flops beside the link. Each buffer entry stands behind one credit. The output register that
feeds crossbar input 8 is not one of them, and a credit goes back when a flit
leaves the buffer for that register. A flit whose slice field differs from
``SLICE`` is discarded and counted in ``MISROUTE_COUNT``, and its credit is
owed back at once, because it never takes an entry. The receiver reports busy
while its input flops, buffer or output register hold a flit.

**Reset handshake.** The receiver returns no credit while its own core is in
reset or while ``xs_tx_up`` is 0. At link-up, the first cycle with
``xs_tx_up`` high after its reset or after ``xs_tx_up`` was low, it owes the
peer 8 credits minus the flits in its buffer. After that it owes one for each flit that
leaves the buffer while ``xs_tx_up`` is 1, and it returns at most one per
cycle. The peer's transmitter thus regains exactly 8 credits after a reset of
either side, and flits that were already buffered are delivered and credited
normally. Flits in flight towards a slice that enters reset are lost, and the
sending side's link-lost status says so.

The handshake holds only under two rules, which the message model required.
``xs_rx_up`` must stay low for longer than the link round trip, so that the
peer sees it fall and every flit and credit that the peer sent before has
arrived. Since ``xs_rx_up`` is low for as long as the core reset, this sets
the shortest ``rst_n`` pulse of a linked slice, as the interface
specification, section 4.3, counts. The ``xs_tx_*``, ``xs_rx_credit`` and
``xs_rx_up`` signals must have equal latency in each direction, so that no
credit or flit overtakes the up level that it belongs to. After ``xs_tx_up``
has been seen low, the safe time follows section 5.

The link keeps one flit per cycle while the credit loop, from a flit leaving
``xs_tx_data`` to its credit being counted again, is at most 8 cycles. Each
register stage added on the ``xs_`` wires between slices lengthens the loop by
one cycle.


8. APB registers
================

The APB port is an APB3 slave on ``pclk`` with a 12-bit byte address and
32-bit registers. The bridge decodes the address in the setup phase and answers
from registers, so ID, the table staging registers (``TBL_ADDR``,
``TBL_DATA0``, ``TBL_DATA1``), unlisted addresses (unaligned ones included), a
write to a read-only core register and a read of ``TBL_LOAD`` all complete
without wait states. A write to a read-only register has no effect and gives
no error.

Every other access is a core-domain access (a read or write of ``SLICE``, a
read of ``TIME``, ``STATUS`` or a counter, or a write of ``TBL_LOAD``) and
takes the handshake of section 3.7, with wait states. A write to ``TBL_LOAD`` loads the
staged word into the addressed table and completes once the tile has written
it. Counters saturate, and counters and sticky bits clear only on a core
reset. ``TBL_*`` registers reset to 0 on an APB reset.

The bridge sees the core in reset through a ready level that the core
domain drives and that crosses into ``pclk`` in a two-flop synchronizer. A
core-domain access ends with PSLVERR, and has no effect, while the bridge sees
the level low. That view lags the raw ``rst_n`` by the reset synchronizer and
pipeline (5 ``clk`` cycles) and the synchronizer into ``pclk`` (2 to 3
``pclk`` cycles). After a reset the level rises once the bridge has seen it
low (section 9), at most 5 ``clk`` cycles after ``rst_n`` rises, or 8 ``clk``
cycles plus 3 ``pclk`` cycles after it fell when the reset was too short for
the bridge to see it in time. An access that starts less than 3 ``pclk``
cycles after that therefore ends either with PSLVERR or normally, and the
testbench accepts either outcome. The register map, the field layouts and the
outcome of every conflict are given in the interface specification, sections 5
and 6.


9. Resets
=========

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is synchronized
inside the top by two flops in its own clock domain and is applied and removed
synchronously. The shortest legal pulse of either is 4 cycles of its own clock,
which lets the synchronizer capture it and every register, including those
behind clock gates, see at least 3 cycles of reset. Each clock gate's enable is
ORed with its domain's synchronized reset for the same reason. A slice with a
link peer also needs the ``rst_n`` pulse of section 7.

The top drives each partition's ``rst_n`` port from a flop of the core reset
pipeline, and each partition registers its port once more. The crossbar uses
that flop for all its logic. The tile uses it for the flops of its ready
outputs (``evL_in_ready`` and ``xiL_ready``) and a second flop for the rest,
because a synchronously reset ready falls one edge after its reset arrives.
No ready of a tile is then high in the first cycle that the logic behind it
spends in reset. The top delays its own copy by the same two stages as the
partitions, so every core register of the slice is in reset in the same
cycles, give or take one. No port accepts a transfer while the logic behind it
is in reset, because every ready and every valid output is low in reset.

The effect of each reset applied alone is given in the following table.

==================================  ===============================  =================================
Item                                ``rst_n`` alone                  ``presetn`` alone
==================================  ===============================  =================================
Core logic, wheels, store, link,    return to reset (time 0, epoch   continue
TAU                                 0, wheels and store empty,
                                    lanes in phase B)
Core registers (``SLICE``,          return to reset                  kept
counters, sticky status)
SRAM table contents                 kept                             kept
APB registers (``TBL_ADDR``,        kept                             return to reset (0)
``TBL_DATA0``, ``TBL_DATA1``)
Operation staging registers of      kept                             kept (no reset)
the handshake
APB bridge, ``pclk`` side           continues                        returns to reset, except the
                                                                     core-ready synchronizer, which
                                                                     follows the core throughout
APB access to a core register       ends with PSLVERR                wait states until the bridge
                                                                     leaves reset, then normal
``xs_rx_up``                        0 until the core leaves reset    unchanged
==================================  ===============================  =================================

A core reset of any legal length is seen by the bridge, although 4 cycles of
``clk`` (3.6 ns) are shorter than one ``pclk`` cycle. The bridge registers the
ready level that its response logic used at each ``pclk`` edge and returns
that register to the core in a two-flop synchronizer. After a core reset the
core keeps its ready level low until the returned level and the request line,
both through synchronizers that the core reset does not clear, are low. The
bridge has then ended the access that the reset cut, with PSLVERR unless the
core had completed it before the reset, and any request that the core sees
afterwards belongs to a new access. A handshake cut off by either reset
therefore never completes twice. The returned level changes only at edges at
which the bridge may also change the request, so the core never takes it as
low while a request raised on the old level is still on its way. A second core
reset that comes before the returned level has risen again after the first
can find it still low, and an access that starts after the second reset's fall
can then complete normally, as the interface specification, section 6,
allows. The
operation staging registers (the register code, the write bit and the write
data) have no reset, so an APB reset alone cannot change them under a request
that the core is still serving.

``apb_pready`` is low while the bridge's synchronized reset is asserted, so an
access that starts in the first ``pclk`` cycle after ``presetn`` rises is held
in wait states until the bridge leaves reset and then completes normally.

``SLICE`` resets to 0 and must be written again after every core reset,
before traffic starts. The exact outcome of each case is given in the
interface specification, section 6.


10. Clocks and clock latency targets
====================================

The slice has two clocks, listed in the following table.

=========  ===========================  ===============================  ==========
Clock      Mode ``func``                Mode ``shift``                   Relation
=========  ===========================  ===============================  ==========
``clk``    889 ps (1.125 GHz)           10 ns
``pclk``   10 ns                        10 ns                            asynchronous
=========  ===========================  ===============================  ==========

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, each with 5% OCV,
25 ps of setup uncertainty and 8 ps of hold uncertainty.

10.1 Clock distribution
-----------------------

``clk`` enters at the south centre. A top-level trunk runs north to the die
centre and branches to the five partition clock pins, which sit on the
partitions' inner edges. The tiles' clock pins are at the end of their inner
edges next to the die's horizontal midline, and the crossbar's is on its south
edge. The longest branch runs about 101 um north and 55 um east or west to a
north tile, about 156 um in all, and the crossbar's is the shortest. The top balances
every branch, and the tree of its own registers, to one common mean arrival. SRAM clock pins (``clk``, ``rclk``,
``wclk``) hang on the register tree of their level, never on a separate macro
tree.

The latency budget of the slice at SS is given in the following table.

================================================  ================  ============
Item                                              Target            Limit
================================================  ================  ============
Trunk, ``clk`` port to a partition clock pin      180 ps
Partition insertion, clock pin to every flop      300 ps, window
and SRAM clock pin                                plus or minus 40
Branch balance, each partition's mean             480 ps, plus or
                                                  minus 10
Flat insertion, port to every sink                480 to 530 ps     540 budget,
                                                                    595 cap
Skew inside a partition                           80 ps             80 ps
Flat skew                                         100 ps            100 ps
Port registers against their level's mean         20 ps
================================================  ================  ============

The numbers follow from the limits. The 80 ps partition skew limit gives each
partition a window of plus or minus 40 ps around its own mean. A flat skew of
100 ps then leaves plus or minus 10 ps for the balance of the partition means.
With a partition target of 300 ps and a trunk of 180 ps, every sink lies in
480 plus or minus 50 ps. The worst sink at 530 ps is 10 ps inside the 540 ps
budget and 65 ps under the 595 ps cap, and a 5% late derate on it (27 ps)
still leaves 38 ps. The partition latency target is therefore 300 ps and the
trunk target 180 ps, and the slice's latency target for the integrator is
480 ps, with 540 ps as its budget.

10.2 Port budgets
-----------------

Port budgets count from the mean clock arrival at the port registers, because
the evaluators and the link are clocked from the same chip tree, balanced to
this slice's insertion. The budgets at the top ports are given in the
following table, as outside delay against the clock period.

=========================  ============  ========  ================
Ports                      Input delay   Output    Share of period
                                         delay
=========================  ============  ========  ================
``evK_*``                  356 ps        356 ps    40%
``time_now``                             356 ps    40%
``xs_*``                   445 ps        445 ps    50%
``apb_*``                  4 ns          4 ns      40% of 10 ns
Other ports, and all       40%           40%       40%
ports in mode ``shift``
=========================  ============  ========  ================

The minimum input and output delay at every top port is 0 ps: the chip may
launch into the slice, and capture from it, at the slice's mean clock arrival.

Every partition port is a flop, and every crossing between a partition and the
top is one register-to-register path. Of the 889 ps period, 25 ps go to
uncertainty, leaving 864 ps. The partitions' constraints give every port
356 ps (40% of the period) as its maximum input and output delay and 0 ps as
its minimum, which leaves 864 - 356 = 508 ps inside for the port register's
clock to output and its wire, or the wire and the port register's setup. Like
the top's, a partition's budgets count from its reference register, the
register nearest its mean clock arrival at each corner. Section 10.3 derives
the budgets that the top's actual launch and capture give, for the
constraints to take in place of the uniform 40% and 0 ps.

10.3 Partition port budgets
---------------------------

A minimum input delay of 0 ps places the launch at the partition's reference
register with no clock to output. The actual launch is a top register (a
station, a pipeline flop or the reset pipeline) clocked by the top's register
tree, followed by its clock to output, the inverter that every station bit
needs because ``SDFHx1`` has only a QN output, and the channel wire. The
earliest arrival at a partition input, counted from the partition's reference
register as its SDC counts it, is

   D = t_cq + t_out + t_wire - E

The kit's LVT Liberty at FF gives ``SDFHx1`` 31.0 ps (fall) to 32.8 ps (rise)
from clock to QN at 1.5 fF, and ``INVx1`` 8.6 to 9.9 ps at 2 fF. The channel
wire adds at most 1.2 ps. With the 5% early derate, a data or valid bit
therefore reaches the partition pin 38 to 42 ps after its station's clock, and
a ready bit, whose flop drives an ``INVx8``, about 46 ps after. E is the lead
of the launching register's clock over the partition's reference register in
the flat tree, with the 5% derates on both clock paths after they part at the
common trunk. On the top's clock tree of run 13c (estimated wires, FF), E is
9.2 ps at the worst egress station, 13.2 ps at the store's re-injection
register, 20.8 ps at the far station's ready, 17.4 ps at the worst ingress
station and 27.5 ps at the tiles' table-load valid.

D was measured for every partition input on that database, at FF and at SS,
against the reference registers of the partitions' sign-off databases (runs
13a and 13b). The routed tree spreads further than its estimate: in run 11 the
top's register tree reached 74.8 ps at FF against 47.3 ps estimated, and
79.3 ps at SS against 55.2 ps. Half of that growth, rounded up to 5 ps, is
taken as an allowance of 15 ps on each side of the tree. The minimum budget of
a group is its least D at either corner less 15 ps, rounded down to 5 ps. One
value serves both corners, because both are loaded in one session. The
maximum budget comes from the latest arrival at SS plus 15 ps. A group keeps
356 ps where that covers its latest arrival, and gets more only where the top
takes longer.

For an output, the minimum budget is what the top's capture register needs,
counted in the same way: its late clock and hold time against the partition's
reference register, less the top's logic in front of it. A negative value
means that the partition must hold its output for that long after its
reference. With the allowance, the data outputs into the stations need up to
56 ps, which is more than the partitions hold them now (44.2 ps at the
crossbar's ``out_data[0-7]``, 36.6 ps at its ``out_data[8]`` and 43.3 ps at the
tile's ``xoL_data``, at FF in runs 13b and 13a). Their budgets are set at what
the partitions hold, and the top's station inputs keep hold buffers for the
rest (section 10.4). The maximum output budget is the time that the top's path
takes from the pin to its capture register, with its setup, at SS, plus 15 ps.

The following table gives the crossbar's input budgets in mode ``func``, in ps
against the crossbar's reference register.

================================  =========================  ========  ========  =======  ========  =======
Ports                             Launched by                Earliest  Earliest  Minimum  Latest    Maximum
                                                             at FF     at SS     budget   at SS     budget
================================  =========================  ========  ========  =======  ========  =======
``in_data``, ``in_valid`` [0-7]   egress stations            30.5      62.1      15       199.6     356
``in_data``, ``in_valid`` [8]     link receive register      38.8      74.0      20       188.4     356
``in_data``, ``in_valid`` [9]     store re-injection         26.3      56.7      10       155.3     356
                                  register
``out_ready`` [0-7]               ingress stations' ready    26.4      57.4      10       127.2     356
``out_ready`` [8]                 link send ready            55.8      114.7     40       148.4     356
``out_ready`` [9]                 far station's ready        25.5      59.1      10       99.2      356
``rst_n``                         reset pipeline             63.1      113.3     45       160.1     356
``scan_in``                       top ports                  -5.9      -15.2     -35      385.4     405
                                  ``scan_in[19:16]``
================================  =========================  ========  ========  =======  ========  =======

The following table gives the crossbar's output budgets in mode ``func``.

================================  =========================  ========  ========  =======  ========  =======
Ports                             Captured by                Needed    Needed    Minimum  Latest    Maximum
                                                             at FF     at SS     budget   at SS     budget
================================  =========================  ========  ========  =======  ========  =======
``out_data``, ``out_valid``       ingress stations           -40.7     -31.1     -40      259.6     356
[0-7]
``out_data``, ``out_valid`` [8]   link send register         -18.1     -26.3     -35      292.1     356
``out_data``, ``out_valid`` [9]   far station                -36.3     -18.3     -55      239.2     356
``in_ready`` [0-7]                egress stations            4.2       17.8      -15      270.8     356
``in_ready`` [8]                  link receive register      23.0      52.8      5        389.1     405
``in_ready`` [9]                  store re-injection skid    25.7      60.3      10       333.9     356
``busy``                          top report flop            46.9      74.8      30       136.6     356
``scan_out``                      top ports                  21.3      44.1      5        317.9     356
                                  ``scan_out[19:16]``
================================  =========================  ========  ========  =======  ========  =======

The following table gives the tile's input budgets in mode ``func``, in ps
against the tile's reference register, over the four copies.

================================  =========================  ========  ========  =======  ========  =======
Ports                             Launched by                Earliest  Earliest  Minimum  Latest    Maximum
                                                             at FF     at SS     budget   at SS     budget
================================  =========================  ========  ========  =======  ========  =======
``evL_in_*``, ``evL_out_ready``,  top ports ``evK_*``        -18.1     -24.5     -40      441.6     460
``evL_idle``                      (chip)
``xiL_data``, ``xiL_valid``       ingress stations           24.5      56.3      5        209.1     356
``xoL_ready``                     egress stations' ready     22.9      60.5      5        165.5     356
``sp_ready``                      spill stations' ready      20.4      55.6      5        138.9     356
``time_now``, ``time_epoch``      time pipeline flops        36.2      89.3      20       329.8     356
``tl_valid``                      table-load pipeline        11.5      41.8      -5       130.9     356
``tl_addr``, ``tl_data``,         table-load pipeline        24.8      54.5      5        161.4     356
``tl_lane``, ``tl_table``
``slice_id``                      ``SLICE`` register         104.5     179.9     85       294.1     356
``rst_n``                         reset pipeline             64.7      120.8     45       270.6     356
``scan_in``                       top ports ``scan_in``      16.4      29.7      0        533.3     550
================================  =========================  ========  ========  =======  ========  =======

The following table gives the tile's output budgets in mode ``func``.

================================  =========================  ========  ========  =======  ========  =======
Ports                             Captured by                Needed    Needed    Minimum  Latest    Maximum
                                                             at FF     at SS     budget   at SS     budget
================================  =========================  ========  ========  =======  ========  =======
``evL_out_*``, ``evL_in_ready``   top ports ``evK_*``        26.2      38.3      10       319.8     356
                                  (chip)
``xoL_data``, ``xoL_valid``       egress stations            -31.8     -35.6     -40      298.7     356
``xiL_ready``                     ingress stations           17.7      22.4      0        266.2     356
``sp_data``, ``sp_valid``         spill stations             -31.0     -30.4     -50      296.0     356
``repL_*``                        top report flops           -5.1      -21.1     -40      247.9     356
``tl_done``                       table-load acknowledge     27.1      64.0      10       239.5     356
``scan_out``                      top ports ``scan_out``     53.0      82.2      35       479.7     495
================================  =========================  ========  ========  =======  ========  =======

``scan_en`` is held by case analysis in both modes and has no budget. In mode
``shift`` the minimum budgets are the same as in mode ``func``, because hold
does not depend on the period, and the maximum budgets stay at 4,000 ps (40%
of 10 ns), far above every latest arrival.

The tile's evaluator ports are the exception among the inputs. They are
launched by the chip, against the top's reference register, and reach the tile
through 2.3 um of wire. An input delay gets no common-path credit against the
capturing clock, so the 5% derates act on the whole of both clock paths. The
top's 0 ps therefore lands 18.1 ps (FF) and 24.5 ps (SS) ahead of the tile's
reference, and its 356 ps at 441.6 ps. Run 11's flat timing found its worst
hold at SS on such a path (-20.7 ps), which the tile alone did not see.
Closing the tile to -40 ps would take about 230 more hold buffers in the tile,
by the same re-timing as in section 10.4. A ``BUFx4`` port buffer at each
evaluator input of the top adds at least 15 ps at FF and 28 ps at SS, early,
which raises the minimum budget to -20 ps (about 100 more hold buffers in the
tile). Sign-off's port buffer check asks for such a buffer at every top port
(section 12.3).

These figures rest on the top's clock-tree database with estimated wires
(run 13c). They are to be measured again on the routed top, and the budgets
hold only while the routed top keeps every launch and capture within them,
which the top's timing against the partitions' views checks.
``scripts/port_budgets.tcl`` writes the crossings of a top database and the
partitions' reference registers, and ``scripts/port_budgets.py`` turns them
into the figures of the tables above.

10.4 Hold
---------

Hold on the tile to station and station to crossbar paths is checked at FF with
8 ps of uncertainty and fixed with buffers on the top's station inputs. The
fakeram inputs need about 50 ps of hold at every corner. Hold buffers stay
under 8% of the cell area at each level.

The crossbar ends at 59.1% utilization, against the 50% target with a
tolerance of 6 points, after 3,539 hold buffers that take 6.20% of its cell
area (run 13b). From placement, at 50.0% (3,549.8 um2 of cells and taps), to
the final layout its cells grew by 641.4 um2, as the following table shows.

=====================================  =======  ==========  ===========
Added after placement                  Cells    Area (um2)  Utilization
                                                            (points)
=====================================  =======  ==========  ===========
Hold buffers on scan paths             2,421    176.5       2.49
Hold buffers on input-port paths       1,118    81.5        1.15
Clock tree buffers                     707      164.5       2.32
Port buffers                           1,331    97.2        1.37
Repair buffers                         317      67.9        0.96
Other logic, added and resized         434      53.8        0.76
Total                                           641.4       9.04
=====================================  =======  ==========  ===========

Every hold buffer is a ``BUFx2`` (RVT) of 0.0729 um2. Of the 3,539, 2,421 lie
on scan shift paths, from one flop's QN to the next flop's SI in the queues and
the switch's output stages, and only 1,118 on paths from input ports (1,099 of
them on ``in_data``). The port budgets cannot bring the crossbar within 56% by
themselves: with every hold buffer on a port path removed it would still
stand at 57.9%.

The hold paths from the input ports were timed again on the crossbar's
sign-off netlist and extraction at FF and SS (run 13b): each endpoint's worst
hold path from a port, with its hold buffers' delay taken out, and then with
the minimum input budgets of section 10.3. At the flow's 5 ps hold margin,
1,350 of the 3,155 port endpoints need hold delay at 0 ps and 760 at the
derived budgets, so 590 endpoints no longer need it. Of the 1,114 hold buffers
on these paths, 388 serve only such endpoints, 28.3 um2 in all, which takes
the hold buffers from 6.20% to 5.56% of the cell area and utilization from
59.1% to 58.7%. At the measured earliest arrivals without the routing
allowance, the figure would be 603 buffers (44.0 um2, 0.6 points). Both counts
keep every buffer on a path that still needs some delay, so they are lower
bounds. At the present 0 ps, 118 of the 1,114 already serve no endpoint that
needs them on the extracted wires, since the repair before routing works on
estimated ones. The larger share of the crossbar's hold buffers lies on the
scan paths, which the port budgets do not touch.

At the tile the same budgets free 64 of the 389 hold buffers on port paths
(run 13a), and the evaluator ports add more, as described in section 10.3.


11. Scan
========

Scan is full scan with muxed-D flops. ASAP7's scan flop ``SDFHx1`` has only a
QN output, so every stage inverts and a bit leaves a chain inverted when the
chain has an odd number of flops. Resets are synchronous, since no scan flop
has an asynchronous reset. Clock gates are integrated gates whose test enable
is ``scan_en``, and each gate's enable is ORed with its domain's synchronized
reset.

Chains never cross a partition or a clock domain, and none ends on the first
stage of a synchronizer. The 25 chains are assigned as the following table
shows.

===========  =========================  ========
Chains       Owner                      Clock
===========  =========================  ========
0 to 15      tile t: chains 4t to 4t+3  ``clk``
16 to 19     crossbar                   ``clk``
20 to 23     top                        ``clk``
24           top                        ``pclk``
===========  =========================  ========

Every partition has ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]`` in its
RTL, with ``scan_out`` tied to 0 until the flow stitches the chains. The top
brings all 25 chains to ``scan_in[24:0]`` and ``scan_out[24:0]``. In mode
``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1.


12. Floorplan
=============

The die is a rectangle of about 2:1. Tiles sit in pairs on the west and east,
the crossbar is the centre column, the overflow store SRAMs, the TAU and the
link interface sit north of it, and the APB bridge and the clock entry south
of it. The tiles are placed as ``u_tile0`` north-west in R0, ``u_tile1``
south-west in MX, ``u_tile2`` north-east in MY and ``u_tile3`` south-east in
R180. Channels between partitions are at most 12 um wide and hold the
stations.

12.1 Outline
------------

Partition outlines are multiples of the M2 to M7 track pitches and of two
rows, so that mirrored copies keep their pins on the top's tracks. Widths are
multiples of 0.576 um (the M3, M5 and M7 pitches of 0.036, 0.048 and
0.064 um). Heights are multiples of 8.64 um (the M2, M4 and M6 pitches of
0.036, 0.048 and 0.064 um and two 0.27 um rows). Every level keeps a core
inset of 1.08 um inside its outline. The partitions are sized from their
placed cell area at 889 ps and their utilization targets, 52% for the tile and
50% for the wire-bound crossbar. The resulting sizes are given in the
following table.

=====================  ==================  ======================================
Region                 Size (um)           Derivation
=====================  ==================  ======================================
Tile                   133.632 x 86.40     232 x 0.576 by 10 x 8.64
Crossbar               86.40 x 86.40       150 x 0.576 by 10 x 8.64
North top region       86.40 x 81.0        core above the crossbar: store SRAMs,
                                           store logic, TAU, link
South top region       86.40 x 20.52       core below the crossbar: APB bridge,
                                           reset synchronizers, clock entry
West and east strips   5.76 wide           10 x 0.576, between the die edge and
                                           the tile columns
Die                    388.224 x 190.08    674 x 0.576 by 22 x 8.64
=====================  ==================  ======================================

Across, 2 x 5.76 + 2 x 133.632 + 2 x 11.52 + 86.40 = 388.224 um, with a
5.76 um strip at the west and east die edges for the evaluator ports' buffers
and an 11.52 um channel on each side of the crossbar. Up, 3.528 + 86.40 +
9.432 + 86.40 + 4.32 = 190.08 um, with a 9.432 um channel between the tile
rows. Both channels stay under 12 um, and the die is 2.04:1. The partitions' y positions put their M6 supply pins
halfway between the top's M6 straps. The crossbar sits 20.52 um above the
core's south edge, which sets the two top regions. Around the partitions and
SRAMs the top keeps about 16,100 um2, of which its own cells take about
6,000 um2, or 37%.

Each outline has an area goal, which the specification's limits hold as a
maximum of the die area. The goals and the present outlines are given in the
following table.

==========  ==================  ============  ==========
Level       Outline (um)        Area (um2)    Goal (um2)
==========  ==================  ============  ==========
evf_tile    133.632 x 86.40     11,545.8      11,600
evf_xbar    86.40 x 86.40       7,464.96      7,500
evf_top     388.224 x 190.08    73,793.6      74,000
==========  ==================  ============  ==========

The tile's goal leaves 54.2 um2 and the crossbar's 35.0 um2, about one width
step (0.576 by 86.40 um is 49.8 um2), so the partition outlines stay as they
are. At 381.312 um the top's goal left 1,520 um2, or 8.0 um of width at 190.08 um
height. The west and east strips were therefore widened by 6 x 0.576 =
3.456 um each, to 5.76 um, to hold the buffers of the evaluator ports
(section 12.3).

The outline was enlarged from 343.872 x 168.48 um after the first placement.
The top's movable cells filled 78.6% of its free area and global placement
stalled, and the crossbar at ``QDEPTH`` 4 was at 68% utilization in
63.936 x 86.40 um.

12.2 Tile
---------

Each tile holds eight macros, whose sizes from the kit's LEF are listed in the
following table.

========================  ====  =============  ==========  ===========
Macro                     Per   Size (um)      Area (um2)  Total (um2)
                          tile
========================  ====  =============  ==========  ===========
``fakeram7_256x34``       2     8.93 x 42.0    375.06      750.12
``fakeram_256x64``        2     16.72 x 42.0   702.24      1,404.48
``fakeregfile_128x64``    4     8.36 x 33.6    280.90      1,123.58
Total                     8                                3,278.18
========================  ====  =============  ==========  ===========

Utilization counts cells, taps and macros over the core area, as the sign-off
does. The placed tile holds 3,278 um2 of macros and about 2,470 um2 of cells
and taps, so 52% needs a core of 5,750 / 0.52 = 11,060 um2. The outline gives
a core of 131.472 x 84.24 = 11,075 um2.

The macros stand upright in one row along the die edge (north for
``u_tile0``). Every fakeram has all its pins on one edge in M4, so the macros
form four pairs of one macro in MY and one in R0 whose pin edges face a shared
channel, and the backs of neighbouring pairs face each other. From west to
east the pairs are lane 0's tables, lane 0's wheel, lane 1's wheel and lane
1's tables. The table channels are 6.0 um and the wheel channels 8.0 um wide,
with 2.16 um between backs. The row is then
84.74 + 2 x 6.0 + 2 x 8.0 + 3 x 2.16 = 119.2 um wide, of the 131.5 um core
width. The logic fills the pin channels and the band of
84.24 - 42.0 = 42.24 um between the row and the midline side of the tile.

The tile's pins are placed as the following table shows (for ``u_tile0`` in
R0).

=======================  ============================================  =====
Edge                     Pins                                          Count
=======================  ============================================  =====
Die side (west), level   ``ev0_*``, ``ev1_*``                          266
with the logic band
Inner (east), from the   ``clk``, ``rst_n``, crossbar in and out,      about
end next to the die's    spill, reports, time, slice id, table load,   480
midline                  scan
=======================  ============================================  =====

At two M4 tracks (0.096 um) per pin, the inner-edge pins span about 46 um from
the tile's south end, and the evaluator pins lie within 30 um of it.

12.3 Crossbar and top regions
-----------------------------

The crossbar's core is 84.24 x 84.24 = 7,096 um2. It is wire bound, so it is
placed at 50% utilization. At ``QDEPTH`` 4 it holds about 3,550 um2 of cells
and taps, which needs a core of 7,100 um2. The clock tree, repair, port
buffers and hold buffers take it to 59.1% in the final layout (run 13b,
section 10.4). Tiles 0 and 1 connect on its west
edge and tiles 2 and 3 on its east edge (528 pins each, spanning 50.7 um of
the 86.4 um edge), those of the north tiles above its middle and those of the
south tiles below it. The link and store ports and the busy report are on its
north edge (265 pins, four tracks apart, 50.9 um), and the clock, reset and
scan pins on its south edge, nearest the clock entry.

The north region holds the two store SRAMs with their pin edges facing each
other across a 10 um channel, at the die's north edge, with the store logic,
the TAU and the link interface around them. The south region holds the APB
bridge, the reset synchronizers and the clock entry.

The top's pins are placed as the following table shows.

==================  ============================================  ======
Edge                Pins                                          Count
==================  ============================================  ======
West, beside each   ``ev0_*`` to ``ev3_*``, each facing the tile  532
tile                pin that it feeds
East, beside each   ``ev4_*`` to ``ev7_*``, likewise              532
tile
North, centre       ``xs_*``, ``time_now``                        198
South, centre       ``apb_*``, ``pclk``, ``presetn``, ``clk``,    136
                    ``rst_n``, ``scan_*``
==================  ============================================  ======

Each evaluator port drives, or is driven by, a buffer of its own in the edge
strip, in the row nearest its pin, before the tile pin that it faces 5.76 um
inside the die edge. The floorplan places the 1,064 buffers and fixes them.
In the 2.304 um strip of the first outline the tiles' halo left no room in
the rows, and an earlier clock-tree stage's buffers filled the strip and sent
most of the global route's overflow across the tiles.

12.4 Routing layers
-------------------

Partitions route M1 to M6 and keep a third of their M6 tracks free, as blocked
bands in their own routing, for the top's buses and clock trunk passing
overhead. The bands are 2.88 um high, one centred in every 8.64 um of height,
so mirrored copies offer the same bands. M6 runs horizontally at a 0.064 um
pitch, so the tile and the crossbar, both 86.40 um high, each keep 450 of
their 1,350 M6 tracks free. The top routes M1 to M7, and M8 and M9 carry power.


13. Power grid and IR drop
==========================

The slice has one supply, VDD and VSS. Partitions have M1 and M2 followpins, M5
and M6 straps, and their supply pins on M6. The top has followpins in its own
rows, M5 and M6 straps in its regions, M7 and M8 only as via landings, and
M9 straps, which are the block's supply pins. The M9 straps land on the top's
M6 straps and on the partitions' M6 pins through via stacks.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The split is given in the following table, with millivolts at
the 0.70 V typical supply.

=========  =====  =====
Level      Share  mV
=========  =====  =====
Partition  1.0%   7
Top        2.0%   14
Total      3.0%   21
=========  =====  =====

Macro power is taken as 2.0 mW per ``fakeram_256x64``, 1.2 mW per
``fakeram7_256x34`` and 1.5 mW per ``fakeregfile_128x64``. A tile's macros
thus draw 2 x 1.2 + 2 x 2.0 + 4 x 1.5 = 12.4 mW, the top's 4.0 mW and the slice's
53.6 mW. The kit's SRAMs are abstract models, so these powers and the drop
computed from them are estimates.


14. Throughput and wheel capacity
=================================

Each wheel accepts one flit per cycle. Over eight busy lanes with uniformly
random destination wheels, the crossbar's head-of-line limit gives about 4.9
flits per cycle (4.947 measured at ``QDEPTH`` 4, section 3.2). At the top
level, a burst in which every evaluator expands each of its 32 random fanout
entries once into empty wheels reaches 4.41 flits per cycle
(``burst_events_per_cycle``).

Sustained over many time steps, the slice releases 0.630 events per cycle,
against the required 4. This is the testbench's ``events_per_cycle``, a closed
loop with 640 events in the slice under uniform random fanout (interface
specification, section 8). A step then releases 38.0 events in 60.4 cycles on
average, and the following table divides those cycles as the ports show them
(parts rounded).

==========================================================  ========
Part of a step                                              Cycles
==========================================================  ========
``time_now`` change to the first release, on wheel 0        17.0
Wheel 0's to wheel 7's first release, 2 per wheel           14.0
Rest of the releases of the last wheels                     7.6
Last release to its answer on ``evK_in``                    1.0
Answer to its wheel write (13) and to the new time (6)      19.0
Waits for contention and for spills into the store          1.7
Total                                                       60.4
==========================================================  ========

Wheel k releases its first event 17 + 2k cycles after every time change,
whatever the load, because the store sends the wheels' phase F markers one
wheel at a time. About 51 cycles of each step are therefore fixed, and a step
releases the events of one time only, at most 8 per wheel from the slots. A
step in which every wheel releases a full slot and nothing else would take
about 58 cycles for 64 events, which is 1.1 events per cycle. The figure is
thus set by the step's fixed latency against the slot depth, and not by the
fabric.

The load of 640 events is where the rate is highest. A lighter load releases
fewer events in a step of the same fixed length. A heavier load overfills the
slots, and the spilled events cost store writes and phase B re-injections. In
the same run, 36 of the 100 steps release events from the store and take 10.1
more release cycles than steps that release slots alone, and 48 steps have an
answer that spills, which adds 3.1 cycles before the new time. With 1,024
events in the slice, the store holds about 72 events at each time change, a
step takes 149 cycles for 62.1 events, and the rate falls to 0.418 events per
cycle.

With time held, the 2,048 wheel entries and 512 store entries fill in about
520 cycles at the full fabric rate.


15. Protocol models
===================

The time-advance, re-injection and link credit protocols and the wheel
pipeline are model-checked with rumur, in two Murphi models that ``make model``
runs.

* The message model (``evf_messages``) follows one slice's TAU, two wheels with
  their evaluators, the store and the link receiver, and a peer slice reduced
  to its transmitter, its time and its reset. Every rule is one atomic step,
  so every interleaving of the units is tried. A message that a state does not
  expect is an error. It checks loss, duplication, release time, release order
  per source, wheel, pin and time, link credit conservation and deadlock.
* The wheel model (``evf_wheel``) follows one lane edge by edge: the ingress
  register, the slot counts with their read-modify-write, the SRAM write
  request, the slot read in flight, the release queue, the spill queue, the
  credit counters and the phases, with the credit flops to the store and the
  TAU's snapshot, minimum stages and broadcast. It checks the credit bound of
  the release queue, the busy report and the slot counts.

Both models start every lane in phase B of time 0 with no marker owed, as
the RTL leaves reset. The runs are given in the following table.

================  ============  ======================  ==================================
Model             States        Run time                Result
================  ============  ======================  ==================================
``evf_messages``  5,106,419     98 s on 2 threads       No error and no deadlock
``evf_wheel``     129,197       59 s on 1 thread        No error and no deadlock
================  ============  ======================  ==================================

``make model`` then builds each model with one planted fault and requires a
counterexample. Each of the seven faults is rejected, as the following table
shows. The five faults of the message model reproduce the second-review cases
of the design review.

=====================  ================  ==================================  ===============================
Fault                  Model             Change                              Counterexample
=====================  ================  ==================================  ===============================
``BUG_RESET_CREDITS``  ``evf_messages``  The receiver returns credits while  Link credits not conserved
                                         the peer is down and 8 at its own
                                         reset
``BUG_NO_MARKER``      ``evf_messages``  No phase F or marker, the store     Release order differs from
                                         sends both classes after the slot   emission order
``BUG_STALE_CREDITS``  ``evf_messages``  The store counts credits of any     Store credit count overflow
                                         epoch and keeps them
``BUG_FRESH_SAFE``     ``evf_messages``  The safe time is read at the        Flit behind now reached a
                                         broadcast, not at the snapshot      wheel
``BUG_TX_NOT_BUSY``    ``evf_messages``  The peer advances while its link    Flit behind now reached a
                                         flits are in flight                 wheel
``BUG_NO_READ_COUNT``  ``evf_wheel``     Credits ignore the slot read in     Credits exceed the release
                                         flight                              queue
``BUG_SHORT_BUSY``     ``evf_wheel``     Busy omits the slot write request   Flit held while not busy
=====================  ================  ==================================  ===============================

The models are cut to the smallest size at which requests collide, so that
each run ends within five minutes. They leave out the following.

* The message model has two events, one pin, a one-entry release queue and
  slot, and one reset of either slice. A case that needs a third event to move
  the time while two others collide is not covered.
* The store never fills, so overflow is not covered.
* Only the peer-to-slice direction of the link is modelled, because both ends
  follow the same rules.
* No new events are emitted after a reset, so a restarted time is not
  covered.
* Deadlock is checked by a rule that marks a finished run, instead of rumur's
  liveness check.
* The wheel model runs at time modulo 4, with 2 slots of 2 entries, a release
  queue of 2 and a spill queue of 2. Slot entries carry no event data, so
  release order is left to the message model.
* The message model's TAU ignores ``xs_safe_time`` once the peer's
  ``xs_rx_up`` has fallen, while the RTL uses it always and relies on the drive
  that section 5 requires.

The decisions that the models required are stated where they apply: the
credit rules of the wheel (section 3.1), the epoch and safe-time rules
(section 5) and the link's reset rules (section 7).

16. RTL freeze
==============

The RTL is frozen at commit 2e28abb, once every level had been placed at
889 ps, the top had been taken through its clock tree and global route, and
line and branch coverage reached 90% at every level. A later change to the
RTL needs a reason from a timing or sign-off report, a review finding or a
failing test, which its commit message names. One such change followed:
the assertions arm only after 16 reset cycles in a row, because a failing
gate simulation (run 7c) showed them armed during the one-cycle release that
a randomly started reset pipeline gives. Synthesis drops the arming
registers, but the tile's mapping moved from 14,969 to 14,996 cells.

The following table gives the measured size of each level at the freeze.
Logic cell area counts standard cells without taps, fill and macros, after
routing for the partitions (run 7) and after the clock tree for the top
(run 10).

==========  ===========  ============  ===============  ==================
Level       Synthesized  Cells after   Logic cell area  Coverage, lines /
            cells        the flow      (um2)            branches (%)
==========  ===========  ============  ===============  ==================
evf_tile    14,950       18,975        2,745.7          100 / 100
evf_xbar    20,470       26,524        4,084.7          100 / 100
evf_top     38,445       43,914        6,371.5          99.3 / 97.7
==========  ===========  ============  ===============  ==================
