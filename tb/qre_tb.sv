module qre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qre_pkg::*;
  import qre_device_pkg::*;
  import qre_ref_model_pkg::*;

  // dev_h2d is silent from this many edges after dev_fatal is first sampled high
  localparam int FATAL_EDGES = 2;
  localparam int RESET_NS = 100;

  // clocks
  real period_ns = 1.176;
  real reg_period_ns = 5.0;
  logic core_clk = 0;
  logic reg_clk = 0;
  // both resets start released and fall at 0.1 ns, so that the asynchronous
  // assertion in each reset synchronizer sees an edge from a random start
  logic core_rst_n = 1;
  logic reg_rst_n = 1;

  // host edge
  logic host_h2d_req_valid = 0;
  logic host_h2d_req_ready;
  logic [95:0] host_h2d_req_hdr = '0;
  logic host_d2h_rsp_valid;
  logic host_d2h_rsp_ready = 0;
  logic [63:0] host_d2h_rsp_hdr;
  logic host_h2d_data_valid = 0;
  logic host_h2d_data_ready;
  logic [11:0] host_h2d_data_tag = '0;
  logic host_h2d_data_beat = 0;
  logic host_h2d_data_poison = 0;
  logic [255:0] host_h2d_data_payload = '0;
  logic host_d2h_data_valid;
  logic host_d2h_data_ready = 0;
  logic [11:0] host_d2h_data_tag;
  logic host_d2h_data_beat;
  logic host_d2h_data_poison;
  logic [255:0] host_d2h_data_payload;

  // device edge
  logic dev_h2d_req_valid;
  logic dev_h2d_req_ready = 0;
  logic [95:0] dev_h2d_req_hdr;
  logic dev_d2h_rsp_valid = 0;
  logic dev_d2h_rsp_ready;
  logic [63:0] dev_d2h_rsp_hdr = '0;
  logic dev_h2d_data_valid;
  logic dev_h2d_data_ready = 0;
  logic [11:0] dev_h2d_data_tag;
  logic dev_h2d_data_beat;
  logic dev_h2d_data_poison;
  logic [255:0] dev_h2d_data_payload;
  logic dev_d2h_data_valid = 0;
  logic dev_d2h_data_ready;
  logic [11:0] dev_d2h_data_tag = '0;
  logic dev_d2h_data_beat = 0;
  logic dev_d2h_data_poison = 0;
  logic [255:0] dev_d2h_data_payload = '0;
  logic dev_fatal = 0;

  // register port
  logic csr_req = 0;
  logic csr_write = 0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_error;

  // scan, held off
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  qre_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .host_h2d_req_valid(host_h2d_req_valid),
    .host_h2d_req_ready(host_h2d_req_ready),
    .host_h2d_req_hdr(host_h2d_req_hdr),
    .host_d2h_rsp_valid(host_d2h_rsp_valid),
    .host_d2h_rsp_ready(host_d2h_rsp_ready),
    .host_d2h_rsp_hdr(host_d2h_rsp_hdr),
    .host_h2d_data_valid(host_h2d_data_valid),
    .host_h2d_data_ready(host_h2d_data_ready),
    .host_h2d_data_tag(host_h2d_data_tag),
    .host_h2d_data_beat(host_h2d_data_beat),
    .host_h2d_data_poison(host_h2d_data_poison),
    .host_h2d_data_payload(host_h2d_data_payload),
    .host_d2h_data_valid(host_d2h_data_valid),
    .host_d2h_data_ready(host_d2h_data_ready),
    .host_d2h_data_tag(host_d2h_data_tag),
    .host_d2h_data_beat(host_d2h_data_beat),
    .host_d2h_data_poison(host_d2h_data_poison),
    .host_d2h_data_payload(host_d2h_data_payload),
    .dev_h2d_req_valid(dev_h2d_req_valid),
    .dev_h2d_req_ready(dev_h2d_req_ready),
    .dev_h2d_req_hdr(dev_h2d_req_hdr),
    .dev_d2h_rsp_valid(dev_d2h_rsp_valid),
    .dev_d2h_rsp_ready(dev_d2h_rsp_ready),
    .dev_d2h_rsp_hdr(dev_d2h_rsp_hdr),
    .dev_h2d_data_valid(dev_h2d_data_valid),
    .dev_h2d_data_ready(dev_h2d_data_ready),
    .dev_h2d_data_tag(dev_h2d_data_tag),
    .dev_h2d_data_beat(dev_h2d_data_beat),
    .dev_h2d_data_poison(dev_h2d_data_poison),
    .dev_h2d_data_payload(dev_h2d_data_payload),
    .dev_d2h_data_valid(dev_d2h_data_valid),
    .dev_d2h_data_ready(dev_d2h_data_ready),
    .dev_d2h_data_tag(dev_d2h_data_tag),
    .dev_d2h_data_beat(dev_d2h_data_beat),
    .dev_d2h_data_poison(dev_d2h_data_poison),
    .dev_d2h_data_payload(dev_d2h_data_payload),
    .dev_fatal(dev_fatal),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  longint max_cycles = 60000;
  longint cycle = 0;
  int errors = 0;

  qre_device_cache dev = new();
  qre_ref_model model = new(dev);

  function automatic void step(string name);
    $display("%0d: %s", cycle, name);
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
  end

  always #(period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #(1.7);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // traffic knobs, per mille
  int host_gap = 0;
  int host_every = 1;
  int host_rsp_stall = 0;
  int host_data_stall = 0;
  int host_wdata_gap = 0;
  int host_wdata_delay = 2;
  int host_poison_rate = 20;
  int dev_req_stall = 0;
  int dev_wdata_stall = 0;
  int dev_rsp_gap = 0;
  int dev_data_gap = 0;
  bit dev_link_up = 1;
  bit core_in_reset = 1;
  longint core_release_cycle = 0;
  longint fatal_edge = -1;

  // switches for directed tests
  bit rsp_block = 0;
  bit hdata_block = 0;
  bit host_block = 0;
  bit dreq_block = 0;
  bit drsp_block = 0;
  bit ddata_block = 0;
  int dev_rsp_count = 0;
  longint last_dev_rsp_cycle = 0;
  longint core_reset_edge = 0;
  int age_limit = 20000;
  real last_ack_time = 0;

  // host request queue, tagged at the head
  typedef struct {
    bit [3:0] opcode;
    line_t line;
    int id;
    bit [95:0] hdr;
  } host_item_t;

  host_item_t host_q[$];
  bit [11:0] next_tag = 0;
  int host_accepted = 0;
  longint last_accept_cycle = 0;

  typedef struct {
    int id;
    bit [11:0] tag;
    bit beat;
    bit poison;
    bit [255:0] payload;
    longint due;
  } host_beat_t;

  host_beat_t host_wdata_q[$];

  function automatic bit alloc_tag(output bit [11:0] tag);
    for (int i = 0; i < 4096; i++) begin
      next_tag = next_tag + 1;
      if (!model.tag_busy(next_tag)) begin
        tag = next_tag;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void send(bit [3:0] opcode, line_t line);
    host_item_t h;
    h.opcode = opcode;
    h.line = line;
    h.id = 0;
    h.hdr = '0;
    host_q.push_back(h);
  endfunction

  function automatic line_t make_line(int slice, int set, longint tag);
    line_t l;
    l[1:0] = 2'(slice);
    l[9:2] = 8'(set);
    l[45:10] = 36'(tag);
    return l;
  endfunction

  function automatic bit [255:0] host_payload(int id, int beat);
    bit [255:0] d;
    for (int i = 0; i < 8; i++) d[i*32 +: 32] = 32'(id) * 32'h2545_f491 + 32'(i * 2 + beat) * 32'h0001_0193 + 32'h5a5a_0000;
    return d;
  endfunction

  function automatic bit chance(int per_mille);
    return per_mille > 0 && $urandom_range(999) < per_mille;
  endfunction

  // output channel rule
  logic prev_rsp_valid = 0;
  logic prev_rsp_taken = 0;
  logic [63:0] prev_rsp_hdr;
  logic prev_hdata_valid = 0;
  logic prev_hdata_taken = 0;
  logic [269:0] prev_hdata;
  logic prev_dreq_valid = 0;
  logic prev_dreq_taken = 0;
  logic [95:0] prev_dreq_hdr;
  logic prev_ddata_valid = 0;
  logic prev_ddata_taken = 0;
  logic [269:0] prev_ddata;

  function automatic void check_hold(string name, logic prev_valid, logic prev_taken, logic [269:0] prev_payload,
                                     logic valid, logic [269:0] payload, bit may_drop);
    if (prev_valid && !prev_taken) begin
      if (!valid && !may_drop) fail($sformatf("%s valid dropped before its transfer", name));
      if (valid && payload != prev_payload) fail($sformatf("%s payload changed before its transfer", name));
    end
  endfunction

  // host, device and scoreboard
  always @(posedge core_clk) begin
    bit [269:0] hdata_now;
    bit [269:0] ddata_now;
    bit failing;
    cycle <= cycle + 1;
    model.cycle = cycle;
    failing = model.states[CS_FAILED] || (fatal_edge >= 0);

    hdata_now = {host_d2h_data_tag, host_d2h_data_beat, host_d2h_data_poison, host_d2h_data_payload};
    ddata_now = {dev_h2d_data_tag, dev_h2d_data_beat, dev_h2d_data_poison, dev_h2d_data_payload};

    // port outputs in core reset
    if (!core_rst_n && core_in_reset && cycle > core_reset_edge + 4) begin
      if (host_h2d_req_ready || host_h2d_data_ready || dev_d2h_rsp_ready || dev_d2h_data_ready)
        fail("a ready output is high while core_rst_n is asserted");
      if (host_d2h_rsp_valid || host_d2h_data_valid || dev_h2d_req_valid || dev_h2d_data_valid)
        fail("a valid output is high while core_rst_n is asserted");
    end
    if (core_rst_n && core_in_reset) begin
      if (host_h2d_req_ready || host_h2d_data_ready || dev_d2h_rsp_ready || dev_d2h_data_ready) begin
        if (cycle - core_release_cycle < 256) fail($sformatf("a port is ready %0d cycles after core reset, before the invalidation of 256 sets can be done", cycle - core_release_cycle));
        core_in_reset <= 0;
      end else if (cycle - core_release_cycle > 300) begin
        fail("no port ready 300 cycles after the core reset release");
        core_in_reset <= 0;
      end
    end

    if (core_rst_n && !core_in_reset) begin
      check_hold("host_d2h_rsp", prev_rsp_valid, prev_rsp_taken, 270'(prev_rsp_hdr), host_d2h_rsp_valid, 270'(host_d2h_rsp_hdr), 0);
      check_hold("host_d2h_data", prev_hdata_valid, prev_hdata_taken, prev_hdata, host_d2h_data_valid, hdata_now, 0);
      check_hold("dev_h2d_req", prev_dreq_valid, prev_dreq_taken, 270'(prev_dreq_hdr), dev_h2d_req_valid, 270'(dev_h2d_req_hdr), failing);
      check_hold("dev_h2d_data", prev_ddata_valid, prev_ddata_taken, prev_ddata, dev_h2d_data_valid, ddata_now, failing);
    end
    prev_rsp_valid <= host_d2h_rsp_valid;
    prev_rsp_taken <= host_d2h_rsp_valid && host_d2h_rsp_ready;
    prev_rsp_hdr <= host_d2h_rsp_hdr;
    prev_hdata_valid <= host_d2h_data_valid;
    prev_hdata_taken <= host_d2h_data_valid && host_d2h_data_ready;
    prev_hdata <= hdata_now;
    prev_dreq_valid <= dev_h2d_req_valid;
    prev_dreq_taken <= dev_h2d_req_valid && dev_h2d_req_ready;
    prev_dreq_hdr <= dev_h2d_req_hdr;
    prev_ddata_valid <= dev_h2d_data_valid;
    prev_ddata_taken <= dev_h2d_data_valid && dev_h2d_data_ready;
    prev_ddata <= ddata_now;

    if (fatal_edge >= 0 && cycle >= fatal_edge + FATAL_EDGES) model.quiet = 1;

    if (trace) begin
      if (host_h2d_req_valid && host_h2d_req_ready) $display("%0d host req  %024h", cycle, host_h2d_req_hdr);
      if (host_d2h_rsp_valid && host_d2h_rsp_ready) $display("%0d host rsp  %016h", cycle, host_d2h_rsp_hdr);
      if (host_h2d_data_valid && host_h2d_data_ready) $display("%0d host wdat tag %03h beat %0d", cycle, host_h2d_data_tag, host_h2d_data_beat);
      if (host_d2h_data_valid && host_d2h_data_ready) $display("%0d host rdat tag %03h beat %0d", cycle, host_d2h_data_tag, host_d2h_data_beat);
      if (dev_h2d_req_valid && dev_h2d_req_ready) $display("%0d dev  req  %024h", cycle, dev_h2d_req_hdr);
      if (dev_d2h_rsp_valid && dev_d2h_rsp_ready) $display("%0d dev  rsp  %016h", cycle, dev_d2h_rsp_hdr);
      if (dev_h2d_data_valid && dev_h2d_data_ready) $display("%0d dev  wdat tag %03h beat %0d", cycle, dev_h2d_data_tag, dev_h2d_data_beat);
      if (dev_d2h_data_valid && dev_d2h_data_ready) $display("%0d dev  rdat tag %03h beat %0d", cycle, dev_d2h_data_tag, dev_d2h_data_beat);
    end

    // nothing counts as a transfer while core_rst_n is asserted, because the logic behind the port is in reset.
    // engine to host
    if (host_d2h_rsp_valid && host_d2h_rsp_ready && core_rst_n) begin
      bit [11:0] tag;
      int id;
      tag = host_d2h_rsp_hdr[15:4];
      id = 0;
      if (model.tag_owner.exists(tag)) id = model.tag_owner[tag];
      model.host_message(host_d2h_rsp_hdr);
      if (host_d2h_rsp_hdr[3:0] == OP_HRSP_PULL && id != 0) begin
        host_beat_t b;
        b.id = id;
        b.tag = tag;
        b.due = cycle + $urandom_range(host_wdata_delay);
        b.beat = 0;
        b.poison = chance(host_poison_rate);
        b.payload = host_payload(id, 0);
        host_wdata_q.push_back(b);
        b.beat = 1;
        b.poison = chance(host_poison_rate);
        b.payload = host_payload(id, 1);
        host_wdata_q.push_back(b);
        model.grant_data_sent(id, host_payload(id, 0), host_payload(id, 1), host_wdata_q[$-1].poison, host_wdata_q[$].poison);
      end
    end
    if (host_d2h_data_valid && host_d2h_data_ready && core_rst_n)
      model.host_data(host_d2h_data_tag, host_d2h_data_beat, host_d2h_data_poison, host_d2h_data_payload);
    host_d2h_rsp_ready <= core_rst_n && !chance(host_rsp_stall) && !rsp_block;
    host_d2h_data_ready <= core_rst_n && !chance(host_data_stall) && !hdata_block;

    // host requests
    if (host_h2d_req_valid && host_h2d_req_ready && core_rst_n) begin
      model.request_accepted(host_h2d_req_hdr);
      void'(host_q.pop_front());
      host_accepted++;
      last_accept_cycle = cycle;
    end
    host_h2d_req_valid <= 0;
    if (host_q.size() > 0 && !chance(host_gap) && (cycle % host_every) == 0 && !host_block) begin
      if (host_q[0].id == 0) begin
        bit [11:0] tag;
        if (alloc_tag(tag)) begin
          bit [95:0] hdr;
          host_q[0].id = model.new_request(host_q[0].opcode, host_q[0].line, tag, hdr);
          host_q[0].hdr = hdr;
        end
      end
      if (host_q[0].id != 0) begin
        host_h2d_req_valid <= 1;
        host_h2d_req_hdr <= host_q[0].hdr;
      end
    end

    // grant data from the host
    if (host_h2d_data_valid && host_h2d_data_ready && core_rst_n) begin
      void'(host_wdata_q.pop_front());
    end
    host_h2d_data_valid <= 0;
    if (host_wdata_q.size() > 0 && host_wdata_q[0].due <= cycle && !chance(host_wdata_gap)) begin
      host_h2d_data_valid <= 1;
      host_h2d_data_tag <= host_wdata_q[0].tag;
      host_h2d_data_beat <= host_wdata_q[0].beat;
      host_h2d_data_poison <= host_wdata_q[0].poison;
      host_h2d_data_payload <= host_wdata_q[0].payload;
    end

    // device inputs
    if (dev_h2d_req_valid && dev_h2d_req_ready && core_rst_n) begin
      model.device_request(dev_h2d_req_hdr);
      if (dev_link_up) dev.take_request(dev_h2d_req_hdr, cycle);
    end
    if (dev_h2d_data_valid && dev_h2d_data_ready && core_rst_n) begin
      int id;
      id = 0;
      if (model.tag_owner.exists(dev_h2d_data_tag)) id = model.tag_owner[dev_h2d_data_tag];
      model.device_data(dev_h2d_data_tag, dev_h2d_data_beat, dev_h2d_data_poison, dev_h2d_data_payload, id);
      if (dev_h2d_data_beat && id != 0) model.release_tag(id);
      if (dev_link_up) dev.take_data(dev_h2d_data_tag, dev_h2d_data_beat, dev_h2d_data_poison, dev_h2d_data_payload);
    end
    dev_h2d_req_ready <= !chance(dev_req_stall) && !dreq_block;
    dev_h2d_data_ready <= !chance(dev_wdata_stall) && !dreq_block;

    // device outputs
    if (dev_d2h_rsp_valid && dev_d2h_rsp_ready && core_rst_n) begin
      model.device_message(dev.rsp_q[0]);
      void'(dev.rsp_q.pop_front());
      dev_rsp_count++;
      last_dev_rsp_cycle = cycle;
    end
    if (dev_d2h_data_valid && dev_d2h_data_ready && core_rst_n) begin
      void'(dev.data_q.pop_front());
    end
    dev.step(cycle, dev_link_up && core_rst_n);
    dev_d2h_rsp_valid <= 0;
    if (dev_link_up && dev.message_ready() && !chance(dev_rsp_gap) && !drsp_block) begin
      dev_d2h_rsp_valid <= 1;
      dev_d2h_rsp_hdr <= dev.rsp_q[0].hdr;
    end
    dev_d2h_data_valid <= 0;
    if (dev_link_up && dev.data_q.size() > 0 && !chance(dev_data_gap) && !ddata_block) begin
      dev_d2h_data_valid <= 1;
      dev_d2h_data_tag <= dev.data_q[0].tag;
      dev_d2h_data_beat <= dev.data_q[0].beat;
      dev_d2h_data_poison <= dev.data_q[0].poison;
      dev_d2h_data_payload <= dev.data_q[0].payload;
    end

    if (cycle % 1024 == 0) begin
      model.prune();
      check_ages();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  function automatic void check_ages();
    foreach (model.reqs[id]) begin
      if (model.reqs[id].accept_cycle >= 0 && !model.reqs[id].answered && !model.reqs[id].lost
          && cycle - model.reqs[id].accept_cycle > age_limit)
        begin
          fail($sformatf("watchdog: request %0d op %0h line %012h accepted at %0d unanswered after %0d cycles",
                         id, model.reqs[id].opcode, model.reqs[id].line, model.reqs[id].accept_cycle, age_limit));
          model.reqs[id].lost = 1;
        end
    end
  endfunction

  // register port in register reset
  // An edge in the same time step as the fall of reg_rst_n is not counted, because the order of the
  // two events within the step is not defined.
  int reg_reset_edges = 0;
  realtime reg_fall_time = 0;
  always @(negedge reg_rst_n) reg_fall_time = $realtime;
  always @(posedge reg_clk) begin
    if (!reg_rst_n && $realtime > reg_fall_time) begin
      reg_reset_edges <= reg_reset_edges + 1;
      if (reg_reset_edges >= 1 && (csr_ack || csr_error || csr_rdata != 0))
        fail("csr_ack, csr_error or csr_rdata not low while reg_rst_n is asserted");
    end else begin
      reg_reset_edges <= 0;
    end
  end

  // register driver
  int csr_ack_extra = 0;

  // One process drives every access, and the tasks below only queue them. The tasks are inlined at every
  // call, so keeping them small keeps the generated C++ small.
  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] wdata;
    bit check_timing;
  } csr_op_t;

  csr_op_t csr_ops[$];
  int csr_issued = 0;
  int csr_done = 0;
  bit [31:0] csr_result = 0;
  bit csr_result_error = 0;
  event csr_kick;

  // time of the reg_clk edge at which the answer was captured
  realtime ack_rise_time = 0;
  realtime ack_fall_time = 0;
  always @(posedge csr_ack) ack_rise_time = $realtime;
  always @(negedge csr_ack) ack_fall_time = $realtime;

  initial begin : csr_driver
    forever begin
      csr_op_t op;
      bit [31:0] rdata;
      bit err;
      int n;
      @(posedge reg_clk or csr_kick);
      if (csr_ops.size() == 0) continue;
      op = csr_ops.pop_front();
      while (!reg_rst_n) @(posedge reg_clk);
      csr_req <= 1;
      csr_write <= op.write;
      csr_addr <= op.addr;
      csr_wdata <= op.wdata;
      n = 0;
      do begin
        @(posedge reg_clk or negedge reg_rst_n);
        n++;
      end while (!csr_ack && n < 200 && reg_rst_n);
      if (!reg_rst_n) begin
        // the requester sits in the register domain, so a register reset ends its access
        csr_req <= 0;
        csr_result = 0;
        csr_result_error = 1;
        while (!reg_rst_n) @(posedge reg_clk);
        csr_done++;
        continue;
      end
      last_ack_time = $realtime;
      if (!csr_ack) fail($sformatf("csr_ack never rose for %s of %02h", op.write ? "write" : "read", op.addr));
      else if (op.check_timing && n > 11 + csr_ack_extra) fail($sformatf("csr_ack rose %0d reg_clk cycles after csr_req for %02h", n - 1, op.addr));
      rdata = csr_rdata;
      err = csr_error;
      csr_result = rdata;
      csr_result_error = err;
      csr_req <= 0;
      @(posedge reg_clk or negedge reg_rst_n);
      n = 0;
      while (csr_ack && n < 200 && reg_rst_n) begin
        if (csr_rdata != rdata || csr_error != err) fail($sformatf("csr_rdata or csr_error changed while csr_ack was high (addr %02h)", op.addr));
        @(posedge reg_clk or negedge reg_rst_n);
        n++;
      end
      if (!reg_rst_n) begin
        while (!reg_rst_n) @(posedge reg_clk);
      end else begin
        if (csr_ack) fail("csr_ack never fell");
        else if (op.check_timing && n > 4) fail($sformatf("csr_ack fell %0d reg_clk cycles after csr_req fell", n));
        if (op.check_timing && (op.write || err) && rdata != 0) fail($sformatf("csr_rdata %08h not 0 for a write or a refused access at %02h", rdata, op.addr));
      end
      csr_done++;
    end
  end

  task automatic csr_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, input bit check_timing = 1);
    int ticket;
    csr_ops.push_back('{write: write, addr: addr, wdata: wdata, check_timing: check_timing});
    ticket = ++csr_issued;
    wait (csr_done >= ticket);
    rdata = csr_result;
    err = csr_result_error;
  endtask

  // An access whose csr_req rises now rather than after the next reg_clk edge, so that it can
  // start in a chosen reg_clk cycle. The driver must be idle.
  task automatic csr_access_now(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit err, input bit check_timing = 1);
    int ticket;
    if (csr_done != csr_issued) fail("csr_access_now called while the register driver is busy");
    csr_ops.push_back('{write: write, addr: addr, wdata: wdata, check_timing: check_timing});
    ticket = ++csr_issued;
    -> csr_kick;
    wait (csr_done >= ticket);
    rdata = csr_result;
    err = csr_result_error;
  endtask

  task automatic csr_read(input bit [7:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit err;
    csr_access(0, addr, 0, data, err);
    if (err != expect_error) fail($sformatf("read of %02h: csr_error %0d, expected %0d", addr, err, expect_error));
  endtask

  task automatic csr_write_reg(input bit [7:0] addr, input bit [31:0] data, input bit expect_error = 0);
    bit err;
    bit [31:0] rdata;
    csr_access(1, addr, data, rdata, err);
    if (err != expect_error) fail($sformatf("write of %08h to %02h: csr_error %0d, expected %0d", data, addr, err, expect_error));
  endtask

  task automatic read_state(output bit [31:0] value);
    csr_read(CSR_STATE, value);
  endtask

  // containment helpers
  task automatic command(input bit [2:0] cmd, input bit expect_error = 0);
    bit err;
    bit [31:0] rdata;
    case (cmd)
      CMD_REJOIN: if (!expect_error) begin
        model.add_state(CS_REJOINING);
        model.quiet = 0;
        fatal_edge = -1;
      end
      CMD_QUIESCE: if (!expect_error) model.add_state(CS_QUIESCING);
      CMD_FAIL: model.add_state(CS_FAILED);
      CMD_RECOVER: if (!expect_error) begin
        model.recover_command();
        model.add_state(CS_RECOVERING);
      end
      default: ;
    endcase
    csr_access(1, CSR_COMMAND, 32'(cmd), rdata, err);
    if (err != expect_error) fail($sformatf("command %0d: csr_error %0d, expected %0d", cmd, err, expect_error));
    if (!err) begin
      case (cmd)
        CMD_REJOIN: model.set_states((6'd1 << CS_REJOINING) | (6'd1 << CS_ONLINE));
        CMD_QUIESCE: model.set_states((6'd1 << CS_QUIESCING) | (6'd1 << CS_QUIESCED));
        CMD_FAIL: begin
          model.only_state(CS_FAILED);
          model.enter_failed();
        end
        CMD_RECOVER: model.set_states((6'd1 << CS_RECOVERING) | (6'd1 << CS_QUIESCED));
        default: ;
      endcase
    end
  endtask

  // poll CSR_STATE back to back
  task automatic wait_state(input bit [2:0] s, input int max_reads = 400, output bit [31:0] value);
    int n = 0;
    do begin
      read_state(value);
      n++;
    end while (value[2:0] != s && n < max_reads);
    if (value[2:0] != s) fail($sformatf("state %0d not reached, CSR_STATE %08h", s, value));
  endtask

  task automatic go_online();
    bit [31:0] v;
    command(CMD_REJOIN);
    wait_state(CS_ONLINE, 400, v);
    if (v[2:0] != CS_ONLINE) begin
      bit [31:0] cause;
      csr_read(CSR_FAIL_CAUSE, cause);
      fail($sformatf("rejoin did not reach ONLINE: CSR_STATE %08h CSR_FAIL_CAUSE %08h", v, cause));
    end
    model.only_state(CS_ONLINE);
  endtask

  task automatic go_quiesced();
    bit [31:0] v;
    command(CMD_QUIESCE);
    wait_state(CS_QUIESCED, 2000, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    if (dev.count_held() != 0) fail($sformatf("QUIESCED while the device still holds %0d lines, first %012h", dev.count_held(), dev.held[0]));
    if (!v[12]) fail("QUIESCED with staging not empty");
  endtask

  // failure seen in CSR_STATE
  task automatic wait_failed(input int max_reads = 400);
    bit [31:0] v;
    wait_state(CS_FAILED, max_reads, v);
    model.only_state(CS_FAILED);
    model.enter_failed();
  endtask

  // recovery, device reset meanwhile
  bit recovery_failed = 0;

  task automatic recover();
    bit [31:0] v;
    line_t surely[$];
    recovery_failed = 0;
    model.surely_exclusive(surely);
    dev_link_up = 0;
    repeat (4) @(posedge core_clk);
    dev.reset();
    command(CMD_RECOVER);
    wait_state(CS_QUIESCED, 100, v);
    if (v[2:0] != CS_QUIESCED) begin
      bit [31:0] cause;
      bit [31:0] log;
      csr_read(CSR_FAIL_CAUSE, cause);
      csr_read(CSR_ECC_LOG, log);
      fail($sformatf("recovery did not end: CSR_STATE %08h CSR_FAIL_CAUSE %08h CSR_ECC_LOG %08h", v, cause, log));
      // bring the engine back with a core reset so that the rest of the run still checks something.
      recovery_failed = 1;
      core_reset();
      wait_ready();
    end
    model.only_state(CS_QUIESCED);
    repeat (4) @(posedge core_clk);
    if (!recovery_failed) model.check_recovery(surely);
    model.recovery_started();
    dev_link_up = 1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // host idle
  task automatic drain(input int max = 20000, input string where = "drain");
    int n = 0;
    while ((host_q.size() > 0 || model.outstanding() > 0 || model.host_lines.size() > 0 || host_wdata_q.size() > 0) && n < max) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= max) begin
      fail($sformatf("%s: host traffic did not drain in %0d cycles (%0d queued, %0d outstanding)", where, max, host_q.size(), model.outstanding()));
      model.list_open(where);
    end
    wait_cycles(40);
  endtask

  // resets
  task automatic core_reset(input real length_ns = RESET_NS, input bit with_reg = 0, input bit jitter = 1);
    if (jitter) #($urandom_range(1000) / 1000.0 * period_ns);
    core_rst_n = 0;
    if (with_reg) reg_rst_n = 0;
    core_reset_edge = cycle;
    core_in_reset = 1;
    dev_link_up = 0;
    model.lose_all();
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    fatal_edge = -1;
    host_wdata_q.delete();
    for (int i = 0; i < host_q.size(); i++) begin
      host_q[i].id = 0;
    end
    #(length_ns);
    core_rst_n = 1;
    if (with_reg) reg_rst_n = 1;
    core_release_cycle = cycle;
    dev.reset();
    dev_link_up = 1;
  endtask

  task automatic wait_ready();
    int n = 0;
    while (core_in_reset && n < 400) begin
      @(posedge core_clk);
      n++;
    end
    wait_cycles(2);
  endtask

  task automatic reg_reset(input real length_ns = RESET_NS, input bit jitter = 1);
    if (jitter) #($urandom_range(1000) / 1000.0 * reg_period_ns);
    reg_rst_n = 0;
    #(length_ns);
    reg_rst_n = 1;
  endtask

  // end of run
  task automatic finish_run();
    if (model.errors == 0 && dev.errors == 0 && errors == 0) begin
      $display("checks %0d, host requests %0d answered %0d, forwards %0d, recalls %0d, writebacks %0d",
               model.checks, model.accepted, model.answered, model.forwards, model.recalls, model.hwb_dirty_count);
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, model %0d, device %0d", errors, model.errors, dev.errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // test sequences
  `include "qre_tb_tests.svh"

  initial begin
    #0.1;
    case (test_name)
      "workload": max_cycles = 30000;
      "latency": max_cycles = 20000;
      "sweep": max_cycles = 30000;
      "reset": max_cycles = 100000;
      default: max_cycles = 80000;
    endcase
    core_reset_edge = 0;
    reg_rst_n = 0;
    core_rst_n = 0;
    #(RESET_NS + 3.3);
    reg_rst_n = 1;
    core_rst_n = 1;
    core_release_cycle = cycle;
    wait_ready();
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  function automatic bit known_test(string name);
    return name inside {"workload", "latency", "sweep", "csr", "quiesce", "fail", "ecc", "reset", "collide",
                        "backpressure", "random"};
  endfunction

  // one process per run, so that the tasks inlined into each stay a separate C++ function
  bit started = 0;

  task automatic end_of_run();
    drain(20000, "end of run");
    model.check_idle("end of run");
    finish_run();
  endtask

  initial begin wait (started); if (test_name == "workload") begin test_workload(); end_of_run(); end end
  initial begin wait (started); if (test_name == "latency") begin test_latency(); end_of_run(); end end
  initial begin wait (started); if (test_name == "sweep") begin test_sweep(); end_of_run(); end end
  initial begin wait (started); if (test_name == "csr") begin test_csr(); end_of_run(); end end
  initial begin wait (started); if (test_name == "quiesce") begin test_quiesce(); end_of_run(); end end
  initial begin wait (started); if (test_name == "fail") begin test_fail(); end_of_run(); end end
  initial begin wait (started); if (test_name == "ecc") begin test_ecc(); end_of_run(); end end
  initial begin wait (started); if (test_name == "reset") begin test_reset(); end_of_run(); end end
  initial begin wait (started); if (test_name == "collide") begin test_collide(); end_of_run(); end end
  initial begin wait (started); if (test_name == "backpressure") begin test_backpressure(); end_of_run(); end end
  initial begin wait (started); if (test_name == "random") begin test_random(); end_of_run(); end end

endmodule
