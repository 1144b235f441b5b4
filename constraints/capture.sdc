set constraints [file dirname [info script]]
set core_clk_period 40.0
set io_clk_period 40.0
source [file join $constraints clocks.sdc]

# scan muxes and reset bypasses on
set_case_analysis 1 [get_ports test_mode]
# the tester pulses the system clocks with the flops on their functional data
set_case_analysis 0 [get_ports scan_en]

# test_mode shuts the core branch of each memory clock mux, which the timer can't see through the latch of its clock gate
set_disable_timing -from CLK -to GCLK [get_cells u_core.u_clk_mux_*.u_gate_core.u_cell]

source [file join $constraints board.sdc]
source [file join $constraints test_ports.sdc]
source [file join $constraints tap_ports.sdc]
source [file join $constraints tap_crossings.sdc]
