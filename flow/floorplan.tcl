# ============================================================================
# floorplan.tcl
# Outline, scan flops, macros, pins, taps and reserved tracks
# ============================================================================

source flow/session.tcl
source flow/scan.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set die_width  [level_setting $level width]
set die_height [level_setting $level height]
set inset      [level_setting $level inset]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]] \
    -site      $site_name
source $kit_dir/openRoad/make_tracks.tcl

# Signal routing limit, kept in the database for the routing stages
set top_layer [level_setting $level top_layer]
set tech      [[ord::get_db] getTech]
[ord::get_db_block] setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
[ord::get_db_block] setMaxRoutingLayer [[$tech findLayer $top_layer] getRoutingLevel]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
swap_scan_flops

# ---------------------------------------------------------------------------
# Pin rows
# ---------------------------------------------------------------------------
# Pins of one group take consecutive slots along an edge, on the tracks of
# the edge's layer: M4 on the west and east edges, M5 on the south and north.
set pin_layer  {west M4 east M4 south M5 north M5}
set pin_pitch  {M4 0.048 M5 0.048}
set pin_offset {M4 0.012 M5 0.012}

# Bus bits in index order, scalar ports as they are
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        regexp {^([^\[]+)} $name -> base
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                lappend names $name
                break
            }
        }
    }
    lsort -command compare_ports $names
}

proc compare_ports {a b} {
    regexp {^([^\[]+)\[?(\d*)} $a -> base_a index_a
    regexp {^([^\[]+)\[?(\d*)} $b -> base_b index_b
    set order [string compare $base_a $base_b]
    if {$order != 0 || $index_a eq "" || $index_b eq ""} { return $order }
    expr {$index_a - $index_b}
}

# Places names along an edge from position start (um along the edge) in
# steps of step tracks; returns the position after the last pin.
proc place_pin_row {names edge start step} {
    set layer  [dict get $::pin_layer $edge]
    set pitch  [dict get $::pin_pitch $layer]
    set offset [dict get $::pin_offset $layer]
    set width  $::die_width
    set height $::die_height
    set track  [expr {int(ceil(($start - $offset) / $pitch))}]
    foreach name $names {
        set along [expr {$offset + $track * $pitch}]
        switch $edge {
            west  { set location [list 0.048 $along];                     set size {0.096 0.024} }
            east  { set location [list [expr {$width - 0.048}] $along];  set size {0.096 0.024} }
            south { set location [list $along 0.048];                     set size {0.024 0.096} }
            north { set location [list $along [expr {$height - 0.048}]]; set size {0.024 0.096} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr track $step
    }
    expr {$offset + $track * $pitch}
}

# ---------------------------------------------------------------------------
# Macros and pins of the level
# ---------------------------------------------------------------------------
source flow/$level.floorplan.tcl

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} { error "floorplan: pins without a side: $unplaced" }

# ---------------------------------------------------------------------------
# M6 reservation
# ---------------------------------------------------------------------------
# A partition leaves a third of its M6 tracks to the top's buses and clock
# trunk: a 2.88 um band blocked in every 8.64 um, symmetric about the
# middle so that mirrored copies offer the same bands. The M6 straps of the
# grid sit between the bands.
set band_pitch  8.64
set band_height 2.88
if {$level in $partitions} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set m6    [[[ord::get_db] getTech] findLayer M6]
    for {set base 0} {$base + $band_pitch <= $die_height + 0.001} {set base [expr {$base + $band_pitch}]} {
        set low  [expr {round(($base + ($band_pitch - $band_height) / 2) * $dbu)}]
        set high [expr {round(($base + ($band_pitch + $band_height) / 2) * $dbu)}]
        odb::dbObstruction_create $block $m6 0 $low [expr {round($die_width * $dbu)}] $high
    }
}

# ---------------------------------------------------------------------------
# Taps and halos
# ---------------------------------------------------------------------------
# The halo cuts the rows around each macro, which keeps cells off its edges
set macro_halo 1.08
tapcell \
    -distance        25 \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# The top's evaluator ports are buffered in the edge strips, beside the taps
if {$level eq "evf_top"} {
    buffer_partition_ports BUFx2_ASAP7_75t_R
}

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
repair_tie_fanout [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

report_design_area
write_stage 2_1_floorplan
