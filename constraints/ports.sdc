# budgets at the pins: they count from the clock's edge at its own pad, so the pads and the clock tree count
# against them, as the board sees the chip
set io_outside [list -clock io_clk]

# port A
set_input_delay {*}$io_outside -max 9.0 [get_ports {pa_data[*] pa_valid}]
set_input_delay {*}$io_outside -min 2.0 [get_ports {pa_data[*] pa_valid}]

# ports B to D, inputs from the format processor
set_input_delay {*}$io_outside -max 10.0 [get_ports {pb_ready pc_data[*] pc_par pc_valid pd_ready}]
set_input_delay {*}$io_outside -min 2.0 [get_ports {pb_ready pc_data[*] pc_par pc_valid pd_ready}]

# outputs into the board
set_output_delay {*}$io_outside -max 8.0 [get_ports {pa_ready pb_data[*] pb_par pb_valid pc_ready pd_data[*] pd_valid pd_sob}]
set_output_delay {*}$io_outside -min 0.0 [get_ports {pa_ready pb_data[*] pb_par pb_valid pc_ready pd_data[*] pd_valid pd_sob}]
