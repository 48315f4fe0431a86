# Kit views and flow settings, shared by the Yosys and OpenROAD scripts

set design_name dpd_separator
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, first one for flops, clock buffers, ties and taps
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set primary_vt [lindex $vt_tags 0]
# Flavours that synthesis maps logic to
set synth_vt_tags {L SL}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# SRAM macros, with their typical-only Liberty
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# SRAM roles by master and wrapper instance (a regular expression):
# reference history by bank and chains 0-3 or 4-7, feedback capture
# and matrix by bank
set sram_roles {
  ref_b0_lo fakeram_256x128 {u_ref_ram_b0_lo\.}
  ref_b1_lo fakeram_256x128 {u_ref_ram_b1_lo\.}
  ref_b0_hi fakeram_256x128 {u_ref_ram_b0_hi\.}
  ref_b1_hi fakeram_256x128 {u_ref_ram_b1_hi\.}
  fb_b0 fakeram7_256x32 {u_fb_ram_b0\.}
  fb_b1 fakeram7_256x32 {u_fb_ram_b1\.}
  mat_b0 fakeram7_64x256 {u_matrix_ram_0\.}
  mat_b1 fakeram7_64x256 {u_matrix_ram_1\.}
}

# South edge pins from west to east, in the DPD cluster's order
set south_pins [list ref_valid]
for {set bit 0} {$bit < 256} {incr bit} { lappend south_pins "ref_data\[$bit\]" }
lappend south_pins fb_valid
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "fb_data\[$bit\]" }
lappend south_pins sep_ready sep_valid
for {set bit 0} {$bit < 256} {incr bit} { lappend south_pins "sep_data\[$bit\]" }

# Liberty by corner: SS for setup, FF for hold, TT typical
proc corner_libs {corner {vts {}}} {
  global lib_dir vt_tags vt_names
  if {$vts eq ""} { set vts $vt_tags }
  set files {}
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of mapping and repair. The Q-output flops and the
# asynchronous flop have no scan twin, and the x1p/xp cells are the
# platform's own exclusions for pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set synth_dont_use [concat $dont_use_cells {SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}]

# Cells with fixed roles
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
