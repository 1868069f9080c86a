==============================
Estampie-EVF integration notes
==============================

The Estampie-EVF slice is delivered as a hard block of about 388 by 190 um
(388.224 by 190.08 um) in ASAP7, with its own clock tree, power grid and scan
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

Signals route inside the block on M1 to M7, and M9 carries the block's power
straps, which are its supply pins. Every evaluator port has a buffer of its
own in the 5.76 um strip at its edge.


2. Clocks and latency
=====================

``clk`` enters at the south centre and is distributed inside the slice to
every flop and SRAM clock pin. ``pclk`` is asynchronous to ``clk`` and has its
own tree in the APB bridge. The evaluators and the peer slice are clocked from
the same chip tree as ``clk``, balanced so that their registers see the clock
when this slice's registers do. The chip's tree must therefore take the slice's
insertion, from the ``clk`` port to the mean of its registers, as the slice's
clock latency. The figures are given in the following table.

=========  ========  ===============  ===============  ===============================  ================
Clock      Period    Latency at SS    Latency at FF    Target                           Run
=========  ========  ===============  ===============  ===============================  ================
``clk``    889 ps    469.9 ps         293.6 ps         480 ps, budget 480 to 540 ps,    27, sign-off
                                                       limit 595 ps
``pclk``   10 ns     129.0 ps         76.3 ps          none (asynchronous)              27, sign-off
=========  ========  ===============  ===============  ===============================  ================

The latencies are sign-off's means over the top's own registers on the
routed top's extracted wires, and each partition's branch is balanced to the
same mean on the tree stage's estimate. Timed flat on the extracted wires of
every level (doc/clock_report.rst), every flop and SRAM clock pin of the
slice lies between 413.7 and 528.5 ps at SS and between 252.5 and 336.8 ps
at FF (run 27), so the latest sink is 11.5 ps inside the 540 ps budget, and
the mean lies 10.1 ps below the 480 ps target. The
flat skew is 114.9 ps at SS against the limit of 100 ps, set by the top's own
registers; the partitions' sinks lie between 444.5 and 521.9 ps. Inside each
partition the skew is 62.0 ps (tile) and 42.0 ps (crossbar) against 80 ps.
The slice is not signed off (README).


3. Port timing
==============

The port budgets count from the mean clock arrival at the slice's registers,
not from the clock port. A maximum input delay is the latest time after that
mean at which an input may arrive at its pin, and a minimum input delay the
earliest. For an output, the wire outside the slice and the setup of the
register that captures it must fit in the maximum output delay, and the
minimum output delay is the least delay outside the slice that the slice
relies on for hold. Every core-domain output of the slice is driven by a
flop, and every input is captured by a flop. The budgets and the slack that
the slice leaves at them are given in the following table, in mode ``func``.

=====================================  =========  ========  ========  =======  ========  ========
Ports                                  Direction  Clock     Maximum   Minimum  Setup     Hold
                                                            (ps)      (ps)     slack at  slack
                                                                               SS (ps)   (ps)
=====================================  =========  ========  ========  =======  ========  ========
``evK_in_data``, ``evK_in_valid``,     in         ``clk``   356       0        60.2      12.5
``evK_out_ready``, ``evK_idle``
``evK_out_data``, ``evK_out_valid``,   out        ``clk``   356       0        133.4     81.9
``evK_in_ready``
``time_now``                           out        ``clk``   356       0        160.8     113.8
``xs_rx_valid``, ``xs_rx_data``,       in         ``clk``   445       0        133.5     16.1
``xs_tx_credit``, ``xs_tx_up``,
``xs_safe_time``
``xs_tx_valid``, ``xs_tx_data``,       out        ``clk``   445       0        138.2     83.5
``xs_rx_credit``, ``xs_rx_up``
``rst_n``                              in         ``clk``   356       0        221.0     43.7
``scan_in[23:0]``                      in         ``clk``   356       0        142.8     8.0
``scan_out[23:0]``                     out        ``clk``   356       0        54.4      49.4
``apb_*``, ``presetn``,                in         ``pclk``  4,000     0        5,569.2   5.8
``scan_in[24]``
``apb_*``, ``scan_out[24]``            out        ``pclk``  4,000     0        5,808.4   51.0
=====================================  =========  ========  ========  =======  ========  ========

