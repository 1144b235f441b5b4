+define+FUNCTIONAL
rtl/cdc_sync.sv
rtl/rst_sync.sv
rtl/rst_ctrl.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/mutants/reset_test_mode_bypass/reset_test_mode_bypass_tb.sv
