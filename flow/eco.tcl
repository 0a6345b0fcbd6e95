# ECO on the routed block: hold, slew and setup repair on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(MARG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/pre_final_report.tcl

# The routed wires give the parasitics, as at sign-off. New and moved nets
# fall back on the placement estimate until they are routed.
proc extracted_timing {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$label.spef
  write_spef $spef
  read_spef $spef
  foreach scene {slow fast} {
    puts [format "eco: %s %s setup %.2f ps hold %.2f ps" $label $scene \
      [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  puts "eco: $label max slew violations [sta::max_slew_violation_count]"
}

extracted_timing before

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

set hold_margin 10
set needs_hold [expr {[sta::worst_slack -min] < $hold_margin}]
set needs_slew [expr {[sta::max_slew_violation_count] > 0}]
set needs_setup [expr {[sta::worst_slack -max] < 0}]
if {!$needs_hold && !$needs_slew && !$needs_setup && [llength $bare_ports] == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# port buffers
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach port $bare_ports {
  set port_net [$port getNet]
  set name [string map {[ _ ] {}} [$port getName]]
  set inner_net [odb::dbNet_create $block "${name}_port"]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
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

if {$needs_slew} {
  repair_design -verbose
}
if {$needs_setup} {
  repair_timing -setup -setup_margin 0 -verbose
}
if {$needs_hold} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}

# Only new and resized cells move. Every other cell is locked while the
# placer legalises them, and set back afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# Each net of a new, resized or moved cell is routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_timing after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
