# pin sides: Hessian stream west below HB0, prior stream east below the DB pair, the rest south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_bottom {block master_name wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return [[$inst getBBox] yMin]
    }
  }
  error "pins: no $master_name inside $wrapper"
}

set margin [expr {round(5.0 * $dbu)}]
set west_top [expr {([macro_bottom $block fakeram_256x128 u_hb0] - $margin) / double($dbu)}]
set east_top [expr {([macro_bottom $block fakeram_256x128 u_db0] - $margin) / double($dbu)}]

set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_axis_* $name]} {
    lappend west_pins $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}

set_io_pin_constraint -pin_names $west_pins -region left:5-$west_top
set_io_pin_constraint -pin_names $east_pins -region right:5-$east_top
set_io_pin_constraint -pin_names $south_pins -region bottom:*
puts "pins: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south"
