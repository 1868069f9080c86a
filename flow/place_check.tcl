# ============================================================================
# place_check.tcl
# Constraint, macro and supply checks of a placed level
# ============================================================================

# Run by the place rule once per mode (CHECK_MODE). Each failed item is one
# line, and the session exits with status 1 when any item failed.
source flow/session.tcl

set mode     $::env(CHECK_MODE)
set failures 0

proc verdict {item passed detail} {
    puts [format "%-6s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} { incr ::failures }
}

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# The timer only warns about a name that matches nothing, so every timer
# warning counts as a failure: those of this session's reading of the SDC,
# and in the main mode those of the stages that read it before.
set ::env(SIGNOFF_MODE) $mode
read_db $build_dir/3_place.odb
read_timing_views slow

utl::redirectStringBegin
set read_failed [catch {read_sdc $sdc_file} message]
set sdc_output [utl::redirectStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_output]
if {$read_failed} { lappend sdc_warnings "read_sdc: $message" }

if {$mode eq "func"} {
    foreach stage {2_1_floorplan 3_place} {
        set log [open $build_dir/logs/$stage.log]
        foreach line [split [read $log] "\n"] {
            if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} { lappend sdc_warnings "$stage: $line" }
        }
        close $log
    }
}
foreach warning $sdc_warnings { puts "  $warning" }
verdict "sdc $mode" [expr {[llength $sdc_warnings] == 0}] "[llength $sdc_warnings] timer warnings"

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------
# OpenSTA passes no clock edge through an ICG whose test enable is held at
# 1, which leaves every gated register untimed in shift mode. The check
# holds the scan enable at the flops' SE pins instead, so that only real
# gaps remain.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# check_setup in full: unconstrained endpoints, missing clocks and port
# delays, multiple clocks, loops and generated clocks
source $kit_dir/setRC.tcl
estimate_parasitics -placement
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
    puts "  [lindex $problem 0] [lrange $problem 1 5]"
}
verdict "constrained $mode" [expr {[llength $problems] == 0}] "[llength $problems] problems from check_setup"

if {$mode ne "func"} {
    puts "place_check: $failures failed"
    exit [expr {$failures > 0}]
}

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------
set legal [expr {![catch {check_placement -verbose} message]}]
verdict placement $legal [expr {$legal ? "check_placement clean" : $message}]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Every macro lies inside the core, on the manufacturing grid, fixed, and
# clear of every other macro. A hardened partition's edge pins must also
# land on the tracks of this level.
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set grid   [$tech getManufacturingGrid]
set core   [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

set faults {}
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
    if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Pins of a partition on the top's M4 and M5 tracks (origin, count, step)
set tracks {}
foreach {layer axis} {M4 Y M5 X} {
    set track_grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$track_grid getGridPattern$axis 0] origin count step
    dict set tracks $layer [list $origin $step]
}
foreach macro $macros {
    if {[[$macro getMaster] getName] ni $partitions} continue
    set off_track 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set layer ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] { set layer [[$shape getTechLayer] getName] }
        }
        if {![dict exists $tracks $layer]} continue
        lassign [dict get $tracks $layer] origin pitch
        set centre [expr {$layer eq "M4" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {($centre - $origin) % $pitch} { incr off_track }
    }
    if {$off_track > 0} { lappend faults "[$macro getName]: $off_track pins off the tracks" }
}
verdict macros [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Every supply pin is on the net of its kind, and each net's grid is
# connected from its pins to every cell.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { incr unconnected }
    }
}
verdict supply_pins [expr {$unconnected == 0}] "$unconnected supply pins off their net"

foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
    verdict "grid $net" $connected [expr {$connected ? "check_power_grid clean" : $result}]
}

puts "place_check: $failures failed"
exit [expr {$failures > 0}]
