==============================
Estampie-EVF integration notes
==============================

The Estampie-EVF slice is delivered as a hard block of about 381 by 190 um
(381.312 by 190.08 um) in ASAP7, with its own clock tree, power grid and scan
chains. A chip holds sixteen slices, linked in pairs. These notes give what
the chip must provide around one slice. The ports and registers are specified
in the Estampie-EVF slice interface specification, and the design in the
Estampie-EVF slice specification.


1. Block outline and pins
=========================

The pins are placed on the die edges as the following table shows.

==========================  ===================================================
Edge                        Pins
==========================  ===================================================
West, beside the tiles      ``ev0_*`` to ``ev3_*`` (``ev0``/``ev1`` north,
                            ``ev2``/``ev3`` south)
East, beside the tiles      ``ev4_*`` to ``ev7_*`` (``ev4``/``ev5`` north,
                            ``ev6``/``ev7`` south)
North, centre               ``xs_*``, ``time_now``
South, centre               ``clk``, ``rst_n``, ``pclk``, ``presetn``,
                            ``apb_*``, ``scan_*``
==========================  ===================================================

Signals route inside the block on M1 to M7. M8 and M9 carry the block's power
mesh.


2. Clock latency target
=======================

``clk`` enters at the south centre and is distributed inside the slice to
every flop and SRAM clock pin. The slice's insertion, from the ``clk`` port to
its sinks at SS, has a target of 480 ps and a budget of 480 to 540 ps. The
hard limit is 595 ps, with a flat skew of at most 100 ps. The measured
insertion is given in the README with the clock-tree run that produced it, and
the chip's clock tree takes it as the slice's latency.

The evaluators and the peer slice are clocked from the same chip tree, which
is balanced so that their registers see the clock when this slice's port
registers do. ``pclk`` is asynchronous to ``clk`` and has no latency target.


3. Port budgets
===============

The port budgets count from the mean clock arrival at the slice's port
registers, not from the ``clk`` port. They are given in the following table as
the share of the period that lies outside the slice.

=======================  ============  ============  ================
Ports                    Input delay   Output delay  Clock
=======================  ============  ============  ================
``evK_*``                356 ps        356 ps        ``clk``, 889 ps
``time_now``                           356 ps        ``clk``
``xs_*``                 445 ps        445 ps        ``clk``
``apb_*``                4 ns          4 ns          ``pclk``, 10 ns
=======================  ============  ============  ================

An input must arrive at its pin no later than its input delay after the mean
arrival of ``clk`` at the slice's port registers. For an output, the wire
outside the slice and the setup of the register that captures it must fit in
the output delay. Every core-domain output of the slice is driven by a flop,
and every input is captured by a flop.

A link crossing joins the output budget of one slice to the input budget of the
other. Each slice may use 889 - 25 - 445 = 419 ps inside, so at the full
internal budgets the wire between the two slices' pins has
864 - 2 x 419 = 26 ps. The two slices of a pair are therefore placed with
their north edges facing each other, or the chip registers the link wires
(section 4).


4. Inter-slice link
===================

Each slice has one link, which joins it to one peer slice in both directions.
The hookup of a pair A and B is given in the following table, and the same
holds with A and B exchanged.

=====================  =====================
Slice A output         Slice B input
=====================  =====================
``xs_tx_valid``        ``xs_rx_valid``
``xs_tx_data``         ``xs_rx_data``
``xs_rx_credit``       ``xs_tx_credit``
``xs_rx_up``           ``xs_tx_up``
=====================  =====================

Register stages may be added on the link wires. All signals that travel in one
direction (flit, credit and up) must then pass through the same number of
stages. The link keeps one flit per cycle while the credit loop, from a flit
leaving one slice to its credit being counted there again, is at most 8
cycles. Each stage added on the flit wires or on the credit wires lengthens
the loop by one cycle.

A slice's ``xs_rx_up`` is low for as long as its ``rst_n`` pulse, and it must
stay low for longer than the link round trip, which is 2 cycles plus one for
each register stage in either direction. Without stages every legal pulse
meets this. With stages, the chip must lengthen the ``rst_n`` pulse of both
slices of the pair to match.

A slice sends a flit on the link when the flit's slice field differs from its
own ``SLICE``, and the receiver discards a flit whose slice field is not its
own. The fanout tables of a slice must therefore name only the slice itself or
its peer. Each slice's ``SLICE`` register must hold its own number, and the two
slices of a pair must have different numbers.

A slice without a peer ties ``xs_tx_up``, ``xs_tx_credit`` and ``xs_rx_valid``
to 0 and drives ``xs_safe_time`` as section 5 gives.


5. Safe time
============

``xs_safe_time`` is the earliest time that a flit not yet received on the
slice's ``xs_rx`` ports can carry. For a slice with a peer it is derived from
the peer's ``time_now``:

   ``xs_safe_time`` = peer ``time_now`` + d (mod 2^32)

where d is the least delay of any fanout entry in the peer's tables whose slice
field names this slice, or 1 if that is not known. The value may pass through
any number of register stages.

