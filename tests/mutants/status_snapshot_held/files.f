+define+FUNCTIONAL
rtl/cdc_sync.sv
rtl/status_regs.sv
tests/mutants/status_snapshot_held/status_snapshot_held_tb.sv
