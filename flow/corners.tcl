# ============================================================================
# corners.tcl
# Corner sessions, routing layers and stage reports
# ============================================================================

# ---------------------------------------------------------------------------
# Sessions with the slow and fast corners
# ---------------------------------------------------------------------------
# Setup binds at SS and hold at FF, so the stages from the clock tree on
# repair with both corners loaded. The caller reads the SDC once the wires
# are estimated, so that the port budgets find the mean arrival on them.
proc load_corners {odb} {
    read_db $odb
    define_corners slow fast
    source $::kit_dir/liberty_suppressions.tcl
    foreach corner {slow fast} {
        foreach lib [concat [cell_libs $corner] [sram_libs]] {
            read_liberty -corner $corner $lib
        }
    }
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
}

# The SDC holds scan_en by case analysis in each mode. Repair leaves it free
# instead, so that repair_design buffers its net, the shift paths get hold
# repair in the same session, and the clock gates, whose test enable would
# pass no edge at 1, stay timed. Its setup is left out: scan_en is static in
# operation and timed at the shift period in its own mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# A partition routes up to M6, whose reserved bands are blockages of the
# floorplan. The clock stays on M4 and above, as its wires were estimated.
# Each layer keeps part of its capacity back for the detailed router. On
# the crossbar, the densest wiring of the slice, M2 and M3 carry the pin
# access and most of the router's violations, so its global route is
# pushed up to M4 to M6: this took 38% of the demand off M2 for 5% more
# wire. The tile's M5 straps at half pitch left M5 overflow at the tops of
# its table channels with an even 0.25, which M3 and M5 at 0.15 and 0.10
# clear.
#
# Over a routed partition's abstract the top finds M1 to M5 closed, so its
# vertical wires cross the partitions on M7 and pass their sides in the
# 11.52 um channels on M3 and M5. With M7 as the global router's top layer,
# every gcell row that a partition's M6 obstruction touches got no M7
# capacity, so no vertical wire could cross a partition, and the register
# tree's nets ran round the crossbar (run 11). M8 in the global range, with
# all of its own capacity held back, restores M7 over the partitions. The
# detailed router takes its layers from the same setting, so it is set back
# to M7 once the guides exist. With 0.25 held back on every layer the
# top's global route also ended with 3,701 overflows after five passes,
# most of them beside the crossbar and the tiles' inner edges; M7 open and
# M3, M5 and M6 at 0.10 cleared them.
proc detailed_layers {} {
    set top_layer [level_setting $::level top_layer]
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

proc route_layers {} {
    set top_layer [level_setting $::level top_layer]
    set global_top_layer $top_layer
    if {$::level eq "evf_top"} { set global_top_layer M8 }
    set_routing_layers -signal M2-$global_top_layer -clock M4-$global_top_layer
    if {$global_top_layer ne $top_layer} {
        set_global_routing_layer_adjustment $global_top_layer 1.0
    }

    #   layer  evf_tile  evf_xbar  evf_top
    set adjustments {
        M2     0.25      0.60      0.25
        M3     0.15      0.50      0.10
        M4     0.25      0.30      0.20
        M5     0.10      0.10      0.10
        M6     0.25      0.20      0.10
        M7     0.25      0.25      0.00
    }
    set column [lsearch {evf_tile evf_xbar evf_top} $::level]
    set tech [[ord::get_db] getTech]
    foreach {layer tile crossbar top} $adjustments {
        if {[$tech findLayer $layer] eq "NULL"} continue
        set_global_routing_layer_adjustment $layer [lindex [list $tile $crossbar $top] $column]
    }
}

# ---------------------------------------------------------------------------
# Parasitics from the router
# ---------------------------------------------------------------------------
# One extraction serves both corners. Each corner reads the SPEF itself,
# since a single read leaves the fast corner on the slow wires.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------
# Flop and SRAM clock pins; clock gates are part of the tree, not sinks
proc clock_sinks {} {
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks $pin }
    }
    foreach name {clk rclk wclk} {
        foreach pin [get_pins -quiet -hierarchical */$name] {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} { lappend sinks $pin }
        }
    }
    return $sinks
}

# Latency of the rising clock edge at a pin in ps for one corner, midway
# between early and late, as the port budgets count it
proc sink_latency {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
    if {![dict exists $times $corner] && [dict size $times] == 1} { set corner [lindex [dict keys $times] 0] }
    expr {[dict get $times $corner] * 1e12}
}

# {pin latency} of every clk sink at one corner. The top's pclk flops have
# no clk arrival and are left out.
proc sink_latencies {{corner slow}} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [clock_sinks] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times clk]} continue
        lappend latencies [list [get_full_name $pin] [sink_latency $pin $corner]]
    }
    return $latencies
}

proc latency_summary {latencies} {
    set values [lmap item $latencies { lindex $item 1 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict create sinks [llength $values] mean $mean min $low max $high skew [expr {$high - $low}]
}

# ---------------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------------
# Hold buffers against the logic cell area (taps, fill and macros left out),
# and the share of each threshold flavour among the logic cells
proc cell_mix {} {
    set block [ord::get_db_block]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set mix [dict create cells 0 area 0.0 hold_cells 0 hold_area 0.0 L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || $name eq $::tap_cell || [regexp {^(FILLER|DECAP)} $name]} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
        dict incr mix cells
        dict set mix area [expr {[dict get $mix area] + $area}]
        if {[regexp {^hold\d+} [$inst getName]]} {
            dict incr mix hold_cells
            dict set mix hold_area [expr {[dict get $mix hold_area] + $area}]
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr mix $flavour }
    }
    return $mix
}

proc write_cell_mix {file} {
    set mix [cell_mix]
    set channel [open $file w]
    puts $channel [format "%-22s %10d" "logic cells" [dict get $mix cells]]
    puts $channel [format "%-22s %10.1f um2" "logic cell area" [dict get $mix area]]
    puts $channel [format "%-22s %10d" "hold buffers" [dict get $mix hold_cells]]
    puts $channel [format "%-22s %10.1f um2  %5.2f%% of cell area" "hold buffer area" \
        [dict get $mix hold_area] [expr {100.0 * [dict get $mix hold_area] / [dict get $mix area]}]]
    foreach flavour {L R SL} {
        puts $channel [format "%-22s %10d  %5.1f%% of cells" "${flavour}VT cells" [dict get $mix $flavour] \
            [expr {100.0 * [dict get $mix $flavour] / [dict get $mix cells]}]]
    }
    close $channel
}
