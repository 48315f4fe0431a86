# Vt share, utilization, clock tree targets, the buffers ahead of SRAM inputs and the test enables in func
source [file dirname [info script]]/check_setup.tcl
open_check_database {SS FF}
set slvt_limit [env_number SLVT_LIMIT 32.0]
# Tree targets, from the specification's section on clocks and resets
set spread_limit [env_number SPREAD_LIMIT 60.0]
set insertion_limit [env_number INSERTION_LIMIT 500.0]
set balance_limit [env_number BALANCE_LIMIT 10.0]
set tap_lead_range [list [env_number TAP_LEAD_MIN 30.0] [env_number TAP_LEAD_MAX 60.0]]
set test_enable_margin [env_number TEST_ENABLE_MARGIN 0.0]
set block [ord::get_db_block]

# Cells by threshold flavour, with taps, fillers and macros left out
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    fail "[$inst getName]: no threshold flavour in master [$master getName]"
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]

note ""
note "Cells (taps, fillers and macros aside)"
foreach {flavour name} {L LVT R RVT SL SLVT} {
  set count [dict get $flavours $flavour]
  note [format "  %-5s %7d  %5.1f %%" $name $count [expr {$cells ? 100.0 * $count / $cells : 0.0}]]
}
note [format "  %-5s %7d" total $cells]
if {!$cells} {
  fail "no standard cells"
} elseif {100.0 * [dict get $flavours SL] / $cells > $slvt_limit} {
  fail [format "SLVT share %.1f %% of %d cells, more than %s %%" \
    [expr {100.0 * [dict get $flavours SL] / $cells}] $cells $slvt_limit]
}

# Utilization counted as in the floorplan: cell area and macro area over the core
note ""
note [format "Utilization %.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Clock latency at the flops by clock and corner, from the tree alone. The source latency
# of cfg_clk is set to zero, because it stands for the divider outside the block.
proc register_latencies {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $::macro_masters} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          dict lappend times [list $clock $corner] [expr {1e12 * [$path arrival]}]
        }
      }
      $paths finish
    }
    dict for {key values} $times {
      dict lappend found $key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
  }
  return $found
}

# Arrival at one clock pin at a corner in ps, midway between early and late
proc pin_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> found] && $found eq $corner} {
        lappend times [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set tree_means [dict create]
note ""
if {$::clock_mode ne "propagated clocks"} {
  note "Clock trees: none in this database"
  fail "no clock tree, so no latency or skew to report"
} else {
  set_clock_latency -source 0 [all_clocks]
  sta::worst_slack_cmd max
  set latencies [register_latencies]
  note "Clock latency at the flops in ps, tree only, midway between early and late arrival"
  note [format "  %-8s %-6s %6s %8s %8s %8s %8s" clock corner flops least mean greatest skew]
  foreach clock {clk cfg_clk} {
    foreach corner {SS FF} {
      if {![dict exists $latencies [list $clock $corner]]} {
        fail "no propagated $clock arrival at the flops at $corner"
        continue
      }
      set values [dict get $latencies [list $clock $corner]]
      set least [tcl::mathfunc::min {*}$values]
      set greatest [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      note [format "  %-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $least $mean \
        $greatest [expr {$greatest - $least}]]
      dict set tree_means $clock $corner $mean
      if {$corner ne "SS"} continue
      if {$clock eq "clk" && $greatest - $least > $spread_limit} {
        fail [format "clk spread %.1f ps at SS, more than %s ps" [expr {$greatest - $least}] $spread_limit]
      }
      if {$mean > $insertion_limit} {
        fail [format "%s insertion delay %.1f ps at SS, more than %s ps" $clock $mean $insertion_limit]
      }
    }
  }
  if {[dict exists $tree_means clk SS] && [dict exists $tree_means cfg_clk SS]} {
    set gap [expr {[dict get $tree_means cfg_clk SS] - [dict get $tree_means clk SS]}]
    note [format "  cfg_clk mean against clk mean at SS: %+.1f ps" $gap]
    if {abs($gap) > $balance_limit} {
      fail [format "cfg_clk mean %+.1f ps from clk mean at SS, more than %s ps" $gap $balance_limit]
    }
  }

  # SRAM taps: the macro's clock against the mean of the registers that
  # drive its inputs, at FF
  note ""
  note "SRAM clock lead at FF in ps, tree only: registers' mean arrival less the SRAM's"
  dict for {role inst} [srams_by_role] {
    set cell [get_cells [$inst getName]]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set sources {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      lappend sources {*}[get_pins -of_objects $start -filter "is_clock == 1"]
    }
    set source_times [lmap pin $sources { pin_arrival $pin FF }]
    set source_times [lsearch -all -inline -not -exact $source_times {}]
    set sram_time [pin_arrival [get_pins [$inst getName]/clk] FF]
    if {![llength $source_times] || $sram_time eq ""} {
      fail "SRAM $role: no propagated clock arrival at its pin or at the registers that drive it"
      continue
    }
    set lead [expr {[tcl::mathop::+ {*}$source_times] / [llength $source_times] - $sram_time}]
    note [format "  %-10s %8.1f" $role $lead]
    lassign $tap_lead_range low high
    if {$lead < $low || $lead > $high} {
      fail [format "SRAM %s clock lead %.1f ps at FF, outside %s to %s ps" $role $lead $low $high]
    }
  }
  detail ""
  sta::redirect_string_begin
  report_clock_skew -setup -scenes SS -digits 1
  report_clock_skew -hold -scenes FF -digits 1
  detail "OpenSTA clock skew (launch against capture, with uncertainty and CRPR), tree only"
  detail [sta::redirect_string_end]
}

# Buffers and delay cells on each SRAM input, traced back to the register that drives it.
# The flops have an inverted output only, so the trace passes inverters and counts them apart.
set cell_kinds [dict create]
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::cell_kinds $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::cell_kinds $master $kind
  }
  return [dict get $::cell_kinds $master]
}

# Buffers on the way, inverters on the way, and what the trace ended on
proc trace_input {iterm} {
  set chain {}
  set inverters 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $chain $inverters [expr {[llength [$net getBTerms]] ? "port" : "none"}]]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list $chain $inverters register]
    }
    switch [cell_kind $inst] {
      buffer { lappend chain [$inst getName] }
      inverter { incr inverters }
      default { return [list $chain $inverters logic] }
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list $chain $inverters none]
}

