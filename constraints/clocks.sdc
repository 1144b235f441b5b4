create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name io_clk -period $io_clk_period [get_ports io_clk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# once the tree is built (the layout flow and sign-off set clock_tree_built), every clock runs through it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {io_clk jtag_tck}]
set_clock_uncertainty -hold 0.05 [all_clocks]
