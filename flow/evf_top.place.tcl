# ============================================================================
# evf_top.place.tcl
# The slice top's placement: the levels' placement with padding
# ============================================================================

# flow/place.tcl loads the grid's database and places it. Its first
# placement command is global_placement, so the padding of
# flow/evf_top.padding.tcl is set just before it, on the loaded database,
# and holds for every legalization after it.
source flow/evf_top.padding.tcl
trace add execution global_placement enter {apply_padding_once}

proc apply_padding_once {args} {
    trace remove execution global_placement enter {apply_padding_once}
    top_padding
}

source flow/place.tcl
