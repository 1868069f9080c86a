# ============================================================================
# fix.tcl
# Hold and slew fixes on the routed database, wires kept
# ============================================================================

source flow/session.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set reports $build_dir/reports
set input   5_2_swap
set output  5_3_fix

# ---------------------------------------------------------------------------
# Routed database and its parasitics
# ---------------------------------------------------------------------------
# The swap stage keeps every wire, so the route's extraction still holds.
# New nets take the placement estimate.
load_corners $build_dir/$input.odb
if {$level eq "evf_top"} {
    foreach partition $partitions {
        foreach corner {slow fast} {
            read_liberty -corner $corner $partition_root/$partition/views/${partition}_$corner.lib
        }
    }
}
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_1_eco.spef
}

# Each mode is read as sign-off reads it. With scan_en left free in shift
# mode, the evaluator ports' hold read -18.4 ps at FF where sign-off's own
# shift mode reads none (run 24a): the port budgets' mean arrival is taken
# while scan_en is still held, so the gated registers are out of it.
#
# A partition's timing model carries no OCV, since write_timing_model
# leaves the derates out, and the top's port budgets take their reference
# among the top's own registers, so flat timing read the evaluator ports'
# hold into the tiles' FIFOs 15.4 ps worse than the top did (ev0_in_data[60]:
# +7.1 against -8.3 ps at FF, run 24a; 10.7 ps of OCV, 3.9 ps of reference).
# Paths into a partition are therefore held to that much more here.
set partition_hold_margin 16.0
set sdc_hold_uncertainty  8.0
proc read_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::sdc_file
    if {$::level ne "evf_top"} return
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL"} continue
        set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::partition_hold_margin}] [get_pins [$inst getName]/clk]
    }
}

proc slack_line {} {
    format "setup WNS %.1f TNS %.1f  hold WNS %.1f TNS %.1f ps  slew violations %d" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::max_slew_violation_count]
}

proc flavour_free {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {}
}

proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [flavour_free [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

set instances_before [instance_state]
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# What is left to fix
# ---------------------------------------------------------------------------
# The swap stage closes what threshold swaps can. Hold below this margin on
# paths with no cell to slow, such as a direct scan link, and slew over the
# limit on long nets take new cells here. The margin covers the 3.9 ps by
# which the top's port reference differs from the flat one.
set hold_margin 5.0
# A session that reads the shift SDC after the functional one times shift
# setup wrongly, so shift mode is read once, first, and reported only here
set report [open $reports/${output}.txt w]
foreach mode {shift func} {
    read_mode $mode
    puts $report "before, $mode mode: [slack_line]"
}

# Registers on port paths must lie within 5% of the period (44.45 ps) of
# the mean arrival at every corner. The top's tree spread them from its
# estimate to the extracted wires, and sign-off's port skew read the link's
# input registers 48.3 ps early at SS (run 24a). An early one gets delay
# buffers on its clock pin until it lies within 40 ps of the mean.
set port_skew_limit 40.0
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_in)} [get_full_name $port]]} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_out} [get_full_name $port]]} { lappend outputs $port }
    }
    set registers [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                         [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
        if {[string match SDFH* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] $cell }
    }
    return [dict values $registers]
}

proc clk_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} { return "" }
    sink_latency $pin slow
}

set early {}
if {$level eq "evf_top"} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
    set late {}
    foreach register [port_registers] {
        set pin [get_pins -of_objects $register -filter "name == CLK"]
        set arrival [clk_arrival $pin]
        if {$arrival eq ""} continue
        if {$arrival > $mean + $port_skew_limit} { lappend late [format "%s %.1f" [get_full_name $pin] $arrival] }
        if {$arrival < $mean - $port_skew_limit} { lappend early $pin }
    }
    puts $report [format "port registers: mean arrival %.1f ps at SS, %d early, %d late%s" \
        $mean [llength $early] [llength $late] [expr {[llength $late] ? " ([join $late {, }])" : ""}]]
    set fast_mean [mean_clock_arrival clk fast]
    set fast_spread 0.0
    foreach register [port_registers] {
        set pin [get_pins -of_objects $register -filter "name == CLK"]
        if {[clk_arrival $pin] eq ""} continue
        set fast_spread [expr {max($fast_spread, abs([sink_latency $pin fast] - $fast_mean))}]
    }
    puts $report [format "port registers at FF: mean arrival %.1f ps, widest %.1f ps from it" $fast_mean $fast_spread]
}

set hold_misses [expr {[sta::worst_slack_cmd min] < $hold_margin * 1e-12}]
set slew_misses [sta::max_slew_violation_count]
puts $report "hold below $hold_margin ps: [expr {$hold_misses ? "yes" : "no"}], slew violations: $slew_misses"

