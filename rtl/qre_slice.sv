module qre_slice
  import qre_pkg::*;
#(
  parameter int RECALL_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_hdr,
  input  logic        rpl_valid,
  output logic        rpl_ready,
  input  logic [95:0] rpl_hdr,
  input  logic        dmsg_valid,
  output logic        dmsg_ready,
  input  logic        dmsg_marker,
  input  logic [3:0]  dmsg_opcode,
  input  logic [8:0]  dmsg_tag,
  input  logic [11:0] dmsg_dev_tag,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [45:0] dmsg_line,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]  dmsg_stage,
  input  logic [2:0]  cstate,
  input  logic        wb_done_valid,
  input  logic [4:0]  wb_done_stage,
  input  logic        inject_arm,
  input  logic [5:0]  inject_bit0,
  input  logic [5:0]  inject_bit1,
  input  logic        inject_double,
  output logic        inject_taken,
  output logic        dreq_valid,
  input  logic        dreq_ready,
  output logic [95:0] dreq_hdr,
  output logic        hmsg_valid,
  input  logic        hmsg_ready,
  output logic [3:0]  hmsg_opcode,
  output logic [11:0] hmsg_tag,
  output logic [45:0] hmsg_line,
  output logic        hmsg_data,
  output logic [4:0]  hmsg_stage,
  output logic        park_valid,
  input  logic        park_ready,
  output logic [95:0] park_hdr,
  output logic        init_busy,
  output logic        walk_busy,
  output logic        dev_open,
  output logic        stage_open,
  output logic        parked_open,
  output logic        hold,
  output logic        ecc_corrected,
  output logic        ecc_fatal,
  output logic [7:0]  ecc_set,
  output logic [1:0]  ecc_way,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int DREQ_DEPTH = 4;
  localparam int HMSG_DEPTH = 6;
  localparam int PARK_DEPTH = 4;
  localparam int COUNT_W = 4;

  // chains are stitched by the flow
  assign scan_out = '0;

  // input queues and side registers
  logic        head_req_valid;
  logic [95:0] head_req_hdr;
  logic        head_req_pop;
  logic        req_loading;
  logic [43:0] req_incoming_line;
  logic        rpl_loading;
  logic [43:0] rpl_incoming_line;
  logic        head_rpl_valid;
  logic [95:0] head_rpl_hdr;
  logic        head_rpl_pop;
  logic        head_dmsg_valid;
  logic        head_dmsg_marker;
  logic [3:0]  head_dmsg_opcode;
  logic [8:0]  head_dmsg_tag;
  logic [11:0] head_dmsg_dev_tag;
  logic [43:0] head_dmsg_line;
  logic [4:0]  head_dmsg_stage;
  logic        head_dmsg_pop;
  logic [2:0]  cstate_q;
  logic        wb_done_valid_q;
  logic [4:0]  wb_done_stage_q;
  logic        inject_arm_q;
  logic [5:0]  inject_bit0_q;
  logic [5:0]  inject_bit1_q;
  logic        inject_double_q;

  qre_slice_input u_input (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_hdr           (req_hdr),
    .rpl_valid         (rpl_valid),
    .rpl_ready         (rpl_ready),
    .rpl_hdr           (rpl_hdr),
    .dmsg_valid        (dmsg_valid),
    .dmsg_ready        (dmsg_ready),
    .dmsg_marker       (dmsg_marker),
    .dmsg_opcode       (dmsg_opcode),
    .dmsg_tag          (dmsg_tag),
    .dmsg_dev_tag      (dmsg_dev_tag),
    .dmsg_line         (dmsg_line[45:2]),
    .dmsg_stage        (dmsg_stage),
    .cstate            (cstate),
    .wb_done_valid     (wb_done_valid),
    .wb_done_stage     (wb_done_stage),
    .inject_arm        (inject_arm),
    .inject_bit0       (inject_bit0),
    .inject_bit1       (inject_bit1),
    .inject_double     (inject_double),
    .head_req_valid    (head_req_valid),
    .head_req_hdr      (head_req_hdr),
    .head_req_pop      (head_req_pop),
    .req_loading       (req_loading),
    .req_incoming_line (req_incoming_line),
    .head_rpl_valid    (head_rpl_valid),
    .head_rpl_hdr      (head_rpl_hdr),
    .head_rpl_pop      (head_rpl_pop),
    .rpl_loading       (rpl_loading),
    .rpl_incoming_line (rpl_incoming_line),
    .head_dmsg_valid   (head_dmsg_valid),
    .head_dmsg_marker  (head_dmsg_marker),
    .head_dmsg_opcode  (head_dmsg_opcode),
    .head_dmsg_tag     (head_dmsg_tag),
    .head_dmsg_dev_tag (head_dmsg_dev_tag),
    .head_dmsg_line    (head_dmsg_line),
    .head_dmsg_stage   (head_dmsg_stage),
    .head_dmsg_pop     (head_dmsg_pop),
    .cstate_q          (cstate_q),
    .wb_done_valid_q   (wb_done_valid_q),
    .wb_done_stage_q   (wb_done_stage_q),
    .inject_arm_q      (inject_arm_q),
    .inject_bit0_q     (inject_bit0_q),
    .inject_bit1_q     (inject_bit1_q),
    .inject_double_q   (inject_double_q)
  );

  // walker
  logic       init_write;
  logic [7:0] init_set;
  logic       walk_valid;
  logic [7:0] walk_set;
  logic [2:0] walk_kind;
  logic       walk_frees_entry;
  logic       walk_grant;
  logic [1:0] walk_in_flight;
  logic       reread_push;
  logic [7:0] reread_set;
  logic       revisit_valid;
  logic [7:0] revisit_set;
  logic       revisit_free;
  logic       revisit_any;
  logic       revisit_clear;
  logic       revisit_clear_all;
  logic       tracker_open;
  logic       sweep_busy;

  qre_set_walker u_walker (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .cstate              (cstate_q),
    .init_busy           (init_busy),
    .init_write          (init_write),
    .init_set            (init_set),
    .walk_busy           (walk_busy),
    .walk_valid          (walk_valid),
    .walk_set            (walk_set),
    .walk_kind           (walk_kind),
    .walk_frees_entry    (walk_frees_entry),
    .walk_grant          (walk_grant),
    .walk_in_flight      (walk_in_flight),
    .reread_push         (reread_push),
    .reread_set          (reread_set),
    .revisit_valid       (revisit_valid),
    .revisit_set         (revisit_set),
    .revisit_free        (revisit_free),
    .revisit_any         (revisit_any),
    .revisit_clear       (revisit_clear),
    .revisit_clear_all   (revisit_clear_all),
    .dev_open            (tracker_open),
    .sweep_busy          (sweep_busy)
  );

  // issue
  logic               replay_open;
  logic               request_set_full;
  logic               replay_set_full;
  logic [5:0]         free_count;
  logic               request_staged;
  logic               replay_staged;
  logic               write_pending;
  logic               response_write;
  logic               response_port;
  logic               response_pending;
  logic [7:0]         response_set;
  logic               response_hmsg;
  logic [COUNT_W-1:0] dreq_count;
  logic [COUNT_W-1:0] hmsg_count;
  logic [COUNT_W-1:0] park_count;
  logic [COUNT_W-1:0] hmsg_reserved;
  logic               read_en;
  logic [7:0]         read_set;
  logic [2:0]         flight_valid;
  logic [2:0][7:0]    flight_set;
  logic [43:0]        read_stage_line;
  logic               check_valid;
  logic [2:0]         check_kind;
  logic [2:0]         check_cstate;
  logic [95:0]        check_hdr;

  qre_slice_issue #(
    .DREQ_DEPTH (DREQ_DEPTH),
    .HMSG_DEPTH (HMSG_DEPTH),
    .PARK_DEPTH (PARK_DEPTH),
    .COUNT_W    (COUNT_W)
  ) u_issue (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .cstate           (cstate_q),
    .hold             (hold),
    .request_valid    (head_req_valid),
    .request_hdr      (head_req_hdr),
    .request_pop      (head_req_pop),
    .replay_valid     (head_rpl_valid),
    .replay_hdr       (head_rpl_hdr),
    .replay_pop       (head_rpl_pop),
    .walk_valid       (walk_valid),
    .walk_set         (walk_set),
    .walk_kind        (walk_kind),
    .walk_frees_entry (walk_frees_entry),
    .walk_grant       (walk_grant),
    .walk_in_flight   (walk_in_flight),
    .replay_open      (replay_open),
    .request_set_full (request_set_full),
    .replay_set_full  (replay_set_full),
    .free_count       (free_count),
    .request_staged   (request_staged),
    .replay_staged    (replay_staged),
    .write_pending    (write_pending),
    .response_port    (response_port),
    .response_pending (response_pending),
    .response_set     (response_set),
    .response_hmsg    (response_hmsg),
    .dreq_count       (dreq_count),
    .hmsg_count       (hmsg_count),
    .park_count       (park_count),
    .hmsg_reserved    (hmsg_reserved),
    .read_en          (read_en),
    .read_set         (read_set),
    .flight_valid     (flight_valid),
    .flight_set       (flight_set),
    .read_stage_line  (read_stage_line),
    .check_valid      (check_valid),
    .check_kind       (check_kind),
    .check_cstate     (check_cstate),
    .check_hdr        (check_hdr)
  );

  // snoop filter
  logic             write_load;
  logic [7:0]       write_set;
  logic [3:0]       write_mask;
  logic [3:0][35:0] write_tag;
  logic [3:0][1:0]  write_state;
  logic [1:0]       response_way;
  logic [35:0]      response_tag;
  logic [1:0]       response_state;
  logic [3:0][35:0] check_tag;
  logic [3:0][1:0]  check_state;
  logic [3:0]       check_hit;
  logic [3:0]       check_corrected;
  logic [3:0]       check_fatal;

  qre_snoop_filter u_filter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .write_load      (write_load),
    .write_set_in    (write_set),
    .write_mask_in   (write_mask),
    .write_tag_in    (write_tag),
    .write_state_in  (write_state),
    .write_pending   (write_pending),
    .response_write  (response_write),
    .response_set    (response_set),
    .response_way    (response_way),
    .response_tag    (response_tag),
    .response_state  (response_state),
    .init_write      (init_write),
    .init_set        (init_set),
    .read_en         (read_en),
    .read_set        (read_set),
    .read_stage_tag  (read_stage_line[43:8]),
    .inject_arm      (inject_arm_q),
    .inject_bit0     (inject_bit0_q),
    .inject_bit1     (inject_bit1_q),
    .inject_double   (inject_double_q),
    .inject_taken    (inject_taken),
    .check_tag       (check_tag),
    .check_state     (check_state),
    .check_hit       (check_hit),
    .check_corrected (check_corrected),
    .check_fatal     (check_fatal)
  );

  // recall tracker
  logic                    line_hit;
  logic [4:0]              line_index;
  logic [GEN_W-1:0]        line_gen;
  logic [3:0]              busy_ways;
  logic [3:0]              way_parked;
  logic [3:0][4:0]         way_parked_index;
  logic [3:0][GEN_W-1:0]   way_parked_gen;
  logic [RECALL_DEPTH-1:0] set_snoops;
  logic [RECALL_DEPTH-1:0] way_parked_mask_0;
  logic [RECALL_DEPTH-1:0] way_parked_mask_1;
  logic [RECALL_DEPTH-1:0] way_parked_mask_2;
  logic [RECALL_DEPTH-1:0] way_parked_mask_3;
  logic [4:0]              free_index;
  logic [GEN_W-1:0]        free_gen;
  logic [5:0]              parked_count;
  logic                    alloc_valid;
  logic                    alloc_open;
  logic                    alloc_recall;
  logic [43:0]             alloc_line;
  logic [1:0]              alloc_way;
  logic                    alloc_way_valid;
  logic [1:0]              alloc_state;
  logic [11:0]             alloc_host_tag;
  logic                    inc_valid;
  logic                    dec_valid;
  logic                    take_valid;
  logic                    take_line_entry;
  logic                    take_recall;
  logic [1:0]              take_way;
  logic [1:0]              take_state;
  logic [11:0]             take_host_tag;
  logic                    way_set_valid;
  logic [1:0]              way_set_way;
  logic [RECALL_DEPTH-1:0] way_clear_mask;
  logic [RECALL_DEPTH-1:0] revisit_mask;
  logic [4:0]              entry_index;
  logic                    entry_valid;
  logic                    entry_open;
  logic                    entry_recall;
  logic [GEN_W-1:0]        entry_gen;
  logic [43:0]             entry_line;
  logic [1:0]              entry_way;
  logic [1:0]              entry_state;
  logic [11:0]             entry_host_tag;
  logic                    close_valid;
  logic [4:0]              close_index;
  logic                    close_keep_way;
  logic                    close_advance_gen;
  logic                    tracker_hold_set;

  qre_recall_tracker #(
    .RECALL_DEPTH (RECALL_DEPTH)
  ) u_tracker (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .request_loading      (req_loading),
    .request_incoming_set (req_incoming_line[7:0]),
    .request_set          (head_req_hdr[25:18]),
    .replay_loading       (rpl_loading),
    .replay_incoming_line (rpl_incoming_line),
    .replay_line          (head_rpl_hdr[61:18]),
    .replay_open         (replay_open),
    .request_set_full    (request_set_full),
    .replay_set_full     (replay_set_full),
    .free_count          (free_count),
    .read_line           (read_stage_line),
    .line_hit            (line_hit),
    .line_index          (line_index),
    .line_gen            (line_gen),
    .busy_ways           (busy_ways),
    .way_parked          (way_parked),
    .way_parked_index    (way_parked_index),
    .way_parked_gen      (way_parked_gen),
    .set_snoops          (set_snoops),
    .way_parked_mask_0   (way_parked_mask_0),
    .way_parked_mask_1   (way_parked_mask_1),
    .way_parked_mask_2   (way_parked_mask_2),
    .way_parked_mask_3   (way_parked_mask_3),
    .free_index          (free_index),
    .free_gen            (free_gen),
    .parked_count        (parked_count),
    .alloc_valid         (alloc_valid),
    .alloc_open          (alloc_open),
    .alloc_recall        (alloc_recall),
    .alloc_line          (alloc_line),
    .alloc_way           (alloc_way),
    .alloc_way_valid     (alloc_way_valid),
    .alloc_state         (alloc_state),
    .alloc_host_tag      (alloc_host_tag),
    .inc_valid           (inc_valid),
    .dec_valid           (dec_valid),
    .take_valid          (take_valid),
    .take_line_entry     (take_line_entry),
    .take_recall         (take_recall),
    .take_way            (take_way),
    .take_state          (take_state),
    .take_host_tag       (take_host_tag),
    .way_set_valid       (way_set_valid),
    .way_set_way         (way_set_way),
    .way_clear_mask      (way_clear_mask),
    .revisit_mask        (revisit_mask),
    .entry_index         (entry_index),
    .entry_valid         (entry_valid),
    .entry_open          (entry_open),
    .entry_recall        (entry_recall),
    .entry_gen           (entry_gen),
    .entry_line          (entry_line),
    .entry_way           (entry_way),
    .entry_state         (entry_state),
    .entry_host_tag      (entry_host_tag),
    .close_valid         (close_valid),
    .close_index         (close_index),
    .close_keep_way      (close_keep_way),
    .close_advance_gen   (close_advance_gen),
    .hold_set            (tracker_hold_set),
    .revisit_valid       (revisit_valid),
    .revisit_set         (revisit_set),
    .revisit_free        (revisit_free),
    .revisit_any         (revisit_any),
    .revisit_clear       (revisit_clear),
    .revisit_clear_all   (revisit_clear_all),
    .dev_open            (tracker_open)
  );

  // device responses
  logic             response_hmsg_push;
  logic [3:0]       response_hmsg_opcode;
  logic [11:0]      response_hmsg_tag;
  logic [43:0]      response_hmsg_line;
  logic             response_hmsg_data;
  logic [4:0]       response_hmsg_stage;
  logic [3:0]       pinned_valid;
  logic [3:0][7:0]  pinned_set;
  logic [3:0][3:0]  pinned_ways;
  logic             staged;

  qre_slice_response #(
    .RECALL_DEPTH (RECALL_DEPTH),
    .HMSG_DEPTH   (HMSG_DEPTH),
    .COUNT_W      (COUNT_W)
  ) u_response (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .cstate            (cstate_q),
    .head_valid        (head_dmsg_valid),
    .head_marker       (head_dmsg_marker),
    .head_opcode       (head_dmsg_opcode),
    .head_tag          (head_dmsg_tag),
    .head_dev_tag      (head_dmsg_dev_tag),
    .head_line         (head_dmsg_line),
    .head_stage        (head_dmsg_stage),
    .head_pop          (head_dmsg_pop),
    .flight_valid      (flight_valid),
    .flight_set        (flight_set),
    .entry_index       (entry_index),
    .entry_valid       (entry_valid),
    .entry_open        (entry_open),
    .entry_recall      (entry_recall),
    .entry_gen         (entry_gen),
    .entry_line        (entry_line),
    .entry_way         (entry_way),
    .entry_state       (entry_state),
    .entry_host_tag    (entry_host_tag),
    .close_valid       (close_valid),
    .close_index       (close_index),
    .close_keep_way    (close_keep_way),
    .close_advance_gen (close_advance_gen),
    .write_pending     (write_pending),
    .response_pending  (response_pending),
    .response_port     (response_port),
    .response_set      (response_set),
    .response_hmsg     (response_hmsg),
    .response_write    (response_write),
    .response_way      (response_way),
    .response_tag      (response_tag),
    .response_state    (response_state),
    .pinned_valid      (pinned_valid),
    .pinned_set        (pinned_set),
    .pinned_ways       (pinned_ways),
    .hmsg_count        (hmsg_count),
    .hmsg_reserved     (hmsg_reserved),
    .hmsg_push         (response_hmsg_push),
    .hmsg_opcode       (response_hmsg_opcode),
    .hmsg_tag          (response_hmsg_tag),
    .hmsg_line         (response_hmsg_line),
    .hmsg_data         (response_hmsg_data),
    .hmsg_stage        (response_hmsg_stage),
    .wb_done_valid     (wb_done_valid_q),
    .wb_done_stage     (wb_done_stage_q),
    .request_loading       (req_loading),
    .request_incoming_line (req_incoming_line),
    .request_line          (head_req_hdr[61:18]),
    .request_staged        (request_staged),
    .replay_loading        (rpl_loading),
    .replay_incoming_line  (rpl_incoming_line),
    .replay_line           (head_rpl_hdr[61:18]),
    .replay_staged         (replay_staged),
    .stage_open        (staged),
    .sweep_busy        (sweep_busy)
  );

  // decide and output registers
  logic parked_pending;

  qre_slice_decide #(
    .RECALL_DEPTH (RECALL_DEPTH),
    .DREQ_DEPTH   (DREQ_DEPTH),
    .HMSG_DEPTH   (HMSG_DEPTH),
    .PARK_DEPTH   (PARK_DEPTH),
    .COUNT_W      (COUNT_W)
  ) u_decide (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .read_stage_set       (read_stage_line[7:0]),
    .check_valid          (check_valid),
    .check_kind           (check_kind),
    .check_cstate         (check_cstate),
    .check_hdr            (check_hdr),
    .check_tag            (check_tag),
    .check_state          (check_state),
    .check_hit            (check_hit),
    .check_corrected      (check_corrected),
    .check_fatal          (check_fatal),
    .line_hit             (line_hit),
    .line_index           (line_index),
    .line_gen             (line_gen),
    .busy_ways            (busy_ways),
    .way_parked           (way_parked),
    .way_parked_index     (way_parked_index),
    .way_parked_gen       (way_parked_gen),
    .set_snoops           (set_snoops),
    .way_parked_mask_0    (way_parked_mask_0),
    .way_parked_mask_1    (way_parked_mask_1),
    .way_parked_mask_2    (way_parked_mask_2),
    .way_parked_mask_3    (way_parked_mask_3),
    .free_index           (free_index),
    .free_gen             (free_gen),
    .parked_count         (parked_count),
    .tracker_hold_set     (tracker_hold_set),
    .write_load           (write_load),
    .write_set            (write_set),
    .write_mask           (write_mask),
    .write_tag            (write_tag),
    .write_state          (write_state),
    .alloc_valid          (alloc_valid),
    .alloc_open           (alloc_open),
    .alloc_recall         (alloc_recall),
    .alloc_line           (alloc_line),
    .alloc_way            (alloc_way),
    .alloc_way_valid      (alloc_way_valid),
    .alloc_state          (alloc_state),
    .alloc_host_tag       (alloc_host_tag),
    .inc_valid            (inc_valid),
    .dec_valid            (dec_valid),
    .take_valid           (take_valid),
    .take_line_entry      (take_line_entry),
    .take_recall          (take_recall),
    .take_way             (take_way),
    .take_state           (take_state),
    .take_host_tag        (take_host_tag),
    .way_set_valid        (way_set_valid),
    .way_set_way          (way_set_way),
    .way_clear_mask       (way_clear_mask),
    .revisit_mask         (revisit_mask),
    .reread_push          (reread_push),
    .reread_set           (reread_set),
    .response_hmsg_push   (response_hmsg_push),
    .response_hmsg_opcode (response_hmsg_opcode),
    .response_hmsg_tag    (response_hmsg_tag),
    .response_hmsg_line   (response_hmsg_line),
    .response_hmsg_data   (response_hmsg_data),
    .response_hmsg_stage  (response_hmsg_stage),
    .dreq_valid           (dreq_valid),
    .dreq_ready           (dreq_ready),
    .dreq_hdr             (dreq_hdr),
    .hmsg_valid           (hmsg_valid),
    .hmsg_ready           (hmsg_ready),
    .hmsg_opcode          (hmsg_opcode),
    .hmsg_tag             (hmsg_tag),
    .hmsg_line            (hmsg_line),
    .hmsg_data            (hmsg_data),
    .hmsg_stage           (hmsg_stage),
    .park_valid           (park_valid),
    .park_ready           (park_ready),
    .park_hdr             (park_hdr),
    .dreq_count           (dreq_count),
    .hmsg_count           (hmsg_count),
    .park_count           (park_count),
    .hold                 (hold),
    .parked_open          (parked_pending),
    .ecc_corrected        (ecc_corrected),
    .ecc_fatal            (ecc_fatal),
    .ecc_set              (ecc_set),
    .ecc_way              (ecc_way),
    .pinned_valid         (pinned_valid),
    .pinned_set           (pinned_set),
    .pinned_ways          (pinned_ways)
  );

  // status registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dev_open <= 1'b0;
      stage_open <= 1'b0;
      parked_open <= 1'b0;
    end else begin
      dev_open <= tracker_open;
      stage_open <= staged;
      parked_open <= parked_pending;
    end
  end

endmodule
