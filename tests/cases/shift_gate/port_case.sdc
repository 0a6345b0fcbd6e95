# scan enable held at the port, so the gate's SE pin is constant too
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports se]
set_input_delay -clock clk 2000 [get_ports {en si}]
set_output_delay -clock clk 2000 [get_ports so]
