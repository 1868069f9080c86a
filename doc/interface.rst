==========================================
Estampie-EVF slice interface specification
==========================================

The slice has a core domain on ``clk`` and an APB domain on ``pclk``, which
are asynchronous. Evaluator, time and link ports are sampled and driven on the
rising edge of ``clk``. Every output of the core domain is driven by a flop and
every input is captured by a flop before any logic. The port budgets are given
in the Estampie-EVF slice specification, section 10.2.

In this document an edge is a rising edge of ``clk``. A transfer on a
valid and ready pair takes place at an edge at which both are high. The state
after edge e is the value that a register holds between edges e and e+1.


1. Ports
========

The slice's ports are listed in the following table. K runs from 0 to 7.

=====================  ===  =====  =========  =================================================
Name                   Dir  Width  Clock      Function
=====================  ===  =====  =========  =================================================
``clk``                in   1                 Core clock, 889 ps
``rst_n``              in   1      async      Core reset, active low, synchronized inside
``pclk``               in   1                 APB clock, 10 ns
``presetn``            in   1      async      APB reset, active low, synchronized inside
``scan_en``            in   1      static     Scan shift enable, 0 in functional mode
``scan_in``            in   25     ``clk``,   Scan chain inputs, chain 24 on ``pclk``
                                   ``pclk``
``scan_out``           out  25     ``clk``,   Scan chain outputs, chain 24 on ``pclk``
                                   ``pclk``
``evK_in_valid``       in   1      ``clk``    Evaluator K offers an event
``evK_in_ready``       out  1      ``clk``    The slice can take an event (flop)
``evK_in_data``        in   64     ``clk``    Event from evaluator K (section 2.1)
``evK_out_valid``      out  1      ``clk``    A released event is offered to evaluator K
``evK_out_ready``      in   1      ``clk``    Evaluator K takes the released event
``evK_out_data``       out  64     ``clk``    Released event (section 2.2)
``evK_idle``           in   1      ``clk``    Evaluator K is quiet (section 3.3)
``time_now``           out  32     ``clk``    Current time (flop), 0 after reset
``xs_tx_valid``        out  1      ``clk``    A flit is sent to the peer
``xs_tx_data``         out  64     ``clk``    Flit to the peer (section 2.3)
``xs_tx_credit``       in   1      ``clk``    One credit returned by the peer's receiver
``xs_tx_up``           in   1      ``clk``    The peer's ``xs_rx_up``
``xs_rx_valid``        in   1      ``clk``    A flit arrives from the peer
``xs_rx_data``         in   64     ``clk``    Flit from the peer (section 2.3)
``xs_rx_credit``       out  1      ``clk``    One credit returned to the peer (flop)
``xs_rx_up``           out  1      ``clk``    This slice's core is out of reset (flop)
``xs_safe_time``       in   32     ``clk``    Earliest time that a flit not yet received can
                                              carry (section 4.4)
``apb_psel``           in   1      ``pclk``   APB select
``apb_penable``        in   1      ``pclk``   APB enable
``apb_pwrite``         in   1      ``pclk``   APB write
``apb_paddr``          in   12     ``pclk``   APB byte address
``apb_pwdata``         in   32     ``pclk``   APB write data
``apb_prdata``         out  32     ``pclk``   APB read data
``apb_pready``         out  1      ``pclk``   APB ready
``apb_pslverr``        out  1      ``pclk``   APB error
=====================  ===  =====  =========  =================================================

Evaluator K is served by tile K/2, lane K%2. Its event ports connect straight
to that tile, without top logic.


2. Data formats
===============

Time is a 32-bit unsigned count that wraps. The offset of a time t is
off(t) = (t - ``time_now``) mod 2^32. An offset of 2^31 or more means that t
is behind the current time. Value encodings are 0 for logic 0, 1 for logic 1,
2 for X and 3 for Z.

2.1 Evaluator event
-------------------

