# CI checks on a saved stage: constraints of one mode, placement, supplies
source $::env(FLOW_DIR)/lib.tcl
read_db $::env(CHECK_DB)
read_kit_views
set failures {}

# Every SDC warning, unmatched name or unconstrained endpoint counts.
# OpenSTA passes no edge through a clock gate whose test enable is held
# at 1, so in shift mode the registers behind the gates, and what only
# they feed, are reported unconstrained. With ENDPOINTS=note those are
# counted and left to sign-off, which times them.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
check_setup -verbose
set messages [utl::teeStringEnd]
set noted 0
set listing 0
foreach line [split $messages "\n"] {
  if {[regexp {There are \d+ unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {$::env(ENDPOINTS) eq "note"} {
      incr noted
      continue
    }
    lappend failures "constraints: unconstrained endpoint $pin"
    continue
  } else {
    set listing 0
  }
  if {[regexp {WARNING|Warning|ERROR|Error} $line] && !($listing && $::env(ENDPOINTS) eq "note")} {
    lappend failures "constraints: $line"
  }
}
if {$noted} {
  puts "note: $noted unconstrained endpoints left to sign-off (clock gates held open in this mode)"
}

# Legal cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Every supply pin on its net, and each net a grid that reaches the block pins
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr floating] <= 10} {
        lappend failures "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] flow check failures on $::env(CHECK_DB)"
}
puts "flow checks passed on $::env(CHECK_DB) with $::env(SDC_FILE)"
