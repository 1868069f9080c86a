# ============================================================================
# ir_spread.tcl
# Static drop with partition current spread along pins
# ============================================================================
# IR_PHASE=sinks reads IR_ODB and writes IR_OUT/<net>.sinks.odb, in which
# each partition's current is carried by sinks along its supply pins.
# IR_PHASE=solve reads that database and solves the net. The phases run in
# separate sessions, because the timer does not see a master made after the
# design was read.

proc fail {message} {
    puts "IR ERROR: $message"
    exit 1
}

foreach name {IR_PHASE IR_ODB IR_NET IR_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set net_name $env(IR_NET)
set out $env(IR_OUT)

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
if {$env(IR_PHASE) eq "sinks"} {
    foreach name {IR_POWER IR_PARTITIONS IR_STEP} {
        if {![info exists ::env($name)]} { fail "$name is not set" }
    }
    if {![file readable $env(IR_ODB)]} { fail "no database $env(IR_ODB)" }
    if {![file readable $env(IR_POWER)]} { fail "no power table $env(IR_POWER)" }
    read_db $env(IR_ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name" }

    # Instance power from the table, total_w in the last column
    set stream [open $env(IR_POWER)]
    set header [split [gets $stream] "\t"]
    if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
        fail "$env(IR_POWER) does not start with instance ... total_w"
    }
    set watts [dict create]
    while {[gets $stream line] >= 0} {
        set fields [split $line "\t"]
        set value [lindex $fields end]
        if {[llength $fields] != [llength $header] || ![string is double -strict $value]} {
            fail "unparsed line in $env(IR_POWER): $line"
        }
        dict set watts [lindex $fields 0] $value
    }
    close $stream

    # Every instance carries its power as a property
    set missing {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $watts $name]} {
            lappend missing $name
            continue
        }
        odb::dbDoubleProperty_create $inst ir_watts [dict get $watts $name]
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] instances have no power, first [lindex $missing 0]"
    }

    # Sink master, one pin square on the partitions' pin layer
    set library [odb::dbLib_create [ord::get_db] ir_sinks $tech]
    set master [odb::dbMaster_create $library IR_SINK]
    $master setWidth 288
    $master setHeight 288
    $master setType CORE
    set type [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    set terminal [odb::dbMTerm_create $master $net_name INOUT $type]
    odb::dbBox_create [odb::dbMPin_create $terminal] [$tech findLayer M6] 0 0 288 288
    $master setFrozen

    # Sinks along each partition pin, in the top's coordinates
    set step [expr {round($env(IR_STEP) * 1000)}]
    set partitions 0
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        if {[$cell getName] ni $env(IR_PARTITIONS)} { continue }
        set pins [$cell findMTerm $net_name]
        if {$pins eq "NULL"} { fail "[$cell getName] has no pin $net_name" }
        set box [$inst getBBox]
        set width [$cell getWidth]
        set height [$cell getHeight]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} { fail "[$inst getName] is placed $orient" }
        set points {}
        foreach pin [$pins getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} { continue }
                lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] x1 x2 y1 y2
                if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
                if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
                set x1 [expr {$x1 + [$box xMin]}]
                set x2 [expr {$x2 + [$box xMin]}]
                set y1 [expr {$y1 + [$box yMin]}]
                set y2 [expr {$y2 + [$box yMin]}]
                if {$x2 - $x1 >= $y2 - $y1} {
                    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
                        lappend points [list $x [expr {($y1 + $y2) / 2}]]
                    }
                } else {
                    for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
                        lappend points [list [expr {($x1 + $x2) / 2}] $y]
                    }
                }
            }
        }
        if {[llength $points] == 0} { fail "[$inst getName] has no M6 shape on $net_name" }
        # IR_CENTRE=1 puts the whole current on the pin point nearest the
        # partition's centre, as sign-off's IR check puts it on one node
        if {[info exists ::env(IR_CENTRE)] && $::env(IR_CENTRE)} {
            set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set nearest [lindex [lsort -real -index 0 [lmap point $points {
                list [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}] $point
            }]] 0 1]
            set points [list $nearest]
        }
        set property [odb::dbDoubleProperty_find $inst ir_watts]
        set share [expr {[$property getValue] / [llength $points]}]
        set count 0
        foreach point $points {
            set sink [odb::dbInst_create $block $master "ir_sink_[$inst getName]_[incr count]"]
            $sink setLocation [expr {[lindex $point 0] - 144}] [expr {[lindex $point 1] - 144}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            odb::dbDoubleProperty_create $sink ir_watts $share
        }
        puts [format "sinks %-8s %-10s %4d of %.3g mW" [$inst getName] [$cell getName] $count [expr {$share * 1e3}]]
        $property setValue 0.0
        incr partitions
    }
    if {$partitions == 0} { fail "no instance of $env(IR_PARTITIONS)" }
    write_db $out/$net_name.sinks.odb
    exit 0
}

# ---------------------------------------------------------------------------
# Solve
# ---------------------------------------------------------------------------
if {$env(IR_PHASE) ne "solve"} { fail "IR_PHASE is $env(IR_PHASE)" }
foreach name {IR_RC IR_VOLTS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
read_db $out/$net_name.sinks.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# Resistances in ohm per square and ohm per cut
foreach {layer ohms} $env(IR_RC) {
    set shape [$tech findLayer $layer]
    if {$shape eq "NULL"} { fail "no layer $layer" }
    $shape setResistance $ohms
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $env(IR_VOLTS) }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set total 0.0
foreach inst [$block getInsts] {
    set property [odb::dbDoubleProperty_find $inst ir_watts]
    if {$property eq "NULL"} { fail "[$inst getName] has no power" }
    psm::set_inst_power $inst [sta::cmd_scene] [$property getValue]
    set total [expr {$total + [$property getValue]}]
}
puts [format "power %.2f mW" [expr {$total * 1e3}]]

# The net is fed over its pins on their highest layer, which become plain
# wires so that the solver takes only those shapes as sources
set top_level -1
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
if {$top_level < 0} { fail "net $net_name has no pins" }
set wire [odb::dbSWire_create $net ROUTED]
set sources {}
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            if {[$layer getRoutingLevel] == $top_level} {
                lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources { odb::dbBox_create $pin {*}$source }
$pin setPlacementStatus FIRM
puts "sources [llength $sources] pin shapes on [[lindex $sources 0 0] getName]"
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
