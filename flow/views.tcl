# Liberty timing model of marg at one corner in one mode, run by flow/views.sh

# The SDC is sourced into this interpreter and sets variables of its own,
# so the view's name and folders live in a namespace.
namespace eval ::marg_views {}
set ::marg_views::name $::env(MARG_VIEWS_NAME)
set ::marg_views::work $::env(MARG_VIEWS_WORK)
file mkdir $::env(MARG_VIEWS_OUT) $::marg_views::work

# One corner a session: with several corners loaded, write_timing_model gave
# the fast view the slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(MARG_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(MARG_VIEWS_ODB)

# constraints without drivers
# write_timing_model adds the clock port's driving cell to every arc, and the
# parent times its own driver anyway, so every set_driving_cell is left out of
# a copy of the SDC before it is read.
set input [open $::env(MARG_VIEWS_SDC)]
set stripped_sdc $::marg_views::work/${::marg_views::name}_nodrive.sdc
set stripped [open $stripped_sdc w]
set command ""
set dropped 0
while {[gets $input line] >= 0} {
  append command $line \n
  if {![info complete $command] || [string match {*\\} $line]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\M} $command]} {
    incr dropped
  } else {
    puts -nonewline $stripped $command
  }
  set command ""
}
close $input
close $stripped
if {$command ne ""} {
  error "views: $::env(MARG_VIEWS_SDC) ends inside a command"
}
puts "views: $dropped set_driving_cell commands left out of $::env(MARG_VIEWS_SDC)"

# The project's SDC then takes its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $stripped_sdc

# A sourced file could still set a driver, so the constraints as read are
# written back and searched.
set read_sdc_file $::marg_views::work/${::marg_views::name}_read.sdc
write_sdc -no_timestamp $read_sdc_file
set written [open $read_sdc_file]
set text [read $written]
close $written
if {[regexp -line {^\s*set_driving_cell.*$} $text driver]} {
  error "views: a driving cell is still set after reading the SDC: $driver"
}

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(MARG_VIEWS_SPEF)] && $::env(MARG_VIEWS_SPEF) ne ""} {
  if {![file readable $::env(MARG_VIEWS_SPEF)]} {
    error "views: cannot read $::env(MARG_VIEWS_SPEF)"
  }
  read_spef $::env(MARG_VIEWS_SPEF)
} else {
  puts "views: no SPEF given, parasitics estimated from placement"
  estimate_parasitics -placement
}

# model
set_propagated_clock [all_clocks]
# The model would otherwise carry the clocks' source latency in its arcs.
set_clock_latency -source 0 [all_clocks]

# The writer's file is finished by flow/views_lib.py, which gives the cell
# the die's area and the supply pins.
set lib_file $::marg_views::work/${::marg_views::name}_raw.lib
file delete $lib_file
write_timing_model -library_name $::marg_views::name $lib_file
if {![file exists $lib_file] || [file size $lib_file] == 0} {
  error "views: write_timing_model left no $lib_file"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "views: wrote $lib_file"
puts [format "views: die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
