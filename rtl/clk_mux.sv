module clk_mux (
  input  wire  io_clk,
  input  wire  io_rst_n,
  input  wire  core_clk,
  input  wire  core_rst_n,
  input  wire  select_core,
  input  wire  test_mode,
  input  wire  scan_en,
  input  wire  io_held,
  output wire  clk_out,
  output logic core_selected,
  output logic io_enable
);

  logic select_core_io;
  logic core_on_io;
  logic io_on_core;
  wire  select_request;
  wire  core_side_rst_n;
  wire  io_gated_clk;
  wire  core_gated_clk;

  // test mode asks for io_clk through the same handshake as the end of a run
  assign select_request = select_core && !test_mode;

  // io side
  // the synchronizers leave reset as if core_clk were on, so io_rst_n alone never opens the io gate
  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_select (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .data_in(select_request),
    .data_out(select_core_io)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_core_on (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .data_in(core_selected),
    .data_out(core_on_io)
  );

  // the io half lets go of io_clk only once the io datapath has been in reset for a cycle
  always_ff @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      io_enable <= 1'b0;
    end else begin
      io_enable <= !(select_core_io && io_held) && !core_on_io;
    end
  end

  // core side
  // held off while test_mode is high outside shift, so after a scan load the core half starts from off
  // and waits for the io half; in shift the flops stay on their chains
  assign core_side_rst_n = core_rst_n && !(test_mode && !scan_en);

  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_io_on (
    .clk(core_clk),
    .rst_n(core_side_rst_n),
    .data_in(io_enable),
    .data_out(io_on_core)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_selected <= 1'b0;
    end else begin
      core_selected <= select_request && !io_on_core;
    end
  end

  // gates
  // the test enable passes io_clk only while shifting, when the core half is held off; test_mode must rise
  // and fall with scan_en low, as the board holds it in functional use
  clk_gate u_gate_io (
    .clk(io_clk),
    .enable(io_enable),
    .test_enable(test_mode && scan_en),
    .gated_clk(io_gated_clk)
  );

  clk_gate u_gate_core (
    .clk(core_clk),
    .enable(core_selected && !test_mode),
    .test_enable(1'b0),
    .gated_clk(core_gated_clk)
  );

  assign clk_out = io_gated_clk | core_gated_clk;

endmodule
