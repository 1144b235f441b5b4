`timescale 1ns/1ps

module power_window;

  longint start_ns;
  longint end_ns;
  string dump;

  initial begin
    if (!$value$plusargs("power_start_ns=%d", start_ns) || !$value$plusargs("power_end_ns=%d", end_ns) ||
        !$value$plusargs("power_vcd=%s", dump)) begin
      $fatal(1, "power_window: +power_start_ns, +power_end_ns and +power_vcd are needed");
    end
    if (end_ns <= start_ns) begin
      $fatal(1, "power_window: the window from %0d to %0d ns is empty", start_ns, end_ns);
    end

    #(start_ns * 1ns);
    $dumpfile(dump);
    $dumpvars(1, dvt_tb.dut);
    $display("POWER window opens at %0t", $realtime);

    // the bench's own verdict comes after the window, so the run ends here
    #((end_ns - start_ns) * 1ns);
    $dumpflush;
    $display("POWER window closes at %0t", $realtime);
    $finish;
  end

endmodule
