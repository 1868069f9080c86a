# ============================================================================
# evf_top.floorplan.tcl
# Partitions, store SRAMs and pins of the slice top
# ============================================================================

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
# Across: a 5.76 um edge strip, a tile, an 11.52 um channel, the 86.40 um
# centre column, a channel, a tile and a strip, 2 x 5.76 + 2 x 133.632 +
# 2 x 11.52 + 86.40 = 388.224 um (674 x 0.576). Up: a 3.528 um margin, two
# tile rows with a 9.432 um channel between them, and a 4.32 um margin,
# 190.08 um (22 x 8.64, 696 rows in the core). The die is 2.04:1 and
# 73,794 um2.
#
# The edge strips hold the evaluator ports' buffers. Less the core inset
# and the tiles' 1.08 um halo, a strip leaves 3.6 um of every row, room for
# a dozen buffers where the densest rows have five ports.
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
set edge_margin  5.760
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
# Channel blockages
# ---------------------------------------------------------------------------
# The channels beside the crossbar hold the lane stations, the tiles'
# table-load banks and the repeaters of the table-load broadcast. After six
# detailed-route passes (run 23f), 1,401 of 1,930 markers lay in the west
# channel between y = 30 and 50 um (tile 1's table-load bank facing lanes
# 2 and 3), 240 in the west channel between y = 90 and 110 um, and 172 in
# the east channel between y = 90 and 100 um. A partial blockage of 40%
# over each of these stretches keeps global placement below that;
# flow/evf_top.place.tcl removes them before legalization.
set channel_low  [expr {$west_x + $tile_width}]
set channel_top  [expr {$xbar_y + $xbar_height}]
set east_low     [expr {$xbar_x + $xbar_width}]
set channel_blockages [list \
    $channel_low  27.000  $xbar_x  59.400        40 \
    $channel_low  86.400  $xbar_x  $channel_top  40 \
    $east_low     81.000  $east_x  $channel_top  40]
foreach {x_low y_low x_high y_high density} $channel_blockages {
    create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density $density
    puts "floorplan: partial placement blockage $x_low $y_low $x_high $y_high at $density%"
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

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# A west or east port whose net runs only to partition pins gets a buffer
# of its own in the edge strip, in the row of its pin, before anything else
# is placed. The scan ports on the south edge get theirs from buffer_ports.
# The buffers are fixed and their port nets marked don't-touch, so that
# placement and the clock-tree stage's port buffering leave them as they
# are. The power grid stage marks the buffers themselves once their supply
# pins are connected, since global connection skips a don't-touch cell.
proc partition_port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [$net getITerms]
        if {[llength $loads] == 0} continue
        set inside 1
        foreach iterm $loads {
            if {![[[$iterm getInst] getMaster] isBlock]} { set inside 0 }
        }
        if {$inside} { lappend nets $bterm }
    }
    return $nets
}

# Free spans of a row between x_low and x_high (dbu), as start and end pairs
proc free_spans {row taken x_low x_high} {
    set box [$row getBBox]
    set spans {}
    set start [expr {max($x_low, [$box xMin])}]
    set end   [expr {min($x_high, [$box xMax])}]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$high <= $start || $low >= $end} continue
        if {$low > $start} { lappend spans [list $start $low] }
        set start [expr {max($start, $high)}]
    }
    if {$end > $start} { lappend spans [list $start $end] }
    return $spans
}

proc buffer_partition_ports {master_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set width  [$master getWidth]
    set site   [[lindex [$block getRows] 0] getSpacing]
    set strip  [expr {round($::edge_margin * $dbu)}]
    set die_x  [[$block getDieArea] xMax]

    # Rows of each strip with their middles, and the cells already in them
    set strip_rows {}
    set taken {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] < $strip} { dict lappend strip_rows west [list $middle $row] }
        if {[$box xMax] > $die_x - $strip} { dict lappend strip_rows east [list $middle $row] }
        dict set taken $row {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= $strip && [$inst_box xMax] <= $die_x - $strip} continue
        foreach side {west east} {
            if {![dict exists $strip_rows $side]} continue
            foreach entry [dict get $strip_rows $side] {
                set row [lindex $entry 1]
                set box [$row getBBox]
                if {[$inst_box yMax] <= [$box yMin] || [$inst_box yMin] >= [$box yMax]} continue
                dict lappend taken $row [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
    }

    set placed 0
    foreach bterm [lsort -command compare_bterms [partition_port_nets]] {
        set name [$bterm getName]
        set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$pin_x < $strip} {
            set side west
        } elseif {$pin_x > $die_x - $strip} {
            set side east
        } else {
            continue
        }
        if {![dict exists $strip_rows $side]} { error "floorplan: no rows in the $side strip" }

        # Nearest row with a free span, packed from the die edge inward
        set spot ""
        set by_distance [lsort -real -index 0 [lmap entry [dict get $strip_rows $side] {
            list [expr {abs([lindex $entry 0] - $pin_y)}] [lindex $entry 1]
        }]]
        foreach entry [lrange $by_distance 0 40] {
            set row [lindex $entry 1]
            set low  [expr {$side eq "west" ? 0 : $die_x - $strip}]
            set high [expr {$side eq "west" ? $strip : $die_x}]
            set spans [free_spans $row [dict get $taken $row] $low $high]
            if {$side eq "east"} { set spans [lreverse $spans] }
            foreach span $spans {
                lassign $span start end
                set origin [$row getOrigin]
                set x0 [lindex $origin 0]
                if {$side eq "west"} {
                    set x [expr {$x0 + int(ceil(($start - $x0) / double($site))) * $site}]
                } else {
                    set x [expr {$x0 + int(floor(($end - $width - $x0) / double($site))) * $site}]
                }
                if {$x >= $start && $x + $width <= $end} {
                    set spot [list $x [lindex $origin 1] [$row getOrient]]
                    dict lappend taken $row [list $x [expr {$x + $width}]]
                    break
                }
            }
            if {$spot ne ""} break
        }
        if {$spot eq ""} { error "floorplan: no room for the buffer of $name" }

        # Buffer between the port and the partition pins
        regsub -all {[][]} $name _ base
        set port_net [$bterm getNet]
        set inner_net [odb::dbNet_create $block ${base}_buffered]
        set buffer [odb::dbInst_create $block $master port_buffer_$base]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $inner_net
        } else {
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm Y] connect $port_net
        }
        lassign $spot x y orient
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        $port_net setDoNotTouch 1
        incr placed
    }
    puts "floorplan: $placed port buffers in the edge strips"
    if {$placed == 0} { error "floorplan: no port runs straight to a partition" }
}

proc compare_bterms {a b} { compare_ports [$a getName] [$b getName] }