The layout of ``evK_in_data`` is given in the following table.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
[63:32]  time          Time of the value change
[31:30]  value         New value
[29:9]   net, high     Ignored
[8:0]    net           Index into evaluator K's 512-net table
=======  ============  ===================================================

2.2 Released event
------------------

The layout of ``evK_out_data`` is given in the following table. Every bit that
is not listed is 0.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
[63:32]  time          Equal to ``time_now`` while the event is offered
[31:30]  value         Value carried by the flit
[22:8]   gate          Destination gate
[7:6]    pin           Destination pin
=======  ============  ===================================================

2.3 Fabric flit
---------------

Flits on ``xs_tx_data`` and ``xs_rx_data`` have the layout of the following
table, which is also the slice's internal flit.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
[63:32]  time          Event time plus the entry's delay, mod 2^32
[31:30]  value         Value of the event
[29:26]  slice         Destination slice
[25:23]  wheel         Destination evaluator in that slice
[22:8]   gate          Destination gate
[7:6]    pin           Destination pin
[5:2]    port          Crossbar output, 8 on ``xs_tx_data``
[1]      reinj         0 on ``xs_tx_data``
[0]      mark          0 on ``xs_tx_data``
=======  ============  ===================================================

The receiver ignores the port, reinj and mark fields of a received flit.

2.4 Table words
---------------

Each evaluator has a net-index table of 256 words of 34 bits and a fanout-list
table of 256 words of 64 bits. Net n is held in net-index word n[8:1], in the
half given by n[0], as the following table shows.

=======  ================================================================
Bits     Content of a net-index word
=======  ================================================================
[33:17]  Net 2a+1: base [33:25], count [24:17]
[16:0]   Net 2a: base [16:8], count [7:0]
=======  ================================================================

Fanout entry j is held in fanout-list word j[8:1], in the half given by j[0],
as the following table shows.

=======  ================================================================
Bits     Content of a fanout-list word
=======  ================================================================
[63:32]  Entry 2w+1, with the entry layout shifted up by 32
[31:0]   Entry 2w: delay [31:24], slice [23:20], wheel [19:17],
         gate [16:2], pin [1:0]
=======  ================================================================

An event on net n with base b and count c emits c flits, from entries
b, b+1, up to b+c-1, each index taken mod 512, in that order. A count of 0
emits nothing. The flit from entry f of an event e has time e.time + f.delay,
the value of e, and the slice, wheel, gate and pin of f. A delay of 0 cannot be
loaded.


3. Evaluator ports
==================

3.1 Events in
-------------

The slice takes an event from evaluator K at each edge at which
``evK_in_valid`` and ``evK_in_ready`` are both high. ``evK_in_ready`` does not
depend on ``evK_in_valid`` in the same cycle, and it is low while the core
domain is in reset. It is also low at edge e when evaluator K was asleep at one
of the edges e-6 to e-1 and ``evK_out_valid`` was low at every later edge up to
e-1. Evaluator K is asleep at every edge at which the core domain is in reset,
and at an edge at which ``evK_idle`` is high and ``evK_in_valid`` and
``evK_out_valid`` are low, unless it took a released event at the edge before.
The first event of an evaluator that starts to emit without being prompted is
therefore taken 6 edges after it lowers ``evK_idle`` or raises ``evK_in_valid``
at the earliest, by which time any step decided without it has been broadcast.
The slice places no rule on how valid and data change between transfers. An
evaluator stamps each event with the value of ``time_now`` at the edge that
takes it, and the link's safe time (section 4.4) rests on this.

The events of one evaluator are expanded in the order they were taken. Each
flit for this slice is classified by its offset from the current time, as the
following table shows.

=====================  ========================================================
Offset of the flit     Outcome
=====================  ========================================================
1 to 31                Written into its wheel's slot, or, if the slot holds 8
                       events, kept in the overflow store
