set core_clk_period 8.474

create_clock -name core_clk -period $core_clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# a unit's ports meet the registers of its neighbours, so each side gets a fifth of the period
set unit_inputs [all_inputs -no_clocks]
set_input_delay [expr {0.2 * $core_clk_period}] -clock core_clk $unit_inputs
set_output_delay [expr {0.2 * $core_clk_period}] -clock core_clk [all_outputs]
set_input_transition 0.2 $unit_inputs
set_load 0.01 [all_outputs]

# scan muxes off, as in the chip's functional mode
if {[llength [get_ports -quiet test_mode]] > 0} {
  set_case_analysis 0 [get_ports test_mode]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
