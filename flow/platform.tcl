# ============================================================================
# platform.tcl
# ASAP7 kit files and cell choices
# ============================================================================

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $kit_dir/lib/NLDM
set lef_dir  $kit_dir/lef

# ---------------------------------------------------------------------------
# Threshold flavours
# ---------------------------------------------------------------------------
# LVT comes first: it gives the flops, ties and clock buffers
set vt_flavours {L R SL}

# Synthesis maps to LVT alone. SLVT is limited to 28% of the cells, so it is
# left to timing repair, which swaps a cell to SLVT only where slack needs it.
set map_flavours {L}

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------
set corner_tag  {slow SS typical TT fast FF}
set lib_groups  {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib}

proc cell_libs {corner {flavours {}}} {
    if {$flavours eq ""} { set flavours $::vt_flavours }
    set tag [dict get $::corner_tag $corner]
    set files {}
    foreach vt $flavours {
        foreach group $::lib_groups {
            lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    return $files
}

# Flops are mapped from the LVT sequential library alone
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ---------------------------------------------------------------------------
# SRAM macros
# ---------------------------------------------------------------------------
# The fakeram views are typical only and serve every corner
set sram_masters {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64}

proc sram_libs {} {
    lmap master $::sram_masters { string cat $::lib_dir/$master.lib }
}

proc sram_lefs {} {
    lmap master $::sram_masters { string cat $::lef_dir/$master.lef }
}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# The kit bars its weakest cells to ease routing, and scan flops and clock
# gates from mapping. DFFHQx4 is barred because it has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set site_name  asap7sc7p5t
set tap_cell   TAPCELL_ASAP7_75t_L
set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}
set port_cell  BUFx4_ASAP7_75t_L
