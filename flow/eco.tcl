# ECO on the routed block, read from extracted parasitics:
#   1. clock split: a clock-tree buffer whose far loads see a long wire
#      gets a copy halfway to them, fed from its own input net;
#   2. clock trim, only when no buffer was split (its arrivals are then
#      extracted ones): a leaf driver whose sinks come well ahead of the
#      latest core_clk sink gets a delay buffer ahead of its input, and
#      the trim stays only if the estimated spread after it is smaller;
#   3. data repair: buffers on bare ports, then slew, setup and hold repair.
# Only the new and resized cells are legalised, and only the nets that they
# touch are routed again.
# MARG_ECO_DRY_RUN=1 stops after the clock edits, before any repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_DIR)/pre_final_report.tcl

# Extraction runs in a child session of this script, which writes only the
# SPEF, because extract_parasitics orders the routed wires again and drops
# the detailed router's patch shapes from the database that it reads.
set spef $::env(RESULTS_DIR)/5_eco.spef
if {[info exists ::env(MARG_ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
file delete $spef
set ::env(MARG_ECO_EXTRACT) 1
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] \
  > $::env(LOG_DIR)/5_3_eco_extract.log 2>@1
unset ::env(MARG_ECO_EXTRACT)
if {![file exists $spef]} {
  error "eco: the extraction session wrote no $spef (see 5_3_eco_extract.log)"
}

set block [ord::get_db_block]
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(MARG_SDC)
# Each stage script of the flow sets its own dont-use list, and load_design
# sets none, so without this line the repairs took any cell of the kit.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/pre_final_report.tcl
source $::env(FLOW_DIR)/clock_eco.tcl

set dry_run [expr {[info exists ::env(MARG_ECO_DRY_RUN)] && $::env(MARG_ECO_DRY_RUN) eq "1"}]

# Parasitics extracted from the routed wires, as at sign-off
proc extracted_timing {label spef} {
  read_spef $spef
  foreach scene {slow fast} {
    puts [format "eco: %s %s setup %.2f ps hold %.2f ps" $label $scene \
      [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  puts "eco: $label max slew violations [sta::max_slew_violation_count]"
  puts "eco: $label max capacitance violations [sta::max_capacitance_violation_count]"
  set spread [clock_eco::sink_spread [ord::get_db_block]]
  lassign $spread early late early_pin late_pin
  puts [format "eco: %s core_clk sinks from %.1f ps (%s) to %.1f ps (%s) at the slow corner: %.1f ps" \
    $label $early $early_pin $late $late_pin [expr {$late - $early}]]
  return $spread
}

# Connectivity and placement before a round's edits.
proc snapshot {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "port [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $pins $cells]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Legalise the new and resized cells with every other cell locked, then
# route again each net whose pins changed or whose cells moved or changed.
proc route_round {block before label} {
  lassign $before old_pins old_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [cell_state $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $nets $name]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "port [$bterm getName]"
    }
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [lsort $names]} {
      dict set nets $name $net
    }
  }
  puts "eco: $label: $changed new, resized or moved cells, [dict size $nets] nets with new pins"
  global_route -end_incremental
  if {[dict size $nets] == 0} {
    return
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # A detailed route on a routed block can stop on a pin without access
  # (DRT-1231) or leave violations on nets that it did not touch. We then
  # remove every wire and route again from the guides, which costs about
  # three times as long.
  if {[catch {detailed_route_checked $label incremental} message]} {
    puts "eco: $label: incremental detailed route failed: $message"
    set destroyed 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "eco: $label: wires of $destroyed nets removed, detailed routing from the guides"
    detailed_route_checked $label full
  }
}

proc detailed_route_checked {label pass} {
  set report $::env(REPORTS_DIR)/5_eco_${label}_${pass}_drc.rpt
  set drt_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report]
  foreach {variable flag} {OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend drt_args $flag $::env($variable)
    }
  }
  detailed_route {*}$drt_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$drt_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_eco_${label}_${pass}_antennas.log
  if {![design_is_routed]} {
    error "eco: $label: the design has unrouted nets"
  }
  set violations 0
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $stream
  if {$violations > 0} {
    error "eco: $label: $violations routing violations left ([file tail $report])"
  }
  puts "eco: $label: $pass detailed route clean"
}

set spread [extracted_timing before $spef]
remove_fillers

set before [snapshot $block]
global_route -start_incremental
set splits 0
set trims 0
if {[lindex $spread 1] - [lindex $spread 0] > $clock_eco::window} {
  set splits [clock_eco::split_tails $block]
  if {$splits == 0} {
    set trims [clock_eco::trim_early $block]
    # Each trim is chosen alone, but a trim buffer changes the load of the
    # net that it shares with the other loads of its leaf driver, which can
    # then come earlier (flow 17's trim trial: 74.4 ps became 76.2). The
    # trims stay only if the spread estimated after all of them is at least
    # 0.5 ps below the extracted one; otherwise they are taken out and the
    # parasitics read again, so the block is as it was before them.
    if {$trims > 0} {
      lassign [clock_eco::sink_spread $block] early late
      set estimate [expr {$late - $early}]
      set extracted [expr {[lindex $spread 1] - [lindex $spread 0]}]
      if {$estimate > $extracted - 0.5} {
        puts [format "eco: clock trim estimated at %.1f ps against %.1f ps before it: trim taken out" \
          $estimate $extracted]
        clock_eco::remove_trims
        set trims 0
        read_spef $spef
        lassign [clock_eco::sink_spread $block] early late
        if {abs(($late - $early) - $extracted) > 0.05} {
          error [format "eco: after the trim was taken out the spread is %.1f ps, not %.1f ps" \
            [expr {$late - $early}] $extracted]
        }
      } else {
        puts [format "eco: clock trim estimated at %.1f ps against %.1f ps before it: kept" \
          $estimate $extracted]
      }
    }
  } else {
    puts "eco: clock trim left for a later ECO, since the split nets have no extracted parasitics yet"
  }
}
if {$splits + $trims > 0} {
  lassign [clock_eco::sink_spread $block] early late early_pin late_pin
  puts [format "eco: after the clock edits, estimated: core_clk sinks from %.1f ps (%s) to %.1f ps (%s): %.1f ps" \
    $early $early_pin $late $late_pin [expr {$late - $early}]]
}
if {$dry_run} {
  puts "eco: dry run ends after the clock edits"
  exit
}

# Ports that meet logic directly. The scan stitch puts its gates on ports
# after the flow's port buffers, and the repair steps leave some of them.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
set bare_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
      lappend bare_ports $port
      break
    }
  }
}
puts "eco: [llength $bare_ports] ports without a buffer"

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach port $bare_ports {
  set port_net [$port getNet]
  set name [string map {[ _ ] {}} [$port getName]]
  set inner_net [odb::dbNet_create $block "${name}_port"]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The repairs keep every cell's pins where they are: no pin swaps, no
# cloning and no buffer removal on the routed nets.
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
# The margins cover the nets that are routed again after the repair.
set setup_margin 10
set hold_margin 10
repair_design -slew_margin 10 -cap_margin 10 -verbose
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$repair_args
}
if {[sta::worst_slack -min] < $hold_margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin {*}$repair_args
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}
route_round $block $before eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
