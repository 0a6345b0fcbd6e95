# Stitch the scan flops into chains by placement: 16 on core_clk, one on apb_clk.
# Each chain climbs one half of a vertical strip and comes down the other, so
# both ends sit near the south pins. No chain ends on a synchronizer's first stage.

set block [ord::get_db_block]
set db [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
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

# order flops in a strip: up the west half, down the east half
proc strip_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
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
  set entry [list $inst $x $y [string match *sync_meta* $name]]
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
set by_x [lsort -real -index 1 $core_flops]
set count [llength $by_x]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains [list $chain core_clk [strip_order [lrange $by_x $first $last]]]
}
lappend chains [list 16 apb_clk [strip_order $apb_flops]]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length first last (each SDFH inverts: QN = !SI)"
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

  # the port was tied low in the RTL; the gate drives it now
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  gate_cell $block $and_master "scan_out_gate_$chain" [output_net $block $tail] $scan_en_net $out_net [$tail getLocation]
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] == 1} {
    set tie [[lindex [$tied_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }

  puts $report [format "%2d %-8s %5d %s %s" $chain $clock [llength $insts] [$head getName] [$tail getName]]
  puts $order "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $insts {
    puts $order "  [$inst getName]"
  }
}
close $report
close $order
puts "scan stitch: [llength $core_flops] core_clk and [llength $apb_flops] apb_clk flops in [llength $chains] chains"
