# Tile partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                    # twice the planned 20,000

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% rail limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Outline at the specification's 52% utilization: 133.632 x 86.40 um
[[goal]]
figure = "die_area_um2"
max = 11600
