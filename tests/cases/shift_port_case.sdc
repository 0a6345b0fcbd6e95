# Bad input of the shift path check: scan shift mode with scan_en held at the
# port, so that no rising edge passes a clock gate and the scan ports of the
# gated chains have no timed path

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# test pins
# Shift mode holds the scan enable for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# Shift mode runs with test mode set, which blocks macro writes and chip enables.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set constraints_dir [expr {[info exists ::env(MARG_ROOT)] ? "$::env(MARG_ROOT)/constraints" : "constraints"}]
source $constraints_dir/marg_common.tcl

# test ports
set_input_delay {*}$core_outside -max 2000 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# core_clk data ports
set_input_delay {*}$core_outside -max 2000 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_output_delay {*}$core_outside -max 2000 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# apb_clk data ports
set_input_delay {*}$apb_outside -max 2000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
