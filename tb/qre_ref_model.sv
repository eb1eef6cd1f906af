package qre_ref_model_pkg;

  import qre_pkg::*;
  import qre_device_pkg::*;

  localparam int NSTATES = 6;

  typedef struct {
    int id;
    bit [11:0] tag;
    bit [3:0] opcode;
    line_t line;
    longint accept_cycle;
    int accept_epoch;
    int prev;
    bit answered;
    bit lost;
    bit forwarded;
    longint forward_cycle;
    bit [11:0] dev_tag;
    bit must_e_at_forward;
    bit may_e_at_forward;
    bit dev_answered;
    bit [3:0] dev_opcode;
    bit [255:0] d0;
    bit [255:0] d1;
    bit p0;
    bit p1;
    bit pulled;
    bit [255:0] g0;
    bit [255:0] g1;
    bit gp0;
    bit gp1;
    bit grant_data_sent;
    bit grant_data_done;
  } req_t;

  // host line owed on host_d2h_data
  typedef struct {
    bit [11:0] tag;
    line_t line;
    bit [3:0] opcode;
    bit [255:0] d0;
    bit [255:0] d1;
    bit p0;
    bit p1;
    int beats;
    longint header_cycle;
  } host_line_t;

  // dirty device message
  typedef struct {
    bit [11:0] tag;
    line_t line;
    bit [255:0] d0;
    bit [255:0] d1;
    bit p0;
    bit p1;
    longint cycle;
    bit must;
  } dirty_t;

  // open device transaction
  typedef struct {
    line_t line;
    int id;
    bit recall;
    bit must_e;
    bit may_e;
    longint cycle;
  } open_t;

  class qre_ref_model;

    qre_device_cache dev;
    longint cycle;
    int errors;
    int checks;

    // possible containment states per epoch
    bit [NSTATES-1:0] states;
    bit [NSTATES-1:0] state_history[$];

    // requests
    req_t reqs[int];
    int tag_owner[bit [11:0]];
    int last_of_line[line_t];
    int last_dev_id[line_t];
    int next_id;
    int accepted;
    int answered;

    // host data, in message order
    host_line_t host_lines[$];
    host_line_t early_lines[$];

    // writebacks due
    dirty_t dirty[$];

    // open transactions by device tag
    open_t open_tags[bit [11:0]];

    // filter events per line, by cycle
    longint last_e_grant[line_t];
    longint last_s_grant[line_t];
    longint last_clear[line_t];
    longint filter_cleared;

    // failure
    bit quiet;
    longint fail_cycle;
    bit poison_seen[line_t];
    bit sweep_poison[line_t];
    bit i_pending[line_t];
    bit recovering;
    bit poisoned_set[int];
    int hwb_poison_count;
    int hwb_dirty_count;
    int recalls;
    int forwards;

    function new(qre_device_cache device);
      dev = device;
      next_id = 1;
      states = 6'b000001;
      state_history.push_back(states);
      filter_cleared = 0;
      fail_cycle = -1;
    endfunction

    function void error(string msg);
      errors++;
      $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
      if (errors > 40) begin
        $display("BENCH FAIL: more than 40 errors, run stopped");
        $finish(0);
      end
    endfunction

    // containment state
    function void set_states(bit [NSTATES-1:0] s);
      if (s != states) begin
        states = s;
        state_history.push_back(s);
      end
    endfunction

    function void add_state(bit [2:0] s);
      set_states(states | (6'd1 << s));
    endfunction

    function void only_state(bit [2:0] s);
      set_states(6'd1 << s);
    endfunction

    function int epoch();
      return state_history.size() - 1;
    endfunction

    function bit [NSTATES-1:0] states_since(int e);
      bit [NSTATES-1:0] m = '0;
      for (int i = e; i < state_history.size(); i++) m |= state_history[i];
      return m;
    endfunction

    static function bit has(bit [NSTATES-1:0] m, bit [2:0] s);
      return m[s];
    endfunction

    function void enter_failed();
      add_state(CS_FAILED);
      if (fail_cycle < 0) fail_cycle = cycle;
      quiet = 1;
    endfunction

    // filter knowledge
    function bit must_e(line_t line);
      longint e = -1;
      longint s = -1;
      longint c = -1;
      if (last_e_grant.exists(line)) e = last_e_grant[line];
      if (last_s_grant.exists(line)) s = last_s_grant[line];
      if (last_clear.exists(line)) c = last_clear[line];
      return e >= 0 && e > s && e > c && e > filter_cleared;
    endfunction

    function bit may_e(line_t line);
      longint e = -1;
      longint s = -1;
      if (last_e_grant.exists(line)) e = last_e_grant[line];
      if (last_s_grant.exists(line)) s = last_s_grant[line];
      return e >= 0 && e > s && e > filter_cleared;
    endfunction

    function bit ever_granted(line_t line);
      if (last_e_grant.exists(line)) if (last_e_grant[line] > filter_cleared) return 1;
      if (last_s_grant.exists(line)) if (last_s_grant[line] > filter_cleared) return 1;
      return 0;
    endfunction

    function void clear_event(line_t line);
      last_clear[line] = cycle;
    endfunction

    static function int slice_of(line_t line);
      return int'(line[1:0]);
    endfunction

    static function int set_of(line_t line);
      return int'(line[9:2]);
    endfunction

    function bit in_poisoned_set(line_t line);
      return poisoned_set.exists(slice_of(line) * 256 + set_of(line))
          || poisoned_set.exists(slice_of(line) * 256 + 256 * 4);
    endfunction

    function void poison_set(int slice, int set);
      poisoned_set[slice * 256 + set] = 1;
    endfunction

    // list overflow
    function void poison_slice(int slice);
      poisoned_set[slice * 256 + 256 * 4] = 1;
    endfunction

    // host requests
    // read entries only after exists(), since a read of a missing key may create it.
    function bit req_open(int id);
      if (!reqs.exists(id)) return 0;
      return reqs[id].accept_cycle >= 0 && !reqs[id].answered && !reqs[id].lost;
    endfunction

    function bit req_answered(int id);
      if (!reqs.exists(id)) return 0;
      return reqs[id].answered;
    endfunction

    function bit req_forwarded(int id);
      if (!reqs.exists(id)) return 0;
      return reqs[id].forwarded;
    endfunction

    function bit req_waiting(int id);
      if (!reqs.exists(id)) return 0;
      return reqs[id].accept_cycle < 0 || (!reqs[id].answered && !reqs[id].lost);
    endfunction

    function bit tag_busy(bit [11:0] tag);
      return tag_owner.exists(tag);
    endfunction

    // attributes carry the id in [16:0] and its complement in [33:17], so that every bit is seen both ways
    static function bit [33:0] attr_of(int id);
      return {~17'(id), 17'(id)};
    endfunction

    static function int id_of(bit [33:0] attr);
      return int'(attr[16:0]);
    endfunction

    function int new_request(bit [3:0] opcode, line_t line, bit [11:0] tag, output bit [95:0] hdr);
      req_t r;
      r.id = next_id++;
      r.tag = tag;
      r.opcode = opcode;
      r.line = line;
      r.prev = 0;
      r.accept_cycle = -1;
      reqs[r.id] = r;
      tag_owner[tag] = r.id;
      hdr = '0;
      hdr[3:0] = opcode;
      hdr[15:4] = tag;
      hdr[61:16] = line;
      hdr[95:62] = attr_of(r.id);
      return r.id;
    endfunction

    function void request_accepted(bit [95:0] hdr);
      int id = id_of(hdr[95:62]);
      line_t line = hdr[61:16];
      if (!reqs.exists(id)) begin
        error($sformatf("host request with unknown id %0d", id));
        return;
      end
      reqs[id].accept_cycle = cycle;
      reqs[id].accept_epoch = epoch();
      reqs[id].prev = 0;
      if (last_of_line.exists(line)) reqs[id].prev = last_of_line[line];
      last_of_line[line] = id;
      accepted++;
    endfunction

    function bit is_snoop(bit [3:0] op);
      return op == OP_SNP_INV || op == OP_SNP_DATA || op == OP_SNP_CUR;
    endfunction

    function bit is_grant(bit [3:0] op);
      return op == OP_GNT_S || op == OP_GNT_E;
    endfunction

    function string opname(bit [3:0] op);
      case (op)
        OP_HRSP_I: return "HRSP_I";
        OP_HRSP_S: return "HRSP_S";
        OP_HRSP_I_D: return "HRSP_I_D";
        OP_HRSP_S_D: return "HRSP_S_D";
        OP_HRSP_POISON: return "HRSP_POISON";
        OP_HRSP_PULL: return "HRSP_PULL";
        OP_HRSP_ERROR: return "HRSP_ERROR";
        OP_HWB_DIRTY: return "HWB_DIRTY";
        OP_HWB_POISON: return "HWB_POISON";
        default: return $sformatf("op%0h", op);
      endcase
    endfunction

    // allowed answers, one bit per opcode
    function bit [15:0] allowed_answers(req_t r);
      bit [NSTATES-1:0] m = states_since(r.accept_epoch);
      bit [15:0] a = '0;
      bit failed = has(m, CS_FAILED) || has(m, CS_RECOVERING);
      bit normal = has(m, CS_ONLINE) || has(m, CS_QUIESCING) || has(m, CS_REJOINING);
      if (!is_snoop(r.opcode) && !is_grant(r.opcode)) begin
        a[OP_HRSP_ERROR] = 1;
        return a;
      end
      if (is_grant(r.opcode)) begin
        if (in_poisoned_set(r.line)) begin
          a[OP_HRSP_ERROR] = 1;
          return a;
        end
        if (has(m, CS_ONLINE) || has(m, CS_REJOINING)) a[OP_HRSP_PULL] = 1;
        if (has(m, CS_QUIESCED) || failed) a[OP_HRSP_ERROR] = 1;
        return a;
      end
      if (in_poisoned_set(r.line)) begin
        a[OP_HRSP_POISON] = 1;
        if (!r.forwarded) return a;
      end
      if (r.forwarded) begin
        if (r.dev_answered) begin
          case (r.dev_opcode)
            OP_DRSP_I: a[OP_HRSP_I] = 1;
            OP_DRSP_S: a[OP_HRSP_S] = 1;
            OP_DRSP_I_D: a[OP_HRSP_I_D] = 1;
            OP_DRSP_S_D: a[OP_HRSP_S_D] = 1;
            default: ;
          endcase
        end
        if (failed) begin
          if (r.must_e_at_forward) a[OP_HRSP_POISON] = 1;
          else if (!r.may_e_at_forward) a[OP_HRSP_I] = 1;
          else begin
            a[OP_HRSP_POISON] = 1;
            a[OP_HRSP_I] = 1;
          end
        end
        return a;
      end
      if (normal || has(m, CS_QUIESCED)) a[OP_HRSP_I] = 1;
      if (failed) begin
        if (must_e(r.line)) a[OP_HRSP_POISON] = 1;
        else if (!may_e(r.line)) a[OP_HRSP_I] = 1;
        else begin
          a[OP_HRSP_POISON] = 1;
          a[OP_HRSP_I] = 1;
        end
      end
      return a;
    endfunction

    function void host_message(bit [63:0] hdr);
      bit [3:0] op = hdr[3:0];
      bit [11:0] tag = hdr[15:4];
      line_t line = hdr[61:16];
      checks++;
      if (hdr[63:62] != 0) error($sformatf("host_d2h_rsp bits [63:62] not zero: %016h", hdr));
      if (op == OP_HWB_DIRTY) begin
        writeback(tag, line);
        return;
      end
      if (op == OP_HWB_POISON) begin
        poison_writeback(tag, line);
        return;
      end
      if (!tag_owner.exists(tag)) begin
        error($sformatf("%s tag %03h line %012h answers no outstanding host request", opname(op), tag, line));
        return;
      end
      answer(tag_owner[tag], op, line);
    endfunction

    function void answer(int id, bit [3:0] op, line_t line);
      req_t r = reqs[id];
      bit [15:0] allowed;
      if (r.accept_cycle < 0) begin
        error($sformatf("%s tag %03h for a request not yet accepted", opname(op), r.tag));
        return;
      end
      if (line != r.line) error($sformatf("%s tag %03h carries line %012h, request was to %012h", opname(op), r.tag, line, r.line));
      if (r.prev != 0 && req_open(r.prev)) begin
        error($sformatf("line %012h: answer %s to request %0d (tag %03h) overtakes the answer to earlier request %0d (tag %03h)",
                        r.line, opname(op), id, r.tag, r.prev, reqs[r.prev].tag));
      end
      allowed = allowed_answers(r);
      // A recall decided just before FAILED clears the way unseen, and only its HWB_POISON shows it later.
      if (!allowed[op] && op == OP_HRSP_I && is_snoop(r.opcode) && !r.forwarded && allowed[OP_HRSP_POISON] && !in_poisoned_set(r.line)) begin
        allowed[op] = 1;
        i_pending[r.line] = 1;
      end
      if (!allowed[op]) begin
        error($sformatf("line %012h request %0d op %0h tag %03h: answer %s not allowed (allowed mask %04h, states %06b, forwarded %0d, device answer %0h)",
                        r.line, id, r.opcode, r.tag, opname(op), allowed, states_since(r.accept_epoch), r.forwarded, r.dev_opcode));
      end
      if (is_snoop(r.opcode) && !r.forwarded && op == OP_HRSP_I) check_not_held(r);
      if (!is_snoop(r.opcode) && !is_grant(r.opcode) && r.forwarded) error($sformatf("request %0d with opcode %0h was sent to the device", id, r.opcode));
      check_staged_data(r);
      r.answered = 1;
      answered++;
      if (op == OP_HRSP_I_D || op == OP_HRSP_S_D) begin
        host_line_t h;
        h.tag = r.tag;
        h.line = r.line;
        h.opcode = op;
        h.d0 = r.d0;
        h.d1 = r.d1;
        h.p0 = r.p0;
        h.p1 = r.p1;
        h.beats = 0;
        h.header_cycle = cycle;
        expect_line(h);
      end
      if (op == OP_HRSP_PULL) begin
        r.pulled = 1;
        if (!r.forwarded) begin
          if (r.opcode == OP_GNT_E) last_e_grant[r.line] = cycle;
          else last_s_grant[r.line] = cycle;
        end
      end
      reqs[id] = r;
      if (op != OP_HRSP_PULL) release_tag(id);
    endfunction

    function void release_tag(int id);
      if (!reqs.exists(id)) return;
      if (!tag_owner.exists(reqs[id].tag)) return;
      if (tag_owner[reqs[id].tag] == id) tag_owner.delete(reqs[id].tag);
    endfunction

    // the device must not have held the line for the whole stay of a snoop that the engine answered itself.
    function void check_not_held(req_t r);
      bit [NSTATES-1:0] m = states_since(r.accept_epoch);
      if (has(m, CS_FAILED) || has(m, CS_RECOVERING)) return;
      if (dev.holds(r.line) && dev.held_since(r.line) < r.accept_cycle) begin
        error($sformatf("line %012h: snoop %0d (tag %03h) answered HRSP_I by the engine while the device holds the line (state %0d since cycle %0d, snoop accepted at %0d)",
                        r.line, r.id, r.tag, dev.state_of(r.line), dev.held_since(r.line), r.accept_cycle));
      end
    endfunction

    // staged data before a later answer
    function void check_staged_data(req_t r);
      foreach (host_lines[i]) begin
        if (host_lines[i].line == r.line && host_lines[i].header_cycle < r.accept_cycle) begin
          error($sformatf("line %012h: answer to request %0d accepted at %0d sent before the host took the data of %s (tag %03h, header at %0d)",
                          r.line, r.id, r.accept_cycle, opname(host_lines[i].opcode), host_lines[i].tag, host_lines[i].header_cycle));
        end
      end
    endfunction

    function void writeback(bit [11:0] tag, line_t line);
      host_line_t h;
      int k = -1;
      hwb_dirty_count++;
      foreach (dirty[i]) begin
        if (dirty[i].tag == tag && dirty[i].line == line) begin
          k = i;
          break;
        end
      end
      if (k < 0) begin
        error($sformatf("HWB_DIRTY tag %03h line %012h matches no dirty device message", tag, line));
        h.d0 = '0;
        h.d1 = '0;
        h.p0 = 0;
        h.p1 = 0;
      end else begin
        h.d0 = dirty[k].d0;
        h.d1 = dirty[k].d1;
        h.p0 = dirty[k].p0;
        h.p1 = dirty[k].p1;
        dirty.delete(k);
      end
      h.tag = tag;
      h.line = line;
      h.opcode = OP_HWB_DIRTY;
      h.beats = 0;
      h.header_cycle = cycle;
      expect_line(h);
    endfunction

    // data may lead its message
    function void expect_line(host_line_t h);
      if (early_lines.size() == 0) begin
        host_lines.push_back(h);
        return;
      end
      begin
        host_line_t e = early_lines[0];
        check_beat(h, e.tag, 0, e.p0, e.d0);
        if (e.beats == 2) begin
          check_beat(h, e.tag, 1, e.p1, e.d1);
          void'(early_lines.pop_front());
        end else begin
          void'(early_lines.pop_front());
          h.beats = 1;
          host_lines.push_front(h);
        end
      end
    endfunction

    function void check_beat(host_line_t h, bit [11:0] tag, bit beat, bit poison, bit [255:0] payload);
      if (tag != h.tag) error($sformatf("host_d2h_data tag %03h, expected %03h of %s line %012h", tag, h.tag, opname(h.opcode), h.line));
      if (payload != (beat == 0 ? h.d0 : h.d1)) error($sformatf("host_d2h_data tag %03h beat %0d line %012h: data differs from the device's", tag, beat, h.line));
      if (poison != (beat == 0 ? h.p0 : h.p1)) error($sformatf("host_d2h_data tag %03h beat %0d: poison %0d, device sent %0d", tag, beat, poison, beat == 0 ? h.p0 : h.p1));
    endfunction

    function void poison_writeback(bit [11:0] tag, line_t line);
      bit [NSTATES-1:0] m = states;
      hwb_poison_count++;
      if (tag != 0) error($sformatf("HWB_POISON line %012h with tag %03h, not 0", line, tag));
      if (!has(m, CS_FAILED) && !has(m, CS_RECOVERING)) error($sformatf("HWB_POISON line %012h outside FAILED and RECOVERING (states %06b)", line, m));
      if (poison_seen.exists(line)) error($sformatf("HWB_POISON line %012h reported twice", line));
      poison_seen[line] = 1;
      if (!recovering) sweep_poison[line] = 1;
      clear_event(line);
      if (!may_e(line) && !in_poisoned_set(line)) error($sformatf("HWB_POISON line %012h that was never granted exclusive", line));
    endfunction

    function void host_data(bit [11:0] tag, bit beat, bit poison, bit [255:0] payload);
      host_line_t h;
      checks++;
      if (host_lines.size() == 0) begin
        if (early_lines.size() > 0 && early_lines[$].beats == 1) begin
          h = early_lines[$];
          if (beat != 1 || tag != h.tag) error($sformatf("host_d2h_data tag %03h beat %0d after beat 0 of tag %03h", tag, beat, h.tag));
          h.beats = 2;
          h.p1 = poison;
          h.d1 = payload;
          early_lines[$] = h;
        end else begin
          if (beat != 0) error($sformatf("host_d2h_data tag %03h beat 1 without beat 0", tag));
          h.tag = tag;
          h.beats = 1;
          h.p0 = poison;
          h.d0 = payload;
          h.header_cycle = cycle;
          early_lines.push_back(h);
          if (early_lines.size() > 64) error("more than 64 lines on host_d2h_data ahead of their messages");
        end
        return;
      end
      h = host_lines[0];
      if (beat != h.beats[0]) error($sformatf("host_d2h_data tag %03h beat %0d, expected beat %0d", tag, beat, h.beats));
      check_beat(h, tag, h.beats[0], poison, payload);
      h.beats++;
      if (h.beats == 2) void'(host_lines.pop_front());
      else host_lines[0] = h;
    endfunction

    // device side
    function void device_request(bit [95:0] hdr);
      bit [3:0] op = hdr[3:0];
      bit [11:0] tag = hdr[15:4];
      line_t line = hdr[61:16];
      int id = id_of(hdr[95:62]);
      checks++;
      if (quiet) error($sformatf("dev_h2d_req %0h line %012h sent in QUIESCED or FAILED", op, line));
      if (hdr[95:62] == 0) begin
        recalls++;
        if (op != OP_SNP_INV) error($sformatf("recall line %012h with opcode %0h", line, op));
        if (!ever_granted(line)) error($sformatf("recall of line %012h, which was not granted since the filter was cleared", line));
        check_dev_tag(tag, line);
        begin
          open_t o;
          o.line = line;
          o.id = 0;
          o.recall = 1;
          o.must_e = must_e(line);
          o.may_e = may_e(line);
          o.cycle = cycle;
          open_tags[tag] = o;
        end
        clear_event(line);
        return;
      end
      if (!reqs.exists(id) || hdr[95:62] != attr_of(id)) begin
        error($sformatf("dev_h2d_req attributes %09h name no host request", hdr[95:62]));
        return;
      end
      forwards++;
      begin
        req_t r = reqs[id];
        if (r.forwarded) error($sformatf("request %0d forwarded twice", id));
        if (r.line != line) error($sformatf("request %0d forwarded with line %012h, was %012h", id, line, r.line));
        if (r.opcode != op) error($sformatf("request %0d forwarded with opcode %0h, was %0h", id, op, r.opcode));
        if (r.accept_cycle < 0) error($sformatf("request %0d forwarded before it was accepted", id));
        if (last_dev_id.exists(line)) if (last_dev_id[line] > id) error($sformatf("line %012h: request %0d reaches the device after later request %0d", line, id, last_dev_id[line]));
        last_dev_id[line] = id;
        r.forwarded = 1;
        r.forward_cycle = cycle;
        r.must_e_at_forward = must_e(line);
        r.may_e_at_forward = may_e(line);
        if (is_snoop(op)) begin
          if (r.answered) error($sformatf("snoop %0d forwarded after it was answered", id));
          if (!ever_granted(line)) error($sformatf("snoop %0d to line %012h forwarded, but the line was not granted since the filter was cleared", id, line));
          check_dev_tag(tag, line);
          r.dev_tag = tag;
          begin
            open_t o;
            o.line = line;
            o.id = id;
            o.recall = 0;
            o.must_e = r.must_e_at_forward;
            o.may_e = r.may_e_at_forward;
            o.cycle = cycle;
            open_tags[tag] = o;
          end
          clear_event(line);
        end else if (is_grant(op)) begin
          if (tag != r.tag) error($sformatf("grant %0d forwarded with tag %03h, host tag %03h", id, tag, r.tag));
          if (op == OP_GNT_E) last_e_grant[line] = cycle;
          else last_s_grant[line] = cycle;
        end else begin
          error($sformatf("request %0d with opcode %0h sent to the device", id, op));
        end
        reqs[id] = r;
      end
    endfunction

    function void check_dev_tag(bit [11:0] tag, line_t line);
      if (tag[11] != 0) error($sformatf("device tag %03h bit 11 set", tag));
      if (tag[10:9] != line[1:0]) error($sformatf("device tag %03h names slice %0d for line %012h", tag, tag[10:9], line));
      if (open_tags.exists(tag)) error($sformatf("device tag %03h reused while its transaction for line %012h is open", tag, open_tags[tag].line));
    endfunction

    // device message taken
    function void device_message(dev_msg_t m);
      bit [3:0] op = m.hdr[3:0];
      bit [11:0] tag = m.hdr[15:4];
      line_t line = m.hdr[61:16];
      bit failed = has(states, CS_FAILED) || has(states, CS_RECOVERING) || quiet;
      // evictions leave the filter as it is
      if (op != OP_EVICT_CLEAN && op != OP_EVICT_DIRTY) clear_event(line);
      if (op == OP_EVICT_CLEAN || op == OP_EVICT_DIRTY) begin
        if (op == OP_EVICT_DIRTY) add_dirty(tag, line, m, !failed);
        return;
      end
      if (!open_tags.exists(tag)) return;
      if (open_tags[tag].line != line) return;
      if (open_tags[tag].recall) begin
        if (op == OP_DRSP_I_D) add_dirty(tag, line, m, !failed);
        else if (op != OP_DRSP_I) error($sformatf("device answered recall %03h with %0h", tag, op));
      end else begin
        int id = open_tags[tag].id;
        if (reqs.exists(id)) begin
          reqs[id].dev_answered = 1;
          reqs[id].dev_opcode = op;
          reqs[id].d0 = m.d0;
          reqs[id].d1 = m.d1;
          reqs[id].p0 = m.p0;
          reqs[id].p1 = m.p1;
        end
      end
      open_tags.delete(tag);
    endfunction

    function void add_dirty(bit [11:0] tag, line_t line, dev_msg_t m, bit must);
      dirty_t d;
      // discarded in QUIESCED and FAILED
      if (quiet) return;
      d.tag = tag;
      d.line = line;
      d.d0 = m.d0;
      d.d1 = m.d1;
      d.p0 = m.p0;
      d.p1 = m.p1;
      d.cycle = cycle;
      d.must = must;
      dirty.push_back(d);
    endfunction

    function void grant_data_sent(int id, bit [255:0] d0, bit [255:0] d1, bit p0, bit p1);
      reqs[id].g0 = d0;
      reqs[id].g1 = d1;
      reqs[id].gp0 = p0;
      reqs[id].gp1 = p1;
      reqs[id].grant_data_sent = 1;
    endfunction

    function void device_data(bit [11:0] tag, bit beat, bit poison, bit [255:0] payload, int id);
      checks++;
      if (quiet) error($sformatf("dev_h2d_data tag %03h sent in QUIESCED or FAILED", tag));
      if (id == 0 || !reqs.exists(id)) begin
        error($sformatf("dev_h2d_data tag %03h beat %0d matches no grant whose data was sent", tag, beat));
        return;
      end
      if (payload != (beat ? reqs[id].g1 : reqs[id].g0)) error($sformatf("dev_h2d_data tag %03h beat %0d: data differs from the host's", tag, beat));
      if (poison != (beat ? reqs[id].gp1 : reqs[id].gp0)) error($sformatf("dev_h2d_data tag %03h beat %0d: poison changed", tag, beat));
      if (beat) reqs[id].grant_data_done = 1;
    endfunction

    // resets and recovery
    function void lose_all();
      foreach (reqs[id]) begin
        if (!reqs[id].answered) reqs[id].lost = 1;
      end
      tag_owner.delete();
      host_lines.delete();
      early_lines.delete();
      dirty.delete();
      open_tags.delete();
      filter_cleared = cycle;
      poisoned_set.delete();
      poison_seen.delete();
      sweep_poison.delete();
      i_pending.delete();
      recovering = 0;
      fail_cycle = -1;
    endfunction

    function void recovery_started();
      filter_cleared = cycle;
      recovering = 0;
    endfunction

    // an HRSP_I for a surely exclusive line stands only if the fail handling reported its open recall.
    function void recover_command();
      foreach (i_pending[l]) begin
        if (!sweep_poison.exists(l)) error($sformatf("line %012h answered HRSP_I in FAILED while the filter held it exclusive, and no open recall of it was reported", l));
      end
      i_pending.delete();
      sweep_poison.delete();
      recovering = 1;
    endfunction

    // recovery reports
    function void check_recovery(line_t lines_e[$]);
      foreach (lines_e[i]) begin
        if (!poison_seen.exists(lines_e[i]) && !in_poisoned_set(lines_e[i])) error($sformatf("recovery gave no HWB_POISON for line %012h, granted exclusive and held", lines_e[i]));
      end
      poison_seen.delete();
      fail_cycle = -1;
      open_tags.delete();
      dirty.delete();
    endfunction

    function void surely_exclusive(ref line_t q[$]);
      foreach (last_e_grant[l]) begin
        if (must_e(l)) q.push_back(l);
      end
    endfunction

    // idle checks
    function int outstanding();
      int n = 0;
      foreach (reqs[id]) begin
        if (reqs[id].accept_cycle >= 0 && !reqs[id].answered && !reqs[id].lost) n++;
      end
      return n;
    endfunction

    function void list_open(string where);
      int n = 0;
      foreach (reqs[id]) begin
        req_t r = reqs[id];
        if (r.accept_cycle >= 0 && !r.answered && !r.lost && n < 8) begin
          $display("  %s: open request %0d op %0h tag %03h line %012h accepted %0d forwarded %0d at %0d device tag %03h device answer %0h",
                   where, id, r.opcode, r.tag, r.line, r.accept_cycle, r.forwarded, r.forward_cycle, r.dev_tag, r.dev_opcode);
          n++;
        end
      end
    endfunction

    function void check_idle(string where);
      foreach (reqs[id]) begin
        req_t r = reqs[id];
        if (r.accept_cycle >= 0 && !r.answered && !r.lost) error($sformatf("%s: request %0d op %0h tag %03h line %012h accepted at %0d has no answer", where, id, r.opcode, r.tag, r.line, r.accept_cycle));
        if (r.pulled && !r.lost && !r.forwarded && !has(states_since(r.accept_epoch), CS_FAILED)) error($sformatf("%s: grant %0d line %012h was pulled but never forwarded", where, id, r.line));
      end
      foreach (host_lines[i]) error($sformatf("%s: %s tag %03h line %012h still owes data to the host", where, opname(host_lines[i].opcode), host_lines[i].tag, host_lines[i].line));
      foreach (early_lines[i]) error($sformatf("%s: a line with tag %03h on host_d2h_data has no message", where, early_lines[i].tag));
      foreach (dirty[i]) begin
        if (dirty[i].must) error($sformatf("%s: dirty device message tag %03h line %012h at cycle %0d never written back", where, dirty[i].tag, dirty[i].line, dirty[i].cycle));
      end
    endfunction

    // drop finished requests
    function void prune();
      int ids[$];
      foreach (reqs[id]) begin
        req_t r = reqs[id];
        if ((r.answered || r.lost) && (!r.pulled || r.grant_data_done || r.lost || quiet) && cycle - r.accept_cycle > 2000) ids.push_back(id);
      end
      foreach (ids[i]) begin
        release_tag(ids[i]);
        reqs.delete(ids[i]);
      end
    endfunction

  endclass

endpackage
