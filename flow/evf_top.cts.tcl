# ============================================================================
# evf_top.cts.tcl
# Slice clock tree with partition branches and repair
# ============================================================================

source flow/session.tcl
source flow/corners.tcl
source flow/scan.tcl

# The partitions are timed by their own views at each corner
load_corners $build_dir/3_place.odb
foreach partition $partitions {
    foreach corner {slow fast} {
        read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
    }
}
read_sdc $sdc_file
set reports $build_dir/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Partition insertion
# ---------------------------------------------------------------------------
# Insertion at SS from each partition's clock pin to its sinks, in ps, as
# its own final clock report gives it. The view's arcs carry the same
# delay. Without a report the last measured figures stand.
#   partition  mean    min     max
set partition_clock {
    evf_tile   279.7   266.1   309.0
    evf_xbar   297.2   286.3   308.5
}

set insertion {}
foreach {partition mean low high} $partition_clock {
    dict set insertion $partition [list $mean $low $high]
    set report $partition_root/$partition/reports/6_final_clock.txt
    if {![file exists $report]} {
        puts "cts: no $report, $partition taken at $mean ps"
        continue
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq $partition && [lindex $line 1] eq "slow"} {
            dict set insertion $partition [lrange $line 3 5]
        }
    }
    close $channel
    puts "cts: $partition insertion [dict get $insertion $partition] ps from $report"
}

# ---------------------------------------------------------------------------
# Partition and SRAM clock pins off the clock
# ---------------------------------------------------------------------------
# The tree builder would balance the partitions' clock pins as plain sinks
# and give the SRAMs a macro tree of their own. Both are cut from the clock
# here. The register tree is built alone, the SRAMs are hung on it, and the
# partitions get branches of their own, early by their insertion.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set partition_pins {}
set sram_pins      {}
foreach iterm [$clock_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $partitions} {
        lappend partition_pins $iterm
    } elseif {$master in $sram_masters} {
        lappend sram_pins $iterm
    } else {
        continue
    }
    $iterm disconnect
}
puts "cts: [llength $partition_pins] partition and [llength $sram_pins] SRAM clock pins taken off the clock"

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# The same builder settings as the partitions, so that the top's registers
# see the same kind of tree
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -root_buf               $clock_buffer \
    -buf_list               $clock_buffer \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# The builder moves each clock gate to the middle of its registers, at
# times onto a partition, so the tree is made legal before it is measured
detailed_placement

# What the port drives now is the root of the register tree
set register_roots [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
puts "cts: register tree roots $register_roots"

# ---------------------------------------------------------------------------
# Placed clock buffers
# ---------------------------------------------------------------------------
proc pin_center {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A buffer at x y (um) whose input joins the net and whose output drives a
# net of its own, which it returns
proc clock_buffer_at {master name x y input_net} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# ---------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ---------------------------------------------------------------------------
# Each SRAM gets a clock buffer beside its pin edge, driven from the net
# that feeds the nearest leaf buffer of the ungated tree, so that it sits
# at the depth of the flops around it.
proc ungated_leaf {inst} {
    set net [[$inst findITerm A] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    set flops 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops > 0 && [ungated_leaf $inst]} { lappend leaves $inst }
}
puts "cts: [llength $leaves] ungated leaf buffers"

set sram_nets {}
foreach iterm $sram_pins {
    set sram [$iterm getInst]
    if {![dict exists $sram_nets [$sram getName]]} {
        lassign [pin_center $iterm] x y
        set box [$sram getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set x [expr {$x > $middle ? $x + 2.0 : $x - 3.0}]

        set nearest ""
        set best 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x / double($dbu) - $x) + abs($leaf_y / double($dbu) - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best    $distance
            }
        }
        set name clkbuf_sram_[dict size $sram_nets]
        dict set sram_nets [$sram getName] [clock_buffer_at $clock_buffer $name $x $y [[$nearest findITerm A] getNet]]
        puts [format "cts: %s clocked by %s beside %s" [$sram getName] $name [$nearest getName]]
    }
    $iterm connect [dict get $sram_nets [$sram getName]]
}

# ---------------------------------------------------------------------------
# Latencies
# ---------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# Sinks of clk alone: the pclk registers of the APB bridge have a tree of
# their own
proc core_latencies {} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [clock_sinks] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times clk]} { lappend latencies [list [get_full_name $pin] [sink_latency $pin slow]] }
    }
    return $latencies
}

