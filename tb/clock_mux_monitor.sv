`timescale 1ns/1ps

module clock_mux_monitor
  import segment_scoreboard_pkg::*;
#(
  parameter string NAME = "mux"
) (
  input wire io_clk,
  input wire io_gate,
  input wire io_test,
  input wire io_gclk,
  input wire core_clk,
  input wire core_gate,
  input wire core_test,
  input wire core_gclk,
  input wire armed
);

  // the enable that each latch holds for the next rising edge of its clock
  logic io_open;
  logic core_open;

  always @(io_clk or io_gate or io_test)
    if (io_clk === 1'b0)
      io_open = io_gate | io_test;

  always @(core_clk or core_gate or core_test)
    if (core_clk === 1'b0)
      core_open = core_gate | core_test;

  // +bad_mux_gap asks for a gap of a microsecond at a switch, and +bad_mux_pulse for pulses longer than
  // the high phase, so that each check must fail
  real bad_gap = $test$plusargs("bad_mux_gap") ? 1000.0 : 0.0;
  real bad_pulse = $test$plusargs("bad_mux_pulse") ? 0.02 : 0.0;

  function void fail(string message);
    bench_fail($sformatf("clock mux %s: %s", NAME, message));
  endfunction

  // both latches open together; judged once the time step has settled
  always @(io_open or core_open) begin
    #0.001;
    if (armed && io_open === 1'b1 && core_open === 1'b1)
      fail($sformatf("io_clk and core_clk gates both open at %0t", $realtime));
  end

  // edges of each clock and of each gated pulse
  realtime io_rise;
  realtime io_fall = -1.0;
  realtime core_rise;
  realtime core_fall = -1.0;
  realtime io_pulse_rise;
  realtime io_pulse_end = -1.0;
  realtime core_pulse_rise;
  realtime core_pulse_end = -1.0;
  bit last_from_io = 1'b1;

  always @(posedge io_clk)
    io_rise = $realtime;

  always @(negedge io_clk)
    io_fall = $realtime;

  always @(posedge core_clk)
    core_rise = $realtime;

  always @(negedge core_clk)
    core_fall = $realtime;

  // a switch leaves a whole low phase of the new clock between the last old pulse and the first new one
  always @(posedge core_gclk) begin
    core_pulse_rise = $realtime;
    if (armed && io_gclk === 1'b1)
      fail($sformatf("core_clk pulse at %0t starts inside an io_clk pulse", $realtime));
    if (armed && last_from_io && io_pulse_end >= 0.0
        && core_fall - bad_gap < io_pulse_end)
      fail($sformatf("core_clk pulse at %0t with no whole core_clk low phase after the io_clk pulse that ended at %0t",
                     $realtime, io_pulse_end));
    last_from_io = 1'b0;
  end

  always @(posedge io_gclk) begin
    io_pulse_rise = $realtime;
    if (armed && core_gclk === 1'b1)
      fail($sformatf("io_clk pulse at %0t starts inside a core_clk pulse", $realtime));
    if (armed && !last_from_io && core_pulse_end >= 0.0
        && io_fall - bad_gap < core_pulse_end)
      fail($sformatf("io_clk pulse at %0t with no whole io_clk low phase after the core_clk pulse that ended at %0t",
                     $realtime, core_pulse_end));
    last_from_io = 1'b1;
  end

  // no pulse shorter than the high phase of its clock
  always @(negedge io_gclk) begin
    io_pulse_end = $realtime;
    if (armed && (io_pulse_rise > io_rise + 0.01 - bad_pulse || io_clk !== 1'b0))
      fail($sformatf("io_clk pulse of %0t ending at %0t is shorter than the io_clk high phase", $realtime - io_pulse_rise,
                     $realtime));
  end

  always @(negedge core_gclk) begin
    core_pulse_end = $realtime;
    if (armed && (core_pulse_rise > core_rise + 0.01 - bad_pulse || core_clk !== 1'b0))
      fail($sformatf("core_clk pulse of %0t ending at %0t is shorter than the core_clk high phase",
                     $realtime - core_pulse_rise, $realtime));
  end

endmodule
