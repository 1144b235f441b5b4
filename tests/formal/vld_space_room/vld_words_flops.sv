module vld_words (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [1:0]  write_index,
  input  logic [15:0] write_word,
  input  logic [1:0]  read_index,
  output logic [15:0] read_word
);

  logic [15:0] words [4];

  // the proof's stand-in holds each word in enabled flops, since the proof steps every register on one clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        words[i] <= 16'd0;
      end
    end else if (write) begin
      words[write_index] <= write_word;
    end
  end

  assign read_word = words[read_index];

endmodule
