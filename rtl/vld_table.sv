module vld_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [2:0]  write_mb,
  input  logic [2:0]  write_block,
  input  logic [11:0] write_total,
  input  logic        write_done,
  input  logic [5:0]  write_coefficient,
  input  logic        write_inside,
  output logic [11:0] table_total,
  output logic        table_done,
  output logic [5:0]  table_coefficient,
  output logic [5:0]  table_row_done,
  input  logic [2:0]  walk_mb,
  input  logic [2:0]  walk_block,
  output logic [6:0]  walk_total,
  output logic        walk_inside
);

  logic [11:0] total [5][6];
  logic [5:0]  done [5];
  logic [5:0]  coefficient [5][6];
  logic        in_area [5][6];

  // gated block entries
  for (genvar i = 0; i < 5; i++) begin : g_mb
    for (genvar j = 0; j < 6; j++) begin : g_block
      logic        entry_write;
      logic        entry_clk;
      logic [11:0] entry_total;
      logic        entry_done;
      logic [5:0]  entry_coefficient;
      logic        entry_inside;

      assign entry_write = write & (write_mb == 3'(i)) & (write_block == 3'(j));

      clk_gate u_gate (
        .clk(clk),
        .enable(entry_write),
        .test_enable(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_total <= 12'd0;
          entry_done <= 1'b0;
          entry_coefficient <= 6'd0;
          entry_inside <= 1'b0;
        end else begin
          entry_total <= write_total;
          entry_done <= write_done;
          entry_coefficient <= write_coefficient;
          entry_inside <= write_inside;
        end
      end

      assign total[i][j] = entry_total;
      assign done[i][j] = entry_done;
      assign coefficient[i][j] = entry_coefficient;
      assign in_area[i][j] = entry_inside;
    end
  end

  // reads at the sequencer's block
  always_comb begin
    table_total = 12'd0;
    table_done = 1'b0;
    table_coefficient = 6'd0;
    table_row_done = 6'd0;
    for (int i = 0; i < 5; i++) begin
      if (write_mb == 3'(i)) begin
        table_row_done = done[i];
        for (int j = 0; j < 6; j++) begin
          if (write_block == 3'(j)) begin
            table_total = total[i][j];
            table_done = done[i][j];
            table_coefficient = coefficient[i][j];
          end
        end
      end
    end
  end

  // reads at the walker's block
  always_comb begin
    walk_total = 7'd0;
    walk_inside = 1'b0;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 6; j++) begin
        if ((walk_mb == 3'(i)) & (walk_block == 3'(j))) begin
          walk_total = total[i][j][6:0];
          walk_inside = in_area[i][j];
        end
      end
    end
  end

endmodule
