# Breaks a placed marg against its floorplan: HB2 turned to R0, a cell in the
# keep-out, an m_axis pin moved to the south edge and one chain cut short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[string match "u_hb2?u_mem" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 10 * $dbu}]
    break
  }
}

set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
foreach box [$pin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {100 * $dbu}] 0 [expr {100 * $dbu + 24}] 48
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
