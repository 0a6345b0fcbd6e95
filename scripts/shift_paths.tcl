# Shift-mode constraint check: every scan port and every scan flop's SI pin has a timed setup and hold path

foreach lib $::env(MARG_CHECK_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(MARG_CHECK_DB)]} {
  read_db $::env(MARG_CHECK_DB)
} else {
  read_verilog $::env(MARG_CHECK_NETLIST)
  link_design $::env(MARG_CHECK_TOP)
}
read_sdc $::env(MARG_SDC)

set scan_in_pattern [expr {[info exists ::env(MARG_SCAN_IN)] ? $::env(MARG_SCAN_IN) : "scan_in*"}]
set scan_out_pattern [expr {[info exists ::env(MARG_SCAN_OUT)] ? $::env(MARG_SCAN_OUT) : "scan_out*"}]
set scan_in [get_ports -quiet $scan_in_pattern]
set scan_out [get_ports -quiet $scan_out_pattern]
set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set si_pins [get_pins -quiet -of_objects $flops -filter "name == SI"]
puts "shift paths: [llength $scan_in] scan inputs, [llength $scan_out] scan outputs, [llength $flops] scan flops, [llength $si_pins] SI pins"
if {[llength $scan_in] == 0 || [llength $scan_out] == 0 || [llength $flops] == 0 || [llength $si_pins] != [llength $flops]} {
  puts "shift paths: FAIL the design has no scan ports or scan flops to check"
  exit 1
}

# An object with no timed path has an infinite slack.
proc untimed {objects kind} {
  set missing {}
  foreach object $objects {
    foreach delay {max min} {
      set slack [get_property $object slack_$delay]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend missing "[get_full_name $object] ($delay)"
      }
    }
  }
  puts "shift paths: [llength $missing] untimed checks on $kind"
  return $missing
}

set missing [concat [untimed $scan_in "scan inputs"] [untimed $scan_out "scan outputs"] [untimed $si_pins "SI pins"]]
if {[llength $missing] > 0} {
  puts "shift paths: FAIL [llength $missing] checks have no timed path, such as [join [lrange $missing 0 5] {, }]"
  exit 1
}
puts "shift paths: PASS every scan port and SI pin has a timed setup and hold path"
