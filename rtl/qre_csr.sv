module qre_csr
  import qre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // one access a time from the crossing
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      access_rdata,
  output logic             access_error,

  // containment
  output logic             command_valid,
  output logic [2:0]       command,
  input  logic             command_refused,
  output logic [19:0]      timeout,
  input  logic [2:0]       state,
  input  logic             init_busy,
  input  logic [3:0]       walk_busy,
  input  logic [3:0]       hold,
  input  logic             staging_empty,
  input  logic [8:0]       queue_occupancy,
  input  logic [8:0]       queue_high_water,
  input  logic [4:0]       fail_cause,

  // filter error reports and injection
  input  logic [3:0]       ecc_corrected,
  input  logic [3:0]       ecc_fatal,
  input  logic [3:0][7:0]  ecc_set,
  input  logic [3:0][1:0]  ecc_way,
  input  logic [3:0]       inject_taken,
  output logic             ecc_fatal_any,
  output logic [3:0]       inject_arm,
  output logic [5:0]       inject_bit0,
  output logic [5:0]       inject_bit1,
  output logic             inject_double
);

  logic             write_timeout;
  logic             write_inject;
  logic             read_only;
  logic             known;

  logic [3:0]       corrected_seen;
  logic [3:0]       fatal_seen;
  logic [3:0][7:0]  set_seen;
  logic [3:0][1:0]  way_seen;
  logic [3:0]       taken_seen;

  logic             arm;
  logic [1:0]       inject_slice;
  logic             log_valid;
  logic [1:0]       log_slice;
  logic [1:0]       log_way;
  logic [7:0]       log_set;
  logic [15:0]      corrected_count;
  logic [2:0]       corrected_now;
  logic [16:0]      corrected_sum;
  logic             first_found;
  logic [1:0]       first_slice;

  // decode
  assign command_valid = access_valid & access_write & (access_addr == CSR_COMMAND);
  assign command = access_wdata[2:0];
  assign write_timeout = access_valid & access_write & (access_addr == CSR_TIMEOUT);
  assign write_inject = access_valid & access_write & (access_addr == CSR_ECC_INJECT);

  always_comb begin
    known = 1'b1;
    read_only = 1'b1;
    access_rdata = 32'd0;
    case (access_addr)
      CSR_ID: access_rdata = QRE_ID;
      CSR_STATE: access_rdata = {7'd0, queue_occupancy, 3'd0, staging_empty, hold, walk_busy, init_busy, state};
      CSR_COMMAND: read_only = 1'b0;
      CSR_TIMEOUT: begin
        read_only = 1'b0;
        access_rdata = {12'd0, timeout};
      end
      CSR_FAIL_CAUSE: access_rdata = {27'd0, fail_cause};
      CSR_ECC_INJECT: begin
        read_only = 1'b0;
        access_rdata = {16'd0, inject_double, inject_bit1, inject_bit0, inject_slice, arm};
      end
      CSR_ECC_LOG: access_rdata = {19'd0, log_set, log_way, log_slice, log_valid};
      CSR_ECC_COUNT: access_rdata = {16'd0, corrected_count};
      CSR_QUEUE: access_rdata = {7'd0, queue_high_water, 7'd0, queue_occupancy};
      default: known = 1'b0;
    endcase
    if (~known | access_write) begin
      access_rdata = 32'd0;
    end
  end

  assign access_error = ~known | (access_write & read_only) | (command_valid & command_refused);

  // registered slice reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= 4'd0;
      fatal_seen <= 4'd0;
      taken_seen <= 4'd0;
    end else begin
      corrected_seen <= ecc_corrected;
      fatal_seen <= ecc_fatal;
      taken_seen <= inject_taken;
    end
  end

  always_ff @(posedge clk) begin
    set_seen <= ecc_set;
    way_seen <= ecc_way;
  end

  assign ecc_fatal_any = |fatal_seen;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 20'd4096;
      arm <= 1'b0;
      inject_slice <= 2'd0;
      inject_bit0 <= 6'd0;
      inject_bit1 <= 6'd0;
      inject_double <= 1'b0;
    end else begin
      if (write_timeout) begin
        timeout <= access_wdata[19:0];
      end
      if (write_inject) begin
        arm <= access_wdata[0];
        inject_slice <= access_wdata[2:1];
        inject_bit0 <= access_wdata[8:3];
        inject_bit1 <= access_wdata[14:9];
        inject_double <= access_wdata[15];
      end else if (taken_seen[inject_slice]) begin
        arm <= 1'b0;
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_arm
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inject_arm[slice] <= 1'b0;
      end else begin
        inject_arm[slice] <= arm & (inject_slice == 2'(slice)) & ~taken_seen[slice];
      end
    end
  end

  // first uncorrectable error
  always_comb begin
    first_found = 1'b0;
    first_slice = 2'd0;
    for (int slice = 3; slice >= 0; slice--) begin
      if (fatal_seen[slice]) begin
        first_found = 1'b1;
        first_slice = 2'(slice);
      end
    end
  end

  // corrected errors, saturating
  assign corrected_now = 3'(corrected_seen[0]) + 3'(corrected_seen[1]) + 3'(corrected_seen[2]) + 3'(corrected_seen[3]);
  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_slice <= 2'd0;
      log_way <= 2'd0;
      log_set <= 8'd0;
      corrected_count <= 16'd0;
    end else begin
      if (first_found & ~log_valid) begin
        log_valid <= 1'b1;
        log_slice <= first_slice;
        log_way <= way_seen[first_slice];
        log_set <= set_seen[first_slice];
      end
      corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
    end
  end

endmodule
