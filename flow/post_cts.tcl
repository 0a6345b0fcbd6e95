# after the clock tree: scan order, port budgets at the mean clock arrival, repair

set block [ord::get_db_block]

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

# Post-tree trim. The skew limit counts every core_clk sink: flops, clock-gate
# CLK pins and macro clock pins. The tree builder balances the leaf drivers
# (gate copies, leaf buffers, macro gates) only coarsely, and a driver that
# lands near the root gives a group of sinks well ahead of the rest. Such a
# driver gets one buffer ahead of its input, chosen by the delays below (slow
# corner, placement parasitics, ahead of an ICGx8DC), so long as its latest
# sink stays no later than the latest sink of the whole clock.
set ::trim_window 62.0
set ::trim_cells {
  BUFx12f_ASAP7_75t_L 24 BUFx6f_ASAP7_75t_L 26 BUFx4f_ASAP7_75t_L 29
  BUFx3_ASAP7_75t_L 32 BUFx2_ASAP7_75t_L 38 HB1xp67_ASAP7_75t_L 68
  HB2xp67_ASAP7_75t_L 82
}

# The timing pin of a database pin: database names already escape their
# brackets, a name without escapes gets them here.
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "post cts: trim: no single timing pin $name"
  }
  return $pin
}

proc pin_arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

proc is_core_clk_pin {iterm} {
  foreach clock [get_property [timing_pin $iterm] clocks] {
    if {[get_name $clock] eq "core_clk"} {
      return 1
    }
  }
  return 0
}

# {inst input_iterm early late sinks} for every core_clk leaf driver
proc trim_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
      set counts_input 1
    } elseif {[string match core_clk_leaf* [$inst getName]]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set counts_input 0
    } else {
      continue
    }
    if {[$output getNet] eq "NULL" || ![is_core_clk_pin $input]} {
      continue
    }
    set arrivals {}
    if {$counts_input} {
      lappend arrivals [pin_arrival $input]
    }
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend arrivals [pin_arrival $iterm]
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    lappend groups [list $inst $input [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sinks]
  }
  return $groups
}

set trims 0
for {set round 1} {$round <= 3} {incr round} {
  set groups [trim_groups $block]
  set early [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 2}]]
  set late [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 3}]]
  puts [format "post cts: trim round %d, %d leaf drivers, sinks from %.1f to %.1f ps (%.1f)" \
    $round [llength $groups] $early $late [expr {$late - $early}]]
  if {$late - $early <= $::trim_window} {
    break
  }
  set inserted 0
  foreach group $groups {
    lassign $group inst input first last sinks
    set need [expr {$late - $::trim_window - $first}]
    set room [expr {$late - $last}]
    if {$need < 4} {
      continue
    }
    set chosen ""
    foreach {cell delay} $::trim_cells {
      if {$delay <= $room - 2} {
        set chosen $cell
        set chosen_delay $delay
        if {$delay >= $need} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      puts [format "post cts: trim: %s %.1f ps early, only %.1f ps to the latest sink, left" [$inst getName] $need $room]
      continue
    }
    incr trims
    incr inserted
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] "clock_trim_$trims"]
    set trim_net [odb::dbNet_create $block "clock_trim_net$trims"]
    $trim_net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $trim_net
    $input connect $trim_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "post cts: trim: %s %.1f ps early (%.1f to spare): %s" [$inst getName] $need $room $chosen]
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "post cts: $trims trim buffers ahead of leaf drivers"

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

# Sign-off's extracted hold at the macros' data inputs read up to 30 ps
# under this estimate (flow 09), so the repair aims 20 ps higher there. The
# written SDC keeps the extra uncertainty for the routing stage's repair.
set macro_clock_pins {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] eq "BLOCK"} {
    foreach iterm [$macro getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins [timing_pin $iterm]
      }
    }
  }
}
set_clock_uncertainty -hold 28 $macro_clock_pins

# Hold repair may use the HB delay cells, which the platform bars from every
# other step. One HB cell takes the place of a string of buffers. The macros
# are clocked with the flops, so their 50 ps input hold is met here too.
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
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_name [$macro getName]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *clk $pin]} {
      continue
    }
    lassign [macro_slacks $macro $pin] hold setup
    puts [format "post cts: %s/%s inputs hold %.1f ps, setup %.1f ps" $macro_name $pin $hold $setup]
    lappend macro_pins {*}[macro_inputs $macro $pin]
  }
}
report_checks -path_delay min -scenes fast -to $macro_pins -format end -group_path_count 5
