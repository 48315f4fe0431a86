# Worst path into each pipeline stage of the lanes and the gain step, against the clk period
source [file dirname [info script]]/check_setup.tcl
open_check_database SS
set share_min [env_number STAGE_MIN 60.0]
set share_max [env_number STAGE_MAX 100.0]
set block [ord::get_db_block]

# Stages by their endpoint registers (scope.register, see register_key). The lanes' cycle
# counts from the matrix address at the macro, the gain step's from its start strobe.
#
#   Stage             Cycle  Endpoint registers
#   lane renormalize  1      renormal_i/q, renormal_carry_i/q
#   lane operand      2      op_a_i/q, op_u_i/q, entry_scaled_i/q
#   lane multiply     3      mul_i_sum/carry, mul_q_sum/carry (stage 1, carry-save)
#   lane accumulate   4      acc_i, acc_q (stage 2, 48-bit accumulate)
#   lane scale        5      wb_base_i/q, wb_term_i/q, wb_low_i/q
#   lane subtract     6      result (and result_held)
#   gain exponent     1      s_value, s_right, s_ea, s_ea_next, s_one, s_positive
#   gain divisor      2      divisor, ed
#   gain division     3-10   remainder, quotient, triple
#
# Yosys names a register that drives a module output after the net outside, so acc_i can
# stand as u_engine.acc_i, ed as u_engine.ed and the quotient as u_lane.reciprocal. It can
# also give the result register the name of result_held, which the result feeds.
set stages {
  {lane renormalize} 1 {u_lane.renormal_i u_lane.renormal_q u_lane.renormal_carry_i u_lane.renormal_carry_q}
  {lane operand} 2 {u_lane.op_a_i u_lane.op_a_q u_lane.op_u_i u_lane.op_u_q u_lane.entry_scaled_i
    u_lane.entry_scaled_q}
  {lane multiply} 3 {u_lane.mul_i_sum u_lane.mul_i_carry u_lane.mul_q_sum u_lane.mul_q_carry}
  {lane accumulate} 4 {u_lane.acc_i u_lane.acc_q u_engine.acc_i u_engine.acc_q}
  {lane scale} 5 {u_lane.wb_base_i u_lane.wb_base_q u_lane.wb_term_i u_lane.wb_term_q u_lane.wb_low_i
    u_lane.wb_low_q}
  {lane subtract} 6 {u_lane.result u_lane.result_held u_engine.result}
  {gain exponent} 1 {u_gain_step.s_value u_gain_step.s_right u_gain_step.s_ea u_gain_step.s_ea_next
    u_gain_step.s_one u_gain_step.s_positive}
  {gain divisor} 2 {u_gain_step.divisor u_gain_step.ed u_engine.ed}
  {gain division} 3-10 {u_gain_step.remainder u_gain_step.quotient u_gain_step.triple u_lane.reciprocal
    u_engine.reciprocal}
}
set accumulators {u_lane.acc_i u_lane.acc_q u_engine.acc_i u_engine.acc_q}

# Registers by key, each with its data pin
set stage_of [dict create]
foreach {stage cycle keys} $stages {
  foreach key $keys {
    dict set stage_of $key $stage
  }
}
set data_pins [dict create]
set groups [dict create]
set accumulator_cells {}
set accumulator_pins {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set key [register_key [$inst getName]]
  if {![dict exists $stage_of $key]} continue
  set stage [dict get $stage_of $key]
  set pin [get_pins -quiet "[$inst getName]/D"]
  if {![llength $pin]} {
    fail "$stage: register [$inst getName] has no D pin"
    continue
  }
  dict lappend data_pins $stage $pin
  dict set groups $stage [register_group [$inst getName]] 1
  if {$key in $accumulators} {
    lappend accumulator_cells [get_cells [$inst getName]]
    lappend accumulator_pins $pin
  }
}

