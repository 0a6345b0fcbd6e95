# marg functional mode

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# test pins
# Functional operation never shifts; the scan ports are gated by the enable, so they carry no functional path.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation; it only blocks macro writes and chip enables.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports s_axis_tready]
set_load 15 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done scan_out[*]}]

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

# Hessian load stream, west edge
set_input_delay {*}$core_outside -max 500 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# prior output stream, east edge
set_output_delay {*}$core_outside -max 555 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 555 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# APB and done interrupt, south edge
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_done}]
