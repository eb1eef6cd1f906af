module qre_egress
  import qre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             block,

  // requests from the slices
  input  logic [3:0]       dreq_valid,
  output logic [3:0]       dreq_ready,
  input  logic [3:0][95:0] dreq_hdr,

  // grant data from the west port register
  input  logic             data_valid,
  output logic             data_ready,
  input  logic [269:0]     data_word,

  // east port
  output logic             dev_h2d_req_valid,
  input  logic             dev_h2d_req_ready,
  output logic [95:0]      dev_h2d_req_hdr,
  output logic             dev_h2d_data_valid,
  input  logic             dev_h2d_data_ready,
  output logic [11:0]      dev_h2d_data_tag,
  output logic             dev_h2d_data_beat,
  output logic             dev_h2d_data_poison,
  output logic [255:0]     dev_h2d_data_payload,

  // snoops and recalls as they are taken at the port, for the completion timer
  output logic             sent,
  output logic [10:0]      sent_tag
);

  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0][95:0] lane_hdr;
  logic             grant_valid;
  logic [1:0]       grant_index;
  logic             port_ready;
  logic             take;
  logic [95:0]      sel_hdr;
  logic             snoop;
  logic [95:0]      out_hdr;

  // merge registers, one per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    qre_skid #(
      .WIDTH (96),
      .GATED (1'b1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .flush     (block),
      .in_allow  (1'b1),
      .in_valid  (dreq_valid[slice]),
      .in_ready  (dreq_ready[slice]),
      .in_data   (dreq_hdr[slice]),
      .out_valid (lane_valid[slice]),
      .out_ready (lane_ready[slice]),
      .out_data  (lane_hdr[slice])
    );

    assign lane_ready[slice] = take & (grant_index == 2'(slice));
  end

  qre_rr_arb #(
    .N       (4),
    .INDEX_W (2)
  ) u_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_valid),
    .advance     (take),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign take = grant_valid & port_ready;
  assign sel_hdr = lane_hdr[grant_index];

  // slice number into line bits [1:0], and into tag bits [10:9] of snoops and recalls
  assign snoop = (sel_hdr[3:0] == OP_SNP_INV) | (sel_hdr[3:0] == OP_SNP_DATA) | (sel_hdr[3:0] == OP_SNP_CUR);

  always_comb begin
    out_hdr = sel_hdr;
    out_hdr[LINE_LSB+1:LINE_LSB] = grant_index;
    if (snoop) begin
      out_hdr[HTAG_LSB+10:HTAG_LSB+9] = grant_index;
    end
  end

  // east port registers; everything inside is dropped while the device is cut off
  qre_stage #(
    .WIDTH (96),
    .GATED (1'b1)
  ) u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (block),
    .in_valid  (take),
    .in_ready  (port_ready),
    .in_data   (out_hdr),
    .out_valid (dev_h2d_req_valid),
    .out_ready (dev_h2d_req_ready),
    .out_data  (dev_h2d_req_hdr)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= dev_h2d_req_valid & dev_h2d_req_ready
            & ((dev_h2d_req_hdr[3:0] == OP_SNP_INV) | (dev_h2d_req_hdr[3:0] == OP_SNP_DATA) | (dev_h2d_req_hdr[3:0] == OP_SNP_CUR));
    end
  end

  always_ff @(posedge clk) begin
    sent_tag <= dev_h2d_req_hdr[14:4];
  end

  qre_stage #(
    .WIDTH (270),
    .GATED (1'b1)
  ) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (block),
    .in_valid  (data_valid),
    .in_ready  (data_ready),
    .in_data   (data_word),
    .out_valid (dev_h2d_data_valid),
    .out_ready (dev_h2d_data_ready),
    .out_data  ({dev_h2d_data_tag, dev_h2d_data_beat, dev_h2d_data_poison, dev_h2d_data_payload})
  );

endmodule
