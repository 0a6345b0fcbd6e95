# Abstract LEF of marg with VDD and VSS pins on the M9 straps, run by flow/views.sh

read_db $::env(MARG_VIEWS_ODB)
set block [ord::get_db_block]
set supply_layer [[ord::get_db_tech] findLayer M9]

# keep-out: the placement blockage in the die's northeast corner
set die [$block getDieArea]
set corner {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend corner $box
  }
}
if {[llength $corner] != 1} {
  error "views: expected one placement blockage in the northeast corner, found [llength $corner]"
}
set box [lindex $corner 0]
set dbu [$block getDbUnitsPerMicron]
puts "views: keep-out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]"

# supply pins
# The bumps land on the M9 straps, so these carry the pins. Without a
# terminal, write_abstract_lef makes a supply pin of every special wire, the
# whole mesh and its generated vias included; with one, it writes only the
# terminal's shapes. Only this session's copy of the database is changed.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    error "views: no supply net $name"
  }
  set terminal [odb::dbBTerm_create $net $name]
  $terminal setIoType INOUT
  $terminal setSigType [$net getSigType]
  set pin [odb::dbBPin_create $terminal]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $supply_layer} {
        continue
      }
      odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "views: $name has no strap on [$supply_layer getName]"
  }
  $pin setPlacementStatus FIRM
  puts "views: $name pin on $straps [$supply_layer getName] straps"
}

file delete $::env(MARG_VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $::env(MARG_VIEWS_LEF)
