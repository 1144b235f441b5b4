+define+FUNCTIONAL
rtl/dvt_pkg.sv
rtl/dv_tables_pkg.sv
rtl/dvt_chip.sv
rtl/dvt_core.sv
rtl/sram_2p_512x16.sv
rtl/sram_2p_256x16.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_512x64.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/cdc_sync.sv
rtl/rst_sync.sv
rtl/rst_ctrl.sv
rtl/slot_xfer.sv
rtl/async_fifo.sv
rtl/cfg_regs.sv
rtl/cfg_sync.sv
rtl/tap.sv
rtl/mbist.sv
rtl/status_regs.sv
rtl/port_a_rx.sv
rtl/deframer.sv
rtl/vld.sv
rtl/vld_space.sv
rtl/vld_table.sv
rtl/vld_words.sv
rtl/port_b_tx.sv
rtl/port_c_rx.sv
rtl/rl_expand.sv
rtl/chroma_conv.sv
rtl/mac_unit.sv
rtl/coef_store.sv
rtl/refit_ctrl.sv
rtl/requant_levels.sv
rtl/level_select.sv
rtl/trial_lane.sv
rtl/trial_lanes.sv
rtl/lane_close.sv
rtl/qdecide.sv
rtl/vlc_enc.sv
rtl/port_d_tx.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tests/mutants/bist_port_a_fail_bits/bist_port_a_fail_bits_tb.sv
