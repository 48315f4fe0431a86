# Scan chains stitched by location on the placed database
source $::env(FLOW_DIR)/lib.tcl
read_stage place
read_kit_views
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set started [clock seconds]
set core_chains 7
set config_chain 7

# The port behind a net, through buffers, inverters and clock gates, as
# {port inversions}; empty where logic of any other kind drives the net
proc net_source {net} {
  global net_sources
  set id [$net getId]
  if {[info exists net_sources($id)]} {
    return $net_sources($id)
  }
  set source {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {$source ne {} || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set input [$inst findITerm CLK]
      set inversion 0
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set input [$inst findITerm A]
      set inversion 0
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set input [$inst findITerm A]
      set inversion 1
    } else {
      continue
    }
    if {[$input getNet] eq "NULL"} continue
    set upstream [net_source [$input getNet]]
    if {$upstream ne {}} {
      set source [list [lindex $upstream 0] [expr {[lindex $upstream 1] + $inversion}]]
    }
  }
  set net_sources($id) $source
  return $source
}

proc pin_source {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [net_source $net]
}

# Scan flops by clock port
set clock_flops [dict create clk {} cfg_clk {}]
set stray {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} continue
  if {[$inst findITerm SI] eq "NULL"} {
    lappend stray "[$inst getName] ([$master getName], no scan input)"
    continue
  }
  incr scan_flops
  set clock [lindex [pin_source $inst CLK] 0]
  if {![dict exists $clock_flops $clock]} {
    lappend stray "[$inst getName] (clocked from '$clock')"
    continue
  }
  set enable [pin_source $inst SE]
  if {$enable ne {scan_en 0}} {
    lappend stray "[$inst getName] (scan enable from '$enable')"
    continue
  }
  set location [$inst getLocation]
  dict lappend clock_flops $clock [list $inst [dbu_to_um [lindex $location 0]] [dbu_to_um [lindex $location 1]]]
}
if {[llength $stray]} {
  error "[llength $stray] flops fit no chain: [lrange $stray 0 9]"
}

# Serpentine through strips of a set of flops {inst x y}, east or west.
# N flops spread over W x H cost about w/3 a link across strips of width
# w, plus one turn of H per strip, which is least at w = sqrt(3 W H / N).
proc serpentine {flops eastward} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip_width [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {int(floor([lindex $flop 1] / $strip_width))}] $flop
  }
  set columns [lsort -integer [dict keys $strips]]
  if {!$eastward} {
    set columns [lreverse $columns]
  }
  set order {}
  set upward 1
  foreach column $columns {
    set strip [lsort -real -index 2 [dict get $strips $column]]
    if {!$upward} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
    set upward [expr {!$upward}]
  }
  return $order
}

# One band: east through its lower half and back west through its upper
# half, so that both ends of the chain lie at the west edge with the scan
# pins
proc band_order {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lrange $flops 0 [expr {$half - 1}]]
  set upper [lrange $flops $half end]
  set order {}
  if {[llength $lower]} {
    lappend order {*}[serpentine $lower 1]
  }
  if {[llength $upper]} {
    lappend order {*}[serpentine $upper 0]
  }
  return $order
}

