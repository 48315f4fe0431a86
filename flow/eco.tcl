# ECO on the routed database: threshold swaps chosen on extracted parasitics
source $::env(FLOW_DIR)/lib.tcl
read_stage route
read_kit_views {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set_dont_use [concat $dont_use_cells ICG*]
set_wire_parasitics
# Clock nets from M5 up, as in the route stage
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M5-$signal_layer_max
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set started [clock seconds]
proc step_done {step} {
  puts [format "%s done after %d s" $step [expr {[clock seconds] - $::started}]]
}

# Extraction with the kit's rules file. The technology LEF gives the cuts
# no resistance, so they take the platform's values, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(STAGE_DIR)/$name.spef
  }
}

# Setup at SS with the test enables held, hold at both corners with them free
proc timing_summary {label} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::worst_slack -max -scene SS]
  set tns [sta::total_negative_slack -max -scene SS]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold_ff [sta::worst_slack -min -scene FF]
  set hold_ss [sta::worst_slack -min -scene SS]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps FF / %.1f ps SS, %d slew and %d capacitance misses" \
    $label $setup $tns $hold_ff $hold_ss $slew $cap]
  return [list $setup $tns $hold_ff $hold_ss $slew $cap]
}

extract_routed before
# The port budgets count from the register at the clock's mean arrival,
# which the constraints pick when they are read: read again on the
# extracted parasitics, they pick the register that sign-off picks. Read
# before extraction, they gave ref_data[30] a hold slack of -12.7 ps at
# FF on rel7's final database where sign-off read -3.1 ps, and the ECO
# read every hold path at +2.1 ps or more.
read_sdc $::env(SDC_FILE)
set before [timing_summary "extracted, before the ECO"]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/before_paths.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
step_done "extraction"

# Threshold swaps only. Cells of the three flavours share their
# footprint and pin shapes, so a swap needs no new routing. Moves that
# change connections or footprints (pin swaps, sizing, buffers, clones)
# stay in the route stage, ahead of detailed routing: an incremental
# detailed route after them on run full-1's database began with over
# two million violations in its first pass.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# The global router watches every master swap once a database is loaded,
# and crashes on the first one (signal 11 in addDirtyNet) unless its
# incremental mode has been started. The swaps leave every wire as it is,
# so the incremental run is never ended.
global_route -start_incremental
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold by threshold swaps
# A path that misses hold gets the next slower flavour (SL to L, L to R)
# on its cells, nearest the endpoint first. A swap stays only while every
# path through the cell keeps the setup reserve, and an endpoint that no
# swap can mend is left for the report.
set hold_target 2.0
set setup_reserve 10.0
set slower_flavour {SL L L R}

proc slower_master {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base tag]} { return "" }
  if {![dict exists $::slower_flavour $tag]} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $::slower_flavour $tag]]
  if {$master eq "NULL"} { return "" }
  return $master
}

proc output_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cell names on the worst hold path to a pin, nearest the endpoint first.
# Path objects are dropped at the next netlist change, so only names are kept.
proc hold_path_cells {endpoint} {
  set end [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
  set cells {}
  foreach point [lrange [get_property $end points] 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
  }
  return [lreverse $cells]
}

# Setup by useful skew in the routed clock tree
# The paths that still miss after repair_timing's data-path swaps are
# launched at late leaves and captured at early ones: in run rel8
# index_copy[4] launched at 493 ps and lane 0's op_a_q[0] captured at
# 422 ps (SS), 71 ps of the tree's spread against the path, and the
# capturing SDFHx1 on LVT took 21.8 ps of setup time. The clock tree's
# cells keep their footprint and pins through a threshold swap too, so
# arrivals can move without new routing. For each register pair that misses, the step tries
# the next faster flavour on the capturing register (a shorter setup
# time), on the launching register and on each clock cell of the launch
# branch below the cell that the two branches share, and the next slower
# flavour on each clock cell of the capture branch below it. A move stays
# only if the worst setup slack at SS rises, or the total negative slack
# falls while the worst stays, and the worst hold slack at FF and at SS
# stays at the hold target or at its value before the move with no new
# negative hold slack (the total at each corner kept); a slower
# clock cell must also keep the slew at its loads within clock_slew_limit.
# The moves are timed with the test enables held; the same moves are timed
# again with them free at the end of the step, and the last ones are
# undone while the hold slack there falls below where it stood. The tree
# is built on LVT; the cells that this step moves off it are listed with
# the slacks after each move in skew_moves.rpt.
set setup_goal 1.0
set clock_slew_limit 45.0
set faster_flavour {R L L SL}
set skew_rounds 12

proc flavour_master {master_name flavours} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base tag]} { return "" }
  if {![dict exists $flavours $tag]} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $flavours $tag]]
  if {$master eq "NULL"} { return "" }
  return $master
}

