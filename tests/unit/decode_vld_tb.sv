module decode_vld_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic        cons_valid;
  logic        cons_slot;
  logic        cons_release;
  logic        seg_rd_en;
  logic [8:0]  seg_rd_addr;
  logic [15:0] seg_rdata;
  logic        fifo_wr_en;
  logic [15:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        cfg_decode_en;
  logic        err;

  logic [15:0] memory [65536];
  logic [15:0] expected [65536];
  int          expected_start [256];
  int          expected_count [256];
  logic [15:0] read_data_0;
  logic [15:0] read_data_1;
  int          segments;
  int          input_segments;
  bit          truncated;
  int          segment;
  int          word_index;
  int          errors;
  int          cycle;
  int          start_cycle;
  int          cycles [256];
  int          fifo_level;
  int          drain_credit;
  int          drain;
  int          full_random;
  int          max_cycles;
  int          budget;
  int          reset_segment;
  int          reset_cycle;
  int          resets;
  int          total_cycles;
  int          error_pulses;
  int          file;
  int          value;
  int          position;
  string       vector_path;
  string       expected_path;
  string       comment;

  vld u_vld (
    .clk(clk),
    .rst_n(rst_n),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_release(cons_release),
    .seg_rd_en(seg_rd_en),
    .seg_rd_addr(seg_rd_addr),
    .seg_rdata(seg_rdata),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_full(fifo_wr_full),
    .cfg_decode_en(cfg_decode_en),
    .test_mode(1'b0),
    .err(err)
  );

  initial begin
    clk = 1'b0;
    forever #4.237 clk = ~clk;
  end

  // segment buffer read port, two cycles
  always_ff @(posedge clk) begin
    if (seg_rd_en) begin
      read_data_0 <= memory[segment * 256 + int'(seg_rd_addr[7:0])];
    end else begin
      read_data_0 <= 16'hxxxx;
    end
    read_data_1 <= read_data_0;
  end

  assign seg_rdata = read_data_1;

  // fifo b drained at the io_clk word rate
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (fifo_wr_en) begin
      if (segment < segments && word_index < expected_count[segment]) begin
        if (fifo_wr_data !== expected[expected_start[segment] + word_index]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("segment %0d word %0d: got %04x expected %04x", segment, word_index, fifo_wr_data, expected[expected_start[segment] + word_index]);
          end
        end
      end else begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("segment %0d: extra word %04x", segment, fifo_wr_data);
        end
      end
      word_index <= word_index + 1;
    end
    if (drain != 0) begin
      if (drain_credit + 50 >= 118) begin
        drain_credit <= drain_credit + 50 - 118;
        fifo_level <= fifo_level + int'(fifo_wr_en) - ((fifo_level > 0) ? 1 : 0);
      end else begin
        drain_credit <= drain_credit + 50;
        fifo_level <= fifo_level + int'(fifo_wr_en);
      end
    end
    if (err) begin
      error_pulses <= error_pulses + 1;
    end
  end

  always_comb begin
    if (drain != 0) begin
      fifo_wr_full = fifo_level >= 256;
    end else if (full_random != 0) begin
      fifo_wr_full = (cycle % 7) < 3;
    end else begin
      fifo_wr_full = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/decode_dense";
    end
    if (!$value$plusargs("drain=%d", drain)) begin
      drain = 0;
    end
    if (!$value$plusargs("full_random=%d", full_random)) begin
      full_random = 0;
    end
    if (!$value$plusargs("budget=%d", budget)) begin
      budget = 2400;
    end
    if (!$value$plusargs("reset_segment=%d", reset_segment)) begin
      reset_segment = -1;
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = {vector_path, ".exp"};
    end
    $readmemh({vector_path, ".mem"}, memory);
    input_segments = 0;
    while (input_segments < 256 && !$isunknown(memory[input_segments * 256])) begin
      input_segments = input_segments + 1;
    end
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $display("FAIL decode_vld_tb: no expected words at %s", expected_path);
      $finish;
    end
    // a generated file may open with a comment line
    value = $fgetc(file);
    if (value == "/") begin
      void'($fgets(comment, file));
    end else begin
      void'($ungetc(value, file));
    end
    segments = 0;
    position = 0;
    truncated = 1'b0;
    while (segments < 256 && $fscanf(file, "%h", value) == 1) begin
      expected_start[segments] = position;
      expected_count[segments] = value;
      for (int i = 0; i < value; i++) begin
        if ($fscanf(file, "%h", expected[position]) != 1) begin
          truncated = 1'b1;
        end
        position = position + 1;
      end
      segments = segments + 1;
    end
    $fclose(file);

    // the segment count comes from the input, so a short expectation cannot shorten the run
    if (input_segments == 0) begin
      $display("FAIL decode_vld_tb: no segments in %s.mem", vector_path);
      $finish;
    end
    if (truncated || segments != input_segments) begin
      $display("FAIL decode_vld_tb: %s holds %0d segments%s, %s.mem holds %0d", expected_path, segments,
               truncated ? " and ends inside the last" : "", vector_path, input_segments);
      errors = 1;
    end

    cycle = 0;
    error_pulses = 0;
    resets = 0;
    fifo_level = 0;
    drain_credit = 0;
    segment = 0;
    word_index = 0;
    cons_valid = 1'b0;
    cons_slot = 1'b0;
    cfg_decode_en = 1'b1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int s = 0; s < input_segments; s++) begin
      cons_valid <= 1'b1;
      cons_slot <= s[0];
      start_cycle = cycle;
      do begin
        @(posedge clk);
        // a reset in mid-segment: the decoder takes the slot again and sends the whole segment once more,
        // which the budget counts from the release of the reset
        if (s == reset_segment && resets == 0 && cycle - start_cycle == reset_cycle) begin
          rst_n <= 1'b0;
          repeat (2) @(posedge clk);
          rst_n <= 1'b1;
          word_index = 0;
          start_cycle = cycle;
          resets = resets + 1;
        end
      end while (!cons_release);
      cycles[s] = cycle - start_cycle;
      cons_valid <= 1'b0;
      @(posedge clk);
      if (word_index != expected_count[s]) begin
        $display("segment %0d: %0d words, expected %0d", s, word_index, expected_count[s]);
        errors = errors + 1;
      end
      segment = segment + 1;
      word_index = 0;
    end

    max_cycles = 0;
    total_cycles = 0;
    for (int s = 0; s < input_segments; s++) begin
      total_cycles = total_cycles + cycles[s];
      if (cycles[s] > max_cycles) begin
        max_cycles = cycles[s];
      end
    end
    $display("segments %0d cycles max %0d mean %0d err pulses %0d resets %0d", input_segments, max_cycles, total_cycles / input_segments, error_pulses, resets);
    if (resets == 0 && reset_segment >= 0) begin
      $display("FAIL decode_vld_tb: no reset in segment %0d at cycle %0d", reset_segment, reset_cycle);
      errors = errors + 1;
    end

    // both scans of a segment fit the segment period
    for (int s = 0; s < input_segments; s++) begin
      if (cycles[s] > budget) begin
        $display("FAIL decode_vld_tb: segment %0d takes %0d cycles, over the budget of %0d", s, cycles[s], budget);
        errors = errors + 1;
      end
    end
    if (errors != 0) begin
      $display("FAIL decode_vld_tb: %0d mismatches", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

  always_ff @(posedge clk) begin
    if (cycle > 20000 * (input_segments + 1)) begin
      $error("timeout in segment %0d", segment);
      $finish;
    end
  end

endmodule
