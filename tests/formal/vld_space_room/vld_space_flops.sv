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

  // the proof's stand-in holds each entry in enabled flops, since the proof steps every register on one clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        length[i] <= 10'd0;
        start[i] <= 10'd0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (length_write & (write_mb == 3'(i))) begin
          length[i] <= length_data;
        end
        if (start_write & (write_mb == 3'(i))) begin
          start[i] <= start_data;
        end
      end
    end
  end

  // reads at the sequencer's and the walker's macroblock; an index past the five reads 0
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
