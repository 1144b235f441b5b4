+define+FUNCTIONAL
rtl/clk_gate.sv
rtl/mac_unit.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/mutants/mac_reset_clears/mac_reset_clears_tb.sv
