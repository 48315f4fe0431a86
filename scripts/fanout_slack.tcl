# Sinks of every register on a path with little setup slack
source [file dirname [info script]]/check_setup.tcl
open_check_database SS
set slack_limit [env_number SLACK_LIMIT 50.0]
set sink_limit [env_number FANOUT_LIMIT 16]
set block [ord::get_db_block]

# Slack of a pin in ps, or empty where no constrained path passes
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# A register counts when any path through it has less slack than the limit, whether the
# path ends at its D pin or starts at its output.
sta::worst_slack_cmd max
set rows {}
set registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  incr registers
  set name [$inst getName]
  set data_slack ""
  set data_pin [$inst findITerm D]
  if {$data_pin ne "NULL"} {
    set data_slack [pin_slack [get_pins [$data_pin getName /]]]
  }
  set output_slack ""
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [pin_slack [get_pins [$iterm getName /]]]
    if {$slack ne "" && ($output_slack eq "" || $slack < $output_slack)} {
      set output_slack $slack
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {$sink ne $iterm && [$sink isInputSignal]} {
        incr sinks
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
  }
  set slacks {}
  foreach slack [list $data_slack $output_slack] {
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks] || [tcl::mathfunc::min {*}$slacks] >= $slack_limit} continue
  lappend rows [list [string map {\\ ""} $name] $sinks $data_slack $output_slack [tcl::mathfunc::min {*}$slacks]]
}
if {!$registers} {
  fail "no registers in the database"
}

set over {}
foreach row $rows {
  if {[lindex $row 1] > $sink_limit} {
    lappend over $row
  }
}
set rows [lsort -integer -decreasing -index 1 $rows]

note ""
note "Registers on a path with less than $slack_limit ps of setup slack at SS, and the sinks on each"
note "register's own output net (cell input pins and block pins). Before routing, repair buffers"
note "split nets, so this counts what the register drives itself."
note ""
note [format "%-28s %d" registers $registers]
note [format "%-28s %d" "on a path under $slack_limit ps" [llength $rows]]
note [format "%-28s %d" "of them over $sink_limit sinks" [llength $over]]
if {[llength $rows]} {
  note [format "%-28s %d (%s)" "most sinks" [lindex $rows 0 1] [lindex $rows 0 0]]
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# The first 50 registers over the limit by name; the file lists them all below
if {[llength $over]} {
  note ""
  note [format "%6s %10s %10s  %s" sinks "D slack" "Q slack" register]
  foreach row [lrange [lsort -integer -decreasing -index 1 $over] 0 49] {
    lassign $row name sinks data_slack output_slack worst
    note [format "%6d %10s %10s  %s" $sinks [slack_text $data_slack] [slack_text $output_slack] $name]
    fail [format "%s drives %d sinks, more than %s, on a path with %.1f ps of slack" $name $sinks $sink_limit $worst]
  }
  if {[llength $over] > 50} {
    fail "[expr {[llength $over] - 50}] more registers over $sink_limit sinks"
  }
}

detail ""
detail "Every register on a path under $slack_limit ps, most sinks first (slack in ps)"
detail [format "%6s %10s %10s  %s" sinks "D slack" "Q slack" register]
foreach row $rows {
  lassign $row name sinks data_slack output_slack
  detail [format "%6d %10s %10s  %s" $sinks [slack_text $data_slack] [slack_text $output_slack] $name]
}

finish_check "fanout and slack"
