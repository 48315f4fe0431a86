# Holds a placed database and the flow settings to the floorplan and scan targets
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Rectangles as {x0 y0 x1 y1} in database units
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# Targets
set target_utilization 53.0
set target_aspect 1.6
set face_blockage_width 12.0
set face_data_span 32.0
set signal_top M7
set grid_top_layers {M8 M9}
set slvt_share_max 32.0

set max_level [[[$block getTech] findLayer $signal_top] getRoutingLevel]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [dbu_to_um [$die xMin]]
set die_y0 [dbu_to_um [$die yMin]]
set die_x1 [dbu_to_um [$die xMax]]
set die_y1 [dbu_to_um [$die yMax]]

# Outline and starting utilization, from the synthesis report's cell area
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($aspect - $target_aspect) > 0.005} {
  fail [format "die aspect %.4f, target %.1f" $aspect $target_aspect]
}
set synth_cell_area 0.0
set stream [open $::env(SYNTH_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+\d+\s+([0-9.Ee+]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> area cell]} {
    set synth_cell_area [expr {$synth_cell_area + $area}]
  }
}
close $stream
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [dbu_to_um [$box getDX]] * [dbu_to_um [$box getDY]]}]
  }
}
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set utilization [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}]
if {$synth_cell_area == 0.0 || abs($utilization - $target_utilization) > 0.5} {
  fail [format "starting utilization %.2f %% (cells %.1f um2, macros %.1f um2), target %.0f %%" \
    $utilization $synth_cell_area $macro_area $target_utilization]
}

# SRAMs: faces toward their partner, halos kept clear of cells
array set sram [srams_by_role]
proc face_of {inst} {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $center}]
    incr count
  }
  return [expr {$sum > 0 ? "east" : "west"}]
}
foreach {west east} {ref_b0_lo ref_b1_lo ref_b0_hi ref_b1_hi fb_b0 fb_b1 mat_b0 mat_b1} {
  set west_box [$sram($west) getBBox]
  set east_box [$sram($east) getBBox]
  if {[face_of $sram($west)] ne "east" || [face_of $sram($east)] ne "west" || [$west_box xMax] >= [$east_box xMin]} {
    fail "SRAMs $west and $east do not face each other across a channel"
  }
}
foreach role {mat_b0 mat_b1} {
  if {[$core yMax] - [[$sram($role) getBBox] yMax] > [um_to_dbu 0.27]} {
    fail "SRAM $role is not along the north edge"
  }
}
foreach role [array names sram] {
  set inst $sram($role)
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < [um_to_dbu 1.0]} {
    fail "SRAM $role has no halo"
    continue
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  set inside 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    if {[overlaps [corners [$other getBBox]] $keep_out]} { incr inside }
  }
  if {$inside} {
    fail "$inside cells inside the halo of SRAM $role"
  }
}

# Matrix faces: a hard blockage at least 12 um wide over the data pins,
# no supply vias above M4 in it, and no cell in the channel
set face_x [dbu_to_um [[$sram(mat_b0) getBBox] xMax]]
set channel_x1 [dbu_to_um [[$sram(mat_b1) getBBox] xMin]]
set y0 [dbu_to_um [[$sram(mat_b0) getBBox] yMin]]
set zones [list \
  [list $face_x $y0 [expr {$face_x + $face_blockage_width}] [expr {$y0 + $face_data_span}]] \
  [list [expr {$channel_x1 - $face_blockage_width}] $y0 $channel_x1 [expr {$y0 + $face_data_span}]]]
foreach zone $zones {
  set zone_rect [lmap value $zone {um_to_dbu $value}]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [contains [corners [$blockage getBBox]] $zone_rect]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "matrix face zone $zone is not under a hard placement blockage"
  }
  set vias 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || ![overlaps [corners $box] $zone_rect]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
        if {$level >= 4 && $level <= $max_level} { incr vias }
      }
    }
  }
  if {$vias} {
    fail "$vias supply vias between M4 and $signal_top inside matrix face zone $zone"
  }
}
set channel [list [um_to_dbu $face_x] [um_to_dbu $y0] [um_to_dbu $channel_x1] [$core yMax]]
set in_channel 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [corners [$inst getBBox]] $channel]} {
    incr in_channel
  }
}
if {$in_channel} {
  fail "$in_channel cells in the matrix channel"
}

# Pins: the south order exactly, the rest on the west edge, none above M7
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
    fail "port $name is on [[$box getTechLayer] getName], above $signal_top"
  }
  if {[$box yMin] == [$die yMin]} {
    lappend south [list [$box xMin] $name]
  } elseif {[$box xMin] != [$die xMin]} {
    fail "port $name is not on the south or west edge"
  } elseif {$name in $south_pins} {
    fail "port $name is on the west edge, not the south edge"
  }
}
set south_order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
if {$south_order ne $south_pins} {
  set index 0
  while {[lindex $south_order $index] eq [lindex $south_pins $index]} { incr index }
  fail "south pin order differs at position $index: [lindex $south_order $index], expected [lindex $south_pins $index]"
}

# Scan flops in place of every plain flop, and the SLVT share
set scan_flops 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[regexp {^(DFF|SDFL)} $name]} {
    fail "[$inst getName] is a $name, not a scan flop"
  }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$scan_flops == 0} {
  fail "no scan flops"
}
if {$cells && 100.0 * $slvt / $cells > $slvt_share_max} {
  fail [format "SLVT cells %.1f %% of %d, at most %.0f %%" [expr {100.0 * $slvt / $cells}] $cells $slvt_share_max]
}

# Routing layers: the flow's signal range and the grid on top
if {$signal_layer_max ne $signal_top} {
  fail "the flow routes signals up to $signal_layer_max, not $signal_top"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
      fail "signal net [$net getName] has wires above $signal_top"
      break
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer $grid_top_layers {
    if {![dict exists $strap_layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  if {$pin_layers ne [lindex $grid_top_layers end]} {
    fail "$net_name pins are on $pin_layers, not [lindex $grid_top_layers end]"
  }
}

set report [format "utilization at start %.2f %%, aspect %.4f, %d scan flops, SLVT %.1f %%" \
  $utilization $aspect $scan_flops [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $report
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "floorplan check failed on $::env(CHECK_DB): [llength $failures] failures"
}
puts "floorplan check passed on $::env(CHECK_DB)"
