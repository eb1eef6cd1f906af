package qre_device_pkg;

  import qre_pkg::*;

  typedef bit [45:0] line_t;

  // line state: 1 shared, 2 exclusive, 3 modified
  typedef struct {
    bit [1:0] state;
    longint since;
    bit data_in;
    int version;
    bit [255:0] d0;
    bit [255:0] d1;
    bit p0;
    bit p1;
  } dev_line_t;

  typedef struct {
    bit [3:0] opcode;
    bit [11:0] tag;
    line_t line;
    bit [33:0] attr;
    longint due;
  } dev_snoop_t;

  typedef struct {
    bit [63:0] hdr;
    bit has_data;
    bit [255:0] d0;
    bit [255:0] d1;
    bit p0;
    bit p1;
    bit recall;
    bit [33:0] attr;
    int serial;
  } dev_msg_t;

  typedef struct {
    bit [11:0] tag;
    bit beat;
    bit poison;
    bit [255:0] payload;
    int serial;
  } dev_beat_t;

  typedef struct {
    line_t line;
    bit [1:0] state;
    bit got0;
    bit got1;
    bit [255:0] d0;
    bit [255:0] d1;
    bit p0;
    bit p1;
    bit header_seen;
  } dev_grant_t;

  function automatic bit [255:0] line_data(line_t line, int version, int beat);
    bit [255:0] d;
    for (int i = 0; i < 8; i++) begin
      d[i*32 +: 32] = 32'(line) ^ 32'(line >> 32) * 32'h9e37_79b9 ^ 32'(version * 8 + i) * 32'h85eb_ca6b ^ 32'(beat) << 31;
    end
    return d;
  endfunction

  class qre_device_cache;

    dev_line_t lines[line_t];
    line_t held[$];
    dev_snoop_t snoops[$];
    dev_msg_t rsp_q[$];
    dev_beat_t data_q[$];
    dev_grant_t grants[bit [11:0]];
    bit stalled[line_t];
    // messages with data for these lines are sent without their beats
    bit withheld[line_t];
    bit [11:0] evict_tag;
    int msg_serial;
    int errors;

    // knobs, per mille unless named
    int delay_min = 0;
    int delay_max = 6;
    int evict_rate = 2;
    int modify_rate = 20;
    int invalidate_rate = 200;
    int poison_rate = 10;
    // a message with data is offered only once both beats of its line have been transferred
    bit line_first = 0;

    function new();
      evict_tag = 12'h800;
    endfunction

    function void reset();
      lines.delete();
      held.delete();
      snoops.delete();
      rsp_q.delete();
      data_q.delete();
      grants.delete();
      stalled.delete();
      withheld.delete();
    endfunction

    function void error(string msg);
      errors++;
      $display("BENCH FAIL: device: %s", msg);
    endfunction

    function bit holds(line_t line);
      return lines.exists(line);
    endfunction

    function int state_of(line_t line);
      if (!lines.exists(line)) return 0;
      return int'(lines[line].state);
    endfunction

    function longint held_since(line_t line);
      if (!lines.exists(line)) return -1;
      return lines[line].since;
    endfunction

    function int count_held();
      return held.size();
    endfunction

    function void drop_line(line_t line);
      lines.delete(line);
      foreach (held[i]) begin
        if (held[i] == line) begin
          held.delete(i);
          break;
        end
      end
    endfunction

    function void take_request(bit [95:0] hdr, longint cycle);
      bit [3:0] opcode = hdr[3:0];
      bit [11:0] tag = hdr[15:4];
      line_t line = hdr[61:16];
      bit [33:0] attr = hdr[95:62];
      if (opcode == OP_GNT_S || opcode == OP_GNT_E) begin
        dev_grant_t g;
        if (grants.exists(tag)) begin
          g = grants[tag];
          if (g.header_seen) error($sformatf("second grant header with tag %03h before its data", tag));
        end
        g.line = line;
        g.state = (opcode == OP_GNT_E) ? 2'd2 : 2'd1;
        g.header_seen = 1;
        grants[tag] = g;
        if (lines.exists(line)) begin
          if (lines[line].state >= 2) error($sformatf("grant of line %012h that the device holds exclusive", line));
          lines[line].state = g.state;
          lines[line].data_in = 0;
        end else begin
          dev_line_t l;
          l.state = g.state;
          l.since = cycle;
          l.data_in = 0;
          l.version = 0;
          lines[line] = l;
          held.push_back(line);
        end
        complete_grant(tag);
      end else if (opcode == OP_SNP_INV || opcode == OP_SNP_DATA || opcode == OP_SNP_CUR) begin
        dev_snoop_t s;
        s.opcode = opcode;
        s.tag = tag;
        s.line = line;
        s.attr = attr;
        s.due = cycle + delay_min + ((delay_max > delay_min) ? $urandom_range(delay_max - delay_min) : 0);
        snoops.push_back(s);
      end else begin
        error($sformatf("request opcode %0h on dev_h2d_req", opcode));
      end
    endfunction

    // grant data and header meet by tag, in either order
    function void take_data(bit [11:0] tag, bit beat, bit poison, bit [255:0] payload);
      dev_grant_t g;
      if (grants.exists(tag)) g = grants[tag];
      if (beat == 0) begin
        if (g.got0) error($sformatf("grant data tag %03h beat 0 twice", tag));
        g.got0 = 1;
        g.d0 = payload;
        g.p0 = poison;
      end else begin
        if (!g.got0) error($sformatf("grant data tag %03h beat 1 before beat 0", tag));
        g.got1 = 1;
        g.d1 = payload;
        g.p1 = poison;
      end
      grants[tag] = g;
      complete_grant(tag);
    endfunction

    function void complete_grant(bit [11:0] tag);
      dev_grant_t g = grants[tag];
      if (!(g.header_seen && g.got0 && g.got1)) return;
      if (lines.exists(g.line)) begin
        lines[g.line].data_in = 1;
        lines[g.line].d0 = g.d0;
        lines[g.line].d1 = g.d1;
        lines[g.line].p0 = g.p0;
        lines[g.line].p1 = g.p1;
      end
      grants.delete(tag);
    endfunction

    function bit waiting_data(line_t line);
      if (!lines.exists(line)) return 0;
      return !lines[line].data_in;
    endfunction

    function void push_msg(bit [3:0] opcode, bit [11:0] tag, line_t line, bit with_data, bit recall, bit [33:0] attr);
      dev_msg_t m;
      m.hdr = '0;
      m.hdr[3:0] = opcode;
      m.hdr[15:4] = tag;
      m.hdr[61:16] = line;
      m.has_data = with_data;
      m.recall = recall;
      m.attr = attr;
      m.serial = ++msg_serial;
      if (with_data) begin
        dev_beat_t b;
        m.d0 = lines[line].d0;
        m.d1 = lines[line].d1;
        m.p0 = lines[line].p0;
        m.p1 = lines[line].p1;
        b.tag = tag;
        b.serial = m.serial;
        b.beat = 0;
        b.poison = m.p0;
        b.payload = m.d0;
        if (!withheld.exists(line)) data_q.push_back(b);
        b.beat = 1;
        b.poison = m.p1;
        b.payload = m.d1;
        if (!withheld.exists(line)) data_q.push_back(b);
      end
      rsp_q.push_back(m);
    endfunction

    function bit line_pending(int serial);
      foreach (data_q[i]) if (data_q[i].serial == serial) return 1;
      return 0;
    endfunction

    // head of the message queue, held back in line-first mode
    function bit message_ready();
      if (rsp_q.size() == 0) return 0;
      if (!line_first || !rsp_q[0].has_data || rsp_q[0].serial == 0) return 1;
      return !line_pending(rsp_q[0].serial);
    endfunction

    function void answer(dev_snoop_t s);
      bit [1:0] st = 0;
      bit keep;
      bit dirty;
      if (lines.exists(s.line)) st = lines[s.line].state;
      dirty = (st == 3);
      if (st == 0) begin
        push_msg(OP_DRSP_I, s.tag, s.line, 0, s.attr == 0, s.attr);
        return;
      end
      keep = (s.opcode != OP_SNP_INV) && ($urandom_range(999) >= invalidate_rate);
      if (keep) begin
        push_msg(dirty ? OP_DRSP_S_D : OP_DRSP_S, s.tag, s.line, dirty, s.attr == 0, s.attr);
        lines[s.line].state = 1;
      end else begin
        push_msg(dirty ? OP_DRSP_I_D : OP_DRSP_I, s.tag, s.line, dirty, s.attr == 0, s.attr);
        drop_line(s.line);
      end
    endfunction

    function void evict(line_t line);
      bit dirty = (lines[line].state == 3);
      push_msg(dirty ? OP_EVICT_DIRTY : OP_EVICT_CLEAN, evict_tag, line, dirty, 0, 0);
      evict_tag = evict_tag + 1;
      drop_line(line);
    endfunction

    function void modify(line_t line);
      lines[line].state = 3;
      lines[line].version++;
      lines[line].d0 = line_data(line, lines[line].version, 0);
      lines[line].d1 = line_data(line, lines[line].version, 1);
      lines[line].p0 = ($urandom_range(999) < poison_rate);
      lines[line].p1 = ($urandom_range(999) < poison_rate);
    endfunction

    function void step(longint cycle, bit active);
      int i = 0;
      if (!active) return;
      while (i < snoops.size()) begin
        dev_snoop_t s = snoops[i];
        if (s.due <= cycle && !stalled.exists(s.line) && !waiting_data(s.line)) begin
          snoops.delete(i);
          answer(s);
        end else begin
          i++;
        end
      end
      if (held.size() > 0 && $urandom_range(999) < modify_rate) begin
        line_t line = held[$urandom_range(held.size() - 1)];
        if (lines[line].data_in && lines[line].state == 2) modify(line);
      end
      if (held.size() > 0 && $urandom_range(999) < evict_rate) begin
        line_t line = held[$urandom_range(held.size() - 1)];
        if (lines[line].data_in && !stalled.exists(line)) evict(line);
      end
    endfunction

    function int snoops_pending();
      return snoops.size();
    endfunction

  endclass

endpackage
