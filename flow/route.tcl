# Routing: global route without overflow, antennas, detailed route
source $::env(FLOW_DIR)/lib.tcl
read_stage cts
read_kit_views {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use [concat $dont_use_cells ICG*]
set_wire_parasitics
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set started [clock seconds]
proc step_done {step} {
  puts [format "%s done after %d s" $step [expr {[clock seconds] - $::started}]]
}

# Global route. The platform's 25% adjustment on every layer leaves
# room for the detailed router; an overflow stops the stage. There is
# no pin_access ahead of it, because detailed_route repeats that step
# in the same session (10 minutes at 90,000 cells).
# Clock nets from M5 up, the layer that the tree stage's estimate takes.
# From M4 they went round the SRAMs on M4 in run rel4, where one branch of
# the tree's west half read 107.0 ps at global route against 36.7 ps on
# the estimate; on the same database M5 to M7 cut the registers' arrival
# range from 147 to 87 ps and the worst setup slack from -117.7 to
# -91.8 ps at global route, before repair.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M5-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25
if {[catch {
  global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose
} message]} {
  puts "ERROR: global routing failed or left overflow: $message (see $out/congestion.rpt)"
  write_db $out/${design_name}_overflow.odb
  exit 1
}
step_done "global route"

# Repair on global-route parasitics. The placement estimate after the
# tree read -75.6 ps where extraction later read -183.7 ps (run full-1),
# and the global route's layers and detours read -143.3 ps on the same
# database, so repair here sees most of what extraction will.
estimate_parasitics -global_routing
# The constraints again, now on the global route's parasitics, so that the
# port budgets count from the register that extraction will put at the
# clock's mean arrival (read with no wires at the top of this stage, they
# put rel7's reference 9.6 ps away from sign-off's: ref_data hold at FF
# read -12.7 ps on the global route where sign-off read -3.1 ps)
read_sdc $::env(SDC_FILE)
set grt_setup_before [sta::worst_slack -max -scene SS]
set grt_hold_before [sta::worst_slack -min -scene FF]
puts [format "global-route timing before repair: setup %.1f ps (SS), hold %.1f ps (FF)" $grt_setup_before $grt_hold_before]

# SRAM taps again, on the global route's parasitics. The tree stage picks
# each tap on the placement estimate, and the routed clock wires move the
# registers behind it: in run rel10 the matrix banks' leads at FF went from
# 57.4 and 57.8 ps at the tree to 73.2 and 74.8 ps routed, and the route
# stage's hold repair put 251 hold buffers on SRAM inputs (none but 6 at the
# tree). Each tap whose lead lies outside 35 to 55 ps, or whose inputs miss
# hold by the repair's margin, tries the ungated tree nets that bring the
# lead nearest its target (45 ps, or 55 ps where the inputs miss hold),
# each measured after an incremental global route of the two nets, and
# keeps the one of least cost: three times the lead's distance outside
# 32 to 58 ps plus the inputs' hold slack short of 20 ps. A first trial
# aimed at the lead alone took ref_b1_lo from +19.6 to -10.6 ps of hold.
proc grt_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend times $corner [$path arrival]
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}
proc grt_sram_sources {inst} {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set sources {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    lappend sources {*}[get_pins -of_objects $start -filter "is_clock == 1"]
  }
  return [list $inputs $sources]
}
proc grt_sram_state {inst inputs sources} {
  sta::worst_slack -min -scene FF
  set values {}
  foreach pin $sources {
    set arrival [grt_clock_arrival $pin]
    if {[dict exists $arrival FF]} { lappend values [dict get $arrival FF] }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lead [expr {$mean - [dict get [grt_clock_arrival [get_pins [$inst getName]/clk]] FF]}]
  set worst 1e9
  foreach pin $inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return [list $lead $worst $mean]
}
proc grt_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_tap_* [$inst getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend pending [$output getNet]
      set arrival [grt_clock_arrival [get_pins [$inst getName]/Y]]
      if {![dict exists $arrival FF]} continue
      lassign [$inst getLocation] x y
      lappend found [list [$output getNet] [dict get $arrival FF] [dbu_to_um $x] [dbu_to_um $y]]
    }
  }
  return $found
}
proc grt_tap_cost {lead hold} {
  set outside [expr {$lead < 32.0 ? 32.0 - $lead : ($lead > 58.0 ? $lead - 58.0 : 0.0)}]
  return [expr {3.0 * $outside + max(0.0, 20.0 - $hold)}]
}
proc grt_connect_tap {tap net} {
  global_route -start_incremental
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
  global_route -end_incremental
  estimate_parasitics -global_routing
}
# The step is off unless ROUTE_SRAM_TAPS is 1 (make route ROUTE_SRAM_TAPS=1):
# trial10 ran it to the global-route repair and the detailed route, and
# no whole make signoff has run it yet (runs/closure.rst).
if {[info exists ::env(ROUTE_SRAM_TAPS)] && $::env(ROUTE_SRAM_TAPS)} {
  set tap_stream [open $out/sram_taps_grt.rpt w]
  puts $tap_stream "SRAM taps on global-route parasitics: lead at FF (registers' mean less the SRAM's, ps) and worst hold slack at the SRAM's inputs at FF (ps)"
  puts $tap_stream [format "%-10s %8s %8s %-28s %8s %8s %8s %-28s" role lead hold net target new_lead new_hold new_net]
  set tree_nets [grt_tree_nets]
  set retapped 0
  dict for {role sram} [srams_by_role] {
    lassign [grt_sram_sources $sram] inputs sources
    set tap [[ord::get_db_block] findInst sram_tap_$role]
    if {$tap eq "NULL"} { error "SRAM $role: no tap buffer sram_tap_$role" }
    set current [[$tap findITerm A] getNet]
    lassign [grt_sram_state $sram $inputs $sources] lead hold mean
    set target [expr {$hold < 15.0 ? 55.0 : 45.0}]
    if {$lead >= 35.0 && $lead <= 55.0 && $hold >= 15.0} {
      puts $tap_stream [format "%-10s %8.1f %8.1f %-28s %8s" $role $lead $hold [$current getName] kept]
      continue
    }
    set tap_delay [expr {[dict get [grt_clock_arrival [get_pins [$sram getName]/clk]] FF] \
      - [dict get [grt_clock_arrival [get_pins [[[$current getFirstOutput] getInst] getName]/Y]] FF]}]
    set want [expr {$mean - $target - $tap_delay}]
    lassign [$tap getLocation] tx ty
    set tx [dbu_to_um $tx]
    set ty [dbu_to_um $ty]
    set ranked {}
    foreach entry $tree_nets {
      lassign $entry net arrival x y
      if {abs($x - $tx) + abs($y - $ty) > 120.0 || $net eq $current} continue
      lappend ranked [list [expr {abs($arrival - $want)}] $net]
    }
    set best [list [grt_tap_cost $lead $hold] $current $lead $hold]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
      set net [lindex $entry 1]
      grt_connect_tap $tap $net
      lassign [grt_sram_state $sram $inputs $sources] new_lead new_hold
      set cost [grt_tap_cost $new_lead $new_hold]
      puts [format "SRAM %s: %s gives lead %.1f ps, hold %.1f ps, cost %.1f" $role [$net getName] $new_lead $new_hold $cost]
      if {$cost < [lindex $best 0] - 0.5} {
        set best [list $cost $net $new_lead $new_hold]
      }
    }
    lassign $best miss net new_lead new_hold
    if {[[$tap findITerm A] getNet] ne $net} { grt_connect_tap $tap $net }
    if {$net ne $current} { incr retapped }
    puts $tap_stream [format "%-10s %8.1f %8.1f %-28s %8.1f %8.1f %8.1f %-28s" $role $lead $hold [$current getName] \
      $target $new_lead $new_hold [$net getName]]
  }
  close $tap_stream
  # The moved tap inputs leave their nets' parasitics marked invalid (EST-0104
  # in the first trial), so every net is estimated again
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts [format "SRAM taps on global-route parasitics: %d moved, setup %.1f ps (SS)" $retapped [sta::worst_slack -max -scene SS]]
  step_done "SRAM taps on global-route parasitics"
}
# Slew repair with the test enables free, as in placement and the tree,
# so that their fan-out is repaired too. The global route's estimate
# reads slew under extraction on long nets (run rel2 kept 95 pins over
# 0.32 ns at SS at sign-off, up to 0.360 ns, after this repair), so the
# repair aims 15% under the limit. Legalization searches wide, because a
# buffer on a long wire can land in the matrix channel, which has no
# rows, over 27 um from a site (DPL-0036 in run rel5's first attempt).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement -max_displacement {2000 300}
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -verbose
step_done "setup repair"

