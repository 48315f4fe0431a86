# Hand-off views of one corner from the final database and its SPEF
source $::env(FLOW_DIR)/lib.tcl
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set started [clock seconds]
proc step_done {step} {
  puts [format "%s done after %d s" $step [expr {[clock seconds] - $::started}]]
}

# One corner alone in this session. With several loaded, the fast
# corner's model takes the slow corner's clock-to-output and hides hold
# misses at the top.
read_db $::env(FINAL_DB)
read_kit_views $corner
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
step_done "database and $corner parasitics"

# Functional mode on the built tree, without port driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Timing model
set library $out/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $library.raw
step_done "timing model"

# write_timing_model sets the derates aside while it runs, so its setup
# and hold values leave out the block's OCV, and a top never derates a
# check. It also counts the input's BUFx2 into them. Each value is taken
# again from the derated paths of its port, with the tool's arithmetic:
# the data delay from the driver's output against the capture clock's
# delay from its pin, plus the check's own margin, largest over the
# endpoints. Source latency stays out, as in the tool.
proc port_margins {port} {
  set found {}
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} continue
        set clock_path [$end target_clk_path]
        set clock_delay 0.0
        if {$clock_path ne "NULL"} {
          set clock_delay [sta::time_sta_ui [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]]
        }
        set points [get_property $end points]
        set data_delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property [lindex $points 1] arrival]}]
        set check [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
          set margin [expr {$data_delay - $clock_delay + $check}]
          set type setup
        } else {
          set margin [expr {$clock_delay - $data_delay + $check}]
          set type hold
        }
        set key [list $type [get_name [$edge clock]] [dict get {^ rising v falling} [$edge transition]] $rf]
        if {![dict exists $found $key] || [dict get $found $key] < $margin} {
          dict set found $key $margin
        }
      }
    }
  }
  return $found
}
set margins {}
foreach port [all_inputs -no_clocks] {
  dict for {key margin} [port_margins $port] {
    dict set margins [list [get_full_name $port] {*}$key] $margin
  }
}
step_done "setup and hold with OCV"

# The model's area is the outline, and its leakage is the whole block's
# at this corner. Supply pins become pg_pin groups, since the model
# writes them as plain inputs.
set die [$block getDieArea]
set die_area [expr {[dbu_to_um [$die dx]] * [dbu_to_um [$die dy]]}]
set leakage_pw [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e12}]

# The read-back check compares a model only with flat timing of the same
# database and SPEF, so their digest goes into the model's comment.
set source_digest [string range [lindex [exec cat $::env(FINAL_DB) $::env(SPEF_FILE) | sha256sum] 0] 0 15]

set stream [open $library.raw]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> supply_volts]} {
  error "no nom_voltage in $library.raw"
}
set edits [list \
  {comment\s*:\s*"";} \
  "comment : \"$design_name at $corner, functional mode, from the final database (database and SPEF sha256 $source_digest)\";" \
  {(voltage_unit\s*:\s*"1v";)} \
  "\\1\n  voltage_map (VDD, $supply_volts);\n  voltage_map (VSS, 0);" \
  {area : [0-9.]+ *\n} \
  [format "area : %.3f;\n    cell_leakage_power : %.1f;\n" $die_area $leakage_pw] \
  {pin\("VDD"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}} \
  "pg_pin(\"VDD\") \{\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    \}" \
  {pin\("VSS"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}} \
  "pg_pin(\"VSS\") \{\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    \}"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "timing model: no single match for $pattern in $library.raw"
  }
}

# Derated setup and hold values in place of the nominal ones
set lines {}
set replaced {}
set largest_change 0.0
set type ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    lassign {"" "" ""} related type edge
  } elseif {[regexp {related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> type edge]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
  } elseif {$type ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head nominal tail]} {
    set key [list $pin $type $related $edge $rf]
    if {![dict exists $margins $key]} {
      error "timing model: no derated path for the $type value of $pin ($rf, $related $edge)"
    }
    set margin [dict get $margins $key]
    if {abs($margin - $nominal) > abs($largest_change)} {
      set largest_change [expr {$margin - $nominal}]
    }
    set line [format "%s%.5f%s" $head $margin $tail]
    dict set replaced $key 1
  }
  lappend lines $line
}
dict for {key margin} $margins {
  if {![dict exists $replaced $key]} {
    error "timing model: derated $key has no value in $library.raw"
  }
}
set text [join $lines \n]
puts [format "model %s: %d setup and hold values with OCV after the input driver, at most %+.1f ps from the tool's" $corner [dict size $replaced] $largest_change]
set stream [open $library w]
puts $stream "/* Generated by flow/views.tcl (write_timing_model), do not edit */"
puts -nonewline $stream $text
close $stream
file delete $library.raw
puts [format "model %s: area %.3f um2, leakage %.3f uW at %s V" $corner $die_area [expr {$leakage_pw * 1e-6}] $supply_volts]

# Mean clock arrival at the registers, which the top adds to the port
# budgets of the block's constraints
set arrivals [open $out/clock_arrival_$corner.txt w]
foreach clock {clk cfg_clk} {
  puts $arrivals [format "%s %s %.1f" $corner $clock [mean_clock_arrival $clock]]
}
close $arrivals

# Layout views once, from the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef $out/$design_name.lef.raw
  set stream [open $out/$design_name.lef.raw]
  set text [read $stream]
  close $stream
  set stream [open $out/$design_name.lef w]
  puts $stream "# Generated by flow/views.tcl (write_abstract_lef) from the final database, do not edit"
  puts -nonewline $stream $text
  close $stream
  file delete $out/$design_name.lef.raw
  step_done "abstract"

  set filler_cells {}
  foreach vt $vt_tags {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/$design_name.v
  write_verilog $out/${design_name}_physical.v
  step_done "netlists"
}
