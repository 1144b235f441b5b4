module mac_unit #(
  parameter int XW = 17,
  parameter int MW = 14,
  parameter int AW = 29,
  parameter int TW = 16,
  parameter int FRAC = 12,
  parameter bit PAIR = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic signed [XW-1:0] x,
  input  logic signed [MW-1:0] m,
  input  logic                 operand_en,
  input  logic                 product_en,
  input  logic                 accumulate_en,
  input  logic                 first,
  input  logic                 hold_en,
  input  logic                 pair_en,

  output logic [AW-FRAC-1:0]   held,
  output logic [TW-1:0]        held_a,
  output logic [TW-1:0]        held_b
);

  localparam logic signed [AW-1:0] HALF = AW'(1) <<< (FRAC - 1);

  logic signed [MW-1:0] m_q;
  logic signed [AW-1:0] product;
  logic signed [AW-1:0] acc;
  logic signed [AW-1:0] sum;
  logic                 operand_clk;
  logic                 product_clk;
  logic                 acc_clk;
  logic                 hold_clk;

  // the operand x is registered once for all units, and each unit registers its own coefficient
  clk_gate u_operand_gate (
    .clk(clk),
    .enable(operand_en),
    .test_enable(test_mode),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_q <= '0;
    end else begin
      m_q <= m;
    end
  end

  clk_gate u_product_gate (
    .clk(clk),
    .enable(product_en),
    .test_enable(test_mode),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= AW'(x * m_q);
    end
  end

  // the rounding half enters with the first product of each sum
  assign sum = (first ? HALF : acc) + product;

  clk_gate u_acc_gate (
    .clk(clk),
    .enable(accumulate_en),
    .test_enable(test_mode),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= sum;
    end
  end

  // rounded sum of a vertical pass of source A, or of a merge row before saturation
  clk_gate u_hold_gate (
    .clk(clk),
    .enable(hold_en),
    .test_enable(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= sum[AW-1:FRAC];
    end
  end

  // both sources of one column, kept for the store writes while the next column runs
  if (PAIR) begin : gen_pair
    logic pair_clk;

    clk_gate u_pair_gate (
      .clk(clk),
      .enable(pair_en),
      .test_enable(test_mode),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_a <= '0;
        held_b <= '0;
      end else begin
        held_a <= held[TW-1:0];
        held_b <= sum[TW+FRAC-1:FRAC];
      end
    end
  end else begin : gen_no_pair
    assign held_a = '0;
    assign held_b = '0;
  end

endmodule
