# before the clock tree: clock wire parasitics, clock gates and leaf drivers

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# Sinks are {iterm x y}. A group is halved at the median of its longer side
# until no part is larger than the given size.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_sinks [lrange $sorted $half end] $size]]
}

proc centre {sinks} {
  set count [expr {double([llength $sinks])}]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $sinks {lindex $item 1}]] / $count)}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $sinks {lindex $item 2}]] / $count)}]
  return [list $x $y]
}

proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc move_sinks {cluster net} {
  foreach item $cluster {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# The skew limit counts every clock gate's CLK pin, and a gate above a
# subtree is clocked that subtree's delay before its own flops. Each gate is
# therefore copied once for every cluster of up to 24 of its flops, and each
# cluster of ungated flops gets a buffer of about the gate's delay. The tree
# builder then balances only these leaf drivers (see CTS_ARGS). The copies
# share the gate's enable and test enable.
set cluster_size 24
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "pre cts: no clock gate found"
}

set copies 0
set macro_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "pre cts: clock gate [$gate getName] drives nothing"
  }
  set macro_pin NULL
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set macro_pin $iterm
    }
  }

  # A macro's gate was placed among its enable logic and drove up to 100 um
  # of wire (350 ps at the slow corner). It goes next to the clock pin, just
  # outside the macro's pin edge, and is sized up for the 25 fF pin.
  if {$macro_pin ne "NULL"} {
    set box [[$macro_pin getInst] getBBox]
    lassign [$macro_pin getAvgXY] found x y
    if {$x - [$box xMin] < 500} {
      set location [list [expr {[$box xMin] - 2000}] [expr {$y - 1000}]]
    } elseif {[$box xMax] - $x < 500} {
      set location [list [expr {[$box xMax] + 500}] [expr {$y - 1000}]]
    } else {
      set location [list [expr {$x - 300}] [expr {[$box yMin] - 1500}]]
    }
    $gate swapMaster $gate_master
    place_at $gate $location
    incr macro_gates
    continue
  }

  set clusters [split_sinks [flop_sinks $output] $cluster_size]
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  $gate swapMaster $gate_master
  place_at $gate [centre [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
    dict for {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    move_sinks $cluster $net
    place_at $copy [centre $cluster]
    incr copies
  }
}

# Net names must differ from the buffers' own names, or SPEF node names such
# as core_clk_leaf1:0 are read back as pins of the instance.
set root [[$block findBTerm core_clk] getNet]
set buffers 0
foreach cluster [split_sinks [flop_sinks $root] $cluster_size] {
  incr buffers
  set buffer [odb::dbInst_create $block $buffer_master "core_clk_leaf$buffers"]
  [$buffer findITerm A] connect $root
  set net [odb::dbNet_create $block "core_clk_leafnet$buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  move_sinks $cluster $net
  place_at $buffer [centre $cluster]
}
puts "pre cts: [llength $gates] clock gates ($macro_gates at macros), $copies gate copies, $buffers leaf buffers on the ungated clock"

# The copies' shared enables now spread over each gate's whole area.
estimate_parasitics -placement
repair_design -verbose
