# Floorplan: outline, SRAM placement, keep-outs, pins and taps
source $::env(FLOW_DIR)/lib.tcl
read_kit_views
read_verilog $::env(BUILD_DIR)/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]

# Measured synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Outline at aspect 1.6 and 53% utilization. The margin is a whole
# number of rows and of M4 and M5 track pitches, so that rows, tracks
# and macro origins share one 2.16 um grid.
set utilization 0.53
set aspect 1.6
set margin 2.16
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height * 1000.0) / 1000.0}]
puts [format "outline from this netlist's area: %.3f x %.3f um" $die_width $die_height]

# The outline and pins are frozen with the RTL: the die derived above from
# the synthesized area of commit f333873 (9,394.2 um2), which the chip team
# was given. A later netlist keeps it, and the floorplan check reports its
# starting utilization against the 53% target.
set die_width 244.080
set die_height 152.550
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM roles
array set sram [srams_by_role]

# Macro sizes
foreach role [array names sram] {
  set master [$sram($role) getMaster]
  set width($role) [dbu_to_um [$master getWidth]]
  set height($role) [dbu_to_um [$master getHeight]]
}

# Pin faces: every SRAM pin is on its west edge, so MY turns the face
# east. Facing pairs share a channel. A gap beside a macro is either
# zero or wide enough for rows that get taps.
set halo 2.0
set tapped_gap [expr {14.0 + 2.0 * $halo}]
set south_band 10.8
set reference_channel 20.0
set feedback_channel 20.0
set matrix_channel 24.0
set grid_y 0.048

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc right_edge {inst} {
  return [dbu_to_um [[$inst getBBox] xMax]]
}

proc left_edge {inst} {
  return [dbu_to_um [[$inst getBBox] xMin]]
}

# Reference history: two facing pairs over the reference pins, backs flush
set y [expr {$core_y0 + $south_band}]
place_sram $sram(ref_b0_lo) $core_x0 $y MY
place_sram $sram(ref_b1_lo) [expr {[right_edge $sram(ref_b0_lo)] + $reference_channel}] $y R0
place_sram $sram(ref_b0_hi) [right_edge $sram(ref_b1_lo)] $y MY
place_sram $sram(ref_b1_hi) [expr {[right_edge $sram(ref_b0_hi)] + $reference_channel}] $y R0

# Feedback capture: one facing pair, back to back with the reference block
place_sram $sram(fb_b0) [right_edge $sram(ref_b1_hi)] $y MY
place_sram $sram(fb_b1) [expr {[right_edge $sram(fb_b0)] + $feedback_channel}] $y R0

# Matrix: one facing pair along the north edge, the east one flush with
# the core. The west one moves flush to the reference block when the
# gap left between them would be too narrow for tapped rows.
set y [expr {floor(($core_y1 - $height(mat_b1)) / $grid_y) * $grid_y}]
place_sram $sram(mat_b1) [expr {$core_x1 - $width(mat_b1)}] $y R0
set x [expr {[left_edge $sram(mat_b1)] - $matrix_channel - $width(mat_b0)}]
set reference_top [dbu_to_um [[$sram(ref_b1_hi) getBBox] yMax]]
if {$y - $halo < $reference_top} {
  set gap [expr {$x - [right_edge $sram(ref_b1_hi)]}]
  if {$gap < 0.0} {
    error "matrix SRAMs overlap the reference block by [expr {-$gap}] um"
  }
  if {$gap < $tapped_gap} {
    set x [right_edge $sram(ref_b1_hi)]
  }
}
place_sram $sram(mat_b0) $x $y MY

# Keep-outs: a halo on every macro, and the matrix channel free of cells.
# The channel covers the 12 um blockages along both faces, where the
# data pins fill every M4 track and the wires must rise to M5 to M7.
foreach role [array names sram] {
  set h [um_to_dbu $halo]
  odb::dbBox_create $sram($role) $h $h $h $h
}
set channel_box [list [right_edge $sram(mat_b0)] [expr {[dbu_to_um [[$sram(mat_b0) getBBox] yMin]] - $halo}] \
  [left_edge $sram(mat_b1)] $core_y1]
odb::dbBlockage_create $block {*}[lmap value $channel_box {um_to_dbu $value}]

# No rows, and so no rails or via stacks, in the matrix channel
lassign [lmap value $channel_box {um_to_dbu $value}] x0 y0 x1 y1
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1 || [$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  set row_x0 [$bbox xMin]
  set row_x1 [$bbox xMax]
  set row_y [$bbox yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $row_x0) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_x1 - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}