32 to 2^31-1           Kept in the overflow store
0 (link flits only)    Kept in the overflow store
2^31 or more (late)    Discarded, ``LATE_COUNT`` increments
=====================  ========================================================

A flit whose slice field differs from ``SLICE`` is sent on the link. Every
other flit is destined for evaluator W of this slice, where W is its wheel
field, and every kept flit is released to that evaluator at its time.

3.2 Released events
-------------------

Released events leave on ``evK_out`` with a valid and ready handshake. Once
``evK_out_valid`` is high it stays high, and ``evK_out_data`` stays unchanged,
until the transfer. ``evK_out_ready`` may depend on ``evK_out_valid``.

An event of time T is offered only while ``time_now`` equals T, and every
event of time T for evaluator K is released before ``time_now`` changes again.
For one evaluator, events of one time for one pin (one gate and pin field)
that were emitted by one
source evaluator, of this slice or of the peer, leave in the order in which
they were emitted. Events of one time from different source evaluators, and
events of one time for different pins, leave in any order.

3.3 Idle
--------

``evK_idle`` is sampled at every edge. An evaluator that takes a released event
at edge x may still present ``evK_idle`` high at edge x+1. It must present it
low at edge x+2 and at every later edge until every event that it emits in
response has been taken on ``evK_in``. It may present it high at the edge that
takes the last of them. An evaluator that emits nothing in response may keep
``evK_idle`` high. An evaluator that emits events without being prompted must
present ``evK_idle`` low at the edge that takes its first event, and hold it
low in the same way. An evaluator raises ``evK_idle`` at edge i when edge i+1
is the first at which it presents it high.

3.4 Current time
----------------

``time_now`` resets to 0 and changes only when the whole slice is quiet. The
slice is quiet when nothing is in flight, every ``evK_idle`` is high and every
``evK_in_valid`` low, every unit has adopted the current time, and the store
has not overflowed. It then moves to the earliest pending event, but never
beyond the time given by ``xs_safe_time``. The new value lies 1 to 2^31-1
ahead of the old one. With no pending event the time stays.


4. Inter-slice link
===================

4.1 Hookup
----------

The link joins two slices in both directions. ``xs_tx_valid`` and
``xs_tx_data`` drive the peer's ``xs_rx_valid`` and ``xs_rx_data``.
``xs_rx_credit`` drives the peer's ``xs_tx_credit``, and ``xs_rx_up`` drives
the peer's ``xs_tx_up``. Register stages may be added on the wires. Every
signal in one direction (``xs_tx_*``, ``xs_rx_credit`` and ``xs_rx_up``) must
then have the same number of stages, so that no flit or credit arrives after
the up signal that it belongs to has fallen.

4.2 Flits and credits
---------------------

A flit is sent at each edge at which ``xs_tx_valid`` is high. There is no
ready. The sender holds one credit for each flit in flight, and a receive
buffer of 8 entries stands behind the credits. Each edge at which a credit
signal is high returns exactly one credit.

The transmitter's credit count resets to 0 and is cleared while ``xs_tx_up``
is 0. It gains one credit for each edge with ``xs_tx_credit`` high while
``xs_tx_up`` is high, and loses one for each flit sent. The transmitter sends
only while it holds a credit and ``xs_tx_up`` is high.

The register that passes a received flit on into the slice is not one of the
8 buffer entries, and a credit becomes owed when a flit leaves the buffer for
that register. The receiver returns no
credit while its core is in reset or while ``xs_tx_up`` is 0. At link-up, the
first cycle with ``xs_tx_up`` high after the receiver's own reset or after
``xs_tx_up`` was low, it owes 8 credits minus the flits in its buffer. After
that it owes one credit for each flit that leaves the buffer while
``xs_tx_up`` is high. It returns at most one credit per cycle and remembers
the rest.

A flit that the slice takes for the link in the cycle in which ``xs_tx_up``
falls is held and sent once ``xs_tx_up`` is high again and a credit has
returned. It is not lost.