proc register_mean {} {
    dict get [latency_summary [core_latencies]] mean
}

proc pin_latency {iterm} {
    sta::worst_slack_cmd max
    sink_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow
}

# Arrival wanted at a partition's clock pin: the top's mean less the
# partition's own insertion
proc branch_target {iterm top_mean} {
    set partition [[[$iterm getInst] getMaster] getName]
    expr {$top_mean - [lindex [dict get $::insertion $partition] 0]}
}

# ---------------------------------------------------------------------------
# Skew balance
# ---------------------------------------------------------------------------
# The builder balances the clock gates as one coarse group of macro sinks,
# which left the gated registers spread over about 120 ps, and the ungated
# tree ends late at the APB bridge and early at the far stations. Each
# clock gate, and each leaf of the ungated tree, is therefore set so that
# its registers lie in a window of 60 ps about the middle of the ungated
# range. A gate is centred in it. An early group gets delay buffers on its
# clock pin, and a late one first moves to an earlier net of the ungated
# tree within 50 um.
set delay_cell     BUFx4_ASAP7_75t_L
set delay_step     25.0
set balance_reach  50.0
set balance_window 30.0
set gate_tolerance 12.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The first clock gate above a clock net, or "" when only buffers lie
# between the net and a port
proc gate_above {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc slow_arrival {pin_name} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    if {![dict exists $times clk]} { return "" }
    expr {[dict get $times clk slow] * 1e12}
}

# Registers by the pin that sets their clock: a gate's clock pin, or the
# input of the ungated leaf buffer that drives them
proc balance_groups {} {
    sta::worst_slack_cmd max
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set latency [slow_arrival [$inst getName]/CLK]
        if {$latency eq ""} continue
        set net  [[$inst findITerm CLK] getNet]
        set gate [gate_above $net]
        if {$gate ne ""} {
            dict lappend groups "[$gate getName]/CLK" $latency
        } else {
            dict lappend groups "[[driver_of $net] getName]/A" $latency
        }
    }
    return $groups
}

proc group_range {latencies} {
    list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]
}

set groups [balance_groups]
set ungated {}
dict for {pin latencies} $groups {
    if {![string match ICG* [[[$block findInst [file dirname $pin]] getMaster] getName]]} { lappend ungated {*}$latencies }
}
lassign [group_range $ungated] low high
set balance_middle [expr {($low + $high) / 2.0}]
puts [format "cts: ungated registers %.1f to %.1f ps, window %.1f +/- %.1f ps" $low $high $balance_middle $balance_window]

# Ungated tree nets that a late group may move to, with their arrival
set tree_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer || [string match clkbuf_sram* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[gate_above $net] ne "" || ![ungated_leaf $inst]} continue
    set arrival [slow_arrival [$inst getName]/Y]
    if {$arrival ne ""} { lappend tree_nets [list $net $arrival {*}[$inst getLocation]] }
}

