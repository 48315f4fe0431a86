# Read-back checks of the hand-off views (CHECK = pins, flat or model)
set check $::env(CHECK)
source $::env(FLOW_DIR)/setup.tcl
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {name} {
  if {$::failures} {
    puts "FAIL $name: $::failures problems"
    exit 1
  }
  puts "$name: passed"
}

# Ports that have no arc in the functional model: the test enables are
# held by case analysis, the two low address bits are never read and bit
# 0 of each response is constant (the interface document, Responses).
set arcless_ports {scan_en test_mode s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]
  s_axi_bresp[0] s_axi_rresp[0]}

# Pins of the abstract's macro: name to {direction use}
proc lef_pins {path} {
  set stream [open $path]
  set pins {}
  set name ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set name [lindex $words 1]; dict set pins $name {INPUT SIGNAL} }
      DIRECTION { if {$name ne ""} { dict set pins $name [lreplace [dict get $pins $name] 0 0 [lindex $words 1]] } }
      USE { if {$name ne ""} { dict set pins $name [lreplace [dict get $pins $name] 1 1 [lindex $words 1]] } }
      END { if {[lindex $words 1] eq $name} { set name "" } }
    }
  }
  close $stream
  if {![dict size $pins]} {
    fail "$path: no pins"
  }
  return $pins
}

# A top with one copy of the block, every signal pin on a port of its name
proc write_wrapper {pins path} {
  global design_name
  set widths {}
  set directions {}
  dict for {name attributes} $pins {
    lassign $attributes direction use
    if {$use ne "SIGNAL"} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {$bit + 1}]
      if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} { dict set widths $bus $width }
      dict set directions $bus $direction
    } else {
      dict set widths $name 0
      dict set directions $name $direction
    }
  }
  set stream [open $path w]
  puts $stream "module views_top ([join [dict keys $widths] {, }]);"
  dict for {port width} $widths {
    set kind [dict get {INPUT input OUTPUT output INOUT inout} [dict get $directions $port]]
    puts $stream [expr {$width ? "  $kind \[[expr {$width - 1}]:0\] $port;" : "  $kind $port;"}]
  }
  set connections [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }]
  puts $stream "  $design_name u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
}

# Worst setup slack through each port, the clock of that path, and the
# slack with the outside part taken out: at an input the slack plus the
# port's arrival, at an output minus the port's arrival. The budgets
# count from the block's register clock, which flat timing finds on a
# register and the model behind its clock pin, so only this part can be
# compared.
proc port_slacks {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk}} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach end [find_timing_paths $side $port -path_delay max -group_path_count 1] {
      set slack [get_property $end slack]
      if {$slack eq "INF" || ([llength $worst] && $slack >= [lindex $worst 0])} continue
      set points [get_property $end points]
      if {$direction eq "input"} {
        set clock [get_property $end endpoint_clock]
        set inside [expr {$slack + [get_property [lindex $points 0] arrival]}]
      } else {
        set clock [get_property $end startpoint_clock]
        set inside [expr {-[get_property [lindex $points end] arrival]}]
      }
      set worst [list $slack [get_name $clock] $inside]
    }
    dict set found $name [concat $direction $worst]
  }
  return $found
}

