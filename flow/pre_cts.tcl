# before the clock tree: clock wire parasitics and macro clock pins

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19.
set_wire_rc -clock -layer M5

# Macro clock pins come off their clock gates, so that the tree builder sees
# no macro tree and treats each gate's CLK as a register sink. flow/post_cts.tcl
# puts them back and sets their latency.
set ::marg_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend ::marg_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] [[$driver getInst] getName]]
        $iterm disconnect
      }
    }
  }
}
if {[llength $::marg_macro_clocks] == 0} {
  error "pre cts: no macro clock pin found on a clock gate"
}
puts "pre cts: [llength $::marg_macro_clocks] macro clock pins taken off the tree"
