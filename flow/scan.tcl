# Scan flops: each DFFHQN becomes the SDFH of the same size and flavour
source $::env(FLOW_DIR)/lib.tcl
read_stage pdn
read_kit_views
set block [ord::get_db_block]
set db [ord::get_db]

# The chains are stitched later. Until then each scan input takes the
# flop's own output, which loads QN as a chain will, and scan_en drives
# every enable.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Every flop must now have a scan twin in place
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "[llength $left] sequential cells without a scan twin: [lrange $left 0 9]"
}
global_connect

set report [open $::env(STAGE_DIR)/scan.rpt w]
puts $report "flops replaced by scan flops  $swapped"
close $report
puts "scan: $swapped flops replaced"

write_stage