switch $check {
  flat {
    # Flat timing at SS: the final netlist, its SPEF and the functional constraints
    source $::env(FLOW_DIR)/lib.tcl
    read_kit_views SS
    read_verilog $::env(NETLIST)
    link_design $design_name
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    report_checks -path_delay max -group_path_count 1 -format end
    set source_digest [string range [lindex [exec cat $::env(FINAL_DB) $::env(SPEF_FILE) | sha256sum] 0] 0 15]
    set stream [open $::env(PORT_SLACKS) w]
    puts $stream "# source $source_digest"
    puts $stream "# mean clk [mean_clock_arrival clk]"
    puts $stream "# mean cfg_clk [mean_clock_arrival cfg_clk]"
    puts $stream "# worst [sta::worst_slack -max]"
    dict for {name entry} [port_slacks] {
      puts $stream [join [concat $name $entry] \t]
    }
    close $stream
    finish "flat port slack"
  }

  pins {
    # The abstract and both models in an empty die
    source $::env(FLOW_DIR)/lib.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $::env(VIEWS_LEF)
    define_corners SS FF
    read_liberty -corner SS $::env(VIEWS_LIB_SS)
    read_liberty -corner FF $::env(VIEWS_LIB_FF)
    set pins [lef_pins $::env(VIEWS_LEF)]
    write_wrapper $pins $::env(WRAPPER)
    read_verilog $::env(WRAPPER)
    link_design views_top

    # The outline, from the database, with a margin of five rows
    set reference [odb::dbDatabase_create]
    odb::read_db $reference $::env(FINAL_DB)
    set reference_block [[$reference getChip] getBlock]
    set reference_dbu [$reference_block getDbUnitsPerMicron]
    set reference_die [$reference_block getDieArea]
    set width [expr {double([$reference_die dx]) / $reference_dbu}]
    set height [expr {double([$reference_die dy]) / $reference_dbu}]
    set margin [expr {5 * $row_height}]
    initialize_floorplan -site $site_name -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
      -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
    place_inst -name u_block -origin [list $margin $margin] -orientation R0 -status FIRM
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst u_block]
    set master [$inst getMaster]
    lassign [$inst getOrigin] origin_x origin_y

    # Size and placement
    set lef_width [expr {double([$master getWidth]) / $dbu}]
    set lef_height [expr {double([$master getHeight]) / $dbu}]
    if {abs($lef_width - $width) > 1e-6 || abs($lef_height - $height) > 1e-6} {
      fail "abstract is $lef_width x $lef_height um, the database's die $width x $height um"
    }
    set die [$block getDieArea]
    set placed [$inst getBBox]
    if {[$placed xMin] < [$die xMin] || [$placed yMin] < [$die yMin] || [$placed xMax] > [$die xMax] || [$placed yMax] > [$die yMax]} {
      fail "the placed block does not lie inside the die"
    }

    # Pin shapes as {layer x0 y0 x1 y1} in um, sorted
    proc box_list {boxes dbu dx dy} {
      set found {}
      foreach box $boxes {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend found [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
          [expr {double([$box xMin] - $dx) / $dbu}] [expr {double([$box yMin] - $dy) / $dbu}] \
          [expr {double([$box xMax] - $dx) / $dbu}] [expr {double([$box yMax] - $dy) / $dbu}]]
      }
      return [lsort $found]
    }
    set database_pins {}
    foreach bterm [$reference_block getBTerms] {
      set boxes {}
      foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
      dict set database_pins [$bterm getName] [box_list $boxes $reference_dbu [$reference_die xMin] [$reference_die yMin]]
    }
    set placed_pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      set shapes [box_list $boxes $dbu 0 0]
      set shapes [lmap shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set dx [expr {double($origin_x) / $dbu}]
        set dy [expr {double($origin_y) / $dbu}]
        format "%s %.4f %.4f %.4f %.4f" $layer [expr {$x0 + $dx - $margin}] [expr {$y0 + $dy - $margin}] \
          [expr {$x1 + $dx - $margin}] [expr {$y1 + $dy - $margin}]
      }]
      dict set placed_pins [$mterm getName] [lsort $shapes]
      if {[$inst findITerm [$mterm getName]] eq "NULL"} {
        fail "pin [$mterm getName] has no terminal on the placed copy"
      }
    }
    dict for {name shapes} $database_pins {
      if {![dict exists $placed_pins $name]} {
        fail "pin $name of the database is missing from the abstract"
      } elseif {[dict get $placed_pins $name] ne $shapes} {
        set placed [dict get $placed_pins $name]
        fail "pin $name: the abstract has [llength $placed] shapes ([lindex $placed 0] ...), the database [llength $shapes] ([lindex $shapes 0] ...)"
      }
    }
    dict for {name shapes} $placed_pins {
      if {![dict exists $database_pins $name]} {
        fail "pin $name of the abstract is not in the database"
      }
    }
    puts "abstract: [dict size $placed_pins] pins against [dict size $database_pins] in the database"

    # Each model: its pins and directions, arcs, area and leakage
    set directions {INPUT input OUTPUT output INOUT inout}
    foreach corner {SS FF} {
      set library $::env(VIEWS_LIB_$corner)
      set stream [open $library]
      set text [read $stream]
      close $stream
      set model_pins {}
      set pg_pins {}
      set name ""
      foreach line [split $text \n] {
        if {[regexp {^\s*pg_pin\("(\w+)"\)} $line -> pg_name]} {
          lappend pg_pins $pg_name
          set name ""
        } elseif {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind group_name]} {
          set name [expr {$kind eq "pin" ? $group_name : ""}]
          if {$name ne ""} { dict set model_pins $name {"" 0 0} }
        } elseif {$name ne ""} {
          lassign [dict get $model_pins $name] direction arcs capacitance
          regexp {^\s*direction : (\w+);} $line -> direction
          incr arcs [regexp {^\s*timing\(\) \{} $line]
          if {[regexp {^\s*capacitance : [0-9.]+;} $line]} { set capacitance 1 }
          dict set model_pins $name [list $direction $arcs $capacitance]
        }
      }
      dict for {name attributes} $pins {
        lassign $attributes direction use
        if {$use in {POWER GROUND}} {
          if {$name ni $pg_pins} { fail "$corner model: supply pin $name is not a pg_pin" }
          continue
        }
        if {![dict exists $model_pins $name]} {
          fail "$corner model: pin $name of the abstract is missing"
          continue
        }
        lassign [dict get $model_pins $name] model_direction arcs has_capacitance
        if {$model_direction ne [dict get $directions $direction]} {
          fail "$corner model: pin $name is $model_direction, the abstract says $direction"
        }
        if {!$has_capacitance} { fail "$corner model: pin $name has no capacitance" }
        if {$arcs == 0 && $name ni $arcless_ports} {
          fail "$corner model: pin $name has no timing arc"
        } elseif {$arcs > 0 && $name in $arcless_ports} {
          fail "$corner model: pin $name has arcs, none expected in functional mode"
        }
      }
      dict for {name attributes} $model_pins {
        if {![dict exists $pins $name]} { fail "$corner model: pin $name is not in the abstract" }
      }
      if {![regexp {\n    area : ([0-9.]+);} $text -> area] || abs($area - $width * $height) > 0.01} {
        fail "$corner model: area [expr {[info exists area] ? $area : {missing}}], the outline is [expr {$width * $height}] um2"
      }
      if {![regexp {cell_leakage_power : ([0-9.eE+]+);} $text -> leakage] || $leakage <= 0} {
        fail "$corner model: no cell leakage"
      }
      puts "$corner model: [dict size $model_pins] pins, area $area um2, leakage $leakage pW"
    }
    finish "abstract and models in an empty die"
  }

  model {
    # The SS model alone under the functional constraints, in OpenSTA
    foreach lib [concat [corner_libs SS] $macro_libs] { read_liberty $lib }
    read_liberty $::env(VIEWS_MODEL)
    write_wrapper [lef_pins $::env(VIEWS_LEF)] $::env(WRAPPER)
    read_verilog $::env(WRAPPER)
    link_design views_top
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    set tolerance $::env(SLACK_TOLERANCE_PS)
    set stream [open $::env(PORT_SLACKS)]
    set flat {}
    set flat_source ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^# source (\w+)} $line -> flat_source]} {
      } elseif {![string match "#*" $line]} {
        set fields [split $line \t]
        dict set flat [lindex $fields 0] [lrange $fields 1 end]
      }
    }
    close $stream
    if {![dict size $flat]} {
      fail "$::env(PORT_SLACKS) has no ports"
      finish "model timing"
    }

    # A model of another layout is off at nearly every port, so the ports
    # are compared only when both sides read the same database and SPEF.
    set stream [open $::env(VIEWS_MODEL)]
    set model_source ""
    regexp {comment : "[^"]*database and SPEF sha256 (\w+)\)";} [read $stream] -> model_source
    close $stream
    if {$model_source eq "" || $model_source ne $flat_source} {
      fail [format "%s was written from database and SPEF %s, flat timing read %s; compare the model built from the same database (make views)" \
        $::env(VIEWS_MODEL) [expr {$model_source eq "" ? "unknown" : $model_source}] [expr {$flat_source eq "" ? "unknown" : $flat_source}]]
      finish "model timing"
    }

    set compared 0
    set worst_difference 0.0
    set ranges {}
    dict for {name entry} [port_slacks] {
      lassign $entry direction slack clock inside
      if {![dict exists $flat $name]} {
        fail "port $name has no flat slack"
        continue
      }
      lassign [dict get $flat $name] flat_direction flat_slack flat_clock flat_inside
      if {$flat_slack eq "" && $slack eq ""} continue
      if {$flat_slack eq "" || $slack eq ""} {
        fail "port $name: setup slack [expr {$slack eq "" ? "none" : $slack}] in the model, [expr {$flat_slack eq "" ? "none" : $flat_slack}] flat"
        continue
      }
      if {$clock ne $flat_clock} {
        fail "port $name: timed against $clock in the model, $flat_clock flat"
        continue
      }
      set difference [expr {$inside - $flat_inside}]
      if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
      set range [list $difference $difference]
      if {[dict exists $ranges $direction]} {
        lassign [dict get $ranges $direction] low high
        set range [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
      }
      dict set ranges $direction $range
      if {abs($difference) > $tolerance} {
        set message [format "port %s: setup slack %.1f ps in the model, %.1f ps flat, %+.1f ps apart once the reference clock is taken out (tolerance %s ps)" \
          $name $slack $flat_slack $difference $tolerance]
        if {$direction eq "input" && $difference > 0} {
          append message "; the model's pins are lumped capacitances, so the top's drivers on this pin and on clk miss the RC of the block's nets behind them (integration notes, Timing views)"
        }
        fail $message
      }
      incr compared
    }
    dict for {name entry} $flat {
      if {[get_ports -quiet $name] eq ""} { fail "port $name of the netlist is missing from the model's top" }
    }
    dict for {direction range} $ranges {
      puts [format "%ss: the model from %+.1f to %+.1f ps against flat" $direction {*}$range]
    }
    puts [format "model against flat timing: %d ports, largest difference %+.1f ps (tolerance %s ps)" \
      $compared $worst_difference $tolerance]
    finish "model timing"
  }

  default {
    fail "unknown check $check"
    finish "check_views"
  }
}
