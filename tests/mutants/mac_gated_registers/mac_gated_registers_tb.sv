`timescale 1ns/1ps
module mac_gated_registers_tb;

  localparam int XW = 17;
  localparam int MW = 14;
  localparam int AW = 29;
  localparam int TW = 16;
  localparam int FRAC = 12;
  localparam int HW = AW - FRAC;
  localparam logic signed [AW-1:0] HALF = AW'(1) <<< (FRAC - 1);

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic signed [XW-1:0] x = '0;
  logic signed [MW-1:0] m = '0;
  logic operand_en = 1'b0;
  logic product_en = 1'b0;
  logic accumulate_en = 1'b0;
  logic first = 1'b0;
  logic hold_en = 1'b0;
  logic pair_en = 1'b0;
  wire  [HW-1:0] held;
  wire  [TW-1:0] held_a;
  wire  [TW-1:0] held_b;
  int   errors = 0;
  int   seed = 1;
  int   cycles = 4000;

  always #4.237 clk = !clk;

  mac_unit #(.MW(MW), .FRAC(FRAC)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .x(x),
    .m(m),
    .operand_en(operand_en),
    .product_en(product_en),
    .accumulate_en(accumulate_en),
    .first(first),
    .hold_en(hold_en),
    .pair_en(pair_en),
    .held(held),
    .held_a(held_a),
    .held_b(held_b)
  );

  // reference model
  // a gated register loads at a rising edge when its enable was high before it, and at every edge in test mode
  logic signed [MW-1:0] m_q;
  logic signed [AW-1:0] product;
  logic signed [AW-1:0] acc;
  logic [HW-1:0]        held_q;
  logic [TW-1:0]        held_a_q;
  logic [TW-1:0]        held_b_q;

  task automatic model_reset();
    m_q = '0;
    product = '0;
    acc = '0;
    held_q = '0;
    held_a_q = '0;
    held_b_q = '0;
  endtask

  task automatic model_edge();
    logic signed [AW-1:0] sum;

    sum = (first ? HALF : acc) + product;
    if (pair_en || test_mode) begin
      held_a_q = held_q[TW-1:0];
      held_b_q = sum[TW+FRAC-1:FRAC];
    end
    if (hold_en || test_mode) held_q = sum[AW-1:FRAC];
    if (accumulate_en || test_mode) acc = sum;
    if (product_en || test_mode) product = AW'(x * m_q);
    if (operand_en || test_mode) m_q = m;
  endtask

  task automatic compare(input string phase, input int cycle);
    if (held !== held_q || held_a !== held_a_q || held_b !== held_b_q) begin
      errors++;
      if (errors <= 5) begin
        $display("FAIL %s cycle %0d: held %h %h %h, expected %h %h %h", phase, cycle, held, held_a, held_b,
                 held_q, held_a_q, held_b_q);
        $error("held mismatch");
      end
    end
  endtask

  // random inputs just after the edge
  task automatic drive(input bit test);
    test_mode = test;
    x = $urandom;
    m = $urandom;
    operand_en = $urandom % 2;
    product_en = $urandom % 2;
    accumulate_en = $urandom % 2;
    first = $urandom % 4 == 0;
    hold_en = $urandom % 3 == 0;
    pair_en = $urandom % 3 == 0;
  endtask

  // inputs change after the falling edge, so a gated register that loads on the wrong edge takes the
  // inputs of another cycle
  task automatic run(input string phase, input bit test, input int count);
    for (int c = 0; c < count; c++) begin
      @(posedge clk);
      model_edge();
      #0.5;
      compare(phase, c);
      #5.5;
      drive(test);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    #1 rst_n = 1'b0;
    model_reset();
    #20 rst_n = 1'b1;
    @(negedge clk);

    // functional mode, the enables open the gates
    run("functional", 1'b0, cycles);

    // capture in test mode, every gated register takes every edge
    run("test mode", 1'b1, cycles / 4);

    // and back
    run("functional after test mode", 1'b0, cycles / 4);

    if (errors == 0) $display("PASS mac_gated_registers_tb: %0d cycles", cycles * 3 / 2);
    else $fatal(1, "%0d mismatches", errors);
    $finish;
  end

endmodule
