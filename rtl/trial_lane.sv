module trial_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  pass,
  input  logic        in_valid,
  input  logic [1:0]  in_class,
  input  logic [263:0] in_levels,
  input  logic [3:0]  in_word,
  input  logic [3:0]  s1_word,
  input  logic [2:0]  s1_block,
  input  logic [2:0]  s1_mb,

  output logic        close,
  output logic [2:0]  close_block,
  output logic [2:0]  close_mb,
  output logic [9:0]  close_bits,
  output logic        close_saturated,
  output logic        close_qno_zero
);

  import dv_tables_pkg::*;

  logic [3:0]  qno;
  logic        lane_active;

  logic [19:0] amp_next;
  logic [3:0]  above_next;
  logic [3:0]  nonzero_next;
  logic [3:0]  saturated_next;
  logic [3:0]  boundary_next;

  logic        s1_valid;
  logic [4:0]  amp5_next [4];
  logic [1:0]  first_next;
  logic [2:0]  trailing_next;
  logic [1:0]  short_run [1:3];
  logic        short_code [1:3];
  logic [4:0]  short_bits [1:3];
  logic [5:0]  partial_next;
  logic [5:0]  s1_partial;
  logic [1:0]  s1_first;
  logic        s1_first_code;
  logic [4:0]  s1_first_amp;
  logic        s1_any_boundary;
  logic [2:0]  s1_trailing;
  logic        s1_saturated;
  logic        s1_qno_zero;
  logic        s2_qno_zero;

  logic [5:0]  zero_carry;
  logic [5:0]  zero_carry_next;
  logic [5:0]  first_run;
  logic [4:0]  first_bits;
  logic [6:0]  group_bits;

  logic        s2_close;
  logic [2:0]  s2_block;
  logic [2:0]  s2_mb;
  logic [9:0]  block_bits;
  logic        saturated_seen;

  // quantization number of this lane in this pass
  assign qno = 4'(5'd15 - 5'(pass) * 5'(LANES) - 5'(INDEX));
  assign lane_active = 32'(pass) * LANES + INDEX < 16;

  // stage 1, the level of each slot at its step
  level_select #(
    .AMP_BITS(5)
  ) u_level (
    .clk(clk),
    .rst_n(rst_n),
    .qno(qno),
    .in_valid(in_valid),
    .in_word(in_word),
    .in_class(in_class),
    .in_levels(in_levels),
    .amp(amp_next),
    .above(above_next),
    .nonzero(nonzero_next),
    .saturated(saturated_next)
  );

  // the dc slot ends the run like a coefficient but has no code
  assign boundary_next = {nonzero_next[3:1], nonzero_next[0] || in_word == 4'd0};

  for (genvar i = 0; i < 4; i++) begin : g_amp
    // amplitudes above 22 all take the 8-bit escape, so five bits carry the code length
    assign amp5_next[i] = above_next[i] ? 5'd31 : amp_next[5*i +: 5];
  end

  // only the first coefficient of a group has a run that reaches back into the previous group, so the
  // other codes of the group are counted here with their short runs
  always_comb begin
    first_next = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (boundary_next[i]) begin
        first_next = 2'(i);
      end
    end
  end

  assign trailing_next = boundary_next[3] ? 3'd0 : boundary_next[2] ? 3'd1 : boundary_next[1] ? 3'd2 : boundary_next[0] ? 3'd3 : 3'd4;

  assign short_run[1] = 2'd0;
  assign short_run[2] = boundary_next[1] ? 2'd0 : 2'd1;
  assign short_run[3] = boundary_next[2] ? 2'd0 : boundary_next[1] ? 2'd1 : 2'd2;

  for (genvar i = 1; i < 4; i++) begin : g_short
    assign short_code[i] = boundary_next[i-1:0] != '0 ? nonzero_next[i] : 1'b0;
    assign short_bits[i] = short_code[i] ? vlc_length(6'(short_run[i]), {3'd0, amp5_next[i]}) : 5'd0;
  end

  assign partial_next = 6'(short_bits[1]) + 6'(short_bits[2]) + 6'(short_bits[3]) + (in_word == 4'd15 ? 6'(VLC_EOB_LEN) : 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_saturated <= 1'b0;
      s1_qno_zero <= 1'b0;
      s1_partial <= 6'd0;
      s1_first <= 2'd0;
      s1_first_code <= 1'b0;
      s1_first_amp <= 5'd0;
      s1_any_boundary <= 1'b0;
      s1_trailing <= 3'd0;
    end else begin
      s1_valid <= in_valid && lane_active;
      s1_saturated <= saturated_next != 4'd0;
      s1_qno_zero <= qno == 4'd0;
      s1_partial <= partial_next;
      s1_first <= first_next;
      s1_first_code <= nonzero_next[first_next];
      s1_first_amp <= amp5_next[first_next];
      s1_any_boundary <= boundary_next != 4'd0;
      s1_trailing <= trailing_next;
    end
  end

  // stage 2, the first run and the block total
  assign first_run = zero_carry + 6'(s1_first);
  assign first_bits = s1_first_code ? vlc_length(first_run, {3'd0, s1_first_amp}) : 5'd0;
  assign group_bits = 7'(s1_partial) + 7'(first_bits);
  assign zero_carry_next = s1_any_boundary ? 6'(s1_trailing) : zero_carry + 6'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_carry <= 6'd0;
      block_bits <= 10'd0;
      s2_close <= 1'b0;
      s2_block <= 3'd0;
      s2_mb <= 3'd0;
      s2_qno_zero <= 1'b0;
      saturated_seen <= 1'b0;
    end else begin
      s2_close <= s1_valid && s1_word == 4'd15;
      s2_block <= s1_block;
      s2_mb <= s1_mb;
      s2_qno_zero <= s1_qno_zero;
      if (s1_valid) begin
        zero_carry <= zero_carry_next;
        if (s1_word == 4'd0) begin
          block_bits <= 10'(group_bits);
        end else begin
          block_bits <= block_bits + 10'(group_bits);
        end
        if (s1_word == 4'd0 && s1_block == 3'd0 && s1_mb == 3'd0) begin
          saturated_seen <= s1_saturated;
        end else if (s1_saturated) begin
          saturated_seen <= 1'b1;
        end
      end
    end
  end

  // stage 3, the block total and its flags go to the shared close
  assign close = s2_close;
  assign close_block = s2_block;
  assign close_mb = s2_mb;
  assign close_bits = block_bits;
  assign close_saturated = saturated_seen;
  assign close_qno_zero = s2_qno_zero;

endmodule
