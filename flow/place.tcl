# Placement: timing-driven global placement, repair, legalization, reports
source $::env(FLOW_DIR)/lib.tcl
read_stage scan
read_kit_views
read_sdc $::env(SDC_FILE)

# The test enables are left free until the reports. Held at 0 they are
# constants that repair_design passes over, and the scan enable then
# drives every scan flop from one buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
set_wire_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set out $::env(STAGE_DIR)
set started [clock seconds]
proc step_done {step} {
  puts [format "%s done after %d s" $step [expr {[clock seconds] - $::started}]]
}

# Port buffers. buffer_ports passes over inputs under case analysis, so
# the test enables get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name input_${port} -net_name ${port}_buffered
}
repair_tie_fanout -separation 2 $tie_low_cell/L
repair_tie_fanout -separation 2 $tie_high_cell/H

# Global placement, timing driven with one net reweighting at 30%
# overflow. Each reweighting repairs and rebuffers every failing net,
# which took 15 minutes at 100,000 cells and -0.47 ns. Routability mode
# is off, and the congestion estimate below shows whether it is needed.
# CI (PLACE_EFFORT=ci) places by wire length alone and skips the setup
# repair and the global-route estimate further down.
set full_effort [expr {![info exists ::env(PLACE_EFFORT)] || $::env(PLACE_EFFORT) ne "ci"}]
set timing_args {}
if {$full_effort} {
  set timing_args {-timing_driven -timing_driven_net_reweight_overflow 30}
}
global_placement {*}$timing_args -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
step_done "global placement"

estimate_parasitics -placement
repair_design -verbose
step_done "repair_design"

# Setup repair on the global placement: Vt swaps, sizing, buffering and
# gate cloning, ahead of legalization. The test enables go back to their
# functional values first, because the scan enable's fan-out to every flop
# has no setup requirement at the functional clock.
if {$full_effort} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_timing -setup -verbose
  step_done "repair_timing"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
step_done "detailed placement"

# Timing at SS with ideal clocks: the tree is not built yet
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
check_setup -verbose > $out/check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Failing endpoints by register, so that each pipeline stage of the RTL
# shows with its worst slack and the number of its failing bits
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max 0
set endpoints [sta::redirect_string_end]
set registers [dict create]
foreach line [split $endpoints "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> endpoint slack]} continue
  regsub {/[A-Z]+$} $endpoint "" name
  regsub {\$_.*$} $name "" name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  set count 1
  if {[dict exists $registers $name]} {
    lassign [dict get $registers $name] count worst
    set slack [expr {min($worst, $slack)}]
    incr count
  }
  dict set registers $name [list $count $slack]
}
set rows {}
dict for {name value} $registers {
  lappend rows [list $name {*}$value]
}
set stream [open $out/failing_registers.rpt w]
puts $stream "worst slack (ps)  failing bits  register"
foreach row [lsort -real -index 2 $rows] {
  puts $stream [format "%16.1f  %12d  %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}
close $stream
step_done "timing reports"

# Congestion estimate from global routing
if {$full_effort} {
  global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose
  step_done "global route"
}

# Summary
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} { incr flops }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr vt_count $vt }
}
set core [$block getCoreArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
set summary [open $out/place.rpt w]
puts $summary "Placed timing at SS with OCV, uncertainty, scan flops and clock gates; ideal clocks (no tree yet)."
puts $summary [format "setup repair        %s" [expr {$full_effort ? "yes" : "no (PLACE_EFFORT=ci)"}]]
puts $summary [format "worst setup slack   %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total neg. slack    %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "worst hold slack    %.1f ps (ideal clocks, before hold repair)" [sta::worst_slack -min]]
puts $summary [format "cells               %d (taps and macros aside)" $cells]
puts $summary [format "sequential cells    %d" $flops]
puts $summary [format "cell area           %.1f um2" $cell_area]
puts $summary [format "core utilization    %.1f %% of the core, macros included" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_count {
  puts $summary [format "%-4s cells           %d (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_stage
