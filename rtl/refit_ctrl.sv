module refit_ctrl #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        encode_enable,

  input  logic        refit_seg_valid,
  output logic        refit_seg_done,
  output logic        refit_rd_en,
  output logic [8:0]  refit_rd_addr,

  output logic [1:0]  word_pass,
  output logic        lane_valid,
  output logic        enc_valid,
  output logic [3:0]  word_index,
  output logic [2:0]  word_block,
  output logic [2:0]  word_mb,

  output logic        decide_start,
  input  logic        decide_done,

  input  logic        enc_idle,
  output logic        enc_start,
  output logic        enc_read,
  input  logic        enc_hold
);

  localparam int TRIAL_PASSES = (16 + LANES - 1) / LANES;
  localparam int SEGMENT_WORDS = 480;
  // the lanes' pipeline, one turn of the shared close ring and the fit stage before the decision reads them
  localparam int LANE_DRAIN = 6 + LANES;

  typedef enum logic [2:0] {
    IDLE,
    TRIAL,
    DRAIN,
    DECIDE,
    ENCODE_WAIT,
    ENCODE
  } state_t;

  state_t      state;
  logic [8:0]  address;
  logic [1:0]  pass;
  logic [2:0]  block;
  logic [2:0]  mb;
  logic [4:0]  drain_count;
  logic        read_now;
  logic        last_word;
  logic        trial_read;
  logic        encode_read;
  logic [1:0]  trial_pipe;
  logic [1:0]  encode_pipe;
  logic [1:0]  pass_pipe [2];
  logic [3:0]  word_pipe [2];
  logic [2:0]  block_pipe [2];
  logic [2:0]  mb_pipe [2];

  assign trial_read = state == TRIAL;
  assign encode_read = state == ENCODE && !enc_hold;
  assign read_now = trial_read || encode_read;
  assign enc_read = encode_read;
  assign last_word = address == 9'(SEGMENT_WORDS - 1);
  assign refit_rd_en = read_now;
  assign refit_rd_addr = address;

  // pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= 9'd0;
      pass <= 2'd0;
      block <= 3'd0;
      mb <= 3'd0;
      drain_count <= 5'd0;
      refit_seg_done <= 1'b0;
      decide_start <= 1'b0;
      enc_start <= 1'b0;
    end else begin
      refit_seg_done <= 1'b0;
      decide_start <= 1'b0;
      enc_start <= 1'b0;

      if (read_now) begin
        if (last_word) begin
          address <= 9'd0;
          block <= 3'd0;
          mb <= 3'd0;
        end else begin
          address <= address + 9'd1;
          if (address[3:0] == 4'd15) begin
            if (block == 3'd5) begin
              block <= 3'd0;
              mb <= mb + 3'd1;
            end else begin
              block <= block + 3'd1;
            end
          end
        end
      end

      case (state)
        IDLE: begin
          pass <= 2'd0;
          if (refit_seg_valid && !refit_seg_done) begin
            if (encode_enable) begin
              state <= TRIAL;
            end else begin
              refit_seg_done <= 1'b1;
            end
          end
        end
        TRIAL: begin
          if (last_word) begin
            if (pass == 2'(TRIAL_PASSES - 1)) begin
              state <= DRAIN;
              drain_count <= 5'd0;
            end else begin
              pass <= pass + 2'd1;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(LANE_DRAIN - 1)) begin
            state <= DECIDE;
            decide_start <= 1'b1;
          end
        end
        DECIDE: begin
          if (decide_done) begin
            state <= ENCODE_WAIT;
          end
        end
        ENCODE_WAIT: begin
          pass <= 2'(TRIAL_PASSES);
          if (enc_idle) begin
            state <= ENCODE;
            enc_start <= 1'b1;
          end
        end
        ENCODE: begin
          if (encode_read && last_word) begin
            state <= IDLE;
            refit_seg_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // word position follows the store's two cycles of read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_pipe <= 2'b00;
      encode_pipe <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        pass_pipe[i] <= 2'd0;
        word_pipe[i] <= 4'd0;
        block_pipe[i] <= 3'd0;
        mb_pipe[i] <= 3'd0;
      end
    end else begin
      trial_pipe <= {trial_pipe[0], trial_read};
      encode_pipe <= {encode_pipe[0], encode_read};
      pass_pipe[0] <= pass;
      pass_pipe[1] <= pass_pipe[0];
      word_pipe[0] <= address[3:0];
      word_pipe[1] <= word_pipe[0];
      block_pipe[0] <= block;
      block_pipe[1] <= block_pipe[0];
      mb_pipe[0] <= mb;
      mb_pipe[1] <= mb_pipe[0];
    end
  end

  assign lane_valid = trial_pipe[1];
  assign enc_valid = encode_pipe[1];
  assign word_pass = pass_pipe[1];
  assign word_index = word_pipe[1];
  assign word_block = block_pipe[1];
  assign word_mb = mb_pipe[1];

endmodule
