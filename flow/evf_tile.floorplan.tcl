# ============================================================================
# evf_tile.floorplan.tcl
# Tile SRAM row and pins by side
# ============================================================================

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
# Placed at 889 ps, the tile holds 3,278 um2 of macros and about 2,470 um2
# of cells and taps, so 52% needs a core of 5,750 / 0.52 = 11,060 um2. The
# outline of 133.632 x 86.40 um (232 x 0.576 by 10 x 8.64) gives a core of
# 131.472 x 84.24 = 11,075 um2. The SRAM row (119.2 um) fits the core width,
# and the logic band under it is 84.24 - 42.0 = 42.24 um high.

# The tile is drawn as the north-west copy: the die edge is west and north,
# the crossbar east and the die's horizontal midline south.

# ---------------------------------------------------------------------------
# SRAM row
# ---------------------------------------------------------------------------
# All eight macros stand upright in one row along the north edge. Their pins
# are on the west edge in R0, so each pair puts a MY macro and an R0 macro
# with their pin edges facing across a shared channel, and backs of
# neighbouring pairs face each other. West to east: lane 0 tables, lane 0
# wheel banks, lane 1 wheel banks, lane 1 tables.
proc lane_macro {lane pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string match *u_lane$lane/* $name] && [string match $pattern $name]} {
            lappend found $name
        }
    }
    if {[llength $found] == 0} { error "floorplan: no macro of lane $lane matches $pattern" }
    lsort $found
}

set table_channel 6.0
set bank_channel  8.0
set pair_gap      2.16

set row_order {}
foreach lane {0 1} {
    set index   [lane_macro $lane *u_index_table*]
    set fanout  [lane_macro $lane *u_fanout_table*]
    lassign [lane_macro $lane *u_slots*] bank0 bank1
    set tables [list $index MY $table_channel $fanout R0 $pair_gap]
    set banks  [list $bank0 MY $bank_channel  $bank1  R0 $pair_gap]
    lappend row_order {*}[expr {$lane == 0 ? [concat $tables $banks] : [concat $banks $tables]}]
}

set row_top [expr {$die_height - $inset}]
set x $inset
foreach {name orientation space} $row_order {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width  [expr {[$master getWidth]  / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set height [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    # place_macro snaps to the M4 grid: round down to stay inside the core
    set y [expr {floor(($row_top - $height) / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + $space}]
}
if {$x - $pair_gap > $die_width - $inset} { error "floorplan: SRAM row is [expr {$x - $pair_gap}] um wide" }

# ---------------------------------------------------------------------------
# West: evaluators
# ---------------------------------------------------------------------------
# Both lanes' evaluator ports face the die edge, level with the logic
# below the SRAM row.
place_pin_row [ports_of {ev0_*}] west 3.0 2
place_pin_row [ports_of {ev1_*}] west 17.0 2

# ---------------------------------------------------------------------------
# East: crossbar, spill, reports, time and table load
# ---------------------------------------------------------------------------
# The crossbar ports come first from the south end, which lies at the die's
# midline in every copy; the clock pin is nearest the die's centre.
set east_pins [concat \
    clk [ports_of {rst_n}] \
    [ports_of xo0_*] [ports_of xi0_*] [ports_of xo1_*] [ports_of xi1_*] \
    [ports_of sp_*] [ports_of {rep0_*}] [ports_of {rep1_*}] \
    [ports_of {time_*}] [ports_of slice_id] [ports_of tl_*] \
    [ports_of {scan_en scan_in scan_out}]]
place_pin_row $east_pins east 1.5 2