A received flit whose slice field differs from ``SLICE`` is discarded, counted
in ``MISROUTE_COUNT``, and its credit is returned as if it had drained. Every
other received flit is classified as section 3.1 gives.

4.3 Up signals
--------------

``xs_rx_up`` falls 4 edges after the first edge that samples ``rst_n`` low and
rises 4 edges after the first edge that samples it high, so it is low for as
many cycles as the ``rst_n`` pulse. When ``xs_tx_up`` falls while
the transmitter holds fewer than 8 credits, flits in flight may have been
lost, and ``STATUS`` bit 1 (link lost) is set.

``xs_rx_up`` must stay low for longer than the link round trip, so that the
peer sees it fall and every flit and credit that the peer sent before has
arrived. The round trip is 2 cycles plus one for each register stage on the
link wires in either direction. Every legal ``rst_n`` pulse of 4 cycles or
more covers a link without register stages. With stages, the ``rst_n`` pulse
of each slice of the pair must be longer than the round trip.

4.4 Safe time
-------------

``xs_safe_time`` is the earliest time that a flit not yet received on
``xs_rx`` can carry. The value presented at an edge must not be later than the
time of any flit presented on ``xs_rx`` at a later edge. A flit presented at
the same edge need not be covered. The slice takes the value with the same
delay as its busy reports, so the bound is never combined with an older view
of the slice. An offset of the safe time of 2^31 or more counts as 0 and holds
the time.

The transmitter keeps the slice from advancing while any of its credits are
outstanding and ``xs_tx_up`` is high. Every flit that a slice has not yet
delivered therefore carries a time later than that slice's ``time_now``
(section 3.1). The integration notes give the derivation of ``xs_safe_time``
from the peer's ``time_now``.

The slice never ignores ``xs_safe_time``. From the first cycle in which
``xs_tx_up`` is low until both slices of the pair have been reset together,
their times are unrelated, and ``xs_safe_time`` must be driven as this
slice's own ``time_now`` + 0x7FFFFFFF.


5. APB registers
================

The APB port is an APB3 slave. ``pclk`` may run at 10 ns or slower, and may
stop between accesses. Registers are 32 bits wide at word-aligned
addresses, and an address whose bits [1:0] are not 0 is unlisted. The slice
decodes an access in its setup phase and answers from registers, so the
following complete in the first access cycle, without wait states or error:

* every access to a ``pclk``-domain register;
* an access to an unlisted address, which reads 0 and ignores writes;
* a write to a read-only register, which has no effect;
* a read of ``TBL_LOAD``, which returns 0.

Every other access is a core-domain access: a read or write of ``SLICE``, a
read of ``TIME``, ``STATUS`` or a counter, or a write of ``TBL_LOAD``. It
crosses to ``clk`` through a request and acknowledge handshake and has several
wait states. Unlisted bits read 0.

The register map is given in the following table.

=====  ==================  ======  ======  ============  ======================================
Addr   Name                Access  Domain  Reset         Function
=====  ==================  ======  ======  ============  ======================================
0x000  ``ID``              RO      pclk    0x45564631    Identification
0x004  ``SLICE``           RW      core    0x00000000    [3:0] slice number of this slice
0x008  ``TIME``            RO      core    0x00000000    [31:0] ``time_now``
0x00C  ``STATUS``          RO      core    see below     Status bits, see below
0x010  ``LATE_COUNT``      RO      core    0x00000000    Flits discarded as behind the current
                                                         time, wheels and store, saturating
0x014  ``DROP_COUNT``      RO      core    0x00000000    Events discarded by a full store,
                                                         saturating
0x018  ``MISROUTE_COUNT``  RO      core    0x00000000    Received link flits for another slice,
                                                         saturating
0x020  ``TBL_ADDR``        RW      pclk    0x00000000    Table address, see below
0x024  ``TBL_DATA0``       RW      pclk    0x00000000    [31:0] table word bits [31:0]
0x028  ``TBL_DATA1``       RW      pclk    0x00000000    [31:0] table word bits [63:32] (a
                                                         net-index word uses [1:0])
