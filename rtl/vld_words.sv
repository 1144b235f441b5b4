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

  // gated word entries
  for (genvar i = 0; i < 4; i++) begin : g_word
    logic        entry_write;
    logic        entry_clk;
    logic [15:0] entry_word;

    assign entry_write = write & (write_index == 2'(i));

    clk_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= 16'd0;
      end else begin
        entry_word <= write_word;
      end
    end

    assign words[i] = entry_word;
  end

  assign read_word = words[read_index];

endmodule
