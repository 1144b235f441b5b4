+define+FUNCTIONAL
rtl/clk_gate.sv
rtl/mac_unit.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/mutants/mac_gated_registers/mac_gated_registers_tb.sv
