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

  // the proof's stand-in holds each entry in enabled flops, since the proof steps every register on one clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 6; j++) begin
          total[i][j] <= 12'd0;
          done[i][j] <= 1'b0;
          coefficient[i][j] <= 6'd0;
          in_area[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 6; j++) begin
          if (write & (write_mb == 3'(i)) & (write_block == 3'(j))) begin
            total[i][j] <= write_total;
            done[i][j] <= write_done;
            coefficient[i][j] <= write_coefficient;
            in_area[i][j] <= write_inside;
          end
        end
      end
    end
  end

  // reads at the sequencer's block; an index past the table reads 0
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

  // reads at the walker's block, which only needs the bits of blocks that ended in_area their area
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