# Registers on port paths must lie within 5% of the period of the mean
# arrival at every corner. The extracted tree spread them further than this
# stage's estimate: link registers read 48.3 ps early at SS against the
# 44.45 ps limit, and others 41.5 ps late at FF, where the estimate held
# them within the 30 ps window (run 24a). Groups that clock a top register
# on a port path therefore keep a window of half that width.
set port_window 15.0
proc port_groups {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_in)} [get_full_name $port]]} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_out} [get_full_name $port]]} { lappend outputs $port }
    }
    set insts [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                         [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && $inst ne ""} { dict set insts [$inst getName] $inst }
    }
    set groups [dict create]
    dict for {name inst} $insts {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net  [[$inst findITerm CLK] getNet]
        set gate [gate_above $net]
        if {$gate ne ""} {
            dict incr groups "[$gate getName]/CLK"
        } else {
            dict incr groups "[[driver_of $net] getName]/A"
        }
    }
    return $groups
}
set port_groups [port_groups]
set port_registers 0
dict for {pin count} $port_groups { incr port_registers $count }
puts [format "cts: %d top registers on port paths in %d groups, window +/- %.1f ps" \
    $port_registers [dict size $port_groups] $port_window]

# Shift of each group: a gate to the middle, a leaf only back into the window
set moved  0
set padded 0
dict for {pin latencies} $groups {
    set inst [$block findInst [file dirname $pin]]
    lassign [group_range $latencies] low high
    set window [expr {[dict exists $port_groups $pin] ? $port_window : $balance_window}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set shift [expr {$balance_middle - ($low + $high) / 2.0}]
        if {abs($shift) < $gate_tolerance} continue
    } elseif {$high > $balance_middle + $window} {
        set shift [expr {$balance_middle + $window - $high}]
    } elseif {$low < $balance_middle - $window} {
        set shift [expr {min($balance_middle - $window - $low, $balance_middle + $window - $high)}]
    } else {
        continue
    }

    set clock  [slow_arrival $pin]
    set wanted [expr {$clock + $shift}]
    lassign [$inst getLocation] x y
    if {$shift < 0} {
        set best ""
        foreach candidate $tree_nets {
            lassign $candidate net arrival net_x net_y
            set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
            if {$distance > $balance_reach || $arrival > $wanted || $net eq [[$inst findITerm [file tail $pin]] getNet]} continue
            if {$best eq "" || $arrival > [lindex $best 1]} { set best $candidate }
        }
        if {$best eq ""} {
            puts [format "cts: %s late by %.1f ps, no earlier net within reach" $pin [expr {-$shift}]]
            continue
        }
        set iterm [$inst findITerm [file tail $pin]]
        $iterm disconnect
        $iterm connect [lindex $best 0]
        set clock [lindex $best 1]
        incr moved
    }

    set steps [expr {int(round(($wanted - $clock) / $delay_step))}]
    # A port group early by less than half a step takes the step, when
    # its latest register then stays within the common window
    if {$window == $port_window && $shift > 0 && $steps == 0
        && $high + $delay_step <= $balance_middle + $balance_window} {
        set steps 1
    }
    for {set k 1} {$k <= $steps} {incr k} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27 * $k}]] \
            -buffer_name clock_balance_delay
        incr padded
    }
}
estimate_parasitics -placement

set all {}
dict for {pin latencies} [balance_groups] { lappend all {*}$latencies }
lassign [group_range $all] low high
puts [format "cts: %d groups moved, %d delay buffers, registers %.1f to %.1f ps" $moved $padded $low $high]

# ---------------------------------------------------------------------------
# Partition branches
# ---------------------------------------------------------------------------
# Clock pins on one partition edge at one place share a trunk. The west
# and east trunks run from the clock port along the south region to the
# channel beside the tile pair and up the channel, the crossbar's straight
# north to its south edge. A buffer stands every 75 um, and each pin gets
# a buffer of its own 2 um outside it, where its delay is trimmed.
set trunk_step 75.0
set pin_clear  2.0
lassign [pin_center $clock_port] port_x port_y
set tap_y [expr {$port_y + 4.0}]

