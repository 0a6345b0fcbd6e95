# Setup slack per pipeline rank of marg_fma and of the reciprocal seed stage
set work $::env(FMA_TIMING_DIR)

# ASAP7 Liberty has timing groups on output pins, which OpenSTA flags
suppress_msg 1212

foreach liberty [lsort [glob $work/lib/*.lib]] {
  read_liberty $liberty
}
set top $::env(FMA_TIMING_TOP)
read_verilog $work/$top.v
link_design $top

# Times in ps and loads in fF, the units of the ASAP7 Liberty
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock core_clk $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 4 [all_outputs]

# A rank fails below 100 ps of slack, which is left for placement and wires.
# The seed stage fails below 200 ps, which keeps its logic near 0.75 ns
# after clock-to-output and setup.
set margin [expr {$top eq "marg_recip_seed_timing" ? 200.0 : 100.0}]
set failures 0

# Endpoints grouped by the register each flop belongs to, e.g. u_fma.rank3[12]_reg
proc report_ranks {} {
  global endpoints margin failures
  foreach pin [all_registers -data_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^(?:u_fma\.)?([a-z_0-9]+)\[\d+\]_reg$} $cell -> rank]} {
      error "register $cell has no rank name"
    }
    lappend endpoints($rank) $pin
  }
  foreach rank [lsort [array names endpoints]] {
    if {[string length $rank] == 1} {
      continue
    }
    set path [lindex [find_timing_paths -to $endpoints($rank) -path_delay max] 0]
    if {$path eq ""} {
      puts [format "%-12s %4d flops  FAIL no constrained path" $rank [llength $endpoints($rank)]]
      incr failures
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set verdict [expr {$slack >= $margin ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-12s %4d flops  worst slack %7.1f ps  %-4s from %s" $rank [llength $endpoints($rank)] $slack $verdict $start]
  }
}

puts "== $top at SS 0.63 V 100 C, 1111 ps, 33 ps uncertainty, 5% derate, margin $margin ps"
report_ranks
puts "worst slack [format %.1f [worst_slack -max]] ps, $failures ranks under the margin"

# Worst path of each rank
foreach rank [lsort [array names ::endpoints]] {
  puts "\n== worst path into $rank"
  report_checks -to $::endpoints($rank) -path_delay max -format full -digits 1 -fields {fanout cap slew}
}

if {$failures > 0} {
  exit 1
}
