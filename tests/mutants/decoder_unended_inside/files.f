+define+FUNCTIONAL
rtl/dv_tables_pkg.sv
rtl/clk_gate.sv
rtl/vld_space.sv
rtl/vld_table.sv
rtl/vld_words.sv
rtl/vld.sv
tests/unit/decode_vld_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
