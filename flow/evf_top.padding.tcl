# ============================================================================
# evf_top.padding.tcl
# One site of padding on each side of the top's movable cells
# ============================================================================

# On run 21b's tree database the 10 um bins in the channels beside the
# crossbar held 66 to 88% of their area in cells, while the top's free
# area as a whole held 35%, and the detailed route's violations gathered
# there (M2 end-of-line keep-out, M3 spacing and shorts). A lower global
# placement target (0.55, run 22b) left the hottest bin at 85% and missed
# setup by 654.8 ps on the global routes; one site on each side of every
# movable cell at the 0.70 target (run 22c) lowered it to 79% and built
# the tree at -5.4 ps setup at SS and +4.9 ps hold at FF on estimates.
#
# The fixed cells (taps and the port buffers in the edge strips, placed
# beside each other by the floorplan) keep no padding: with it the
# legalizer's padding check fails on them (DPL-0011, run 22a). Padding is
# the legalizer's setting, not the database's, so every stage that
# legalizes the top calls top_padding after loading it.
proc top_padding {} {
    set_placement_padding -global -left 1 -right 1
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend fixed [$inst getName] }
    }
    if {[llength $fixed] > 0} {
        set cells [get_cells $fixed]
        if {[llength $cells] != [llength $fixed]} {
            error "padding: [llength $cells] of [llength $fixed] fixed cells found by name"
        }
        set_placement_padding -instances $cells -left 0 -right 0
    }
    puts "padding: one site on each side of the movable cells, none on [llength $fixed] fixed cells"
}
