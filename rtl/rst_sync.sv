module rst_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire hold,
  input  wire test_mode,
  output wire rst_out_n
);

  logic release_stage1;
  logic release_stage2;

  // hold is a flop on clk: it asserts the reset at the next edge and releases it through both stages
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= !hold;
      release_stage2 <= release_stage1 && !hold;
    end
  end

  // in test mode the pad drives the reset, so shifting the two stages never resets the domain;
  // a library mux keeps synthesis from adding a consensus term that would pass the pad in func mode
  sg13g2_mux2_1 u_bypass (
    .A0(release_stage2),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_out_n)
  );

endmodule
