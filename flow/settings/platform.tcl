set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram_256x64.lef
set sram_lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set threads 4

# liberty by corner, LVT first so that its units (ps, fF) are the session's
set lib_dir $platform_dir/lib/NLDM
set corner_tags {ss SS ff FF tt TT}
set lib_names {
  asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
}
set vts {LVT SLVT}

# cells kept out of mapping and repair; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# routing layers by level
set signal_layers {rast_lane M2-M5 rast_top M2-M7}
set clock_layers {rast_lane M4-M5 rast_top M4-M7}
