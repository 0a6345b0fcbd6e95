# marg constraints for the flow's own repair steps (sign-off times func.sdc and shift.sdc)

set constraints_dir [expr {[info exists ::env(MARG_ROOT)] ? "$::env(MARG_ROOT)/constraints" : "constraints"}]
source $constraints_dir/func.sdc

# The flow leaves the scan enable and test mode free. Held by case analysis,
# the enable's 10,500 loads got no buffer tree and the chains' links no hold
# repair, since the resizer skips a constant net.
unset_case_analysis [get_ports {scan_en test_mode}]

# The enable and test mode change only between modes, and shift.sdc times
# them at 10 ns. At core_clk the enable's buffer tree cannot meet a budget,
# and to apb_clk's registers the path has no common period, so the repair
# steps leave both ports' paths alone.
set_false_path -from [get_ports {scan_en test_mode}]

# The chains' own ports fit core_clk's period here.
set_input_delay {*}$core_outside -max 300 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 300 [get_ports $core_scan_out]