0x02C  ``TBL_LOAD``        WO      core                  Any write loads the staged word
=====  ==================  ======  ======  ============  ======================================

The fields of ``STATUS`` are given in the following table. The counters and the
sticky bits clear only on a core reset.

=====  ==========  =====  ===================================================
Bit    Name        Reset  Meaning
=====  ==========  =====  ===================================================
0      overflow    0      Sticky. The store has discarded an event, and the
                          time is stopped until a core reset
1      link lost   0      Sticky. ``xs_tx_up`` fell while credits were
                          outstanding
2      tx up       input  Current value of ``xs_tx_up``
3      quiet       0      The time-advance unit's last snapshot was quiet
=====  ==========  =====  ===================================================

The fields of ``TBL_ADDR`` are given in the following table.

=======  ==========  ======================================================
Bits     Name        Meaning
=======  ==========  ======================================================
[7:0]    word        Word address in the table
[10:8]   evaluator   Evaluator K whose table is loaded (tile K/2, lane K%2)
[12]     table       0 for the net index, 1 for the fanout list
=======  ==========  ======================================================

To load a table word, software writes ``TBL_ADDR``, ``TBL_DATA0`` and
``TBL_DATA1`` in any order and then writes ``TBL_LOAD``. The staging registers
keep their values, so a later load needs only the registers that change. The
write to ``TBL_LOAD`` completes once the tile has written the whole word into
its SRAM. It ends with PSLVERR in its first access cycle, and loads nothing,
when the table is the fanout
list and either entry's delay (``TBL_DATA0[31:24]`` or ``TBL_DATA1[31:24]``) is
0. That check is made in the ``pclk`` domain, before the handshake. An unused
half of a fanout-list word must therefore also carry a delay of 1 or more.

Both tables come up with unknown contents. Every net-index word of an
evaluator that sends events must be loaded before it sends them.

``apb_prdata`` comes from a register that an APB reset clears to 0. It
changes only at the edge that starts an access, at the end of the setup
phase, and at the edge that completes a core-domain access, so it holds its
value between accesses. It is 0 in every wait state of a core-domain access.
Its value while ``apb_pready`` is high is given in the following table.

=================================================  ======================================
Access                                             ``apb_prdata`` with ``apb_pready``
=================================================  ======================================
Read without error                                 The register's value
Write of ``ID``, ``SLICE``, ``TBL_ADDR``,          The register's value before the write
``TBL_DATA0`` or ``TBL_DATA1``
Write of ``TBL_LOAD``, of a read-only core         0
register or of an unlisted address
Access that ends with PSLVERR                      0
=================================================  ======================================

A ``TBL_LOAD`` write therefore leaves 0 on ``apb_prdata`` until the next
access starts.


6. Shared resources and ordering
================================

