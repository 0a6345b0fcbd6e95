# Shared marg constraints, sourced by func.sdc and shift.sdc after clocks, case analysis and loads.
# Units are ps and fF.

source /opt/signoff/sdc.tcl

proc require_objects {what objects} {
  if {[llength $objects] == 0} {
    error "marg SDC: no $what found"
  }
  puts "marg SDC: [llength $objects] $what"
  return $objects
}

proc registers_named {pattern} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc registers_of {clock cells} {
  set clocked [all_registers -cells -clock [get_clocks $clock]]
  set found {}
  foreach cell $cells {
    if {[lsearch -exact $clocked $cell] >= 0} {
      lappend found $cell
    }
  }
  return $found
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty and derates
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macros have one typical-only view, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Chains 0 to 15 run on core_clk and chain 16 on apb_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# reset inputs
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# Asynchronous resets enter through synchronizers, so they get a bound instead of a clocked check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# No hold check on the asynchronous resets, for the same reason.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# crossings into synchronizers
set sync_first [require_objects "synchronizer first stages (sync_meta)" [registers_named *sync_meta*]]
set sync_inputs {}
foreach cell $sync_first {
  lappend sync_inputs [get_pins -of_objects $cell -filter "name == D"]
}
# Synchronizer inputs are asynchronous to their clock, so a bound replaces the clocked check.
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
# Synchronized inputs have no hold relation to the launching clock.
set_false_path -hold -to $sync_inputs

# crossings from held register-bridge data
# The bridge's held registers are named *xfer_hold*, but synthesis names a
# register after the port it drives, so the held answer on the core side can
# reach the netlist as the bridge's response port. Every register of a bridge
# instance that launches into the other clock, other than into a synchronizer,
# is therefore taken as held data.
set held_named [require_objects "register-bridge held data (xfer_hold)" [registers_named *xfer_hold*]]
set bridges {}
foreach cell $held_named {
  set name [get_full_name $cell]
  set scope [string range $name 0 [string last . [lindex [split $name /] 0]]]
  dict set bridges $scope 1
}
set sync_names {}
foreach cell $sync_first {
  dict set sync_names [get_full_name $cell] 1
}
foreach {from to} {apb_clk core_clk core_clk apb_clk} {
  set capture {}
  foreach cell [all_registers -cells -clock [get_clocks $to]] {
    set name [get_full_name $cell]
    if {![dict exists $sync_names $name]} {
      dict set capture $name 1
    }
  }
  set launched {}
  foreach scope [dict keys $bridges] {
    set candidates [expr {$scope eq "" ? $held_named : [registers_named "${scope}*"]}]
    foreach cell [registers_of $from $candidates] {
      foreach path [find_timing_paths -from $cell -to [get_clocks $to] -group_path_count 20 -endpoint_path_count 1] {
        if {[dict exists $capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]} {
          lappend launched $cell
          break
        }
      }
    }
  }
  if {[llength $launched] == 0} {
    puts "marg SDC: no held data launched by $from"
    continue
  }
  puts "marg SDC: [llength $launched] held data registers on $from: [lsort [lmap cell $launched {get_full_name $cell}]]"
  # Held data is stable until the synchronized handshake samples it, so a bound replaces the clocked check.
  set_max_delay 1000 -ignore_clock_latency -from $launched -to [get_clocks $to]
  # Held data has no hold relation to the sampling clock.
  set_false_path -hold -from $launched -to [get_clocks $to]
}