note ""
note "Buffers and delay cells between a register and an SRAM input pin"
note "Columns: input pins, pins with a buffer, distinct buffers, those of them that hold repair"
note "added (named hold*), the most buffers on one pin, inverters passed, pins not traced to a register."
note [format "  %-10s %6s %9s %8s %6s %8s %10s %8s" role inputs buffered buffers hold longest inverters "no reg"]
set total_buffers 0
set total_hold 0
dict for {role inst} [srams_by_role] {
  set inputs 0
  set buffered 0
  set longest 0
  set inverters 0
  set buffers [dict create]
  set others [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    incr inputs
    lassign [trace_input $iterm] chain passed source
    incr inverters $passed
    if {$source ne "register"} {
      dict incr others $source
      continue
    }
    if {[llength $chain]} {
      incr buffered
    }
    set longest [expr {max($longest, [llength $chain])}]
    foreach name $chain {
      dict set buffers $name 1
    }
  }
  set without [tcl::mathop::+ 0 {*}[dict values $others]]
  set hold [llength [lsearch -all -glob [dict keys $buffers] hold*]]
  note [format "  %-10s %6d %9d %8d %6d %8d %10d %8d%s" $role $inputs $buffered [dict size $buffers] $hold $longest \
    $inverters $without [expr {$without ? " ($others)" : ""}]]
  incr total_buffers [dict size $buffers]
  incr total_hold $hold
}
note [format "  %-10s %6s %9s %8d %6d" total "" "" $total_buffers $total_hold]
if {$total_hold} {
  fail "$total_hold hold buffers on SRAM inputs, where the clock tap should meet hold"
}

# Test enables in functional mode
# The functional constraints hold scan_en and test_mode at 0, and shift
# mode times scan_en at sign-off. Their functional budgets are read here
# with both freed, after reading the constraints again, since the tree
# figures above zeroed cfg_clk's source latency.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
note ""
note "Test enables freed in functional mode, against the functional constraints' port budgets"
foreach port {scan_en test_mode} {
  foreach {kind corner} {max SS min FF min SS} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -scene $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "no $check path from $port at $corner"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    note [format "  %-9s %-5s %-3s slack %7.1f ps at %s" $port $check $corner $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < $test_enable_margin} {
      fail [format "%s %s slack %.1f ps at %s in functional mode, less than %s ps" \
        $port $check $slack $corner $test_enable_margin]
    }
  }
}

# Scan enable in shift mode
# Sign-off judges these paths. The figures are listed here because the
# mode's worst slack need not be on them.
read_sdc [file join [file dirname $::env(SDC_FILE)] shift.sdc]
note ""
note "scan_en in shift mode, as sign-off times it"
foreach {kind corner} {max SS min FF min SS} {
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $kind -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $check path from scan_en at $corner in shift mode"
    continue
  }
  set path [lindex $paths 0]
  note [format "  scan_en   %-5s %-3s slack %7.1f ps at %s" $check $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

finish_check "design figures"
