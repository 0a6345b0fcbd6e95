# Dump die, keep-out, macros, cells and pins of a database as rectangles for flow/layout_picture.py.
read_db $::env(MARG_PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc rect {out kind box} {
  global dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set out [open $::env(MARG_PICTURE_SHAPES) w]
rect $out die [$block getDieArea]
foreach blockage [$block getBlockages] {
  rect $out blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDFH* $name] || [string match ICG* $name]} {
    set kind flop
  } elseif {[regexp {^(TAP|FILL|DECAP)} $name]} {
    set kind tap
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  rect $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      rect $out pin $box
    }
  }
}
close $out
