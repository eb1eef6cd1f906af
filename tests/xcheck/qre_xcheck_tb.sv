`timescale 1ns/1ps

module qre_xcheck_tb;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  logic csr_req = 0;
  logic csr_write = 0;
  logic [7:0] csr_addr = 0;
  logic [31:0] csr_wdata = 0;

  wire host_h2d_req_ready;
  wire host_d2h_rsp_valid;
  wire [63:0] host_d2h_rsp_hdr;
  wire host_h2d_data_ready;
  wire host_d2h_data_valid;
  wire [11:0] host_d2h_data_tag;
  wire host_d2h_data_beat;
  wire host_d2h_data_poison;
  wire [255:0] host_d2h_data_payload;
  wire dev_h2d_req_valid;
  wire [95:0] dev_h2d_req_hdr;
  wire dev_d2h_rsp_ready;
  wire dev_h2d_data_valid;
  wire [11:0] dev_h2d_data_tag;
  wire dev_h2d_data_beat;
  wire dev_h2d_data_poison;
  wire [255:0] dev_h2d_data_payload;
  wire dev_d2h_data_ready;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_error;
  wire [8:0] scan_out;

  always #0.588 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  qre_top dut (
    .host_h2d_req_valid(1'b0),
    .host_h2d_req_ready(host_h2d_req_ready),
    .host_h2d_req_hdr(96'd0),
    .host_d2h_rsp_valid(host_d2h_rsp_valid),
    .host_d2h_rsp_ready(1'b1),
    .host_d2h_rsp_hdr(host_d2h_rsp_hdr),
    .host_h2d_data_valid(1'b0),
    .host_h2d_data_ready(host_h2d_data_ready),
    .host_h2d_data_tag(12'd0),
    .host_h2d_data_beat(1'b0),
    .host_h2d_data_poison(1'b0),
    .host_h2d_data_payload(256'd0),
    .host_d2h_data_valid(host_d2h_data_valid),
    .host_d2h_data_ready(1'b1),
    .host_d2h_data_tag(host_d2h_data_tag),
    .host_d2h_data_beat(host_d2h_data_beat),
    .host_d2h_data_poison(host_d2h_data_poison),
    .host_d2h_data_payload(host_d2h_data_payload),
    .dev_h2d_req_valid(dev_h2d_req_valid),
    .dev_h2d_req_ready(1'b1),
    .dev_h2d_req_hdr(dev_h2d_req_hdr),
    .dev_d2h_rsp_valid(1'b0),
    .dev_d2h_rsp_ready(dev_d2h_rsp_ready),
    .dev_d2h_rsp_hdr(64'd0),
    .dev_h2d_data_valid(dev_h2d_data_valid),
    .dev_h2d_data_ready(1'b1),
    .dev_h2d_data_tag(dev_h2d_data_tag),
    .dev_h2d_data_beat(dev_h2d_data_beat),
    .dev_h2d_data_poison(dev_h2d_data_poison),
    .dev_h2d_data_payload(dev_h2d_data_payload),
    .dev_d2h_data_valid(1'b0),
    .dev_d2h_data_ready(dev_d2h_data_ready),
    .dev_d2h_data_tag(12'd0),
    .dev_d2h_data_beat(1'b0),
    .dev_d2h_data_poison(1'b0),
    .dev_d2h_data_payload(256'd0),
    .dev_fatal(1'b0),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n)
  );

  // every control output, one bit each
  // beat, poison and payload travel with valid and may be unknown while it is low
  wire [9:0] control = {
    host_h2d_req_ready, host_d2h_rsp_valid, host_h2d_data_ready, host_d2h_data_valid,
    dev_h2d_req_valid, dev_d2h_rsp_ready, dev_h2d_data_valid, dev_d2h_data_ready,
    csr_ack, csr_error};

  integer errors = 0;
  integer cycle = 0;
  logic checking = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking && ((^control) === 1'bx || (^scan_out) === 1'bx)) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("XCHECK unknown control output at cycle %0d: %b scan_out %b", cycle, control, scan_out);
    end
  end

  initial begin
    // resets held for their minimum length, 100 ns
    #100;
    core_rst_n = 1;
    reg_rst_n = 1;

    // judged from the first edge after reset ends
    @(posedge core_clk);
    checking = 1;
    repeat (400) @(posedge core_clk);

    // one register read once the filter is cleared
    @(posedge reg_clk);
    csr_addr = 8'h00;
    csr_req = 1;
    repeat (20) @(posedge reg_clk);
    csr_req = 0;
    repeat (20) @(posedge reg_clk);

    if (csr_rdata !== 32'h5152_4501 && errors == 0) begin
      $display("XCHECK register read gave %h", csr_rdata);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end
endmodule
