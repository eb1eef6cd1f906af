  // host view of a line: 0 not granted, 1 shared, 2 exclusive
  int host_view[line_t];
  longint fresh_tag = 64'h1000;

  // upper tag bits vary too, and their top bit keeps fresh lines apart from the fixed ones
  function automatic line_t fresh_line(int slice, int set = -1);
    longint upper;
    fresh_tag++;
    upper = ((fresh_tag * 64'h9e37) & 64'h7ffff) | 64'h80000;
    return make_line(slice, set < 0 ? $urandom_range(255) : set, (upper << 16) | (fresh_tag & 64'hffff));
  endfunction

  function automatic int view_of(line_t line);
    if (!host_view.exists(line)) return 0;
    return host_view[line];
  endfunction

  // A grant goes only to a line that the host sees as not granted, or as shared for an upgrade.
  function automatic void host_send(bit [3:0] opcode, line_t line);
    int v = view_of(line);
    if (opcode == OP_GNT_S && v != 0) opcode = OP_SNP_INV;
    if (opcode == OP_GNT_E && v == 2) opcode = OP_SNP_DATA;
    case (opcode)
      OP_GNT_S: host_view[line] = 1;
      OP_GNT_E: host_view[line] = 2;
      OP_SNP_INV: host_view[line] = 0;
      OP_SNP_DATA, OP_SNP_CUR: if (v == 2) host_view[line] = 1;
      default: ;
    endcase
    send(opcode, line);
  endfunction

  function automatic bit [3:0] random_op(line_t line, int grant_share = 300, int bad_share = 5);
    int v = view_of(line);
    int r = $urandom_range(999);
    if (r < bad_share) return 4'(($urandom_range(1) == 0) ? 0 : $urandom_range(15, 6));
    if (r < grant_share) begin
      if (v == 0) return $urandom_range(1) ? OP_GNT_E : OP_GNT_S;
      if (v == 1) return OP_GNT_E;
      return OP_SNP_INV;
    end
    case ($urandom_range(2))
      0: return OP_SNP_INV;
      1: return OP_SNP_DATA;
      default: return OP_SNP_CUR;
    endcase
  endfunction

  // requests still queued were chosen with the old view, so they drain first.
  task automatic forget_views();
    drain(20000, "before the host view is cleared");
    host_view.delete();
  endtask

  function automatic int last_id(line_t line);
    if (!model.last_of_line.exists(line)) return 0;
    return model.last_of_line[line];
  endfunction

  task automatic grant_all(line_t lines[$], int exclusive_share = 500);
    foreach (lines[i]) host_send(chance(exclusive_share) ? OP_GNT_E : OP_GNT_S, lines[i]);
    drain(20000, "grant_all");
  endtask

  task automatic quiet_device();
    dev.evict_rate = 0;
    dev.modify_rate = 0;
    dev.invalidate_rate = 0;
    dev.delay_min = 0;
    dev.delay_max = 0;
  endtask

  task automatic all_ready();
    host_gap = 0;
    host_every = 1;
    host_rsp_stall = 0;
    host_data_stall = 0;
    host_wdata_gap = 0;
    dev_req_stall = 0;
    dev_wdata_stall = 0;
    dev_rsp_gap = 0;
    dev_data_gap = 0;
  endtask

  task automatic set_timeout(bit [19:0] value);
    csr_write_reg(CSR_TIMEOUT, 32'(value));
  endtask

  task automatic wait_answer(int id, int max = 5000);
    int n = 0;
    while (id == 0 || model.req_waiting(id)) begin
      if (n++ > max) begin
        fail($sformatf("request %0d not answered in %0d cycles", id, max));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sent(line_t line, output int id);
    int n = 0;
    id = 0;
    while (n++ < 5000) begin
      @(posedge core_clk);
      if (host_q.size() == 0 && !host_h2d_req_valid) begin
        id = last_id(line);
        return;
      end
    end
    fail("host queue did not empty");
  endtask

  task automatic wait_forwarded(int id, int max = 2000);
    int n = 0;
    while (!model.req_forwarded(id) && n < max) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= max) fail($sformatf("request %0d not forwarded in %0d cycles", id, max));
  endtask

  function automatic bit answered(int id);
    return model.req_answered(id);
  endfunction

  // sustained snoops
  task automatic test_workload();
    line_t held[$];
    int n_snoops = 4000;
    int first;
    int count;
    longint start_cycle;
    longint stop_cycle;
    int figure;
    quiet_device();
    all_ready();
    go_online();
    for (int i = 0; i < 1024; i++) held.push_back(make_line(i % 4, (i / 4) % 256, 64'h2000 + i));
    grant_all(held, 300);
    dev.delay_max = 2;
    first = host_accepted;
    for (int i = 0; i < n_snoops; i++) begin
      line_t l;
      if (i % 4 == 1 && held.size() > 0) l = held.pop_front();
      else l = make_line(i % 4, $urandom_range(255), 64'h10_0000 + i);
      host_send(i % 3 == 0 ? OP_SNP_CUR : (i % 3 == 1 ? OP_SNP_DATA : OP_SNP_INV), l);
    end
    while (host_accepted == first) @(posedge core_clk);
    start_cycle = last_accept_cycle;
    while (host_q.size() > 0) @(posedge core_clk);
    stop_cycle = last_accept_cycle;
    count = host_accepted - first;
    figure = int'((longint'(count) * 1000) / (stop_cycle - start_cycle + 1));
    $display("workload: %0d snoops accepted in %0d cycles", count, stop_cycle - start_cycle + 1);
    $display("FIGURE requests_per_kcycle %0d", figure);
    if (figure < 1000) fail($sformatf("sustained rate %0d requests per 1000 cycles, below one a cycle", figure));
    drain(20000, "workload");
    dev.evict_rate = 2;
    dev.modify_rate = 20;
    for (int i = 0; i < 600; i++) host_send(random_op(make_line(i % 4, i % 256, 64'h2000 + i)), make_line(i % 4, i % 256, 64'h2000 + i));
    drain(20000, "workload mix");
    go_quiesced();
  endtask

  // west to east latency
  task automatic test_latency();
    line_t held[$];
    int worst = 0;
    quiet_device();
    all_ready();
    go_online();
    for (int i = 0; i < 8; i++) held.push_back(make_line(i % 4, 3 + i * 17, 64'h3000 + i));
    for (int i = 0; i < 4; i++) held.push_back(make_line(i, 0, 64'h3010 + i));
    grant_all(held);
    for (int i = 0; i < 16; i++) begin
      line_t l = (i < 8) ? held[i] : fresh_line(i % 4);
      int id;
      wait_cycles(40);
      host_send(i < 8 ? (i % 2 ? OP_SNP_DATA : OP_SNP_CUR) : OP_GNT_E, l);
      wait_sent(l, id);
      wait_forwarded(id);
      wait_answer(id);
      if (model.req_forwarded(id)) begin
        int lat = int'(model.reqs[id].forward_cycle - model.reqs[id].accept_cycle);
        $display("latency: request %0d opcode %0h slice %0d: %0d cycles", id, model.reqs[id].opcode, l[1:0], lat);
        if (lat > worst) worst = lat;
      end
    end
    $display("FIGURE west_east_cycles %0d", worst);
    if (worst > 10) fail($sformatf("west to east latency %0d cycles, over 10", worst));

    // no sweep runs in ONLINE, so the lines of set 0 are still held and their snoops are forwarded
    for (int i = 8; i < 12; i++) begin
      int id;
      host_send(OP_SNP_CUR, held[i]);
      wait_sent(held[i], id);
      wait_forwarded(id);
      wait_answer(id);
    end
    drain(5000, "latency");
    go_quiesced();
  endtask

  // sweep time
  task automatic sweep_once(bit one_slice, output int cycles);
    bit [31:0] v;
    bit err;
    real t0;
    int n = 0;
    go_online();
    host_every = 2;
    for (int i = 0; i < 1200; i++) send(OP_SNP_DATA, fresh_line(one_slice ? 0 : i % 4));
    wait_cycles(60);
    model.add_state(CS_QUIESCING);
    csr_access(1, CSR_COMMAND, 32'(CMD_QUIESCE), v, err);
    t0 = last_ack_time;
    if (err) fail("quiesce command refused");
    model.set_states((6'd1 << CS_QUIESCING) | (6'd1 << CS_QUIESCED));
    do begin
      read_state(v);
      n++;
    end while (v[2:0] != CS_QUIESCED && n < 400);
    if (v[2:0] != CS_QUIESCED) fail("sweep did not reach QUIESCED");
    cycles = int'((last_ack_time - t0) / period_ns + 0.999);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    $display("sweep %s: %0d cycles", one_slice ? "one slice" : "spread", cycles);
    for (int i = host_q.size() - 1; i >= 1; i--) begin
      if (host_q[i].id == 0) host_q.delete(i);
    end
    host_every = 1;
    drain(5000, "sweep");
  endtask

  task automatic test_sweep();
    int spread;
    int single;
    quiet_device();
    all_ready();
    sweep_once(0, spread);
    sweep_once(1, single);
    $display("FIGURE sweep_cycles %0d", spread > single ? spread : single);
    if (spread > 512 || single > 512) fail($sformatf("sweep took %0d and %0d cycles, over 512", spread, single));
  endtask

  // register port
  task automatic test_csr();
    bit [31:0] v;
    bit [7:0] ro[6];
    quiet_device();
    all_ready();
    csr_read(CSR_ID, v);
    if (v != QRE_ID) fail($sformatf("CSR_ID %08h", v));
    csr_read(CSR_STATE, v);
    if (v != 32'h0000_1000) fail($sformatf("CSR_STATE after the invalidation %08h, expected 00001000", v));
    csr_read(CSR_TIMEOUT, v);
    if (v != 32'h0000_1000) fail($sformatf("CSR_TIMEOUT reset value %08h", v));
    foreach (ro[i]) ro[i] = 0;
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 0) fail($sformatf("CSR_FAIL_CAUSE reset value %08h", v));
    csr_read(CSR_ECC_INJECT, v);
    if (v != 0) fail($sformatf("CSR_ECC_INJECT reset value %08h", v));
    csr_read(CSR_ECC_LOG, v);
    if (v != 0) fail($sformatf("CSR_ECC_LOG reset value %08h", v));
    csr_read(CSR_ECC_COUNT, v);
    if (v != 0) fail($sformatf("CSR_ECC_COUNT reset value %08h", v));
    csr_read(CSR_QUEUE, v);
    if (v != 0) fail($sformatf("CSR_QUEUE reset value %08h", v));
    csr_read(CSR_COMMAND, v);
    if (v != 0) fail($sformatf("CSR_COMMAND read %08h", v));

    step("read-write fields");
    csr_write_reg(CSR_TIMEOUT, 32'h0001_2345);
    csr_read(CSR_TIMEOUT, v);
    if (v != 32'h0001_2345) fail($sformatf("CSR_TIMEOUT read back %08h", v));
    csr_write_reg(CSR_TIMEOUT, 32'hffff_ffff);
    csr_read(CSR_TIMEOUT, v);
    if (v != 32'h000f_ffff) fail($sformatf("CSR_TIMEOUT all ones read back %08h", v));
    csr_write_reg(CSR_TIMEOUT, 32'h0000_0000);
    csr_read(CSR_TIMEOUT, v);
    if (v != 0) fail($sformatf("CSR_TIMEOUT zero read back %08h", v));
    csr_write_reg(CSR_TIMEOUT, 32'h0000_1000);
    csr_write_reg(CSR_ECC_INJECT, 32'hffff_fffe);
    csr_read(CSR_ECC_INJECT, v);
    if (v != 32'h0000_fffe) fail($sformatf("CSR_ECC_INJECT read back %08h", v));
    csr_write_reg(CSR_ECC_INJECT, 32'h0000_5554);
    csr_read(CSR_ECC_INJECT, v);
    if (v != 32'h0000_5554) fail($sformatf("CSR_ECC_INJECT read back %08h", v));
    csr_write_reg(CSR_ECC_INJECT, 0);

    step("refused accesses change nothing");
    csr_read(8'h24, v, 1);
    csr_read(8'h40, v, 1);
    csr_read(8'hfc, v, 1);
    csr_read(8'h01, v, 1);
    csr_read(8'h06, v, 1);
    csr_read(8'h0f, v, 1);
    csr_write_reg(8'h24, 32'h1234_5678, 1);
    csr_write_reg(8'h0d, 32'h0000_0005, 1);
    csr_read(CSR_TIMEOUT, v);
    if (v != 32'h0000_1000) fail($sformatf("CSR_TIMEOUT changed by a refused write: %08h", v));
    ro[0] = CSR_ID;
    ro[1] = CSR_STATE;
    ro[2] = CSR_FAIL_CAUSE;
    ro[3] = CSR_ECC_LOG;
    ro[4] = CSR_ECC_COUNT;
    ro[5] = CSR_QUEUE;
    foreach (ro[i]) begin
      bit [31:0] earlier;
      csr_read(ro[i], earlier);
      csr_write_reg(ro[i], 32'hffff_ffff, 1);
      csr_read(ro[i], v);
      if (v != earlier) fail($sformatf("read-only register %02h changed by a write: %08h to %08h", ro[i], earlier, v));
    end

    step("commands by state");
    command(CMD_QUIESCE, 1);
    command(CMD_RECOVER, 1);
    for (int c = 5; c < 8; c++) command(3'(c), 1);
    command(3'd0, 1);
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_QUIESCED) fail($sformatf("refused commands changed the state: %08h", v));
    go_online();
    command(CMD_REJOIN, 1);
    command(CMD_RECOVER, 1);
    for (int i = 0; i < 40; i++) host_send(random_op(fresh_line(i % 4)), fresh_line(i % 4));
    drain(5000, "csr traffic");
    go_quiesced();
    command(CMD_FAIL);
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_FAILED) fail($sformatf("fail command: CSR_STATE %08h", v));
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h8) fail($sformatf("fail command: CSR_FAIL_CAUSE %08h", v));
    command(CMD_FAIL);
    command(CMD_QUIESCE, 1);
    command(CMD_REJOIN, 1);
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_FAILED) fail($sformatf("second fail command: CSR_STATE %08h", v));
    recover();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 0) fail($sformatf("CSR_FAIL_CAUSE not cleared by recovery: %08h", v));
    go_online();
    command(CMD_FAIL);
    for (int i = 0; i < 20; i++) host_send(random_op(fresh_line(i % 4)), fresh_line(i % 4));
    drain(5000, "csr failed traffic");
    recover();
    csr_read(CSR_STATE, v);
    if (v != 32'h0000_1000) fail($sformatf("CSR_STATE after recovery %08h", v));

    // fail command in RECOVERING
    command(CMD_FAIL);
    dev_link_up = 0;
    command(CMD_RECOVER);
    model.add_state(CS_FAILED);
    csr_write_reg(CSR_COMMAND, 32'(CMD_FAIL));
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_FAILED) fail($sformatf("fail command in RECOVERING: CSR_STATE %08h", v));
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h8) fail($sformatf("fail command in RECOVERING: CSR_FAIL_CAUSE %08h", v));
    model.only_state(CS_FAILED);
    recover();
    park_queue_registers();
    queue_high_water_reads();

    step("register reset at its minimum length in each core_clk cycle of a register write");
    crossing_sweep(0, 1);

    step("both resets at their minimum length in each core_clk cycle of a register write");
    crossing_sweep(2, 1);
  endtask

  // an unanswered recall holds QUIESCING open.
  task automatic park_queue_registers();
    bit [31:0] v;
    line_t k = make_line(0, 9, 64'h5000);
    set_timeout(0);
    go_online();
    grant_all('{k});
    dev.stalled[k] = 1;
    command(CMD_QUIESCE);
    wait_cycles(400);
    for (int i = 0; i < 10; i++) host_send(OP_GNT_E, fresh_line(1 + i % 3));
    wait_cycles(200);
    csr_read(CSR_QUEUE, v);
    if (v[8:0] != 10) fail($sformatf("CSR_QUEUE occupancy %0d with 10 parked grants", v[8:0]));
    if (v[24:16] != 10) fail($sformatf("CSR_QUEUE high-water %0d with 10 parked grants", v[24:16]));
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_QUIESCING) fail($sformatf("CSR_STATE %08h while a recall is unanswered", v));
    if (v[24:16] != 10) fail($sformatf("CSR_STATE queue occupancy %0d with 10 parked grants", v[24:16]));
    if (v[7:4] != 0) fail($sformatf("CSR_STATE walkers still busy 600 cycles into the sweep: %08h", v));
    if (v[12] != 1) fail($sformatf("CSR_STATE staging not empty with no data on its way: %08h", v));
    command(CMD_QUIESCE, 1);
    command(CMD_REJOIN, 1);
    command(CMD_RECOVER, 1);
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 400, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    drain(3000, "parked grants");
    csr_read(CSR_QUEUE, v);
    if (v[8:0] != 0 || v[24:16] != 10) fail($sformatf("CSR_QUEUE after the replays %08h, expected 000a0000", v));
    set_timeout(20'h1000);
  endtask

  // CSR_QUEUE read back to back while grants park every 3 to 10 cycles
  task automatic queue_high_water_reads();
    bit [31:0] v;
    bit [31:0] last;
    line_t k = make_line(0, 11, 64'h5100);
    int reads;
    int wrong;
    bit done;
    set_timeout(0);
    go_online();
    grant_all('{k});
    dev.stalled[k] = 1;
    command(CMD_QUIESCE);
    wait_cycles(400);
    reads = 0;
    wrong = 0;
    done = 0;
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          host_send(OP_GNT_E, fresh_line(1 + i % 3));
          wait_cycles($urandom_range(10, 3));
        end
        wait_cycles(100);
        done = 1;
      end
      while (!done) begin
        csr_read(CSR_QUEUE, v);
        reads++;
        if (v[24:16] < v[8:0]) begin
          if (wrong == 0) last = v;
          wrong++;
        end
      end
    join
    if (wrong != 0) fail($sformatf("CSR_QUEUE highest value below the occupancy in %0d of %0d reads, first %08h", wrong, reads, last));
    csr_read(CSR_QUEUE, v);
    if (v[8:0] != 60 || v[24:16] != 60) fail($sformatf("CSR_QUEUE %08h with 60 parked grants, expected 003c003c", v));
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 400, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    drain(3000, "parked grants");
    set_timeout(20'h1000);
  endtask

  // quiesce and rejoin
  task automatic test_quiesce();
    bit [31:0] v;
    line_t lines[$];
    line_t parked_lines[$];
    line_t k;
    line_t l;
    int id;
    int ids[$];
    dev.evict_rate = 1;
    dev.modify_rate = 30;
    set_timeout(0);

    step("plain quiesce with modified lines");
    go_online();
    // full sets
    for (int i = 0; i < 300; i++) lines.push_back(fresh_line(i % 4, 200 + (i / 4) % 16));
    grant_all(lines, 600);
    wait_cycles(400);
    for (int i = 0; i < 200; i++) begin
      l = lines[$urandom_range(lines.size() - 1)];
      host_send(random_op(l), l);
    end
    go_quiesced();
    forget_views();
    drain(5000, "quiesce");

    quiet_device();
    r1_parked_grant(2);
    r1_parked_grant(0);

    step("open snoops in four sets of every slice during the sweep, with snoops to slice 0 meanwhile");
    revisits();

    step("revisits of several closed entries at once: entries 0, 1, 2 and 5 open across the sweep");
    revisit_burst();

    step("snoop parked behind a walker recall is answered in QUIESCED");
    go_online();
    k = make_line(3, 41, 64'h6100);
    grant_all('{k}, 1000);
    dev.stalled[k] = 1;
    command(CMD_QUIESCE);
    while (dev.snoops_pending() == 0) @(posedge core_clk);
    host_send(OP_SNP_DATA, k);
    wait_sent(k, id);
    wait_cycles(100);
    if (answered(id)) fail("snoop to a line with an open recall answered before QUIESCED");
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 200, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    wait_answer(id);
    forget_views();

    step("R2: more parked lines in one slice than tracker entries, hold flag, replays in QUIESCED");
    go_online();
    k = make_line(0, 5, 64'h6200);
    grant_all('{k});
    dev.stalled[k] = 1;
    command(CMD_QUIESCE);
    while (dev.snoops_pending() == 0) @(posedge core_clk);
    for (int i = 0; i < 40; i++) host_send(i % 2 ? OP_GNT_E : OP_GNT_S, fresh_line(1));
    for (int i = 0; i < 8; i++) send(OP_SNP_DATA, fresh_line(1));
    wait_cycles(300);
    csr_read(CSR_STATE, v);
    if (v[9] != 1) fail($sformatf("R2: hold flag of slice 1 not set with 40 parked lines: CSR_STATE %08h", v));
    if (v[24:16] != 48) fail($sformatf("R2: queue occupancy %0d, expected 48", v[24:16]));
    l = fresh_line(2);
    send(OP_SNP_CUR, l);
    wait_sent(l, id);
    wait_answer(id, 100);
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 200, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    drain(3000, "R2");
    csr_read(CSR_STATE, v);
    if (v[11:8] != 0) fail($sformatf("R2: hold flag still set after the replays: CSR_STATE %08h", v));
    forget_views();

    step("rejoin under full load: grants keep parking and replaying in QUIESCED across the rejoin");
    for (int i = 0; i < 600; i++) host_send(i % 3 ? OP_GNT_E : OP_SNP_DATA, fresh_line(i % 4));
    wait_cycles(150);
    command(CMD_REJOIN);
    wait_state(CS_ONLINE, 400, v);
    model.only_state(CS_ONLINE);
    drain(10000, "rejoin under load");

    r8_parked_snoops(1, 0);
    r8_parked_snoops(0, 6);
    hold_flag_online(0);
    hold_flag_online(2);

    step("R9: replay drain after a quiesce with many parked requests");
    k = make_line(0, 6, 64'h6400);
    grant_all('{k});
    dev.stalled[k] = 1;
    command(CMD_QUIESCE);
    while (dev.snoops_pending() == 0) @(posedge core_clk);
    begin
      int earlier = model.answered;
      int taken = host_accepted;
      int parked;
      longint t_first = 0;
      longint t_last = 0;
      for (int i = 0; i < 256; i++) begin
        parked_lines.push_back(fresh_line(i % 4));
        host_send(OP_GNT_E, parked_lines[$]);
      end
      wait_cycles(600);
      taken = host_accepted - taken;
      csr_read(CSR_QUEUE, v);
      parked = int'(v[8:0]);
      $display("R9: %0d grants accepted, %0d parked", taken, parked);
      if (taken < 176) fail($sformatf("R9: the west port stopped after %0d grants, before the queue reached 176", taken));
      if (model.answered != earlier) fail("R9: a grant was answered in QUIESCING");
      dev.stalled.delete();
      while (model.answered == earlier) @(posedge core_clk);
      t_first = cycle;
      while (model.answered < earlier + parked && cycle - t_first < 3000) @(posedge core_clk);
      t_last = cycle;
      $display("R9: %0d replays answered in %0d cycles", parked, t_last - t_first);
      if (t_last - t_first > 2 * parked) fail($sformatf("R9: %0d replays took %0d cycles, more than two a replay", parked, t_last - t_first));
    end
    wait_state(CS_QUIESCED, 200, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    drain(3000, "R9");
    forget_views();

    // their parked-line entries must be gone, or the snoops below park again
    step("lines parked in QUIESCING are forwarded at once after the rejoin");
    go_online();
    parked_lines = parked_lines[0:15];
    grant_all(parked_lines, 1000);
    foreach (parked_lines[i]) begin
      wait_cycles(40);
      host_send(OP_SNP_CUR, parked_lines[i]);
      wait_sent(parked_lines[i], id);
      wait_answer(id);
      if (!model.req_forwarded(id)) fail($sformatf("snoop to line %012h, granted after the rejoin, not forwarded", parked_lines[i]));
      else if (model.reqs[id].forward_cycle - model.reqs[id].accept_cycle > 10)
        fail($sformatf("snoop to line %012h, parked in QUIESCING earlier, forwarded after %0d cycles", parked_lines[i], model.reqs[id].forward_cycle - model.reqs[id].accept_cycle));
    end
    go_quiesced();
    forget_views();

    // with set 254 empty the reads of sets 254 and 255 are both in flight when the pointer passes the end
    step("device-held lines only in the last sets, so that walker reads are in flight as the sweep ends");
    for (int variant = 0; variant < 2; variant++) begin
      line_t last_sets[$];
      go_online();
      for (int sl = 0; sl < 4; sl++) begin
        last_sets.push_back(make_line(sl, 255, 64'h6800 + variant * 8 + sl));
        if (variant == 1) last_sets.push_back(make_line(sl, 253, 64'h6804 + variant * 8 + sl));
      end
      grant_all(last_sets, 1000);
      go_quiesced();
      forget_views();
    end
    set_timeout(20'h1000);
  endtask

  // The line sits in way 2 behind two others, so that the walker recalls it through its parked-line entry.
  task automatic r1_parked_grant(int sl);
    bit [31:0] v;
    line_t l = make_line(sl, 200, 64'h6000);
    int id;
    step($sformatf("R1 in slice %0d: a grant parks behind an open snoop, the walker still recalls the line", sl));
    go_online();
    grant_all('{make_line(sl, 200, 64'h6001), make_line(sl, 200, 64'h6002)}, 1000);
    grant_all('{l}, 0);
    dev.stalled[l] = 1;
    host_send(OP_SNP_DATA, l);
    wait_sent(l, id);
    wait_forwarded(id);
    command(CMD_QUIESCE);
    wait_cycles(300);
    host_send(OP_GNT_E, l);
    wait_cycles(50);
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 200, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    if (dev.count_held() != 0) fail("R1: device still holds lines at QUIESCED");
    drain(3000, "R1");
    forget_views();
  endtask

  task automatic revisits();
    bit [31:0] v;
    line_t open_lines[$];
    go_online();
    for (int sl = 0; sl < 4; sl++) begin
      for (int i = 0; i < 4; i++) open_lines.push_back(make_line(sl, 40 + i * 50, 64'h6500 + i));
    end
    grant_all(open_lines, 500);
    foreach (open_lines[i]) dev.stalled[open_lines[i]] = 1;
    foreach (open_lines[i]) host_send(OP_SNP_CUR, open_lines[i]);
    wait_cycles(50);
    command(CMD_QUIESCE);
    for (int i = 0; i < 600; i++) send(OP_SNP_CUR, fresh_line(0));
    wait_cycles(400);
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 400, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    if (dev.count_held() != 0) fail($sformatf("open snoops during the sweep: device still holds %0d lines at QUIESCED", dev.count_held()));
    drain(3000, "revisits");
    forget_views();
  endtask

  // Six snoops take tracker entries 0 to 5 of slice 1 in order. Entries 3 and 4 close before the
  // quiesce, the others close together after the walker has passed their sets, so that several
  // revisits wait at once and must each be taken on their own set.
  task automatic revisit_burst();
    bit [31:0] v;
    line_t open_lines[$];
    int ids[6];
    int sets[6] = '{8'h11, 8'h48, 8'h5c, 8'h66, 8'h77, 8'h22};
    go_online();
    for (int i = 0; i < 6; i++) open_lines.push_back(make_line(1, sets[i], 64'h6600 + i));
    grant_all(open_lines, 1000);
    foreach (open_lines[i]) dev.stalled[open_lines[i]] = 1;
    foreach (open_lines[i]) begin
      host_send(OP_SNP_DATA, open_lines[i]);
      wait_sent(open_lines[i], ids[i]);
      wait_forwarded(ids[i]);
    end
    dev.stalled.delete(open_lines[3]);
    dev.stalled.delete(open_lines[4]);
    wait_answer(ids[3]);
    wait_answer(ids[4]);
    command(CMD_QUIESCE);
    wait_cycles(400);
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 400, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    if (dev.count_held() != 0) fail($sformatf("revisits of several entries: device still holds %0d lines at QUIESCED", dev.count_held()));
    drain(3000, "revisit burst");
    forget_views();
  endtask

  // busy lines take the lower tracker entries first, so the line of the test takes a higher one
  task automatic r8_parked_snoops(int sl, int busy);
    bit [31:0] v;
    line_t l = make_line(sl, 77, 64'h6300);
    line_t others[$];
    int id;
    step($sformatf("R8 in slice %0d with %0d other snoops open: parked snoops replayed after the transaction closes", sl, busy));
    for (int i = 0; i < busy; i++) others.push_back(make_line(sl, 90 + i, 64'h6310 + i));
    grant_all(others, 1000);
    grant_all('{l}, 1000);
    foreach (others[i]) dev.stalled[others[i]] = 1;
    foreach (others[i]) host_send(OP_SNP_CUR, others[i]);
    dev.stalled[l] = 1;
    host_send(OP_SNP_CUR, l);
    wait_sent(l, id);
    wait_forwarded(id);
    host_send(OP_SNP_DATA, l);
    host_send(OP_SNP_CUR, l);
    host_send(OP_SNP_INV, l);
    host_send(OP_GNT_E, l);
    host_send(OP_SNP_DATA, l);
    wait_cycles(200);
    // one parked line leaves free entries, so the hold flag stays clear
    csr_read(CSR_STATE, v);
    if (v[8 + sl]) fail($sformatf("R8: hold flag of slice %0d set with one parked line: CSR_STATE %08h", sl, v));
    dev.stalled.delete(l);
    wait_answer(last_id(l), 3000);
    dev.stalled.delete();
    drain(3000, "R8 other lines");
  endtask

  // Six snoops of one slice stay open at the device. Requests parked behind the sixth head the queue,
  // so that the replays behind the other five wait. When the other five close, four convert to
  // parked-line entries and the fifth finds none, which sets the hold flag in ONLINE.
  task automatic hold_flag_online(int sl);
    bit [31:0] v;
    line_t open_lines[$];
    line_t head;
    line_t last;
    line_t other = fresh_line((sl + 1) % 4);
    line_t waiting = fresh_line(sl);
    int ids[6];
    int grant_id;
    int snoop_id;
    int waiting_id;
    int other_id;
    step($sformatf("S5 and S3 in slice %0d: hold flag set in ONLINE, a snoop waits at issue for it to clear", sl));
    quiet_device();
    for (int i = 0; i < 6; i++) open_lines.push_back(make_line(sl, 60 + i * 9, 64'h6700 + sl * 16 + i));
    head = open_lines[5];
    last = open_lines[4];
    grant_all(open_lines, 1000);
    foreach (open_lines[i]) dev.stalled[open_lines[i]] = 1;
    foreach (open_lines[i]) begin
      host_send(OP_SNP_CUR, open_lines[i]);
      wait_sent(open_lines[i], ids[i]);
      wait_forwarded(ids[i]);
    end

    host_send(OP_SNP_DATA, head);
    for (int i = 0; i < 4; i++) begin
      host_send(OP_SNP_DATA, open_lines[i]);
      host_send(OP_SNP_CUR, open_lines[i]);
    end
    // the grant to the last line is the last replay of the slice
    host_send(OP_SNP_INV, last);
    host_send(OP_GNT_E, last);
    wait_sent(last, grant_id);
    wait_cycles(50);
    for (int i = 0; i < 5; i++) dev.stalled.delete(open_lines[i]);
    for (int i = 0; i < 5; i++) wait_answer(ids[i], 500);
    wait_cycles(50);
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("S5: state left ONLINE: CSR_STATE %08h", v));
    if (!v[8 + sl]) fail($sformatf("S5: hold flag of slice %0d not set with five parked lines and four parked-line entries: CSR_STATE %08h", sl, v));

    // new requests while the flag is set
    host_send(OP_SNP_CUR, waiting);
    wait_sent(waiting, waiting_id);
    host_send(OP_SNP_CUR, other);
    wait_sent(other, other_id);
    host_send(OP_SNP_DATA, last);
    wait_sent(last, snoop_id);
    wait_cycles(150);
    if (answered(waiting_id)) fail($sformatf("S5: request to slice %0d decided while its hold flag was set", sl));
    if (answered(snoop_id)) fail($sformatf("S3: snoop to line %012h decided while its hold flag was set", last));
    if (!answered(other_id)) fail($sformatf("S5: request to slice %0d not answered while slice %0d held its flag", (sl + 1) % 4, sl));

    // the snoop to the last line leaves issue in the cycle in which the flag clears
    dev.stalled.delete();
    wait_answer(snoop_id, 2000);
    if (!model.reqs.exists(snoop_id) || !model.reqs.exists(grant_id)) fail("S3: the records of the grant and the snoop are gone");
    else if (!model.reqs[grant_id].forwarded || !model.reqs[snoop_id].forwarded) fail($sformatf("S3: grant or snoop to line %012h not forwarded in ONLINE", last));
    else if (model.reqs[snoop_id].forward_cycle <= model.reqs[grant_id].forward_cycle)
      fail($sformatf("S3: snoop to line %012h reached the device ahead of the parked grant", last));
    drain(3000, "S5");
    csr_read(CSR_STATE, v);
    if (v[8 + sl]) fail($sformatf("S5: hold flag of slice %0d still set after every replay: CSR_STATE %08h", sl, v));
    forget_views();
    entries_all_free(sl);
  endtask

  // with nothing open or parked, eight snoops of one slice to held lines all reach the device
  task automatic entries_all_free(int sl);
    line_t lines[$];
    quiet_device();
    for (int i = 0; i < 8; i++) lines.push_back(make_line(sl, 100 + i * 7, 64'h6780 + sl * 16 + i));
    grant_all(lines, 1000);
    foreach (lines[i]) dev.stalled[lines[i]] = 1;
    foreach (lines[i]) host_send(OP_SNP_CUR, lines[i]);
    wait_cycles(100);
    foreach (lines[i]) begin
      if (!model.req_forwarded(last_id(lines[i]))) fail($sformatf("snoop %0d of eight to slice %0d not forwarded with every tracker entry free", i, sl));
    end
    dev.stalled.delete();
    forget_views();
  endtask

  // failure handling
  task automatic fatal_at(int edge_offset);
    repeat (edge_offset) @(posedge core_clk);
    dev_fatal <= 1;
    fatal_edge = cycle + 1;
    model.add_state(CS_FAILED);
    if (model.fail_cycle < 0) model.fail_cycle = cycle;
  endtask

  task automatic release_fatal();
    @(posedge core_clk);
    dev_fatal <= 0;
  endtask

  task automatic test_fail();
    bit [31:0] v;
    line_t lines[$];
    line_t l;
    dev.evict_rate = 2;
    dev.modify_rate = 30;

    step("fail command under traffic");
    go_online();
    for (int i = 0; i < 120; i++) lines.push_back(fresh_line(i % 4));
    grant_all(lines, 700);
    for (int i = 0; i < 300; i++) begin
      l = lines[$urandom_range(lines.size() - 1)];
      host_send(random_op(l), l);
    end
    wait_cycles(150);
    command(CMD_FAIL);
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h8) fail($sformatf("fail command: CSR_FAIL_CAUSE %08h", v));
    for (int i = 0; i < 100; i++) begin
      l = lines[$urandom_range(lines.size() - 1)];
      host_send(random_op(l), l);
    end
    drain(5000, "fail command");
    csr_read(CSR_STATE, v);
    if (!v[12]) fail($sformatf("staging not empty in FAILED after the host took every line: %08h", v));
    recover();
    forget_views();
    lines.delete();

    step("dev_fatal under traffic, held high across a recover command");
    go_online();
    for (int i = 0; i < 120; i++) lines.push_back(fresh_line(i % 4));
    grant_all(lines, 700);
    for (int i = 0; i < 300; i++) begin
      l = lines[$urandom_range(lines.size() - 1)];
      host_send(random_op(l), l);
    end
    wait_cycles(100);
    fatal_at(0);
    wait_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v[0] != 1) fail($sformatf("dev_fatal: CSR_FAIL_CAUSE %08h", v));
    drain(5000, "dev_fatal");
    command(CMD_RECOVER);
    wait_cycles(600);
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_FAILED) fail($sformatf("recovery completed while dev_fatal is high: CSR_STATE %08h", v));
    model.only_state(CS_FAILED);
    release_fatal();
    recover();
    forget_views();
    lines.delete();

    step("R4: dev_fatal in each cycle around a response with data and its two beats");
    for (int order = 0; order < 2; order++) begin
      for (int k = -1; k <= 5; k++) fatal_around_response(order, k);
    end

    step("protocol errors");
    for (int kind = 0; kind < 5; kind++) protocol_error(kind);

    step("completion timeout disabled, then enabled under an older snoop");
    timeout_enabled_late();

    step("completion timeout, then R3: the late response after recovery and rejoin");
    timeout_and_late_response();

    step("completion timeout of one snoop while the device answers the others");
    timeout_under_traffic();

    step("no completion timeout while the host stalls its data and the device has answered");
    timeout_host_data_stall();

    step("every tracker entry timed and answered under a short timeout");
    timeout_every_entry();

    step("completion timeout of a response whose line never follows");
    timeout_line_withheld();

    step("no completion timeout while staging is full and the device sends each line first");
    timeout_line_first_host_stall();

    step("completion timeout of a withheld line, counted while staging can take it");
    timeout_line_withheld_host_stall();

    step("completion timeout of each tracker entry of every slice, alone");
    for (int sl = 0; sl < 4; sl++) begin
      for (int entry = 0; entry < 8; entry++) timeout_one_entry(sl, entry);
    end
  endtask

  // Eight snoops open every entry of the slice, and all but the one in the given entry are
  // answered, so that entry's count alone must fail the engine.
  task automatic timeout_one_entry(int sl, int entry);
    bit [31:0] v;
    int timeout = 200;
    line_t lines[$];
    int ids[8];
    int target;
    longint start;
    longint t_req;
    bit seen_failed;
    string where;
    where = $sformatf("entry %0d of slice %0d", entry, sl);
    quiet_device();
    all_ready();
    read_state(v);
    if (v[2:0] != CS_ONLINE) go_online();
    for (int i = 0; i < 8; i++) lines.push_back(fresh_line(sl));
    grant_all(lines, 1000);
    set_timeout(20'(timeout));
    foreach (lines[i]) dev.stalled[lines[i]] = 1;
    foreach (lines[i]) host_send(OP_SNP_CUR, lines[i]);
    foreach (lines[i]) begin
      wait_sent(lines[i], ids[i]);
      wait_forwarded(ids[i]);
    end
    target = -1;
    foreach (model.open_tags[t]) begin
      foreach (ids[i]) if (model.open_tags[t].id == ids[i] && t[10:9] == 2'(sl) && t[4:0] == 5'(entry)) target = i;
    end
    model.add_state(CS_FAILED);
    if (target < 0) begin
      fail($sformatf("timeout of %s: no snoop of eight took that entry", where));
      command(CMD_FAIL);
      model.only_state(CS_FAILED);
      model.enter_failed();
      dev.stalled.delete();
      drain(5000, where);
      recover();
      forget_views();
      set_timeout(20'h1000);
      return;
    end
    start = model.reqs[ids[target]].forward_cycle;
    foreach (lines[i]) if (i != target) dev.stalled.delete(lines[i]);
    seen_failed = 0;
    while (!seen_failed && cycle < start + 3 * timeout) begin
      t_req = cycle;
      read_state(v);
      if (v[2:0] == CS_FAILED) begin
        seen_failed = 1;
        if (cycle < start + timeout) fail($sformatf("timeout of %s: FAILED read %0d cycles after the forward", where, cycle - start));
      end else if (t_req > start + timeout + 4) begin
        fail($sformatf("timeout of %s: not FAILED at a read issued %0d cycles after the forward", where, t_req - start));
        break;
      end
    end
    if (!seen_failed) command(CMD_FAIL);
    model.only_state(CS_FAILED);
    model.enter_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (seen_failed && v != 32'h2) fail($sformatf("timeout of %s: CSR_FAIL_CAUSE %08h", where, v));
    wait_answer(ids[target]);
    dev.stalled.delete();
    drain(5000, where);
    recover();
    forget_views();
    set_timeout(20'h1000);
  endtask

  // kind 0 line tag differs from its message, 1 unknown opcode, 2 snoop response tag bit 11,
  // 3 beat 1 without beat 0, 4 beat 1 tag differs from its beat 0
  task automatic protocol_error(int kind);
    bit [31:0] v;
    line_t l = fresh_line(kind % 4);
    int id;
    dev_msg_t m;
    dev_beat_t b;
    quiet_device();
    all_ready();
    go_online();
    grant_all('{l}, 1000);
    dev.modify(l);
    dev.stalled[l] = 1;
    host_send(OP_SNP_INV, l);
    wait_sent(l, id);
    wait_forwarded(id);
    wait_cycles(5);
    model.add_state(CS_FAILED);
    m.hdr = '0;
    m.hdr[15:4] = model.reqs[id].dev_tag;
    m.hdr[61:16] = l;
    m.has_data = 0;
    m.recall = 0;
    m.attr = 0;
    b.tag = model.reqs[id].dev_tag;
    b.beat = 0;
    b.poison = 0;
    b.payload = '1;
    case (kind)
      0: begin
        m.hdr[3:0] = OP_DRSP_I_D;
        b.tag = b.tag ^ 12'h001;
        dev.data_q.push_back(b);
        b.beat = 1;
        dev.data_q.push_back(b);
      end
      1: m.hdr[3:0] = 4'h6;
      2: begin
        m.hdr[3:0] = OP_DRSP_I;
        m.hdr[15] = 1;
      end
      3: begin
        m.hdr[3:0] = OP_DRSP_I;
        b.beat = 1;
        dev.data_q.push_back(b);
      end
      default: begin
        m.hdr[3:0] = OP_DRSP_I;
        dev.data_q.push_back(b);
        b.beat = 1;
        b.tag = b.tag ^ 12'h010;
        dev.data_q.push_back(b);
      end
    endcase
    if (kind < 3) dev.rsp_q.push_back(m);
    wait_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h10) fail($sformatf("protocol error %0d: CSR_FAIL_CAUSE %08h, expected 00000010", kind, v));
    drain(3000, "protocol error");
    dev.stalled.delete();
    recover();
    forget_views();
  endtask

  task automatic timeout_enabled_late();
    bit [31:0] v;
    line_t a = make_line(1, 40, 64'h7200);
    int id;
    quiet_device();
    all_ready();
    go_online();
    grant_all('{a}, 0);
    set_timeout(0);
    dev.stalled[a] = 1;
    host_send(OP_SNP_CUR, a);
    wait_sent(a, id);
    wait_forwarded(id);
    wait_cycles(4500);
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("CSR_TIMEOUT 0: state left ONLINE with a response outstanding: %08h", v));
    // the snoop to a is older than the new value, so FAILED follows at once
    model.add_state(CS_FAILED);
    set_timeout(300);
    wait_failed(20);
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h2) fail($sformatf("CSR_TIMEOUT 300 written under a snoop open for 4,500 cycles: CSR_FAIL_CAUSE %08h", v));
    dev.stalled.delete();
    drain(2000, "timeout enabled late");
    recover();
    forget_views();
    set_timeout(20'h1000);
  endtask

  task automatic fatal_around_response(int order, int k);
    line_t l = fresh_line(order * 2 + 1);
    int id;
    quiet_device();
    all_ready();
    go_online();
    grant_all('{l}, 1000);
    dev.modify(l);
    dev.stalled[l] = 1;
    host_send(OP_SNP_INV, l);
    wait_sent(l, id);
    wait_forwarded(id);
    wait_cycles(5);
    // order 0 sends the header three cycles before the beats, order 1 the beats first
    if (order == 0) ddata_block = 1;
    else drsp_block = 1;
    dev.stalled.delete();
    @(posedge core_clk);
    fork
      begin
        wait_cycles(3);
        ddata_block = 0;
        drsp_block = 0;
      end
      begin
        if (k + 1 > 0) fatal_at(k + 1);
        else fatal_at(0);
      end
    join
    wait_failed();
    drain(3000, "fatal around a response");
    begin
      bit [31:0] v;
      csr_read(CSR_STATE, v);
      if (!v[12]) fail($sformatf("R4 order %0d offset %0d: staging not empty in FAILED: %08h", order, k, v));
    end
    release_fatal();
    recover();
    forget_views();
  endtask

  task automatic timeout_and_late_response();
    bit [31:0] v;
    line_t a;
    line_t b;
    line_t lines[$];
    int id_a;
    dev_snoop_t late;
    longint start;
    longint t_req;
    bit seen_failed;
    int n;
    quiet_device();
    all_ready();
    go_online();
    set_timeout(200);
    a = make_line(1, 33, 64'h7000);
    b = make_line(2, 34, 64'h7001);
    grant_all('{a, b}, 1000);
    dev.stalled[a] = 1;
    host_send(OP_SNP_DATA, a);
    wait_sent(a, id_a);
    wait_forwarded(id_a);
    host_send(OP_SNP_DATA, a);
    host_send(OP_SNP_INV, a);
    host_send(OP_GNT_E, a);
    model.add_state(CS_FAILED);
    start = model.reqs[id_a].forward_cycle;
    seen_failed = 0;
    n = 0;
    while (!seen_failed && n < 100) begin
      t_req = cycle;
      read_state(v);
      n++;
      if (v[2:0] == CS_FAILED) begin
        seen_failed = 1;
        if (cycle < start + 200 + 2) fail($sformatf("timeout: FAILED read %0d cycles after the forward, before %0d", cycle - start, 200 + 2));
      end else if (t_req > start + 200 + 3 + 4) begin
        fail($sformatf("timeout: not FAILED at a read issued %0d cycles after the forward", t_req - start));
      end
    end
    model.only_state(CS_FAILED);
    model.enter_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h2) fail($sformatf("timeout: CSR_FAIL_CAUSE %08h", v));
    wait_answer(id_a);
    foreach (dev.snoops[i]) if (dev.snoops[i].line == a) late = dev.snoops[i];
    step("a late response in FAILED is discarded");
    dev.stalled.delete();
    wait_cycles(50);
    recover();
    forget_views();
    set_timeout(0);

    step("R3: reuse the entry of the timed-out snoop with a new generation, then send its late response");
    go_online();
    for (int i = 0; i < 40; i++) lines.push_back(make_line(1, 100 + i, 64'h7100 + i));
    grant_all(lines, 500);
    foreach (lines[i]) dev.stalled[lines[i]] = 1;
    foreach (lines[i]) host_send(OP_SNP_CUR, lines[i]);
    wait_cycles(300);
    begin
      bit reused = 0;
      foreach (model.open_tags[t]) begin
        if (t[4:0] == late.tag[4:0] && t[10:9] == late.tag[10:9]) begin
          reused = 1;
          if (t[8:5] == late.tag[8:5]) fail($sformatf("R3: entry %0d reused with the same generation %0d after the fail handling freed it", t[4:0], t[8:5]));
        end
      end
      if (!reused) fail($sformatf("R3: entry of tag %03h not in use with 40 snoops open in its slice", late.tag));
    end
    dev.push_msg(OP_DRSP_I, late.tag, late.line, 0, 0, 0);
    wait_cycles(50);
    dev.stalled.delete();
    drain(5000, "R3");
    foreach (lines[i]) host_send(OP_SNP_INV, lines[i]);
    drain(5000, "R3 check");
    set_timeout(20'h1000);
    go_quiesced();
  endtask

  // The snoop to a, left unanswered, is timed from its own transfer while snoops and grants
  // to other lines of every slice are answered around it.
  task automatic timeout_under_traffic();
    bit [31:0] v;
    line_t a = make_line(0, 50, 64'h7300);
    line_t lines[$];
    line_t l;
    int id_a;
    bit [3:0] answer_a;
    bit [11:0] tag_a;
    longint start;
    longint t_req;
    int low_cycles;
    bit seen_failed;
    bit done;
    quiet_device();
    all_ready();
    go_online();
    set_timeout(20'h1000);
    for (int i = 0; i < 64; i++) lines.push_back(fresh_line(i % 4));
    grant_all(lines, 500);
    grant_all('{a}, 1000);
    dev.stalled[a] = 1;
    host_send(OP_SNP_DATA, a);
    wait_sent(a, id_a);
    wait_forwarded(id_a);
    start = model.reqs[id_a].forward_cycle;
    tag_a = model.reqs[id_a].tag;
    model.add_state(CS_FAILED);
    answer_a = 0;
    low_cycles = 0;
    seen_failed = 0;
    done = 0;
    fork
      while (!done) begin
        l = lines[$urandom_range(lines.size() - 1)];
        host_send(random_op(l, 300, 0), l);
        wait_cycles($urandom_range(5, 1));
      end
      while (!done) begin
        @(posedge core_clk);
        if (!dev_d2h_rsp_ready) low_cycles++;
      end
      while (answer_a == 0 && cycle < start + 4 * 4096) begin
        @(posedge core_clk);
        if (host_d2h_rsp_valid && host_d2h_rsp_ready && host_d2h_rsp_hdr[15:4] == tag_a) answer_a = host_d2h_rsp_hdr[3:0];
      end
      begin
        while (!seen_failed && cycle < start + 3 * 4096) begin
          t_req = cycle;
          read_state(v);
          if (v[2:0] == CS_FAILED) begin
            seen_failed = 1;
            if (cycle < start + 4096) fail($sformatf("timeout under traffic: FAILED read %0d cycles after the forward", cycle - start));
          end else if (t_req > start + 4096 + 3 + low_cycles + 4) begin
            fail($sformatf("timeout under traffic: %s at a read issued %0d cycles after the forward (%0d cycles of dev_d2h_rsp_ready low)",
                           v[2:0] == CS_ONLINE ? "ONLINE" : "not FAILED", t_req - start, low_cycles));
            break;
          end
        end
        done = 1;
      end
    join
    if (!seen_failed) begin
      csr_read(CSR_FAIL_CAUSE, v);
      fail($sformatf("timeout under traffic: not FAILED %0d cycles after the forward, CSR_FAIL_CAUSE %08h", cycle - start, v));
      model.only_state(CS_ONLINE);
      dev.stalled.delete();
      drain(5000, "timeout under traffic, after the miss");
      forget_views();
      return;
    end
    model.only_state(CS_FAILED);
    model.enter_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h2) fail($sformatf("timeout under traffic: CSR_FAIL_CAUSE %08h", v));
    if (answer_a != OP_HRSP_POISON) fail($sformatf("timeout under traffic: the snoop to the exclusive line answered %0h, expected OP_HRSP_POISON", answer_a));
    dev.stalled.delete();
    drain(5000, "timeout under traffic");
    recover();
    forget_views();
  endtask

  // The host stalls its data port while the device answers and evicts modified lines at once,
  // so the answered transactions wait inside the engine, not on the device.
  task automatic timeout_host_data_stall();
    bit [31:0] v;
    line_t lines[$];
    int ids[12];
    longint start;
    int answers_data;
    int answers_poison;
    int writebacks;
    bit done;
    quiet_device();
    all_ready();
    go_online();
    set_timeout(20'h1000);
    for (int i = 0; i < 16; i++) lines.push_back(make_line(2, 60 + i, 64'h7400 + i));
    grant_all(lines, 1000);
    foreach (lines[i]) dev.modify(lines[i]);
    hdata_block = 1;
    for (int i = 0; i < 12; i++) host_send(OP_SNP_INV, lines[i]);
    for (int i = 12; i < 16; i++) dev.evict(lines[i]);
    start = cycle;
    answers_data = 0;
    answers_poison = 0;
    writebacks = 0;
    done = 0;
    fork
      while (!done) begin
        @(posedge core_clk);
        if (host_d2h_rsp_valid && host_d2h_rsp_ready) begin
          if (host_d2h_rsp_hdr[3:0] == OP_HRSP_I_D) answers_data++;
          if (host_d2h_rsp_hdr[3:0] == OP_HRSP_POISON) answers_poison++;
          if (host_d2h_rsp_hdr[3:0] == OP_HWB_DIRTY) writebacks++;
        end
      end
    join_none
    for (int i = 0; i < 12; i++) begin
      wait_sent(lines[i], ids[i]);
    end
    while (cycle < start + 2 * 4096) begin
      read_state(v);
      if (v[2:0] != CS_ONLINE) begin
        bit [31:0] cause;
        csr_read(CSR_FAIL_CAUSE, cause);
        fail($sformatf("host data stall: CSR_STATE %08h CSR_FAIL_CAUSE %08h %0d cycles into the stall, with every device message taken",
                       v, cause, cycle - start));
        model.add_state(CS_FAILED);
        model.only_state(CS_FAILED);
        model.enter_failed();
        break;
      end
    end
    if (dev.rsp_q.size() != 0) fail($sformatf("host data stall: %0d device messages still waiting at the east port", dev.rsp_q.size()));
    hdata_block = 0;
    drain(5000, "host data stall");
    done = 1;
    foreach (ids[i]) if (model.req_waiting(ids[i])) fail($sformatf("host data stall: snoop %0d not answered", i));
    if (answers_data != 12 || answers_poison != 0 || writebacks != 4)
      fail($sformatf("host data stall: %0d OP_HRSP_I_D, %0d OP_HRSP_POISON and %0d OP_HWB_DIRTY, expected 12, 0 and 4",
                     answers_data, answers_poison, writebacks));
    read_state(v);
    if (v[2:0] != CS_ONLINE) begin
      fail($sformatf("host data stall: CSR_STATE %08h after the host took its data", v));
      recover();
    end
    forget_views();
  endtask

  // The device answers the snoop to a with a message with data and never sends the line.
  task automatic timeout_line_withheld();
    bit [31:0] v;
    int timeout = 382;
    line_t a = fresh_line(1);
    int id_a;
    bit [3:0] answer_a;
    bit [11:0] tag_a;
    longint start;
    longint t_req;
    bit seen_failed;
    bit done;
    string seen;
    quiet_device();
    all_ready();
    read_state(v);
    if (v[2:0] != CS_ONLINE) go_online();
    grant_all('{a}, 1000);
    dev.modify(a);
    dev.withheld[a] = 1;
    dev.invalidate_rate = 1000;
    dev.delay_min = 1;
    dev.delay_max = 1;
    set_timeout(20'(timeout));
    host_send(OP_SNP_DATA, a);
    wait_sent(a, id_a);
    wait_forwarded(id_a);
    start = model.reqs[id_a].forward_cycle;
    tag_a = model.reqs[id_a].tag;
    model.add_state(CS_FAILED);
    answer_a = 0;
    seen_failed = 0;
    done = 0;
    fork
      while (answer_a == 0 && !done) begin
        @(posedge core_clk);
        if (host_d2h_rsp_valid && host_d2h_rsp_ready && host_d2h_rsp_hdr[15:4] == tag_a) answer_a = host_d2h_rsp_hdr[3:0];
      end
    join_none
    wait_cycles(4);
    if (dev.rsp_q.size() != 0 || dev_rsp_count == 0 || last_dev_rsp_cycle < start)
      fail($sformatf("line withheld: the device message not taken %0d cycles after the forward", cycle - start));
    while (!seen_failed && cycle < start + 3 * timeout) begin
      t_req = cycle;
      read_state(v);
      if (v[2:0] == CS_FAILED) begin
        seen_failed = 1;
        if (cycle < start + timeout) fail($sformatf("line withheld: FAILED read %0d cycles after the forward, before %0d", cycle - start, timeout));
      end else if (t_req > start + timeout + 4) begin
        seen = v[2:0] == CS_ONLINE ? "ONLINE" : "not FAILED";
        fail($sformatf("line withheld: %s at a read issued %0d cycles after the forward, %0d after the device message",
                       seen, t_req - start, t_req - last_dev_rsp_cycle));
        break;
      end
    end
    if (!seen_failed) begin
      while (answer_a == 0 && cycle < start + 3 * timeout) @(posedge core_clk);
      csr_read(CSR_FAIL_CAUSE, v);
      seen = answer_a == 0 ? "unanswered" : "answered";
      fail($sformatf("line withheld: snoop %s and CSR_FAIL_CAUSE %08h %0d cycles after the forward", seen, v, cycle - start));
      // a fail command answers the snoop, so that the run can go on
      command(CMD_FAIL);
    end else begin
      model.only_state(CS_FAILED);
      model.enter_failed();
      csr_read(CSR_FAIL_CAUSE, v);
      if (v != 32'h2) fail($sformatf("line withheld: CSR_FAIL_CAUSE %08h", v));
    end
    wait_answer(id_a);
    drain(5000, "line withheld");
    done = 1;
    if (seen_failed && answer_a != OP_HRSP_POISON)
      fail($sformatf("line withheld: the snoop to the exclusive line answered %0h, expected OP_HRSP_POISON", answer_a));
    recover();
    forget_views();
    quiet_device();
    set_timeout(20'h1000);
  endtask

  // Staging is full of lines for the stalled host when four more snoops are forwarded. The
  // device offers each line before its message, so their messages wait at the device only
  // because staging cannot take their lines.
  task automatic timeout_line_first_host_stall();
    bit [31:0] v;
    int timeout = 443;
    int stall = 903;
    line_t lines[$];
    line_t further[$];
    int ids[$];
    int id;
    int base;
    int n;
    longint start;
    int answers_data;
    int answers_poison;
    bit failed;
    bit done;
    quiet_device();
    all_ready();
    read_state(v);
    if (v[2:0] != CS_ONLINE) go_online();
    for (int i = 0; i < 32; i++) lines.push_back(fresh_line(i % 4));
    for (int sl = 0; sl < 4; sl++) further.push_back(fresh_line(sl));
    grant_all(lines, 1000);
    grant_all(further, 1000);
    foreach (lines[i]) dev.modify(lines[i]);
    foreach (further[i]) dev.modify(further[i]);
    set_timeout(20'(timeout));
    dev.line_first = 1;
    // the answer counts below decide, so FAILED answers are left to them
    model.add_state(CS_FAILED);
    answers_data = 0;
    answers_poison = 0;
    failed = 0;
    done = 0;
    fork
      while (!done) begin
        @(posedge core_clk);
        if (host_d2h_rsp_valid && host_d2h_rsp_ready) begin
          if (host_d2h_rsp_hdr[3:0] == OP_HRSP_I_D) answers_data++;
          if (host_d2h_rsp_hdr[3:0] == OP_HRSP_POISON) answers_poison++;
        end
      end
    join_none

    // host data stalled
    hdata_block = 1;
    start = cycle;
    fork
      begin
        wait_cycles(stall);
        hdata_block = 0;
      end
    join_none
    base = dev_rsp_count;
    foreach (lines[i]) host_send(OP_SNP_INV, lines[i]);
    n = 0;
    while (dev_rsp_count < base + 32 && n < 500) begin
      @(posedge core_clk);
      n++;
    end
    @(posedge core_clk);
    if (dev_rsp_count < base + 32) fail($sformatf("line first: %0d of 32 device messages taken %0d cycles into the stall", dev_rsp_count - base, cycle - start));
    if (dev_d2h_data_ready) fail($sformatf("line first: dev_d2h_data_ready high with 32 lines for the stalled host, %0d cycles into the stall", cycle - start));

    // four more snoops, one per slice
    foreach (further[i]) host_send(OP_SNP_INV, further[i]);
    foreach (further[i]) begin
      wait_sent(further[i], id);
      ids.push_back(id);
    end
    foreach (ids[i]) wait_forwarded(ids[i]);
    if (dev.rsp_q.size() != 4) fail($sformatf("line first: %0d device messages waiting after the four forwards, expected 4", dev.rsp_q.size()));
    while (hdata_block) begin
      read_state(v);
      if (v[2:0] != CS_ONLINE) begin
        bit [31:0] cause;
        csr_read(CSR_FAIL_CAUSE, cause);
        fail($sformatf("line first: CSR_STATE %08h CSR_FAIL_CAUSE %08h %0d cycles into the stall, %0d after the first of the four forwards",
                       v, cause, cycle - start, cycle - model.reqs[ids[0]].forward_cycle));
        failed = 1;
        model.only_state(CS_FAILED);
        model.enter_failed();
        break;
      end
    end
    wait (!hdata_block);
    drain(5000, "line first");
    done = 1;
    if (answers_data != 36 || answers_poison != 0)
      fail($sformatf("line first: %0d OP_HRSP_I_D and %0d OP_HRSP_POISON, expected 36 and 0", answers_data, answers_poison));
    dev.line_first = 0;
    set_timeout(20'h1000);
    if (!failed) begin
      read_state(v);
      if (v[2:0] != CS_ONLINE) begin
        fail($sformatf("line first: CSR_STATE %08h after the host took its data", v));
        failed = 1;
        model.only_state(CS_FAILED);
        model.enter_failed();
      end else begin
        model.only_state(CS_ONLINE);
      end
    end
    if (failed) recover();
    forget_views();
  endtask

  // Lines must reach the engine in the order of their messages, so staging is filled before the
  // snoop to w is answered and the message of w waits in the east port registers with its line
  // withheld. The timeout counts only the cycles in which staging could take that line.
  task automatic timeout_line_withheld_host_stall();
    bit [31:0] v;
    int timeout = 417;
    int stall = 600;
    line_t lines[$];
    line_t w;
    int id_w;
    int base;
    int n;
    longint start;
    longint t_req;
    int low_cycles;
    int low_at_req;
    bit seen_failed;
    bit done;
    string seen;
    quiet_device();
    all_ready();
    read_state(v);
    if (v[2:0] != CS_ONLINE) go_online();
    for (int i = 0; i < 32; i++) lines.push_back(fresh_line(i % 4));
    w = fresh_line(0);
    grant_all(lines, 1000);
    grant_all('{w}, 1000);
    foreach (lines[i]) dev.modify(lines[i]);
    dev.modify(w);
    dev.withheld[w] = 1;
    set_timeout(20'(timeout));
    model.add_state(CS_FAILED);

    // staging filled for the stalled host
    hdata_block = 1;
    base = dev_rsp_count;
    foreach (lines[i]) host_send(OP_SNP_INV, lines[i]);
    n = 0;
    while (dev_rsp_count < base + 32 && n < 500) begin
      @(posedge core_clk);
      n++;
    end
    @(posedge core_clk);
    if (dev_rsp_count < base + 32) fail($sformatf("line withheld, host stall: %0d of 32 device messages taken", dev_rsp_count - base));
    if (dev_d2h_data_ready) fail("line withheld, host stall: dev_d2h_data_ready high with 32 lines for the stalled host");

    // snoop to w, its message taken and its line withheld
    host_send(OP_SNP_INV, w);
    wait_sent(w, id_w);
    wait_forwarded(id_w);
    start = model.reqs[id_w].forward_cycle;
    low_cycles = 0;
    seen_failed = 0;
    done = 0;
    fork
      while (!done) begin
        @(posedge core_clk);
        if (!dev_d2h_data_ready) low_cycles++;
      end
      begin
        wait_cycles(stall);
        hdata_block = 0;
      end
    join_none
    wait_cycles(4);
    if (dev.rsp_q.size() != 0) fail($sformatf("line withheld, host stall: the message of w not taken %0d cycles after the forward", cycle - start));
    while (!seen_failed && cycle < start + 3 * timeout + stall) begin
      t_req = cycle;
      low_at_req = low_cycles;
      read_state(v);
      if (v[2:0] == CS_FAILED) begin
        seen_failed = 1;
        if (cycle < start + timeout + low_cycles)
          fail($sformatf("line withheld, host stall: FAILED read %0d cycles after the forward, before %0d (%0d cycles of dev_d2h_data_ready low)",
                         cycle - start, timeout + low_cycles, low_cycles));
      end else if (t_req > start + timeout + 4 + low_at_req) begin
        seen = v[2:0] == CS_ONLINE ? "ONLINE" : "not FAILED";
        fail($sformatf("line withheld, host stall: %s at a read issued %0d cycles after the forward (%0d cycles of dev_d2h_data_ready low)",
                       seen, t_req - start, low_at_req));
        break;
      end
    end
    done = 1;
    if (low_cycles < stall / 2) fail($sformatf("line withheld, host stall: dev_d2h_data_ready low for only %0d cycles", low_cycles));
    wait (!hdata_block);
    if (!seen_failed) begin
      csr_read(CSR_FAIL_CAUSE, v);
      fail($sformatf("line withheld, host stall: not FAILED %0d cycles after the forward, CSR_FAIL_CAUSE %08h", cycle - start, v));
      // a fail command answers the snoop, so that the run can go on
      command(CMD_FAIL);
    end else begin
      model.only_state(CS_FAILED);
      model.enter_failed();
      csr_read(CSR_FAIL_CAUSE, v);
      if (v != 32'h2) fail($sformatf("line withheld, host stall: CSR_FAIL_CAUSE %08h", v));
    end
    drain(5000, "line withheld, host stall");
    recover();
    forget_views();
    set_timeout(20'h1000);
  endtask

  // Every tracker entry of every slice opens and is answered under a short timeout, so a
  // response that stopped the wrong entry's count would fail the engine after the traffic.
  task automatic timeout_every_entry();
    bit [31:0] v;
    line_t lines[$];
    quiet_device();
    all_ready();
    read_state(v);
    if (v[2:0] != CS_ONLINE) go_online();
    for (int i = 0; i < 96; i++) lines.push_back(fresh_line(i % 4));
    grant_all(lines, 500);
    set_timeout(300);
    dev.delay_min = 40;
    dev.delay_max = 80;
    for (int round = 0; round < 3; round++) begin
      foreach (lines[i]) host_send(OP_SNP_CUR, lines[i]);
      drain(20000, "every tracker entry");
    end
    wait_cycles(1000);
    read_state(v);
    if (v[2:0] != CS_ONLINE) begin
      bit [31:0] cause;
      csr_read(CSR_FAIL_CAUSE, cause);
      fail($sformatf("every tracker entry answered: CSR_STATE %08h CSR_FAIL_CAUSE %08h 1,000 cycles after the last answer", v, cause));
      model.add_state(CS_FAILED);
      model.only_state(CS_FAILED);
      model.enter_failed();
      recover();
    end
    quiet_device();
    set_timeout(20'h1000);
    forget_views();
  endtask

  // SEC-DED
  task automatic test_ecc();
    bit [31:0] v;
    line_t l;
    line_t l2;
    line_t others[$];
    int id;
    quiet_device();
    all_ready();
    set_timeout(0);

    step("single-bit error in ONLINE");
    go_online();
    l = make_line(1, 10, 64'h8000);
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b0, 6'd0, 6'd5, 2'd1, 1'b1});
    grant_all('{l}, 1000);
    csr_read(CSR_ECC_INJECT, v);
    if (v[0]) fail("ECC_INJECT still armed after a filter write in its slice");
    host_send(OP_SNP_DATA, l);
    drain(2000, "single ONLINE");
    wait_cycles(20);
    host_send(OP_SNP_CUR, l);
    drain(2000, "single ONLINE again");
    csr_read(CSR_ECC_COUNT, v);
    if (v != 1) fail($sformatf("CSR_ECC_COUNT %0d after one single-bit error", v));
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("single-bit error changed the state: %08h", v));

    step("single-bit error in QUIESCING, written by a snoop response");
    l2 = make_line(2, 20, 64'h8001);
    for (int i = 0; i < 30; i++) others.push_back(make_line(i % 2 == 0 ? 0 : 3, 50 + i, 64'h8100 + i));
    grant_all(others, 500);
    grant_all('{l2}, 1000);
    dev.stalled[l2] = 1;
    host_send(OP_SNP_DATA, l2);
    wait_sent(l2, id);
    wait_forwarded(id);
    command(CMD_QUIESCE);
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b0, 6'd0, 6'd37, 2'd2, 1'b1});
    wait_cycles(400);
    dev.stalled.delete();
    wait_state(CS_QUIESCED, 300, v);
    model.only_state(CS_QUIESCED);
    model.quiet = 1;
    if (dev.count_held() != 0) fail("single-bit error in QUIESCING: device still holds lines at QUIESCED");
    csr_read(CSR_ECC_COUNT, v);
    if (v != 2) fail($sformatf("CSR_ECC_COUNT %0d after two single-bit errors", v));
    drain(2000, "single QUIESCING");
    forget_views();

    step("R5 in QUIESCING: double-bit error written by a snoop response, found by the walker");
    go_online();
    others.delete();
    for (int i = 0; i < 30; i++) others.push_back(make_line(i % 2 == 0 ? 0 : 3, 90 + i, 64'h8200 + i));
    grant_all(others, 500);
    l2 = make_line(2, 20, 64'h8002);
    grant_all('{l2}, 1000);
    dev.stalled[l2] = 1;
    host_send(OP_SNP_DATA, l2);
    wait_sent(l2, id);
    wait_forwarded(id);
    command(CMD_QUIESCE);
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b1, 6'd50, 6'd3, 2'd2, 1'b1});
    wait_cycles(200);
    dev.stalled.delete();
    model.poison_set(2, 20);
    model.add_state(CS_FAILED);
    wait_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h4) fail($sformatf("double-bit error: CSR_FAIL_CAUSE %08h", v));
    csr_read(CSR_ECC_LOG, v);
    if (v[0] != 1 || v[2:1] != 2 || v[12:5] != 20) fail($sformatf("double-bit error in slice 2 set 20: CSR_ECC_LOG %08h", v));
    host_send(OP_SNP_DATA, l2);
    host_send(OP_SNP_INV, make_line(2, 20, 64'h8003));
    host_send(OP_GNT_E, make_line(2, 20, 64'h8004));
    host_send(OP_SNP_CUR, make_line(2, 21, 64'h8005));
    drain(2000, "R5 QUIESCING");
    recover();
    forget_views();

    step("the poisoned set survives recovery, and the pinned way does not fail the engine again");
    if (recovery_failed) begin
      $display("skipped: recovery did not end, and the core reset cleared the poisoned set");
      model.poisoned_set.delete();
    end
    go_online();
    host_send(OP_SNP_DATA, make_line(2, 20, 64'h8006));
    host_send(OP_GNT_E, make_line(2, 20, 64'h8007));
    host_send(OP_GNT_S, make_line(2, 21, 64'h8008));
    drain(2000, "poisoned set after recovery");
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("a pinned way moved the engine out of ONLINE again: CSR_STATE %08h", v));
    csr_read(CSR_ECC_LOG, v);
    if (!recovery_failed && (v[0] != 1 || v[2:1] != 2 || v[12:5] != 20)) fail($sformatf("CSR_ECC_LOG changed: %08h", v));
    go_quiesced();
    forget_views();

    step("R5 in ONLINE after a core reset: the snoop that finds the error is answered poisoned");
    core_reset();
    wait_ready();
    go_online();
    l = make_line(1, 30, 64'h8010);
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b1, 6'd40, 6'd3, 2'd1, 1'b1});
    grant_all('{l}, 1000);
    model.poison_set(1, 30);
    model.add_state(CS_FAILED);
    host_send(OP_SNP_DATA, l);
    drain(2000, "R5 ONLINE");
    wait_failed();
    csr_read(CSR_ECC_LOG, v);
    if (v[0] != 1 || v[2:1] != 1 || v[12:5] != 30) fail($sformatf("double-bit error in slice 1 set 30: CSR_ECC_LOG %08h", v));
    host_send(OP_SNP_CUR, make_line(1, 30, 64'h8011));
    drain(2000, "R5 ONLINE after");
    recover();
    forget_views();

    single_bits();
    for (int s = 0; s < 4; s++) begin
      if (s != 2) poisoned_list(s);
    end

    // The error is written by a grant and first found by the walk of a recovery, which is the only
    // read of its set. The second recovery walk must then find the way pinned.
    step("double-bit error first found by the recovery walk, then a second recovery");
    core_reset();
    wait_ready();
    go_online();
    l = make_line(3, 40, 64'h8800);
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b1, 6'd33, 6'd12, 2'd3, 1'b1});
    grant_all('{l}, 0);
    model.poison_set(3, 40);
    command(CMD_FAIL);
    dev_link_up = 0;
    repeat (4) @(posedge core_clk);
    dev.reset();
    command(CMD_RECOVER);
    model.add_state(CS_FAILED);
    wait_state(CS_FAILED, 100, v);
    model.only_state(CS_FAILED);
    model.enter_failed();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 32'h4) fail($sformatf("double-bit error found by the recovery walk: CSR_FAIL_CAUSE %08h", v));
    recover();
    forget_views();
    go_online();
    host_send(OP_SNP_CUR, make_line(3, 40, 64'h8801));
    host_send(OP_SNP_CUR, make_line(3, 41, 64'h8802));
    drain(2000, "pinned by the recovery walk");
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("way 0 of slice 3 set 40 failed the engine again: CSR_STATE %08h", v));
    go_quiesced();
    forget_views();
    set_timeout(20'h1000);
  endtask

  // a single-bit error in each bit of the word of way 2, written by a grant and found by the next snoop
  task automatic single_bits();
    bit [31:0] v;
    line_t fill[$];
    step("single-bit error in each of the 64 bits of way 2 in slice 0");
    core_reset();
    wait_ready();
    go_online();
    fill.push_back(make_line(0, 230, 64'h8600));
    fill.push_back(make_line(0, 230, 64'h8601));
    grant_all(fill, 1000);
    for (int b = 0; b < 64; b++) begin
      line_t x = make_line(0, 230, 64'h8700 + b);
      int id;
      csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b0, 6'd0, 6'(b), 2'd0, 1'b1});
      host_send(OP_GNT_E, x);
      wait_sent(x, id);
      wait_answer(id);
      host_send(OP_SNP_INV, x);
      wait_sent(x, id);
      wait_answer(id);
      if (!model.req_forwarded(id)) fail($sformatf("snoop to line %012h with bit %0d of its filter word flipped not forwarded", x, b));
    end
    drain(2000, "single bits");
    csr_read(CSR_ECC_COUNT, v);
    if (v != 64) fail($sformatf("CSR_ECC_COUNT %0d after 64 single-bit errors", v));
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("single-bit errors changed the state: %08h", v));
    go_quiesced();
    forget_views();
  endtask

  // double-bit errors in way 0 of sets 60, 67 and 74, then 81 and 88, which overflow the list
  task automatic poisoned_list(int s);
    bit [31:0] v;
    step($sformatf("poisoned list of slice %0d: three sets listed, then overflow", s));
    core_reset();
    wait_ready();
    go_online();
    for (int i = 0; i < 2; i++) poison_grant(s, i);
    poison_two_ways(s);
    model.add_state(CS_FAILED);
    for (int i = 0; i < 3; i++) begin
      model.poison_set(s, 60 + i * 7);
      host_send(OP_SNP_DATA, make_line(s, 60 + i * 7, 64'h8400 + i));
      drain(2000, "poisoned list");
    end
    wait_failed();

    // only the listed sets answer poisoned
    for (int set = 0; set < 256; set++) send(OP_SNP_CUR, fresh_line(s, set));
    drain(3000, "listed sets");
    csr_read(CSR_ECC_LOG, v);
    if (v != {19'd0, 8'd60, 2'd0, 2'(s), 1'b1}) fail($sformatf("first double-bit error in slice %0d way 0 set 60: CSR_ECC_LOG %08h", s, v));
    csr_read(CSR_ECC_INJECT, v);
    if (v[0]) fail($sformatf("slice %0d: ECC_INJECT still armed after set 74 was read with a single-bit error in way 1", s));
    recover();
    forget_views();

    // pinned ways are found again without a new failure, and the list still holds exactly sets 60, 67 and 74
    go_online();
    for (int i = 0; i < 3; i++) host_send(OP_SNP_DATA, fresh_line(s, 60 + i * 7));
    host_send(OP_GNT_E, fresh_line(s, 67));
    drain(2000, "pinned ways");
    for (int set = 0; set < 256; set++) send(OP_SNP_CUR, fresh_line(s, set));
    drain(3000, "listed sets after recovery");
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("slice %0d: a pinned way moved the engine out of ONLINE: CSR_STATE %08h", s, v));

    // set 81 fills the list, and the recovery walk must find its way pinned
    poison_grant(s, 3);
    model.add_state(CS_FAILED);
    model.poison_set(s, 81);
    host_send(OP_SNP_DATA, make_line(s, 81, 64'h8403));
    drain(2000, "poisoned list");
    wait_failed();

    // four sets listed is a full list, not an overflow
    wait_cycles(20);
    host_send(OP_SNP_CUR, fresh_line(s, 200));
    host_send(OP_SNP_INV, fresh_line(s, 3));
    drain(2000, "full list");
    recover();
    forget_views();

    // set 88 overflows the list
    go_online();
    poison_grant(s, 4);
    model.add_state(CS_FAILED);
    model.poison_set(s, 88);
    host_send(OP_SNP_DATA, make_line(s, 88, 64'h8404));
    drain(2000, "poisoned list");
    model.poison_slice(s);
    wait_failed();
    host_send(OP_SNP_DATA, make_line(s, 200, 64'h8500));
    host_send(OP_SNP_INV, make_line(s, 3, 64'h8501));
    host_send(OP_SNP_CUR, make_line((s + 1) % 4, 3, 64'h8502));
    drain(2000, "every set poisoned");
    csr_read(CSR_ECC_LOG, v);
    if (v != {19'd0, 8'd60, 2'd0, 2'(s), 1'b1}) fail($sformatf("CSR_ECC_LOG changed by later errors in slice %0d: %08h", s, v));
    recover();
    forget_views();
  endtask

  // Set 74 gets its errors from snoop responses, which write without a lookup: way 0 double, way 1
  // single. The lookup that finds way 0 corrects way 1, and that write-back takes a second double-bit
  // error, so the next read of the set finds a new error in a set that is already listed.
  task automatic poison_two_ways(int s);
    bit [31:0] v;
    line_t first = make_line(s, 74, 64'h8410);
    line_t second = make_line(s, 74, 64'h8411);
    int first_id;
    int second_id;
    grant_all('{first, second}, 1000);
    dev.stalled[first] = 1;
    dev.stalled[second] = 1;
    host_send(OP_SNP_DATA, first);
    wait_sent(first, first_id);
    host_send(OP_SNP_DATA, second);
    wait_sent(second, second_id);
    wait_forwarded(first_id);
    wait_forwarded(second_id);

    // way 0 double
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b1, 6'd22, 6'd2, 2'(s), 1'b1});
    dev.stalled.delete(first);
    wait_answer(first_id);
    csr_read(CSR_ECC_INJECT, v);
    if (v[0]) fail($sformatf("ECC_INJECT still armed after the response to way 0 of set 74 in slice %0d", s));

    // way 1 single
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b0, 6'd0, 6'd9, 2'(s), 1'b1});
    dev.stalled.delete(second);
    wait_answer(second_id);
    csr_read(CSR_ECC_INJECT, v);
    if (v[0]) fail($sformatf("ECC_INJECT still armed after the response to way 1 of set 74 in slice %0d", s));

    // for the correction write-back of way 1
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b1, 6'd31, 6'd30, 2'(s), 1'b1});
  endtask

  task automatic poison_grant(int s, int i);
    bit [31:0] v;
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b1, 6'(20 + i), 6'(i), 2'(s), 1'b1});
    grant_all('{make_line(s, 60 + i * 7, 64'h8400 + i)}, 1000);
    csr_read(CSR_ECC_INJECT, v);
    if (v[0]) fail($sformatf("ECC_INJECT still armed after grant %0d in slice %0d", i, s));
  endtask

  // resets
  task automatic random_traffic(int n, int pool = 64);
    line_t lines[$];
    for (int i = 0; i < pool; i++) lines.push_back(make_line(i % 4, $urandom_range(255), 64'h9000 + fresh_tag + i));
    fresh_tag += pool;
    for (int i = 0; i < n; i++) begin
      line_t l = lines[$urandom_range(pool - 1)];
      host_send(random_op(l), l);
    end
  endtask

  task automatic test_reset();
    bit [31:0] v;
    bit [31:0] rdata;
    bit err;
    dev.evict_rate = 2;
    dev.modify_rate = 20;

    step("commands are refused during the reset-time invalidation");
    core_reset();
    wait_cycles(20);
    csr_access(0, CSR_STATE, 0, v, err);
    if (!err && v != 32'h0000_1008) fail($sformatf("CSR_STATE during the reset-time invalidation %08h, expected 00001008", v));
    command(CMD_REJOIN, 1);
    command(CMD_FAIL, 1);
    wait_ready();

    step("core reset alone in mid-traffic, with a register access during it");
    go_online();
    set_timeout(20'h0777);
    random_traffic(400);
    wait_cycles(200);
    fork
      core_reset();
      begin
        #(40);
        csr_access(0, CSR_ID, 0, rdata, err);
        if (!err || rdata != 0) fail($sformatf("register read during core reset: error %0d data %08h", err, rdata));
      end
    join
    send(OP_SNP_DATA, fresh_line(0));
    begin
      // dirty eviction offered from the first cycle
      line_t stale = fresh_line(1);
      dev.lines[stale] = '{state: 2'd3, since: cycle, data_in: 1, version: 1, d0: '1, d1: '0, p0: 0, p1: 0};
      dev.held.push_back(stale);
      dev.evict(stale);
    end
    csr_access(0, CSR_ID, 0, rdata, err);
    if (!err && rdata != QRE_ID) fail($sformatf("CSR_ID read right after core reset: %08h", rdata));
    wait_ready();
    forget_views();
    drain(2000, "after core reset");
    csr_read(CSR_TIMEOUT, v);
    if (v != 32'h1000) fail($sformatf("CSR_TIMEOUT not reset by core reset: %08h", v));
    csr_read(CSR_STATE, v);
    if (v != 32'h1000) fail($sformatf("CSR_STATE after core reset %08h", v));

    step("register reset alone in mid-traffic");
    go_online();
    random_traffic(600);
    wait_cycles(100);
    reg_reset();
    csr_ack_extra = 3;
    csr_read(CSR_ID, v);
    csr_ack_extra = 0;
    if (v != QRE_ID) fail($sformatf("CSR_ID after register reset %08h", v));
    csr_read(CSR_STATE, v);
    if (v[2:0] != CS_ONLINE) fail($sformatf("register reset changed the containment state: %08h", v));
    drain(10000, "register reset");

    step("each reset at its minimum length in each cycle of a register write");
    for (int both = 0; both < 3; both++) begin
      for (int k = 0; k < 14; k++) reset_in_transfer(both, k);
    end

    step("core reset from QUIESCING and from FAILED");
    go_online();
    random_traffic(200);
    wait_cycles(50);
    command(CMD_QUIESCE);
    core_reset(RESET_NS, 1);
    forget_views();
    wait_ready();
    drain(5000, "after core reset in QUIESCING");
    csr_read(CSR_STATE, v);
    if (v != 32'h1000) fail($sformatf("CSR_STATE after core reset in QUIESCING %08h", v));
    go_online();
    random_traffic(200);
    command(CMD_FAIL);
    core_reset();
    forget_views();
    wait_ready();
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 0) fail($sformatf("CSR_FAIL_CAUSE after core reset %08h", v));
    go_online();
    random_traffic(200);
    drain(5000, "after resets");
    go_quiesced();

    step("a register access in each of the first reg_clk cycles after each reset");
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k < 4; k++) access_after_reset(which, k);
    end

    step("host and device ports offered a transfer from the first cycle after a core reset");
    ports_after_core_reset();

    step("core reset at its minimum length in each core_clk cycle of a register read");
    crossing_sweep(1, 0);

    step("resets at their minimum length from random states");
    for (int round = 0; round < 8; round++) reset_from_random_state(round);
  endtask

  int window_hits = 0;

  // which: 0 register reset, 1 core reset, 2 both
  task automatic crossing_sweep(int which, bit write);
    int span;
    crossing_span(span);
    $display("reset in crossing: an undisturbed read spans %0d core cycles with the margin", span);
    window_hits = 0;
    for (int j = 0; j <= span; j++) reset_in_crossing(which, j, write);
    if (which == 1) $display("reset in crossing: %0d core resets landed in the four reg_clk cycles before the answer was captured", window_hits);
  endtask

  // which: 0 register reset, 1 core reset, 2 both
  task automatic access_after_reset(int which, int k);
    bit [31:0] v;
    bit [31:0] r;
    bit e;
    bit [31:0] value = 32'h300 + 32'(which) * 16 + 32'(k);
    fork
      if (which != 0) core_reset(RESET_NS, which == 2);
      if (which == 0) reg_reset();
    join
    repeat (k) @(posedge reg_clk);
    if (k > 0) #(0.5);
    csr_ack_extra = (which != 1) ? 3 : 0;
    csr_access_now(1, CSR_TIMEOUT, value, r, e);
    csr_ack_extra = 0;
    if (which == 0 && e) fail($sformatf("write in reg_clk cycle %0d after a register reset refused", k + 1));
    if (which != 0) begin
      wait_ready();
      forget_views();
    end
    csr_read(CSR_TIMEOUT, v);
    if (!e && v != value) fail($sformatf("write in reg_clk cycle %0d after reset %0d served but CSR_TIMEOUT reads %08h", k + 1, which, v));
    if (e && v != 32'h1000) fail($sformatf("write in reg_clk cycle %0d after reset %0d refused but CSR_TIMEOUT reads %08h", k + 1, which, v));
    csr_write_reg(CSR_TIMEOUT, 32'h1000);
  endtask

  // A snoop to a line held before the reset and a dirty eviction are offered from the first cycle
  // after the release. Each must be taken in the first cycle that its port is ready, and the snoop
  // must find an empty filter in QUIESCED.
  task automatic ports_after_core_reset();
    line_t held = make_line(2, 44, 64'h9a00);
    line_t stale = fresh_line(3);
    longint ready_cycle = -1;
    longint rsp_ready_cycle = -1;
    longint taken_cycle = -1;
    longint rsp_taken_cycle = -1;
    int id;
    go_online();
    grant_all('{held}, 1000);
    fork
      core_reset();
      begin
        #(50);
        send(OP_SNP_DATA, held);
      end
    join
    dev.lines[stale] = '{state: 2'd3, since: cycle, data_in: 1, version: 1, d0: '1, d1: '0, p0: 0, p1: 0};
    dev.held.push_back(stale);
    dev.evict(stale);
    repeat (2) @(posedge core_clk);
    if (!host_h2d_req_valid || !dev_d2h_rsp_valid) fail("host request or eviction not offered in the first cycle after the core reset");
    while ((taken_cycle < 0 || rsp_taken_cycle < 0) && cycle - core_release_cycle < 400) begin
      @(posedge core_clk);
      if (host_h2d_req_ready && ready_cycle < 0) ready_cycle = cycle;
      if (dev_d2h_rsp_ready && rsp_ready_cycle < 0) rsp_ready_cycle = cycle;
      if (host_h2d_req_valid && host_h2d_req_ready && taken_cycle < 0) taken_cycle = cycle;
      if (dev_d2h_rsp_valid && dev_d2h_rsp_ready && rsp_taken_cycle < 0) rsp_taken_cycle = cycle;
    end
    if (taken_cycle != ready_cycle) fail($sformatf("host request offered since the release taken in cycle %0d, ready from %0d", taken_cycle, ready_cycle));
    if (rsp_taken_cycle != rsp_ready_cycle) fail($sformatf("eviction offered since the release taken in cycle %0d, ready from %0d", rsp_taken_cycle, rsp_ready_cycle));
    wait_ready();
    forget_views();
    id = last_id(held);
    if (!answered(id) || model.req_forwarded(id)) fail($sformatf("first snoop after the core reset to line %012h not answered from an empty filter", held));
  endtask

  // core_clk cycles from the rise of csr_req to the fall of csr_ack in an undisturbed read, plus two
  task automatic crossing_span(output int span);
    bit [31:0] r;
    bit e;
    realtime t_req;
    fork
      csr_access(0, CSR_ID, 0, r, e);
      begin
        @(posedge csr_req);
        t_req = $realtime;
      end
    join
    span = int'((ack_fall_time - t_req) / period_ns) + 2;
  endtask

  // which: 0 register reset, 1 core reset, 2 both. The reset is asserted 0.3 ns after the j-th
  // core_clk edge that follows the rise of csr_req.
  task automatic reset_in_crossing(int which, int j, bit write);
    bit [31:0] earlier;
    bit [31:0] v;
    bit [31:0] r;
    bit e;
    bit [31:0] value = 32'h500 + 32'(j);
    realtime t_req;
    realtime t_reset;
    realtime t_capture;
    earlier = 32'h1000;
    t_capture = -1;
    fork
      begin
        csr_access(write, write ? CSR_TIMEOUT : CSR_ID, value, r, e, which == 1);
        if (ack_rise_time > t_req) t_capture = ack_rise_time;
      end
      begin
        @(posedge csr_req);
        t_req = $realtime;
        repeat (j) @(posedge core_clk);
        #(0.3);
        t_reset = $realtime;
        if (which == 0) reg_reset(RESET_NS, 0);
        else core_reset(RESET_NS, which == 2, 0);
      end
    join
    if (which == 1) begin
      // a core reset in the four reg_clk cycles before the capture can come after the core
      // domain has completed the read, which is then answered with its result
      if (t_capture >= 0 && t_reset >= t_capture) begin
        if (e || r != QRE_ID) fail($sformatf("read cut %0d core cycles in by a core reset after its capture: error %0d data %08h", j, e, r));
      end else if (t_capture >= 0 && t_capture - t_reset <= 4 * reg_period_ns) begin
        window_hits++;
        if (!(!e && r == QRE_ID) && !(e && r == 0)) fail($sformatf("read cut %0d core cycles in by a core reset: error %0d data %08h, neither its result nor a refusal", j, e, r));
      end else if (!e || r != 0) begin
        fail($sformatf("read cut %0d core cycles in by a core reset: error %0d data %08h, expected a refusal", j, e, r));
      end
    end
    if (which != 0) begin
      wait_ready();
      forget_views();
    end
    csr_ack_extra = 3;
    csr_read(CSR_TIMEOUT, v);
    csr_ack_extra = 0;
    if (which != 0 && v != 32'h1000) fail($sformatf("CSR_TIMEOUT after reset %0d at core cycle %0d of an access: %08h", which, j, v));
    if (which == 0 && v != earlier && v != value) fail($sformatf("register reset at core cycle %0d of a write: CSR_TIMEOUT %08h, neither %08h nor %08h", j, v, earlier, value));
    if (v != 32'h1000) csr_write_reg(CSR_TIMEOUT, 32'h1000);
  endtask

  // registers after a core reset
  task automatic check_core_registers(string where);
    bit [31:0] v;
    csr_read(CSR_STATE, v);
    if (v != 32'h0000_1000) fail($sformatf("%s: CSR_STATE %08h", where, v));
    csr_read(CSR_TIMEOUT, v);
    if (v != 32'h0000_1000) fail($sformatf("%s: CSR_TIMEOUT %08h", where, v));
    csr_read(CSR_FAIL_CAUSE, v);
    if (v != 0) fail($sformatf("%s: CSR_FAIL_CAUSE %08h", where, v));
    csr_read(CSR_ECC_INJECT, v);
    if (v != 0) fail($sformatf("%s: CSR_ECC_INJECT %08h", where, v));
    csr_read(CSR_ECC_LOG, v);
    if (v != 0) fail($sformatf("%s: CSR_ECC_LOG %08h", where, v));
    csr_read(CSR_ECC_COUNT, v);
    if (v != 0) fail($sformatf("%s: CSR_ECC_COUNT %08h", where, v));
    csr_read(CSR_QUEUE, v);
    if (v != 0) fail($sformatf("%s: CSR_QUEUE %08h", where, v));
  endtask

  // kind: 0 core reset, 1 register reset, 2 both together, 3 both with the register reset up to 60 ns later
  task automatic reset_from_random_state(int round);
    bit [31:0] v;
    bit [31:0] before_state;
    bit [31:0] before_timeout;
    bit [31:0] r;
    bit e;
    line_t held[$];
    line_t k = fresh_line($urandom_range(3));
    int kind = $urandom_range(3);
    int start = $urandom_range(3);
    int in_flight = $urandom_range(1);
    bit [19:0] timeout = ($urandom_range(3) == 0) ? 20'd0 : 20'($urandom_range(20'hfffff, 20'h800));
    string where = $sformatf("round %0d, reset kind %0d from start %0d", round, kind, start);
    step(where);
    host_rsp_stall = $urandom_range(300);
    host_data_stall = $urandom_range(300);
    dev_req_stall = $urandom_range(300);
    dev_rsp_gap = $urandom_range(300);
    dev.delay_max = $urandom_range(20);
    dev.evict_rate = $urandom_range(5);
    dev.modify_rate = $urandom_range(50);

    // start state: 0 ONLINE, 1 QUIESCING held open by a recall, 2 FAILED, 3 QUIESCED with parked grants
    set_timeout(timeout);
    csr_write_reg(CSR_ECC_INJECT, {16'h0, 1'b0, 6'($urandom_range(63)), 6'($urandom_range(63)), 2'($urandom_range(3)), 1'b0});
    go_online();
    for (int i = 0; i < 12; i++) held.push_back(fresh_line(i % 4));
    grant_all(held, 500);
    grant_all('{k}, 1000);
    random_traffic(100 + $urandom_range(200));
    case (start)
      1: begin
        dev.stalled[k] = 1;
        wait_cycles($urandom_range(100));
        command(CMD_QUIESCE);
      end
      2: begin
        wait_cycles($urandom_range(100));
        command(CMD_FAIL);
      end
      3: begin
        drain(20000, "random start");
        go_quiesced();
        for (int i = 0; i < 20; i++) host_send(OP_GNT_E, fresh_line(i % 4));
      end
      default: ;
    endcase
    wait_cycles($urandom_range(300));
    csr_read(CSR_STATE, before_state);
    csr_read(CSR_TIMEOUT, before_timeout);

    // nothing may park after the reset, so that CSR_QUEUE must read 0
    host_block = 1;
    fork
      case (kind)
        0: core_reset();
        1: reg_reset();
        2: core_reset(RESET_NS, 1);
        default: fork
          core_reset();
          begin
            #($urandom_range(60));
            reg_reset(RESET_NS, 0);
          end
        join
      endcase
      if (in_flight) begin
        #($urandom_range(90));
        csr_access(0, CSR_STATE, 0, r, e, 0);
      end
    join

    if (kind == 1) begin
      csr_ack_extra = 3;
      csr_read(CSR_TIMEOUT, v);
      csr_ack_extra = 0;
      if (v != before_timeout) fail($sformatf("%s: register reset changed CSR_TIMEOUT from %08h to %08h", where, before_timeout, v));
      csr_read(CSR_STATE, v);
      if (v[2:0] != before_state[2:0]) fail($sformatf("%s: register reset changed the state: CSR_STATE %08h before, %08h after", where, before_state, v));
      dev.stalled.delete();
      core_reset();
    end else begin
      dev.stalled.delete();
    end
    host_q.delete();
    host_block = 0;
    wait_ready();
    all_ready();
    quiet_device();
    forget_views();
    check_core_registers(where);

    // the filter is empty, so no line held before the reset is forwarded
    go_online();
    foreach (held[i]) begin
      int id;
      host_send(OP_SNP_CUR, held[i]);
      wait_sent(held[i], id);
      wait_answer(id);
      if (model.req_forwarded(id)) fail($sformatf("%s: snoop to line %012h, held before the reset, forwarded", where, held[i]));
    end
    go_quiesced();
    forget_views();
  endtask

  // which: 0 register reset, 1 core reset, 2 both
  task automatic reset_in_transfer(int which, int k);
    bit [31:0] earlier;
    bit [31:0] v;
    bit [31:0] value = 32'h100 + 32'(k) + 32'(which) * 16;
    bit err;
    csr_read(CSR_TIMEOUT, earlier);
    fork
      begin
        bit [31:0] r;
        bit e;
        csr_access(1, CSR_TIMEOUT, value, r, e, 0);
      end
      begin
        @(posedge csr_req);
        repeat (k) @(posedge reg_clk);
        if (which == 0) reg_reset();
        else core_reset(RESET_NS, which == 2);
      end
    join
    if (which != 0) begin
      csr_access(0, CSR_TIMEOUT, 0, v, err);
      wait_ready();
      forget_views();
      csr_read(CSR_TIMEOUT, v);
      if (v != 32'h1000) fail($sformatf("core reset in cycle %0d of a write: CSR_TIMEOUT %08h, expected the reset value", k, v));
    end else begin
      csr_ack_extra = 3;
      csr_read(CSR_TIMEOUT, v);
      csr_ack_extra = 0;
      if (v != earlier && v != value) fail($sformatf("register reset in cycle %0d of a write: CSR_TIMEOUT %08h, neither %08h nor %08h", k, v, earlier, value));
    end
    csr_write_reg(CSR_TIMEOUT, 32'h1000);
  endtask

  // collisions
  task automatic test_collide();
    line_t l;
    line_t set_lines[$];
    int id;
    int g;
    dev.evict_rate = 3;
    dev.modify_rate = 40;
    dev.delay_max = 12;
    set_timeout(0);
    go_online();

    step("one line, back to back");
    l = make_line(2, 99, 64'ha000);
    for (int i = 0; i < 80; i++) host_send(random_op(l, 350, 20), l);
    drain(5000, "one line");

    step("one set, more lines than ways");
    for (int i = 0; i < 12; i++) set_lines.push_back(make_line(3, 77, 64'ha100 + i));
    foreach (set_lines[i]) host_send(OP_GNT_E, set_lines[i]);
    foreach (set_lines[i]) host_send(random_op(set_lines[i]), set_lines[i]);
    foreach (set_lines[i]) host_send(OP_SNP_DATA, set_lines[i]);
    drain(5000, "one set");

    step("R7: a grant to a full set whose ways all have open transactions");
    quiet_device();
    set_lines.delete();
    for (int i = 0; i < 4; i++) set_lines.push_back(make_line(0, 140, 64'ha200 + i));
    grant_all(set_lines, 1000);
    foreach (set_lines[i]) dev.stalled[set_lines[i]] = 1;
    foreach (set_lines[i]) host_send(OP_SNP_DATA, set_lines[i]);
    wait_cycles(100);
    l = make_line(0, 140, 64'ha204);
    host_send(OP_GNT_E, l);
    wait_sent(l, g);
    wait_cycles(300);
    if (answered(g)) fail("R7: grant to a set whose four ways are busy was decided");
    dev.stalled.delete(set_lines[2]);
    wait_answer(g, 500);
    dev.stalled.delete();
    drain(3000, "R7");
    foreach (set_lines[i]) host_send(OP_SNP_CUR, set_lines[i]);
    host_send(OP_SNP_CUR, l);
    drain(3000, "R7 check");

    step("R6: a snoop in each cycle around the write of its line's previous response");
    l = make_line(1, 150, 64'ha300);
    grant_all('{l}, 0);
    for (int d = -3; d <= 10; d++) begin
      dev.stalled[l] = 1;
      host_send(OP_SNP_CUR, l);
      wait_sent(l, id);
      wait_forwarded(id);
      wait_cycles(8);
      host_block = 1;
      host_send(OP_SNP_DATA, l);
      host_send(OP_SNP_CUR, l);
      if (d < 0) begin
        repeat (-d) @(posedge core_clk);
        host_block = 0;
        @(posedge core_clk);
        dev.stalled.delete();
      end else begin
        dev.stalled.delete();
        repeat (d) @(posedge core_clk);
        host_block = 0;
      end
      drain(2000, "R6");
    end

    step("dirty data held in staging, then a snoop to its line");
    l = make_line(2, 160, 64'ha400);
    grant_all('{l}, 1000);
    wait_cycles(4);
    dev.modify(l);
    hdata_block = 1;
    dev.evict(l);
    host_view[l] = 0;
    while (model.host_lines.size() == 0) @(posedge core_clk);
    host_send(OP_SNP_DATA, l);
    wait_sent(l, id);
    wait_cycles(200);
    if (answered(id)) fail("snoop answered while the writeback of its line was still in staging");
    hdata_block = 0;
    drain(2000, "writeback in staging");

    step("answer data in staging, then a snoop to its line");
    l = make_line(3, 161, 64'ha401);
    grant_all('{l}, 1000);
    wait_cycles(4);
    dev.modify(l);
    hdata_block = 1;
    host_send(OP_SNP_DATA, l);
    while (model.host_lines.size() == 0) @(posedge core_clk);
    host_send(OP_SNP_CUR, l);
    wait_sent(l, id);
    wait_cycles(200);
    if (answered(id)) fail("snoop answered while the answer data of its line was still in staging");
    hdata_block = 0;
    drain(2000, "answer data in staging");

    for (int sl = 0; sl < 4; sl++) staged_lines(sl);
    staged_lines(0, 1);
    eviction_crosses_snoop(0);
    eviction_crosses_snoop(2);
    for (int sl = 0; sl < 4; sl++) response_ways(sl);
    replay_beside_open(0);
    replay_beside_open(2);
    victim_through_parked_entry(0);
    victim_through_parked_entry(2);

    step("eviction, then the line granted again 32 cycles after the eviction was taken");
    set_lines.delete();
    for (int i = 0; i < 8; i++) set_lines.push_back(make_line(i % 4, 180, 64'ha600 + i));
    grant_all(set_lines, 1000);
    foreach (set_lines[i]) begin
      int sent = dev_rsp_count;
      if (i % 2) dev.modify(set_lines[i]);
      dev.evict(set_lines[i]);
      while (dev_rsp_count == sent) @(posedge core_clk);
      wait_cycles(32);
      host_view[set_lines[i]] = 0;
      host_send(i % 3 ? OP_GNT_E : OP_GNT_S, set_lines[i]);
    end
    drain(3000, "grant after eviction");
    foreach (set_lines[i]) host_send(OP_SNP_DATA, set_lines[i]);
    drain(3000, "snoop after the new grant");

    step("staging full: 48 dirty evictions while the host takes no data");
    set_lines.delete();
    for (int i = 0; i < 48; i++) set_lines.push_back(make_line(i % 4, 170 + i / 4, 64'ha500 + i));
    grant_all(set_lines, 1000);
    wait_cycles(4);
    hdata_block = 1;
    foreach (set_lines[i]) begin
      dev.modify(set_lines[i]);
      dev.evict(set_lines[i]);
      host_view[set_lines[i]] = 0;
    end
    for (int i = 0; i < 40; i++) host_send(OP_SNP_DATA, fresh_line(i % 4));
    wait_cycles(500);

    // rate of host_d2h_data from a full staging memory, with the host always ready and device data
    // held back, so that no staging write takes the memory's port
    begin
      int beats = 0;
      longint first = -1;
      longint last = 0;
      int n = 0;
      ddata_block = 1;
      wait_cycles(8);
      hdata_block = 0;
      while (beats < 48 && n < 2000) begin
        @(posedge core_clk);
        n++;
        if (host_d2h_data_valid && host_d2h_data_ready) begin
          if (first < 0) first = cycle;
          last = cycle;
          beats++;
        end
      end
      if (beats < 48) fail($sformatf("W2: only %0d beats left staging in 2000 cycles", beats));
      else $display("W2: %0d beats on host_d2h_data from a full staging memory, the first to the last in %0d cycles",
                    beats, last - first + 1);
      ddata_block = 0;
    end
    drain(5000, "staging full");
    set_timeout(20'h1000);
    go_quiesced();
  endtask

  // F2: a dirty eviction crosses a forwarded snoop. The snoop's response must wait in its slice until
  // the host has taken the eviction's data, so that its answer never reaches the host first.
  task automatic eviction_crosses_snoop(int sl);
    line_t l = fresh_line(sl);
    int id;
    step($sformatf("F2 in slice %0d: a dirty eviction crosses a forwarded snoop while the host takes no data", sl));
    quiet_device();
    grant_all('{l}, 1000);
    wait_cycles(4);
    dev.modify(l);
    dev.stalled[l] = 1;
    host_send(OP_SNP_DATA, l);
    wait_sent(l, id);
    wait_forwarded(id);
    hdata_block = 1;
    dev.evict(l);
    while (model.host_lines.size() == 0) @(posedge core_clk);
    dev.stalled.delete(l);
    wait_cycles(200);
    if (answered(id)) fail($sformatf("F2: snoop to line %012h answered while the data of a crossing eviction was in staging", l));
    hdata_block = 0;
    wait_answer(id, 500);
    drain(2000, "eviction crosses snoop");
  endtask

  // Staging entries fill from the lowest, so the last of n writebacks takes entry n - 1. Only that line is
  // snooped, because a waiting snoop holds back every later request of its slice.
  task automatic staged_lines(int sl, bit second_last = 0);
    step($sformatf("one to eight writebacks of slice %0d held in staging, then a snoop to the %s", sl, second_last ? "one before the last" : "last"));
    for (int n = second_last ? 2 : 1; n <= 8; n++) begin
      int target = second_last ? n - 2 : n - 1;
      line_t lines[$];
      int id;
      int k = 0;
      for (int i = 0; i < n; i++) lines.push_back(make_line(sl, 190 + i, 64'ha700 + second_last * 64 + n * 8 + i));
      grant_all(lines, 1000);
      wait_cycles(4);
      hdata_block = 1;
      foreach (lines[i]) begin
        dev.modify(lines[i]);
        dev.evict(lines[i]);
        host_view[lines[i]] = 0;
      end
      while ((dev.rsp_q.size() > 0 || dev.data_q.size() > 0) && k < 500) begin
        @(posedge core_clk);
        k++;
      end
      wait_cycles(20);
      host_send(OP_SNP_DATA, lines[target]);
      wait_sent(lines[target], id);
      wait_cycles(60);
      if (answered(id) || model.req_forwarded(id)) fail($sformatf("snoop to line %012h acted on while its writeback, %0d of %0d, was in staging", lines[target], target + 1, n));
      hdata_block = 0;
      drain(2000, "staged lines");
    end
  endtask

  // a device response writes its own way of a full set and no other
  task automatic response_ways(int sl);
    line_t lines[$];
    step($sformatf("snoop responses to each way of a full set in slice %0d", sl));
    for (int i = 0; i < 4; i++) lines.push_back(make_line(sl, 210, 64'ha800 + i));
    foreach (lines[i]) begin
      host_send(OP_GNT_E, lines[i]);
      drain(1000, "response ways");
    end
    for (int i = 0; i < 4; i++) ways_forwarded(lines, i);
    host_send(OP_SNP_INV, lines[3]);
    host_send(OP_SNP_INV, lines[2]);
    drain(1000, "response ways");
    ways_forwarded(lines, 0);
    ways_forwarded(lines, 1);
    ways_forwarded(lines, 3, 0);
    ways_forwarded(lines, 2, 0);
    foreach (lines[i]) host_send(OP_SNP_INV, lines[i]);
    drain(1000, "response ways");
  endtask

  // a line invalidated by its own response misses, so its next snoop is answered at once
  task automatic ways_forwarded(line_t lines[$], int i, bit held = 1);
    int id;
    host_send(OP_SNP_DATA, lines[i]);
    wait_sent(lines[i], id);
    wait_answer(id, 500);
    if (held && !model.req_forwarded(id)) fail($sformatf("snoop to line %012h in way %0d, still held by the device, not forwarded", lines[i], i));
    if (!held && model.req_forwarded(id)) fail($sformatf("snoop to line %012h in way %0d forwarded after the device answered OP_DRSP_I", lines[i], i));
  endtask

  // replays of one line flow while every other tracker entry of the slice stays open
  task automatic replay_beside_open(int sl);
    line_t b = make_line(sl, 221, 64'ha901);
    line_t others[$];
    int id;
    step($sformatf("parked requests of slice %0d replayed while seven other lines stay open", sl));
    for (int i = 0; i < 7; i++) others.push_back(make_line(sl, 222 + i, 64'ha910 + i));
    grant_all(others, 1000);
    grant_all('{b}, 1000);
    dev.stalled[b] = 1;
    host_send(OP_SNP_CUR, b);
    wait_sent(b, id);
    wait_forwarded(id);
    foreach (others[i]) dev.stalled[others[i]] = 1;
    foreach (others[i]) host_send(OP_SNP_CUR, others[i]);
    wait_cycles(30);
    host_send(OP_SNP_DATA, b);
    host_send(OP_SNP_CUR, b);
    host_send(OP_SNP_INV, b);
    wait_sent(b, id);
    wait_cycles(50);
    dev.stalled.delete(b);
    wait_answer(id, 300);
    dev.stalled.delete();
    drain(2000, "replay beside open lines");
  endtask

  // Ways 0 and 1 of a set hold open snoops. The line of way 2 has a parked-line entry, whose grant
  // replays into way 2 and whose last snoop waits in the slice's replay queue behind the replay of
  // another open line, so that a grant to the full set takes way 2 as its victim and recalls the
  // line through that entry.
  task automatic victim_through_parked_entry(int sl);
    line_t w0 = make_line(sl, 152, 64'hab00 + sl * 8);
    line_t w1 = make_line(sl, 152, 64'hab01 + sl * 8);
    line_t l = make_line(sl, 152, 64'hab02 + sl * 8);
    line_t d = make_line(sl, 152, 64'hab03 + sl * 8);
    line_t g = make_line(sl, 152, 64'hab04 + sl * 8);
    line_t h = make_line(sl, 153, 64'hab05 + sl * 8);
    line_t m = make_line(sl, 154, 64'hab06 + sl * 8);
    int l_id;
    int g_id;
    int id;
    step($sformatf("victim recall in slice %0d through a parked-line entry whose way a replayed grant set", sl));
    quiet_device();
    grant_all('{w0, w1, l, d, h, m}, 1000);
    dev.stalled[w0] = 1;
    dev.stalled[w1] = 1;
    dev.stalled[l] = 1;
    dev.stalled[h] = 1;
    dev.stalled[m] = 1;
    host_send(OP_SNP_CUR, w0);
    host_send(OP_SNP_CUR, w1);
    host_send(OP_SNP_CUR, h);
    host_send(OP_SNP_CUR, m);
    host_send(OP_SNP_INV, l);
    wait_sent(l, l_id);
    wait_forwarded(l_id);

    // queue order: h, the grant of l, m, the snoop of l
    host_send(OP_SNP_CUR, h);
    host_send(OP_GNT_E, l);
    host_send(OP_SNP_CUR, m);
    host_send(OP_SNP_CUR, l);
    wait_sent(l, id);
    wait_cycles(30);
    dev.stalled.delete(l);
    wait_answer(l_id, 500);
    dev.stalled.delete(h);
    wait_cycles(100);

    dev.stalled[l] = 1;
    host_send(OP_GNT_E, g);
    wait_sent(g, g_id);
    wait_cycles(100);
    dev.stalled.delete();
    drain(3000, "victim through a parked-line entry");
    host_send(OP_SNP_CUR, w0);
    host_send(OP_SNP_CUR, w1);
    host_send(OP_SNP_CUR, d);
    host_send(OP_SNP_CUR, g);
    host_send(OP_SNP_CUR, l);
    drain(3000, "victim set afterwards");
    entries_all_free(sl);
  endtask

  // back-pressure
  task automatic test_backpressure();
    dev.evict_rate = 3;
    dev.modify_rate = 40;
    dev.delay_max = 20;
    go_online();
    for (int phase = 0; phase < 9; phase++) begin
      all_ready();
      case (phase)
        0: host_rsp_stall = 800;
        1: host_data_stall = 800;
        2: dev_req_stall = 800;
        3: dev_wdata_stall = 800;
        4: dev_rsp_gap = 800;
        5: dev_data_gap = 800;
        6: host_wdata_gap = 800;
        7: host_gap = 600;
        default: begin
          host_rsp_stall = 300;
          host_data_stall = 300;
          dev_req_stall = 300;
          dev_wdata_stall = 300;
          dev_rsp_gap = 300;
          dev_data_gap = 300;
          host_wdata_gap = 300;
          host_gap = 300;
        end
      endcase
      random_traffic(250, 48);
      drain(15000, $sformatf("back-pressure phase %0d", phase));
    end
    all_ready();

    step("long stops of the host response channel and of the device request channel");
    random_traffic(500, 200);
    wait_cycles(20);
    rsp_block = 1;
    wait_cycles(1500);
    rsp_block = 0;
    drain(10000, "host response channel stopped");
    random_traffic(500, 200);
    wait_cycles(20);
    dreq_block = 1;
    wait_cycles(1500);
    dreq_block = 0;
    drain(10000, "device request channel stopped");
    go_quiesced();
  endtask

  // random traffic
  task automatic test_random();
    line_t pool[$];
    line_t hot[$];
    bit [31:0] v;
    for (int i = 0; i < 96; i++) pool.push_back(make_line($urandom_range(3), $urandom_range(7) * 32 + $urandom_range(1), 64'hb000 + i));
    for (int i = 0; i < 10; i++) hot.push_back(make_line(1, 17 + (i % 2) * 128, 64'hb800 + i));
    go_online();
    for (int round = 0; round < 12; round++) begin
      int grant_share = 100 + $urandom_range(400);
      int mode = $urandom_range(2);
      host_gap = $urandom_range(500);
      host_rsp_stall = $urandom_range(300);
      host_data_stall = $urandom_range(300);
      dev_req_stall = $urandom_range(300);
      dev_wdata_stall = $urandom_range(300);
      dev_rsp_gap = $urandom_range(300);
      dev_data_gap = $urandom_range(300);
      host_wdata_gap = $urandom_range(300);
      dev.delay_max = $urandom_range(30);
      dev.evict_rate = $urandom_range(10);
      dev.modify_rate = $urandom_range(80);
      dev.invalidate_rate = $urandom_range(500);
      for (int i = 0; i < 400; i++) begin
        line_t l;
        case (mode)
          0: l = hot[$urandom_range(hot.size() - 1)];
          1: l = pool[$urandom_range(pool.size() - 1)];
          default: l = ($urandom_range(3) == 0) ? fresh_line($urandom_range(3)) : pool[$urandom_range(pool.size() - 1)];
        endcase
        host_send(random_op(l, grant_share, 10), l);
      end
      wait_cycles(100 + $urandom_range(300));
      if ($urandom_range(3) == 0) begin
        rsp_block = 1;
        wait_cycles($urandom_range(400));
        rsp_block = 0;
      end
      if ($urandom_range(3) == 0) begin
        hdata_block = 1;
        wait_cycles($urandom_range(400));
        hdata_block = 0;
      end
      step($sformatf("round %0d: %s", round, round % 3 == 0 ? "quiesce" : (round % 3 == 1 ? "failure" : "traffic")));
      case (round % 3)
        0: begin
          command(CMD_QUIESCE);
          wait_state(CS_QUIESCED, 2000, v);
          model.only_state(CS_QUIESCED);
          model.quiet = 1;
          if (dev.count_held() != 0) fail($sformatf("QUIESCED while the device holds %0d lines", dev.count_held()));
          forget_views();
          step("rejoin under load");
          for (int i = 0; i < 100; i++) host_send(random_op(pool[i % pool.size()], grant_share, 10), pool[i % pool.size()]);
          wait_cycles($urandom_range(200));
          command(CMD_REJOIN);
          wait_state(CS_ONLINE, 400, v);
          model.only_state(CS_ONLINE);
        end
        1: begin
          if ($urandom_range(1)) begin
            step("fail command");
            command(CMD_FAIL);
          end else begin
            step("dev_fatal");
            fatal_at($urandom_range(3));
            wait_failed();
          end
          drain(20000, "random fail");
          release_fatal();
          recover();
          forget_views();
          go_online();
        end
        default: drain(20000, "random");
      endcase
    end
    all_ready();
    drain(20000, "random end");
    go_quiesced();
  endtask
