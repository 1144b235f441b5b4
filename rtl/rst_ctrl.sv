module rst_ctrl (
  input  wire  core_clk,
  input  wire  io_clk,
  input  wire  core_rst_in_n,
  input  wire  io_rst_in_n,
  input  wire  test_mode,
  input  wire  bist_hold,
  input  wire  [3:0] mux_io_enable,
  output wire  core_rst_n,
  output wire  io_rst_n,
  output wire  core_datapath_rst_n,
  output wire  io_datapath_rst_n,
  output wire  core_crossing_rst_n,
  output wire  io_crossing_rst_n,
  output logic io_held,
  output logic core_xrst,
  output logic io_xrst
);

  logic core_request;
  logic core_ack;
  logic io_request;
  logic io_ack;
  logic core_request_io;
  logic core_ack_io;
  logic io_request_core;
  logic io_ack_core;
  logic bist_hold_io;
  wire  io_hold;
  wire  both_rst_in_n;
  logic bist_hold_crossing;

  // pad resets
  rst_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_in_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rst_sync u_io_rst_sync (
    .clk(io_clk),
    .rst_in_n(io_rst_in_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_out_n(io_rst_n)
  );

  // datapath resets, also held through a bist run
  rst_sync u_core_datapath_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_in_n),
    .hold(bist_hold),
    .test_mode(test_mode),
    .rst_out_n(core_datapath_rst_n)
  );

  // the hold is taken as on from an io reset until the synchronizer has seen it, so an io reset inside a
  // run never lets the io datapath out early
  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_bist_hold (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .data_in(bist_hold),
    .data_out(bist_hold_io)
  );

  // the io datapath leaves reset only once every memory clock mux is back on io_clk
  assign io_hold = bist_hold_io || !(&mux_io_enable);

  rst_sync u_io_datapath_rst_sync (
    .clk(io_clk),
    .rst_in_n(io_rst_in_n),
    .hold(io_hold),
    .test_mode(test_mode),
    .rst_out_n(io_datapath_rst_n)
  );

  // crossing state, cleared only while both pads are low together or bist holds the datapath
  sg13g2_or2_1 u_both_pads (
    .A(core_rst_in_n),
    .B(io_rst_in_n),
    .X(both_rst_in_n)
  );

  rst_sync u_core_crossing_rst_sync (
    .clk(core_clk),
    .rst_in_n(both_rst_in_n),
    .hold(bist_hold),
    .test_mode(test_mode),
    .rst_out_n(core_crossing_rst_n)
  );

  // the io side's copy of the hold for the crossing is cleared, not forced on, by an io reset alone, so the
  // crossing state of the io side outlives it
  cdc_sync u_sync_bist_hold_crossing (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .data_in(bist_hold),
    .data_out(bist_hold_crossing)
  );

  rst_sync u_io_crossing_rst_sync (
    .clk(io_clk),
    .rst_in_n(both_rst_in_n),
    .hold(bist_hold_crossing),
    .test_mode(test_mode),
    .rst_out_n(io_crossing_rst_n)
  );

  // the muxes leave io_clk a cycle after the io datapath reset is on, so no io-side memory enable is
  // launched on io_clk and taken by core_clk
  always_ff @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      io_held <= 1'b1;
    end else begin
      io_held <= bist_hold_io;
    end
  end

  // a reset sets its own request, so even a short pulse is held until the other side acknowledges
  always_ff @(posedge core_clk or negedge core_datapath_rst_n) begin
    if (!core_datapath_rst_n) begin
      core_request <= 1'b1;
    end else if (io_ack_core) begin
      core_request <= 1'b0;
    end
  end

  always_ff @(posedge io_clk or negedge io_datapath_rst_n) begin
    if (!io_datapath_rst_n) begin
      io_request <= 1'b1;
    end else if (core_ack_io) begin
      io_request <= 1'b0;
    end
  end

  // acknowledges
  always_ff @(posedge core_clk or negedge core_datapath_rst_n) begin
    if (!core_datapath_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= io_request_core;
    end
  end

  always_ff @(posedge io_clk or negedge io_datapath_rst_n) begin
    if (!io_datapath_rst_n) begin
      io_ack <= 1'b0;
    end else begin
      io_ack <= core_request_io;
    end
  end

  // crossings
  cdc_sync u_sync_core_request (
    .clk(io_clk),
    .rst_n(io_datapath_rst_n),
    .data_in(core_request),
    .data_out(core_request_io)
  );

  cdc_sync u_sync_io_ack (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .data_in(io_ack),
    .data_out(io_ack_core)
  );

  cdc_sync u_sync_io_request (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .data_in(io_request),
    .data_out(io_request_core)
  );

  cdc_sync u_sync_core_ack (
    .clk(io_clk),
    .rst_n(io_datapath_rst_n),
    .data_in(core_ack),
    .data_out(core_ack_io)
  );

  // crossing resets, held until both handshakes are complete
  always_ff @(posedge core_clk or negedge core_datapath_rst_n) begin
    if (!core_datapath_rst_n) begin
      core_xrst <= 1'b1;
    end else begin
      core_xrst <= core_request || io_ack_core || io_request_core || core_ack;
    end
  end

  always_ff @(posedge io_clk or negedge io_datapath_rst_n) begin
    if (!io_datapath_rst_n) begin
      io_xrst <= 1'b1;
    end else begin
      io_xrst <= io_request || core_ack_io || core_request_io || io_ack;
    end
  end

endmodule
