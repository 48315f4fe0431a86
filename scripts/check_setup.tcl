# Database, kit views, constraints and parasitics for our own checks
source $::env(FLOW_DIR)/lib.tcl

set failures {}
set report_lines {}
set detail_lines {}

proc fail {message} {
  lappend ::failures $message
}

proc note {line} {
  lappend ::report_lines $line
}

# Lines for the report file alone
proc detail {line} {
  lappend ::detail_lines $line
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL $name is not set"
  }
  return $::env($name)
}

proc env_number {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)]} {
    error "FAIL $name is not a number: $::env($name)"
  }
  return $::env($name)
}

# A register in the RTL's terms: the instance name without the suffix that synthesis
# appends ($_DFF_P_, $_SDFFE_PN0P_) and with every bit index as [*]. The database keeps
# brackets escaped.
proc register_group {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# The module scope and register name alone, u_lane.op_a_i for
# u_engine.g_lane[1].u_lane.op_a_i[7]$_DFF_P_
proc register_key {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  return [join [lrange [split $name .] end-1 end] .]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Whether the clk port feeds a tree, or still drives the flops itself as before CTS
proc clock_tree_present {} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      incr flops
    }
  }
  return [expr {$flops < 100}]
}

# The database at CHECK_DB with the Liberty of the given corners and the SDC at SDC_FILE.
# CLOCK_TREE=1 sets propagated clocks (read as after CTS), 0 keeps them ideal, and unset
# follows the database. Parasitics come from SPEF_FILE when it is set, from OpenRCX on a
# routed database, and otherwise from placement.
proc open_check_database {corners} {
  set database [required_env CHECK_DB]
  set sdc [required_env SDC_FILE]
  required_env REPORT
  read_db $database
  read_kit_views $corners

  # Clock tree switch
  set present [clock_tree_present]
  if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) ne ""} {
    set tree $::env(CLOCK_TREE)
    if {$tree ni {0 1}} {
      error "FAIL CLOCK_TREE must be 0 or 1, not $tree"
    }
    if {$tree != $present} {
      error [format "FAIL CLOCK_TREE=%s, but the database has %s" $tree [expr {$present ? "a clock tree" : "no clock tree"}]]
    }
  } else {
    set tree $present
  }
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  set ::clock_mode [expr {$tree ? "propagated clocks" : "ideal clocks (no tree)"}]

  # Parasitics
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_parasitics $::env(SPEF_FILE) $corners
    set ::parasitics "SPEF $::env(SPEF_FILE)"
  } elseif {$routed} {
    set spef [file rootname $::env(REPORT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_parasitics $spef $corners
    set ::parasitics "OpenRCX extraction of the routed wires ($spef)"
  } else {
    set_wire_parasitics
    estimate_parasitics -placement
    set ::parasitics "estimated from placement (no routed wires)"
  }

  note "database     $database"
  note "constraints  $sdc, $::clock_mode"
  note "corners      [join $corners {, }]"
  note "parasitics   $::parasitics"
}

# The kit has one set of extraction rules, so one SPEF serves every corner. Read once
# without -corner, it would annotate the first corner only.
proc read_parasitics {file corners} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

# Report file and console, then the verdict
proc finish_check {title} {
  set stream [open $::env(REPORT) w]
  foreach line $::report_lines {
    puts $stream $line
  }
  foreach failure $::failures {
    puts $stream "FAIL $failure"
  }
  if {![llength $::failures]} {
    puts $stream "$title: passed"
  }
  foreach line $::detail_lines {
    puts $stream $line
  }
  close $stream
  foreach line $::report_lines {
    puts $line
  }
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  if {[llength $::failures]} {
    error "$title: [llength $::failures] failures, see $::env(REPORT)"
  }
  puts "$title: passed"
}
