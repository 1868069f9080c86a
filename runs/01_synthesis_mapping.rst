=========================================
Run 1: first placement and the adder map
=========================================

The first synthesis of the tile with Yosys's default ABC script and its ripple
carries placed at -177.6 ps with a total of -47,323 ps at SS. The worst paths
were the 32-bit time arithmetic of the expander and the wheel's offset
compares, each a chain of full-adder cells.

=====================================================  ==========  ===========
Synthesis of the tile (same RTL)                        WNS (ps)    TNS (ps)
=====================================================  ==========  ===========
Default ABC, ripple carries                             -177.6      -47,323
Kogge-Stone carries, default ABC                        -41.5       -109
Kogge-Stone carries, delay-mapping ABC script           -0.75       -1.2
=====================================================  ==========  ===========

The third form was adopted for every level (flow/synth.tcl). The crossbar then
placed at +39.2 ps (run 1d), with its worst path from the registered grant into
an input queue's valid bits. Its utilization was 68% in the planned 64 x 86 um
outline against the target of 50%, and the top's global placement stopped
making progress at iteration 190 (run 1e); both led to run 3.

Not run: clock tree, routing, hold and any corner other than SS.
