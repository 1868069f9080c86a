# ============================================================================
# evf_top.floorplan.tcl
# Partitions, store SRAMs and pins of the slice top
# ============================================================================

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
# Across: a 2.304 um margin, a tile, an 11.52 um channel, the 86.40 um centre
# column, a channel, a tile and a margin, 2 x 2.304 + 2 x 133.632 + 2 x 11.52
# + 86.40 = 381.312 um (662 x 0.576). Up: a 3.528 um margin, two tile rows
# with a 9.432 um channel between them, and a 4.32 um margin, 190.08 um
# (22 x 8.64, 696 rows in the core). The die is 2.01:1.
#
# The crossbar sits 20.52 um above the core's south edge, which leaves the
# south region 86.40 x 20.52 um for the APB bridge, the reset synchronizers
# and the clock entry, and the north region 86.40 x 81.0 um for the store
# SRAMs (1,404 um2), the store logic, the TAU and the link. The top's own
# cells take about 6,000 um2 of the 16,100 um2 left around the partitions
# and SRAMs, or 37%.

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Tiles in pairs at the west and east edges, the crossbar in the centre
# column. A tile's pins are on M4 tracks of its own, so a copy mirrored
# about the x axis (MX, R180) sits 0.024 um off the 0.048 um grid to put
# them on the top's tracks.
#
# A partition's M6 supply pins repeat every 8.64 um like the top's M6
# straps, and pdngen drops a top strap that ends beside a pin of the other
# net (PDN-0179). Each partition is therefore placed with its pins halfway
# between the top's straps: y = 4.32 um modulo 8.64 in R0 and MY, and
# 3.528 um in MX and R180.
set edge_margin  2.304
set channel      11.520
set tile_width   [level_setting evf_tile width]
set tile_height  [level_setting evf_tile height]
set xbar_width   [level_setting evf_xbar width]
set xbar_height  [level_setting evf_xbar height]

set west_x   $edge_margin
set east_x   [expr {$die_width - $edge_margin - $tile_width}]
set north_y  99.360
set south_y  3.528
set xbar_x   [expr {$west_x + $tile_width + $channel}]
set xbar_y   21.600

#   instance  x        y        orientation
set partition_places [list \
    u_tile0   $west_x  $north_y  R0 \
    u_tile1   $west_x  $south_y  MX \
    u_tile2   $east_x  $north_y  MY \
    u_tile3   $east_x  $south_y  R180 \
    u_xbar    $xbar_x  $xbar_y   R0]

foreach {name x y orientation} $partition_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ---------------------------------------------------------------------------
# Store SRAMs
# ---------------------------------------------------------------------------
# North of the crossbar, pins facing each other across a 10 um channel: the
# lower-numbered bank in MY on the west, the other in R0 on the east.
set store_srams [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
if {[llength $store_srams] != 2} { error "floorplan: [llength $store_srams] store SRAMs" }

set sram_width   16.720
set sram_height  42.000
set sram_channel 10.000
set column_middle [expr {$xbar_x + $xbar_width / 2}]
set sram_y [expr {floor(($die_height - $inset - $sram_height) / 0.048) * 0.048}]
set sram_x [expr {$column_middle - $sram_width - $sram_channel / 2}]
place_macro -macro_name [lindex $store_srams 0] -location [list $sram_x $sram_y] -orientation MY
place_macro -macro_name [lindex $store_srams 1] \
    -location [list [expr {$column_middle + $sram_channel / 2}] $sram_y] -orientation R0

# ---------------------------------------------------------------------------
# West and east: evaluators
# ---------------------------------------------------------------------------
# Each evaluator pin faces the tile pin that it feeds, on the same M4 track
proc facing_pins {pattern edge} {
    set block [ord::get_db_block]
    set width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
    foreach name [ports_of $pattern] {
        set bterm [$block findBTerm $name]
        set y ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            }
        }
        if {$y eq ""} { error "floorplan: $name reaches no tile pin" }
        set x [expr {$edge eq "west" ? 0.048 : $width - 0.048}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.096 0.024} -placed_status
    }
}

facing_pins {ev0_* ev1_* ev2_* ev3_*} west
facing_pins {ev4_* ev5_* ev6_* ev7_*} east

# ---------------------------------------------------------------------------
# North: link and time
# ---------------------------------------------------------------------------
set north_pins [concat [ports_of {xs_tx_*}] [ports_of {xs_rx_*}] [ports_of xs_safe_time] [ports_of time_*]]
place_pin_row $north_pins north [expr {$column_middle - [llength $north_pins] * 0.096 / 2}] 2

# ---------------------------------------------------------------------------
# South centre: clocks, resets, APB and scan
# ---------------------------------------------------------------------------
set south_pins [concat \
    [ports_of apb_*] presetn pclk clk rst_n scan_en [ports_of scan_in] [ports_of scan_out]]
place_pin_row $south_pins south [expr {$column_middle - [llength $south_pins] * 0.096 / 2}] 2
