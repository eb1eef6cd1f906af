module qre_recall_tracker
  import qre_pkg::*;
#(
  parameter int RECALL_DEPTH = 16
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // flags of the queue heads, registered; a head loaded at this edge uses the incoming one
  input  logic                    request_loading,
  input  logic [7:0]              request_incoming_set,
  input  logic [7:0]              request_set,
  input  logic                    replay_loading,
  input  logic [43:0]             replay_incoming_line,
  input  logic [43:0]             replay_line,
  output logic                    replay_open,
  output logic                    request_set_full,
  output logic                    replay_set_full,
  output logic [5:0]              free_count,

  // compare of the access in the read stage, registered for decide
  input  logic [43:0]             read_line,
  output logic                    line_hit,
  output logic [4:0]              line_index,
  output logic [GEN_W-1:0]        line_gen,
  output logic [3:0]              busy_ways,
  output logic [3:0]              way_parked,
  output logic [3:0][4:0]         way_parked_index,
  output logic [3:0][GEN_W-1:0]   way_parked_gen,
  output logic [RECALL_DEPTH-1:0] set_snoops,
  output logic [RECALL_DEPTH-1:0] way_parked_mask_0,
  output logic [RECALL_DEPTH-1:0] way_parked_mask_1,
  output logic [RECALL_DEPTH-1:0] way_parked_mask_2,
  output logic [RECALL_DEPTH-1:0] way_parked_mask_3,

  // allocation
  output logic [4:0]              free_index,
  output logic [GEN_W-1:0]        free_gen,
  output logic [5:0]              parked_count,

  // decide commands
  input  logic                    alloc_valid,
  input  logic                    alloc_open,
  input  logic                    alloc_recall,
  input  logic [43:0]             alloc_line,
  input  logic [1:0]              alloc_way,
  input  logic                    alloc_way_valid,
  input  logic [1:0]              alloc_state,
  input  logic [11:0]             alloc_host_tag,
  input  logic                    inc_valid,
  input  logic                    dec_valid,
  input  logic                    take_valid,
  input  logic                    take_line_entry,
  input  logic                    take_recall,
  input  logic [1:0]              take_way,
  input  logic [1:0]              take_state,
  input  logic [11:0]             take_host_tag,
  input  logic                    way_set_valid,
  input  logic [1:0]              way_set_way,
  input  logic [RECALL_DEPTH-1:0] way_clear_mask,
  input  logic [RECALL_DEPTH-1:0] revisit_mask,

  // response path and fail sweep
  input  logic [4:0]              entry_index,
  output logic                    entry_valid,
  output logic                    entry_open,
  output logic                    entry_recall,
  output logic [GEN_W-1:0]        entry_gen,
  output logic [43:0]             entry_line,
  output logic [1:0]              entry_way,
  output logic [1:0]              entry_state,
  output logic [11:0]             entry_host_tag,
  input  logic                    close_valid,
  input  logic [4:0]              close_index,
  input  logic                    close_keep_way,
  input  logic                    close_advance_gen,
  output logic                    hold_set,

  // walker revisits
  output logic                    revisit_valid,
  output logic [7:0]              revisit_set,
  output logic                    revisit_free,
  output logic                    revisit_any,
  input  logic                    revisit_clear,
  input  logic                    revisit_clear_all,

  output logic                    dev_open
);

  localparam int PARK_LIMIT = RECALL_DEPTH - 4;
  localparam int INDEX_W = $clog2(RECALL_DEPTH);

  // entry state
  logic [RECALL_DEPTH-1:0] valid;
  logic [RECALL_DEPTH-1:0] open;
  logic [RECALL_DEPTH-1:0] recall;
  logic [RECALL_DEPTH-1:0] way_valid;
  logic [RECALL_DEPTH-1:0] revisit;
  logic [8:0]              count [RECALL_DEPTH];
  logic [GEN_W-1:0]        gen [RECALL_DEPTH];
  logic [43:0]             line [RECALL_DEPTH];
  logic [1:0]              way [RECALL_DEPTH];
  logic [1:0]              state [RECALL_DEPTH];
  logic [11:0]             host_tag [RECALL_DEPTH];
  logic [RECALL_DEPTH-1:0] entry_clk;

  logic [RECALL_DEPTH-1:0] free;
  logic [RECALL_DEPTH-1:0] parked;
  logic                    convert_ok;
  logic [5:0]              parked_sum;

  // registered compare
  logic [RECALL_DEPTH-1:0] line_match_q;
  logic [RECALL_DEPTH-1:0] line_match;
  logic [3:0]              busy_ways_next;
  logic [RECALL_DEPTH-1:0] parked_match [4];
  logic [RECALL_DEPTH-1:0] parked_match_q [4];
  logic [RECALL_DEPTH-1:0] set_snoops_next;

  assign free = ~valid & ~revisit;
  assign parked = valid & ~open;

  // The count is registered together with the entries added at the last edge (a park and a
  // conversion); entries removed at that edge are counted once more, which only errs high.
  logic [5:0] parked_now;
  logic [1:0] parked_added;
  logic       converted;
  logic       park_added;

  assign parked_count = parked_now + 6'(parked_added);
  assign convert_ok = parked_count < 6'(PARK_LIMIT - 1);
  assign converted = close_valid & (count[close_index[INDEX_W-1:0]] != '0) & convert_ok;
  assign park_added = alloc_valid & ~alloc_open;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parked_now <= '0;
      parked_added <= '0;
    end else begin
      parked_now <= parked_sum;
      parked_added <= 2'(park_added) + 2'(converted);
    end
  end

  always_comb begin
    parked_sum = '0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      parked_sum = parked_sum + 6'(parked[index]);
    end
  end

  // Allocation takes a spare entry chosen a cycle ahead from the entries free before the last edge.
  // Entries freed at that edge are left out, so the spare and the count of free entries only err low.
  logic [RECALL_DEPTH-1:0] spare_q;
  logic [RECALL_DEPTH-1:0] spare_first;
  logic [RECALL_DEPTH-1:0] spare_second;
  logic [5:0]              free_now;

  // each bit looks at all lower bits at once, so that the pick is a tree and not a chain
  function automatic logic [RECALL_DEPTH-1:0] lowest(input logic [RECALL_DEPTH-1:0] entries);
    logic [RECALL_DEPTH-1:0] pick;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      logic below;
      below = 1'b0;
      for (int lower = 0; lower < RECALL_DEPTH; lower++) begin
        if (lower < index) begin
          below = below | entries[lower];
        end
      end
      pick[index] = entries[index] & ~below;
    end
    return pick;
  endfunction

  assign spare_first = lowest(free);
  assign spare_second = lowest(free & ~spare_q);

  always_comb begin
    free_now = '0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      free_now = free_now + 6'(free[index]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spare_q <= '0;
      free_count <= '0;
    end else begin
      spare_q <= alloc_valid ? spare_second : spare_first;
      free_count <= alloc_valid ? free_now - 6'd1 : free_now;
    end
  end

  always_comb begin
    free_index = '0;
    free_gen = '0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      if (spare_q[index]) begin
        free_index = free_index | 5'(index);
        free_gen = free_gen | gen[index];
      end
    end
  end

  // head flags against the entries before this edge
  function automatic logic set_full(input logic [7:0] set);
    logic [3:0] busy;
    busy = '0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      if (valid[index] & open[index] & ~recall[index] & (line[index][7:0] == set)) begin
        busy[way[index]] = 1'b1;
      end
    end
    return &busy;
  endfunction

  logic       replay_open_next;
  logic       request_full_next;
  logic       replay_open_q;
  logic       request_full_q;
  logic       replay_full_q;
  logic       opened_q;
  logic [7:0] opened_set_q;
  logic [7:0] replay_set;

  assign replay_set = replay_line[7:0];

  function automatic logic line_open(input logic [43:0] head_line);
    logic found;
    found = 1'b0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      if (valid[index] & open[index] & (line[index] == head_line)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // both heads are compared, and the late load strobe only selects
  logic replay_full_next;

  assign request_full_next = request_loading ? set_full(request_incoming_set) : set_full(request_set);
  assign replay_open_next = replay_loading ? line_open(replay_incoming_line) : line_open(replay_line);
  assign replay_full_next = replay_loading ? set_full(replay_incoming_line[7:0]) : set_full(replay_set);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      opened_q <= 1'b0;
    end else begin
      opened_q <= (alloc_valid & alloc_open) | take_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    replay_open_q <= replay_open_next;
    request_full_q <= request_full_next;
    replay_full_q <= replay_full_next;
    opened_set_q <= alloc_line[7:0];
  end

  // a transaction opened at the last edge is not in the registered flags; it is in the decided set
  assign replay_open = replay_open_q | (opened_q & (opened_set_q == replay_set));
  assign request_set_full = request_full_q | (opened_q & (opened_set_q == request_set));
  assign replay_set_full = replay_full_q | (opened_q & (opened_set_q == replay_set));

  // read-stage compare
  always_comb begin
    busy_ways_next = '0;
    for (int way_index = 0; way_index < 4; way_index++) begin
      parked_match[way_index] = '0;
    end
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      logic set_match;
      set_match = line[index][7:0] == read_line[7:0];
      line_match[index] = valid[index] & (line[index] == read_line);
      set_snoops_next[index] = valid[index] & open[index] & ~recall[index] & set_match;
      if (set_snoops_next[index]) begin
        busy_ways_next[way[index]] = 1'b1;
      end
      if (parked[index] & way_valid[index] & set_match) begin
        parked_match[way[index]][index] = 1'b1;
      end
    end
  end

  // encodings are formed before the register; gen only changes at a close, which waits for the set
  logic [4:0]             line_index_next;
  logic [GEN_W-1:0]       line_gen_next;
  logic [3:0][4:0]        way_parked_index_next;
  logic [3:0][GEN_W-1:0]  way_parked_gen_next;

  always_comb begin
    line_index_next = '0;
    line_gen_next = '0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      if (line_match[index]) begin
        line_index_next = line_index_next | 5'(index);
        line_gen_next = line_gen_next | gen[index];
      end
    end
    for (int way_index = 0; way_index < 4; way_index++) begin
      way_parked_index_next[way_index] = '0;
      way_parked_gen_next[way_index] = '0;
      for (int index = 0; index < RECALL_DEPTH; index++) begin
        if (parked_match[way_index][index]) begin
          way_parked_index_next[way_index] = way_parked_index_next[way_index] | 5'(index);
          way_parked_gen_next[way_index] = way_parked_gen_next[way_index] | gen[index];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    line_match_q <= line_match;
    line_hit <= |line_match;
    line_index <= line_index_next;
    line_gen <= line_gen_next;
    busy_ways <= busy_ways_next;
    set_snoops <= set_snoops_next;
    way_parked_index <= way_parked_index_next;
    way_parked_gen <= way_parked_gen_next;
    for (int way_index = 0; way_index < 4; way_index++) begin
      parked_match_q[way_index] <= parked_match[way_index];
      way_parked[way_index] <= |parked_match[way_index];
    end
  end

  assign way_parked_mask_0 = parked_match_q[0];
  assign way_parked_mask_1 = parked_match_q[1];
  assign way_parked_mask_2 = parked_match_q[2];
  assign way_parked_mask_3 = parked_match_q[3];

  // read port; a device tag may name an entry beyond the depth
  logic [INDEX_W-1:0] entry_pick;
  logic       entry_in_range;

  assign entry_in_range = 6'(entry_index) < 6'(RECALL_DEPTH);
  assign entry_pick = entry_in_range ? entry_index[INDEX_W-1:0] : '0;
  assign entry_valid = entry_in_range & valid[entry_pick];
  assign entry_open = open[entry_pick];
  assign entry_recall = recall[entry_pick];
  assign entry_gen = gen[entry_pick];
  assign entry_line = line[entry_pick];
  assign entry_way = way[entry_pick];
  assign entry_state = state[entry_pick];
  assign entry_host_tag = host_tag[entry_pick];

  // revisit pick, once the transaction has closed; registered, and void for a cycle after a pick
  // is taken so that one entry is never read twice
  logic [RECALL_DEPTH-1:0] revisit_pick;
  logic [RECALL_DEPTH-1:0] revisit_pick_q;
  logic [7:0]              revisit_pick_set;

  assign revisit_pick = lowest(revisit & ~(valid & open));

  always_comb begin
    revisit_pick_set = '0;
    for (int index = 0; index < RECALL_DEPTH; index++) begin
      if (revisit_pick[index]) begin
        revisit_pick_set = revisit_pick_set | line[index][7:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      revisit_valid <= 1'b0;
    end else begin
      revisit_valid <= (revisit_pick != '0) & ~revisit_clear & ~revisit_clear_all;
    end
  end

  always_ff @(posedge core_clk) begin
    revisit_pick_q <= revisit_pick;
    revisit_set <= revisit_pick_set;
    revisit_free <= (revisit_pick & valid) == '0;
  end

  assign revisit_any = |revisit;
  assign dev_open = |(valid & open);

  assign hold_set = close_valid & (count[close_index[INDEX_W-1:0]] != '0) & ~convert_ok;

  // entries
  for (genvar index = 0; index < RECALL_DEPTH; index++) begin : g_entry
    logic       alloc_here;
    logic       inc_here;
    logic       dec_here;
    logic       take_here;
    logic       way_set_here;
    logic       close_here;
    logic [8:0] count_next;
    logic       open_next;
    logic       load;

    assign alloc_here = alloc_valid & spare_q[index];
    assign inc_here = inc_valid & line_match_q[index];
    assign dec_here = dec_valid & line_match_q[index] & (count[index] != '0);
    assign take_here = take_valid & (take_line_entry ? line_match_q[index] : parked_match_q[take_way][index]);
    assign way_set_here = way_set_valid & line_match_q[index];
    assign close_here = close_valid & (close_index == 5'(index));
    assign count_next = count[index] + 9'(inc_here) - 9'(dec_here);
    assign open_next = (open[index] & ~close_here) | take_here;
    assign load = alloc_here | take_here | way_set_here;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid[index] <= 1'b0;
        open[index] <= 1'b0;
        recall[index] <= 1'b0;
        way_valid[index] <= 1'b0;
        count[index] <= '0;
      end else if (alloc_here) begin
        valid[index] <= 1'b1;
        open[index] <= alloc_open;
        recall[index] <= alloc_recall;
        way_valid[index] <= alloc_way_valid;
        count[index] <= alloc_open ? 9'd0 : 9'd1;
      end else begin
        count[index] <= count_next;
        open[index] <= open_next;
        if (take_here) begin
          recall[index] <= take_recall;
        end
        if (close_here & ((count_next == '0) | ~convert_ok)) begin
          valid[index] <= 1'b0;
        end else if (~open_next & (count_next == '0)) begin
          valid[index] <= 1'b0;
        end
        if (close_here) begin
          way_valid[index] <= close_keep_way;
        end else if (way_set_here) begin
          way_valid[index] <= 1'b1;
        end else if (way_clear_mask[index]) begin
          way_valid[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        gen[index] <= '0;
      end else if (close_here & close_advance_gen) begin
        gen[index] <= gen[index] + GEN_W'(1);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        revisit[index] <= 1'b0;
      end else if (revisit_clear_all) begin
        revisit[index] <= 1'b0;
      end else if (revisit_mask[index]) begin
        revisit[index] <= 1'b1;
      end else if (revisit_clear & revisit_pick_q[index]) begin
        revisit[index] <= 1'b0;
      end
    end

    qre_clock_gate u_gate (
      .clk     (core_clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk[index])
    );

    logic [43:0] line_q;
    logic [1:0]  way_q;
    logic [1:0]  state_q;
    logic [11:0] host_tag_q;

    always_ff @(posedge entry_clk[index]) begin
      if (alloc_here) begin
        line_q <= alloc_line;
        way_q <= alloc_way;
        state_q <= alloc_state;
        host_tag_q <= alloc_host_tag;
      end else if (take_here) begin
        way_q <= take_way;
        state_q <= take_state;
        host_tag_q <= take_host_tag;
      end else begin
        way_q <= way_set_way;
      end
    end

    assign line[index] = line_q;
    assign way[index] = way_q;
    assign state[index] = state_q;
    assign host_tag[index] = host_tag_q;
  end

endmodule
