# Threshold swaps of the ECO applied to the routed database, then delay
# cells at the hold endpoints that the swaps left
source $::env(FLOW_DIR)/lib.tcl
read_stage route
read_kit_views {SS FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set started [clock seconds]
proc step_done {step} {
  puts [format "%s done after %d s" $step [expr {[clock seconds] - $::started}]]
}

# Router reports of an earlier attempt in this folder
file delete {*}[glob -nocomplain $out/eco_drc.rpt*]

# Swaps
set stream [open $out/swaps.txt]
set swapped 0
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2} {
    error "swaps.txt: cannot read '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swaps.txt: no instance $name or no master $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $stream
puts "ECO: $swapped threshold swaps applied"

# Timing on the first session's extraction. The swaps keep every net, so
# its parasitics still hold; a net split below loses them and is timed
# without wire, which makes its hold look worse than it is.
foreach corner {SS FF} {
  read_spef -corner $corner $out/before.spef
}
unset_case_analysis [get_ports {scan_en test_mode}]
step_done "swaps and parasitics"

# Delay cells. The swaps could not mend some hold endpoints, because the
# launching flop's other paths have no setup slack to give. Each such
# endpoint gets up to two buffers right at its pin, the slowest flavour
# first, each kept only while the pin keeps the setup reserve of the swaps.
set hold_target 2.0
set setup_reserve 10.0
set delay_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
# Scan inputs get them always, other endpoints only with ECO_DELAY_CELLS
# set to 1. In run rel3 the router left 1,055 markers (shorts on M2 and M3
# by the new cells near the south edge) after 64 rounds of delay cells on
# every endpoint. In run rel11 one scan input (u_combiner.y[0]) kept
# -4.1 ps after the swaps.
set delay_cells [expr {[info exists ::env(ECO_DELAY_CELLS)] && $::env(ECO_DELAY_CELLS)}]
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max [expr {$hold_target - 0.001}]]
set endpoints {}
foreach end $hold_ends {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} continue
  if {$delay_cells || [string match */SI [get_full_name $pin]]} { lappend endpoints [get_full_name $pin] }
}
set routing [expr {[llength $endpoints] > 0}]
if {$routing} {
  # The global router watches every change from here on
  global_route -start_incremental
}
puts "hold: [llength $endpoints] endpoints below $hold_target ps after the swaps"

# A buffer that costs too much setup comes out again: the pin goes back
# to the net it had, and the buffer and its new net are deleted.
proc take_out {endpoint_name original} {
  set net [get_nets -of_objects [get_pins $endpoint_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  if {[llength $buffer] != 1} { error "no single buffer drives $endpoint_name" }
  disconnect_pin [get_full_name $net] $endpoint_name
  delete_instance [get_full_name $buffer]
  delete_net [get_full_name $net]
  connect_pin $original $endpoint_name
}

set cells_added 0
set attempts 0
set added {}
set unmended {}
foreach endpoint_name $endpoints {
  set hold_before [get_property [get_pins $endpoint_name] slack_min]
  set setup_before [get_property [get_pins $endpoint_name] slack_max]
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint_name]]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set masters {}
  while {[llength $masters] < 2 && [get_property [get_pins $endpoint_name] slack_min] < $hold_target} {
    set original [get_full_name [get_nets -of_objects [get_pins $endpoint_name]]]
    set kept ""
    foreach master $delay_masters {
      set name eco_hold_$attempts
      incr attempts
      insert_buffer -buffer_cell $master -net $original -load_pins $endpoint_name \
        -location $location -buffer_name $name -net_name ${name}_net
      if {[get_property [get_pins $endpoint_name] slack_max] >= $setup_reserve} {
        set kept $master
        break
      }
      take_out $endpoint_name $original
    }
    if {$kept eq ""} break
    lappend masters $kept
    incr cells_added
  }
  set hold [get_property [get_pins $endpoint_name] slack_min]
  set setup [get_property [get_pins $endpoint_name] slack_max]
  lappend added [format "%s: %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    $endpoint_name [expr {[llength $masters] ? [join $masters {, }] : "none"}] $hold_before $hold $setup_before $setup]
  if {$hold < $hold_target} {
    lappend unmended [format "%s %.1f" $endpoint_name $hold]
  }
}
foreach line $added { puts "hold cell: $line" }
foreach line $unmended { puts "hold left: $line" }
step_done "delay cells"

# Legalize the new cells alone, every other cell held where it is
if {$cells_added > 0} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  step_done "placement of the delay cells"

  # The nets that the cells split lose their wires and are routed again
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
if {$routing} {
  global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
  step_done "global route of the split nets"
}

# The router can stop on a pin of an untouched cell beside a new one that
# has lost its access point (DRT-1231). That pin's net loses its wires
# too and is routed again, up to five times.
set rerouted {}
while {$cells_added > 0} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
  set router_log [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $router_log -> pin_name]} {
    error $message
  }
  if {[llength $rerouted] >= 5} {
    error "detailed route: pins without access point after 5 rounds: [join $rerouted {, }] $pin_name"
  }
  lappend rerouted $pin_name
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} { error "detailed route: no instance for pin $pin_name in the database" }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  puts "detailed route: $pin_name has no access point; net [$net getName] is routed again"
  global_route -start_incremental
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
}
if {$cells_added > 0} {
  step_done "detailed route"
}
set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set stream [open $out/eco_drc.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $stream
}
write_stage

set summary [open $out/eco_cells.rpt w]
puts $summary [format "%-28s %10d" "hold endpoints after swaps" [llength $endpoints]]
puts $summary [format "%-28s %10d" "delay cells added" $cells_added]
puts $summary [format "%-28s %10d" "hold endpoints left" [llength $unmended]]
puts $summary [format "%-28s %10d" "nets routed again (DRT-1231)" [llength $rerouted]]
puts $summary [format "%-28s %10d" "router markers after ECO" $violations]
close $summary