# Chains 0 to 6: clk flops in bands of equal count from south to north
set chains [dict create]
set core_flops [lsort -real -index 2 [dict get $clock_flops clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [list clk [band_order [lrange $core_flops $first $last]]]
}
dict set chains $config_chain [list cfg_clk [band_order [dict get $clock_flops cfg_clk]]]

# A synchronizer's first stage samples an asynchronous pin and must not
# drive a scan output. At a chain's end it trades places with the flop
# before it.
set first_stage {^u_(core|cfg)_reset_sync\.stage1\y}
dict for {chain entry} $chains {
  lassign $entry clock flops
  if {[llength $flops] == 0} {
    error "chain $chain ($clock) is empty"
  }
  if {[regexp $first_stage [[lindex $flops end 0] getName]]} {
    if {[llength $flops] < 2} {
      error "chain $chain holds only the synchronizer flop [[lindex $flops end 0] getName]"
    }
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    puts "chain $chain: [[lindex $flops end-1 0] getName] moved away from the chain end"
    dict set chains $chain [list $clock $flops]
  }
}

# Chain heads: scan_in[k] drives the first scan input through a port buffer
set placeholder_nets {}
set port_buffers 0
dict for {chain entry} $chains {
  set flop [lindex $entry 1 0 0]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$port_net getITerms]
  set port_buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  if {$port_buffer ne "" && [regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    set head_net [[$port_buffer findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set head_net $port_net
  } else {
    error "scan_in\[$chain\] already drives [llength $loads] pins"
  }
  set scan_input [$flop findITerm SI]
  lappend placeholder_nets [[$scan_input getNet] getName]
  $scan_input disconnect
  $scan_input connect $head_net
  if {$head_net eq $port_net} {
    set pin [[lindex [$port_net getBTerms] 0] getBBox]
    insert_buffer -net [$port_net getName] -buffer_cell $buffer_cell -buffer_name input_scan_in_$chain \
      -net_name scan_in_${chain}_buffered \
      -location [list [dbu_to_um [$pin xCenter]] [dbu_to_um [$pin yCenter]]]
    incr port_buffers
  }
}

# Links: each scan input takes the output of the flop before it
set link_lengths [dict create]
dict for {chain entry} $chains {
  set flops [lindex $entry 1]
  set lengths {}
  for {set position 1} {$position < [llength $flops]} {incr position} {
    lassign [lindex $flops [expr {$position - 1}]] previous previous_x previous_y
    lassign [lindex $flops $position] inst x y
    set scan_input [$inst findITerm SI]
    lappend placeholder_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    lappend lengths [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
  }
  dict set link_lengths $chain $lengths
}

# Chain tails: the last flop replaces the tie cell behind scan_out[k],
# ahead of the port buffer if placement inserted one
set removed_ties 0
dict for {chain entry} $chains {
  set tail_net [[[lindex $entry 1 end 0] findITerm QN] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set sink $port
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set sink [$driver_inst findITerm A]
      set net [$sink getNet]
    } elseif {[string match TIE* $master_name]} {
      break
    } else {
      error "scan_out\[$chain\] is driven by [$driver_inst getName] ($master_name), not by a tie cell"
    }
  }
  $sink disconnect
  $sink connect $tail_net
  if {$driver ne "" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    incr removed_ties
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Repair buffers that drove only placeholder scan inputs now drive nothing
set removed_buffers 0
while {[llength $placeholder_nets]} {
  set placeholder_nets [lassign $placeholder_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_buffers
  if {$input ne "NULL"} {
    lappend placeholder_nets [$input getName]
  }
}
puts "stitch: $removed_ties tie cells and $removed_buffers unloaded buffers removed"

# The chain ends reach the scan pins in the south-west corner from
# anywhere on the die, so their nets need repair like any other.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
set repair_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_connect

# Each chain traced back from its scan output through the database must
# reach its own scan input through exactly the planned flops, on one clock
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

array unset net_sources
set placed [dict create]
dict for {chain entry} $chains {
  lassign $entry clock flops
  set traced {}
  set source [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {[lindex $source 0] eq "pin"} {
    set iterm [lindex $source 1]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "QN" || [$inst findITerm SI] eq "NULL"} {
      error "chain $chain: [$inst getName] ([[$inst getMaster] getName]) drives the chain, not a scan flop"
    }
    if {[dict exists $placed $inst]} {
      error "chain $chain: [$inst getName] is in chain [dict get $placed $inst] too"
    }
    set flop_clock [lindex [pin_source $inst CLK] 0]
    if {$flop_clock ne $clock} {
      error "chain $chain ($clock) mixes clocks: [$inst getName] is on '$flop_clock'"
    }
    dict set placed $inst $chain
    lappend traced $inst
    set source [source_of [[$inst findITerm SI] getNet]]
  }
  if {$source ne [list port "scan_in\[$chain\]"]} {
    error "chain $chain: traced back to '$source', not to scan_in\[$chain\]"
  }
  if {[lreverse $traced] ne [lmap flop $flops { lindex $flop 0 }]} {
    error "chain $chain: [llength $traced] flops traced, [llength $flops] planned, or in another order"
  }
  if {[regexp $first_stage [[lindex $traced 0] getName]]} {
    error "chain $chain ends on the synchronizer flop [[lindex $traced 0] getName]"
  }
}
if {[dict size $placed] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $placed]}] of $scan_flops scan flops are in no chain"
}

# Chain report and the chain list for the shift simulation, with the
# instance names as the netlist spells them
proc netlist_name {inst} {
  string map {\\ ""} [$inst getName]
}

set report [open $out/chains.rpt w]
set listing [open $out/chains.txt w]
puts $report "Scan chains stitched on the placed database. Link lengths are Manhattan distances between flop origins."
puts $report [format "%-5s  %-7s  %6s  %10s  %12s  %s" chain clock flops "links (um)" "longest (um)" "first flop / last flop"]
dict for {chain entry} $chains {
  lassign $entry clock flops
  set lengths [dict get $link_lengths $chain]
  set sum [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0.0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0.0}]
  puts $report [format "%-5d  %-7s  %6d  %10.1f  %12.1f  %s / %s" $chain $clock [llength $flops] $sum $longest \
    [netlist_name [lindex $flops 0 0]] [netlist_name [lindex $flops end 0]]]
  set position 0
  foreach flop $flops {
    puts $listing "$chain $position [netlist_name [lindex $flop 0]]"
    incr position
  }
}
foreach {label count} [list "tie cells removed" $removed_ties "unloaded buffers removed" $removed_buffers \
    "port buffers added" $port_buffers "cells added by repair" $repair_buffers] {
  puts $report [format "%-25s %d" $label $count]
}
close $report
close $listing
puts [format "stitch: %d scan flops in %d chains after %d s" $scan_flops [dict size $chains] [expr {[clock seconds] - $started}]]

write_stage
write_verilog $out/$design_name.v
