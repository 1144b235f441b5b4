module cfg_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_open,
  input  wire        cfg_wr_en,
  input  wire  [7:0] cfg_wr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [7:0] cfg_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        cfg_release,
  output logic       decode_enable,
  output logic       encode_enable,
  output logic [3:0] qno_min,
  output logic [3:0] sta_out
);

  logic       staged_decode_enable;
  logic       staged_encode_enable;
  logic [3:0] staged_qno_min;
  logic [3:0] staged_sta_out;
  logic       next_decode_enable;
  logic       next_encode_enable;
  logic [3:0] next_qno_min;
  logic [3:0] next_sta_out;

  // a packet starts from the applied values, so the pairs of a cut packet are never released
  always_comb begin
    next_decode_enable = cfg_open ? decode_enable : staged_decode_enable;
    next_encode_enable = cfg_open ? encode_enable : staged_encode_enable;
    next_qno_min = cfg_open ? qno_min : staged_qno_min;
    next_sta_out = cfg_open ? sta_out : staged_sta_out;
    if (cfg_wr_en) begin
      case (cfg_wr_addr)
        8'h00: begin
          next_decode_enable = cfg_wr_data[0];
          next_encode_enable = cfg_wr_data[1];
        end
        8'h01: next_qno_min = cfg_wr_data[3:0];
        8'h02: next_sta_out = cfg_wr_data[3:0];
        default: ;
      endcase
    end
  end

  // staging copy, only the value bits that the core uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_decode_enable <= 1'b1;
      staged_encode_enable <= 1'b1;
      staged_qno_min <= 4'd0;
      staged_sta_out <= 4'd0;
    end else begin
      staged_decode_enable <= next_decode_enable;
      staged_encode_enable <= next_encode_enable;
      staged_qno_min <= next_qno_min;
      staged_sta_out <= next_sta_out;
    end
  end

  // the last pair of a full packet is written on the release edge, so the release takes the next values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_enable <= 1'b1;
      encode_enable <= 1'b1;
      qno_min <= 4'd0;
      sta_out <= 4'd0;
    end else if (cfg_release) begin
      decode_enable <= next_decode_enable;
      encode_enable <= next_encode_enable;
      qno_min <= next_qno_min;
      sta_out <= next_sta_out;
    end
  end

endmodule
