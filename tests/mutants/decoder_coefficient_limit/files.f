rtl/dv_tables_pkg.sv
rtl/vld.sv
tests/mutants/decoder_coefficient_limit/decoder_coefficient_limit_tb.sv
