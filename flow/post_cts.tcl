# after the clock tree: port budgets move to the mean clock arrival, then repair
# The SDC is read afresh with clock_tree_built set, so that at_mean_arrival adds
# reference pins and every clock is propagated. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(MARG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
