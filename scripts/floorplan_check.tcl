# ============================================================================
# floorplan_check.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

# Run from the project's root: LEVEL=evf_tile openroad -exit floorplan_check.tcl
# ODB names another database than the level's placed one. One line per
# item; the exit status is 1 when any item fails or the input can't be read.
source flow/levels.tcl

set failures 0

proc verdict {item passed detail} {
    puts [format "%-6s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

proc finish {} {
    puts "floorplan_check: $::failures failed"
    exit [expr {$::failures > 0}]
}

if {![info exists ::env(LEVEL)] || ![dict exists $level_settings $::env(LEVEL)]} {
    verdict input 0 "LEVEL must name one of: [dict keys $level_settings]"
    finish
}
set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/3_place.odb"}]
if {[catch {read_db $odb_file} message]} {
    verdict input 0 "$odb_file: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    verdict input 0 "$odb_file holds no block named $level"
    finish
}
verdict input 1 $odb_file

# Every item below runs inside one procedure, so that a script error
# counts as a failure rather than ending the run quietly
proc run_checks {} {
uplevel #0 {
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set width  [level_setting $level width]
set height [level_setting $level height]
verdict outline [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] \
    "die $die_width x $die_height um, set $width x $height um"

# ---------------------------------------------------------------------------
# Placement and utilization
# ---------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set unplaced   0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
verdict placed [expr {$unplaced == 0}] "[llength [$block getInsts]] instances, $unplaced not placed"

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [level_setting $level utilization]
if {$target ne ""} {
    set tolerance [level_setting $level tolerance]
    verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.1f%% of the core, target %s%% within %s points" $utilization $target $tolerance]
}

# ---------------------------------------------------------------------------
# Macro halos
# ---------------------------------------------------------------------------
# No standard cell within the halo around a macro
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr intruders
        }
    }
}
if {[llength $macros] > 0} {
    verdict halos [expr {$intruders == 0}] "[llength $macros] macros, $intruders cells within 1.0 um of one"
}

# ---------------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------------
proc macros_by_x {macros} {
    lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros
}

switch $level {
    evf_tile {
        # One upright row along the north edge, pin edges facing in pairs
        set row [macros_by_x $macros]
        set orientations [lmap macro $row { $macro getOrient }]
        set tops [lsort -unique [lmap macro $row { [$macro getBBox] yMax }]]
        verdict macro_count [expr {[llength $row] == 8}] "[llength $row] macros"
        verdict macro_row [expr {[llength $tops] == 1 && [um [lindex $tops 0]] > $die_height - 2.0}] \
            "tops at [lmap top $tops { um $top }] um"
        verdict macro_orientation [expr {$orientations eq {MY R0 MY R0 MY R0 MY R0}}] \
            "west to east: $orientations"
    }
    evf_xbar {
        verdict macro_count [expr {[llength $macros] == 0}] "[llength $macros] macros"
    }
    evf_top {
        set expected {u_tile0 R0 u_tile1 MX u_tile2 MY u_tile3 R180 u_xbar R0}
        foreach {name orientation} $expected {
            set inst [$block findInst $name]
            set found [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]
            verdict "orientation $name" [expr {$found eq $orientation}] "$found, set $orientation"
        }
        set srams [macros_by_x [lmap macro $macros {
            expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? $macro : [continue]}
        }]]
        set orientations [lmap macro $srams { $macro getOrient }]
        verdict "orientation store SRAMs" [expr {$orientations eq {MY R0}}] "west to east: $orientations"
    }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
# Side of each port by name: glob patterns in order, the first match binds
set pin_sides {
    evf_tile {
        ev*              west
        *                east
    }
    evf_xbar {
        {in_*\[[0-9]\]}  bus
        {out_*\[[0-9]\]} bus
        {in_data*}       bus
        {out_data*}      bus
        busy             north
        *                south
    }
    evf_top {
        ev[0-3]_*        west
        ev[4-7]_*        east
        xs_*             north
        time_*           north
        *                south
    }
}

# A crossbar bit belongs to port index (or bit / 64): 0-3 west, 4-7 east, 8-9 north
proc crossbar_side {name} {
    regexp {\[(\d+)\]} $name -> index
    if {[string match *_data* $name]} { set index [expr {$index / 64}] }
    expr {$index < 4 ? "west" : $index < 8 ? "east" : "north"}
}

proc pin_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} { return none }
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced {}
set top_layer [level_setting $level top_layer]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} [dict get $pin_sides $level] {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq "bus"} { set expected [crossbar_side $name] }
    set found [pin_side $bterm]
    if {$found ne $expected} { lappend misplaced "$name ($found, set $expected)" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} { lappend high_pins $name }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength [$block getBTerms]] ports, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every west and east port of the top drives, or is driven by, one buffer of
