# after initialize_floorplan: macros and keep-out, then scan flops
source $::env(FLOW_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

# The swap replaced the flops that the SDC exceptions name, so read it afresh.
sta::clear_sta
read_sdc $::env(MARG_SDC)
