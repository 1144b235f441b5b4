set constraints [file dirname [info script]]
set core_clk_period 8.474
set io_clk_period 20.0
source [file join $constraints clocks.sdc]

# scan muxes and reset bypasses off
set_case_analysis 0 [get_ports test_mode]
# scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

# bist on, so the io branch of each memory clock mux stays shut and the io-side memory ports and their pin
# registers run on core_clk
set_case_analysis 0 [get_pins u_core.u_clk_mux_*.u_gate_io.u_cell/GATE]
# the timer can't follow that constant through the latch of the clock gate, so io_clk is stopped at the gate
set_disable_timing -from CLK -to GCLK [get_cells u_core.u_clk_mux_*.u_gate_io.u_cell]

source [file join $constraints board.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints tap_ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints tap_crossings.sdc]
