===============================
Run 3: floorplan resized
===============================

With the planned outline the crossbar at QDEPTH 4 reached 68% utilization
(target 50%), the tile 59.7% (target 52%), and the top's movable cells filled
78.6% of the free area around the partitions and SRAMs, so that global
placement stalled. The top's own logic synthesizes to 32,411 cells against the
planned 13,000, of which the overflow store is 18,064.

The centre column was widened to 86.40 um and the tiles grown to
133.632 x 86.40 um; the die is now 381.312 x 190.08 um. Partition heights sit
their M6 supply pins halfway between the top's M6 straps, because the grid
generator otherwise stops with PDN-0179. Synthesis now maps to LVT only and
timing repair chooses SLVT where slack needs it.

========  ================  ==========  ===============  ==========
Level     Cells (synth)     WNS (ps)    Utilization      SLVT
========  ================  ==========  ===============  ==========
evf_tile  14,958            +146.5      51.9% (52)       0.2%
evf_xbar  20,470            +1.1        50.0% (50)       0.1%
evf_top   32,411 own        -943.2      36.3% of free    3.1%
========  ================  ==========  ===============  ==========

The top's worst path runs from a spill station's output through the store's
write arbitration (about 35 levels of logic) into its used-entry count:

.. code-block:: text

   g_spill[1].u_spill/out_data[24]$_DFF_P_/QN ... u_store/u_free/used[8]$_SDFF_PN0_/D  -943.16

The spill stations miss by 411 ps from the store's full flag, and the TAU by
274 ps from the lane snapshot to its store comparison. Both units are being
pipelined; the flow cannot repair logic of that depth. The placement checks
(SDC warnings, check_setup, legality, macros, supplies) pass at every level in
both modes.

Not run: clock tree, routing, hold, IR drop on the new M8 straps.
