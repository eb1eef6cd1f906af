  // the crossing with its register reset driven as the output of a reset synchronizer
  logic cdc_reg_reset_n = 1;
  logic cdc_core_pin_n = 1;
  logic cdc_core_reset_n;
  logic cdc_req = 0;
  logic cdc_write = 0;
  logic [7:0] cdc_addr = '0;
  logic [31:0] cdc_wdata = '0;
  logic cdc_ack;
  logic [31:0] cdc_rdata;
  logic cdc_error;
  logic cdc_valid;
  logic cdc_access_write;
  logic [7:0] cdc_access_addr;
  logic [31:0] cdc_access_wdata;
  logic [31:0] cdc_access_rdata;

  qre_reset_sync u_cdc_core_reset (
    .clk       (core_clk),
    .rst_n_in  (cdc_core_pin_n),
    .test_mode (1'b0),
    .rst_n_out (cdc_core_reset_n)
  );

  qre_csr_cdc u_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (cdc_reg_reset_n),
    .csr_req      (cdc_req),
    .csr_write    (cdc_write),
    .csr_addr     (cdc_addr),
    .csr_wdata    (cdc_wdata),
    .csr_ack      (cdc_ack),
    .csr_rdata    (cdc_rdata),
    .csr_error    (cdc_error),
    .core_clk     (core_clk),
    .core_rst_n   (cdc_core_reset_n),
    .access_valid (cdc_valid),
    .access_write (cdc_access_write),
    .access_addr  (cdc_access_addr),
    .access_wdata (cdc_access_wdata),
    .access_rdata (cdc_access_rdata),
    .access_error (1'b0)
  );

  // register block behind the copy
  function automatic bit [31:0] cdc_read_value(bit [7:0] addr);
    return 32'h5a3c_c300 | 32'(addr);
  endfunction

  assign cdc_access_rdata = cdc_access_write ? 32'd0 : cdc_read_value(cdc_access_addr);

  // held error bit as a capture through a path 1 ns slower than the read data's would take it
  logic cdc_hold_error_late = 0;
  logic cdc_error_slow = 0;
  always @(u_cdc.hold_error) cdc_hold_error_late <= #1.0 u_cdc.hold_error;
  always @(posedge cdc_ack) cdc_error_slow = cdc_hold_error_late;

  // Every access that reaches the core side of u_cdc must have been requested and not yet
  // performed. The copy is judged only within its tests, which start by resetting it.
  bit cdc_open = 0;
  bit cdc_open_write = 0;
  bit [7:0] cdc_open_addr = '0;
  bit [31:0] cdc_open_wdata = '0;
  string cdc_where = "";

  always @(posedge core_clk) begin
    if (cdc_valid && cdc_where != "") begin
      if (!cdc_open)
        fail($sformatf("%s: the crossing performed a %s of %08h to %02h that no csr_req requested",
                       cdc_where, cdc_access_write ? "write" : "read", cdc_access_wdata, cdc_access_addr));
      else if (cdc_access_write != cdc_open_write || cdc_access_addr != cdc_open_addr
               || (cdc_open_write && cdc_access_wdata != cdc_open_wdata))
        fail($sformatf("%s: the crossing performed a %s of %08h to %02h for a request to %02h",
                       cdc_where, cdc_access_write ? "write" : "read", cdc_access_wdata, cdc_access_addr, cdc_open_addr));
      cdc_open = 0;
    end
  end

  realtime cdc_core_rise = 0;
  realtime cdc_reg_rise = 0;
  realtime cdc_ack_rise = 0;
  always @(posedge core_clk) cdc_core_rise = $realtime;
  always @(posedge reg_clk) cdc_reg_rise = $realtime;
  always @(posedge cdc_ack) cdc_ack_rise = $realtime;

  // time from t to the first edge strictly after it of a clock whose last rise was at last
  function automatic realtime cdc_to_next_edge(realtime t, realtime last, realtime period);
    realtime next = last + $ceil((t - last) / period) * period;
    if (next - t < 0.0005) next += period;
    return next - t;
  endfunction

  // both sides reset together, then released
  task automatic cdc_restart();
    cdc_req <= 0;
    cdc_reg_reset_n = 0;
    cdc_core_pin_n = 0;
    #(RESET_NS);
    cdc_core_pin_n = 1;
    repeat (2) @(posedge reg_clk);
    cdc_reg_reset_n <= 1;
    repeat (8) @(posedge reg_clk);
    cdc_open = 0;
  endtask

  // One access through u_cdc, raised at a reg_clk edge. It ends with csr_ack low and the request
  // fields left as they were.
  task automatic cdc_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output realtime capture);
    int n = 0;
    @(posedge reg_clk);
    cdc_req <= 1;
    cdc_write <= write;
    cdc_addr <= addr;
    cdc_wdata <= wdata;
    cdc_open = 1;
    cdc_open_write = write;
    cdc_open_addr = addr;
    cdc_open_wdata = wdata;
    do begin
      @(posedge reg_clk);
      n++;
    end while (!cdc_ack && n < 20);
    capture = cdc_ack_rise;
    rdata = cdc_rdata;
    err = cdc_error;
    if (!cdc_ack) fail($sformatf("%s: csr_ack of the crossing never rose", cdc_where));
    cdc_req <= 0;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
    end while (cdc_ack && n < 20);
  endtask

  // A register reset alone of the copy whose pin falls at fall, with the reset level reaching the
  // core side 300 ps after the register side. The copy's reset input follows the level as the core
  // side sees it, except for a few ps around a reg_clk edge that falls inside the 300 ps, where it
  // takes the register side's level. No core_clk edge falls inside those few ps.
  task automatic cdc_late_reset(realtime fall);
    realtime edge_time = fall + cdc_to_next_edge(fall, cdc_reg_rise, reg_period_ns);
    realtime follow = cdc_to_next_edge(edge_time, cdc_core_rise, period_ns);
    realtime margin = (follow < period_ns - follow ? follow : period_ns - follow) / 2.0;
    realtime core_fall = fall + 0.3;
    if (core_fall > edge_time - margin) begin
      #(edge_time - margin - $realtime);
      cdc_reg_reset_n = 0;
      if (core_fall > edge_time + margin) begin
        #(2.0 * margin);
        cdc_reg_reset_n = 1;
        #(core_fall - $realtime);
        cdc_reg_reset_n = 0;
      end
    end else begin
      #(core_fall - $realtime);
      cdc_reg_reset_n = 0;
    end

    #(fall + RESET_NS - $realtime);
    repeat (2) @(posedge reg_clk);
    #(0.3);
    cdc_reg_reset_n = 1;
  endtask

  // A completed write of 1 to CSR_ECC_INJECT, then a register reset alone whose fall lands 20 to
  // 5,000 ps before a reg_clk edge. The reg_clk edge is the one of the next few that a core_clk
  // edge follows most closely, the hardest case for the order of the reset level and the request
  // toggle. Then a register reset alone 50 to 250 ps before each of the reg_clk edges of a write
  // in progress.
  task automatic crossing_reset_after_write();
    bit [31:0] r;
    bit e;
    realtime capture;
    step("register reset alone after a completed write, its level 300 ps late at the core side");
    cdc_restart();
    for (int i = 1; i <= 250; i++) begin
      realtime lead = 0.02 * i;
      realtime edge_time;
      realtime follow;
      realtime best;
      cdc_where = $sformatf("register reset %0.0f ps before a reg_clk edge after a write", lead * 1000.0);
      cdc_access(1, CSR_ECC_INJECT, 32'h1, r, e, capture);
      if (e) fail($sformatf("%s: the write was refused", cdc_where));

      @(posedge reg_clk);
      best = period_ns;
      for (int k = 2; k <= 6; k++) begin
        realtime candidate = $realtime + k * reg_period_ns;
        follow = cdc_to_next_edge(candidate, cdc_core_rise, period_ns);
        if (follow >= 0.01 && follow <= period_ns - 0.01 && follow < best) begin
          best = follow;
          edge_time = candidate;
        end
      end
      cdc_late_reset(edge_time - lead);
      repeat (4) @(posedge reg_clk);
    end

    step("register reset alone in a write in progress, its level 300 ps late at the core side");
    for (int k = 1; k <= 8; k++) begin
      for (int i = 0; i < 3; i++) begin
        realtime lead = 0.05 + 0.1 * i;
        cdc_where = $sformatf("register reset %0.0f ps before reg_clk edge %0d of a write", lead * 1000.0, k);
        @(posedge reg_clk);
        cdc_req <= 1;
        cdc_write <= 1;
        cdc_addr <= CSR_ECC_INJECT;
        cdc_wdata <= 32'h1;
        cdc_open = 1;
        cdc_open_write = 1;
        cdc_open_addr = CSR_ECC_INJECT;
        cdc_open_wdata = 32'h1;
        cdc_late_reset($realtime + k * reg_period_ns - lead);
        cdc_req <= 0;
        repeat (4) @(posedge reg_clk);
      end
    end
    cdc_where = "";
  endtask

  // A read completes in the core, then a core reset alone falls 0.1 to 10 ns before the reg_clk
  // edge at which the register side captures the answer. The answer is checked as the crossing
  // gives it and as a capture would give it whose held error bit arrives 1 ns after the held read
  // data, within the bound of the crossing's paths.
  task automatic crossing_core_reset_at_capture();
    bit [31:0] r;
    bit e;
    realtime capture;
    int refused = 0;
    step("core reset alone before the capture of a read, the held error bit 1 ns late");
    cdc_restart();
    for (int i = 1; i <= 100; i++) begin
      realtime ahead = 0.1 * i;
      realtime served_time;
      realtime capture_time;
      realtime fall;
      bit [31:0] expected = cdc_read_value(8'(i));
      cdc_where = $sformatf("core reset %0.1f ns before the capture of a read", ahead);
      fork
        cdc_access(0, 8'(i), 32'h0, r, e, capture);
        begin
          // access_valid is sampled high one edge before the answer and two before served flips
          @(posedge core_clk iff cdc_valid);
          @(posedge core_clk);
          served_time = $realtime;
          capture_time = served_time + cdc_to_next_edge(served_time, cdc_reg_rise, reg_period_ns) + 2 * reg_period_ns;
          fall = capture_time - ahead;
          #(fall - $realtime);
          cdc_core_pin_n = 0;
        end
      join
      if (capture - capture_time > 0.0005 || capture_time - capture > 0.0005)
        fail($sformatf("%s: captured at %0.3f ns, expected %0.3f ns", cdc_where, capture, capture_time));
      if (e && r == 0) refused++;
      else if (e || r != expected)
        fail($sformatf("%s: answered error %0d data %08h, neither the result %08h nor a refusal", cdc_where, e, r, expected));
      if (!(cdc_error_slow == 0 && r == expected) && !(cdc_error_slow == 1 && r == 0))
        fail($sformatf("%s: with the error bit 1 ns late the answer is error %0d data %08h, neither the result %08h nor a refusal",
                       cdc_where, cdc_error_slow, r, expected));
      #(RESET_NS - ($realtime - fall));
      cdc_core_pin_n = 1;
      repeat (6) @(posedge reg_clk);
    end
    $display("core reset before the capture: %0d of 100 reads refused", refused);
    cdc_where = "";
  endtask
