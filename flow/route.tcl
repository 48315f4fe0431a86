# Routing: global route without overflow, antennas, detailed route
source $::env(FLOW_DIR)/lib.tcl
read_stage cts
read_kit_views {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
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
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25
if {[catch {
  global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose
} message]} {
  puts "ERROR: global routing failed or left overflow: $message (see $out/congestion.rpt)"
  write_db $out/${design_name}_overflow.odb
  exit 1
}
write_guides $out/route.guide
step_done "global route"

# Timing on global-route parasitics, for comparison with the tree stage
estimate_parasitics -global_routing
set grt_setup [sta::worst_slack -max -scene SS]
set grt_hold [sta::worst_slack -min -scene FF]
puts [format "global-route timing: setup %.1f ps (SS), hold %.1f ps (FF)" $grt_setup $grt_hold]
step_done "global-route timing"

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
puts $summary [format "setup slack at global route  %.1f ps (SS)" $grt_setup]
puts $summary [format "hold slack at global route   %.1f ps (FF)" $grt_hold]
puts $summary [format "detailed route violations    %d" $violations]
close $summary
step_done "reports"
