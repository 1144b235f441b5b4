`timescale 1ns/1ps

// The SVF player alone, on a one-bit register from jtag_tdi to jtag_tdo in place of the chip: it plays the
// file +svf=PATH, after +before=PATH if given, and prints how many statements of +svf= it did not understand
// or does not support and how many scans it made.
module svf_player_tb;

  localparam real TCK_PERIOD = 50.0;

  logic tck = 1'b0;
  logic sample = 1'b0;
  logic tdo = 1'b0;
  wire tms;
  wire tdi;
  wire trst_n;
  string path;
  string first_path;
  int found;
  int scans_before;

  initial begin
    #(7.389);
    forever begin
      sample = 1'b1;
      #1.0;
      tck = 1'b1;
      sample = 1'b0;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0 - 1.0);
    end
  end

  always @(posedge tck) tdo <= tdi;

  svf_player #(.TCK_PERIOD(TCK_PERIOD)) u_svf (
    .tck(tck),
    .sample(sample),
    .tdo(tdo),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n)
  );

  initial begin
    if (!$value$plusargs("svf=%s", path)) begin
      $display("FAIL no +svf= file given");
      $finish;
    end
    scans_before = 0;
    if ($value$plusargs("before=%s", first_path)) begin
      u_svf.play(first_path, found);
      scans_before = u_svf.scans.size();
      if (found != 0) $display("FAIL %s: %0d statements not understood or not supported", first_path, found);
    end
    u_svf.play(path, found);
    $display("svf_player_tb: %s: %0d statements not understood or not supported, %0d scans, %0d TCK cycles", path,
             found, u_svf.scans.size() - scans_before, u_svf.tck_count);
    $finish;
  end

  initial begin
    #(1.0ms);
    $display("FAIL time-out at 1 ms of simulated time");
    $finish;
  end

endmodule
