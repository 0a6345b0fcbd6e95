# Stitch the scan flops into chains: 16 on core_clk, one on apb_clk.
# Flops are ordered by clock-gate branch and then by location inside a branch,
# so that a QN to SI link rarely joins two branches whose skew it would have to
# absorb. No chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set db [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_en_net [[$block findBTerm scan_en] getNet]

proc register_names {clock} {
  set names {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc gate_cell {block master name a_net b_net y_net location} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $a_net
  [$gate findITerm B] connect $b_net
  [$gate findITerm Y] connect $y_net
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $gate
}

# The clock gate whose GCLK reaches a flop, through buffers and inverters;
# a flop on the ungated clock gets the clock's own name.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      return [$driver getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan stitch: clock of [$inst getName] passes [$driver getName] ([$master getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan stitch: [$inst getName] has no clock net"
}

# Within a branch the flops run in vertical strips, up one and down the next.
# The strip count keeps a strip's climb and its steps across about equal.
proc branch_order {flops} {
  set xs [lmap item $flops {lindex $item 1}]
  set ys [lmap item $flops {lindex $item 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set strips [expr {max(1, round(sqrt([llength $flops] * $width / (3.0 * $height))))}]
  set keyed {}
  foreach item $flops {
    set strip [expr {min($strips - 1, int(($strips * ([lindex $item 1] - $x_min)) / $width))}]
    set y [lindex $item 2]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Branches follow each other from west to east by their mean x.
proc clock_order {flops} {
  set branches [dict create]
  foreach item $flops {
    dict lappend branches [lindex $item 4] $item
  }
  set keyed {}
  dict for {branch members} $branches {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double([llength $members])}]
    lappend keyed [list $mean $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[branch_order [lindex $entry 1]]
  }
  return $order
}

set core_names [register_names core_clk]
set apb_names [register_names apb_clk]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y [string match *sync_meta* $name] [clock_branch $inst]]
  set on_core [dict exists $core_names $name]
  set on_apb [dict exists $apb_names $name]
  if {$on_core && !$on_apb} {
    lappend core_flops $entry
  } elseif {$on_apb && !$on_core} {
    lappend apb_flops $entry
  } else {
    error "scan stitch: $name is clocked by [expr {$on_core ? "both clocks" : "neither clock"}]"
  }
}

set chains {}
set core_order [clock_order $core_flops]
set count [llength $core_order]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains [list $chain core_clk [lrange $core_order $first $last]]
}
lappend chains [list 16 apb_clk [clock_order $apb_flops]]

set crossings 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length branch_crossings first last (each SDFH inverts: QN = !SI)"
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain clock flops
  if {[llength $flops] < 2} {
    error "scan stitch: chain $chain on $clock has [llength $flops] flops"
  }

  # move a synchronizer first stage away from the chain's end
  set end [expr {[llength $flops] - 1}]
  if {[lindex $flops $end 3]} {
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
      if {![lindex $flops $k 3]} {
        set moved [lindex $flops $k]
        set flops [lreplace $flops $k $k]
        lappend flops $moved
        break
      }
    }
  }

  set insts [lmap item $flops {lindex $item 0}]
  set branch_crossings 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[lindex $flops $k 4] ne [lindex $flops [expr {$k - 1}] 4]} {
      incr branch_crossings
    }
  }
  incr crossings $branch_crossings
  set head [lindex $insts 0]
  set tail [lindex $insts end]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set head_net [odb::dbNet_create $block "scan_head_$chain"]
  gate_cell $block $and_master "scan_in_gate_$chain" $in_net $scan_en_net $head_net [$head getLocation]
  [$head findITerm SI] connect $head_net

  set previous $head
  foreach inst [lrange $insts 1 end] {
    [$inst findITerm SI] connect [output_net $block $previous]
    set previous $inst
  }

  # The port was tied low in the RTL; the gate drives it now, through a port
  # buffer like every other output's, since the flow's port buffers are
  # already in place.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  gate_cell $block $and_master "scan_out_gate_$chain" [output_net $block $tail] $scan_en_net $gated_net [$tail getLocation]
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  $port_buffer setLocation {*}[$tail getLocation]
  $port_buffer setPlacementStatus PLACED
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1} {
    set tie [[lindex [$tied_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }

  puts $report [format "%2d %-8s %5d %3d %s %s" $chain $clock [llength $insts] $branch_crossings [$head getName] [$tail getName]]
  puts $order "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $insts {
    puts $order "  [$inst getName]"
  }
}
close $report
close $order
puts "scan stitch: [llength $core_flops] core_clk and [llength $apb_flops] apb_clk flops in [llength $chains] chains, $crossings links across clock-gate branches"
