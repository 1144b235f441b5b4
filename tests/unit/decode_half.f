+define+FUNCTIONAL
rtl/dv_tables_pkg.sv
rtl/cdc_sync.sv
rtl/slot_xfer.sv
rtl/async_fifo.sv
rtl/port_a_rx.sv
rtl/deframer.sv
rtl/cfg_regs.sv
rtl/cfg_sync.sv
rtl/clk_gate.sv
rtl/vld_space.sv
rtl/vld_table.sv
rtl/vld_words.sv
rtl/vld.sv
rtl/port_b_tx.sv
tests/unit/decode_half_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
