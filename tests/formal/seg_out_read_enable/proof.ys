read_slang rtl/dvt_pkg.sv rtl/dv_tables_pkg.sv rtl/dvt_core.sv rtl/sram_2p_512x16.sv rtl/sram_2p_256x16.sv rtl/sram_2p_256x32.sv rtl/sram_1p_512x64.sv rtl/clk_gate.sv rtl/clk_mux.sv rtl/cdc_sync.sv rtl/rst_sync.sv rtl/rst_ctrl.sv rtl/slot_xfer.sv rtl/async_fifo.sv rtl/cfg_regs.sv rtl/cfg_sync.sv rtl/tap.sv rtl/mbist.sv rtl/status_regs.sv rtl/port_a_rx.sv rtl/deframer.sv rtl/vld.sv rtl/vld_space.sv rtl/vld_table.sv rtl/vld_words.sv rtl/port_b_tx.sv rtl/port_c_rx.sv rtl/rl_expand.sv rtl/chroma_conv.sv rtl/mac_unit.sv rtl/coef_store.sv rtl/refit_ctrl.sv rtl/requant_levels.sv rtl/level_select.sv rtl/trial_lane.sv rtl/trial_lanes.sv rtl/lane_close.sv rtl/qdecide.sv rtl/vlc_enc.sv rtl/port_d_tx.sv proof/kit_ports.sv proof/macro_512x16.sv proof/seg_out_env.sv --top seg_out_env  --blackboxed-module async_fifo --blackboxed-module cfg_regs --blackboxed-module cfg_sync --blackboxed-module chroma_conv --blackboxed-module clk_mux --blackboxed-module coef_store --blackboxed-module deframer --blackboxed-module mbist --blackboxed-module port_a_rx --blackboxed-module port_b_tx --blackboxed-module port_c_rx --blackboxed-module port_d_tx --blackboxed-module qdecide --blackboxed-module refit_ctrl --blackboxed-module requant_levels --blackboxed-module rl_expand --blackboxed-module rst_ctrl --blackboxed-module rst_sync --blackboxed-module slot_xfer --blackboxed-module sram_1p_512x64 --blackboxed-module sram_2p_256x16 --blackboxed-module sram_2p_256x32 --blackboxed-module status_regs --blackboxed-module tap --blackboxed-module vld
hierarchy -top seg_out_env
delete seg_out_env/c:* seg_out_env/t:$* %d
# functional mode: bist_en low, since the test logic's own reads are not in the proof
connect -set u_core.bist_en 1'b0
proc
flatten
setundef -undriven -expose
rename seg_out_env gold
design -stash gold

read_slang rtl/dvt_pkg.sv rtl/dv_tables_pkg.sv mutant/rtl/dvt_core.sv rtl/sram_2p_512x16.sv rtl/sram_2p_256x16.sv rtl/sram_2p_256x32.sv rtl/sram_1p_512x64.sv rtl/clk_gate.sv rtl/clk_mux.sv rtl/cdc_sync.sv rtl/rst_sync.sv rtl/rst_ctrl.sv rtl/slot_xfer.sv rtl/async_fifo.sv rtl/cfg_regs.sv rtl/cfg_sync.sv rtl/tap.sv rtl/mbist.sv rtl/status_regs.sv rtl/port_a_rx.sv rtl/deframer.sv rtl/vld.sv rtl/vld_space.sv rtl/vld_table.sv rtl/vld_words.sv rtl/port_b_tx.sv rtl/port_c_rx.sv rtl/rl_expand.sv rtl/chroma_conv.sv rtl/mac_unit.sv rtl/coef_store.sv rtl/refit_ctrl.sv rtl/requant_levels.sv rtl/level_select.sv rtl/trial_lane.sv rtl/trial_lanes.sv rtl/lane_close.sv rtl/qdecide.sv rtl/vlc_enc.sv rtl/port_d_tx.sv proof/kit_ports.sv proof/macro_512x16.sv proof/seg_out_env.sv --top seg_out_env  --blackboxed-module async_fifo --blackboxed-module cfg_regs --blackboxed-module cfg_sync --blackboxed-module chroma_conv --blackboxed-module clk_mux --blackboxed-module coef_store --blackboxed-module deframer --blackboxed-module mbist --blackboxed-module port_a_rx --blackboxed-module port_b_tx --blackboxed-module port_c_rx --blackboxed-module port_d_tx --blackboxed-module qdecide --blackboxed-module refit_ctrl --blackboxed-module requant_levels --blackboxed-module rl_expand --blackboxed-module rst_ctrl --blackboxed-module rst_sync --blackboxed-module slot_xfer --blackboxed-module sram_1p_512x64 --blackboxed-module sram_2p_256x16 --blackboxed-module sram_2p_256x32 --blackboxed-module status_regs --blackboxed-module tap --blackboxed-module vld
hierarchy -top seg_out_env
delete seg_out_env/c:* seg_out_env/t:$* %d
# functional mode: bist_en low, since the test logic's own reads are not in the proof
connect -set u_core.bist_en 1'b0
proc
flatten
setundef -undriven -expose
rename seg_out_env gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory
opt_clean

# the read enable and the port A word differ after writes
equiv_make -blacklist proof/unmatched.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
