module trial_lanes #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [1:0]         pass,
  input  logic               in_valid,
  input  logic [1:0]         in_class,
  input  logic [263:0]       in_levels,
  input  logic [3:0]         in_word,
  input  logic [2:0]         in_block,
  input  logic [2:0]         in_mb,

  output logic [LANES-1:0]   fit_valid,
  output logic [LANES-1:0]   fit
);

  logic [3:0]          s1_word;
  logic [2:0]          s1_block;
  logic [2:0]          s1_mb;
  logic [LANES-1:0]    close;
  logic [2:0]          close_block [LANES];
  logic [2:0]          close_mb [LANES];
  logic [10*LANES-1:0] close_bits;
  logic [LANES-1:0]    close_saturated;
  logic [LANES-1:0]    close_qno_zero;

  // the word position one stage on, once for all lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_word <= 4'd0;
      s1_block <= 3'd0;
      s1_mb <= 3'd0;
    end else begin
      s1_word <= in_word;
      s1_block <= in_block;
      s1_mb <= in_mb;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    trial_lane #(.LANES(LANES), .INDEX(k)) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .pass(pass),
      .in_valid(in_valid),
      .in_class(in_class),
      .in_levels(in_levels),
      .in_word(in_word),
      .s1_word(s1_word),
      .s1_block(s1_block),
      .s1_mb(s1_mb),
      .close(close[k]),
      .close_block(close_block[k]),
      .close_mb(close_mb[k]),
      .close_bits(close_bits[10*k +: 10]),
      .close_saturated(close_saturated[k]),
      .close_qno_zero(close_qno_zero[k])
    );
  end

  // every lane sees the same words, so lane 0's block and macroblock stand for all
  lane_close #(.LANES(LANES)) u_close (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .close(close),
    .close_block(close_block[0]),
    .close_mb(close_mb[0]),
    .close_bits(close_bits),
    .close_saturated(close_saturated),
    .close_qno_zero(close_qno_zero),
    .fit_valid(fit_valid),
    .fit(fit)
  );

endmodule
