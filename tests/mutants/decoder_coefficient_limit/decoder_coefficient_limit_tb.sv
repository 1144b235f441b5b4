module decoder_coefficient_limit_tb;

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
  int          total_cycles;
  int          error_pulses;
  int          file;
  int          value;
  int          position;
  string       vector_path;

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
            $display("FAIL segment %0d word %0d: got %04x expected %04x", segment, word_index, fifo_wr_data, expected[expected_start[segment] + word_index]);
          end
        end
      end else begin
        errors <= errors + 1;
        $display("FAIL segment %0d: extra word %04x", segment, fifo_wr_data);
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
      vector_path = "tests/mutants/decoder_coefficient_limit/vectors";
    end
    if (!$value$plusargs("drain=%d", drain)) begin
      drain = 0;
    end
    if (!$value$plusargs("full_random=%d", full_random)) begin
      full_random = 0;
    end
    $readmemh({vector_path, ".mem"}, memory);
    file = $fopen({vector_path, ".exp"}, "r");
    if (file == 0) begin
      $display("FAIL no expected words at %s.exp", vector_path);
      $fatal(1, "no vectors");
    end
    segments = 0;
    position = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      expected_start[segments] = position;
      expected_count[segments] = value;
      for (int i = 0; i < value; i++) begin
        void'($fscanf(file, "%h", expected[position]));
        position = position + 1;
      end
      segments = segments + 1;
    end
    $fclose(file);

    cycle = 0;
    errors = 0;
    error_pulses = 0;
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

    for (int s = 0; s < segments; s++) begin
      cons_valid <= 1'b1;
      cons_slot <= s[0];
      start_cycle = cycle;
      do begin
        @(posedge clk);
      end while (!cons_release);
      cycles[s] = cycle - start_cycle;
      cons_valid <= 1'b0;
      @(posedge clk);
      if (word_index != expected_count[s]) begin
        $display("FAIL segment %0d: %0d words, expected %0d", s, word_index, expected_count[s]);
        errors = errors + 1;
      end
      segment = segment + 1;
      word_index = 0;
    end

    max_cycles = 0;
    total_cycles = 0;
    for (int s = 0; s < segments; s++) begin
      total_cycles = total_cycles + cycles[s];
      if (cycles[s] > max_cycles) begin
        max_cycles = cycles[s];
      end
    end
    $display("segments %0d cycles max %0d mean %0d err pulses %0d", segments, max_cycles, total_cycles / segments, error_pulses);
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end else begin
      $display("PASS decoder_coefficient_limit_tb %0d segments, port B words as the model gives", segments);
    end
    $finish;
  end

  always_ff @(posedge clk) begin
    if (cycle > 20000 * (segments + 1)) begin
      $display("FAIL timeout in segment %0d", segment);
      $fatal(1, "timeout");
    end
  end

endmodule
