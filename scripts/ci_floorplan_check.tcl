# Hold a placed marg database and the flow settings to the floorplan and scan plan.
# Run by flow/floorplan_check.sh; every failed rule is printed and the exit code is 1.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

foreach lib $::env(MARG_CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(MARG_CHECK_DB)
if {[info exists ::env(MARG_CHECK_MUTATE)] && $::env(MARG_CHECK_MUTATE) ne ""} {
  source $::env(MARG_CHECK_MUTATE)
}
read_sdc $::env(MARG_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
check {$::env(MARG_MIN_ROUTING_LAYER) eq "M2" && $::env(MARG_MAX_ROUTING_LAYER) eq "M7"} \
  "signal routing layers $::env(MARG_MIN_ROUTING_LAYER) to $::env(MARG_MAX_ROUTING_LAYER) (plan: within M1 to M7)"
set die_setting [lmap value $::env(MARG_DIE_AREA) {expr {round($value * $dbu)}}]
check {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} "die matches DIE_AREA $::env(MARG_DIE_AREA)"
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 1.3) < 0.01} [format "die aspect %.3f (plan 1.3)" $aspect]

# utilization: cells, taps and macros over core less keep-out
set keepout 30.0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / (double([$core dx]) * [$core dy] - ($keepout * $dbu) ** 2)}]
check {$utilization >= 0.50 && $utilization <= 0.58} [format "utilization %.3f (52%% at synthesis with scan, placement repair adds up to 6 points)" $utilization]

# keep-out: no rows, cells, pins or wires of any kind
set keepout_box [list [expr {[$die xMax] - round($keepout * $dbu)}] [expr {[$die yMax] - round($keepout * $dbu)}] [$die xMax] [$die yMax]]
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
proc inside_keepout {box} {
  global keepout_left keepout_bottom keepout_right keepout_top
  return [expr {[$box xMax] > $keepout_left && [$box xMin] < $keepout_right && [$box yMax] > $keepout_bottom && [$box yMin] < $keepout_top}]
}
set intruders {}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_keepout $box]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_keepout $box]} {
        lappend intruders "[$net getName] [[$box getTechLayer] getName] supply shape"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [inside_keepout [$wire getBBox]]} {
    lappend intruders "[$net getName] wire"
  }
}
check {[llength $intruders] == 0} "keep-out empty ([llength $intruders] intruders[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"
set covered {}
foreach obstruction [$block getObstructions] {
  if {[inside_keepout [$obstruction getBBox]]} {
    lappend covered [[[$obstruction getBBox] getTechLayer] getName]
  }
}
check {[llength [lsort -unique $covered]] == 9} "keep-out routing blockage on M1 to M9 ([lsort -unique $covered])"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom && [$box xMax] >= $keepout_right && [$box yMax] >= $keepout_top} {
    set placement_blocked 1
  }
}
check {$placement_blocked} "keep-out placement blockage"

# macros: orientation and position against the plan
proc macro {master wrapper} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
set macros {}
foreach {wrapper master orient} {u_hb0 fakeram_256x128 R180 u_hb1 fakeram_256x128 MX u_hb2 fakeram_256x128 R180
                                 u_hb3 fakeram_256x128 MX u_hb4 fakeram_256x128 R180 u_db0 fakeram_256x128 R0
                                 u_db1 fakeram_256x128 R0 u_gr fakeregfile_64x64 R0} {
  set inst [macro $master $wrapper]
  if {$inst eq "NULL"} {
    fail "$wrapper holds no $master"
    continue
  }
  dict set macros $wrapper $inst
  set box [$inst getBBox]
  check {[$inst getOrient] eq $orient} "$wrapper orientation [$inst getOrient] (plan $orient)"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$wrapper fixed ([$inst getPlacementStatus])"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$wrapper inside the core"
}
if {[dict size $macros] == 8} {
  foreach name [dict keys $macros] {
    set outline($name) [[dict get $macros $name] getBBox]
  }
  set row_tolerance [expr {round(1.0 * $dbu)}]
  foreach name {u_hb0 u_hb1 u_hb2 u_hb3 u_hb4} {
    check {[$core yMax] - [$outline($name) yMax] <= $row_tolerance} "$name against the north edge"
  }
  check {[$outline(u_hb0) xMin] - [$core xMin] <= $row_tolerance} "u_hb0 in the west corner"
  foreach {west east low high label} {u_hb0 u_hb1 13 16 channel u_hb1 u_hb2 3.5 5 back u_hb2 u_hb3 13 16 channel u_hb3 u_hb4 3.5 5 back} {
    set gap [um [expr {[$outline($east) xMin] - [$outline($west) xMax]}]]
    check {$gap >= $low && $gap <= $high} [format "%s to %s %s %.2f um (plan %s to %s)" $west $east $label $gap $low $high]
  }
  set east_room [um [expr {[$outline(u_db0) xMin] - [$outline(u_hb4) xMax]}]]
  check {$east_room >= 13} [format "u_hb4 channel to the east %.2f um clear" $east_room]
  check {[$core xMax] - [$outline(u_db1) xMax] <= $row_tolerance} "u_db1 against the east edge"
  set db_gap [um [expr {[$outline(u_db1) xMin] - [$outline(u_db0) xMax]}]]
  check {$db_gap >= 13 && $db_gap <= 16} [format "u_db0 to u_db1 channel %.2f um" $db_gap]
  foreach name {u_db0 u_db1} {
    set below [um [expr {$keepout_bottom - [$outline($name) yMax]}]]
    check {$below >= 0 && $below <= 2} [format "%s top %.2f um below the keep-out" $name $below]
  }
  check {[$outline(u_gr) yMax] < [$outline(u_hb3) yMin] && [$outline(u_gr) xMin] >= [$outline(u_hb3) xMin] && [$outline(u_gr) xMax] <= [$outline(u_hb4) xMax]} \
    "u_gr under the HB row between the HB2/HB3 and HB4 channels"
  set names [dict keys $macros]
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      set a $outline([lindex $names $i])
      set b $outline([lindex $names $j])
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        fail "[lindex $names $i] overlaps [lindex $names $j]"
      }
    }
  }
}

