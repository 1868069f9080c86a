# ============================================================================
# levels.tcl
# Outline, density and scan settings of each level
# ============================================================================

# Outlines are multiples of 0.576 um across (M2 to M7 pitches) and 8.64 um
# high (those pitches and two rows), so mirrored copies keep their pins on
# the top's tracks. Utilization counts cells, taps and macros over the core.
#   level      width    height   core inset  utilization  tolerance  chains  top layer
set level_table {
    evf_tile   133.632   86.400   1.080       52           6          4       M6
    evf_xbar    86.400   86.400   1.080       50           6          4       M6
    evf_top    388.224  190.080   1.080       {}           {}         5       M7
}

foreach {name width height inset utilization tolerance chains top_layer} $level_table {
    dict set level_settings $name [dict create \
        width       $width \
        height      $height \
        inset       $inset \
        utilization $utilization \
        tolerance   $tolerance \
        chains      $chains \
        top_layer   $top_layer]
}

proc level_setting {level key} {
    dict get $::level_settings $level $key
}

# Partitions and their hardened copies at the top
set partitions {evf_tile evf_xbar}
