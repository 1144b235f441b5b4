+define+FUNCTIONAL
rtl/cdc_sync.sv
rtl/rst_sync.sv
rtl/rst_ctrl.sv
rtl/slot_xfer.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/mutants/slot_xfer_held/slot_xfer_held_tb.sv
