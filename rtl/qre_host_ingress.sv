module qre_host_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         port_enable,

  // west port
  input  logic         host_h2d_req_valid,
  output logic         host_h2d_req_ready,
  input  logic [95:0]  host_h2d_req_hdr,
  input  logic         host_h2d_data_valid,
  output logic         host_h2d_data_ready,
  input  logic [11:0]  host_h2d_data_tag,
  input  logic         host_h2d_data_beat,
  input  logic         host_h2d_data_poison,
  input  logic [255:0] host_h2d_data_payload,

  // to steering
  output logic         req_valid,
  input  logic         req_ready,
  output logic [95:0]  req_hdr,

  // to the egress data path
  output logic         data_valid,
  input  logic         data_ready,
  output logic [269:0] data_word
);

  // request port register
  qre_skid #(
    .WIDTH (96),
    .GATED (1'b1)
  ) u_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (1'b0),
    .in_allow  (port_enable),
    .in_valid  (host_h2d_req_valid),
    .in_ready  (host_h2d_req_ready),
    .in_data   (host_h2d_req_hdr),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (req_hdr)
  );

  // data port register, {tag, beat, poison, payload}
  qre_skid #(
    .WIDTH (270),
    .GATED (1'b1)
  ) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (1'b0),
    .in_allow  (port_enable),
    .in_valid  (host_h2d_data_valid),
    .in_ready  (host_h2d_data_ready),
    .in_data   ({host_h2d_data_tag, host_h2d_data_beat, host_h2d_data_poison, host_h2d_data_payload}),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .out_data  (data_word)
  );

endmodule
