# Procedures shared by the OpenROAD stages
source $::env(FLOW_DIR)/setup.tcl
set_thread_count $::env(THREADS)

# LEF unless a database is loaded, Liberty for the named corners
# (a single corner stays unnamed)
proc read_kit_views {{corners SS}} {
  global tech_lef cell_lefs macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs $corners] $macro_libs] {
      read_liberty $lib
    }
  }
}

# The database that an earlier stage saved
proc read_stage {stage} {
  read_db $::env(BUILD_DIR)/$stage/$::design_name.odb
}

proc write_stage {} {
  write_db $::env(STAGE_DIR)/$::design_name.odb
}

# Parasitics estimated from placement, with the platform's layer values.
# Signal wires take 1.5 times the platform's resistance per micron: on
# run full-1's final database that estimate gave a total negative slack
# of -39.4 ns against -40.1 ns extracted, where the platform's value gave
# -19.4 ns (runs/closure.rst).
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -resistance [expr {1.5 * 3.23151E-02}] -capacitance 1.73323E-01
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every macro of one master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The SRAM of each role in sram_roles, checked against the netlist
proc srams_by_role {} {
  global sram_roles macro_masters
  set found {}
  foreach {role master pattern} $sram_roles {
    set matches {}
    foreach inst [macros_of $master] {
      if {[regexp $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "SRAM role $role: [llength $matches] instances of $master match $pattern"
    }
    dict set found $role [lindex $matches 0]
  }
  foreach master $macro_masters {
    set expected [llength [lsearch -all -exact $sram_roles $master]]
    if {[llength [macros_of $master]] != $expected} {
      error "$master: [llength [macros_of $master]] instances, $expected expected"
    }
  }
  return $found
}

# Scan input pins of every scan flop
proc scan_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  if {![llength $pins]} {
    error "no scan flop with a scan input"
  }
  return $pins
}

# Hold repair in two passes: the functional inputs with the full margin,
# then the scan inputs with their own. A scan link is a direct wire from
# one flop to the next, and the global route's estimate of its hold slack
# came within 3.1 ps of extraction for 99% of rel5's scan inputs under
# 20 ps at FF (the functional data inputs: 14.2 ps), while the full margin
# gave most of the block's hold buffers to scan links (3,463 on scan
# inputs and 1,218 behind other hold buffers, of 7,397).
proc repair_hold_two_pass {margin scan_margin} {
  # scan_en toggles only in shift mode, where its paths keep over 2 ns of
  # setup slack (2,233 ps after the tree in trial11). Its setup at the
  # functional period, which no mode times, would otherwise bar the delay
  # that its hold needs: trial11's tree stage left -78 ps on it.
  set_false_path -setup -from [get_ports scan_en]
  set scan_inputs [scan_input_pins]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $margin -verbose
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $scan_margin -verbose
  unset_path_exceptions -setup -from [get_ports scan_en]
}
