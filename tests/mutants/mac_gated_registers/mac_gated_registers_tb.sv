`timescale 1ns/1ps
module mac_gated_registers_tb;

  localparam int XW = 17;
  localparam int MW = 14;
  localparam int AW = 29;
  localparam int TW = 16;
  localparam int OW = 16;
  localparam int FRAC = 12;
  localparam logic signed [AW-1:0] HALF = AW'(1) <<< (FRAC - 1);
  localparam logic signed [AW-1:0] O_MAX = AW'((1 << (OW - 1)) - 1);
  localparam logic signed [AW-1:0] O_MIN = -AW'(1 << (OW - 1));

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic merge = 1'b0;
  logic odd = 1'b0;
  logic signed [XW-1:0] source = '0;
  logic signed [MW-1:0] m = '0;
  logic vertical = 1'b0;
  logic first = 1'b0;
  logic ta_en = 1'b0;
  logic pq_en = 1'b0;
  logic h_en = 1'b0;
  logic h_last = 1'b0;
  wire  [OW-1:0] result [8];
  int   errors = 0;
  int   seed = 1;
  int   cycles = 4000;

  always #4.237 clk = !clk;

  mac_unit #(.FRAC(FRAC)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .merge(merge),
    .odd(odd),
    .source(source),
    .m(m),
    .vertical(vertical),
    .first(first),
    .ta_en(ta_en),
    .pq_en(pq_en),
    .h_en(h_en),
    .h_last(h_last),
    .result(result)
  );

  // reference model
  // a gated register loads at a rising edge when its enable was high before it, and at every edge in test mode
  logic signed [XW-1:0] x_q;
  logic signed [MW-1:0] m_q;
  logic signed [AW-1:0] product;
  logic signed [AW-1:0] v_acc;
  logic signed [TW-1:0] ta;
  logic signed [TW:0]   p;
  logic signed [TW:0]   q;
  logic signed [AW-1:0] chain [8];

  function automatic logic signed [AW-1:0] model_sum();
    logic signed [AW-1:0] base;
    base = first ? HALF : (vertical ? v_acc : chain[0]);
    return base + product;
  endfunction

  task automatic model_reset();
    x_q = '0;
    m_q = '0;
    product = '0;
    v_acc = '0;
    ta = '0;
    p = '0;
    q = '0;
    for (int i = 0; i < 8; i++) chain[i] = '0;
  endtask

  task automatic model_edge();
    logic signed [XW-1:0] x;
    logic signed [AW-1:0] sum;
    logic signed [AW-1:0] scaled;
    logic signed [AW-1:0] h_final;
    logic signed [TW-1:0] t_round;

    x = merge ? (odd ? XW'(q) : XW'(p)) : source;
    sum = model_sum();
    scaled = sum >>> FRAC;
    t_round = TW'(v_acc >>> FRAC);
    h_final = sum;
    if (h_last) h_final = scaled > O_MAX ? O_MAX : (scaled < O_MIN ? O_MIN : scaled);

    product = AW'(x_q * m_q);
    x_q = x;
    m_q = m;
    v_acc = sum;
    if (pq_en || test_mode) begin
      p = (TW + 1)'(ta) + (TW + 1)'(t_round);
      q = (TW + 1)'(ta) - (TW + 1)'(t_round);
    end
    if (ta_en || test_mode) ta = t_round;
    if (h_en || test_mode) begin
      for (int i = 0; i < 7; i++) chain[i] = chain[i + 1];
      chain[7] = h_final;
    end
  endtask

  task automatic compare(input string phase, input int cycle);
    for (int i = 0; i < 8; i++) begin
      if (result[i] !== chain[i][OW-1:0]) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL %s cycle %0d: result[%0d] %h, expected %h", phase, cycle, i, result[i], chain[i][OW-1:0]);
          $error("result mismatch");
        end
      end
    end
  endtask

  // random inputs just after the edge, with merges that read p and q on the cycle after they load
  task automatic drive(input bit test);
    test_mode = test;
    merge = $urandom % 2;
    odd = $urandom % 2;
    source = $urandom;
    m = $urandom;
    vertical = $urandom % 2;
    first = $urandom % 4 == 0;
    ta_en = $urandom % 3 == 0;
    pq_en = $urandom % 3 == 0;
    h_en = $urandom % 2;
    h_last = $urandom % 2;
  endtask

  task automatic run(input string phase, input bit test, input int count);
    for (int c = 0; c < count; c++) begin
      @(posedge clk);
      model_edge();
      #0.5;
      compare(phase, c);
      #0.5;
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
