# ============================================================================
# clock_report.tcl
# Clock report tables from the flat timing results
# ============================================================================

# Run in tclsh by scripts/clock_report.sh:
#   tclsh scripts/clock_report.tcl REPORT RUN COMMIT ROOT {LEVEL FLAT CROSSINGS}...
lassign $argv report_file run commit root
set levels [lrange $argv 4 end]
set failures 0

proc verdict {level item passed detail} {
    puts [format "%-4s %-9s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $level $item $detail]
    if {!$passed} { incr ::failures }
    expr {$passed ? "pass" : "FAIL"}
}

#   limit                   ps
set insertion_limit         595.0
set flat_skew_limit         100.0
set partition_skew_limit     80.0

# SRAM macros of each level, as the specification counts them
set expected_srams {evf_top 34 evf_tile 8 evf_xbar 0}
set corners {slow SS fast FF}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
# A reStructuredText simple table, with a column as wide as its widest cell
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list rule] $rows] {
        if {$row eq "rule"} { lappend lines $rule; continue }
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    join $lines \n
}

# A paragraph broken into lines of at most 76 characters
proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    join $lines \n
}

proc title {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# ---------------------------------------------------------------------------
# Flat results
# ---------------------------------------------------------------------------
proc read_lines {file} {
    if {![file exists $file]} { error "no $file" }
    set channel [open $file]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    return $lines
}

# {group {sinks mean min max skew}} of one corner's clock table
proc read_clock {file corner} {
    set lines [read_lines $file]
    if {[lindex $lines 0 0] ne "group"} { error "$file has no header" }
    set groups [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [regexp -all -inline {\S+} $line]
        set numbers [lrange $fields end-4 end]
        if {[llength $fields] < 7 || [lindex $fields end-5] ne $corner
            || [llength [lsearch -all -not -regexp $numbers {^-?[0-9]+(\.[0-9]+)?$}]] > 0} {
            error "$file: cannot read \"$line\""
        }
        dict set groups [join [lrange $fields 0 end-6]] $numbers
    }
    return $groups
}

# {group rows}, where each row holds from, to, the launch and capture
# register counts, then slack, startpoint and endpoint of setup and of hold
proc read_crossings {file} {
    set groups [dict create]
    foreach line [read_lines $file] {
        if {[catch {llength $line} count] || $count != 11} { error "$file: cannot read \"$line\"" }
        foreach value [list [lindex $line 5] [lindex $line 8]] {
            if {$value ne "none" && ![string is double -strict $value]} { error "$file: cannot read \"$line\"" }
        }
        dict lappend groups [lindex $line 0] [lrange $line 1 end]
    }
    if {[dict size $groups] == 0} { error "$file holds no crossing" }
    return $groups
}

# The worst slack of a group's rows at one index, with its row
proc worst {rows index} {
    set found [list none {}]
    foreach row $rows {
        set value [lindex $row $index]
        if {$value eq "none"} continue
        if {[lindex $found 0] eq "none" || $value < [lindex $found 0]} { set found [list $value $row] }
    }
    return $found
}

proc session_ended {flat corner} {
    set log $flat/session_func_$corner.log
    if {![file exists $log]} { error "no $log" }
    foreach line [read_lines $log] {
        if {[regexp "^FAIL +func +$corner +session " $line]} { error "the flat session stopped: $line" }
    }
}

# ---------------------------------------------------------------------------
# One section per level
# ---------------------------------------------------------------------------
proc level_section {number level flat crossings} {
    global corners insertion_limit flat_skew_limit partition_skew_limit expected_srams
    set text {}
    set limits {}

    foreach {corner tag} $corners {
        session_ended $flat $corner
        dict set clock $tag [read_clock $flat/clock_$corner.txt $corner]
        if {$crossings ne ""} {
            dict set crossing $tag [read_crossings $flat/crossings_$corner.txt]
        }
    }

    # Groups: partition copies, the level's own sinks, SRAM pins, all sinks
    set copies {}
    set srams {}
    dict for {group values} [dict get $clock SS] {
        if {[regexp {^(\S+)/(\S+) \((\S+)\)$} $group -> macro pin master]} {
            dict set srams $group [list $macro $pin $master]
        } elseif {$group ni [list all $level "$level flops"]} {
            lappend copies $group
        }
    }
    set copies [lsort $copies]
    if {[llength $copies] > 0 && $crossings eq ""} { error "$level has partition copies but no crossing groups" }
    foreach {corner tag} $corners {
        foreach group [concat all $level [list "$level flops"] $copies [dict keys $srams]] {
            if {![dict exists $clock $tag $group]} { error "$flat/clock_$corner.txt has no group $group" }
        }
    }

    lappend text [title "$number. $level" =] ""
    if {[llength $copies] > 0} {
        lappend text [paragraph "The level is timed flat with its [llength $copies] partition copies\
            ([join $copies {, }]), each on its own netlist and parasitics."] ""
    } else {
        lappend text [paragraph "The level is timed alone, from its own clock port, as in its own sign-off."] ""
    }

    # Insertion and skew
    lappend text [title "$number.1 Insertion and skew" -] ""
    lappend text [paragraph "The following table gives the insertion of each group of sinks and its skew, in ps."] ""
    set labels [list all "All sinks"]
    foreach copy $copies { lappend labels $copy $copy }
    lappend labels "$level flops" "$level flops"
    if {[llength $copies] > 0} { lappend labels $level "$level flops and SRAMs" }
    set rows {}
    foreach {group label} $labels {
        foreach {corner tag} $corners {
            lassign [dict get $clock $tag $group] sinks mean low high skew
            lappend rows [list $label $tag $sinks $low $mean $high $skew]
        }
    }
    lappend text [table {Sinks Corner Count Min Mean Max Skew} $rows] ""

    # Limits of insertion and skew
    foreach {corner tag} $corners {
        lassign [dict get $clock $tag all] sinks mean low high skew
        lappend limits [list "Insertion, all sinks, $tag" "<= [format %.0f $insertion_limit]" $high \
            [verdict $level "insertion $tag" [expr {$high <= $insertion_limit}] "$high ps"]]
        set limit [expr {[llength $copies] > 0 ? $flat_skew_limit : $partition_skew_limit}]
        lappend limits [list "Skew, all sinks, $tag" "<= [format %.0f $limit]" $skew \
            [verdict $level "skew $tag" [expr {$skew <= $limit}] "$skew ps"]]
        foreach copy $copies {
            set skew [lindex [dict get $clock $tag $copy] 4]
            lappend limits [list "Skew, $copy, $tag" "<= [format %.0f $partition_skew_limit]" $skew \
                [verdict $level "skew $copy $tag" [expr {$skew <= $partition_skew_limit}] "$skew ps"]]
        }
    }
    # SRAM clock pins
    lappend text [title "$number.2 SRAM clock pins" -] ""
    set macros [lsort -unique [lmap {group item} $srams { lindex $item 0 }]]
    if {[dict size $srams] > 0} {
        lappend text [paragraph "The following table gives the insertion at the clock pins of the\
            [llength $macros] SRAM macros, in ps."] ""
        set rows {}
        foreach group [lsort -dictionary [dict keys $srams]] {
            lassign [dict get $srams $group] macro pin master
            set row [list $macro $pin $master]
            foreach {corner tag} $corners { lappend row [lindex [dict get $clock $tag $group] 1] }
            lappend rows $row
        }
        lappend text [table {Macro Pin Master SS FF} $rows] ""
    } else {
        lappend text "The level holds no SRAM macro." ""
    }
    if {[dict exists $expected_srams $level]} {
        set expected [dict get $expected_srams $level]
        lappend limits [list "SRAM macros on clk" "$expected" [llength $macros] \
            [verdict $level "sram macros" [expr {[llength $macros] == $expected}] \
                "[llength $macros] found on clk, $expected in the specification"]]
    }

    # Partition crossings
    lappend text [title "$number.3 Hold on partition crossings" -] ""
    if {$crossings ne ""} {
        lappend text [paragraph "The following table gives the worst setup and hold slack of each\
            group of register-to-register paths between the partitions and the top's\
            stations, store and link, in ps. Registers are found by their instance path\
            as $crossings lists them."] ""
        set rows {}
        set paths {}
        dict for {group fast_rows} [dict get $crossing FF] {
            if {![dict exists $crossing SS $group]} { error "$flat/crossings_slow.txt has no group $group" }
            set slow_rows [dict get $crossing SS $group]
            if {[llength $slow_rows] != [llength $fast_rows]} { error "$group has unlike rows at SS and FF" }
            foreach fast_row $fast_rows slow_row $slow_rows {
                lassign $fast_row from to launch capture
                lappend rows [list $group [join $from] $launch [join $to] $capture \
                    [lindex $slow_row 4] [lindex $slow_row 7] [lindex $fast_row 7]]
            }
            set slow_hold [lindex [worst $slow_rows 7] 0]
            lassign [worst $fast_rows 7] hold row
            lappend paths [list $group [lindex $row 8] [lindex $row 9]]
            foreach {tag value} [list SS $slow_hold FF $hold] {
                set passed [expr {$value ne "none" && $value >= 0.0}]
                lappend limits [list "Hold, $group, $tag" ">= 0" $value \
                    [verdict $level "hold $group $tag" $passed "$value ps"]]
            }
        }
        lappend text [table {Group From Registers To Registers "Setup SS" "Hold SS" "Hold FF"} $rows] ""
        lappend text "The following table gives the worst hold path of each group at FF." ""
        lappend text [table {Group Startpoint Endpoint} $paths] ""
    } else {
        lappend text "The level has no partition crossings of its own." ""
    }

    lappend text [title "$number.4 Limits" -] ""
    lappend text [paragraph "The following table holds the figures above against the specification's limits."] ""
    lappend text [table {Item Limit Measured Result} $limits] ""
    join $text \n
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set sections {}
set number 0
foreach {level flat crossings} $levels {
    incr number
    if {[catch {level_section $number $level $flat $crossings} section]} {
        verdict $level report 0 $section
        puts "CLOCK FAIL: $level cannot be reported, so no report is written"
        exit 1
    }
    lappend sections $section
}

set heading "Estampie-EVF clock insertion and skew"
set text [list \
    ".. Generated by scripts/clock_report.sh; edit the generator, not this file." "" \
    [string repeat = [string length $heading]] $heading [string repeat = [string length $heading]] "" \
    [paragraph "The core clock ``clk`` is timed flat from its port to every flop and\
        SRAM clock pin, on each level's final netlist and extracted parasitics, by\
        scripts/flat_timing.sh in OpenSTA with 5% OCV. A sink's insertion is the\
        mean of the early and late arrival of the rising edge, as the port budgets\
        count it. SS is the slow corner and FF the fast one."] "" \
    [paragraph "This report was generated by scripts/clock_report.sh with the scripts\
        of commit $commit, from the sign-off outputs of $run."] ""]
lappend text {*}$sections
set channel [open $report_file w]
puts -nonewline $channel [string trimright [join $text \n]]\n
close $channel

if {$failures > 0} {
    puts "CLOCK FAIL: $failures items, see $report_file"
    exit 1
}
puts "CLOCK PASS: $report_file"
