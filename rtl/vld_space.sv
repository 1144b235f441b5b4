module vld_space (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  write_mb,
  input  logic        length_write,
  input  logic [9:0]  length_data,
  input  logic        start_write,
  input  logic [9:0]  start_data,
  output logic [9:0]  mb_length,
  output logic [9:0]  mb_start,
  input  logic [2:0]  walk_mb,
  output logic [9:0]  walk_length,
  output logic [9:0]  walk_start
);

  logic [9:0] length [5];
  logic [9:0] start [5];

  // gated length and start rows
  for (genvar i = 0; i < 5; i++) begin : g_mb
    logic       length_enable;
    logic       start_enable;
    logic       length_clk;
    logic       start_clk;
    logic [9:0] entry_length;
    logic [9:0] entry_start;

    assign length_enable = length_write & (write_mb == 3'(i));
    assign start_enable = start_write & (write_mb == 3'(i));

    clk_gate u_length_gate (
      .clk(clk),
      .enable(length_enable),
      .test_enable(test_mode),
      .gated_clk(length_clk)
    );

    clk_gate u_start_gate (
      .clk(clk),
      .enable(start_enable),
      .test_enable(test_mode),
      .gated_clk(start_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_length <= 10'd0;
      end else begin
        entry_length <= length_data;
      end
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_start <= 10'd0;
      end else begin
        entry_start <= start_data;
      end
    end

    assign length[i] = entry_length;
    assign start[i] = entry_start;
  end

  // reads at both macroblocks
  always_comb begin
    mb_length = 10'd0;
    mb_start = 10'd0;
    walk_length = 10'd0;
    walk_start = 10'd0;
    for (int i = 0; i < 5; i++) begin
      if (write_mb == 3'(i)) begin
        mb_length = length[i];
        mb_start = start[i];
      end
      if (walk_mb == 3'(i)) begin
        walk_length = length[i];
        walk_start = start[i];
      end
    end
  end

endmodule