In mode ``shift`` every port has a maximum of 4,000 ps (40% of 10 ns) and a
minimum of 0 ps. The slack is the routed top's at run 27, on its final
database and extracted wires with the partitions by their timing models, as
scripts/port_timing.tcl reads it in the flow's own session (setup at SS, hold
at FF, which is the worse of FF and SS for every group). Sign-off's worst
slack over the whole top is +0.42 ps for setup and +4.13 ps for hold at FF,
on internal paths. The evaluator inputs run into the tiles, whose models read
hold 11.7 to 24.5 ps better than flat timing (runs/21_top_fix_reroute.rst,
section 7): timed flat, the worst hold at FF from an evaluator port into a
tile is +6.8 to +7.5 ps (run 27).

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


6. Resets and clock sequence
============================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and synchronized inside the slice, and the registers behind them
are reset synchronously, so each clock must run while its reset is applied.
The sequence from power-up is given in the following table.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Start ``clk`` (889 ps) and ``pclk`` (10 ns), with ``scan_en`` at 0.
2     Hold ``rst_n`` and ``presetn`` low together for at least 4 cycles of
      their own clock (3.6 ns for ``rst_n``, 40 ns for ``presetn``). A slice
      with register stages on its link needs a longer ``rst_n`` pulse
      (section 4). The two slices of a linked pair are released together.
3     Release both, in either order. The core leaves reset about 5 ``clk``
      cycles after ``rst_n`` rises (synchronizer and reset pipeline), and the
      APB bridge 2 to 3 ``pclk`` cycles after ``presetn`` rises.
      ``xs_rx_up`` falls 4 edges after the first edge that samples ``rst_n``
      low and rises 4 edges after the first edge that samples it high.
4     Write ``SLICE``. A core-domain access that starts within 5 ``clk``
      cycles plus 3 ``pclk`` cycles after ``rst_n`` rises, or within 8
      ``clk`` cycles plus 6 ``pclk`` cycles after it fell, may end with
      PSLVERR, and is then repeated.
5     Load the tables (section 7).
6     Let the evaluators send events. Once the core is out of reset,
      ``evK_in_ready`` rises a few cycles after the evaluator lowers
      ``evK_idle`` or raises ``evK_in_valid`` (Estampie-EVF slice interface
      specification, section 3.1).
====  ==========================================================================

A core reset alone returns the core logic, the wheels, the store, the link, the
time and the core registers (``SLICE``, the counters and the sticky status) to
reset. The table SRAMs keep their contents and the APB staging registers keep
their values, so the tables need not be loaded again. ``SLICE`` resets to 0 and
must be written again after every core reset, before traffic starts. While the
core is in reset, APB accesses to core-domain registers end with PSLVERR.

An APB reset alone returns the APB registers and the bridge to reset while the
core continues. An access that starts in the first ``pclk`` cycle after
``presetn`` rises is held in wait states until the bridge is out of reset and
then completes.

A core reset of one slice restarts its own time at 0. Its peer's flits in
flight are lost, and the peer's link-lost status is set if it held fewer than
8 credits. A simulation that is running across the pair is restarted by
resetting the cores of both slices and writing ``SLICE`` again.

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1.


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


9. Power and IR drop
====================

The slice has one supply, VDD and VSS. Inside, each partition has its supply
pins on M6, and the slice's M9 straps join them through via stacks. The chip
connects to the slice's M9 straps, which are its supply pins, along their
length.

Power was computed by sign-off at TT on the testbench's sustained workload
(``test=workload``, 27.2 us at 889 ps), with the activity of that run, as the
following table shows.

=======================  ======  =========  ===========  =========  ==============
Level                    Copies  Per copy   Of it,       Total      Run
                                 (mW)       SRAMs (mW)   (mW)
=======================  ======  =========  ===========  =========  ==============
``evf_tile``             4       52.0       49.7         208.0      18a
``evf_xbar``             1       1.74       0            1.74       18b
``evf_top``, own logic   1       20.75      10.30        20.75      27
and store SRAMs
Slice                                                    230.5      27
=======================  ======  =========  ===========  =========  ==============

