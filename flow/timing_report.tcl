# Placed timing of marg at the slow corner, worst paths grouped by unit.
# Run by flow/timing_report.sh on a placed database.

foreach lib $::env(MARG_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(MARG_TIMING_DB)
read_sdc $::env(MARG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

proc unit_of {name} {
  switch -regexp -- $name {
    {^u_pivot.u_seed} { return "pivot seed" }
    {^u_pivot.u_fma} { return "pivot FMA stage" }
    {^u_update.*u_fma} { return "lane FMA stage" }
    {^u_(hb|db)[0-9].u_mem|^u_gr.u_mem|^u_bank_if} { return "bank read and write" }
    {^u_pivot} { return "pivot control" }
    {^u_update} { return "update array control" }
    {^u_stream_in} { return "input front end" }
    {^u_stream_out} { return "output front end" }
    {^u_sequencer} { return "sequencer" }
    {^u_(hb|db)[0-9]|^u_gr} { return "bank wrappers" }
    default { return "other" }
  }
}

set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
set counts {}
set examples {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= $::env(MARG_TIMING_SHOW_PS)} {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_is_port [expr {[llength [get_ports -quiet $start]] > 0}]
  set end_is_port [expr {[llength [get_ports -quiet $end]] > 0}]
  if {$start_is_port || $end_is_port} {
    set unit "ports"
  } elseif {[string match "u_*_mem*" $start] || [regexp {^u_(hb|db)[0-9].u_mem/|^u_gr.u_mem/} $start]} {
    set unit "bank read and write"
  } else {
    set unit [unit_of $end]
    if {$unit eq "other"} {
      set unit [unit_of $start]
    }
  }
  dict incr counts $unit
  if {![dict exists $worst $unit]} {
    dict set worst $unit $slack
  }
  if {[llength [dict get [dict merge [dict create $unit {}] $examples] $unit]] < 3} {
    dict lappend examples $unit [format "%8.1f ps  %s -> %s" $slack $start $end]
  }
}

puts "\nendpoints below $::env(MARG_TIMING_SHOW_PS) ps by unit (worst first, of the [llength $paths] worst endpoints)"
foreach unit [lsort -command {apply {{a b} {upvar worst worst; expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}}}} [dict keys $worst]] {
  puts [format "%-24s worst %8.1f ps  %5d endpoints" $unit [dict get $worst $unit] [dict get $counts $unit]]
  foreach line [dict get $examples $unit] {
    puts "    $line"
  }
}

puts "\nworst path"
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