set groups {}
foreach iterm $partition_pins {
    lassign [pin_center $iterm] x y
    set box   [[$iterm getInst] getBBox]
    set edges [list \
        west  [expr {abs($x - [$box xMin] / double($dbu))}] \
        east  [expr {abs($x - [$box xMax] / double($dbu))}] \
        south [expr {abs($y - [$box yMin] / double($dbu))}] \
        north [expr {abs($y - [$box yMax] / double($dbu))}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set along [expr {$edge in {west east} ? round($x) : round($y)}]
    dict lappend groups "$edge $along" $iterm
}

set pin_buffers {}
set branch 0
dict for {key iterms} $groups {
    lassign $key edge along
    set points [lmap iterm $iterms { pin_center $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set end_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set end_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    switch $edge {
        west  { set end_x [expr {$end_x - $pin_clear - 1.0}] }
        east  { set end_x [expr {$end_x + $pin_clear + 1.0}] }
        south { set end_y [expr {$end_y - $pin_clear - 1.0}] }
        north { set end_y [expr {$end_y + $pin_clear + 1.0}] }
    }

    # Trunk buffers evenly along the path, across first and then up
    set across [expr {$end_x - $port_x}]
    set up     [expr {$end_y - $tap_y}]
    set length [expr {abs($across) + abs($up)}]
    set count  [expr {max(1, int(ceil($length / $trunk_step)))}]
    set net $clock_net
    for {set k 0} {$k < $count} {incr k} {
        set distance [expr {$length * $k / $count}]
        if {$distance <= abs($across)} {
            set x [expr {$port_x + ($across < 0 ? -$distance : $distance)}]
            set y $tap_y
        } else {
            set x $end_x
            set y [expr {$tap_y + ($up < 0 ? -1 : 1) * ($distance - abs($across))}]
        }
        set net [clock_buffer_at $clock_buffer clock_trunk_${branch}_$k $x $y $net]
    }

    foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        switch $edge {
            west  { set x [expr {$x - $pin_clear}] }
            east  { set x [expr {$x + $pin_clear}] }
            south { set y [expr {$y - $pin_clear}] }
            north { set y [expr {$y + $pin_clear}] }
        }
        set name clock_[[$iterm getInst] getName]
        $iterm connect [clock_buffer_at $clock_buffer $name $x $y $net]
        dict set pin_buffers [[$iterm getInst] getName] [list $name $x $y $edge]
    }
    puts [format "cts: trunk %d, %d buffers over %.1f um to %s" $branch $count $length \
        [join [lmap iterm $iterms { [$iterm getInst] getName }] ", "]]
    incr branch
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Branch delay
# ---------------------------------------------------------------------------
# A branch that lands late even without trimming holds the whole register
# tree back by delay buffers at its root. Every branch is then trimmed up
# to its target at its pin buffer.
set trim_tolerance 12.0

set steps 0
while {$steps < 20} {
    set top_mean [register_mean]
    set late 0.0
    foreach iterm $partition_pins {
        set late [expr {max($late, [pin_latency $iterm] - [branch_target $iterm $top_mean])}]
    }
    if {$late <= $trim_tolerance} break
    incr steps
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $register_roots] \
        -location [list [expr {$port_x + 1.0 * $steps}] [expr {$port_y + 2.0}]] \
        -buffer_name clock_register_delay_$steps
    estimate_parasitics -placement
    puts [format "cts: register delay step %d, latest branch %.1f ps over its target" $steps $late]
}
set register_steps $steps

# Trim buffers step away from the partition's edge. Whole steps stop short
# of the target, and the last one takes whichever size lands nearest: a
# step adds 13 ps (BUFx6f) to 25 ps (BUFx4) at SS.
set outward      {west {-1 0} east {1 0} south {0 -1} north {0 1}}
set trim_masters {BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set least_step   13.0
proc trim_branches {top_mean} {
    global partition_pins pin_buffers outward delay_cell least_step delay_step trim_masters block
    foreach iterm $partition_pins {
        set instance [[$iterm getInst] getName]
        lassign [dict get $pin_buffers $instance] name x y edge
        lassign [dict get $outward $edge] step_x step_y
        set target [branch_target $iterm $top_mean]
        set steps 0
        while {$steps < 20} {
            set gap [expr {$target - [pin_latency $iterm]}]
            if {$gap < $least_step / 2} break
            incr steps
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] \
                -location [list [expr {$x + $step_x * $steps}] [expr {$y + $step_y * $steps}]] \
                -buffer_name ${name}_delay_$steps
            estimate_parasitics -placement
            if {$gap > $delay_step} continue

            set buffer [driver_of [[[$block findInst $name] findITerm A] getNet]]
            set best   ""
            foreach master $trim_masters {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                set error [expr {abs([pin_latency $iterm] - $target)}]
                if {$best eq "" || $error < [lindex $best 1]} { set best [list $master $error] }
            }
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            estimate_parasitics -placement
            break
        }
        puts [format "cts: %s pin at %.1f ps, target %.1f ps, %d delay steps" $instance \
            [pin_latency $iterm] $target $steps]
    }
}
trim_branches $top_mean

# ---------------------------------------------------------------------------
# Common delay
# ---------------------------------------------------------------------------
# The slice's latency target for the chip's tree is 480 ps. Delay that the
# port adds ahead of every branch is common to all sinks, so it costs no
# skew and no hold margin.
set latency_target 480.0
set mean [register_mean]
set step 20.0
set steps 0
while {$mean < $latency_target - $step / 2 && $steps < 20} {
    incr steps
    insert_buffer -buffer_cell $clock_buffer -net [$clock_net getName] \
        -location [list [expr {$port_x - 1.5 * $steps}] [expr {$port_y + 1.0}]] \
        -buffer_name clock_common_delay_$steps
    estimate_parasitics -placement
    set step [expr {[register_mean] - $mean}]
    set mean [expr {$mean + $step}]
}
puts [format "cts: %d common delay steps, register mean %.1f ps" $steps $mean]
set common_steps $steps

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
restitch_chains clk {20 21 22 23}
restitch_chains pclk {24}

# The estimate is taken again at once: buffer_ports on the relinked nets
# otherwise stops on EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Every switching port gets a buffer of its own. The ports that run only to
# a partition pin have theirs from the floorplan, fixed in the edge strip
# and marked don't-touch with their port nets, so buffer_ports passes them
# over. The top's store holds paths beyond one period, so setup gets two
# bounded passes on the worst path: on the built tree the last-gasp moves
# ran for over ten minutes on one store path without improving it.

# The port budgets count from a register chosen as the one nearest the mean
# arrival when the SDC is read. Read before the branches were trimmed and
# balanced, that register sat about 6 ps off the mean of the finished tree,
# and the ports' hold, repaired here to +6 ps at FF, read -0.1 ps in a
# report session of its own (run 11). The SDC is read again on the finished
# tree.
read_sdc $sdc_file
free_scan_enable
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# A net between the channels on either side of a partition crosses it on
# the M6 bands or M7, or runs round it, so its routed wire is far longer
# than its estimate. Such nets came out of the route up to 0.63 ns in slew
# with no buffer (run 11), so every net is cut at 60 um.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
repair_timing -setup -repair_tns 0 -max_passes 2 -max_iterations 20 -skip_last_gasp

# Hold binds at FF on the crossings between the partitions and the top's
# stations, whose clocks part at the port. The routed tree spread from
# 55.2 to 79.3 ps at SS and hold fell by up to 21.5 ps against this
# stage's estimate (run 11). A 20 ps margin to cover that found 7,376
# endpoints below it, stopped at 10,000 hold buffers, and left 17 cells
# that the legalizer could not place (DPL-0036, run 13c), so the margin
# stays at 6 ps and routed hold is left to the swap stage.
repair_timing -hold -hold_margin 6 -max_buffer_percent 25
detailed_placement

# ---------------------------------------------------------------------------
# Balance on global routes
# ---------------------------------------------------------------------------
# The placement estimate models every clock wire alike. In run 26 the top's
# registers spread over 69.3 ps at SS on this stage's estimate and over
# 117.6 ps extracted: the ungated tree's registers came early and the
# gated ones late, by up to 40 ps each. On that run's tree-stage database
# the registers' arrivals on a global route's parasitics followed the
# extracted ones (correlation 0.981, deviation 7.0 ps about an offset of
# 39.9 ps common to all, spread 118.1 ps), where the estimate's did not
# (0.828, 22.2 ps). The partitions' clock pins, at the end of the trunks,
# read within 4 ps of the estimate extracted. So the finished tree is
# routed globally once, and each register takes as its correction the
# difference between its arrival on the global routes and on the
# estimate, less the registers' mean difference. On corrected arrivals an
# early register root is delayed as a whole, and then each group whose
# registers lie below a window of balance_window either side of the
# middle of the latest window gets delay buffers on its clock pin. Delay
# is only added. The branches are trimmed again to the new mean, and the
# common delay is taken back to the latency target. This is done on the
# repaired tree: on the tree before the port buffers and the repair of
# long nets, a global route read the registers' offset at 93.5 ps against
# the finished tree's 36.4 ps, and the gated tree earlier than the ungated
# one where the finished tree and the extraction have it 48.5 ps later.
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set latency [slow_arrival [$inst getName]/CLK]
        if {$latency ne ""} { dict set arrivals [$inst getName] $latency }
    }
    return $arrivals
}

set estimated [register_arrivals]
route_layers
foreach layer {M4 M5 M6} {
    set_global_routing_layer_adjustment $layer 0.0
}
# The route stage routes globally with CUGR (flow/evf_top.route.tcl,
# section "Global route"), so the tree is balanced on the same router's
# wires.
global_route -use_cugr
estimate_parasitics -global_routing
set routed [register_arrivals]
estimate_parasitics -placement

set offsets {}
dict for {name latency} $estimated {
    if {[dict exists $routed $name]} { dict set offsets $name [expr {[dict get $routed $name] - $latency}] }
}
set sorted_offsets [lsort -real [dict values $offsets]]
set common_offset [lindex $sorted_offsets [expr {[llength $sorted_offsets] / 2}]]
dict for {name offset} $offsets {
    dict set offsets $name [expr {$offset - $common_offset}]
}
puts [format "cts: %d registers on global routes, common offset %.1f ps (median)" [dict size $offsets] $common_offset]

# A single global route is not a route of the clock that the route stage
# will repeat. On the mended RTL the tree stage's global route took nets
# of the register tree that run down the channel between tile 1 and the
# crossbar round the tiles (on run 30d's tree, 511 um and 808 um of wire
# for 125 um between their pins), and read registers up to 417 ps (run
# 31c) and 164 ps (run 31e) later than the median correction; the balance
# then padded every other group towards them (4,763 delay buffers in run
# 30d, 2,441 in run 31d). Run 26's extraction, where no such detour was
# taken, differed from the placement estimate by about 40 ps at most for
# a group, and a second global route of one database moved a group by
# 41 ps (run 28). The common offset is therefore the median, and each
# correction is held to correction_limit either side of it; what the
# routes really give is read again at the route stage.
set correction_limit 50.0
set held 0
set widest 0.0
dict for {name offset} $offsets {
    if {abs($offset) > abs($widest)} { set widest $offset }
    if {abs($offset) > $correction_limit} {
        dict set offsets $name [expr {$offset > 0 ? $correction_limit : -$correction_limit}]
        incr held
    }
}
puts [format "cts: %d corrections held to +/- %.0f ps, the widest %.1f ps" $held $correction_limit $widest]

# Corrected arrival of each register
proc corrected_arrivals {} {
    set corrected {}
    dict for {name latency} [register_arrivals] {
        if {[dict exists $::offsets $name]} { dict set corrected $name [expr {$latency + [dict get $::offsets $name]}] }
    }
    return $corrected
}

# Mean corrected arrival below each register root
proc root_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        foreach root $::register_roots {
            if {[$driver getName] eq [file dirname $root]} { return $root }
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set corrected [corrected_arrivals]
set values [dict values $corrected]
puts [format "cts: registers on corrected arrivals %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
set root_members {}
dict for {name latency} $corrected {
    dict lappend root_members [root_of [$block findInst $name]] $name
}

# Mean and latest corrected arrival of some registers
proc corrected_stats {corrected names} {
    set values [lmap name $names { dict get $corrected $name }]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set root_means {}
dict for {root names} $root_members {
    set mean [lindex [corrected_stats $corrected $names] 0]
    dict set root_means $root $mean
    puts [format "cts: root %s, %d registers, corrected mean %.1f ps" \
        [expr {$root eq "" ? "(none)" : $root}] [llength $names] $mean]
}

# An early root takes delay buffers one at a time, each measured, while it
# lies more than half a step below the latest root's mean and its own
# latest register stays within 5 ps of the latest of all
set latest_root [tcl::mathfunc::max {*}[dict values $root_means]]
set latest      [tcl::mathfunc::max {*}[dict values $corrected]]
set root_pads 0
dict for {root names} $root_members {
    if {$root eq ""} continue
    set inst [$block findInst [file dirname $root]]
    lassign [$inst getLocation] x y
    set step  $delay_step
    set steps 0
    while {$steps < 10} {
        lassign [corrected_stats $corrected $names] mean high
        if {$latest_root - $mean < $step / 2 || $high + $step > $latest + 5.0} break
        incr steps
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $root] \
            -location [list [expr {$x / double($dbu) - 1.0 * $steps}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_root_delay
        estimate_parasitics -placement
        set corrected [corrected_arrivals]
        set step [expr {[lindex [corrected_stats $corrected $names] 0] - $mean}]
        incr root_pads
    }
    if {$steps > 0} {
        puts [format "cts: root %s, %d delay steps, corrected mean %.1f ps" $root $steps \
            [lindex [corrected_stats $corrected $names] 0]]
    }
}

# Groups below the window under the latest register. A gate takes its
# delay on its clock pin; an ungated group takes it in front of its own
# registers, since a buffer of the ungated tree that drives registers may
# drive further buffers too.
set latest [tcl::mathfunc::max {*}[dict values $corrected]]
set floor  [expr {$latest - 2 * $balance_window}]
set group_pads 0
set groups {}
dict for {name latency} $corrected {
    set net  [[[$block findInst $name] findITerm CLK] getNet]
    set gate [gate_above $net]
    set pin  [expr {$gate ne "" ? "[$gate getName]/CLK" : "[[driver_of $net] getName]/A"}]
    dict lappend groups $pin [list $name $latency]
}
dict for {pin members} $groups {
    lassign [group_range [lmap member $members { lindex $member 1 }]] low high
    if {$low >= $floor} continue
    set steps [expr {int(round(($latest - $balance_window - ($low + $high) / 2.0) / $delay_step))}]
    while {$steps > 0 && $high + $steps * $delay_step > $latest + 5.0} { incr steps -1 }
    if {$steps == 0} continue
    set inst [$block findInst [file dirname $pin]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set loads [get_pins $pin]
    } else {
        set loads [get_pins [lmap member $members { expr {"[lindex $member 0]/CLK"} }]]
    }
    lassign [$inst getLocation] x y
    for {set k 1} {$k <= $steps} {incr k} {
        insert_buffer -buffer_cell $delay_cell -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27 * $k}]] \
            -buffer_name clock_wire_delay
        incr group_pads
    }
    puts [format "cts: group %s, %d registers at %.1f to %.1f ps, %d delay steps" $pin [llength $members] $low $high $steps]
}
estimate_parasitics -placement
set values [dict values [corrected_arrivals]]
set corrected_low  [tcl::mathfunc::min {*}$values]
set corrected_high [tcl::mathfunc::max {*}$values]
puts [format "cts: %d root and %d group delay buffers, registers on corrected arrivals %.1f to %.1f ps" \
    $root_pads $group_pads $corrected_low $corrected_high]

set top_mean [register_mean]
trim_branches $top_mean

# The common delay at the port is taken back, buffer by buffer from the
# port, while the mean stays above the latency target by more than half
# a step
proc remove_clock_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getInst] getName] eq [$inst getName]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set mean [register_mean]
set removed 0
while {$mean > $latency_target + $step / 2} {
    set first ""
    foreach iterm [$clock_net getITerms] {
        if {[string match clock_common_delay* [[$iterm getInst] getName]]} { set first [$iterm getInst] }
    }
    if {$first eq ""} break
    remove_clock_buffer $first
    estimate_parasitics -placement
    set step [expr {$mean - [register_mean]}]
    set mean [expr {$mean - $step}]
    incr removed
    incr common_steps -1
}
puts [format "cts: %d common delay steps taken back, register mean %.1f ps" $removed $mean]

