# the three clocks of the made-up layout, at the periods of the design's constraints
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name io_clk -period 20.0 [get_ports io_clk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]
set_input_transition 0.2 [all_inputs]