This bound holds because a slice cannot advance its time while any of its link
flits is still unacknowledged or still inside it. A flit that the peer has not
yet delivered was therefore emitted while the peer was at its current time, and
carries at least that time plus d. A delayed copy of the peer's time is older
and so gives a lower, still safe, bound. The bound requires that evaluators
stamp their events with the current ``time_now`` of their slice.

A larger d lets the two slices advance in larger steps. With d = 1 they still
make progress, one step at a time, whenever both are quiet.

The slice uses ``xs_safe_time`` at all times. For a slice without a peer, and
for a slice that has seen ``xs_tx_up`` low, ``xs_safe_time`` must be driven
as ``time_now`` + 0x7FFFFFFF of the slice itself, which never limits its time.
Once ``xs_tx_up`` has been low the times of the pair are unrelated, so this
drive holds from the first cycle with ``xs_tx_up`` low until both slices have
been reset together.


6. Resets
=========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, synchronized inside the slice, and may be applied and released in
any order. The shortest pulse of each is 4 cycles of its own clock (3.6 ns for
``rst_n``, 40 ns for ``presetn``). A slice with register stages on its link
needs a longer ``rst_n`` pulse (section 4).

After power-up, both resets are applied together. Once they are released,
software writes ``SLICE``, loads the tables (section 7) and only then lets the
evaluators send events. The two slices of a linked pair are released from
reset together, or their link comes up when the later of the two leaves reset.

A core reset alone returns the core logic, the wheels, the store, the link, the
time and the core registers (``SLICE``, the counters and the sticky status) to
reset. The table SRAMs keep their contents and the APB staging registers keep
their values, so the tables need not be loaded again. ``SLICE`` resets to 0 and
must be written again after every core reset, before traffic starts. While the
core is in reset, APB accesses to core-domain registers end with PSLVERR, and
for up to 5 ``clk`` cycles plus 3 ``pclk`` cycles after ``rst_n`` rises they
may still do so.

An APB reset alone returns the APB registers and the bridge to reset while the
core continues. An access that starts in the first ``pclk`` cycle after
``presetn`` rises is held in wait states until the bridge is out of reset and
then completes.

A core reset of one slice restarts its own time at 0. Its peer's flits in
flight are lost, and the peer's link-lost status is set if it held fewer than
8 credits. A simulation that is running
across the pair is restarted by resetting the cores of both slices and writing
``SLICE`` again.


7. Table loading
================

Each evaluator has a net-index table of 256 words (two nets per word) and a
fanout-list table of 256 words (two entries per word). A word is loaded by
writing ``TBL_ADDR`` (word, evaluator and table), ``TBL_DATA0`` and
``TBL_DATA1`` in any order and then writing ``TBL_LOAD``. The write to
``TBL_LOAD`` completes once the word is in the SRAM. The staging registers keep
their values, so consecutive loads write only what changes.

The SRAMs come up with unknown contents. Every net-index word of an evaluator
that sends events must be loaded, with a count of 0 for unused nets. Every
fanout entry has a delay of 1 to 255, and a fanout-list word whose entries
include a delay of 0, the unused half of a word included, is refused with
PSLVERR. A full load of all eight evaluators is 8 x 512 = 4,096 words.

Tables may be loaded while events flow. An event that the slice takes after the
``TBL_LOAD`` write has completed sees the new word. An event that is being
expanded at the time may see either word.


8. Scan
=======

The slice has full scan with 25 chains on ``scan_in[24:0]`` and
``scan_out[24:0]``, with ``scan_en`` as the shift enable for every chain and
clock gate. Chains 0 to 23 shift on ``clk`` and chain 24 on ``pclk``. Both
clocks run at 10 ns in shift mode, and ``scan_en`` is 0 in functional mode.

The scan flops have only an inverting output, so each stage inverts. A chain
with an odd number of flops delivers its input inverted, and the pattern
generator must account for it. The flow's scan report gives the length of each
chain.


9. Power
========

The slice has one supply, VDD and VSS. Inside, each partition has its supply
pins on M6, and the slice's M8 and M9 mesh joins them. The chip connects to the
M8 and M9 mesh at the slice's bump sites.

The static IR drop limit of 3% per rail is used up inside the slice, as 1.0% in
the partitions and 2.0% in the slice's own grid, measured from the slice's
supply pins. Any drop in the chip's grid above the slice adds to it and must be
budgeted by the chip. The slice's power at the workload of its testbench is
given in the README with the run that produced it.


10. Hand-off views
==================

``make views`` builds the hand-off views from the final databases, as listed
in the following table.

=========  =====================================================================
View       Content
=========  =====================================================================
GDS        Layout of the slice, partitions and macros merged
LEF        Abstract of the slice with pins and routing obstructions
Liberty    Timing model of the slice, one file per corner (SS, TT and FF),
           each written in a run of its own
Netlist    Verilog netlist of the slice with its partitions
SPEF       Extracted parasitics of the top and of each partition
SDC        Constraints of the slice for modes ``func`` and ``shift``
=========  =====================================================================
