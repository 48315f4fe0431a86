# Deliberately damaged copies of a placed database, to show that the flow checks fail
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
array set sram [srams_by_role]

switch $fault {
  north_pin {
    set die [$block getDieArea]
    place_pin -pin_name {ref_data[0]} -layer M5 -location [list [dbu_to_um [$die xCenter]] [dbu_to_um [$die yMax]]] \
      -pin_size {0.024 0.5} -force_to_die_boundary
  }
  pin_order {
    set first [lindex [[$block findBTerm {ref_data[0]}] getBPins] 0]
    set second [lindex [[$block findBTerm {ref_data[1]}] getBPins] 0]
    set first_x [dbu_to_um [[$first getBBox] xMin]]
    set second_x [dbu_to_um [[$second getBBox] xMin]]
    place_pin -pin_name {ref_data[0]} -layer M5 -location [list [expr {$second_x + 0.012}] 0.25] -pin_size {0.024 0.5}
    place_pin -pin_name {ref_data[1]} -layer M5 -location [list [expr {$first_x + 0.012}] 0.25] -pin_size {0.024 0.5}
  }
  lost_blockage {
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
  }
  flipped_sram {
    $sram(mat_b1) setPlacementStatus PLACED
    $sram(mat_b1) setOrient MY
  }
  plain_flop {
    foreach inst [$block getInsts] {
      if {[regexp {^SDFHx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} break
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create D [[$inst findITerm D] getNet] CLK [[$inst findITerm CLK] getNet] QN [[$inst findITerm QN] getNet]]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$plain findITerm $pin] connect $net
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
  }
  cell_in_channel {
    set face [[$sram(mat_b0) getBBox] xMax]
    set y [[$sram(mat_b0) getBBox] yMin]
    foreach inst [$block getInsts] {
      if {[string match INVx* [[$inst getMaster] getName]]} break
    }
    $inst setLocation [expr {$face + [um_to_dbu 6.0]}] [expr {$y + [um_to_dbu 10.8]}]
  }
  overlapping_cell {
    foreach inst [$block getInsts] {
      if {[string match INVx* [[$inst getMaster] getName]]} break
    }
    set box [$sram(ref_b0_lo) getBBox]
    $inst setLocation [expr {[$box xMin] + [um_to_dbu 5.4]}] [expr {[$box yMin] + [um_to_dbu 10.8]}]
  }
  unpowered_cell {
    foreach inst [$block getInsts] {
      if {[string match INVx* [[$inst getMaster] getName]]} break
    }
    [$inst findITerm VDD] disconnect
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
