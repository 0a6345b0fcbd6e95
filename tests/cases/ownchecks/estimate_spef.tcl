# Placement-estimated parasitics of a placed marg database at the slow corner, for the clock checks' own tests.
# Inputs from the environment: MARG_TEST_DB and MARG_TEST_SPEF.

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [lindex [glob $libraries/asap7sc7p5t_${family}_${flavor}_SS_nldm_${date}.lib*] 0]
  }
}
read_liberty $libraries/fakeram_256x128.lib
read_liberty $libraries/fakeregfile_64x64.lib
read_db $::env(MARG_TEST_DB)

# Propagated clocks, so that the clock nets are estimated too.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MARG_TEST_SPEF)
