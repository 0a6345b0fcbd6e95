# Swap every plain flop for its scan twin and tie its scan enable.
# ASAP7 maps DFFHQN to SDFH pin for pin (QN = !D, and !SI in shift). DFFHQx4
# has a true Q, so its scan twin gets an inverter on the output.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan swap: no scan_en port net"
}
set scan_en_net [$scan_en_port getNet]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan swap: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

set swapped 0
set inverted 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> negated drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavor"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  set location [$inst getLocation]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setLocation {*}$location
  odb::dbInst_destroy $inst

  connect_pin $scan_inst CLK $clock_net
  connect_pin $scan_inst D $data_net
  connect_pin $scan_inst SE $scan_en_net
  if {$negated eq "N"} {
    if {$out_net ne "NULL"} {
      connect_pin $scan_inst QN $out_net
    }
  } elseif {$out_net ne "NULL"} {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_$flavor]
    set inner_net [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inv"]
    connect_pin $scan_inst QN $inner_net
    connect_pin $inverter A $inner_net
    connect_pin $inverter Y $out_net
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH, $inverted with an output inverter"
if {[llength $left]} {
  error "scan swap: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}
