module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,

  input  logic        expand_wr_req,
  output logic        expand_wr_grant,
  input  logic [8:0]  expand_wr_addr,
  input  logic [63:0] expand_wr_data,

  input  logic        convert_wr_req,
  input  logic        convert_rd,
  output logic        convert_wr_grant,
  input  logic [8:0]  convert_wr_addr,
  input  logic [63:0] convert_wr_data,
  output logic [63:0] convert_rdata,

  input  logic        fill_seg_start,
  input  logic        fill_seg_done,
  input  logic        fill_encode_en,
  input  logic [3:0]  fill_qno_min,
  input  logic [3:0]  fill_sta_out,

  output logic        refit_seg_valid,
  output logic        refit_encode_en,
  output logic [3:0]  refit_qno_min,
  output logic [3:0]  refit_sta_out,
  input  logic        refit_seg_done,
  input  logic        refit_rd_en,
  input  logic [8:0]  refit_rd_addr,
  output logic [63:0] refit_rdata,

  output logic        coef0_men,
  output logic        coef0_wen,
  output logic        coef0_ren,
  output logic [8:0]  coef0_addr,
  output logic [63:0] coef0_wdata,
  input  logic [63:0] coef0_rdata,

  output logic        coef1_men,
  output logic        coef1_wen,
  output logic        coef1_ren,
  output logic [8:0]  coef1_addr,
  output logic [63:0] coef1_wdata,
  input  logic [63:0] coef1_rdata
);

  logic [1:0]  bank_full;
  logic        fill_bank;
  logic        refit_bank;
  logic        fill_open;
  logic        fill_writable;
  logic        write_en;
  logic        fill_read;
  logic        fill_access;
  logic        fill_bank_q1;
  logic        fill_bank_q2;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [8:0]  fill_config;
  logic [8:0]  bank_config [2];
  logic        refit_bank_q1;
  logic [5:0]  refit_bank_q2;

  // the converter's accesses are paced by its multiply-accumulate pipeline, so they go first, and the
  // expander's writes take the cycles between them
  assign fill_writable = fill_open && !bank_full[fill_bank];
  assign expand_wr_grant = fill_writable && expand_wr_req && !convert_wr_req;
  assign convert_wr_grant = fill_writable && convert_wr_req;
  assign write_en = expand_wr_grant || (convert_wr_grant && !convert_rd);
  assign fill_read = convert_wr_grant && convert_rd;
  assign fill_access = write_en || fill_read;
  assign write_addr = convert_wr_grant ? convert_wr_addr : expand_wr_addr;
  assign write_data = convert_wr_grant ? convert_wr_data : expand_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
    end else if (fill_seg_start) begin
      fill_open <= 1'b1;
    end else if (fill_seg_done) begin
      fill_open <= 1'b0;
    end
  end

  // bank ownership, kept through a core reset alone so that a full bank is evaluated again from its start
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      bank_full <= 2'b00;
      fill_bank <= 1'b0;
      refit_bank <= 1'b0;
    end else begin
      if (fill_seg_done && fill_writable) begin
        bank_full[fill_bank] <= 1'b1;
      end else if (bank_full[fill_bank] && !bank_full[!fill_bank]) begin
        fill_bank <= !fill_bank;
      end

      if (refit_seg_done && bank_full[refit_bank]) begin
        bank_full[refit_bank] <= 1'b0;
        refit_bank <= !refit_bank;
      end
    end
  end

  assign refit_seg_valid = bank_full[refit_bank];

  // a segment keeps the configuration in force when its header was taken
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      fill_config <= 9'd0;
      bank_config[0] <= 9'd0;
      bank_config[1] <= 9'd0;
    end else begin
      if (fill_seg_start) begin
        fill_config <= {fill_encode_en, fill_qno_min, fill_sta_out};
      end
      if (fill_seg_done && fill_writable) begin
        bank_config[fill_bank] <= fill_config;
      end
    end
  end

  assign refit_encode_en = bank_config[refit_bank][8];
  assign refit_qno_min = bank_config[refit_bank][7:4];
  assign refit_sta_out = bank_config[refit_bank][3:0];

  // the refit side reads only a full bank and the fill side writes and reads only an empty one, the
  // converter's reads of its scratch words included
  assign coef0_wen = fill_bank == 1'b0 && write_en;
  assign coef0_ren = (refit_bank == 1'b0 && refit_rd_en) || (fill_bank == 1'b0 && fill_read);
  assign coef0_men = coef0_wen || coef0_ren;
  assign coef0_addr = (fill_bank == 1'b0 && fill_access) ? write_addr : refit_rd_addr;
  assign coef0_wdata = write_data;

  assign coef1_wen = fill_bank == 1'b1 && write_en;
  assign coef1_ren = (refit_bank == 1'b1 && refit_rd_en) || (fill_bank == 1'b1 && fill_read);
  assign coef1_men = coef1_wen || coef1_ren;
  assign coef1_addr = (fill_bank == 1'b1 && fill_access) ? write_addr : refit_rd_addr;
  assign coef1_wdata = write_data;

  // read data select follows the bank of the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_bank_q1 <= 1'b0;
      refit_bank_q2 <= 6'd0;
      fill_bank_q1 <= 1'b0;
      fill_bank_q2 <= 1'b0;
    end else begin
      refit_bank_q1 <= refit_bank;
      refit_bank_q2 <= {6{refit_bank_q1}};
      fill_bank_q1 <= fill_bank;
      fill_bank_q2 <= fill_bank_q1;
    end
  end

  assign convert_rdata = fill_bank_q2 ? coef1_rdata : coef0_rdata;

  // six copies of the select, one for each run of about eleven bits, so no single flop drives all 64 read
  // multiplexers that feed the six trial lanes
  for (genvar i = 0; i < 64; i++) begin : g_bit
    assign refit_rdata[i] = refit_bank_q2[i * 6 / 64] ? coef1_rdata[i] : coef0_rdata[i];
  end

endmodule
