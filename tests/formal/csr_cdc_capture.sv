module csr_cdc_capture (
  input logic        core_clk,
  input logic        reg_clk,
  input logic        core_rst_pin_n,
  input logic        reg_rst_pin_n,
  input logic        csr_req,
  input logic        csr_write,
  input logic [7:0]  csr_addr,
  input logic [31:0] csr_wdata,

  // register block inputs from the core
  input logic             command_refused,
  input logic [2:0]       state,
  input logic             init_busy,
  input logic [3:0]       walk_busy,
  input logic [3:0]       hold,
  input logic             staging_empty,
  input logic [8:0]       queue_occupancy,
  input logic [8:0]       queue_high_water,
  input logic [4:0]       fail_cause,
  input logic [3:0]       ecc_corrected,
  input logic [3:0]       ecc_fatal,
  input logic [3:0][7:0]  ecc_set,
  input logic [3:0][1:0]  ecc_way,
  input logic [3:0]       inject_taken
);

  logic core_rst_n;
  logic reg_rst_n;

  // resets as qre_top makes them, in functional mode
  qre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  qre_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  logic [1:0]       ack;
  logic [1:0][31:0] rdata;
  logic [1:0]       error;
  logic [1:0]       valid;
  logic [1:0]       write;
  logic [1:0][7:0]  addr;
  logic [1:0][31:0] wdata;
  logic [1:0][31:0] access_rdata;
  logic [1:0]       access_error;
  logic [1:0]       command_valid;
  logic [1:0][2:0]  command;
  logic [1:0][19:0] timeout;
  logic [1:0]       ecc_fatal_any;
  logic [1:0][3:0]  inject_arm;
  logic [1:0][5:0]  inject_bit0;
  logic [1:0][5:0]  inject_bit1;
  logic [1:0]       inject_double;

  qre_csr_cdc u_original (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (ack[0]),
    .csr_rdata    (rdata[0]),
    .csr_error    (error[0]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .access_valid (valid[0]),
    .access_write (write[0]),
    .access_addr  (addr[0]),
    .access_wdata (wdata[0]),
    .access_rdata (access_rdata[0]),
    .access_error (access_error[0])
  );

  qre_csr_cdc_mutant u_mutant (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (ack[1]),
    .csr_rdata    (rdata[1]),
    .csr_error    (error[1]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .access_valid (valid[1]),
    .access_write (write[1]),
    .access_addr  (addr[1]),
    .access_wdata (wdata[1]),
    .access_rdata (access_rdata[1]),
    .access_error (access_error[1])
  );

  // the register block behind each copy
  for (genvar copy = 0; copy < 2; copy++) begin : g_csr
    qre_csr u_csr (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .access_valid     (valid[copy]),
      .access_write     (write[copy]),
      .access_addr      (addr[copy]),
      .access_wdata     (wdata[copy]),
      .access_rdata     (access_rdata[copy]),
      .access_error     (access_error[copy]),
      .command_valid    (command_valid[copy]),
      .command          (command[copy]),
      .command_refused  (command_refused),
      .timeout          (timeout[copy]),
      .state            (state),
      .init_busy        (init_busy),
      .walk_busy        (walk_busy),
      .hold             (hold),
      .staging_empty    (staging_empty),
      .queue_occupancy  (queue_occupancy),
      .queue_high_water (queue_high_water),
      .fail_cause       (fail_cause),
      .ecc_corrected    (ecc_corrected),
      .ecc_fatal        (ecc_fatal),
      .ecc_set          (ecc_set),
      .ecc_way          (ecc_way),
      .inject_taken     (inject_taken),
      .ecc_fatal_any    (ecc_fatal_any[copy]),
      .inject_arm       (inject_arm[copy]),
      .inject_bit0      (inject_bit0[copy]),
      .inject_bit1      (inject_bit1[copy]),
      .inject_double    (inject_double[copy])
    );
  end

  // reg_clk at 200 MHz and core_clk at 850 MHz leave at least four core_clk edges between two
  // reg_clk edges, whatever their phase
  logic       core_last;
  logic       reg_last;
  logic [2:0] core_edges;
  logic       core_rise;
  logic       reg_rise;

  assign core_rise = core_clk & ~core_last;
  assign reg_rise = reg_clk & ~reg_last;

  initial begin
    core_last = 1'b0;
    reg_last = 1'b0;
    core_edges = 3'd0;
  end

  always @($global_clock) begin
    core_last <= core_clk;
    reg_last <= reg_clk;
    if (reg_rise) begin
      core_edges <= core_rise ? 3'd1 : 3'd0;
    end else if (core_rise && core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
    if (reg_rise) assume (core_edges >= 3'd4 || (core_edges == 3'd3 && core_rise));
  end

  // the register port's inputs change only with reg_clk edges
  always @($global_clock) begin
    if (!reg_rise) begin
      assume ($stable(csr_req));
      assume ($stable(csr_write));
      assume ($stable(csr_addr));
      assume ($stable(csr_wdata));
    end
  end

  always @* begin
    assert (ack[0] == ack[1]);
    assert (rdata[0] == rdata[1]);
    assert (error[0] == error[1]);
    assert (valid[0] == valid[1]);
    assert (command_valid[0] == command_valid[1]);
    if (command_valid[0]) assert (command[0] == command[1]);
    assert (timeout[0] == timeout[1]);
    assert (ecc_fatal_any[0] == ecc_fatal_any[1]);
    assert (inject_arm[0] == inject_arm[1]);
    assert (inject_bit0[0] == inject_bit0[1]);
    assert (inject_bit1[0] == inject_bit1[1]);
    assert (inject_double[0] == inject_double[1]);
  end

endmodule