# The clock pins that moved take their hold repair again, with the port
# budgets' reference register chosen again on the finished tree
detailed_placement
estimate_parasitics -placement
read_sdc $sdc_file
free_scan_enable
repair_timing -hold -hold_margin 6 -max_buffer_percent 25
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The flat window adds each partition's own insertion to its pin's arrival
estimate_parasitics -placement
set latencies [core_latencies]
set flops     [latency_summary [lmap item $latencies { expr {[string match */CLK [lindex $item 0]] ? $item : [continue]} }]]
set all       [latency_summary $latencies]
set low       [dict get $all min]
set high      [dict get $all max]

set channel [open $reports/4_cts_clock.txt w]
puts $channel [format "%-34s %8s %8s %8s %8s %8s" "sinks at SS (ps)" count mean min max skew]
puts $channel [format "%-34s %8d %8.1f %8.1f %8.1f %8.1f" "top flops" [dict get $flops sinks] \
    [dict get $flops mean] [dict get $flops min] [dict get $flops max] [dict get $flops skew]]
puts $channel [format "%-34s %8d %8.1f %8.1f %8.1f %8.1f" "top flops and SRAMs" [dict get $all sinks] \
    [dict get $all mean] $low $high [dict get $all skew]]
foreach item $latencies {
    lassign $item pin latency
    if {![string match */CLK $pin]} { puts $channel [format "%-34s %8d %8.1f" $pin 1 $latency] }
}
puts $channel ""
puts $channel [format "%-34s %8s %8s %8s %8s %8s" "partition clock pins (ps)" pin inside "flat mean" "flat min" "flat max"]
foreach iterm $partition_pins {
    set partition [[[$iterm getInst] getMaster] getName]
    lassign [dict get $insertion $partition] mean inside_low inside_high
    set arrival [pin_latency $iterm]
    set low  [expr {min($low, $arrival + $inside_low)}]
    set high [expr {max($high, $arrival + $inside_high)}]
    puts $channel [format "%-34s %8.1f %8.1f %8.1f %8.1f %8.1f" [[$iterm getInst] getName]/clk $arrival $mean \
        [expr {$arrival + $mean}] [expr {$arrival + $inside_low}] [expr {$arrival + $inside_high}]]
}
puts $channel ""
puts $channel [format "%-34s %8.1f %8.1f   skew %.1f ps" "flat window" $low $high [expr {$high - $low}]]
set values [dict values [corrected_arrivals]]
puts $channel [format "%-34s %8.1f %8.1f   skew %.1f ps" "top flops, global-route correction" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
puts $channel [format "%-34s %8d %8d" "register and common delay steps" $register_steps $common_steps]
close $channel
write_cell_mix $reports/4_cts_cells.txt

write_stage 4_cts