# Clock cells from a register up to the clock port, nearest the register first
proc clock_chain {inst} {
  set chain {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set in_net ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set in_net $net
      break
    }
    if {$in_net eq ""} break
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend chain $inst
  }
  return $chain
}

proc worst_clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc skew_state {} {
  return [list [sta::worst_slack -max -scene SS] [sta::total_negative_slack -max -scene SS] \
            [sta::worst_slack -min -scene FF] [sta::worst_slack -min -scene SS] \
            [sta::total_negative_slack -min -scene FF] [sta::total_negative_slack -min -scene SS]]
}

# Whether the hold slack after a move keeps the rule: the worst at FF and
# SS at the hold target or where it stood, and no new negative hold slack
proc hold_kept {old new} {
  lassign $old - - hold_ff hold_ss hold_tns_ff hold_tns_ss
  lassign $new - - hold_ff2 hold_ss2 hold_tns_ff2 hold_tns_ss2
  set target $::hold_target
  return [expr {$hold_ff2 >= min($target, $hold_ff) - 0.01 && $hold_ss2 >= min($target, $hold_ss) - 0.01 &&
                $hold_tns_ff2 >= $hold_tns_ff - 0.05 && $hold_tns_ss2 >= $hold_tns_ss - 0.05}]
}

# Whether the state after a move is better than the one before it
proc skew_better {old new} {
  lassign $old wns tns
  lassign $new wns2 tns2
  if {![hold_kept $old $new]} { return 0 }
  if {$wns2 > $wns + 0.05} { return 1 }
  if {$wns2 >= $wns - 0.01 && $tns2 > $tns + 0.05} { return 1 }
  return 0
}


# Hold with the test enables free: the worst slack at FF and SS and the
# scan inputs below the hold target
proc free_hold_state {} {
  set scan_inputs {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max [expr {$::hold_target - 0.001}]] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[string match */SI $pin]} { lappend scan_inputs $pin }
  }
  return [list [sta::worst_slack -min -scene FF] [sta::worst_slack -min -scene SS] [lsort -unique $scan_inputs]]
}

# Slew by threshold swaps
# A pin over the slew limit gets the next faster flavour on its net's
# driver, kept only if the number of pins over the limit falls while the
# worst setup slack at SS stays and the worst hold slack at FF and SS
# keeps the rule of the skew moves below. In rel8 the two pins left were
# on one net of 57 um from an SDFHx1 flop, 1.4 ps over the limit.
proc slew_violators {} {
  set file [file join $::out slew_violators.tmp]
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  file delete $file
  return $pins
}

set skew_moves {}
set free_hold_start [free_hold_state]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set state [skew_state]
set slew_pins [slew_violators]
puts "slew: [llength $slew_pins] pins over the limit"
set slew_tried {}
foreach pin_name $slew_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[lsearch -exact $slew_tried $inst] >= 0} continue
  lappend slew_tried $inst
  set old [$inst getMaster]
  set new [flavour_master [$old getName] $faster_flavour]
  if {$new eq ""} continue
  set count [sta::max_slew_violation_count]
  $inst swapMaster $new
  set next [skew_state]
  if {[sta::max_slew_violation_count] < $count && [lindex $next 0] >= [lindex $state 0] - 0.01 &&
      [hold_kept $state $next]} {
    set state $next
    lappend skew_moves [list $inst $old slew]
    puts "slew: [$inst getName] from [$old getName] to [$new getName], [sta::max_slew_violation_count] pins left"
  } else {
    $inst swapMaster $old
  }
}

puts [format "skew: start, setup %.1f ps (TNS %.1f ps), hold %.1f ps FF / %.1f ps SS" {*}$state]
set stream [open $out/skew_moves.rpt w]
puts $stream "Useful skew and setup times by threshold swaps (slacks at SS after each move, ps)"
puts $stream [format "%-6s %-58s %-26s %-26s %8s %8s %8s" round cell from to setup TNS hold_FF]