# A path end's start or end as a register group, an SRAM pin group or a port
proc pin_group {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name port]} {
    return [register_group $name]
  }
  if {[get_property [get_cells $inst_name] ref_name] in $::macro_masters} {
    return "[register_group $inst_name]/[register_group $port]"
  }
  return [register_group $inst_name]
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set period [get_property [get_clocks clk] period]
note ""
note [format "Worst setup path into each stage at SS. Its share of the %.1f ps clk period is" $period]
note [format "(period - slack) / period, so 100 %% meets setup exactly. Every stage must lie between %s %% and %s %%." \
  $share_min $share_max]
note ""
note [format "%-17s %-5s %9s %10s %9s  %-7s %s" stage cycle registers "slack/ps" share/% verdict "worst path (start -> end)"]
sta::worst_slack_cmd max
set worst_pins {}
foreach {stage cycle keys} $stages {
  if {![dict exists $data_pins $stage]} {
    note [format "%-17s %-5s %9d %10s %9s  %-7s %s" $stage $cycle 0 - - FAIL "no register matches [join $keys {, }]"]
    fail "$stage: no register matches [join $keys {, }]"
    continue
  }
  set pins [dict get $data_pins $stage]
  set end [worst_end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} {
    note [format "%-17s %-5s %9d %10s %9s  %-7s %s" $stage $cycle [llength $pins] - - FAIL "no constrained path"]
    fail "$stage: no constrained path into [llength $pins] registers"
    continue
  }
  set slack [get_property $end slack]
  set share [expr {100.0 * ($period - $slack) / $period}]
  set path "[pin_group [get_property $end startpoint]] -> [pin_group [get_property $end endpoint]]"
  set verdict ok
  if {$share < $share_min} {
    set verdict FAIL
    fail [format "%s: worst path %.1f %% of the period, below %s %% (slack %.1f ps), %s" $stage $share $share_min $slack $path]
  } elseif {$share > $share_max} {
    set verdict FAIL
    fail [format "%s: worst path %.1f %% of the period, above %s %% (slack %.1f ps), %s" $stage $share $share_max $slack $path]
  }
  note [format "%-17s %-5s %9d %10.1f %9.1f  %-7s %s" $stage $cycle [llength $pins] $slack $share $verdict $path]
  lappend worst_pins $stage [get_full_name [get_property $end endpoint]]
}

# Accumulate feedback, acc back to acc, within one cycle
note ""
if {![llength $accumulator_pins]} {
  fail "accumulate feedback: no acc_i or acc_q register"
} else {
  set end [worst_end [find_timing_paths -from $accumulator_cells -to $accumulator_pins -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$end eq ""} {
    fail "accumulate feedback: no path from acc_i/acc_q back to acc_i/acc_q"
  } else {
    set slack [get_property $end slack]
    set path "[pin_group [get_property $end startpoint]] -> [pin_group [get_property $end endpoint]]"
    set verdict [expr {$slack >= 0.0 ? "ok" : "FAIL"}]
    note [format "accumulate feedback, single cycle: slack %.1f ps (%.1f %% of the period), %s, %s" \
      $slack [expr {100.0 * ($period - $slack) / $period}] $verdict $path]
    if {$slack < 0.0} {
      fail [format "accumulate feedback: slack %.1f ps, %s" $slack $path]
    }
    lappend worst_pins "accumulate feedback" [get_full_name [get_property $end endpoint]]
  }
}

# Matched register groups and the worst path of each stage in full, for the file
detail ""
detail "Register groups by stage"
foreach {stage cycle keys} $stages {
  if {[dict exists $groups $stage]} {
    detail "  $stage: [join [lsort [dict keys [dict get $groups $stage]]] {, }]"
  }
}
foreach {stage pin} $worst_pins {
  detail ""
  detail "Worst path of $stage"
  sta::redirect_string_begin
  if {$stage eq "accumulate feedback"} {
    report_checks -from $accumulator_cells -to [get_pins $pin] -path_delay max -format full_clock_expanded -digits 1
  } else {
    report_checks -to [get_pins $pin] -path_delay max -format full_clock_expanded -digits 1
  }
  detail [sta::redirect_string_end]
}

finish_check "stage paths"
