# Placed layout as rectangles for flow/picture.py: die, macros, cells, blockages
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_RECTS) w]

proc rect {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

rect $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    rect $out macro [$inst getBBox] $dbu
  } elseif {[$master isCore] && ![$master isFiller]} {
    rect $out cell [$inst getBBox] $dbu
  }
}
foreach blockage [$block getBlockages] {
  rect $out blockage [$blockage getBBox] $dbu
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    rect $out pin [$pin getBBox] $dbu
  }
}
close $out
