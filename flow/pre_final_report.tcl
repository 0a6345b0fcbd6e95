# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the final report's drop analysis (PSM-0021). The
# values are the extraction rules' sheet figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# The technology LEF gives the cut layers no resistance, so the extractor
# would take every via as a short. We put the platform's via figures
# (setRC.tcl, in kilohms) on the cut layers in ohms.
set tech [ord::get_db_tech]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "setRC.tcl names the cut layer $name, which the technology does not have"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "pre_final_report: resistance set on $cuts cut layers"
