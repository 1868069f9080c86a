# ============================================================================
# physical_checks.tcl
# Final database against the cell mix and floorplan targets
# ============================================================================

# Run from the project's root: LEVEL=evf_tile openroad -exit physical_checks.tcl
# ODB names the database (default build/<level>/6_final.odb); DEF with the
# kit's LEFs stands in for it. One line per item; the exit status is 1 when
# any item fails or the input can't be read. The placement-time items of
# scripts/floorplan_check.tcl are left to it.
source flow/platform.tcl
source flow/levels.tcl
source flow/corners.tcl

set failures 0

proc verdict {item passed detail} {
    puts [format "%-6s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

proc finish {} {
    puts "physical_checks: $::failures failed"
    exit [expr {$::failures > 0}]
}

if {![info exists ::env(LEVEL)] || ![dict exists $level_settings $::env(LEVEL)]} {
    verdict input 0 "LEVEL must name one of: [dict keys $level_settings]"
    finish
}
set level $::env(LEVEL)
if {[info exists ::env(DEF)]} {
    set source $::env(DEF)
    set status [catch {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs [sram_lefs]] { read_lef $lef }
        read_def $source
    } message]
} else {
    set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/6_final.odb"}]
    set status [catch {read_db $source} message]
}
if {$status} {
    verdict input 0 "$source: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    verdict input 0 "$source holds no block named $level"
    finish
}
verdict input 1 $source

proc run_checks {} {
uplevel #0 {
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------------
# Over the level's own logic cells: taps, fill and macros left out
set mix [cell_mix]
set cells [dict get $mix cells]
if {$cells == 0} { error "no logic cells" }
set hold_share [expr {100.0 * [dict get $mix hold_area] / [dict get $mix area]}]
verdict hold_buffers [expr {$hold_share < 8.0}] \
    [format "%d buffers, %.2f%% of %.1f um2 of cell area, limit under 8%%" \
        [dict get $mix hold_cells] $hold_share [dict get $mix area]]
set slvt_share [expr {100.0 * [dict get $mix SL] / $cells}]
verdict slvt_share [expr {$slvt_share <= 28.0}] \
    [format "%d of %d cells SLVT, %.1f%%, limit 28%%" [dict get $mix SL] $cells $slvt_share]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Cells, taps and macros over the core, fill left out, against the level's
# target and tolerance
set target [level_setting $level utilization]
if {$target ne ""} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    set tolerance [level_setting $level tolerance]
    verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.1f%% of the core, target %s%% within %s points" $utilization $target $tolerance]
}

# ---------------------------------------------------------------------------
# Channels between partitions
# ---------------------------------------------------------------------------
# Each partition's nearest neighbour to the east and to the north, among
# those that face it over some length
if {$level eq "evf_top"} {
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $partitions} { lappend blocks $inst }
    }
    if {[llength $blocks] != 5} { error "[llength $blocks] partition copies, expected 5" }
    set gaps {}
    foreach a $blocks {
        set box [$a getBBox]
        foreach {axis} {x y} {
            set nearest ""
            foreach b $blocks {
                if {$a eq $b} continue
                set other [$b getBBox]
                if {$axis eq "x"} {
                    set overlap [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
                    set gap [expr {[$other xMin] - [$box xMax]}]
                    set ahead [expr {[$other xMin] >= [$box xMin] + 1}]
                } else {
                    set overlap [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
                    set gap [expr {[$other yMin] - [$box yMax]}]
                    set ahead [expr {[$other yMin] >= [$box yMin] + 1}]
                }
                if {$overlap <= 0 || !$ahead} continue
                if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list [$b getName] $gap] }
            }
            if {$nearest ne ""} {
                lassign $nearest name gap
                lappend gaps [list "[$a getName] $name" [um $gap]]
            }
        }
    }
    set widest 0.0
    set narrowest 1e9
    foreach item $gaps {
        set widest    [expr {max($widest, [lindex $item 1])}]
        set narrowest [expr {min($narrowest, [lindex $item 1])}]
    }
    verdict channels [expr {[llength $gaps] > 0 && $widest <= 12.0 && $narrowest >= 0.0}] \
        [format "%d channels, %.2f to %.2f um, limit 12: %s" [llength $gaps] $narrowest $widest \
            [join [lmap item $gaps { format "%s %.2f" {*}$item }] ", "]]
}

# ---------------------------------------------------------------------------
# M6 reservation
# ---------------------------------------------------------------------------
# A third of a partition's M6 stays blocked in bands of full width, and
# none of its own signal wiring on M6 enters them
if {$level in $partitions} {
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
        lappend bands [list [$box yMin] [$box yMax]]
    }
    set blocked [tcl::mathop::+ 0 {*}[lmap band $bands { expr {[lindex $band 1] - [lindex $band 0]} }]]
    set share [expr {100.0 * $blocked / [$die dy]}]
    verdict m6_reservation [expr {$share >= 33.0 && $share <= 34.0}] \
        [format "%d bands, %.1f%% of the height blocked on M6" [llength $bands] $share]

    set m6 [[[ord::get_db] getTech] findLayer M6]
    set intrusions 0
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
                foreach band $bands {
                    if {[$shape yMax] > [lindex $band 0] && [$shape yMin] < [lindex $band 1]} {
                        incr intrusions
                        break
                    }
                }
            }
        }
    }
    verdict m6_bands_clear [expr {$intrusions == 0}] "$intrusions M6 signal shapes inside the bands"
}
}
}

if {[catch run_checks message]} {
    verdict script 0 $message
}
finish