# The port budgets count from a reference register, the one the
# constraints pick at the clock's mean arrival when they are read. That
# register and its clock cells take no move: a swap there moves every
# port path's budget with it, while sign-off picks its register afresh on
# the final database. In run rel12's first ECO the root buffer
# clkbuf_0_clk's swap moved the reference register 9 ps earlier, and
# the input paths' +0.7 ps after the moves read -11.2 ps with the
# constraints read again (their mean moved 3.1 ps).
proc reference_cells {} {
  set cells {}
  foreach key [array names ::clock_arrival::chosen] {
    set inst [sta::sta_to_db_inst [$::clock_arrival::chosen($key) instance]]
    lappend cells $inst {*}[clock_chain $inst]
  }
  return [lsort -unique $cells]
}

# Two passes: after the first, the constraints are read again, so that
# the reference registers are those at the mean after the moves, and the
# rounds go on from there.
set round 0
foreach pass {1 2} {
set frozen [reference_cells]
puts "skew: pass $pass, [llength $frozen] reference cells held"
for {set pass_round 1} {$pass_round <= $skew_rounds} {incr pass_round} {
  incr round
  set ends [find_timing_paths -path_delay max -scene SS -group_path_count 50 -endpoint_path_count 1 \
              -slack_max [expr {$setup_goal - 0.001}]]
  if {[llength $ends] == 0} break
  set pairs {}
  foreach end $ends {
    set ends_of {}
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $pin is_port]} {
        lappend ends_of ""
      } else {
        lappend ends_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
    lappend pairs $ends_of
  }
  set moved 0
  foreach pair $pairs {
    lassign $pair launch capture
    set launch_chain {}
    set capture_chain {}
    set candidates {}
    if {$capture ne ""} {
      set capture_chain [clock_chain $capture]
      lappend candidates [list $capture $::faster_flavour 0]
    }
    if {$launch ne ""} {
      set launch_chain [clock_chain $launch]
      lappend candidates [list $launch $::faster_flavour 0]
    }
    foreach cell $launch_chain {
      if {[lsearch -exact $capture_chain $cell] >= 0} break
      lappend candidates [list $cell $::faster_flavour 0]
    }
    foreach cell $capture_chain {
      if {[lsearch -exact $launch_chain $cell] >= 0} break
      lappend candidates [list $cell $::slower_flavour 1]
    }
    foreach candidate $candidates {
      lassign $candidate inst flavours check_slew
      if {[lsearch -exact $frozen $inst] >= 0} continue
      set old [$inst getMaster]
      set new [flavour_master [$old getName] $flavours]
      if {$new eq ""} continue
      $inst swapMaster $new
      set next [skew_state]
      if {[skew_better $state $next] && (!$check_slew || [worst_clock_load_slew $inst] <= $clock_slew_limit)} {
        set state $next
        lappend skew_moves [list $inst $old skew]
        puts $stream [format "%-6d %-58s %-26s %-26s %8.1f %8.1f %8.1f" $round [$inst getName] \
          [$old getName] [$new getName] {*}[lrange $state 0 2]]
        incr moved
        break
      }
      $inst swapMaster $old
    }
  }
  puts [format "skew: round %d, %d moves, setup %.1f ps (TNS %.1f ps), hold %.1f ps FF / %.1f ps SS" $round $moved {*}$state]
  if {$moved == 0} break
}
read_sdc $::env(SDC_FILE)
set state [skew_state]
puts [format "skew: constraints read again after pass %d, setup %.1f ps (TNS %.1f ps), hold %.1f ps FF / %.1f ps SS" $pass {*}$state]
if {[lindex $state 0] >= $setup_goal} break
}

# cfg_clk against clk, and the SRAM taps, by threshold swaps
# The tree stage balances cfg_clk's mean insertion at SS against clk's
# with a chain of delay buffers at cfg_clk's root, and chooses each SRAM's
# tap, on estimated wires; on the routed wires clk ran later (rel8:
# cfg_clk's mean 19.3 ps before clk's, target 10 ps; four SRAM leads at
# FF outside 30 to 60 ps). The chain's stages take the slower flavour
# (about 7.5 ps each at SS on trial9's database), or the faster where
# cfg_clk runs late, one at a time while the gap narrows; each SRAM's own
# tap buffer takes the faster flavour where its lead is short of the
# window and the slower where it is past it, once, kept only if the lead
# comes nearer the window. Both keep the hold rule of the skew moves and
# the worst setup slack at SS at the setup goal or where it stood. The
# means count from each clock's port pin, so that cfg_clk's source
# latency (the divider outside the block) stays out, as in the figures.
set balance_target 2.0
set tap_lead_window {30.0 60.0}

