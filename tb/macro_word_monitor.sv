`timescale 1ns/1ps

module macro_word_monitor
  import segment_scoreboard_pkg::*;
#(
  parameter string NAME = "macro",
  parameter int ADDRESS_BITS = 9,
  parameter bit A_ON_IO = 1'b0,
  parameter bit B_ON_IO = 1'b0
) (
  input wire                    a_clk,
  input wire                    a_men,
  input wire                    a_wen,
  input wire                    a_ren,
  input wire [ADDRESS_BITS-1:0] a_addr,
  input wire                    a_bist_en,
  input wire                    b_clk,
  input wire                    b_men,
  input wire                    b_wen,
  input wire                    b_ren,
  input wire [ADDRESS_BITS-1:0] b_addr,
  input wire                    b_bist_en,
  input wire                    armed
);

  typedef struct {
    realtime at;
    realtime period;
    int address;
    bit write;
    bit read;
  } access_t;

  access_t recent[2][$];
  int accesses[2];
  int clashes;
  realtime closest = 1.0e9;

  // +words_skip=NAME counts the clashes of one macro without failing, for a listed miss
  string skip;

  initial
    void'($value$plusargs("words_skip=%s", skip));

  function void fail(string message);
    bench_fail($sformatf("word of %s: %s", NAME, message));
  endfunction

  // One word is never written through one port and read through the other in overlapping cycles outside
  // BIST (interface, where requests meet). A cycle runs from the rising edge of the port clock for one
  // period of the clock that drives the port outside BIST. +bad_word_owner in the probes forces a read of
  // a word of u_seg_in as it is written, so that the check must fail.
  function automatic void note(int side, realtime period, int address, bit write, bit read);
    access_t item;
    realtime gap;
    item.at = $realtime;
    item.period = period;
    item.address = address;
    item.write = write;
    item.read = read;
    accesses[side]++;
    while (recent[1 - side].size() > 0 && recent[1 - side][0].at + recent[1 - side][0].period + 100.0 < item.at)
      void'(recent[1 - side].pop_front());
    foreach (recent[1 - side][i]) begin
      access_t other = recent[1 - side][i];
      if (other.address != address || !((write && other.read) || (read && other.write)))
        continue;
      gap = item.at - other.at;
      if (gap < closest)
        closest = gap;
      if (item.at < other.at + other.period && other.at < item.at + period) begin
        clashes++;
        if (skip != NAME)
          fail($sformatf("port %s %s word %0d at %0t in the cycle of the port %s %s at %0t", side ? "B" : "A",
                         write ? "writes" : "reads", address, item.at, side ? "A" : "B",
                         other.write ? "write" : "read", other.at));
      end
    end
    recent[side].push_back(item);
  endfunction

  always @(posedge a_clk)
    if (armed && a_bist_en === 1'b0 && a_men === 1'b1 && (a_wen === 1'b1 || a_ren === 1'b1))
      note(0, A_ON_IO ? dvt_tb.io_period : dvt_tb.core_period, int'(a_addr), a_wen === 1'b1, a_ren === 1'b1);

  always @(posedge b_clk)
    if (armed && b_bist_en === 1'b0 && b_men === 1'b1 && (b_wen === 1'b1 || b_ren === 1'b1))
      note(1, B_ON_IO ? dvt_tb.io_period : dvt_tb.core_period, int'(b_addr), b_wen === 1'b1, b_ren === 1'b1);

  function automatic string summary();
    string gap = closest < 1.0e8 ? $sformatf("at least %0.3f ns", closest) : "more than 100 ns";
    return $sformatf("%s: %0d and %0d accesses, a write and a read of one word %s apart, %0d in overlapping cycles",
                     NAME, accesses[0], accesses[1], gap, clashes);
  endfunction

endmodule