The tile's figure is that of ``u_tile0``, and sign-off of the top takes each
copy at that figure: its 230.5 mW holds 220.0 mW in macros (the four tiles,
the crossbar and the store's two SRAMs at 5.15 mW each) and 10.45 mW in the
top's own cells, 5.46 mW of them in its clock tree. SRAM power is that of the
kit's models plus the specification's 2.0 mW per ``fakeram_256x64``, 1.2 mW
per ``fakeram7_256x34`` and 1.5 mW per ``fakeregfile_128x64``. The kit's
SRAMs are abstract models, so these figures are estimates.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. Each level's share, its limit in sign-off and its measured
drop from its own supply pins with ideal supplies are given in the following
table, with millivolts at the 0.70 V typical supply.

=============  ======  =====  ====================  ====================  ====
Level          Share   mV     VDD drop              VSS drop              Run
=============  ======  =====  ====================  ====================  ====
``evf_tile``   1.0%    7      0.60% (4.17 mV)       0.52% (3.62 mV)       18a
``evf_xbar``   1.0%    7      0.28% (1.99 mV)       0.35% (2.42 mV)       18b
``evf_top``    2.0%    14     0.85% (5.98 mV)       0.71% (4.96 mV)       27
Slice          3.0%    21     1.45%                 1.23%
=============  ======  =====  ====================  ====================  ====

The top's figures are those of the project's spread IR check
(``make ir-spread``), which draws each partition's current along its supply
pins at sign-off's instance power. Sign-off's own IR check puts each
partition's whole current on one node and reads 6.05% and 6.02% on the same
top, which the project does not take as the slice's drop (README, open
items). The slice row adds the worst level drops, tile and top. The drop is
measured from the slice's supply pins, so any drop in the chip's grid above
the slice adds to it and must be budgeted by the chip.


10. Partition budgets and clock targets
=======================================

The slice holds four copies of the tile partition (``evf_tile``) and one
crossbar partition (``evf_xbar``), each closed on its own against port budgets
and a clock latency target, and delivered with its own database. Their budgets
count from the partition's reference register, the register nearest its mean
clock arrival at each corner. A minimum input budget is the earliest arrival
that the top produces at the port group, measured at FF and SS on the top's
clock tree (run 13c, estimated wires) against the partitions' sign-off
databases (runs 13a and 13b), less 15 ps for the routed tree's further spread,
rounded down to 5 ps. A minimum output budget is the least delay that the top
adds before its capture register needs the data, found in the same way, except
where the partition holds its output for less than that now. The budget is
then what the partition holds, and the top's station inputs add the rest as
hold buffers. A maximum budget is 356 ps (40% of the period), or the latest
arrival or capture at SS plus 15 ps where that is more. The derivation is
given in the Estampie-EVF slice specification, section 10.3.

The crossbar's budgets in mode ``func`` are given in the following table, in
ps.

================================  =====  =======  =======  ================================================
Ports                             Dir.   Maximum  Minimum  Derivation of the minimum
================================  =====  =======  =======  ================================================
``in_data``, ``in_valid`` [0-7]   in     356      15       egress stations, 30.5 at FF, less 15
``in_data``, ``in_valid`` [8]     in     356      20       link receive register, 38.8 at FF, less 15
``in_data``, ``in_valid`` [9]     in     356      10       store re-injection register, 26.3 at FF, less 15
``out_ready`` [0-7]               in     356      10       ingress stations' ready, 26.4 at FF, less 15
``out_ready`` [8]                 in     356      40       link send ready, 55.8 at FF, less 15
``out_ready`` [9]                 in     356      10       far station's ready, 25.5 at FF, less 15
``rst_n``                         in     356      45       reset pipeline, 63.1 at FF, less 15
``scan_in``                       in     405      -35      top ports, -15.2 at SS, less 15
``out_data``, ``out_valid``       out    356      -40      held by the crossbar (44.2 at FF); the ingress
[0-7]                                                      stations need -55.7
``out_data``, ``out_valid`` [8]   out    356      -35      held by the crossbar (36.6 at FF); the link
                                                           needs -41.3
``out_data``, ``out_valid`` [9]   out    356      -55      far station, -36.3 at FF, less 15
``in_ready`` [0-7]                out    356      -15      egress stations, 4.2 at FF, less 15
``in_ready`` [8]                  out    405      5        link receive register, 23.0 at FF, less 15
``in_ready`` [9]                  out    356      10       store re-injection skid, 25.7 at FF, less 15
``busy``                          out    356      30       top report flop, 46.9 at FF, less 15
``scan_out``                      out    356      5        top ports, 21.3 at FF, less 15
================================  =====  =======  =======  ================================================

