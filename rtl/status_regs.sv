module status_regs (
  input  wire         io_clk,
  input  wire         io_rst_n,
  input  wire         parity_err,
  input  wire         port_a_err,

  input  wire         clk,
  input  wire         rst_n,
  input  wire         xrst,
  input  wire         malformed_err,
  input  wire         vld_err,

  input  wire         bist_busy,
  input  wire         bist_done,
  input  wire         bist_pass,
  input  wire  [11:0] bist_fail,
  output logic        bist_start,
  output logic        bist_stop,

  input  wire         status_req,
  output logic        status_ack,
  output logic [46:0] status_data,
  input  wire         cmd_req,
  input  wire         cmd_start,
  input  wire         cmd_stop,
  output logic        cmd_ack
);

  logic       parity_toggle;
  logic       port_a_toggle;
  logic [1:0] io_toggles;
  logic [1:0] io_toggles_seen;
  logic [1:0] io_events;
  logic [7:0] parity_count;
  logic [7:0] malformed_count;
  logic [7:0] vld_count;
  logic [7:0] port_a_count;
  logic       status_req_core;
  logic       cmd_req_core;

  // io events cross as toggles; an io_clk period spans more than two core_clk periods
  always_ff @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      parity_toggle <= 1'b0;
      port_a_toggle <= 1'b0;
    end else begin
      parity_toggle <= parity_toggle ^ parity_err;
      port_a_toggle <= port_a_toggle ^ port_a_err;
    end
  end

  cdc_sync #(.WIDTH(2)) u_sync_toggles (
    .clk(clk),
    .rst_n(rst_n),
    .data_in({port_a_toggle, parity_toggle}),
    .data_out(io_toggles)
  );

  // while a crossing reset is on, the toggles are followed but not counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_toggles_seen <= 2'b00;
    end else begin
      io_toggles_seen <= io_toggles;
    end
  end

  assign io_events = xrst ? 2'b00 : io_toggles ^ io_toggles_seen;

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_count <= 8'd0;
      port_a_count <= 8'd0;
      malformed_count <= 8'd0;
      vld_count <= 8'd0;
    end else begin
      if (io_events[0] && parity_count != 8'hff) begin
        parity_count <= parity_count + 8'd1;
      end
      if (io_events[1] && port_a_count != 8'hff) begin
        port_a_count <= port_a_count + 8'd1;
      end
      if (malformed_err && malformed_count != 8'hff) begin
        malformed_count <= malformed_count + 8'd1;
      end
      if (vld_err && vld_count != 8'hff) begin
        vld_count <= vld_count + 8'd1;
      end
    end
  end

  // status snapshot for the test access port, stable while status_ack is high
  cdc_sync u_sync_status_req (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(status_req),
    .data_out(status_req_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_data <= 47'd0;
    end else begin
      status_ack <= status_req_core;
      if (status_req_core && !status_ack) begin
        status_data <= {port_a_count, vld_count, malformed_count, parity_count,
                        bist_fail, bist_pass, bist_done, bist_busy};
      end
    end
  end

  // commands from the test access port
  // the request side and the acknowledge leave reset high, so a request already raised when core_rst_n
  // fell or rose is acknowledged without being acted on, and only a request that rises afterwards counts
  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_cmd_req (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(cmd_req),
    .data_out(cmd_req_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack <= 1'b1;
      bist_start <= 1'b0;
      bist_stop <= 1'b0;
    end else begin
      cmd_ack <= cmd_req_core;
      bist_start <= cmd_req_core && !cmd_ack && cmd_start;
      bist_stop <= cmd_req_core && !cmd_ack && cmd_stop;
    end
  end

endmodule
