module cfg_sync (
  input  wire        io_clk,
  input  wire        io_commit,
  input  wire        io_commit_slot,
  input  wire        io_decode_enable,
  input  wire        io_encode_enable,
  input  wire  [3:0] io_qno_min,
  input  wire  [3:0] io_sta_out,

  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_keep_rst_n,
  input  wire        core_xrst,
  input  wire        slot_valid,
  input  wire        slot,
  output wire        cfg_decode_en,
  output logic       cfg_encode_en,
  output logic [3:0] cfg_qno_min,
  output logic [3:0] cfg_sta_out
);

  logic [9:0] slot_config [2];
  logic [9:0] held_config;
  logic       slot_seen;
  logic       slot_taken;

  // each input slot keeps the registers of its commit until it is committed again, which the slot
  // hand-over allows only after the decoder has released it. The copies have no reset, so a slot that the
  // decoder takes during an io reset keeps its own, and the core reads one only while it holds the slot.
  always_ff @(posedge io_clk) begin
    if (io_commit) begin
      slot_config[io_commit_slot] <= {io_sta_out, io_qno_min, io_encode_enable, io_decode_enable};
    end
  end

  assign held_config = slot_config[slot];
  assign cfg_decode_en = held_config[0];

  // first cycle in which the decoder holds a slot
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_seen <= 1'b0;
    end else begin
      slot_seen <= slot_valid;
    end
  end

  // a slot taken as an io reset reaches core_clk is not applied: the crossing reset of the io reset is up
  // by the load edge, or the keep reset still holds the settings.
  assign slot_taken = slot_valid && !slot_seen && !core_xrst;

  // encode settings of the core, which a core reset and the BIST hold leave alone
  always_ff @(posedge core_clk or negedge core_keep_rst_n) begin
    if (!core_keep_rst_n) begin
      cfg_encode_en <= 1'b1;
      cfg_qno_min <= 4'd0;
      cfg_sta_out <= 4'd0;
    end else if (slot_taken) begin
      cfg_encode_en <= held_config[1];
      cfg_qno_min <= held_config[5:2];
      cfg_sta_out <= held_config[9:6];
    end
  end

endmodule
