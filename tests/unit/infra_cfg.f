+define+FUNCTIONAL
rtl/cdc_sync.sv
rtl/rst_sync.sv
rtl/rst_ctrl.sv
rtl/cfg_regs.sv
rtl/cfg_sync.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/infra_cfg_tb.sv
