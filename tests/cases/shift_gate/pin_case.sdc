# scan enable held on the flops and the chain-end gate, the clock gate's SE left free
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_pins {f1/SE f2/SE scan_out_gate_0/B}]
set_input_delay -clock clk 2000 [get_ports {en se si}]
set_output_delay -clock clk 2000 [get_ports so]