# With nothing to fix the routed database passes on as it is
if {$hold_misses == 0 && $slew_misses == 0 && [llength $early] == 0} {
    write_stage $output
    file copy -force $build_dir/5_1_eco.spef $build_dir/$output.spef
    close $report
    exit
}
if {[info exists ::env(FIX_DRY_RUN)] && $::env(FIX_DRY_RUN)} { set dry_run 1 } else { set dry_run 0 }

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
route_layers
global_route -start_incremental
# A net that a partition's output pin drives is not buffered by
# repair_design, and one of the crossbar's outputs drove 36.7 fF of wire
# to a lane station with 0.362 ns of slew at SS (run 24a). Such a net gets
# a buffer beside its driver. So does a net into a partition's input pin:
# in run 26 an INVx1 of lane 3's ingress station drove 57 um of wire to
# u_tile1/xi1_data[6] with 0.390 ns of slew at SS, and repair_design left
# one of two such nets over the limit.
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -verbose
    set text [sta::redirect_string_end]
    regexp -all -inline -line {^Pin (\S+)} $text
}

set slew_buffer BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set buffered [dict create]
set pins [slew_pins]
puts $report "slew violations at: [join [lmap {line name} $pins { set name }] {, }]"
foreach {line name} $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [dict exists $buffered [get_full_name $net]]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || $loads eq ""} continue
    set driver [sta::sta_to_db_pin $driver]
    set partition_pins [expr {[[[$driver getInst] getMaster] isBlock]}]
    foreach load $loads {
        set load [sta::sta_to_db_pin $load]
        if {$load ne "NULL" && [[[$load getInst] getMaster] isBlock]} { incr partition_pins }
    }
    if {$partition_pins == 0} continue
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell $slew_buffer -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_buffer
    dict set buffered [get_full_name $net] 1
}
read_mode func
puts $report "after [dict size $buffered] buffers on nets to or from partitions: [slack_line]"
if {[sta::max_slew_violation_count] > 0} {
    repair_design -slew_margin 5 -cap_margin 5
    puts $report "after slew repair: [slack_line]"
}

# Early port registers
set delay_cell BUFx2_ASAP7_75t_L
set delayed 0
foreach pin $early {
    set before [clk_arrival $pin]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set arrival $before
    for {set step 0} {$step < 3 && $arrival < $mean - $port_skew_limit} {incr step} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27 * ($step + 1)}]] \
            -buffer_name port_clock_delay
        incr delayed
        sta::worst_slack_cmd max
        set arrival [clk_arrival $pin]
    }
    puts $report [format "  %s %.1f to %.1f ps" [get_full_name $pin] $before $arrival]
}
if {$delayed > 0} {
    puts $report "after $delayed delay buffers on early port registers: [slack_line]"
}

# Hold is repaired in functional mode, which also times the scan inputs
if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
    puts $report "after hold repair: [slack_line]"
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized ones move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} continue
    if {[lindex [dict get $instances_before $name] 0] ne [flavour_free [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
set changed_instances 0
set changed_list {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [flavour_free [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $state} continue
    incr changed_instances
    lappend changed_list $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts $report "$changed_instances new, resized or moved instances, [dict size $touched] nets touched"
puts "fix: $changed_instances new, resized or moved instances, [dict size $touched] nets touched"
if {$dry_run} {
    puts $report "dry run, before reroute: [slack_line]"
    close $report
    exit
}

# ---------------------------------------------------------------------------
# Reroute of the touched nets
# ---------------------------------------------------------------------------
# Every signal net loses its wire and is routed again from the
# incremental global route's guides, as the partitions' ECO stage does.
# With the untouched wires kept, the router stopped on DRT-1231 (a pin
# with no access point) at pins that the fix had not touched: on run
# 24a's database at the scan enables of u_tau/advance and
# u_store/tail_body[137], with no new or moved cell within 2 um of either,
# and on run 26's at tile_tl_data[245]/SE and, with that net's wire taken
# off too, at g_lane[5].u_ingress/skid_data[51]/D in the third pass. With
# those nets' wires taken off as well, run 26's reroute ran all 33 passes
# and stayed at 512 markers from the eighth on, 489 of them M1 and M2
# spacing, as the tile's ECO reroute with kept wires stayed at 787 in run
# 12d. The route stage's full route never met either.
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc route_touched {output report} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { destroy_wire $net }
    }
    detailed_route -output_drc $::build_dir/reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
}

set violations 0
if {[dict size $touched] > 0} {
    dict for {name net} $touched { destroy_wire $net }
    global_route -end_incremental -verbose -congestion_report_file $reports/${output}_congestion.rpt
    detailed_layers
    route_touched $output $report
    if {[file exists $reports/${output}_drc.rpt]} {
        set drc [open $reports/${output}_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $drc]]
        close $drc
    }
} else {
    global_route -end_incremental
}
set antenna_nets [check_antennas -report_file $reports/${output}_antenna.txt]
puts $report "router violations $violations, nets breaking antenna rules $antenna_nets"
if {$violations > 0} { error "fix: $violations router violations, see $reports/${output}_drc.rpt" }
if {$antenna_nets > 0} { error "fix: $antenna_nets nets break antenna rules" }

# ---------------------------------------------------------------------------
# Database and parasitics
# ---------------------------------------------------------------------------
write_stage $output
if {[dict size $touched] > 0} {
    extract_corners $build_dir/$output.spef
} else {
    file copy -force $build_dir/5_1_eco.spef $build_dir/$output.spef
}
read_mode func
puts $report "after reroute: [slack_line]"
close $report
