# Buffers on the long wires of the setup paths that the ECO left
#
# The ECO repairs setup by threshold swaps and clock arrivals alone, so a
# path whose delay sits in its wires keeps it. In run rel12 the ECO left
# the input paths from ref_valid into the capture unit at -13.5 ps at SS:
# two nets on them (BUFx6f drivers, 24.8 and 25.0 fF) reached their
# loads with 129.5 and 108.5 ps of slew and 42.3 and 34.6 ps of wire
# delay. The stage first repeats the ECO's threshold swaps on the paths
# that now miss, then each such net on a failing path gets one buffer halfway between
# its driver and the path's load, driving that load alone; the buffers
# are legalized with every other cell held, their nets routed again, and
# the layout extracted and timed again on constraints read afresh.
source $::env(FLOW_DIR)/lib.tcl
read_stage eco
read_kit_views {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M5-$signal_layer_max

set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set started [clock seconds]
proc step_done {step} {
  puts [format "%s done after %d s" $step [expr {[clock seconds] - $::started}]]
}
file delete {*}[glob -nocomplain $out/rebuffer_drc.rpt*]

# Extraction as in the ECO and at sign-off (the kit's rules, via
# resistance as for IR). The layout before the buffers is extracted by
# flow/extract.tcl in a session of its own, because extraction in this
# session before the routing below broke the detailed router's run.
proc read_extraction {name} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(STAGE_DIR)/$name.spef
  }
  # Read again so that the port budgets count from the register at the
  # mean arrival of this layout, as sign-off picks it
  read_sdc $::env(SDC_FILE)
}

proc summary {label} {
  set setup [sta::worst_slack -max -scene SS]
  set tns [sta::total_negative_slack -max -scene SS]
  set hold_ff [sta::worst_slack -min -scene FF]
  set hold_ss [sta::worst_slack -min -scene SS]
  puts [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps FF / %.1f ps SS, %d slew and %d capacitance misses" \
    $label $setup $tns $hold_ff $hold_ss [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $tns $hold_ff $hold_ss]
}

read_extraction before
set before [summary "before"]
step_done "extraction"

# Threshold swaps first, as in the ECO, on the paths with negative slack
# at SS: the swaps keep every net, so the extraction still holds
global_route -start_incremental
set_dont_use [concat $dont_use_cells ICG*]
repair_timing -setup -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
set swapped [summary "after threshold swaps"]
step_done "threshold swaps"

# Nets on failing setup paths whose wire delay to the path's load is over
# the limit; clock nets and port nets aside. Paths with negative slack
# only, and nets whose driver has at most four loads and whose path load
# is no buffer: the first attempt on rel12 (paths below 2 ps, every net)
# also split four nets of index_copy[4]'s repeater chain (fanouts 6 to
# 43), each buffer adding a stage of about 49 ps against 20 to 30 ps of
# wire, and setup fell from -13.5 to -39.9 ps on that chain's paths.
set setup_goal 0.0
set wire_limit 20.0
set max_fanout 4
set buffer_master BUFx6f_ASAP7_75t_SL
set chosen [dict create]
foreach path [find_timing_paths -path_delay max -scene SS -group_path_count 50 -endpoint_path_count 1 \
                -slack_max [expr {$setup_goal - 0.001}]] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" &&
        [get_property [lindex $previous 0] direction] eq "output"} {
      set driver [lindex $previous 0]
      set wire [expr {$arrival - [lindex $previous 1]}]
      if {$wire > $wire_limit && ![get_property $driver is_port] && ![get_property $pin is_port]} {
        set net [get_nets -of_objects $pin]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        set load_cell [get_property [get_cells -of_objects $pin] ref_name]
        set key [get_full_name $net]
        if {$loads <= $max_fanout && ![string match BUF* $load_cell] && ![string match INV* $load_cell] &&
            ![dict exists $chosen $key]} {
          dict set chosen $key [list [get_full_name $driver] [get_full_name $pin] $wire]
        }
      }
    }
    set previous [list $pin $arrival]
  }
}
puts "rebuffer: [dict size $chosen] nets over $wire_limit ps of wire delay on paths below $setup_goal ps"

set added 0
set report {}
dict for {net_name entry} $chosen {
  lassign $entry driver_name load_name wire
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver_name]]]
  set load [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load_name]]]
  lassign [$driver getLocation] dx dy
  lassign [$load getLocation] lx ly
  set location [list [dbu_to_um [expr {($dx + $lx) / 2}]] [dbu_to_um [expr {($dy + $ly) / 2}]]]
  set name rebuffer_eco_$added
  insert_buffer -buffer_cell $buffer_master -net $net_name -load_pins $load_name \
    -location $location -buffer_name $name -net_name ${name}_net
  lappend report [format "%s: %s from %s to %s (wire %.1f ps), at %.1f %.1f um" \
    $name $net_name $driver_name $load_name $wire {*}$location]
  incr added
}
foreach line $report { puts "rebuffer: $line" }
step_done "buffers"

if {$added > 0} {
  # Legalize the new cells alone, every other cell held where it is
  set statuses {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer_eco_* [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  # The split nets lose their wires and are routed again
  foreach inst [$block getInsts] {
    if {![string match rebuffer_eco_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_rebuffer.rpt
if {$added > 0} {
  detailed_route -output_drc $out/rebuffer_drc.rpt -drc_report_iter_step 10 -verbose 1
}
step_done "placement and route"
set violations 0
if {[file exists $out/rebuffer_drc.rpt]} {
  set stream [open $out/rebuffer_drc.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $stream
}
write_stage

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out/after.spef
read_extraction after
set after [summary "after"]
report_checks -path_delay max -scene SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
set stream [open $out/rebuffer.rpt w]
puts $stream "Buffers on long wires of failing setup paths (func, test enables held, extracted, ps)"
puts $stream [format "%-28s %10s %10s %10s" figure before swaps after]
foreach {label index} {"setup slack SS" 0 "setup TNS SS" 1 "hold slack FF" 2 "hold slack SS" 3} {
  puts $stream [format "%-28s %10.1f %10.1f %10.1f" $label [lindex $before $index] [lindex $swapped $index] [lindex $after $index]]
}
puts $stream [format "%-28s %10d" "buffers added" $added]
puts $stream [format "%-28s %10d" "router markers" $violations]
foreach line $report { puts $stream $line }
close $stream
step_done "report"