# Useful skew on the launch side. Where setup still fails after the
# repair, a launch register whose own inputs keep a reserve moves from its
# leaf buffer's output to that buffer's input net, and so launches one
# leaf buffer's delay earlier. The leaf is a buffer, so the register sees
# the same clock and the same gate as before. In run rel5 all 13 setup
# misses at sign-off (lane operand, -21.9 ps) came from the sequencer's
# index copies, launched 85 ps after the lane's operand registers from the
# tree's late north-west corner, with 84 ps of setup slack at their own
# inputs. On rel5's final database with its SPEF, this step moved two of
# those copies and the combiner's pair index in two rounds (a leaf buffer,
# about 35 ps each), and the worst setup slack went from -21.9 to +0.2 ps
# (not yet routed: the moved registers' nets kept their old wiring).
proc launch_skew_moves {input_reserve per_parent limit} {
  set block [ord::get_db_block]
  set moves {}
  set seen [dict create]
  # Path objects last only until the next timing query, so their
  # start registers and slacks are read first
  set starts {}
  foreach path [find_timing_paths -path_delay max -scene SS -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    lappend starts [list [lindex [get_cells -of_objects $start] 0] [get_property $path slack]]
  }
  foreach start $starts {
    lassign $start cell path_slack
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    # One leaf buffer's delay at most: a register moves once
    if {[dict exists $seen $name] || [dict exists $::skew_moved $name]} continue
    dict set seen $name 1
    set ck [$inst findITerm CLK]
    if {$ck eq "NULL"} continue
    set leaf_net [$ck getNet]
    if {$leaf_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} continue
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set leaf_cell [get_lib_cells -quiet -of_objects [get_cells [$leaf getName]]]
    if {![llength $leaf_cell] || ![get_property [lindex $leaf_cell 0] is_buffer]} continue
    set leaf_input [$leaf findITerm A]
    if {$leaf_input eq "NULL"} continue
    set parent [$leaf_input getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} continue
    set parent_name [$parent getName]
    if {[dict exists $::skew_per_net $parent_name] && [dict get $::skew_per_net $parent_name] >= $per_parent} continue
    set leaf_delay [expr {[get_property [get_pins $name/CLK] arrival_max_rise] \
      - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
    # The reserve holds on every data input, the scan input too
    set input_slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $input_slack} { set input_slack $slack }
    }
    if {$input_slack - $leaf_delay < $input_reserve} continue
    lappend moves [list $inst $parent $leaf $leaf_delay $input_slack $path_slack]
    dict incr ::skew_per_net $parent_name
    if {[llength $moves] >= $limit} break
  }
  set stream [open $::out/launch_skew.rpt a]
  foreach move $moves {
    lassign $move inst parent leaf leaf_delay input_slack path_slack
    set ck [$inst findITerm CLK]
    $ck disconnect
    $ck connect $parent
    dict set ::skew_moved [$inst getName] 1
    puts $stream [format "%-60s %-28s %8.1f %8.1f %8.1f" [$inst getName] [$leaf getName] $leaf_delay $input_slack $path_slack]
  }
  close $stream
  return [llength $moves]
}
# Rounds, since only the worst path to each endpoint names its launch
# register: a register whose paths come second shows once the first moved.
set stream [open $out/launch_skew.rpt w]
puts $stream "Launch registers moved to their leaf buffer's input net (slacks at SS on global-route parasitics, ps)"
puts $stream [format "%-60s %-28s %8s %8s %8s" register "leaf buffer" "leaf" "inputs" "path"]
close $stream
set skew_moves 0
set skew_moved [dict create]
# Registers moved onto each clock net, over all rounds: in rel7 the cap
# held per round only, and four rounds put 32 pins on clknet_6_22, whose
# extra load made the combiner's chain sum the worst path (-16.9 ps)
set skew_per_net [dict create]
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set moved [launch_skew_moves 20.0 8 32]
  global_route -end_incremental
  # The moved clock pins leave their nets' parasitics marked invalid, and
  # the resizer then stops (EST-0104, run rel6's first attempt) unless
  # every net is estimated again, here from placement first
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  incr skew_moves $moved
  puts [format "useful skew, round %d: %d launch registers moved, setup %.1f ps (SS)" \
    $round $moved [sta::worst_slack -max -scene SS]]
  if {$moved == 0} break
}
set stream [open $out/launch_skew.rpt a]
puts $stream "moved $skew_moves"
close $stream
if {$skew_moves > 0} {
  repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer" -verbose
}
step_done "useful skew"

