+define+FUNCTIONAL
rtl/dv_tables_pkg.sv
rtl/clk_gate.sv
rtl/mac_unit.sv
rtl/chroma_conv.sv
rtl/rl_expand.sv
rtl/port_c_rx.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/encfront_front_tb.sv
