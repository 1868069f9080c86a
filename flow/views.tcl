# ============================================================================
# views.tcl
# Abstract, timing models and constraints of a level
# ============================================================================

source flow/session.tcl

# One session per view: a timing model of one mode and corner
# (VIEW_MODE, VIEW_CORNER), or with VIEW_SDC=1 the resolved constraints of
# one mode. With several corners loaded, every model gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set write_sdc_only [expr {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC)}]
set ::env(SIGNOFF_MODE) $mode
set views_dir $build_dir/views

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
# The routed level is timed on its extracted wires with the built tree, so
# the model's arcs carry its clock insertion. Before routing the placed
# database stands in, with an ideal clock. Any other stage is timed with
# its tree, on its SPEF where it has one and on estimated wires otherwise.
set source 3_place
if {[info exists ::env(VIEW_SOURCE)]} { set source $::env(VIEW_SOURCE) }
read_db $build_dir/$source.odb
if {$level eq "evf_top" && $mode ne "func"} {
    # The top's shift views time the partitions by their shift models
    source $kit_dir/liberty_suppressions.tcl
    foreach lib [concat [cell_libs $corner] [sram_libs]] {
        read_liberty $lib
    }
    foreach partition $partitions {
        read_liberty $partition_root/$partition/views/${partition}_${mode}_$corner.lib
    }
} else {
    read_timing_views $corner
}
source $kit_dir/setRC.tcl
set ::clock_tree_built [expr {$source ne "3_place"}]
if {[file exists $build_dir/$source.spef]} {
    read_spef $build_dir/$source.spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Constraints of the mode, as read
# ---------------------------------------------------------------------------
if {$write_sdc_only} {
    read_sdc $sdc_file
    write_sdc -no_timestamp -digits 4 $views_dir/${level}_$mode.sdc
    exit
}

# ---------------------------------------------------------------------------
# Constraints of the model
# ---------------------------------------------------------------------------
# A model is written without port drivers: a driving cell on the clock port
# would add its delay to every arc.
set ::env(SDC_TIMING_MODEL) 1
read_sdc $sdc_file
set_clock_latency -source 0 [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which would leave every gated register out of the shift
# model. The scan enable is held at the flops' SE pins instead.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# The shift model keeps the cell name, so that it can stand in for the
# functional one in a session of that mode
set model ${level}_$corner
if {$mode ne "func"} { set model ${level}_${mode}_$corner }
write_timing_model -library_name $model -cell_name $level $views_dir/$model.lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The abstract writer can keep the end of a pin's own wire inside the pin
# as an obstruction, which left the top's router no access point on the
# crossbar's out_data[303] (DRT-0073, run 19). Metal inside a pin's shape
# can only be the pin's own net, so such obstructions are dropped.
proc drop_obstructions_in_pins {lef} {
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel

    set pins {}
    set layer ""
    set in_obstructions 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
        if {!$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            dict lappend pins $layer [list $x1 $y1 $x2 $y2]
        }
    }

    set kept {}
    set dropped 0
    set layer ""
    set in_obstructions 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$in_obstructions && [dict exists $pins $layer]
            && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            set inside 0
            foreach pin [dict get $pins $layer] {
                lassign $pin px1 py1 px2 py2
                if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set inside 1; break }
            }
            if {$inside} { incr dropped; continue }
        }
        lappend kept $line
    }

    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "views: $dropped obstructions inside pins dropped from $lef"
}

# The abstract writer draws obstructions from signal wires only, so a
# partition's supply straps on M5 were left open in its abstract: the top's
# router laid a clock wire on one over tile 1 (Short/M5 in sign-off's
# routing check, run 24a). M1 to M4 are obstructed over the box that holds
# the core and every supply shape on them. On M5 each supply shape is added
# as it is: with M5 closed whole the top lost the tracks between the
# tile's straps beside its edges, and its route beside tile 1's table-load
# bank ran 40 markers after 17 passes where run 24a's ran 1 (run 25). The
# pins, 0.096 um deep at the edges, lie outside the boxes. M6 keeps the
# writer's obstructions, since the top routes in the bands between the
# partition's M6 straps.
proc supply_shapes {layers} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[$sbox isVia]} {
                    # A via's box stands for its metal on both of its layers
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$sbox getTechLayer] getName]]
                }
                foreach name $names {
                    if {$name in $layers} { lappend shapes [list $name {*}$box [$sbox isVia]] }
                }
            }
        }
    }
    return $shapes
}

proc cover_partition_layers {lef closed_layers strap_layers} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set boxes [dict create]
    foreach layer $closed_layers {
        dict set boxes $layer [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    set rects {}
    set straps [dict create]
    set shapes [supply_shapes [concat $closed_layers $strap_layers]]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2 is_via
        if {[dict exists $boxes $layer]} {
            lassign [dict get $boxes $layer] bx1 by1 bx2 by2
            dict set boxes $layer [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] \
                                       [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
        } elseif {!$is_via} {
            lappend rects [list $layer $x1 $y1 $x2 $y2]
            dict lappend straps $layer [list $x1 $y1 $x2 $y2]
        }
    }
    # A via's metal that lies inside a strap adds nothing
    set vias 0
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2 is_via
        if {!$is_via || [dict exists $boxes $layer]} continue
        set inside 0
        if {[dict exists $straps $layer]} {
            foreach strap [dict get $straps $layer] {
                lassign $strap sx1 sy1 sx2 sy2
                if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 >= $sy1 && $y2 <= $sy2} { set inside 1; break }
            }
        }
        if {!$inside} { lappend rects [list $layer $x1 $y1 $x2 $y2]; incr vias }
    }
    dict for {layer box} $boxes { lappend rects [list $layer {*}$box] }

    set channel [open $lef]
    set text [read $channel]
    close $channel
    set end [string last "\n  END\nEND $::level" $text]
    if {$end < 0} { error "views: no end of the obstructions in $lef" }
    set lines {}
    set layer ""
    foreach rect [lsort -index 0 $rects] {
        lassign $rect name x1 y1 x2 y2
        if {$name ne $layer} { lappend lines "    LAYER $name ;"; set layer $name }
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    dict for {layer box} $boxes {
        lassign $box x1 y1 x2 y2
        puts [format "views: %s obstructed over %.3f %.3f %.3f %.3f" $layer \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    puts "views: [expr {[llength $rects] - [dict size $boxes]}] supply shapes on $strap_layers, $vias of them vias outside a strap"
    set text [string cat [string range $text 0 $end] [join $lines \n] \n [string range $text [expr {$end + 1}] end]]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
}

# The M6 bands are free for the top, so the routing blockages that reserve
# them inside a partition stay out of its abstract
if {$mode eq "func" && $corner eq "slow"} {
    if {$level in $partitions} {
        foreach obstruction [[ord::get_db_block] getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views_dir/$level.lef
    drop_obstructions_in_pins $views_dir/$level.lef
    if {$level in $partitions} {
        cover_partition_layers $views_dir/$level.lef {M1 M2 M3 M4} {M5}
    }
}
