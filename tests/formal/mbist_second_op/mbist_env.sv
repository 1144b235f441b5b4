// the memories take bist_data only in write cycles, so it is compared there alone
module mbist_env (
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
  output logic        written_data,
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
  input  wire  [63:0] coef1_rdata,
  output logic        march_second_op,
  output logic        read_data,
  output logic        read_expect1,
  output logic        read_expect2
);

  logic data_pin;

  mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .stop(stop),
    .busy(busy),
    .done(done),
    .pass(pass),
    .fail(fail),
    .clock_select(clock_select),
    .clock_ready(clock_ready),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_data(data_pin),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_men_a_deep(bist_men_a_deep),
    .bist_men_a_short(bist_men_a_short),
    .bist_men_b_deep(bist_men_b_deep),
    .bist_men_b_short(bist_men_b_short),
    .bist_mask_lane0(bist_mask_lane0),
    .bist_mask_lane1(bist_mask_lane1),
    .seg_in_a_rdata(seg_in_a_rdata),
    .seg_in_b_rdata(seg_in_b_rdata),
    .seg_out_a_rdata(seg_out_a_rdata),
    .seg_out_b_rdata(seg_out_b_rdata),
    .fifo_b_a_rdata(fifo_b_a_rdata),
    .fifo_b_b_rdata(fifo_b_b_rdata),
    .fifo_c_a_rdata(fifo_c_a_rdata),
    .fifo_c_b_rdata(fifo_c_b_rdata),
    .chroma_a_rdata(chroma_a_rdata),
    .chroma_b_rdata(chroma_b_rdata),
    .coef0_rdata(coef0_rdata),
    .coef1_rdata(coef1_rdata)
  );

  assign written_data = bist_wen && data_pin;

  // induction lemmas: the copies agree on second_op past the first march element, and on data that is read
  assign march_second_op = u_mbist.state == 3'd3 && u_mbist.element != 3'd0 && u_mbist.second_op;
  assign read_data = (bist_wen || bist_ren) && data_pin;
  assign read_expect1 = u_mbist.read_stage1 && u_mbist.expect_stage1;
  assign read_expect2 = u_mbist.read_stage2 && u_mbist.expect_stage2;

endmodule
