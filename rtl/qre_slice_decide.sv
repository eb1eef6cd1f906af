module qre_slice_decide
  import qre_pkg::*;
#(
  parameter int RECALL_DEPTH = 16,
  parameter int DREQ_DEPTH = 8,
  parameter int HMSG_DEPTH = 8,
  parameter int PARK_DEPTH = 4,
  parameter int COUNT_W = 4
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // access in the check stage
  input  logic [7:0]              read_stage_set,
  input  logic                    check_valid,
  input  logic [2:0]              check_kind,
  input  logic [2:0]              check_cstate,
  input  logic [95:0]             check_hdr,
  input  logic [3:0][35:0]        check_tag,
  input  logic [3:0][1:0]         check_state,
  input  logic [3:0]              check_hit,
  input  logic [3:0]              check_corrected,
  input  logic [3:0]              check_fatal,

  // tracker compare of the same access
  input  logic                    line_hit,
  input  logic [4:0]              line_index,
  input  logic [GEN_W-1:0]        line_gen,
  input  logic [3:0]              busy_ways,
  input  logic [3:0]              way_parked,
  input  logic [3:0][4:0]         way_parked_index,
  input  logic [3:0][GEN_W-1:0]   way_parked_gen,
  input  logic [RECALL_DEPTH-1:0] set_snoops,
  input  logic [RECALL_DEPTH-1:0] way_parked_mask_0,
  input  logic [RECALL_DEPTH-1:0] way_parked_mask_1,
  input  logic [RECALL_DEPTH-1:0] way_parked_mask_2,
  input  logic [RECALL_DEPTH-1:0] way_parked_mask_3,
  input  logic [4:0]              free_index,
  input  logic [GEN_W-1:0]        free_gen,
  input  logic [5:0]              parked_count,
  input  logic                    tracker_hold_set,

  // filter write
  output logic                    write_load,
  output logic [7:0]              write_set,
  output logic [3:0]              write_mask,
  output logic [3:0][35:0]        write_tag,
  output logic [3:0][1:0]         write_state,

  // tracker commands
  output logic                    alloc_valid,
  output logic                    alloc_open,
  output logic                    alloc_recall,
  output logic [43:0]             alloc_line,
  output logic [1:0]              alloc_way,
  output logic                    alloc_way_valid,
  output logic [1:0]              alloc_state,
  output logic [11:0]             alloc_host_tag,
  output logic                    inc_valid,
  output logic                    dec_valid,
  output logic                    take_valid,
  output logic                    take_line_entry,
  output logic                    take_recall,
  output logic [1:0]              take_way,
  output logic [1:0]              take_state,
  output logic [11:0]             take_host_tag,
  output logic                    way_set_valid,
  output logic [1:0]              way_set_way,
  output logic [RECALL_DEPTH-1:0] way_clear_mask,
  output logic [RECALL_DEPTH-1:0] revisit_mask,

  // walker and staging
  output logic                    reread_push,
  output logic [7:0]              reread_set,

  // second host message source
  input  logic                    response_hmsg_push,
  input  logic [3:0]              response_hmsg_opcode,
  input  logic [11:0]             response_hmsg_tag,
  input  logic [43:0]             response_hmsg_line,
  input  logic                    response_hmsg_data,
  input  logic [4:0]              response_hmsg_stage,

  // east outputs
  output logic                    dreq_valid,
  input  logic                    dreq_ready,
  output logic [95:0]             dreq_hdr,
  output logic                    hmsg_valid,
  input  logic                    hmsg_ready,
  output logic [3:0]              hmsg_opcode,
  output logic [11:0]             hmsg_tag,
  output logic [45:0]             hmsg_line,
  output logic                    hmsg_data,
  output logic [4:0]              hmsg_stage,
  output logic                    park_valid,
  input  logic                    park_ready,
  output logic [95:0]             park_hdr,
  output logic [COUNT_W-1:0]      dreq_count,
  output logic [COUNT_W-1:0]      hmsg_count,
  output logic [COUNT_W-1:0]      park_count,

  // slice state
  output logic                    hold,
  output logic                    parked_open,
  output logic                    ecc_corrected,
  output logic                    ecc_fatal,
  output logic [7:0]              ecc_set,
  output logic [1:0]              ecc_way,
  output logic [3:0]              pinned_valid,
  output logic [3:0][7:0]         pinned_set,
  output logic [3:0][3:0]         pinned_ways
);

  localparam int PARK_LIMIT = RECALL_DEPTH - 4;

  function automatic logic [1:0] lowest(input logic [3:0] ways);
    logic [1:0] index;
    index = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (ways[way]) begin
        index = 2'(way);
      end
    end
    return index;
  endfunction

  // access fields
  logic [3:0]  opcode;
  logic [11:0] host_tag;
  logic [43:0] line;
  logic [7:0]  set;
  logic [35:0] tag;
  logic        snoop;
  logic        grant;
  logic        is_request;
  logic        is_replay;
  logic        is_recall_walk;
  logic        is_clear_walk;

  assign opcode = check_hdr[3:0];
  assign host_tag = check_hdr[15:4];
  assign line = check_hdr[61:18];
  assign set = check_hdr[25:18];
  assign tag = check_hdr[61:26];
  assign snoop = (opcode == OP_SNP_INV) | (opcode == OP_SNP_DATA) | (opcode == OP_SNP_CUR);
  assign grant = (opcode == OP_GNT_S) | (opcode == OP_GNT_E);
  assign is_request = check_valid & (check_kind == ACC_REQUEST);
  assign is_replay = check_valid & (check_kind == ACC_REPLAY);
  assign is_recall_walk = check_valid & (check_kind == ACC_RECALL_WALK);
  assign is_clear_walk = check_valid & (check_kind == ACC_CLEAR_WALK);

  // filter view
  logic [3:0] way_valid;
  logic [3:0] way_exclusive;
  logic       hit;
  logic [1:0] hit_way;
  logic [1:0] hit_state;
  logic       any_fatal;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = (check_state[way] != FS_INVALID) & ~check_fatal[way];
      way_exclusive[way] = (check_state[way] == FS_EXCLUSIVE) & ~check_fatal[way];
    end
  end

  assign hit = |check_hit;
  assign hit_way = lowest(check_hit);
  assign hit_state = check_state[hit_way];
  assign any_fatal = |check_fatal;

  // poisoned sets
  logic poison_all;
  logic listed;
  logic poisoned;

  // the list is matched against the read stage's set; entries added meanwhile are for other sets
  logic listed_next;

  always_comb begin
    listed_next = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (pinned_valid[index] & (pinned_set[index] == read_stage_set)) begin
        listed_next = 1'b1;
      end
    end
  end

  // ways already pinned in this set are not logged or listed again
  logic [3:0] pinned_here_next;
  logic [3:0] pinned_here;
  logic [3:0] fresh_fatal;
  logic       fresh;

  always_comb begin
    pinned_here_next = '0;
    for (int index = 0; index < 4; index++) begin
      if (pinned_valid[index] & (pinned_set[index] == read_stage_set)) begin
        pinned_here_next = pinned_here_next | pinned_ways[index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    listed <= listed_next;
    pinned_here <= pinned_here_next;
  end

  // Once the list has overflowed no way is recorded any more, so an error found again could not be
  // told from a new one; every set already answers poisoned, so nothing is logged after that.
  assign fresh_fatal = check_fatal & ~pinned_here;
  assign fresh = check_valid & (fresh_fatal != '0) & ~poison_all;

  assign poisoned = listed | poison_all | any_fatal;

  // containment
  logic state_forwards;
  logic state_grants;
  logic state_failed;
  logic contain_park;
  logic park;

  assign state_forwards = (check_cstate == CS_ONLINE) | (check_cstate == CS_REJOINING) | (check_cstate == CS_QUIESCING);
  assign state_grants = (check_cstate == CS_ONLINE) | (check_cstate == CS_REJOINING);
  assign state_failed = (check_cstate == CS_FAILED) | (check_cstate == CS_RECOVERING);
  assign contain_park = grant & ((check_cstate == CS_QUIESCED) | (check_cstate == CS_QUIESCING));
  assign park = is_request & (line_hit | hold | contain_park);

  // host request outcome
  logic host;
  logic forward_snoop;
  logic grant_pass;
  logic answer;
  logic [3:0] answer_opcode;

  assign host = (is_request & ~park) | is_replay;
  assign forward_snoop = host & snoop & ~poisoned & hit & state_forwards;
  assign grant_pass = host & grant & ~poisoned & state_grants;
  assign answer = host & ~forward_snoop;

  always_comb begin
    answer_opcode = OP_HRSP_ERROR;
    if (grant_pass) begin
      answer_opcode = OP_HRSP_PULL;
    end else if (snoop & poisoned) begin
      answer_opcode = OP_HRSP_POISON;
    end else if (snoop & state_failed & hit & (hit_state == FS_EXCLUSIVE)) begin
      answer_opcode = OP_HRSP_POISON;
    end else if (snoop) begin
      answer_opcode = OP_HRSP_I;
    end
  end

  // grant way choice among ways with no open snoop
  logic [3:0] free_ways;
  logic [3:0] victim_ways;
  logic [1:0] grant_way;
  logic       grant_recall;
  logic       grant_has_way;

  assign free_ways = ~way_valid & ~busy_ways & ~check_fatal;
  assign victim_ways = way_valid & ~busy_ways;
  assign grant_recall = ~hit & (free_ways == '0);
  assign grant_way = hit ? hit_way : ((free_ways != '0) ? lowest(free_ways) : lowest(victim_ways));
  assign grant_has_way = hit | (free_ways != '0) | (victim_ways != '0);

  // walker ways
  logic [3:0] walk_ready;
  logic [1:0] walk_way;
  logic [3:0] walk_rest;
  logic [1:0] report_way;
  logic [3:0] report_rest;

  assign walk_ready = way_valid & ~busy_ways;
  assign walk_way = lowest(walk_ready);
  assign walk_rest = walk_ready & ~(4'b0001 << walk_way);
  assign report_way = lowest(way_exclusive);
  assign report_rest = way_exclusive & ~(4'b0001 << report_way);

  // recall of a grant victim or a walked way
  logic       recall;
  logic [1:0] recall_way;
  logic       recall_reuse;
  logic [4:0] recall_index;
  logic [GEN_W-1:0] recall_gen;
  logic [43:0] recall_line;

  assign recall = (grant_pass & grant_has_way & grant_recall) | (is_recall_walk & (walk_ready != '0));
  assign recall_way = is_recall_walk ? walk_way : grant_way;
  assign recall_reuse = way_parked[recall_way];
  assign recall_index = recall_reuse ? way_parked_index[recall_way] : free_index;
  assign recall_gen = recall_reuse ? way_parked_gen[recall_way] : free_gen;
  assign recall_line = {check_tag[recall_way], set};

  // forwarded snoop entry, reusing the parked-line entry of a replay
  logic       forward_reuse;
  logic [4:0] forward_index;
  logic [GEN_W-1:0] forward_gen;

  assign forward_reuse = is_replay & line_hit;
  assign forward_index = forward_reuse ? line_index : free_index;
  assign forward_gen = forward_reuse ? line_gen : free_gen;

  // parking
  logic park_new_entry;
  logic park_hold;

  assign park_new_entry = park & ~line_hit & (parked_count < 6'(PARK_LIMIT));
  assign park_hold = park & ~line_hit & ~park_new_entry;

  // tracker commands
  always_comb begin
    alloc_valid = 1'b0;
    alloc_open = 1'b1;
    alloc_recall = 1'b0;
    alloc_line = line;
    alloc_way = hit_way;
    alloc_way_valid = hit;
    alloc_state = hit_state;
    alloc_host_tag = host_tag;
    take_valid = 1'b0;
    take_line_entry = 1'b1;
    take_recall = 1'b0;
    take_way = hit_way;
    take_state = hit_state;
    take_host_tag = host_tag;
    if (forward_snoop) begin
      alloc_valid = ~forward_reuse;
      take_valid = forward_reuse;
    end else if (recall) begin
      alloc_valid = ~recall_reuse;
      alloc_recall = 1'b1;
      alloc_line = recall_line;
      alloc_way = recall_way;
      alloc_way_valid = 1'b0;
      alloc_state = check_state[recall_way];
      take_valid = recall_reuse;
      take_line_entry = 1'b0;
      take_recall = 1'b1;
      take_way = recall_way;
      take_state = check_state[recall_way];
    end else if (park_new_entry) begin
      alloc_valid = 1'b1;
      alloc_open = 1'b0;
    end
  end

  assign inc_valid = park & line_hit;
  assign dec_valid = is_replay & line_hit;
  assign way_set_valid = is_replay & line_hit & grant_pass & grant_has_way;
  assign way_set_way = grant_way;

  // filter write: corrections, grant way, cleared ways
  logic [3:0] clear_ways;
  logic [3:0] grant_write;

  always_comb begin
    clear_ways = '0;
    if (is_recall_walk & (walk_ready != '0)) begin
      clear_ways = 4'b0001 << walk_way;
    end
    if (is_clear_walk) begin
      clear_ways = (way_valid & ~way_exclusive) | ((way_exclusive != '0) ? (4'b0001 << report_way) : 4'b0000);
    end
  end

  assign grant_write = (grant_pass & grant_has_way) ? (4'b0001 << grant_way) : 4'b0000;

  always_comb begin
    write_set = set;
    for (int way = 0; way < 4; way++) begin
      write_mask[way] = check_valid & (check_corrected[way] | clear_ways[way] | grant_write[way]);
      write_tag[way] = check_tag[way];
      write_state[way] = check_state[way];
      if (clear_ways[way]) begin
        write_tag[way] = '0;
        write_state[way] = FS_INVALID;
      end
      if (grant_write[way]) begin
        write_tag[way] = tag;
        write_state[way] = (opcode == OP_GNT_E) ? FS_EXCLUSIVE : FS_SHARED;
      end
    end
  end

  assign write_load = write_mask != '0;

  // parked-line entries lose their way when it is cleared
  always_comb begin
    way_clear_mask = '0;
    if (clear_ways[0]) begin
      way_clear_mask = way_clear_mask | way_parked_mask_0;
    end
    if (clear_ways[1]) begin
      way_clear_mask = way_clear_mask | way_parked_mask_1;
    end
    if (clear_ways[2]) begin
      way_clear_mask = way_clear_mask | way_parked_mask_2;
    end
    if (clear_ways[3]) begin
      way_clear_mask = way_clear_mask | way_parked_mask_3;
    end
  end

  assign revisit_mask = (is_recall_walk & ((busy_ways & way_valid) != '0)) ? set_snoops : '0;
  assign reread_push = (is_recall_walk & (walk_rest != '0)) | (is_clear_walk & (report_rest != '0));
  assign reread_set = set;

  // device requests
  logic        dreq_push;
  logic [95:0] dreq_word;
  logic        dreq_push_second;
  logic [95:0] dreq_word_second;
  logic [95:0] recall_word;

  assign recall_word = {34'd0, recall_line, 2'd0, 3'd0, recall_gen, recall_index, OP_SNP_INV};

  always_comb begin
    dreq_push = 1'b0;
    dreq_word = recall_word;
    dreq_push_second = 1'b0;
    dreq_word_second = {check_hdr[95:62], line, 2'd0, host_tag, opcode};
    if (forward_snoop) begin
      dreq_push = 1'b1;
      dreq_word = {check_hdr[95:62], line, 2'd0, 3'd0, forward_gen, forward_index, opcode};
    end else if (recall) begin
      dreq_push = 1'b1;
      dreq_push_second = grant_pass;
    end else if (grant_pass & grant_has_way) begin
      dreq_push = 1'b1;
      dreq_word = dreq_word_second;
    end
  end

  qre_slice_out_fifo #(
    .WIDTH   (96),
    .DEPTH   (DREQ_DEPTH),
    .COUNT_W (COUNT_W)
  ) u_dreq (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (dreq_push),
    .push_data        (dreq_word),
    .push_second      (dreq_push_second),
    .push_second_data (dreq_word_second),
    .out_valid        (dreq_valid),
    .out_data         (dreq_hdr),
    .out_ready        (dreq_ready),
    .count            (dreq_count)
  );

  // host messages
  logic        hmsg_push;
  logic [65:0] hmsg_word;
  logic [65:0] response_word;
  logic [65:0] hmsg_out;

  always_comb begin
    hmsg_push = 1'b0;
    hmsg_word = {answer_opcode, host_tag, line, 1'b0, 5'd0};
    if (answer) begin
      hmsg_push = 1'b1;
    end else if (is_clear_walk & (way_exclusive != '0)) begin
      hmsg_push = 1'b1;
      hmsg_word = {OP_HWB_POISON, 12'd0, check_tag[report_way], set, 1'b0, 5'd0};
    end
  end

  assign response_word = {response_hmsg_opcode, response_hmsg_tag, response_hmsg_line, response_hmsg_data, response_hmsg_stage};

  qre_slice_out_fifo #(
    .WIDTH   (66),
    .DEPTH   (HMSG_DEPTH),
    .COUNT_W (COUNT_W)
  ) u_hmsg (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (hmsg_push),
    .push_data        (hmsg_word),
    .push_second      (response_hmsg_push),
    .push_second_data (response_word),
    .out_valid        (hmsg_valid),
    .out_data         (hmsg_out),
    .out_ready        (hmsg_ready),
    .count            (hmsg_count)
  );

  assign hmsg_opcode = hmsg_out[65:62];
  assign hmsg_tag = hmsg_out[61:50];
  assign hmsg_line = {hmsg_out[49:6], 2'd0};
  assign hmsg_data = hmsg_out[5];
  assign hmsg_stage = hmsg_out[4:0];

  // parks
  qre_slice_out_fifo #(
    .WIDTH   (96),
    .DEPTH   (PARK_DEPTH),
    .COUNT_W (COUNT_W)
  ) u_park (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (park),
    .push_data        (check_hdr),
    .push_second      (1'b0),
    .push_second_data (96'd0),
    .out_valid        (park_valid),
    .out_data         (park_hdr),
    .out_ready        (park_ready),
    .count            (park_count)
  );

  // parked requests and the hold flag
  logic [8:0] parked_pending;
  logic [8:0] parked_pending_next;

  assign parked_pending_next = parked_pending + 9'(park) - 9'(is_replay);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parked_pending <= '0;
      hold <= 1'b0;
    end else begin
      parked_pending <= parked_pending_next;
      hold <= (hold | park_hold | tracker_hold_set) & (parked_pending_next != '0);
    end
  end

  assign parked_open = parked_pending != '0;

  // uncorrectable errors: log, pin the way, list the set
  logic [3:0] list_match;
  logic [3:0] list_free;
  logic       list_hit;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      list_match[index] = pinned_valid[index] & (pinned_set[index] == set);
    end
    list_hit = |list_match;
    list_free = '0;
    for (int index = 3; index >= 0; index--) begin
      if (~pinned_valid[index]) begin
        list_free = 4'b0001 << index;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pinned_valid <= '0;
      poison_all <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_fatal <= 1'b0;
    end else begin
      ecc_corrected <= check_valid & (check_corrected != '0);
      ecc_fatal <= fresh;
      if (fresh) begin
        if (!list_hit) begin
          if (list_free == '0) begin
            poison_all <= 1'b1;
          end
          pinned_valid <= pinned_valid | list_free;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fresh) begin
      ecc_set <= set;
      ecc_way <= lowest(fresh_fatal);
      for (int index = 0; index < 4; index++) begin
        if (list_match[index]) begin
          pinned_ways[index] <= pinned_ways[index] | fresh_fatal;
        end else if (~list_hit & list_free[index]) begin
          pinned_set[index] <= set;
          pinned_ways[index] <= fresh_fatal;
        end
      end
    end
  end

endmodule