# pins by side
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set pin_shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$pin_shape xMin] + [$pin_shape xMax]) / 2}]
  set y [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
  set layer [[$pin_shape getTechLayer] getRoutingLevel]
  if {$layer > 7} {
    lappend misplaced "$name on a layer above M7"
  }
  if {[string match s_axis_* $name]} {
    set ok [expr {$x - [$die xMin] < 1000 && (![info exists outline(u_hb0)] || $y < [$outline(u_hb0) yMin])}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {[$die xMax] - $x < 1000 && (![info exists outline(u_db0)] || $y < [$outline(u_db0) yMin])}]
  } else {
    set ok [expr {$y - [$die yMin] < 1000}]
  }
  if {!$ok} {
    lappend misplaced "$name at ([um $x], [um $y])"
  }
}
check {[llength $misplaced] == 0} "pin sides: s_axis west below HB0, m_axis east below the DB pair, the rest south ([llength $misplaced] off[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# supply layers: M8 and M9 carry the mesh and no signal
set signal_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr signal_high
      break
    }
  }
}
check {$signal_high == 0} "no signal wire above M7 ($signal_high nets)"
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  check {[dict exists $layers M8] && [dict exists $layers M9]} "$net mesh on M8 and M9"
}

# scan: 17 chains from scan_in[i] to scan_out[i], each on one clock
set core_regs {}
foreach cell [all_registers -cells -clock [get_clocks core_clk]] {
  dict set core_regs [[sta::sta_to_db_inst $cell] getName] 1
}
set apb_regs {}
foreach cell [all_registers -cells -clock [get_clocks apb_clk]] {
  dict set apb_regs [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set in_chain {}
# loads of a net, looking through the buffers and inverters that repair inserts
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}
proc scan_successor {net} {
  foreach load [loads_through_buffers $net] {
    lassign $load kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
      return [$object getInst]
    }
  }
  return NULL
}
proc enable_gate {net} {
  global scan_en_net
  foreach load [loads_through_buffers $net] {
    lassign $load kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "A"} {
      set gate [$object getInst]
      set enable [[$gate findITerm B] getNet]
      if {$enable ne "NULL" && ($enable eq $scan_en_net || [lsearch -index 1 [loads_through_buffers $scan_en_net] [$gate findITerm B]] >= 0)} {
        return $gate
      }
    }
  }
  return NULL
}
for {set chain 0} {$chain < 17} {incr chain} {
  set clock [expr {$chain < 16 ? "core_clk" : "apb_clk"}]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set start NULL
  set gate [expr {$in_net eq "NULL" ? "NULL" : [enable_gate $in_net]}]
  if {$gate ne "NULL"} {
    set start [scan_successor [[$gate findITerm Y] getNet]]
  }
  if {$start eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] reaches no scan flop through its enable gate"
    continue
  }
  set length 0
  set clocks {}
  set flop $start
  set last NULL
  while {$flop ne "NULL" && $length < 100000} {
    incr length
    set name [$flop getName]
    dict set in_chain $name $chain
    dict set clocks [expr {[dict exists $core_regs $name] ? "core_clk" : [dict exists $apb_regs $name] ? "apb_clk" : "none"}] 1
    set last $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  set reaches_out 0
  set gate [enable_gate [[$last findITerm QN] getNet]]
  if {$gate ne "NULL"} {
    foreach load [loads_through_buffers [[$gate findITerm Y] getNet]] {
      if {$load eq [list port "scan_out\[$chain\]"]} {
        set reaches_out 1
      }
    }
  }
  check {[dict keys $clocks] eq $clock} "chain $chain: $length flops on [dict keys $clocks] (plan $clock)"
  check {$reaches_out} "chain $chain ends at scan_out\[$chain\] through its enable gate"
  check {![string match *sync_meta* [$last getName]]} "chain $chain does not end on a synchronizer first stage"
}
set loose {}
set enable_off {}
set enable_pins [loads_through_buffers $scan_en_net]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $in_chain [$inst getName]]} {
      lappend loose [$inst getName]
    }
    if {[lsearch -index 1 $enable_pins [$inst findITerm SE]] < 0} {
      lappend enable_off [$inst getName]
    }
  } elseif {[string match ICG* $master] && [lsearch -index 1 $enable_pins [$inst findITerm SE]] < 0} {
    # a gate that clocks only macros needs no shift clock
    set flops_behind 0
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          incr flops_behind
        }
      }
    }
    if {$flops_behind} {
      lappend enable_off [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend loose "[$inst getName] (no scan)"
  }
}
check {[llength $loose] == 0} "every flop is a scan flop in a chain ([llength $loose] not[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}])"
check {[llength $enable_off] == 0} "scan_en on every scan-enable pin ([llength $enable_off] not[expr {[llength $enable_off] ? ": [lrange $enable_off 0 4]" : ""}])"

# threshold-voltage mix: SLVT at most 28% of standard cells
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set standard_cells [tcl::mathop::+ {*}[dict values $flavors]]
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
check {$slvt <= 0.28 * $standard_cells} [format "SLVT %.1f%% of %d cells (at most 28%%)" [expr {100.0 * $slvt / $standard_cells}] $standard_cells]

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