# Clock arrival at a pin by corner in ps, midway between early and late
proc clock_arrival {pin} {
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

proc mean_arrival {pins corner} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {[dict exists $arrival $corner]} { lappend values [dict get $arrival $corner] }
  }
  if {![llength $values]} {
    error "no propagated clock arrival at [llength $pins] pins at $corner"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Flop clock pins of one clock, clock gates and SRAMs aside
proc register_clock_pins {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    lappend found {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  return $found
}

# Mean insertion at SS from the clock's port pin
proc tree_mean {pins clock} {
  set port [dict get [clock_arrival [sta::find_pin $clock]] SS]
  return [expr {[mean_arrival $pins SS] - $port}]
}

# An SRAM's lead at FF: the mean arrival of the registers that drive its
# inputs less the arrival at its clock pin
proc sram_sources {inst} {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set sources {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    lappend sources {*}[get_pins -of_objects $start -filter "is_clock == 1"]
  }
  return $sources
}
proc sram_lead {inst sources} {
  return [expr {[mean_arrival $sources FF] - [dict get [clock_arrival [get_pins [$inst getName]/clk]] FF]}]
}
proc window_distance {lead} {
  lassign $::tap_lead_window low high
  return [expr {$lead < $low ? $low - $lead : ($lead > $high ? $lead - $high : 0.0)}]
}

proc balance_kept {old new} {
  return [expr {[lindex $new 0] >= min($::setup_goal, [lindex $old 0]) - 0.01 && [hold_kept $old $new]}]
}

set clk_mean [tree_mean [register_clock_pins clk] clk]
set cfg_pins [register_clock_pins cfg_clk]
set cfg_gap_before [expr {[tree_mean $cfg_pins cfg_clk] - $clk_mean}]
set cfg_gap $cfg_gap_before
puts [format "cfg_clk: %.1f ps against clk at SS" $cfg_gap]
set chain {}
foreach inst [$block getInsts] {
  if {[string match cfg_clk_delay_* [$inst getName]]} { lappend chain $inst }
}
foreach inst $chain {
  if {abs($cfg_gap) <= $balance_target} break
  set old [$inst getMaster]
  set new [flavour_master [$old getName] [expr {$cfg_gap < 0 ? $slower_flavour : $faster_flavour}]]
  if {$new eq ""} continue
  $inst swapMaster $new
  set next [skew_state]
  set gap [expr {[tree_mean $cfg_pins cfg_clk] - $clk_mean}]
  if {abs($gap) < abs($cfg_gap) && [balance_kept $state $next]} {
    set state $next
    set cfg_gap $gap
    lappend skew_moves [list $inst $old cfg_clk]
    puts $stream [format "%-6s %-58s %-26s %-26s %8.1f %8.1f %8.1f  cfg_clk %+.1f ps" cfg_clk [$inst getName] \
      [$old getName] [$new getName] {*}[lrange $state 0 2] $gap]
  } else {
    $inst swapMaster $old
  }
}
puts [format "cfg_clk: %.1f ps against clk at SS after the chain's swaps" $cfg_gap]

set tap_leads_before {}
set tap_leads {}
dict for {role sram} [srams_by_role] {
  set sources [sram_sources $sram]
  set lead [sram_lead $sram $sources]
  dict set tap_leads_before $role $lead
  dict set tap_leads $role $lead
  if {[window_distance $lead] == 0.0} continue
  set tap [[[$sram findITerm clk] getNet] getFirstOutput]
  if {$tap eq "NULL"} continue
  set tap [$tap getInst]
  set old [$tap getMaster]
  set new [flavour_master [$old getName] [expr {$lead < [lindex $tap_lead_window 0] ? $faster_flavour : $slower_flavour}]]
  if {$new eq ""} continue
  $tap swapMaster $new
  set next [skew_state]
  set moved_lead [sram_lead $sram $sources]
  if {[window_distance $moved_lead] < [window_distance $lead] && [balance_kept $state $next]} {
    set state $next
    dict set tap_leads $role $moved_lead
    lappend skew_moves [list $tap $old tap]
    puts $stream [format "%-6s %-58s %-26s %-26s %8.1f %8.1f %8.1f  %s lead %.1f ps at FF" tap [$tap getName] \
      [$old getName] [$new getName] {*}[lrange $state 0 2] $role $moved_lead]
  } else {
    $tap swapMaster $old
  }
}
dict for {role lead} $tap_leads {
  puts [format "SRAM %s: lead %.1f ps at FF (before the swaps %.1f ps)" $role $lead [dict get $tap_leads_before $role]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
# The same moves with the test enables free: undo the last ones while the
# hold slack falls below the target and below where it stood
# A new scan input with negative hold slack undoes the last move on the
# clock path of its launching or capturing flop, or on either flop, and only
# then the last move. Undoing the last move first took back 54 of 58
# moves in run rel11 for one scan input that a root buffer's swap had
# moved, and left setup at -47.9 ps.
proc clock_ancestry {inst} {
  if {$inst eq "NULL"} { return {} }
  set found [list [$inst getName]]
  set pin [$inst findITerm CLK]
  while {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend found [$cell getName]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} { set pin [$cell findITerm A] }
  }
  return $found
}

proc database_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

proc scan_input_suspects {pins} {
  set suspects {}
  foreach pin $pins {
    lappend suspects {*}[clock_ancestry [database_inst [get_cells -of_objects [get_pins $pin]]]]
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1] 0]
    if {$path eq ""} continue
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    lappend suspects {*}[clock_ancestry [database_inst [get_cells -of_objects $start]]]
  }
  return [lsort -unique $suspects]
}

# Only a new scan input with negative hold slack counts: one between 0
# and the hold target gets its delay cells in the apply step, as every
# scan input below the target does. In run rel12's ECO the one new scan
# input (u_ref_ram_b0_lo.wdata_q[82], launched from the port scan_in[3])
# stood at +0.2 ps after the moves, and counting it undid 54 of 58 moves.
set scan_floor 0.0
lassign $free_hold_start start_ff start_ss start_scan
set undone 0
while {[llength $skew_moves] > 0} {
  lassign [free_hold_state] hold_ff hold_ss scan_inputs
  set new_pins {}
  foreach pin $scan_inputs {
    if {[lsearch -exact $start_scan $pin] < 0 &&
        [get_property [get_pins $pin] slack_min] < $scan_floor} { lappend new_pins $pin }
  }
  set new_scan [llength $new_pins]
  if {$hold_ff >= min($hold_target, $start_ff) - 0.01 &&
      $hold_ss >= min($hold_target, $start_ss) - 0.01 && $new_scan == 0} break
  set index [expr {[llength $skew_moves] - 1}]
  if {$new_scan > 0 && $hold_ff >= min($hold_target, $start_ff) - 0.01 &&
      $hold_ss >= min($hold_target, $start_ss) - 0.01} {
    set suspects [scan_input_suspects $new_pins]
    for {set i [expr {[llength $skew_moves] - 1}]} {$i >= 0} {incr i -1} {
      if {[lsearch -exact $suspects [[lindex $skew_moves $i 0] getName]] >= 0} {
        set index $i
        break
      }
    }
  }
  lassign [lindex $skew_moves $index] inst old kind
  puts $stream [format "undone with the test enables free (hold %.1f ps FF, %.1f ps SS, %d new scan inputs below 0 ps%s): %s back to %s" \
    $hold_ff $hold_ss $new_scan [expr {$new_scan ? ", first [lindex $new_pins 0]" : ""}] [$inst getName] [$old getName]]
  $inst swapMaster $old
  set skew_moves [lreplace $skew_moves $index $index]
  incr undone
}
close $stream
set move_counts [dict create slew 0 skew 0 cfg_clk 0 tap 0]
foreach move $skew_moves {
  dict incr move_counts [lindex $move 2]
}
puts "skew: [llength $skew_moves] moves kept ($move_counts), $undone undone with the test enables free"
step_done "useful skew"

set_case_analysis 0 [get_ports {scan_en test_mode}]
# The balance figures after any undone move (the path iterators read
# arrivals only once the timing is brought up to date)
sta::worst_slack -max -scene SS
set cfg_gap [expr {[tree_mean $cfg_pins cfg_clk] - [tree_mean [register_clock_pins clk] clk]}]
dict for {role sram} [srams_by_role] {
  dict set tap_leads $role [sram_lead $sram [sram_sources $sram]]
}
set hold_swaps 0
set hold_unmended {}
set hold_ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max [expr {$hold_target - 0.001}]]
puts "hold: [llength $hold_ends] endpoints below $hold_target ps"
set hold_endpoints [lmap end $hold_ends {get_full_name [get_property $end endpoint]}]
foreach endpoint_name $hold_endpoints {
  set endpoint [get_pins $endpoint_name]
  set tried {}
  while {[get_property $endpoint slack_min] < $hold_target} {
    set swapped 0
    foreach name [hold_path_cells $endpoint] {
      if {[lsearch -exact $tried $name] >= 0} continue
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set old [$inst getMaster]
      set new [slower_master [$old getName]]
      if {$new eq ""} { lappend tried $name; continue }
      $inst swapMaster $new
      if {[output_setup_slack $cell] < $setup_reserve} {
        $inst swapMaster $old
        lappend tried $name
        continue
      }
      incr hold_swaps
      set swapped 1
      break
    }
    if {!$swapped} {
      lappend hold_unmended [format "%s %.1f" $endpoint_name [get_property $endpoint slack_min]]
      break
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "hold: $hold_swaps threshold swaps, [llength $hold_unmended] endpoints left below $hold_target ps"
foreach line $hold_unmended { puts "hold left: $line" }
step_done "hold swaps"

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the threshold swaps added [$inst getName], which would need routing"
  }
  set old [dict get $masters_before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  regsub {_ASAP7_75t_(L|R|SL)$} $old "" old_footprint
  regsub {_ASAP7_75t_(L|R|SL)$} $new "" new_footprint
  if {$old_footprint ne $new_footprint} {
    error "$name changed from $old to $new, which is more than a threshold swap"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the threshold swaps removed cells"
}

# The swaps go to a list that a second session applies to the routed
# database. This session's extraction has dropped the router's patches
# from its copy, and a database written from it lost them (run full-2:
# 161 open nets, 21,659 M2 minimum-area markers).
set stream [open $out/swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    puts $stream [list $name $master]
  }
}
close $stream
step_done "threshold swaps"

# Figures after the swaps. The routing is unchanged, so the extracted
# parasitics still hold; the constraints, read again, pick the reference
# registers at the mean arrival after the swaps.
read_sdc $::env(SDC_FILE)
set after [timing_summary "extracted, after the ECO"]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -scene SS -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/worst_paths.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -scene FF -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set summary [open $out/eco.rpt w]
puts $summary "ECO on the routed database, extracted parasitics (kit rules), setup at SS with the test enables held."
puts $summary [format "%-28s %10s %10s" figure before after]
foreach label {"setup slack (ps)" "setup TNS (ps)" "hold slack FF (ps)" "hold slack SS (ps)" "slew misses" "capacitance misses"} \
    old $before new $after {
  puts $summary [format "%-28s %10.1f %10.1f" $label $old $new]
}
puts $summary [format "%-28s %10d" "threshold swaps" $swapped]
puts $summary [format "%-28s %10d" "of them for hold" $hold_swaps]
puts $summary [format "%-28s %10d" "of them for slew" [dict get $move_counts slew]]
puts $summary [format "%-28s %10d" "useful skew and setup time" [dict get $move_counts skew]]
puts $summary [format "%-28s %10d" "cfg_clk delay chain" [dict get $move_counts cfg_clk]]
puts $summary [format "%-28s %10d" "SRAM taps" [dict get $move_counts tap]]
puts $summary [format "%-28s %10.1f %10.1f" "cfg_clk - clk, SS (ps) *" $cfg_gap_before $cfg_gap]
dict for {role lead} $tap_leads {
  puts $summary [format "%-28s %10.1f %10.1f" "SRAM $role lead, FF (ps) *" [dict get $tap_leads_before $role] $lead]
}
puts $summary [format "%-28s %10d" "hold endpoints left" [llength $hold_unmended]]
puts $summary "* before and after the balance step, tree only (from each clock's port pin)"
close $summary
step_done "reports"
