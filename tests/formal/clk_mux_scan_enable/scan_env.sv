// scan_en is only ever high with test_mode high, so both copies see it masked
module scan_env (
  input  wire  io_clk,
  input  wire  io_rst_n,
  input  wire  core_clk,
  input  wire  core_rst_n,
  input  wire  select_core,
  input  wire  test_mode,
  input  wire  scan_en,
  input  wire  io_held,
  output wire  clk_out,
  output logic core_selected,
  output logic io_enable
);

  clk_mux u_clk_mux (
    .io_clk(io_clk),
    .io_rst_n(io_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .select_core(select_core),
    .test_mode(test_mode),
    .scan_en(scan_en && test_mode),
    .io_held(io_held),
    .clk_out(clk_out),
    .core_selected(core_selected),
    .io_enable(io_enable)
  );

endmodule

// stand-in for the kit's gate cell: the proof compares the nets at its pins, not its latch
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
