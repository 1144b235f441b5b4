# budgets at the pins: they count from the clock's edge at its own pad, so the pads and the clock tree count
# against them, as the board sees the chip
set tck_outside [list -clock jtag_tck]
set tck_budget [expr {0.4 * [get_property [get_clocks jtag_tck] period]}]

# tap inputs, jtag_trst_n too for recovery and removal
set_input_delay {*}$tck_outside -max $tck_budget [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tck_outside -min 2.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]

# tdo leaves on the rising edge
set_output_delay {*}$tck_outside -max $tck_budget [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports jtag_tdo]
