# budgets at the pins: they count from the clock's edge at its own pad, so the pads and the clock tree count
# against them, as the board sees the chip
set io_outside [list -clock io_clk]
set core_outside [list -clock core_clk]

# functional pins on the tester, scan in and out among them
set_input_delay {*}$io_outside -max 10.0 [get_ports {pa_data[*] pa_valid pb_ready pc_data[*] pc_par pc_valid pd_ready}]
set_input_delay {*}$io_outside -min 2.0 [get_ports {pa_data[*] pa_valid pb_ready pc_data[*] pc_par pc_valid pd_ready}]
set_output_delay {*}$io_outside -max 10.0 [get_ports {pa_ready pb_data[*] pb_par pb_valid pc_ready pd_data[*] pd_valid pd_sob}]
set_output_delay {*}$io_outside -min 0.0 [get_ports {pa_ready pb_data[*] pb_par pb_valid pc_ready pd_data[*] pd_valid pd_sob}]

# resets bypass their synchronizers in test mode
set_input_delay {*}$core_outside -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 2.0 [get_ports core_rst_n]
set_input_delay {*}$io_outside -max 10.0 [get_ports io_rst_n]
set_input_delay {*}$io_outside -min 2.0 [get_ports io_rst_n]

# scan outputs, whose last flop may be on either system clock
set_output_delay {*}$core_outside -max 10.0 -add_delay [get_ports {pb_data[0] pb_data[1] pb_data[2] pb_data[3] pb_data[4] pb_data[5] pb_data[6] pb_data[7]}]
set_output_delay {*}$core_outside -min 0.0 -add_delay [get_ports {pb_data[0] pb_data[1] pb_data[2] pb_data[3] pb_data[4] pb_data[5] pb_data[6] pb_data[7]}]