Requests can meet on one address or resource in the cases that follow. The
following table gives the outcome of each, or states that the order is free.
Where a row counts ``clk`` and ``pclk`` cycles from an edge of ``rst_n``, an
access starts at the ``pclk`` edge that ends its setup phase. Only cycles in
which ``pclk`` runs are counted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Table load and expansion on one SRAM
     - The load takes the SRAM port and the expander waits one cycle. An event
       taken on ``evK_in`` after the ``TBL_LOAD`` write has completed sees the
       new word. An event already being expanded may see either word. Each of
       its reads sees the old word if it comes before the write and the new
       word if it comes after, so its fanout entries may be partly old and
       partly new.
   * - The five writers of the overflow store (crossbar output 9 and four
       spill channels)
     - Up to two writes are accepted per cycle. The order among writers is
       free, and each writer's own order is kept. A writer is stalled only
       for bandwidth, never because the store is nearly full.
   * - Re-injected events and slot release at a new time T
     - Each wheel releases, in this order, the store's far-class events of T
       (those at least 32 ahead when they arrived), then its slot, then the
       store's spill-class events of T (full-slot and current-time link
       events), each group in write order. A re-injected event enters the
       release queue only against a credit that the wheel granted at this
       time, and unused credits lapse at the next time.
   * - Several crossbar inputs sending to one wheel
     - Round-robin arbitration, so the order among inputs is free. The order
       from one input is kept.
   * - Link credits across a reset of either side
     - The transmitter of the side that was reset starts at 0 credits. The
       receiver of each side returns one credit per free entry at link-up and
       one per occupied entry as it drains. Each transmitter thus holds 8
       credits again once its peer's buffer is empty. Flits in flight towards
       the side that entered reset are lost and set the sender's link lost
       bit. Flits already buffered in the side that stayed up are delivered.
   * - Core-domain access that starts while ``rst_n`` has been low for 5
       ``clk`` cycles plus 3 ``pclk`` cycles or more
     - Ends with PSLVERR in its first access cycle and has no effect.
   * - Core-domain access in progress when ``rst_n`` falls, or starting less
       than 5 ``clk`` cycles plus 3 ``pclk`` cycles after the fall
     - Ends with PSLVERR, or normally if the core side had already completed
       it. A ``SLICE`` write is cleared by the reset in either case. A
       ``TBL_LOAD`` may or may not have written the whole word, and it never
       writes part of one. This holds for a reset of any legal length. When
       the fall comes before accesses complete normally again after the
       previous core reset (next row), an access that starts after the fall
       may instead complete normally. It then takes effect after the reset.
   * - Core-domain access that starts after ``rst_n`` rises and at least 5
       ``clk`` cycles plus 3 ``pclk`` cycles after the fall, but less than 5
       ``clk`` cycles plus 3 ``pclk`` cycles after the rise or less than 8
       ``clk`` cycles plus 6 ``pclk`` cycles after the fall
     - Either ends with PSLVERR and has no effect, or completes normally.
       Later accesses complete normally.
   * - Write to a read-only register, or read of ``TBL_LOAD``, while the core
       is in reset
     - Completes in its first access cycle without error, as at any other
       time.
   * - APB access to a ``pclk``-domain register while the core is in reset
     - Completes normally.
   * - APB access in progress when ``presetn`` falls
     - Abandoned. A core-domain write may or may not take effect. A
       ``TBL_LOAD`` writes the whole staged word or nothing.
   * - A read of ``SLICE`` or of another core register after a ``TBL_LOAD``
       write, including one that an APB reset cut off
     - The read returns its own register's value and never the load's.
       ``apb_prdata`` holds the 0 that the load or the APB reset left until
       the read starts.
   * - APB access that starts in the first ``pclk`` cycle after ``presetn``
       rises
     - ``apb_pready`` stays low until the bridge leaves reset, then the
       access completes normally.
   * - ``TBL_LOAD`` of a fanout-list word with a delay of 0
     - PSLVERR, nothing is loaded, no table changes.
   * - A read of ``TIME``, ``STATUS`` or a counter while it changes
     - Returns the value before or after the change.
   * - A ``SLICE`` write while flits are in flight
     - Each flit is classified with the old or the new value. Flits of
       events taken after the write has completed use the new value.
       ``SLICE`` should be written after a core reset and before traffic
       starts.
   * - A flit behind the current time (late)
     - Discarded at its wheel, and ``LATE_COUNT`` increments. It is never
       stored.
   * - A flit on its way to the store that falls behind the current time
       before it is stored (the time moves on a step decided before the flit
       reached the store)
     - Discarded by the store, and ``LATE_COUNT`` increments. It is never
       stored or released and never moves or holds the time.
   * - A flit 32 or more ahead (far future)
     - Kept in the store and released at its time after the wheel's other
       events of earlier times.
   * - A flit arriving at a full store (512 entries)
     - Discarded, ``DROP_COUNT`` increments, ``STATUS`` bit 0 is set, and
       ``time_now`` stops until a core reset. No event is discarded while an
       entry is free.
   * - ``evK_in`` transfer attempted while the core is in reset
     - Not taken, because ``evK_in_ready`` is low.
   * - A flit taken for the link in the cycle in which ``xs_tx_up`` falls
     - Held, and sent once ``xs_tx_up`` is high again and a credit has
       returned.
   * - A flit on ``xs_rx`` while this slice's core is in reset
     - Discarded without a credit. The sender sees ``xs_tx_up`` low and sets
       its link lost bit if it held fewer than 8 credits.
   * - A full spill queue at a wheel
     - The wheel's ingress ready falls and the crossbar output waits. No flit
       is discarded.


