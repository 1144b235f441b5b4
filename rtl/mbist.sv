module mbist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         stop,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [11:0] fail,

  output logic        clock_select,
  input  wire  [3:0]  clock_ready,

  output logic        bist_en,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic        bist_men_a_deep,
  output logic        bist_men_a_short,
  output logic        bist_men_b_deep,
  output logic        bist_men_b_short,
  output logic        bist_mask_lane0,
  output logic        bist_mask_lane1,

  input  wire  [15:0] seg_in_a_rdata,
  input  wire  [15:0] seg_in_b_rdata,
  input  wire  [15:0] seg_out_a_rdata,
  input  wire  [15:0] seg_out_b_rdata,
  input  wire  [15:0] fifo_b_a_rdata,
  input  wire  [15:0] fifo_b_b_rdata,
  input  wire  [15:0] fifo_c_a_rdata,
  input  wire  [15:0] fifo_c_b_rdata,
  input  wire  [31:0] chroma_a_rdata,
  input  wire  [31:0] chroma_b_rdata,
  input  wire  [63:0] coef0_rdata,
  input  wire  [63:0] coef1_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CLOCK_ON,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    CLOCK_OFF
  } bist_state_t;

  bist_state_t state;
  logic        port_b;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;
  logic [1:0]  wait_count;
  logic        aborted;
  logic        op_valid;
  logic        op_read;
  logic        op_value;
  logic        element_down;
  logic        element_two_ops;
  logic        element_end;
  logic        read_stage1;
  logic        read_stage2;
  logic        expect_stage1;
  logic        expect_stage2;
  logic        port_b_stage1;
  logic        port_b_stage2;
  logic        short_stage1;
  logic        short_stage2;
  logic        mask_lane;
  logic        element_masked;
  logic [8:0]  element_last;
  logic        word_end;
  logic        masked_read;
  logic        masked_stage1;
  logic        masked_stage2;
  logic [11:0] mismatch;
  logic [11:0] checked;

  // march c-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  // then the masked element on every word: w1 under lane 0, read, w0 under lane 1, read
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_two_ops = element != 3'd0 && element != 3'd5;
  assign element_masked = element == 3'd6;
  assign op_read = element_masked ? second_op : element != 3'd0 && !second_op;
  assign op_value = element_masked ? !mask_lane :
                    op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign op_valid = state == MARCH;

  // the masked element of port B ends at word 255, the last of u_chroma
  assign element_last = element_masked && port_b ? 9'd255 : 9'd511;
  assign word_end = (second_op || !element_two_ops) && (mask_lane || !element_masked);
  assign element_end = (element_down ? address == 9'd0 : address == element_last) && word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      aborted <= 1'b0;
      clock_select <= 1'b0;
      bist_en <= 1'b0;
      port_b <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      mask_lane <= 1'b0;
      address <= 9'd0;
      wait_count <= 2'd0;
    end else begin
      wait_count <= wait_count + 2'd1;
      case (state)
        IDLE: begin
          // a stop on the edge of the start ends the run at once, with the clocks never switched
          if (start) begin
            state <= stop ? CLOCK_OFF : CLOCK_ON;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            aborted <= stop;
            clock_select <= !stop;
          end
        end

        // the io-side ports must run on core_clk before their bist pins are selected
        CLOCK_ON: begin
          wait_count <= 2'd0;
          mask_lane <= 1'b0;
          if (stop) begin
            state <= CLOCK_OFF;
            aborted <= 1'b1;
            clock_select <= 1'b0;
          end else if (clock_ready == 4'hf) begin
            state <= ENABLE;
            bist_en <= 1'b1;
          end
        end

        // memory enables stay low for a cycle on each side of a bist_en change
        ENABLE: begin
          if (stop) begin
            state <= DRAIN;
            aborted <= 1'b1;
          end else if (wait_count == 2'd1) begin
            state <= MARCH;
            port_b <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
          end
        end

        MARCH: begin
          wait_count <= 2'd0;
          if (stop) begin
            state <= DRAIN;
            aborted <= 1'b1;
          end else if (element_two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            mask_lane <= element_masked && !mask_lane;
            if (!element_end) begin
              address <= element_down ? address - 9'd1 : address + 9'(word_end);
            end else if (element != 3'd6) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (!port_b) begin
              port_b <= 1'b1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state <= DRAIN;
            end
          end
        end

        // from here a stop only marks the run as stopped; the handover back goes on as planned
        DRAIN: begin
          if (stop) begin
            aborted <= 1'b1;
          end
          if (wait_count == 2'd3) begin
            state <= DISABLE;
            bist_en <= 1'b0;
          end
        end

        DISABLE: begin
          if (stop) begin
            aborted <= 1'b1;
          end
          if (wait_count == 2'd1) begin
            state <= CLOCK_OFF;
            clock_select <= 1'b0;
          end
        end

        CLOCK_OFF: begin
          wait_count <= 2'd0;
          if (stop) begin
            aborted <= 1'b1;
          end
          if (clock_ready == 4'h0) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= !aborted && !stop;
            pass <= !aborted && !stop && fail == 12'd0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // memory pins, all from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_men_a_deep <= 1'b0;
      bist_men_a_short <= 1'b0;
      bist_men_b_deep <= 1'b0;
      bist_men_b_short <= 1'b0;
    end else begin
      bist_addr <= address;
      bist_data <= op_value;
      bist_wen <= op_valid && !op_read;
      bist_ren <= op_valid && op_read;
      bist_men_a_deep <= op_valid && !stop && !port_b;
      bist_men_a_short <= op_valid && !stop && !port_b && !address[8];
      bist_men_b_deep <= op_valid && !stop && port_b;
      bist_men_b_short <= op_valid && !stop && port_b && !address[8];
    end
  end

  // mask pins of u_seg_out port A and u_chroma port B; every other port writes all bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mask_lane0 <= 1'b1;
      bist_mask_lane1 <= 1'b1;
      masked_read <= 1'b0;
    end else begin
      bist_mask_lane0 <= !(op_valid && element_masked && mask_lane);
      bist_mask_lane1 <= !(op_valid && element_masked && !mask_lane);
      masked_read <= op_valid && element_masked && op_read;
    end
  end

  // compare two cycles after the read, on the pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
      port_b_stage1 <= 1'b0;
      port_b_stage2 <= 1'b0;
      short_stage1 <= 1'b0;
      short_stage2 <= 1'b0;
      masked_stage1 <= 1'b0;
      masked_stage2 <= 1'b0;
    end else begin
      read_stage1 <= bist_ren && (bist_men_a_deep || bist_men_b_deep);
      read_stage2 <= read_stage1;
      expect_stage1 <= bist_data;
      expect_stage2 <= expect_stage1;
      port_b_stage1 <= bist_men_b_deep;
      port_b_stage2 <= port_b_stage1;
      short_stage1 <= bist_men_a_short || bist_men_b_short;
      short_stage2 <= short_stage1;
      masked_stage1 <= masked_read;
      masked_stage2 <= masked_stage1;
    end
  end

  assign checked[0] = read_stage2 && !port_b_stage2;
  assign checked[1] = read_stage2 && port_b_stage2;
  assign checked[2] = read_stage2 && !port_b_stage2;
  assign checked[3] = read_stage2 && port_b_stage2;
  assign checked[4] = read_stage2 && !port_b_stage2 && short_stage2;
  assign checked[5] = read_stage2 && port_b_stage2 && short_stage2;
  assign checked[6] = read_stage2 && !port_b_stage2 && short_stage2;
  assign checked[7] = read_stage2 && port_b_stage2 && short_stage2;
  assign checked[8] = read_stage2 && !port_b_stage2 && short_stage2;
  assign checked[9] = read_stage2 && port_b_stage2 && short_stage2;
  assign checked[10] = read_stage2 && !port_b_stage2;
  assign checked[11] = read_stage2 && !port_b_stage2;

  // after both writes of the masked element a word holds ones in lane 0 and zeros in lane 1; the lanes
  // must match how dvt_core spreads bist_mask_lane0 and bist_mask_lane1 over the mask pins
  localparam logic [15:0] SEG_OUT_LANE0 = 16'h5555;
  localparam logic [31:0] CHROMA_LANE0 = 32'h0000_ffff;

  assign mismatch[0] = seg_in_a_rdata != {16{expect_stage2}};
  assign mismatch[1] = seg_in_b_rdata != {16{expect_stage2}};
  assign mismatch[2] = seg_out_a_rdata != (masked_stage2 ? SEG_OUT_LANE0 : {16{expect_stage2}});
  assign mismatch[3] = seg_out_b_rdata != {16{expect_stage2}};
  assign mismatch[4] = fifo_b_a_rdata != {16{expect_stage2}};
  assign mismatch[5] = fifo_b_b_rdata != {16{expect_stage2}};
  assign mismatch[6] = fifo_c_a_rdata != {16{expect_stage2}};
  assign mismatch[7] = fifo_c_b_rdata != {16{expect_stage2}};
  assign mismatch[8] = chroma_a_rdata != {32{expect_stage2}};
  assign mismatch[9] = chroma_b_rdata != (masked_stage2 ? CHROMA_LANE0 : {32{expect_stage2}});
  assign mismatch[10] = coef0_rdata != {64{expect_stage2}};
  assign mismatch[11] = coef1_rdata != {64{expect_stage2}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 12'd0;
    end else if (state == IDLE && start) begin
      fail <= 12'd0;
    end else begin
      fail <= fail | (checked & mismatch);
    end
  end

endmodule
