# ============================================================================
# evf_top.route.tcl
# Slice global route, repair and detailed route
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1

# ROUTE_RESUME=1 starts the detailed route again from the database that an
# earlier run of this stage left on its global routes, when that run had
# the same inputs: its copy of the stage's input stamp must equal the
# present one. Otherwise the stage runs whole.
proc file_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}
set stamp_file $build_dir/stamps/route.sha
set kept_stamp $build_dir/5_route_global.sha
set resume 0
if {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)} {
    if {[file exists $build_dir/5_route_global.odb] && [file exists $stamp_file] && [file exists $kept_stamp]
        && [file_text $stamp_file] eq [file_text $kept_stamp]} {
        set resume 1
        puts "route: resumed from 5_route_global.odb, whose inputs equal the present ones"
    } else {
        puts "route: ROUTE_RESUME is set, but no global-route database of the present inputs is kept; the stage runs whole"
    }
}
load_corners $build_dir/[expr {$resume ? "5_route_global" : "4_cts"}].odb
foreach partition $partitions {
    foreach corner {slow fast} {
        read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
    }
}
estimate_parasitics -placement
read_sdc $sdc_file
set reports $build_dir/reports

if {$resume} {
    # The overflow of the kept database, from its report
    if {![regexp {overflow (\d+)} [file_text $reports/5_route_global.txt] -> overflow]} {
        error "route: no overflow in $reports/5_route_global.txt"
    }
} else {
    # ---------------------------------------------------------------------------
    # Supply via stacks in the west channel
    # ---------------------------------------------------------------------------
    # The channel between tile 1 and the crossbar (x 139.4 to 150.9 um)
    # holds two pairs of M5 straps, at x 141.8 and 147.2 um, each with an
    # M2 to M5 via stack on every rail, one every 0.27 um. The detailed
    # route's markers gather where the stations by the crossbar's lane 2
    # and 3 pins meet tile 1's wires: in run 32b, 453 of 492 markers after
    # the fifth pass lay between y 36 and 48 um, 24 of them on the M3 pads
    # of the stacks at x 141.8 um, and 10 of the 26 left after the 17th
    # pass were spacing to a VDD or VSS stack. Between y 33 and 51 um
    # the stacks of the pair at x 141.8 um are taken out, so that each rail
    # there is fed by the stack of the pair at x 147.2 um, 7.7 um from the
    # tile's edge at most, and the M5 straps stay whole.
    proc thin_channel_stacks {xlo xhi ylo yhi} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set removed [dict create]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set bottom [[$via getBottomLayer] getName]
                    if {$bottom ni {M2 M3 M4}} continue
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    if {$x < $xlo || $x > $xhi || $y < $ylo || $y > $yhi} continue
                    dict incr removed "$name $bottom"
                    odb::dbSBox_destroy $box
                }
            }
        }
        # One via per rail and cut layer: 33 VDD and 33 VSS rails
        if {[dict size $removed] != 6} { error "route: channel stacks not found as expected: $removed" }
        dict for {key count} $removed {
            if {$count != 33} { error "route: channel stacks not found as expected: $removed" }
        }
        puts "route: supply vias taken out of the west channel's stacks at x $xlo to $xhi um, y $ylo to $yhi um: $removed"
    }
    thin_channel_stacks 141.5 142.2 33.0 51.0

    # ---------------------------------------------------------------------------
    # M7 blockages along the supply stacks over the partitions
    # ---------------------------------------------------------------------------
    # Over a partition the top routes on M7 and the open M6 bands, between
    # the stacks that join the M9 straps to the partition's M6 supply pins.
    # Each stack's M7 landing is 0.52 um wide, so a wire beside it needs
    # 0.072 um of space, and a column of landings under one strap leaves
    # little of its global-routing cell to M7 wires. Runs 35b, 36d and 36e
    # each ended their 20 passes on one marker there: M7 spacing between
    # spill_data[108] and the VDD stack at (136.10, 55.02) um over tile 1,
    # whose global route ran down M7 in the cell column of that strap. With
    # an obstruction 0.05 um round each landing alone (run 37) the router
    # kept the wire in that column, against the obstruction. The landings
    # under each strap over a partition therefore get one M7 obstruction
    # from the lowest to the highest, 0.05 um wider on every side, so that
    # the global route sees the column taken; the obstructions are taken out
    # again after the detailed route.
    proc stack_columns {halo} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set m7 [[ord::get_db_tech] findLayer M7]
        set partitions [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { dict set partitions [$inst getName] [$inst getBBox] }
        }
        set columns [dict create]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    set partition ""
                    dict for {name bbox} $partitions {
                        if {$cx > [$bbox xMin] && $cx < [$bbox xMax] && $cy > [$bbox yMin] && $cy < [$bbox yMax]} {
                            set partition $name
                            break
                        }
                    }
                    if {$partition eq ""} continue
                    set key [list $partition $cx]
                    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[dict exists $columns $key]} {
                        lassign [dict get $columns $key] x1 y1 x2 y2
                        set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
                    }
                    dict set columns $key $corners
                }
            }
        }
        set margin [expr {round($halo * $dbu)}]
        dict for {key corners} $columns {
            lassign $corners x1 y1 x2 y2
            odb::dbObstruction_create $block $m7 \
                [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
        }
        if {[dict size $columns] == 0} { error "route: no supply stack over a partition to block M7 along" }
        puts "route: [dict size $columns] M7 blockages along the supply stacks over the partitions, $halo um wider"
    }
    stack_columns 0.05

    # ---------------------------------------------------------------------------
    # Layers
    # ---------------------------------------------------------------------------
    # Signals on M2 to M7, the clock on M4 to M7 as its wires were estimated.
    # Over the partitions only M7 and the M6 bands that their abstracts leave
    # open are free. route_layers holds part of each layer back for the
    # detailed router; with M2 and M3 held back to 0.50 and 0.40 the top's
    # global route did not converge in an hour.
    route_layers

    # The tree's nets cross the channels beside the crossbar on M4 to M6. With
    # any of those layers held back, the router ripped them up and detoured
    # them by up to 220 um, which clocked a spill station 340 ps late (run 19);
    # with nothing held back there, the same database routed in 9 extra passes
    # and no clock arrival moved more than 51 ps.
    foreach layer {M4 M5 M6} {
        set_global_routing_layer_adjustment $layer 0.0
    }

    # ---------------------------------------------------------------------------
    # Global route
    # ---------------------------------------------------------------------------
    # The top is routed globally by CUGR (global_route -use_cugr), and so
    # are the incremental routes of the repairs below. On the mended tile's
    # views FastRoute removed its overflow in the channel between tile 1 and
    # the crossbar by detouring clock and data nets round the tiles: on run
    # 31e's tree its route ended with no overflow and setup -344.6 ps, hold
    # -261.1 ps, 140 signal nets and 5 clock nets routed over twice their
    # half perimeter plus 30 um (run 31f). On the same database CUGR took
    # 10 seconds, routed 30 signal nets and no clock net so, and read setup
    # -95.3 ps and hold -30.4 ps, and it leaves its overflow (367 on its
    # model, at the partitions' pin edges beside the channel) to the
    # detailed router (run 32, runs/26_top_cugr.rst).
    #
    # Overflow is logged from the router's own summary where it gives one
    # (FastRoute's table, CUGR's "Total wire overflow") and counted on the
    # routing grid; a database without a routing grid is an error.
    proc routed_overflow {script} {
        utl::redirectStringBegin
        set failed [catch {uplevel 1 $script} message]
        set output [utl::redirectStringEnd]
        puts $output
        if {$failed} { error $message }
        set overflow ""
        foreach line [split $output "\n"] {
            if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> most_horizontal most_vertical total]} {
                set overflow $total
            }
            if {[regexp {^Total wire overflow:\s+(\d+)} $line -> total]} {
                set overflow $total
            }
        }
        # CUGR's incremental route prints no summary, so the stage's figure
        # is counted on the routing grid that the router leaves in the
        # database: the sum over routing layers and cells of the usage above
        # capacity. On run 31e's tree CUGR's summary read 367 and the grid
        # 749.
        set grid_overflow [gcell_overflow]
        puts [format "route: overflow %s in the router's summary, %d on the routing grid" \
            [expr {$overflow eq "" ? "not given" : $overflow}] $grid_overflow]
        return $grid_overflow
    }
    proc gcell_overflow {} {
        set grid [[ord::get_db_block] getGCellGrid]
        if {$grid eq "NULL"} { error "route: no routing grid in the database to count overflow on" }
        set columns [llength [$grid getGridX]]
        set rows [llength [$grid getGridY]]
        set total 0.0
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] ne "ROUTING"} continue
            for {set i 0} {$i < $columns} {incr i} {
                for {set j 0} {$j < $rows} {incr j} {
                    set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
                    if {$excess > 0} { set total [expr {$total + $excess}] }
                }
            }
        }
        return [expr {int(ceil($total))}]
    }

    set overflow [routed_overflow {
        global_route -use_cugr -verbose \
            -congestion_report_file $reports/5_route_congestion.rpt
    }]
    puts "route: global route overflow $overflow"

    # A net that a partition's output pin drives straight into a register
    # takes no hold buffer from repair_timing: in run 29c tile 1's
    # xo1_data[23] reached lane 3's egress skid register at -4.93 ps with
    # 629 ps of setup slack on the endpoint. Each such net into an
    # endpoint below the margin gets a buffer beside the endpoint, whose
    # net the repair can then lengthen.
    proc isolate_partition_hold {margin} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set isolated [dict create]
        foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
            set endpoint [get_property $path endpoint]
            set net [get_nets -quiet -of_objects $endpoint]
            if {$net eq "" || [dict exists $isolated [get_full_name $net]]} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set driver [sta::sta_to_db_pin $driver]
            if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
            set load [sta::sta_to_db_pin $endpoint]
            lassign [$load getAvgXY] found x y
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $endpoint \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_isolation
            puts "route: hold isolation buffer on [get_full_name $net] to [get_full_name $endpoint]"
            dict set isolated [get_full_name $net] 1
        }
        return [dict size $isolated]
    }

    # A net to or from a partition's pin is not buffered by repair_design, and
    # the detailed route left such nets over the slew limit at SS: an INVx1 of
    # lane 3's ingress station driving 57 um to u_tile1/xi1_data[6] at
    # 0.390 ns (run 26), the crossbar's out_data[226] at 0.321 ns (run 27).
    # Each such net that the global routes put within 20% of the limit gets a
    # buffer beside its driver. The check is made on the routes that the
    # repair's incremental global route leaves: before it, run 29c's stage
    # saw no such net, and after it lane 2's egress INVx1 drove 28 fF of
    # global route to u_xbar/in_data[141] at 404 ps.
    proc buffer_partition_slew {} {
        set slew_limit 320.0
        set slew_margin 0.20
        set_max_transition [expr {$slew_limit * (1.0 - $slew_margin)}] [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -violators -verbose
        set slew_text [sta::redirect_string_end]
        set slew_buffer BUFx6f_ASAP7_75t_L
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set buffered [dict create]
        set slew_pin_count 0
        foreach {line name} [regexp -all -inline -line {^Pin (\S+)} $slew_text] {
            incr slew_pin_count
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq "" || [dict exists $buffered [get_full_name $net]]} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $driver] != 1 || $loads eq ""} continue
            set driver [sta::sta_to_db_pin $driver]
            if {$driver eq "NULL"} continue
            set partition_pins [expr {[[[$driver getInst] getMaster] isBlock]}]
            foreach load $loads {
                set load [sta::sta_to_db_pin $load]
                if {$load ne "NULL" && [[[$load getInst] getMaster] isBlock]} { incr partition_pins }
            }
            if {$partition_pins == 0} continue
            lassign [$driver getAvgXY] found x y
            insert_buffer -buffer_cell $slew_buffer -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_buffer
            puts "route: slew buffer on [get_full_name $net]"
            dict set buffered [get_full_name $net] 1
        }
        puts [format "route: %d pins within %.0f%% of the slew limit on global routes, %d nets to or from partitions buffered" \
            $slew_pin_count [expr {100 * $slew_margin}] [dict size $buffered]]
        set_max_transition $slew_limit [current_design]
        return [dict size $buffered]
    }

    # A long net inside the top that the global route detours breaks the
    # slew limit, since its repeaters were placed on the estimate: in run
    # 38 the repeater chains of repair_design between the south region, the
    # west channel and the east channel went round the crossbar (net3401,
    # 69 um apart, 366 um of wire) and reached 699 ps at SS. Each net whose
    # global route puts it within 20% of the limit, with no partition pin,
    # gets a buffer for its loads more than 10 um from the driver. The
    # buffer goes to the centre of the net's global-routing cell that lies
    # farthest from both the driver and those loads, outside the
    # partitions, so that each half carries about half of the detour. A
    # net whose cells all lie within 20 um of its ends is not split: six
    # such nets by the store's SRAMs and the time-advance unit were split
    # in a trial on run 38's tree, and the faster wires took the SRAMs'
    # write-data hold to -12.8 ps on the global routes.
    proc buffer_detoured_slew {} {
        set slew_limit 320.0
        set slew_margin 0.20
        set reach 10.0
        set detour 20.0
        set_max_transition [expr {$slew_limit * (1.0 - $slew_margin)}] [current_design]
        sta::redirect_string_begin
        report_check_types -max_slew -violators -verbose
        set slew_text [sta::redirect_string_end]
        set_max_transition $slew_limit [current_design]
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set partition_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set seen [dict create]
        set split 0
        foreach {line name} [regexp -all -inline -line {^Pin (\S+)} $slew_text] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $driver] != 1 || $loads eq ""} continue
            set db_driver [sta::sta_to_db_pin $driver]
            if {$db_driver eq "NULL" || [[[$db_driver getInst] getMaster] isBlock]} continue
            set db_net [$db_driver getNet]
            if {[$db_net getSigType] eq "CLOCK"} continue
            lassign [$db_driver getAvgXY] found dx dy
            set far {}
            set far_x 0.0
            set far_y 0.0
            set partition_load 0
            foreach load $loads {
                set db_load [sta::sta_to_db_pin $load]
                if {$db_load eq "NULL"} continue
                if {[[[$db_load getInst] getMaster] isBlock]} { set partition_load 1; break }
                lassign [$db_load getAvgXY] found lx ly
                if {abs($lx - $dx) + abs($ly - $dy) > $reach * $dbu} {
                    lappend far $load
                    set far_x [expr {$far_x + $lx}]
                    set far_y [expr {$far_y + $ly}]
                }
            }
            if {$partition_load || $far eq ""} continue
            set far_x [expr {$far_x / [llength $far]}]
            set far_y [expr {$far_y / [llength $far]}]
            set best ""
            set best_distance 0
            foreach guide [$db_net getGuides] {
                set box [$guide getBox]
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                set inside 0
                foreach partition $partition_boxes {
                    lassign $partition px1 py1 px2 py2
                    if {$cx >= $px1 && $cx <= $px2 && $cy >= $py1 && $cy <= $py2} { set inside 1; break }
                }
                if {$inside} continue
                set distance [expr {min(abs($cx - $dx) + abs($cy - $dy), abs($cx - $far_x) + abs($cy - $far_y))}]
                if {$distance > $best_distance} {
                    set best_distance $distance
                    set best [list $cx $cy]
                }
            }
            if {$best eq "" || $best_distance < $detour * $dbu} continue
            lassign $best cx cy
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far \
                -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] -buffer_name slew_split
            puts [format "route: slew split of %s at (%.1f, %.1f) um, %.1f um from its ends" [get_full_name $net] \
                [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($best_distance) / $dbu}]]
            incr split
        }
        puts "route: $split detoured nets inside the top split by a buffer"
        return $split
    }

    # ---------------------------------------------------------------------------
    # Timing on the global routes
    # ---------------------------------------------------------------------------
    # The top takes no repair_design here: on global-route parasitics it had
    # not finished its first iteration over 46,851 nets after 35 minutes (run
    # 10). Setup gets four bounded passes without the last-gasp moves, which
    # took run 16a's global route from -37.1 ps (the store's stage-valid
    # fanout) to +0.6 ps in under half a minute. Hold is repaired, because the
    # global route detours the tree's leaf nets and the east stations' clock
    # arrives up to 40 ps later than the tree's estimate; on run 15b's
    # database the repair took 11 minutes and moved hold from -48.2 to
    # -7.9 ps. What the extracted wires still miss is left to the swap stage.
    free_scan_enable
    estimate_parasitics -global_routing
    puts [format "route: on global routes, setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

    # Setup is repaired in functional mode as sign-off reads it, with the
    # scan enable held low. The margin is 20 ps over the global routes'
    # estimate, half of what run 36d's worst path lost on the extraction
    # (below).
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 4 -skip_last_gasp

    # Hold is repaired in each mode as sign-off reads it, shift mode first,
    # with the margins that the ECO stage repairs to on the extracted wires
    # (5 ps, and 16 ps more on paths into a partition) plus what the
    # extracted wires lost against the global routes in run 36d: hold +4.0 ps
    # after this stage's repair on the global routes, -9.7 ps at FF on the
    # extraction, so 14 ps. There the ECO stage still found 401 endpoints in
    # shift mode and 52 more in functional mode below its margins, and its
    # 983 buffers cost a second detailed route of every signal net (run
    # 36e). Run 36d's worst setup path, into SRAM bank 1's write data, read
    # -5.8 ps on the global routes and -45.7 ps extracted, with one of this
    # repair's hold buffers on it; a hold buffer here may not take a path's
    # functional setup slack on the global routes below 10 ps. Shift mode
    # clocks clk at 10 ns, so its guard is that 10 ps plus the difference of
    # the two periods: with 10 ps alone, run 37's shift-mode repair put 2,797
    # buffers on paths that functional mode times at 889 ps, among them the
    # store's SRAM write data, and functional setup fell from +3.1 to
    # -86.8 ps on the global routes.
    #
    # Paths into a partition get 16 ps more hold: a partition's timing model
    # carries no OCV and the top takes its port reference among its own
    # registers, so flat timing reads those paths up to 15.4 ps worse than
    # the top (run 24a), and flat hold missed by 1.2 ps at FF on
    # ev0_in_data[60] into tile 0 without it (run 26).
    set hold_margin           [expr {5.0 + 14.0}]
    set hold_setup_guard      10.0
    set partition_hold_margin 16.0
    set sdc_hold_uncertainty  8.0
    set partition_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
        lappend partition_clock_pins [$inst getName]/clk
    }
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    set func_period [get_property [get_clocks clk] period]
    foreach mode {shift func} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $sdc_file
        if {$mode eq "func"} { free_scan_enable }
        set setup_guard [expr {$hold_setup_guard + [get_property [get_clocks clk] period] - $func_period}]
        foreach pin $partition_clock_pins {
            set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $partition_hold_margin}] [get_pins $pin]
        }
        puts [format "route: %s mode with %.0f ps more at the partitions' clock pins: setup WNS %.1f  hold WNS %.1f TNS %.1f ps" \
            $mode $partition_hold_margin [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard -max_buffer_percent 25
    }
    # Setup once more in functional mode, without removing buffers: the hold
    # buffers load the nets that they split, and in run 37f they took the
    # store's held_valid fanout (far_count, rj_data) to -48.8 ps
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 4 -skip_last_gasp -skip_buffer_removal
    puts [format "route: functional setup after the hold repair, WNS %.1f TNS %.1f ps  hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Both modes at once, as the rest of the stage reads them
    unset ::env(SIGNOFF_MODE)
    read_sdc $sdc_file
    free_scan_enable

    global_route -start_incremental -use_cugr
    detailed_placement
    set overflow [routed_overflow {
        global_route -end_incremental -use_cugr -verbose -congestion_report_file $reports/5_route_congestion.rpt
    }]
    estimate_parasitics -global_routing
    set isolated [isolate_partition_hold 6]
    if {$isolated > 0} {
        puts "route: $isolated hold isolation buffers"
        repair_timing -hold -hold_margin 6 -max_buffer_percent 25
    }
    set partition_slew [buffer_partition_slew]
    if {$partition_slew + [buffer_detoured_slew] + $isolated > 0} {
        global_route -start_incremental -use_cugr
        detailed_placement
        set overflow [routed_overflow {
            global_route -end_incremental -use_cugr -verbose -congestion_report_file $reports/5_route_congestion.rpt
        }]
        estimate_parasitics -global_routing
    }
    puts [format "route: after the repair, setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f ps, %d slew violations" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::max_slew_violation_count]]

    check_placement -verbose
    global_connect

    estimate_parasitics -global_routing
    set channel [open $reports/5_route_global.txt w]
    puts $channel "overflow $overflow"
    close $channel
    tee -file $reports/5_route_global.txt -append {report_worst_slack -max}
    tee -file $reports/5_route_global.txt -append {report_worst_slack -min}
    tee -file $reports/5_route_global.txt -append {report_tns -max}
    tee -file $reports/5_route_global.txt -append {report_tns -min}
    report_checks -path_delay max -format summary -group_path_count 20 >> $reports/5_route_global.txt
    report_checks -path_delay min -format summary -group_path_count 20 >> $reports/5_route_global.txt

    # The database on its global routes is kept for study and for a detailed
    # route started again from it
    write_db $build_dir/5_route_global.odb
    if {[file exists $stamp_file]} { file copy -force $stamp_file $kept_stamp }
    # The detailed route starts on CUGR's routes with the overflow that they
    # leave; the detailed router's markers and sign-off's routing check
    # judge the result.
    puts "route: the detailed route starts with $overflow overflow on the routing grid"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_layers
# A marker report after every pass shows where the violations gather while
# the route runs. The route is bounded at 20 passes: run 32b's markers by
# pass were 17,706, 4,092, 3,006, 771, 492, 453, 437, 350, 305, 219, 184,
# 69, 48, 46, 45, 45 and 26 after 2 hours 40 minutes on 14 threads, every
# late one in one 10 um bin of the west channel. What the bound leaves is
# taken by the ECO stage (flow/evf_top.eco.tcl), which reroutes only the
# nets at the markers, so the stage's database is written either way.
detailed_route \
    -output_drc          $reports/5_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter     20 \
    -verbose             1

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
    set drc [open $reports/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "route: $violations violations after detailed route"

# The M7 blockages along the supply stacks served the route only
set halos_removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
    odb::dbObstruction_destroy $obstruction
    incr halos_removed
}
if {$halos_removed == 0} { error "route: no M7 blockage to take out after the detailed route" }
puts "route: $halos_removed M7 blockages taken out"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and it has no diode
# cell, so the check stands alone and a finding fails the stage.
set antenna_nets [check_antennas -report_file $reports/5_route_antenna.txt]

set channel [open $reports/5_route_drc.txt w]
puts $channel [format "%-30s %d" "router violations" $violations]
puts $channel [format "%-30s %d" "nets breaking antenna rules" $antenna_nets]
puts $channel [format "%-30s %d" "global route overflow" $overflow]
close $channel
if {$antenna_nets > 0} { error "route: $antenna_nets nets break antenna rules" }

# ---------------------------------------------------------------------------
# Parasitics and reports
# ---------------------------------------------------------------------------
write_stage 5_route
extract_corners $build_dir/5_route.spef
write_cell_mix $reports/5_route_cells.txt
