module slot_xfer #(
  parameter bit REDO_AFTER_CONSUMER_RESET = 1'b0
) (
  input  wire  prod_clk,
  input  wire  prod_rst_n,
  output logic prod_ready,
  output logic prod_slot,
  input  wire  prod_commit,

  input  wire  cons_clk,
  input  wire  cons_rst_n,
  input  wire  cons_keep_rst_n,
  input  wire  cons_hold,
  output logic cons_valid,
  output logic cons_slot,
  input  wire  cons_commit,
  input  wire  cons_release
);

  logic [1:0] filled;
  logic [1:0] held;
  logic [1:0] held_prod;
  logic [1:0] done;
  logic [1:0] done_prod;
  logic [1:0] withdraw;
  logic [1:0] filled_cons;
  logic [1:0] slot_free;
  logic [1:0] slot_avail;
  logic       older;
  logic       commit;
  logic [1:0] filled_next;
  logic       older_cons;
  logic       take;
  logic       take_slot;
  logic [1:0] done_kept;
  wire  [1:0] done_crossing;

  // producer side
  assign slot_free = ~filled & ~held_prod & ~done_prod;

  // with redo, a slot stays filled until the consumer has released it, so a consumer reset takes it again
  assign withdraw = REDO_AFTER_CONSUMER_RESET ? done_prod : held_prod;
  assign prod_ready = slot_free[prod_slot];
  assign commit = prod_commit && prod_ready;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (commit && prod_slot == s[0]) begin
        filled_next[s] = 1'b1;
      end else if (withdraw[s]) begin
        filled_next[s] = 1'b0;
      end else begin
        filled_next[s] = filled[s];
      end
    end
  end

  always_ff @(posedge prod_clk or negedge prod_rst_n) begin
    if (!prod_rst_n) begin
      filled <= 2'b00;
      prod_slot <= 1'b0;
      older <= 1'b0;
    end else begin
      filled <= filled_next;

      // the consumer takes the older slot when both are waiting
      if (commit) begin
        older <= filled_next[!prod_slot] ? !prod_slot : prod_slot;
      end else if (!filled_next[older] && filled_next[!older]) begin
        older <= !older;
      end

      if (!slot_free[prod_slot] && slot_free[!prod_slot]) begin
        prod_slot <= !prod_slot;
      end
    end
  end

  // the producer side is cleared only by the crossing reset, so a producer that restarts alone finds its
  // committed slots as it left them

  // out of reset the producer treats both slots as held until it has seen the consumer's levels
  cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync_held (
    .clk(prod_clk),
    .rst_n(prod_rst_n),
    .data_in(held),
    .data_out(held_prod)
  );

  assign done_crossing = REDO_AFTER_CONSUMER_RESET ? done_kept : done;

  cdc_sync #(.WIDTH(2)) u_sync_done (
    .clk(prod_clk),
    .rst_n(prod_rst_n),
    .data_in(done_crossing),
    .data_out(done_prod)
  );

  // consumer side, whose copies of the producer's levels stay current through a consumer reset
  cdc_sync #(.WIDTH(2)) u_sync_filled (
    .clk(cons_clk),
    .rst_n(cons_keep_rst_n),
    .data_in(filled),
    .data_out(filled_cons)
  );

  cdc_sync u_sync_older (
    .clk(cons_clk),
    .rst_n(cons_keep_rst_n),
    .data_in(older),
    .data_out(older_cons)
  );

  assign slot_avail = filled_cons & ~held & ~done & ~done_kept;
  assign take = !cons_valid && !cons_hold && (slot_avail != 2'b00);
  assign take_slot = (slot_avail == 2'b11) ? older_cons : slot_avail[1];

  always_ff @(posedge cons_clk or negedge cons_rst_n) begin
    if (!cons_rst_n) begin
      held <= 2'b00;
      done <= 2'b00;
      cons_valid <= 1'b0;
      cons_slot <= 1'b0;
    end else begin
      if (cons_valid) begin
        if (cons_release) begin
          cons_valid <= 1'b0;
        end
      end else if (take) begin
        cons_valid <= 1'b1;
        cons_slot <= take_slot;
      end

      // held while owned, done from the release until the producer has withdrawn the slot
      for (int s = 0; s < 2; s++) begin
        if (take && take_slot == s[0]) begin
          held[s] <= 1'b1;
        end else if (REDO_AFTER_CONSUMER_RESET && cons_valid && cons_release && cons_slot == s[0]) begin
          held[s] <= 1'b0;
        end else if (!REDO_AFTER_CONSUMER_RESET && !filled_cons[s] && !(cons_valid && cons_slot == s[0])) begin
          held[s] <= 1'b0;
        end

        if (cons_valid && cons_release && cons_slot == s[0]) begin
          done[s] <= 1'b1;
        end else if (!filled_cons[s]) begin
          done[s] <= 1'b0;
        end
      end
    end
  end

  // with redo, the consumer's commit withdraws the slot, and a consumer reset before it hands the slot over
  // again. This copy of the commit is left alone by a consumer reset, so a commit that the reset meets before
  // it has crossed still withdraws the slot. Only the crossing reset clears it. It covers done, so it alone
  // crosses. A consumer that commits before its release keeps the slot held until the release.
  always_ff @(posedge cons_clk or negedge cons_keep_rst_n) begin
    if (!cons_keep_rst_n) begin
      done_kept <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (REDO_AFTER_CONSUMER_RESET && cons_valid && cons_commit && cons_slot == s[0]) begin
          done_kept[s] <= 1'b1;
        end else if (!filled_cons[s]) begin
          done_kept[s] <= 1'b0;
        end
      end
    end
  end

endmodule
