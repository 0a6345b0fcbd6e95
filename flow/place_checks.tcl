# Reports that CI reads on the placed marg: constraints, placement legality, supply connection.

set reports $::env(MARG_CI_REPORTS)
foreach lib $::env(MARG_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(MARG_CHECK_DB)

# SDC queries print a warning for a name that matches nothing
sta::redirect_file_begin $reports/sdc_read.rpt
read_sdc $::env(MARG_SDC)
sta::redirect_file_end

sta::redirect_file_begin $reports/check_setup.rpt
check_setup -verbose
sta::redirect_file_end

sta::redirect_file_begin $reports/check_placement.rpt
set placement_failed [catch {check_placement -verbose} placement_message]
puts "check_placement: [expr {$placement_failed ? "FAILED $placement_message" : "clean"}]"
sta::redirect_file_end

# macros: fixed, inside the core, on the manufacturing grid, clear of each
# other and of the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set keepout [expr {30 * [$block getDbUnitsPerMicron]}]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMax] > [$die xMax] - $keepout && [$box yMax] > [$die yMax] - $keepout} {
    lappend faults "$name enters the keep-out"
  }
  foreach {other other_box} $boxes {
    if {[$box xMax] > [lindex $other_box 0] && [lindex $other_box 2] > [$box xMin] && [$box yMax] > [lindex $other_box 1] && [lindex $other_box 3] > [$box yMin]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set out [open $reports/macros.rpt w]
if {[llength $boxes] != 16} {
  lappend faults "[expr {[llength $boxes] / 2}] macros found, 8 expected"
}
puts $out [expr {[llength $faults] ? [join $faults "\n"] : "macros: legal ([expr {[llength $boxes] / 2}] checked)"}]
close $out

foreach net {VDD VSS} {
  sta::redirect_file_begin $reports/check_power_grid_$net.rpt
  set grid_failed [catch {check_power_grid -net $net -dont_require_terminals} grid_message]
  puts "check_power_grid $net: [expr {$grid_failed ? "FAILED $grid_message" : "clean"}]"
  sta::redirect_file_end
}
