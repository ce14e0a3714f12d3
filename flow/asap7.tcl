# kit files
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty by corner and threshold; LVT comes first because it gives the flip-flops,
# clock gates and clock buffers, SLVT serves the lane loops and crossbars, and RVT is
# read only for the cells that the RTL and the port drivers name
proc kit_libs {corner vts} {
  global kit_lib_dir
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  set files {}
  foreach vt $vts {
    foreach {group date} $dates {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set corner_libs(slow) [kit_libs SS {LVT SLVT RVT}]
set corner_libs(typical) [kit_libs TT {LVT SLVT RVT}]
set corner_libs(fast) [kit_libs FF {LVT SLVT RVT}]

# SRAM views; both models are typical-only
set macro_lefs [list $kit_lef_dir/fakeram_256x128.lef $kit_lef_dir/fakeram7_64x28.lef]
set macro_libs [list $kit_lib_dir/fakeram_256x128.lib $kit_lib_dir/fakeram7_64x28.lib]

# cells kept out of the netlist
# DFFHQx4 has no scan twin, the small xp cells crowd pin access, scan flip-flops come in
# only by the swap in layout, flip-flops stay out of SLVT, and RVT serves only what is named
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFLQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
  *DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  *_ASAP7_75t_R
}

# the specification's cap on SLVT instances at each level
set slvt_share 0.35

# scan flip-flop for each plain one
set scan_equivalent {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# delay cell for hold repair
set hold_cell HB4xp67_ASAP7_75t_L

# lockup latch where a chain changes clock gate; the chains shift on the rising edge, so
# the latch is open while the clock is low
set scan_lockup DLLx1_ASAP7_75t_L

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# fillers in every threshold flavour, since a gap takes its neighbours' implant
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
}
set physical_cells [concat $fill_cells [list $tap_cell]]

# routing tracks, from the kit's pitches
set kit_tracks {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

# the kit's wire values; M8 and M9 have none, and the grid analysis needs them
set kit_rc_script $kit_dir/setRC.tcl
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# the kit's extraction rules, one set for every corner
set kit_extraction_rules $kit_dir/rcx_patterns.rules