# Taps, with rows cut back around each macro by the halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# South pins in the DPD cluster's order, evenly over the core width on M5
set pin_length 0.5
set m5_offset 0.012
set m5_pitch 0.048
set pitch [expr {($core_width - 2.0) / ([llength $south_pins] - 1)}]
set index 0
foreach name $south_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    error "south pin $name is not a port of $design_name"
  }
  set x [expr {$core_x0 + 1.0 + $index * $pitch}]
  set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2.0}]] \
    -pin_size [list 0.024 $pin_length] -placed_status
  incr index
}

# West pins on M4, clear of the macro flush with the west edge: the
# configuration port above it, the core clock, reset and test pins below
set west_macro_y0 [dbu_to_um [[$sram(ref_b0_lo) getBBox] yMin]]
set west_macro_y1 [dbu_to_um [[$sram(ref_b0_lo) getBBox] yMax]]
set north_group {}
set south_group {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $south_pins} continue
  if {[string match s_axi_* $name] || $name in {cfg_clk cfg_rst_n}} {
    lappend north_group $name
  } else {
    lappend south_group $name
  }
}
set m4_offset 0.012
set m4_pitch 0.048
proc place_west_pins {names y0 y1} {
  global m4_offset m4_pitch pin_length
  set names [lsort -dictionary $names]
  set pitch [expr {($y1 - $y0) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [expr {$y1 - $index * $pitch}]
    set y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2.0}] $y] \
      -pin_size [list $pin_length 0.024] -placed_status
    incr index
  }
}
place_west_pins $north_group [expr {$west_macro_y1 + $halo + 1.0}] [expr {$core_y1 - 1.0}]
place_west_pins $south_group [expr {$core_y0 + 1.0}] [expr {$west_macro_y0 - $halo - 1.0}]

# Reports
set core_area [expr {$core_width * $core_height}]
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "synthesized cells         %d" $cell_count]
puts $report [format "synthesized cell area     %.1f um2" $cell_area]
puts $report [format "macro area                %.1f um2" $macro_area]
puts $report [format "die                       %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                      %.3f x %.3f um" $core_width $core_height]
puts $report [format "aspect (die)              %.4f" [expr {$die_width / $die_height}]]
puts $report [format "starting utilization      %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "matrix channel            %.3f um" [expr {[left_edge $sram(mat_b1)] - [right_edge $sram(mat_b0)]}]]
puts $report ""
foreach role [lsort [array names sram]] {
  set inst $sram($role)
  set bbox [$inst getBBox]
  puts $report [format "%-10s %-34s %-4s %9.3f %9.3f %9.3f %9.3f" $role [$inst getName] [$inst getOrient] \
    [dbu_to_um [$bbox xMin]] [dbu_to_um [$bbox yMin]] [dbu_to_um [$bbox xMax]] [dbu_to_um [$bbox yMax]]]
}
close $report
report_design_area

# Picture: outline, SRAMs with their pin faces, keep-outs and pins
set scale 4.0
set svg [open $::env(STAGE_DIR)/floorplan.svg w]
proc svg_rect {svg box style} {
  lassign [lmap value $box {expr {$value * $::scale}}] x0 y0 x1 y1
  set top [expr {$::die_height * $::scale}]
  puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" style="%s"/>} \
    $x0 [expr {$top - $y1}] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $style]
}
proc box_um {bbox} {
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {dbu_to_um $value}]
}
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} \
  [expr {$die_width * $scale}] [expr {$die_height * $scale}]]
svg_rect $svg [list 0 0 $die_width $die_height] "fill:white;stroke:black"
svg_rect $svg [list $core_x0 $core_y0 $core_x1 $core_y1] "fill:none;stroke:gray"
foreach blockage [$block getBlockages] {
  svg_rect $svg [box_um [$blockage getBBox]] "fill:#f4c7c3;stroke:none"
}
foreach role [array names sram] {
  set box [box_um [$sram($role) getBBox]]
  svg_rect $svg $box "fill:#9fc5e8;stroke:black"
  lassign $box x0 y0 x1 y1
  set face_x [expr {[$sram($role) getOrient] eq "MY" ? $x1 - 0.8 : $x0}]
  svg_rect $svg [list $face_x $y0 [expr {$face_x + 0.8}] $y1] "fill:#cc0000;stroke:none"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    svg_rect $svg [box_um [$bpin getBBox]] "fill:black;stroke:black;stroke-width:0.4"
  }
}
puts $svg "</svg>"
close $svg

write_stage
