======================================
Run 2: tile paths fixed in the RTL
======================================

After run 1 the tile had three paths with almost no margin for the clock tree
and wires, all in the RTL: the wheel's ingress subtracted the current time from
the flit's time and then updated the slot count in one cycle; the time bits
drove the register files' read enable without a flop; and the input FIFO's
ready depended on the expander's fanout-pointer compare.

The fix holds the current slot as a one-hot vector and a mask of the slots
ahead, so that the slot-count update depends only on the slot bits and the
counts; drives the register files' read enable and address from flops; and
computes the expander's last-fanout and zero-fanout flags a cycle ahead. The
latency at the tile's ports did not change: the tile's port traces were
identical over 11 runs, and all ten bench runs passed with the same figures.

=================================================  ===========  ==========
Path (placed, SS, slack in ps)                     Before       After
=================================================  ===========  ==========
Wheel time flop to slot counts                     60.4         182.7
Slot register file read enable                     22.0         614.8
Input FIFO count and read pointer                  26.1         146.5
Tile worst slack                                   11.7         146.5
Area (um2)                                         5,657        5,747
=================================================  ===========  ==========

The "before" column is the committed RTL on the flow of that moment; run 1c's
-0.75 ps was on an earlier flow. Not run: hold, clock tree, routing.
