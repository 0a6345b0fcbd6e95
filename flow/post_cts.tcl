# after the clock tree: macro clocks, port budgets at the mean clock arrival, repair

# macro clock pins back on their gates
set block [ord::get_db_block]
foreach entry $::marg_macro_clocks {
  lassign $entry macro pin net gate
  [[$block findInst $macro] findITerm $pin] connect [$block findNet $net]
}

# Scan links between flops on different leaf nets of the tree carry the skew
# between those leaves, so each chain is reordered by leaf net, each leaf's
# flops in their placement order and the leaves in order of first appearance.
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set order_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $order_file]
set chains {}
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
    lappend chains [list $chain $clock $line]
    set members($chain) {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend members($chain) $name
  }
}
close $stream

set leaf_before 0
set leaf_after 0
foreach entry $chains {
  lassign $entry chain clock header
  set insts [lmap name $members($chain) {$block findInst $name}]
  if {[llength $insts] < 2 || "NULL" in $insts} {
    error "post cts: chain $chain in $order_file does not match the database"
  }
  set first_seen [dict create]
  set keyed {}
  set position 0
  foreach inst $insts {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $first_seen $leaf]} {
      dict set first_seen $leaf $position
    }
    lappend keyed [list [dict get $first_seen $leaf] $position $inst $leaf]
    incr position
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  if {[string match *sync_meta* [[lindex $keyed end 2] getName]]} {
    for {set k [expr {[llength $keyed] - 2}]} {$k >= 0} {incr k -1} {
      if {![string match *sync_meta* [[lindex $keyed $k 2] getName]]} {
        set moved [lindex $keyed $k]
        set keyed [lreplace $keyed $k $k]
        lappend keyed $moved
        break
      }
    }
  }
  set leaves [lmap item [lsort -integer -index 1 $keyed] {lindex $item 3}]
  for {set k 1} {$k < [llength $leaves]} {incr k} {
    if {[lindex $leaves $k] ne [lindex $leaves [expr {$k - 1}]]} {
      incr leaf_before
    }
  }

  set head_net [[[lindex $insts 0] findITerm SI] getNet]
  set out_pin [[$block findInst "scan_out_gate_$chain"] findITerm A]
  foreach inst $insts {
    [$inst findITerm SI] disconnect
  }
  $out_pin disconnect
  set previous NULL
  set names {}
  foreach item $keyed {
    set inst [lindex $item 2]
    if {$previous eq "NULL"} {
      [$inst findITerm SI] connect $head_net
    } else {
      [$inst findITerm SI] connect [scan_output_net $block $previous]
      if {[lindex $item 3] ne $previous_leaf} {
        incr leaf_after
      }
    }
    set previous $inst
    set previous_leaf [lindex $item 3]
    lappend names [$inst getName]
  }
  $out_pin connect [scan_output_net $block $previous]
  set members($chain) $names
}

set stream [open $order_file w]
foreach entry $chains {
  lassign $entry chain clock header
  puts $stream $header
  foreach name $members($chain) {
    puts $stream "  $name"
  }
}
close $stream
puts "post cts: scan links across leaf nets $leaf_before -> $leaf_after"

# The SDC is read afresh with clock_tree_built set, so that at_mean_arrival adds
# reference pins and every clock is propagated. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(MARG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A macro clock pin's data inputs share its prefix: clk takes all, rclk the r* pins.
proc macro_inputs {macro clock} {
  set prefix [string range $clock 0 end-3]
  set pins {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk $name] && [string match $prefix* $name]} {
      lappend pins [get_pins [$macro getName]/$name]
    }
  }
  return $pins
}

# worst hold and setup slack over a macro clock's data inputs, in ps
proc macro_slacks {macro clock} {
  set hold 1e9
  set setup 1e9
  foreach pin [macro_inputs $macro $clock] {
    foreach {name property} {hold slack_min setup slack_max} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set $name [expr {min([set $name], $value)}]
      }
    }
  }
  return [list $hold $setup]
}

# The macros need 50 ps of input hold, so each macro's clock gate climbs the
# register tree one buffer at a time while the macro's inputs miss hold and
# keep at least 60 ps of setup. This trades buffers on every data input for
# the setup that those paths have to spare. The moved nets keep their old
# wire estimate until the loop ends.
set climbs 0
foreach entry $::marg_macro_clocks {
  lassign $entry macro_name pin net gate_name
  set macro [$block findInst $macro_name]
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  lassign [macro_slacks $macro $pin] hold setup
  set start $hold
  while {$hold < 0} {
    set driver NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set below [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    lassign [macro_slacks $macro $pin] next_hold next_setup
    if {$next_setup < 60} {
      $clock_pin disconnect
      $clock_pin connect $below
      break
    }
    set hold $next_hold
    set setup $next_setup
    incr climbs
  }
  puts [format "post cts: %s/%s hold %.1f -> %.1f ps, setup %.1f ps, gate on %s" \
    $macro_name $pin $start $hold $setup [[$clock_pin getNet] getName]]
}
puts "post cts: macro clock gates moved up $climbs tree levels"

# The tree builder put delay buffers ahead of the macros' gates, which now
# drive nothing. They go, with their nets, from the leaves up.
set removed 0
set pending 1
while {$pending} {
  set pending 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set pending 1
    }
  }
}
puts "post cts: $removed buffers without a load removed"
estimate_parasitics -placement

# Hold repair may use the HB delay cells, which the platform bars from every
# other step. One HB cell takes the place of a string of buffers.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# macro input hold at the fast corner
set macro_pins {}
foreach entry $::marg_macro_clocks {
  lassign $entry macro_name pin
  set macro [$block findInst $macro_name]
  lassign [macro_slacks $macro $pin] hold setup
  puts [format "post cts: %s/%s inputs hold %.1f ps, setup %.1f ps" $macro_name $pin $hold $setup]
  lappend macro_pins {*}[macro_inputs $macro $pin]
}
report_checks -path_delay min -scenes fast -to $macro_pins -format end -group_path_count 5
