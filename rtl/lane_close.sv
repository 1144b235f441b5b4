module lane_close #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [LANES-1:0]   close,
  input  logic [2:0]         close_block,
  input  logic [2:0]         close_mb,
  input  logic [10*LANES-1:0] close_bits,
  input  logic [LANES-1:0]   close_saturated,
  input  logic [LANES-1:0]   close_qno_zero,

  output logic [LANES-1:0]   fit_valid,
  output logic [LANES-1:0]   fit
);

  import dv_tables_pkg::*;

  // one record a lane; the ring turns once after each block close, so each record passes the head once
  logic [11:0]        mb_over [LANES];
  logic signed [12:0] excess [LANES];
  logic signed [12:0] balance [LANES];
  logic               spill_over_seen [LANES];
  logic               closing [LANES];
  logic [9:0]         block_bits [LANES];
  logic               saturated [LANES];
  logic               qno_zero [LANES];

  logic [3:0]  steps_left;
  logic [2:0]  block;
  logic [2:0]  mb;
  logic        start;
  logic        turning;
  logic        segment_end;
  logic        finish;
  logic        ring_clk;
  logic        load_clk;

  logic [9:0]  area_bits;
  logic signed [10:0] block_excess;
  logic [11:0] block_over;
  logic [12:0] mb_over_sum;
  logic [11:0] mb_over_next;
  logic [11:0] pending;
  logic [12:0] occupancy;
  logic        over_spill;
  logic signed [13:0] excess_sum;
  logic signed [12:0] excess_next;
  logic        spill_next;
  logic signed [12:0] balance_next;

  assign start = close != '0;
  assign turning = steps_left != 4'd0;
  assign segment_end = block == 3'd5 && mb == 3'd4;

  // close arithmetic on the head record
  assign area_bits = block[2] ? 10'(CHROMA_AREA_BITS) : 10'(LUMA_AREA_BITS);
  assign block_excess = $signed({1'b0, block_bits[0]}) - $signed({1'b0, area_bits});
  assign block_over = block_excess > 11'sd0 ? 12'(block_excess) : 12'd0;
  assign mb_over_sum = (block == 3'd0 ? 13'd0 : 13'(mb_over[0])) + 13'(block_over);
  assign mb_over_next = mb_over_sum[12] ? 12'hfff : mb_over_sum[11:0];
  assign pending = mb != 3'd0 && balance[0] > 13'sd0 ? 12'(balance[0]) : 12'd0;
  assign occupancy = 13'(pending) + 13'(mb_over_next);
  assign over_spill = occupancy > 13'(SPILL_BITS);

  // totals past the limits only ever fail, so the running sums saturate instead of growing
  assign excess_sum = (block == 3'd0 && mb == 3'd0 ? 14'sd0 : 14'(excess[0])) + 14'(block_excess);
  assign excess_next = excess_sum > 14'sd4095 ? 13'sd4095 : 13'(excess_sum);

  assign spill_next = (block == 3'd0 && mb == 3'd0) ? over_spill : spill_over_seen[0] || over_spill;
  assign balance_next = block == 3'd5 ? excess_next : balance[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 4'd0;
      block <= 3'd0;
      mb <= 3'd0;
      finish <= 1'b0;
    end else begin
      finish <= steps_left == 4'd1 && segment_end;
      if (start) begin
        steps_left <= 4'(LANES);
        block <= close_block;
        mb <= close_mb;
      end else if (turning) begin
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  // the ring idles for most of each block, so its state runs on a clock that ticks only while it turns
  clk_gate u_ring_gate (
    .clk(clk),
    .enable(turning),
    .test_enable(test_mode),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        mb_over[k] <= 12'd0;
        excess[k] <= 13'sd0;
        balance[k] <= 13'sd0;
        spill_over_seen[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LANES - 1; k++) begin
        mb_over[k] <= mb_over[k+1];
        excess[k] <= excess[k+1];
        balance[k] <= balance[k+1];
        spill_over_seen[k] <= spill_over_seen[k+1];
      end
      if (closing[0]) begin
        mb_over[LANES-1] <= mb_over_next;
        excess[LANES-1] <= excess_next;
        balance[LANES-1] <= balance_next;
        spill_over_seen[LANES-1] <= spill_next;
      end else begin
        mb_over[LANES-1] <= mb_over[0];
        excess[LANES-1] <= excess[0];
        balance[LANES-1] <= balance[0];
        spill_over_seen[LANES-1] <= spill_over_seen[0];
      end
    end
  end

  // the lanes close together, so their totals and flags load in place and then turn with the state
  clk_gate u_load_gate (
    .clk(clk),
    .enable(start || turning),
    .test_enable(test_mode),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        closing[k] <= 1'b0;
        block_bits[k] <= 10'd0;
        saturated[k] <= 1'b0;
        qno_zero[k] <= 1'b0;
      end
    end else if (start) begin
      for (int k = 0; k < LANES; k++) begin
        closing[k] <= close[k];
        block_bits[k] <= close_bits[10*k +: 10];
        saturated[k] <= close_saturated[k];
        qno_zero[k] <= close_qno_zero[k];
      end
    end else begin
      for (int k = 0; k < LANES - 1; k++) begin
        closing[k] <= closing[k+1];
        block_bits[k] <= block_bits[k+1];
        saturated[k] <= saturated[k+1];
        qno_zero[k] <= qno_zero[k+1];
      end
      closing[LANES-1] <= closing[0];
      block_bits[LANES-1] <= block_bits[0];
      saturated[LANES-1] <= saturated[0];
      qno_zero[LANES-1] <= qno_zero[0];
    end
  end

  // the ring is back in lane order one cycle after the segment's last close has turned, and the fit bits
  // of all lanes leave together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= '0;
      fit <= '0;
    end else begin
      fit_valid <= '0;
      if (finish) begin
        for (int k = 0; k < LANES; k++) begin
          fit_valid[k] <= closing[k];
          if (closing[k]) begin
            fit[k] <= excess[k] <= 13'sd0 && !spill_over_seen[k] && (qno_zero[k] || !saturated[k]);
          end
        end
      end
    end
  end

endmodule