# Slew again after the setup repair, whose buffer removal merges fan-out
# trees: in run rel5 the matrix bank select's BUFx10 drove 48 inputs after
# the tree and 69 after this stage, and its inputs read 0.345 ns on the
# global route's parasitics and 0.382 ns extracted, against 0.32. The
# global route's estimate read 1.01 times the extracted slew at the median
# and 1.14 at the 90th percentile over rel5's 1,195 nets above 0.15 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15
estimate_parasitics -global_routing
step_done "slew repair after setup repair"

# Split of slow high-fanout nets. The global route's estimate reads slew
# under extraction most on nets with many loads spread over a wide box:
# rel7's 56-input matrix select net (place6973, BUFx5) read 269.6 ps at
# its worst input on the global route, under the repair's 272 ps aim
# (0.32 ns less 15%), and 325.8 ps extracted. Each net with at least
# min_loads inputs whose worst input reads over threshold ps keeps the
# half of its inputs nearest its driver; a new buffer at the centroid of
# the far half drives the rest.
proc split_slow_nets {threshold min_loads buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} { error "split_slow_nets: no master $buffer_master" }
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads {}
    set driver "NULL"
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it } elseif {[$it isInputSignal]} { lappend loads $it }
    }
    if {$driver eq "NULL" || [llength $loads] < $min_loads} continue
    set worst 0
    foreach it $loads {
      set slew [get_property [get_pins [$it getName]] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $threshold} { lappend targets [list $net $driver $loads $worst] }
  }
  set split 0
  set stream [open $::out/split_nets.rpt w]
  puts $stream "Nets split for slew (worst input slew at SS on global-route parasitics, ps)"
  foreach target $targets {
    lassign $target net driver loads worst
    lassign [$driver getAvgXY] found dx dy
    set ranked {}
    foreach it $loads {
      lassign [$it getAvgXY] found x y
      lappend ranked [list $it [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    set ranked [lsort -real -index 1 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sx 0; set sy 0
    foreach r $far { set sx [expr {$sx + [lindex $r 2]}]; set sy [expr {$sy + [lindex $r 3]}] }
    set cx [expr {round($sx / [llength $far])}]
    set cy [expr {round($sy / [llength $far])}]
    set name "split_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    foreach r $far {
      set it [lindex $r 0]
      $it disconnect
      $it connect $new_net
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set it [$buffer findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "INPUT"} { $it connect $net } else { $it connect $new_net }
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    puts $stream [format "%-24s %4d inputs %7.1f ps  -> %s drives %d at (%.1f, %.1f) um" [$net getName] \
      [llength $loads] $worst $name [llength $far] [dbu_to_um $cx] [dbu_to_um $cy]]
    incr split
  }
  puts $stream "split $split"
  close $stream
  return $split
}
global_route -start_incremental
set split_nets [split_slow_nets 250 32 BUFx4_ASAP7_75t_L]
detailed_placement -max_displacement {2000 300}
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
# Setup again, without buffer removal, which would merge the split nets
# back. A broadcast net's far half is often on a critical path: on rel7's
# tree database the forget weight's split (net9163, 28 inputs on a BUFx4,
# 113.5 ps) made the normalizer queue the worst path at -29.6 ps on the
# global route, where rel7 had read -24.6 ps.
if {$split_nets > 0} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -sequence "vt_swap,sizeup,swap,buffer" -verbose
  unset_case_analysis [get_ports {scan_en test_mode}]
}
step_done "split of slow high-fanout nets"

# Hold margin: in run rel3 this repair ended at +4.4 ps at FF on the
# global route's parasitics and extraction then read -10.7 ps, so the
# margin covers that 15 ps. The enables are free and their own paths are
# repaired too, because shift mode times scan_en from its port.
unset_case_analysis [get_ports {scan_en test_mode}]
# Scan inputs with 8 ps (lib.tcl, repair_hold_two_pass)
repair_hold_two_pass 15 8
global_route -start_incremental
detailed_placement -max_displacement {2000 300}
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
estimate_parasitics -global_routing
write_guides $out/route.guide
set_case_analysis 0 [get_ports {scan_en test_mode}]
set grt_setup [sta::worst_slack -max -scene SS]
set grt_hold [sta::worst_slack -min -scene FF]
puts [format "global-route timing after repair: setup %.1f ps (SS), hold %.1f ps (FF)" $grt_setup $grt_hold]
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/grt_paths.rpt
step_done "global-route repair"
# Trials stop here with ROUTE_GRT_ONLY=1, to judge a change at global route
# before paying for the detailed route; the database is saved apart.
if {[info exists ::env(ROUTE_GRT_ONLY)] && $::env(ROUTE_GRT_ONLY)} {
  write_db $out/${design_name}_grt.odb
  exit 0
}

# Antennas. The technology LEF states no antenna rules for ASAP7, so
# check_antennas has nothing to judge and the kit has no diode cell.
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules == 0} {
  puts "antennas: the technology LEF has no antenna rules on any layer, so there is nothing to check or repair"
} else {
  set antenna_violations [check_antennas -report_file $out/antenna.rpt]
  if {$antenna_violations > 0} {
    puts "ERROR: $antenna_violations nets break antenna rules and the flow has no diode cell for them"
    exit 1
  }
}

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_stage
step_done "detailed route"

# Router's markers. Wire length comes from the sign-off's routing check.
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set stream [open $out/route_drc.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $stream
}
set summary [open $out/route.rpt w]
puts $summary [format "global route overflow        0"]
puts $summary [format "setup slack at global route  %.1f ps before repair, %.1f ps after (SS)" $grt_setup_before $grt_setup]
puts $summary [format "hold slack at global route   %.1f ps before repair, %.1f ps after (FF)" $grt_hold_before $grt_hold]
puts $summary [format "launch registers moved       %d (useful skew, launch_skew.rpt)" $skew_moves]
puts $summary [format "nets split for slew          %d (split_nets.rpt)" $split_nets]
puts $summary [format "detailed route violations    %d" $violations]
close $summary
step_done "reports"