7. Latencies
============

The testbench has no view inside the slice, so two latencies are part of the
interface.

* Without contention, the first flit of an event taken on ``evK_in`` at edge a
  is written into its wheel at edge a + 13. Later flits of the same event
  follow one per cycle.
* Suppose that every unit has adopted the current time, a pending event lies
  ahead, and only flits in flight or an evaluator's idle or valid input hold
  the time.
  Then ``time_now`` changes exactly 6 edges after the edge after which the last
  flit-holding register is empty, and exactly 7 edges after the edge at which
  the last evaluator raises ``evK_idle`` or lowers an ``evK_in_valid`` that was
  not taken. A store that has taken entries holds
  the time until its walk has visited them, at most one a cycle.

The bound on the first is 15 edges and on the second 8.


8. Testbench figures
====================

The top-level testbench prints five figures. Wheel writes are derived from the
latencies of section 7.

=====================================  =============  ==============================================
Figure                                 Goal           Definition
=====================================  =============  ==============================================
``FIGURE first_fanout_cycles``         at most 15     Directed run without contention. Each event has
                                                      one fanout and the evaluator goes idle at once,
                                                      so the wheel write is the last activity. The
                                                      figure is the edge of the ``time_now`` change
                                                      minus 6, minus the edge of the event's transfer
                                                      on ``evK_in``, worst over the run. Only this
                                                      run prints it.
``FIGURE time_advance_cycles``         at most 8      Edges from the ``evK_idle`` rise that ends a
                                                      step to the ``time_now`` change, worst step.
``FIGURE events_per_cycle``            at least 4.0   Sustained closed loop with 640 events in the
                                                      slice. Each evaluator has 32 nets of one
                                                      fanout entry, whose wheel is uniformly random
                                                      and whose delay is uniform over 1 to 31, drawn
                                                      without rejection. Every evaluator answers each
                                                      released event at the next edge with one event
                                                      on a random net of its own, so the number of
                                                      events in the slice stays at 640. After 40
                                                      steps of warm-up, the figure is the releases
                                                      on ``evK_out`` over the edges of the next 100
                                                      whole steps, from one ``time_now`` change to
                                                      the change 100 steps later. The window
                                                      therefore contains every time advance, release
                                                      phase and release of those steps.
``FIGURE burst_events_per_cycle``      none           Burst that opens the same run. Each evaluator
                                                      emits each of its 32 nets once, in random
                                                      order, into empty wheels. The first wheel write
                                                      is the first ``evK_in`` transfer plus 13, and
                                                      the last is the ``time_now`` change minus 6, all
                                                      evaluators being idle after their last
                                                      emission. The figure is the 256 flits over
                                                      (last - first + 1).
``FIGURE wheel_rate``                  at least 0.99  The same as ``burst_events_per_cycle`` for a
                                                      burst in which all eight lanes send 31 flits
                                                      each to one wheel.
=====================================  =============  ==============================================

Every run fails if any event is discarded, unless discarding is what the run
tests. Each run reads ``LATE_COUNT``, ``DROP_COUNT`` and ``MISROUTE_COUNT`` at
its end.
