+define+FUNCTIONAL
rtl/dv_tables_pkg.sv
rtl/cdc_sync.sv
rtl/slot_xfer.sv
rtl/sram_1p_512x64.sv
rtl/sram_2p_512x16.sv
rtl/coef_store.sv
rtl/refit_ctrl.sv
rtl/requant_levels.sv
rtl/level_select.sv
rtl/trial_lane.sv
rtl/trial_lanes.sv
rtl/lane_close.sv
rtl/clk_gate.sv
rtl/qdecide.sv
rtl/clk_gate.sv
rtl/vlc_enc.sv
rtl/port_d_tx.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/mutants/lane_saturation_reset/lane_saturation_reset_tb.sv
