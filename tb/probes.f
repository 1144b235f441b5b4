+define+CHIP_PROBES
-f tb/files.f
tb/clock_mux_monitor.sv
tb/macro_word_monitor.sv
tb/chip_probes.sv
