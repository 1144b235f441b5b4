`timescale 1ns/1ps
module infra_slot_xfer_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_pad_n = 1'b0;
  logic io_pad_n = 1'b0;
  wire  core_rst_n;
  wire  io_rst_n;
  int   errors_in;
  int   errors_out;
  int   delivered_in;
  int   delivered_out;
  int   errors_redo;
  int   delivered_redo;
  int   total;
  int   sweep_errors;
  int   sweep_resets;
  int   sweep_token;

  localparam int SWEEP_CYCLES = 16;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;

  wire  core_crossing_rst_n;
  wire  io_crossing_rst_n;
  int   joint_resets;

  rst_ctrl u_rst_ctrl (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_in_n(core_pad_n),
    .io_rst_in_n(io_pad_n),
    .test_mode(1'b0),
    .bist_hold(1'b0),
    .mux_io_enable(4'hf),
    .core_datapath_rst_n(core_rst_n),
    .io_datapath_rst_n(io_rst_n),
    .core_crossing_rst_n(core_crossing_rst_n),
    .io_crossing_rst_n(io_crossing_rst_n)
  );

  // input slots go from io to core, output slots from core to io
  infra_slot_agent #(.NAME("input slots")) u_in (
    .prod_clk(io_clk), .prod_rst_n(io_rst_n), .prod_keep_rst_n(io_crossing_rst_n),
    .cons_clk(core_clk), .cons_rst_n(core_rst_n), .cons_keep_rst_n(core_crossing_rst_n),
    .errors(errors_in), .delivered(delivered_in)
  );

  // the input segment buffer's hand-over takes a slot again after a consumer reset
  infra_slot_agent #(.NAME("input slots, redo"), .REDO(1'b1)) u_in_redo (
    .prod_clk(io_clk), .prod_rst_n(io_rst_n), .prod_keep_rst_n(io_crossing_rst_n),
    .cons_clk(core_clk), .cons_rst_n(core_rst_n), .cons_keep_rst_n(core_crossing_rst_n),
    .errors(errors_redo), .delivered(delivered_redo)
  );

  infra_slot_agent #(.NAME("output slots")) u_out (
    .prod_clk(core_clk), .prod_rst_n(core_rst_n), .prod_keep_rst_n(core_crossing_rst_n),
    .cons_clk(io_clk), .cons_rst_n(io_rst_n), .cons_keep_rst_n(io_crossing_rst_n),
    .errors(errors_out), .delivered(delivered_out)
  );

  initial begin
    #31 io_pad_n = 1'b1;
    #13 core_pad_n = 1'b1;
    #5000;

    // A core reset in every core_clk cycle after an input slot's release, until the release has reached
    // io_clk (the first io_clk edge after it, at most three core_clk cycles) and well past it. The released
    // slot must not be handed over again.
    for (int round = 0; round < 4; round++) begin
      for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        @(posedge core_clk iff (u_in_redo.cons_valid === 1'b1 && u_in_redo.cons_release === 1'b1));
        sweep_errors = errors_redo;
        sweep_token = u_in_redo.send_token;
        repeat (offset)
          @(posedge core_clk);
        #(1.1 + 0.7 * round);
        core_pad_n = 1'b0;
        sweep_resets++;
        #(5.0 + 2.0 * round);
        core_pad_n = 1'b1;
        #800;
        if (errors_redo != sweep_errors)
          $error("core reset %0d core_clk cycles after the release of token %0d", offset, sweep_token);
      end
    end
    $display("%0d core resets swept over %0d core_clk cycles after a release", sweep_resets, SWEEP_CYCLES);

    // resets of either side at random points, one side alone or both overlapping; only the overlaps may
    // lose committed slots
    repeat (90) begin
      #($urandom_range(900, 50) * 1ns);
      case ($urandom_range(2))
        0: begin
          core_pad_n = 1'b0;
          #($urandom_range(30, 5) * 1ns);
          core_pad_n = 1'b1;
        end
        1: begin
          io_pad_n = 1'b0;
          #($urandom_range(60, 5) * 1ns);
          io_pad_n = 1'b1;
        end
        default: begin
          io_pad_n = 1'b0;
          #($urandom_range(20, 1) * 1ns);
          core_pad_n = 1'b0;
          #($urandom_range(20, 5) * 1ns);
          io_pad_n = 1'b1;
          #($urandom_range(20, 1) * 1ns);
          core_pad_n = 1'b1;
          joint_resets++;
        end
      endcase
    end
    #5000;
    $display("%0d overlapping resets; slots lost in them: %0d input, %0d input with redo, %0d output", joint_resets,
             u_in.lost, u_in_redo.lost, u_out.lost);

    total = errors_in + errors_out + errors_redo;
    if (delivered_in < 100 || delivered_out < 100 || delivered_redo < 100) begin
      total++;
      $error("too few slots delivered: %0d in, %0d out", delivered_in, delivered_out);
    end
    $display("delivered %0d input and %0d output slots", delivered_in, delivered_out);
    if (total == 0) $display("PASS infra_slot_xfer_tb");
    else $display("FAIL infra_slot_xfer_tb: %0d errors", total);
    $finish;
  end

endmodule
