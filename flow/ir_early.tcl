# Early static IR solve of the placed marg at the typical corner, from the bump feed points.
# Power is Liberty switching at default activity, plus each macro's access power.

foreach lib $::env(MARG_TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(MARG_IR_DB)
read_sdc $::env(MARG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
estimate_parasitics -placement

set macro_mw {fakeram_256x128 2.0 fakeregfile_64x64 2.0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set cell [get_cells [$inst getName]]
    set liberty_w [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set watts [expr {$liberty_w + [dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts [format "ir: %-14s %.3f mW" [$inst getName] [expr {$watts * 1e3}]]
  }
}
report_power

set out $::env(MARG_IR_DIR)
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(MARG_BUMPS_DIR)/$net.vsrc \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
