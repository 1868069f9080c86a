# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same flavour, with its scan enable on the
# scan_en port. The pins differ, so each flop is rebuilt under its own name.
proc swap_scan_flops {} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    if {$swapped == 0} { error "scan: no flop to swap" }
}

# ---------------------------------------------------------------------------
# Chain stitching
# ---------------------------------------------------------------------------
# The scan flops of each clock domain are split into chains by location: the
# placed flops are sorted in a serpentine over horizontal bands, and cut into
# equal runs. scan_in[k] feeds the first flop of run k and the last flop's QN
# drives scan_out[k] alone, in place of the RTL's tie. A chain never ends on
# the first stage of a synchronizer, whose output is still settling.
proc scan_flops_of_domain {clock_net} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] eq $clock_net} {
            lappend flops $inst
        }
    }
    return $flops
}

# Follows a clock net back through clock gates and buffers to its port
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [$net getName] }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [$net getName]
        }
    }
}

proc serpentine_order {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc first_sync_stage {flop} {
    string match *stage1* [$flop getName]
}

proc stitch_chains {clock_net chains} {
    set block [ord::get_db_block]
    set band  [expr {int(10.0 * [$block getDbUnitsPerMicron])}]
    set flops [serpentine_order [scan_flops_of_domain $clock_net] $band]
    set count [llength $flops]
    if {$count < [llength $chains]} { error "scan: $count flops on $clock_net for [llength $chains] chains" }

    set first 0
    set index 0
    foreach chain $chains {
        incr index
        set last [expr {$index == [llength $chains] ? $count - 1 : $first + $count / [llength $chains] - 1}]
        while {[first_sync_stage [lindex $flops $last]] && $last > $first} {
            # Swap the synchronizer stage one place back into the chain
            set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
        }
        set run [lrange $flops $first $last]
        link_chain $chain $run
        puts "scan: chain $chain on $clock_net, [llength $run] flops"
        set first [expr {$last + 1}]
    }
}

proc link_chain {chain run} {
    set block [ord::get_db_block]
    set input  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # Scan input port to the first flop, then QN to SI along the run
    set previous $input
    foreach flop $run {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL ties the scan output low: cut the port from its tie, and remove
    # the tie once nothing else hangs on it
    set old_net [$output getNet]
    $output disconnect
    if {[llength [$old_net getBTerms]] == 0} {
        set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] == 0} {
            foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old_net
        }
    }
    $output connect $previous
}

# ---------------------------------------------------------------------------
# Restitching by clock leaf
# ---------------------------------------------------------------------------
# Once the tree is built, each chain is relinked so that consecutive flops
# share a leaf net wherever they can. A link between two leaves takes their
# skew as hold, which the hold repair pays for in buffers: 2,421 of the
# crossbar's 3,539 hold buffers sat on scan links in run 13b. The leaves
# are visited in the serpentine order of their middles, and the flops of
# each leaf in the serpentine order of their places.
proc restitch_chains {clock_net chains} {
    set block [ord::get_db_block]
    set band  [expr {int(10.0 * [$block getDbUnitsPerMicron])}]

    # Flops by leaf net
    set leaves {}
    foreach flop [scan_flops_of_domain $clock_net] {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set keyed {}
    dict for {net flops} $leaves {
        set x 0
        set y 0
        foreach flop $flops {
            lassign [$flop getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set count [llength $flops]
        set row [expr {$y / $count / $band}]
        set along [expr {$row % 2 ? -$x / $count : $x / $count}]
        lappend keyed [list $row $along [serpentine_order $flops $band]]
    }
    set flops {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend flops {*}[lindex $item 2]
    }

    # Old links off, with the buffers that served them alone
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    # A port's old net keeps its functional loads. Left under the port's
    # name it is written to the netlist as the port itself, which then has
    # two drivers (the tile's scan_out[0] against u_lane0's wheel logic).
    foreach chain $chains {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set net  [$port getNet]
        $port disconnect
        if {$net ne "NULL" && [$net getName] eq [$port getName]} {
            $net rename scan_link_$chain
        }
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set found 1
        }
    }

    # New runs, cut as stitch_chains cuts them
    set count [llength $flops]
    set first 0
    set index 0
    foreach chain $chains {
        incr index
        set last [expr {$index == [llength $chains] ? $count - 1 : $first + $count / [llength $chains] - 1}]
        while {[first_sync_stage [lindex $flops $last]] && $last > $first} {
            set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
        }
        set run [lrange $flops $first $last]
        relink_chain $chain $run
        set first [expr {$last + 1}]
    }

    set crossings 0
    foreach chain $chains {
        set previous ""
        foreach flop [chain_flops $chain] {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $leaf ne $previous} { incr crossings }
            set previous $leaf
        }
    }
    puts "scan: $clock_net chains relinked over [dict size $leaves] leaves, $crossings links between leaves, $removed scan buffers removed"
    check_port_nets
}

# Every net named as a port must be that port's net
proc check_port_nets {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set net [$block findNet [$port getName]]
        if {$net ne "NULL" && $net ne [$port getNet]} {
            error "scan: net [$net getName] is not the net of the port of that name"
        }
    }
}

proc relink_chain {chain run} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $run {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
}

# Flops of a chain in order, from its scan input
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}