# its own in the edge strip beside it
if {$level eq "evf_top"} {
    set strip [expr {round(6.0 * $dbu)}]
    set edge_ports 0
    set unbuffered {}
    foreach bterm [$block getBTerms] {
        set side [pin_side $bterm]
        if {$side ni {west east}} continue
        incr edge_ports
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set iterms [[$bterm getNet] getITerms]
        set buffer [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
        set near 0
        if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
            set cell [$buffer getBBox]
            set near [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) <= $strip
                            && abs(([$cell yMin] + [$cell yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2) <= $strip}]
        }
        if {!$near} { lappend unbuffered [$bterm getName] }
    }
    verdict port_buffers [expr {$edge_ports > 0 && [llength $unbuffered] == 0}] \
        "$edge_ports west and east ports, [llength $unbuffered] without a buffer within 6 um [lrange $unbuffered 0 4]"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set max_layer [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
set max_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
verdict routing_layer [expr {$max_name eq $top_layer}] "signal routing up to $max_name, set $top_layer"
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer"

# Supply wires stay on M6 in a partition; the top's mesh reaches M9
set supply_top [expr {$level eq "evf_top" ? "M9" : "M6"}]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            if {[lsearch $layer_order [$layer getName]] > [lsearch $layer_order $supply_top]} { incr high_wires }
        }
    }
}
verdict supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $supply_top"

# ---------------------------------------------------------------------------
# M6 reservation
# ---------------------------------------------------------------------------
# A third of a partition's M6 is blocked for the top, in bands of full width
if {$level in $partitions} {
    set blocked 0.0
    set bands 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
        set blocked [expr {$blocked + [um [$box getDY]]}]
        incr bands
    }
    set share [expr {100.0 * $blocked / $die_height}]
    verdict m6_reservation [expr {$share >= 33.0 && $share <= 34.0}] \
        [format "%d bands, %.1f%% of the height blocked on M6" $bands $share]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port. Every scan flop must be on exactly one chain, within one
# clock domain, and no chain may end on a synchronizer's first stage.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [$net getName] }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
    return none
}

# Loads of a net, seen through the buffers and inverters that repair adds
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend loads $bterm }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc follow_chain {chain} {
    set block [ord::get_db_block]
    set input  [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} { return [list error "no scan port $chain"] }
    set net [$input getNet]
    set flops {}
    while {1} {
        if {$net eq "NULL"} { return [list error "chain $chain is cut after [llength $flops] flops"] }
        set loads [loads_through_buffers $net]
        if {[lsearch $loads $output] >= 0} break
        set next {}
        foreach load $loads {
            if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} { lappend next [$load getInst] }
        }
        if {[llength $next] != 1} {
            return [list error "chain $chain has [llength $next] scan inputs after [llength $flops] flops"]
        }
        if {[lsearch $flops $next] >= 0} { return [list error "chain $chain loops"] }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    list ok $flops
}

set chain_count [level_setting $level chains]
set chains [expr {$level eq "evf_top" ? {20 21 22 23 24} : {0 1 2 3}}]
set on_chains {}
set stitched 0
foreach chain $chains {
    lassign [follow_chain $chain] status flops
    if {$status ne "ok"} {
        verdict "scan_chain $chain" 0 $flops
        continue
    }
    incr stitched
    set domains [lsort -unique [lmap flop $flops { clock_source $flop }]]
    set last [lindex $flops end]
    set ends_on_sync [expr {[llength $flops] > 0 && [string match *stage1* [$last getName]]}]
    verdict "scan_chain $chain" [expr {[llength $flops] > 0 && [llength $domains] == 1 && !$ends_on_sync}] \
        "[llength $flops] flops on $domains[expr {$ends_on_sync ? ", ends on a synchronizer's first stage" : ""}]"
    lappend on_chains {*}$flops
}
verdict scan_chain_count [expr {$stitched == $chain_count}] "$stitched chains stitched, set $chain_count"

set scan_flops [lmap cell $cells { expr {[string match SDFH* [[$cell getMaster] getName]] ? $cell : [continue]} }]
set plain_flops [lmap cell $cells { expr {[regexp {^DFF} [[$cell getMaster] getName]] ? $cell : [continue]} }]
set off_chain [expr {[llength $scan_flops] - [llength [lsort -unique $on_chains]]}]
verdict scan_coverage [expr {$off_chain == 0 && [llength $plain_flops] == 0}] \
    "[llength $scan_flops] scan flops, $off_chain off every chain, [llength $plain_flops] flops without scan"

if {$level eq "evf_top"} {
    # Chains 0 to 19 run through the partitions
    set open_ports 0
    for {set chain 0} {$chain < 20} {incr chain} {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set net [[$block findBTerm $port] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} { incr open_ports }
        }
    }
    verdict partition_chains [expr {$open_ports == 0}] "$open_ports partition scan ports unconnected"
}

}
}

if {[catch run_checks message]} {
    verdict script 0 $message
}
finish
