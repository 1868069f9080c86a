# Cell area over area in 5 um bins along the top's two channels beside the
# crossbar (macros left out), printed for one database.
# Usage: ODB=build/evf_top/4_cts.odb openroad -exit -no_init scripts/channel_density.tcl
# The channel x ranges are the top's rows between tile 1 / tile 3 and the
# crossbar (west 140.5 to 149.8 um, east 238.4 to 247.8 um).
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "channel_density: ODB is not set or does not exist"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bb [$inst getBBox]
    lappend boxes [list [expr {[$bb xMin]/double($dbu)}] [expr {[$bb yMin]/double($dbu)}] \
                        [expr {[$bb xMax]/double($dbu)}] [expr {[$bb yMax]/double($dbu)}]]
}
proc density {boxes x0 x1 y0 y1} {
    set area 0.0
    foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        set ox [expr {max(min($bx1,$x1) - max($bx0,$x0), 0)}]
        set oy [expr {max(min($by1,$y1) - max($by0,$y0), 0)}]
        set area [expr {$area + $ox*$oy}]
    }
    return [format %.2f [expr {$area / (($x1-$x0)*($y1-$y0))}]]
}
foreach {x0 x1} {140.5 149.8 238.4 247.8} {
    set line "channel x $x0-$x1:"
    for {set y 0} {$y < 190} {incr y 5} {
        append line " $y:[density $boxes $x0 $x1 $y [expr {$y + 5}]]"
    }
    puts $line
}
