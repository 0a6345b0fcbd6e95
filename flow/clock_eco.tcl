# Clock repairs on the routed block, read from extracted parasitics at the
# slow corner. Sourced by eco.tcl after the SDC and the parasitics.
#
# The skew limit counts every core_clk sink: flops, clock-gate CLK pins and
# macro clock pins. After routing, a clock-tree buffer whose net runs far
# gives its far loads a slow edge, and the sinks behind them come late; a
# leaf driver near the root gives its sinks early. The first gets a copy of
# itself between it and the far loads, the second a delay buffer.

namespace eval clock_eco {
  # spread that the repairs aim at, below the 80 ps limit
  variable window 70.0
  # wire delay from a tree buffer's output to a load that calls for a copy
  variable split_wire 20.0
  # delay cells for the trim: slow corner, ahead of an ICGx8DC (as after the tree)
  variable trim_cells {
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
      error "clock eco: no single timing pin $name"
    }
    return $pin
  }

  proc arrival {iterm} {
    set value [get_property [timing_pin $iterm] arrival_max_rise]
    if {![string is double -strict $value]} {
      error "clock eco: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
  }

  proc on_core_clk {iterm} {
    foreach clock [get_property [timing_pin $iterm] clocks] {
      if {[get_name $clock] eq "core_clk"} {
        return 1
      }
    }
    return 0
  }

  proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
  }

  # a dummy load of the tree builder drives nothing
  proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
    return 1
  }

  # every core_clk sink: inputs on clock nets of cells that are neither tree
  # buffers nor dummy loads (flops, clock gates, macros)
  proc sinks {block} {
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]
            && ![drives_nothing [$iterm getInst]] && [on_core_clk $iterm]} {
          lappend found $iterm
        }
      }
    }
    if {[llength $found] == 0} {
      error "clock eco: no core_clk sink found"
    }
    return $found
  }

  proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # {earliest latest earliest_pin latest_pin}
  proc sink_spread {block} {
    set early 1e30
    set late -1e30
    foreach iterm [sinks $block] {
      set value [arrival $iterm]
      if {$value < $early} {
        set early $value
        set early_pin [pin_name $iterm]
      }
      if {$value > $late} {
        set late $value
        set late_pin [pin_name $iterm]
      }
    }
    return [list $early $late $early_pin $late_pin]
  }

  # M5's capacitance, fF/um (the platform's layer table)
  variable m5_cap 0.1716

  # half-perimeter of a net's cells in um
  proc net_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }

  # Copy each tree buffer whose far loads see more than split_wire of wire
  # delay. The copy takes the loads beyond half the longest wire delay, is
  # fed from the buffer's input net, and stands halfway to them.
  proc split_tails {block} {
    variable split_wire
    variable m5_cap
    set count 0
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$input getNet] eq "NULL" || ![on_core_clk $input]} {
        continue
      }
      lappend candidates $inst
    }
    foreach inst $candidates {
      set output [$inst findITerm Y]
      set net [$output getNet]
      set start [arrival $output]
      set loads {}
      set longest 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set wire [expr {[arrival $iterm] - $start}]
          lappend loads [list $iterm $wire]
          set longest [expr {max($longest, $wire)}]
        }
      }
      if {[llength $loads] < 2 || $longest < $split_wire} {
        continue
      }
      set far {}
      foreach load $loads {
        if {[lindex $load 1] >= $longest / 2.0} {
          lappend far [lindex $load 0]
        }
      }
      if {[llength $far] == [llength $loads]} {
        puts [format "clock eco: split: %s, %.1f ps to its farthest load, but every load is far: left" [$inst getName] $longest]
        continue
      }
      incr count
      set copy [odb::dbInst_create $block [$inst getMaster] "clock_split_$count"]
      set copy_net [odb::dbNet_create $block "clock_split_net$count"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      set x 0
      set y 0
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [$inst getLocation] dx dy
      set x [expr {round(($dx + $x / [llength $far]) / 2.0)}]
      set y [expr {round(($dy + $y / [llength $far]) / 2.0)}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      # Both nets lose their extracted parasitics: until they are routed,
      # the timer sees their half-perimeter as wire capacitance on M5.
      foreach changed_net [list $net $copy_net] {
        set timing_net [get_nets -quiet [$changed_net getName]]
        if {[llength $timing_net] == 1} {
          set box [net_box $changed_net]
          set_load [expr {$box * $m5_cap}] $timing_net
        }
      }
      puts [format "clock eco: split: %s, %.1f ps to its farthest load: %d of %d loads to %s" \
        [$inst getName] $longest [llength $far] [llength $loads] [$copy getName]]
    }
    puts "clock eco: $count tree buffers copied"
    return $count
  }

  # {inst input early late} for every core_clk leaf driver: clock gates
  # (their CLK pin is a sink too) and the leaf buffers after them
  proc leaf_groups {block} {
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
      if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL" || ![on_core_clk $input]} {
        continue
      }
      set arrivals {}
      if {$counts_input} {
        lappend arrivals [arrival $input]
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend arrivals [arrival $iterm]
        }
      }
      lappend groups [list $inst $input [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $groups
  }

  # {buffer trim_net input net} of each trim buffer that trim_early placed
  variable trim_edits {}

  # A delay buffer ahead of each leaf driver whose first sink is more than
  # the window ahead of the latest core_clk sink, so long as its own latest
  # sink stays no later than that. Each is chosen from the arrivals before
  # any edit; the caller keeps them only if the spread estimated after all
  # of them is smaller (eco.tcl), and otherwise removes them (remove_trims).
  proc trim_early {block} {
    variable window
    variable trim_cells
    variable trim_edits
    set trim_edits {}
    set late [lindex [sink_spread $block] 1]
    set count 0
    foreach group [leaf_groups $block] {
      lassign $group inst input first last
      set need [expr {$late - $window - $first}]
      set room [expr {$late - $last}]
      if {$need < 3} {
        continue
      }
      set chosen ""
      foreach {cell delay} $trim_cells {
        if {$delay <= $room - 2} {
          set chosen $cell
          if {$delay >= $need} {
            break
          }
        }
      }
      if {$chosen eq ""} {
        puts [format "clock eco: trim: %s %.1f ps early, only %.1f ps to the latest sink: left" [$inst getName] $need $room]
        continue
      }
      incr count
      set net [$input getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] "clock_eco_trim_$count"]
      set trim_net [odb::dbNet_create $block "clock_eco_trim_net$count"]
      $trim_net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $trim_net
      $input connect $trim_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      lappend trim_edits [list $buffer $trim_net $input $net]
      puts [format "clock eco: trim: %s %.1f ps early (%.1f to spare): %s" [$inst getName] $need $room $chosen]
    }
    puts "clock eco: $count trim buffers"
    return $count
  }

  # Take out every trim buffer of the last trim_early: each leaf driver's
  # input goes back on the net that fed its buffer, and the buffers and
  # their nets are deleted, so the block's connections are as before.
  proc remove_trims {} {
    variable trim_edits
    foreach edit $trim_edits {
      lassign $edit buffer trim_net input net
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $trim_net
    }
    puts "clock eco: [llength $trim_edits] trim buffers removed"
    set trim_edits {}
  }
}