The tile's budgets in mode ``func`` are given in the following table, in ps.

================================  =====  =======  =======  ================================================
Ports                             Dir.   Maximum  Minimum  Derivation of the minimum
================================  =====  =======  =======  ================================================
``evL_in_*``, ``evL_out_ready``,  in     460      -40      top evaluator ports, -24.5 at SS, less 15
``evL_idle``                                               (-20 with port buffers at the top)
``xiL_data``, ``xiL_valid``       in     356      5        ingress stations, 24.5 at FF, less 15
``xoL_ready``                     in     356      5        egress stations' ready, 22.9 at FF, less 15
``sp_ready``                      in     356      5        spill stations' ready, 20.4 at FF, less 15
``time_now``, ``time_epoch``      in     356      20       time pipeline flops, 36.2 at FF, less 15
``tl_valid``                      in     356      -5       table-load pipeline, 11.5 at FF, less 15
``tl_addr``, ``tl_data``,         in     356      5        table-load pipeline, 24.8 at FF, less 15
``tl_lane``, ``tl_table``
``slice_id``                      in     356      85       ``SLICE`` register, 104.5 at FF, less 15
``rst_n``                         in     356      45       reset pipeline, 64.7 at FF, less 15
``scan_in``                       in     550      0        top ports, 16.4 at FF, less 15
``evL_out_*``, ``evL_in_ready``   out    356      10       top evaluator ports, 26.2 at FF, less 15
``xoL_data``, ``xoL_valid``       out    356      -40      held by the tile (43.3 at FF); the egress
                                                           stations need -50.6
``xiL_ready``                     out    356      0        ingress stations, 17.7 at FF, less 15
``sp_data``, ``sp_valid``         out    356      -50      spill stations, -31.0 at FF, less 15
``repL_*``                        out    356      -40      top report flops, -21.1 at SS, less 15
``tl_done``                       out    356      10       table-load acknowledge, 27.1 at FF, less 15
``scan_out``                      out    495      35       top ports, 53.0 at FF, less 15
================================  =====  =======  =======  ================================================

The maxima above 356 ps are the latest arrivals at SS plus 15 ps: 385.4 ps at
the crossbar's ``scan_in``, 389.1 ps at its ``in_ready[8]``, 441.6 ps at the
tile's evaluator inputs, 533.3 ps at its ``scan_in`` and 479.7 ps at its
``scan_out``. ``scan_en`` is held by case analysis in both modes and has no
budget. In mode ``shift`` every partition port has a maximum of 4,000 ps (40%
of 10 ns) and the minimum of mode ``func``, since hold does not depend on the
period. The constraints in force give every partition port 356 ps and 0 ps in
mode ``func``.

Each partition's clock tree is built to a latency target at SS, and the top
delays each partition's branch so that the partition's mean lands on the top's
own. The targets, windows and measured latencies are given in the following
table, in ps.

==========================  ======  ==============  ================  ===============  ======  =============
Tree                        Target  Window          Mean at SS /      Sinks at SS      Skew    Run
                                                    at FF
==========================  ======  ==============  ================  ===============  ======  =============
``evf_tile``, clock pin to  300     260 to 340      283.0 / 170.6     263.7 to 331.7   46.8    18a
flops and SRAMs
``evf_xbar``, clock pin to  300     260 to 340      297.4 / 178.1     274.2 to 316.2   42.0    18b
flops
Top, port to its own        480     skew at most    469.9 / 293.6     413.7 to 528.5   114.9   27, extracted
registers                           80
Top, port to each           180     partition mean  partition means                            27, extracted
partition clock pin                 within 10 of    467.7 to 476.9
                                    the top's
==========================  ======  ==============  ================  ===============  ======  =============

The last row gives the partitions' flat means at SS (doc/clock_report.rst):
467.7 ps for the crossbar and 471.8 to 476.9 ps for the tiles, against the
top's 469.9 ps, so each lies within 7.0 ps of it. The tile's sinks include
its SRAM clock pins, and its skew, like the crossbar's, is sign-off's over
its flops. The top's own registers spread over 114.9 ps at SS against its
80 ps: the tree stage balances them on the placement estimate, on which they
spread over 69.3 ps (run 26's tree, which run 27 keeps).


11. Hand-off views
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
