# marg scan shift mode

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# test pins
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set scan_gates [get_cells -quiet {scan_in_gate_* scan_out_gate_*}]
if {[llength $scan_gates] != 0 && [llength $scan_gates] != 34} {
  error "marg SDC: [llength $scan_gates] chain-end gates, not 34"
}
puts "marg SDC: scan_en held at [llength $scan_flops] scan flops and [llength $scan_gates] chain-end gates"
if {[llength $scan_flops] > 0} {
  # Shift mode holds scan_en at 1 for the whole load and unload, on the scan
  # flops and the chain-end gates but not at the port. Held at a clock gate's
  # SE pin, it makes OpenSTA disable the gate's unconditional CLK to GCLK arc,
  # and no rising edge reaches the flops behind the gate.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}
if {[llength $scan_gates] > 0} {
  # The chain-end gates pass scan_in and scan_out while scan_en is held.
  set_case_analysis 1 [get_pins -of_objects $scan_gates -filter "name == B"]
}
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
