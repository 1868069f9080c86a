# ============================================================================
# evf_xbar.floorplan.tcl
# Crossbar pins by port and side
# ============================================================================

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
# Placed at 889 ps with QDEPTH 4, the crossbar holds about 3,550 um2 of cells
# and taps, so 50% needs a core of 7,100 um2. The outline of 86.40 x 86.40 um
# (150 x 0.576 by 10 x 8.64) gives a core of 84.24 x 84.24 = 7,096 um2. The
# 528 pins of each side span 50.7 um of the 86.4 um edge, and the 265 north
# pins, four tracks apart, 50.9 um.

# Port i: its input handshake and flit, then its output handshake and flit.
# Bit b of port i is bit 64 i + b of the flattened bus.
proc crossbar_port {port} {
    set names [list "in_valid\[$port\]" "in_ready\[$port\]"]
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "in_data\[[expr {64 * $port + $bit}]\]" }
    lappend names "out_valid\[$port\]" "out_ready\[$port\]"
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "out_data\[[expr {64 * $port + $bit}]\]" }
    return $names
}

set middle [expr {$die_height / 2}]
set port_span [expr {[llength [crossbar_port 0]] * 2 * 0.048}]

# ---------------------------------------------------------------------------
# West and east: tile lanes
# ---------------------------------------------------------------------------
# Ports of the north tiles sit above the middle and those of the south tiles
# below it, the lower-numbered lane nearest the middle on each side.
place_pin_row [concat [crossbar_port 0] [crossbar_port 1]] west [expr {$middle + 1.0}] 2
place_pin_row [concat [crossbar_port 3] [crossbar_port 2]] west [expr {$middle - 1.0 - 2 * $port_span}] 2
place_pin_row [concat [crossbar_port 4] [crossbar_port 5]] east [expr {$middle + 1.0}] 2
place_pin_row [concat [crossbar_port 7] [crossbar_port 6]] east [expr {$middle - 1.0 - 2 * $port_span}] 2

# ---------------------------------------------------------------------------
# North: link, store and the busy report
# ---------------------------------------------------------------------------
set north_pins [concat [crossbar_port 8] [crossbar_port 9] busy]
place_pin_row $north_pins north [expr {($die_width - [llength $north_pins] * 4 * 0.048) / 2}] 4

# ---------------------------------------------------------------------------
# South: clock, reset and scan
# ---------------------------------------------------------------------------
set south_pins [concat [ports_of {rst_n scan_en scan_in}] clk [ports_of scan_out]]
place_pin_row $south_pins south [expr {$die_width / 2 - 10 * 0.192}] 4
