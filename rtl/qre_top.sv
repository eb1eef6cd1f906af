module qre_top
  import qre_pkg::*;
(
  // host coherent fabric, west
  input  logic         host_h2d_req_valid,
  output logic         host_h2d_req_ready,
  input  logic [95:0]  host_h2d_req_hdr,
  output logic         host_d2h_rsp_valid,
  input  logic         host_d2h_rsp_ready,
  output logic [63:0]  host_d2h_rsp_hdr,
  input  logic         host_h2d_data_valid,
  output logic         host_h2d_data_ready,
  input  logic [11:0]  host_h2d_data_tag,
  input  logic         host_h2d_data_beat,
  input  logic         host_h2d_data_poison,
  input  logic [255:0] host_h2d_data_payload,
  output logic         host_d2h_data_valid,
  input  logic         host_d2h_data_ready,
  output logic [11:0]  host_d2h_data_tag,
  output logic         host_d2h_data_beat,
  output logic         host_d2h_data_poison,
  output logic [255:0] host_d2h_data_payload,

  // device link, east
  output logic         dev_h2d_req_valid,
  input  logic         dev_h2d_req_ready,
  output logic [95:0]  dev_h2d_req_hdr,
  input  logic         dev_d2h_rsp_valid,
  output logic         dev_d2h_rsp_ready,
  input  logic [63:0]  dev_d2h_rsp_hdr,
  output logic         dev_h2d_data_valid,
  input  logic         dev_h2d_data_ready,
  output logic [11:0]  dev_h2d_data_tag,
  output logic         dev_h2d_data_beat,
  output logic         dev_h2d_data_poison,
  output logic [255:0] dev_h2d_data_payload,
  input  logic         dev_d2h_data_valid,
  output logic         dev_d2h_data_ready,
  input  logic [11:0]  dev_d2h_data_tag,
  input  logic         dev_d2h_data_beat,
  input  logic         dev_d2h_data_poison,
  input  logic [255:0] dev_d2h_data_payload,
  input  logic         dev_fatal,

  // register port, reg_clk
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_error,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n
);

  logic              core_reset_n;
  logic              reg_reset_n;

  // west port to steering and egress
  logic              ingress_req_valid;
  logic              ingress_req_ready;
  logic [95:0]       ingress_req_hdr;
  logic              ingress_data_valid;
  logic              ingress_data_ready;
  logic [269:0]      ingress_data_word;

  // slice channels
  logic [3:0]        slice_req_valid;
  logic [3:0]        slice_req_ready;
  logic [3:0][95:0]  slice_req_hdr;
  logic [3:0]        slice_rpl_valid;
  logic [3:0]        slice_rpl_ready;
  logic [3:0][95:0]  slice_rpl_hdr;
  logic [3:0]        dmsg_valid;
  logic [3:0]        dmsg_ready;
  logic [3:0]        dmsg_marker;
  logic [3:0][3:0]   dmsg_opcode;
  logic [3:0][8:0]   dmsg_tag;
  logic [3:0][11:0]  dmsg_dev_tag;
  logic [3:0][45:0]  dmsg_line;
  logic [3:0][4:0]   dmsg_stage;
  logic [3:0][2:0]   cstate;
  logic [3:0]        wb_done_valid;
  logic [3:0][4:0]   wb_done_stage;
  logic [3:0]        inject_arm;
  logic [5:0]        inject_bit0;
  logic [5:0]        inject_bit1;
  logic              inject_double;
  logic [3:0]        inject_taken;
  logic [3:0]        dreq_valid;
  logic [3:0]        dreq_ready;
  logic [3:0][95:0]  dreq_hdr;
  logic [3:0]        hmsg_valid;
  logic [3:0]        hmsg_ready;
  logic [3:0][3:0]   hmsg_opcode;
  logic [3:0][11:0]  hmsg_tag;
  logic [3:0][45:0]  hmsg_line;
  logic [3:0]        hmsg_data;
  logic [3:0][4:0]   hmsg_stage;
  logic [3:0]        park_valid;
  logic [3:0]        park_ready;
  logic [3:0][95:0]  park_hdr;
  logic [3:0]        init_busy;
  logic [3:0]        walk_busy;
  logic [3:0]        dev_open;
  logic [3:0]        stage_open;
  logic [3:0]        hold;
  logic [3:0]        ecc_corrected;
  logic [3:0]        ecc_fatal;
  logic [3:0][7:0]   ecc_set;
  logic [3:0][1:0]   ecc_way;

  // parked_open has no use at this level, and the last slice's scan outputs
  // are joined to the top's flops by the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        parked_open;
  logic [3:0][7:0]   slice_scan_out;
  logic              scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  // park queue and replay
  logic              head_valid;
  logic [1:0]        head_slice;
  logic [95:0]       head_hdr;
  logic              launch;
  logic [8:0]        queue_occupancy;
  logic [8:0]        queue_high_water;

  // staging and device messages
  logic              beat_accept;
  logic              staging_room;
  logic              beat_valid;
  logic              beat_ready;
  logic [269:0]      beat_word;
  logic              pair_valid;
  logic [4:0]        pair_line;
  logic [11:0]       pair_tag;
  logic              pair_pop;
  logic [2:0]        pair_tag_high;
  logic              job_push;
  logic              job_ready;
  logic              job_drop;
  logic [4:0]        job_line;
  logic [11:0]       job_tag;
  logic [1:0]        job_slice;
  logic              staging_empty;
  logic              staging_error;
  logic              message_error;
  logic              device_fatal;
  logic              rsp_taken;
  logic [15:0]       rsp_taken_hdr;
  logic              line_taken;
  logic [11:0]       line_taken_tag;
  logic              rsp_held;
  logic              data_held;
  logic              sent;
  logic [10:0]       sent_tag;

  // containment and registers
  logic [2:0]        state;
  logic              block;
  logic              blocked;
  logic              block_entry;
  logic              fail_entry;
  logic              port_enable;
  logic              replay_enable;
  logic [4:0]        fail_cause;
  logic              init_busy_any;
  logic [3:0]        walk_busy_status;
  logic [3:0]        hold_status;
  logic              command_valid;
  logic [2:0]        command;
  logic              command_refused;
  logic [19:0]       timeout;
  logic              ecc_fatal_any;
  logic              access_valid;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic              access_error;

  // scan chains
  // Chains 0 to 7 enter u_slice0 and run through the slices in turn here.
  // The layout stitches the top's own flops from u_slice3's scan outputs to
  // the scan_out ports, so it rewires no input of a slice. Chain 8 is the
  // top's alone.
  assign scan_out = 9'd0;
  assign scan_in_unused = scan_in[8];

  // resets
  qre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  qre_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // west port
  qre_host_ingress u_host_ingress (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_en               (scan_en),
    .port_enable           (port_enable),
    .host_h2d_req_valid    (host_h2d_req_valid),
    .host_h2d_req_ready    (host_h2d_req_ready),
    .host_h2d_req_hdr      (host_h2d_req_hdr),
    .host_h2d_data_valid   (host_h2d_data_valid),
    .host_h2d_data_ready   (host_h2d_data_ready),
    .host_h2d_data_tag     (host_h2d_data_tag),
    .host_h2d_data_beat    (host_h2d_data_beat),
    .host_h2d_data_poison  (host_h2d_data_poison),
    .host_h2d_data_payload (host_h2d_data_payload),
    .req_valid             (ingress_req_valid),
    .req_ready             (ingress_req_ready),
    .req_hdr               (ingress_req_hdr),
    .data_valid            (ingress_data_valid),
    .data_ready            (ingress_data_ready),
    .data_word             (ingress_data_word)
  );

  // steering and replay registers
  qre_steer u_steer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_en         (scan_en),
    .in_valid        (ingress_req_valid),
    .in_ready        (ingress_req_ready),
    .in_hdr          (ingress_req_hdr),
    .queue_occupancy (queue_occupancy),
    .head_valid      (head_valid),
    .head_slice      (head_slice),
    .head_hdr        (head_hdr),
    .replay_enable   (replay_enable),
    .launch          (launch),
    .req_valid       (slice_req_valid),
    .req_ready       (slice_req_ready),
    .req_hdr         (slice_req_hdr),
    .rpl_valid       (slice_rpl_valid),
    .rpl_ready       (slice_rpl_ready),
    .rpl_hdr         (slice_rpl_hdr)
  );

  qre_park_queue u_park_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_en    (scan_en),
    .park_valid (park_valid),
    .park_ready (park_ready),
    .park_hdr   (park_hdr),
    .head_valid (head_valid),
    .head_slice (head_slice),
    .head_hdr   (head_hdr),
    .launch     (launch),
    .occupancy  (queue_occupancy),
    .high_water (queue_high_water)
  );

  // partitions
  qre_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (slice_req_valid[0]),
    .req_ready     (slice_req_ready[0]),
    .req_hdr       (slice_req_hdr[0]),
    .rpl_valid     (slice_rpl_valid[0]),
    .rpl_ready     (slice_rpl_ready[0]),
    .rpl_hdr       (slice_rpl_hdr[0]),
    .dmsg_valid    (dmsg_valid[0]),
    .dmsg_ready    (dmsg_ready[0]),
    .dmsg_marker   (dmsg_marker[0]),
    .dmsg_opcode   (dmsg_opcode[0]),
    .dmsg_tag      (dmsg_tag[0]),
    .dmsg_dev_tag  (dmsg_dev_tag[0]),
    .dmsg_line     (dmsg_line[0]),
    .dmsg_stage    (dmsg_stage[0]),
    .cstate        (cstate[0]),
    .wb_done_valid (wb_done_valid[0]),
    .wb_done_stage (wb_done_stage[0]),
    .inject_arm    (inject_arm[0]),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_taken  (inject_taken[0]),
    .dreq_valid    (dreq_valid[0]),
    .dreq_ready    (dreq_ready[0]),
    .dreq_hdr      (dreq_hdr[0]),
    .hmsg_valid    (hmsg_valid[0]),
    .hmsg_ready    (hmsg_ready[0]),
    .hmsg_opcode   (hmsg_opcode[0]),
    .hmsg_tag      (hmsg_tag[0]),
    .hmsg_line     (hmsg_line[0]),
    .hmsg_data     (hmsg_data[0]),
    .hmsg_stage    (hmsg_stage[0]),
    .park_valid    (park_valid[0]),
    .park_ready    (park_ready[0]),
    .park_hdr      (park_hdr[0]),
    .init_busy     (init_busy[0]),
    .walk_busy     (walk_busy[0]),
    .dev_open      (dev_open[0]),
    .stage_open    (stage_open[0]),
    .parked_open   (parked_open[0]),
    .hold          (hold[0]),
    .ecc_corrected (ecc_corrected[0]),
    .ecc_fatal     (ecc_fatal[0]),
    .ecc_set       (ecc_set[0]),
    .ecc_way       (ecc_way[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (slice_scan_out[0])
  );

  qre_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (slice_req_valid[1]),
    .req_ready     (slice_req_ready[1]),
    .req_hdr       (slice_req_hdr[1]),
    .rpl_valid     (slice_rpl_valid[1]),
    .rpl_ready     (slice_rpl_ready[1]),
    .rpl_hdr       (slice_rpl_hdr[1]),
    .dmsg_valid    (dmsg_valid[1]),
    .dmsg_ready    (dmsg_ready[1]),
    .dmsg_marker   (dmsg_marker[1]),
    .dmsg_opcode   (dmsg_opcode[1]),
    .dmsg_tag      (dmsg_tag[1]),
    .dmsg_dev_tag  (dmsg_dev_tag[1]),
    .dmsg_line     (dmsg_line[1]),
    .dmsg_stage    (dmsg_stage[1]),
    .cstate        (cstate[1]),
    .wb_done_valid (wb_done_valid[1]),
    .wb_done_stage (wb_done_stage[1]),
    .inject_arm    (inject_arm[1]),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_taken  (inject_taken[1]),
    .dreq_valid    (dreq_valid[1]),
    .dreq_ready    (dreq_ready[1]),
    .dreq_hdr      (dreq_hdr[1]),
    .hmsg_valid    (hmsg_valid[1]),
    .hmsg_ready    (hmsg_ready[1]),
    .hmsg_opcode   (hmsg_opcode[1]),
    .hmsg_tag      (hmsg_tag[1]),
    .hmsg_line     (hmsg_line[1]),
    .hmsg_data     (hmsg_data[1]),
    .hmsg_stage    (hmsg_stage[1]),
    .park_valid    (park_valid[1]),
    .park_ready    (park_ready[1]),
    .park_hdr      (park_hdr[1]),
    .init_busy     (init_busy[1]),
    .walk_busy     (walk_busy[1]),
    .dev_open      (dev_open[1]),
    .stage_open    (stage_open[1]),
    .parked_open   (parked_open[1]),
    .hold          (hold[1]),
    .ecc_corrected (ecc_corrected[1]),
    .ecc_fatal     (ecc_fatal[1]),
    .ecc_set       (ecc_set[1]),
    .ecc_way       (ecc_way[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_out[0]),
    .scan_out      (slice_scan_out[1])
  );

  qre_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (slice_req_valid[2]),
    .req_ready     (slice_req_ready[2]),
    .req_hdr       (slice_req_hdr[2]),
    .rpl_valid     (slice_rpl_valid[2]),
    .rpl_ready     (slice_rpl_ready[2]),
    .rpl_hdr       (slice_rpl_hdr[2]),
    .dmsg_valid    (dmsg_valid[2]),
    .dmsg_ready    (dmsg_ready[2]),
    .dmsg_marker   (dmsg_marker[2]),
    .dmsg_opcode   (dmsg_opcode[2]),
    .dmsg_tag      (dmsg_tag[2]),
    .dmsg_dev_tag  (dmsg_dev_tag[2]),
    .dmsg_line     (dmsg_line[2]),
    .dmsg_stage    (dmsg_stage[2]),
    .cstate        (cstate[2]),
    .wb_done_valid (wb_done_valid[2]),
    .wb_done_stage (wb_done_stage[2]),
    .inject_arm    (inject_arm[2]),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_taken  (inject_taken[2]),
    .dreq_valid    (dreq_valid[2]),
    .dreq_ready    (dreq_ready[2]),
    .dreq_hdr      (dreq_hdr[2]),
    .hmsg_valid    (hmsg_valid[2]),
    .hmsg_ready    (hmsg_ready[2]),
    .hmsg_opcode   (hmsg_opcode[2]),
    .hmsg_tag      (hmsg_tag[2]),
    .hmsg_line     (hmsg_line[2]),
    .hmsg_data     (hmsg_data[2]),
    .hmsg_stage    (hmsg_stage[2]),
    .park_valid    (park_valid[2]),
    .park_ready    (park_ready[2]),
    .park_hdr      (park_hdr[2]),
    .init_busy     (init_busy[2]),
    .walk_busy     (walk_busy[2]),
    .dev_open      (dev_open[2]),
    .stage_open    (stage_open[2]),
    .parked_open   (parked_open[2]),
    .hold          (hold[2]),
    .ecc_corrected (ecc_corrected[2]),
    .ecc_fatal     (ecc_fatal[2]),
    .ecc_set       (ecc_set[2]),
    .ecc_way       (ecc_way[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_out[1]),
    .scan_out      (slice_scan_out[2])
  );

  qre_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (slice_req_valid[3]),
    .req_ready     (slice_req_ready[3]),
    .req_hdr       (slice_req_hdr[3]),
    .rpl_valid     (slice_rpl_valid[3]),
    .rpl_ready     (slice_rpl_ready[3]),
    .rpl_hdr       (slice_rpl_hdr[3]),
    .dmsg_valid    (dmsg_valid[3]),
    .dmsg_ready    (dmsg_ready[3]),
    .dmsg_marker   (dmsg_marker[3]),
    .dmsg_opcode   (dmsg_opcode[3]),
    .dmsg_tag      (dmsg_tag[3]),
    .dmsg_dev_tag  (dmsg_dev_tag[3]),
    .dmsg_line     (dmsg_line[3]),
    .dmsg_stage    (dmsg_stage[3]),
    .cstate        (cstate[3]),
    .wb_done_valid (wb_done_valid[3]),
    .wb_done_stage (wb_done_stage[3]),
    .inject_arm    (inject_arm[3]),
    .inject_bit0   (inject_bit0),
    .inject_bit1   (inject_bit1),
    .inject_double (inject_double),
    .inject_taken  (inject_taken[3]),
    .dreq_valid    (dreq_valid[3]),
    .dreq_ready    (dreq_ready[3]),
    .dreq_hdr      (dreq_hdr[3]),
    .hmsg_valid    (hmsg_valid[3]),
    .hmsg_ready    (hmsg_ready[3]),
    .hmsg_opcode   (hmsg_opcode[3]),
    .hmsg_tag      (hmsg_tag[3]),
    .hmsg_line     (hmsg_line[3]),
    .hmsg_data     (hmsg_data[3]),
    .hmsg_stage    (hmsg_stage[3]),
    .park_valid    (park_valid[3]),
    .park_ready    (park_ready[3]),
    .park_hdr      (park_hdr[3]),
    .init_busy     (init_busy[3]),
    .walk_busy     (walk_busy[3]),
    .dev_open      (dev_open[3]),
    .stage_open    (stage_open[3]),
    .parked_open   (parked_open[3]),
    .hold          (hold[3]),
    .ecc_corrected (ecc_corrected[3]),
    .ecc_fatal     (ecc_fatal[3]),
    .ecc_set       (ecc_set[3]),
    .ecc_way       (ecc_way[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (slice_scan_out[2]),
    .scan_out      (slice_scan_out[3])
  );

  // device messages and recall data
  qre_dev_ingress u_dev_ingress (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_en              (scan_en),
    .port_enable          (port_enable),
    .discard              (block),
    .blocked              (blocked),
    .staging_flush        (block_entry),
    .fail_entry           (fail_entry),
    .dev_d2h_rsp_valid    (dev_d2h_rsp_valid),
    .dev_d2h_rsp_ready    (dev_d2h_rsp_ready),
    .dev_d2h_rsp_hdr      (dev_d2h_rsp_hdr),
    .dev_d2h_data_valid   (dev_d2h_data_valid),
    .dev_d2h_data_ready   (dev_d2h_data_ready),
    .dev_d2h_data_tag     (dev_d2h_data_tag),
    .dev_d2h_data_beat    (dev_d2h_data_beat),
    .dev_d2h_data_poison  (dev_d2h_data_poison),
    .dev_d2h_data_payload (dev_d2h_data_payload),
    .dev_fatal            (dev_fatal),
    .beat_accept          (beat_accept),
    .room                 (staging_room),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_word            (beat_word),
    .pair_valid           (pair_valid),
    .pair_line            (pair_line),
    .pair_tag             (pair_tag),
    .pair_pop             (pair_pop),
    .pair_tag_high        (pair_tag_high),
    .dmsg_valid           (dmsg_valid),
    .dmsg_ready           (dmsg_ready),
    .dmsg_marker          (dmsg_marker),
    .dmsg_opcode          (dmsg_opcode),
    .dmsg_tag             (dmsg_tag),
    .dmsg_dev_tag         (dmsg_dev_tag),
    .dmsg_line            (dmsg_line),
    .dmsg_stage           (dmsg_stage),
    .fatal                (device_fatal),
    .rsp_taken            (rsp_taken),
    .rsp_taken_hdr        (rsp_taken_hdr),
    .line_taken           (line_taken),
    .line_taken_tag       (line_taken_tag),
    .rsp_held             (rsp_held),
    .data_held            (data_held),
    .protocol_error       (message_error)
  );

  qre_staging u_staging (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_en               (scan_en),
    .flush                 (block_entry),
    .beat_accept           (beat_accept),
    .room                  (staging_room),
    .in_valid              (beat_valid),
    .in_ready              (beat_ready),
    .in_tag                (beat_word[269:258]),
    .in_beat               (beat_word[257]),
    .in_poison             (beat_word[256]),
    .in_payload            (beat_word[255:0]),
    .pair_valid            (pair_valid),
    .pair_line             (pair_line),
    .pair_tag              (pair_tag),
    .pair_pop              (pair_pop),
    .job_push              (job_push),
    .job_ready             (job_ready),
    .job_drop              (job_drop),
    .job_line              (job_line),
    .job_tag               (job_tag),
    .job_slice             (job_slice),
    .host_d2h_data_valid   (host_d2h_data_valid),
    .host_d2h_data_ready   (host_d2h_data_ready),
    .host_d2h_data_tag     (host_d2h_data_tag),
    .host_d2h_data_beat    (host_d2h_data_beat),
    .host_d2h_data_poison  (host_d2h_data_poison),
    .host_d2h_data_payload (host_d2h_data_payload),
    .wb_done_valid         (wb_done_valid),
    .wb_done_stage         (wb_done_stage),
    .empty                 (staging_empty),
    .protocol_error        (staging_error)
  );

  // host messages
  qre_rsp_synth u_rsp_synth (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_en            (scan_en),
    .hmsg_valid         (hmsg_valid),
    .hmsg_ready         (hmsg_ready),
    .hmsg_opcode        (hmsg_opcode),
    .hmsg_tag           (hmsg_tag),
    .hmsg_line          (hmsg_line),
    .hmsg_data          (hmsg_data),
    .hmsg_stage         (hmsg_stage),
    .pair_pop           (pair_pop),
    .pair_line          (pair_line),
    .pair_tag_high      (pair_tag_high),
    .job_push           (job_push),
    .job_ready          (job_ready),
    .job_drop           (job_drop),
    .job_line           (job_line),
    .job_tag            (job_tag),
    .job_slice          (job_slice),
    .host_d2h_rsp_valid (host_d2h_rsp_valid),
    .host_d2h_rsp_ready (host_d2h_rsp_ready),
    .host_d2h_rsp_hdr   (host_d2h_rsp_hdr)
  );

  // east port
  qre_egress u_egress (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_en              (scan_en),
    .block                (block),
    .dreq_valid           (dreq_valid),
    .dreq_ready           (dreq_ready),
    .dreq_hdr             (dreq_hdr),
    .data_valid           (ingress_data_valid),
    .data_ready           (ingress_data_ready),
    .data_word            (ingress_data_word),
    .dev_h2d_req_valid    (dev_h2d_req_valid),
    .dev_h2d_req_ready    (dev_h2d_req_ready),
    .dev_h2d_req_hdr      (dev_h2d_req_hdr),
    .dev_h2d_data_valid   (dev_h2d_data_valid),
    .dev_h2d_data_ready   (dev_h2d_data_ready),
    .dev_h2d_data_tag     (dev_h2d_data_tag),
    .dev_h2d_data_beat    (dev_h2d_data_beat),
    .dev_h2d_data_poison  (dev_h2d_data_poison),
    .dev_h2d_data_payload (dev_h2d_data_payload),
    .sent                 (sent),
    .sent_tag             (sent_tag)
  );

  // containment
  qre_containment u_containment (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .init_busy        (init_busy),
    .walk_busy        (walk_busy),
    .dev_open         (dev_open),
    .stage_open       (stage_open),
    .hold             (hold),
    .fatal            (device_fatal),
    .sent             (sent),
    .sent_tag         (sent_tag),
    .rsp_taken        (rsp_taken),
    .rsp_taken_hdr    (rsp_taken_hdr),
    .line_taken       (line_taken),
    .line_taken_tag   (line_taken_tag),
    .rsp_held         (rsp_held),
    .data_held        (data_held),
    .ecc_fatal        (ecc_fatal_any),
    .staging_error    (staging_error),
    .message_error    (message_error),
    .staging_empty    (staging_empty),
    .queue_occupancy  (queue_occupancy),
    .launch           (launch),
    .command_valid    (command_valid),
    .command          (command),
    .command_refused  (command_refused),
    .timeout          (timeout),
    .state            (state),
    .cstate           (cstate),
    .block            (block),
    .blocked          (blocked),
    .block_entry      (block_entry),
    .fail_entry       (fail_entry),
    .port_enable      (port_enable),
    .replay_enable    (replay_enable),
    .fail_cause       (fail_cause),
    .init_busy_any    (init_busy_any),
    .walk_busy_status (walk_busy_status),
    .hold_status      (hold_status)
  );

  // registers
  qre_csr u_csr (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .command_valid    (command_valid),
    .command          (command),
    .command_refused  (command_refused),
    .timeout          (timeout),
    .state            (state),
    .init_busy        (init_busy_any),
    .walk_busy        (walk_busy_status),
    .hold             (hold_status),
    .staging_empty    (staging_empty),
    .queue_occupancy  (queue_occupancy),
    .queue_high_water (queue_high_water),
    .fail_cause       (fail_cause),
    .ecc_corrected    (ecc_corrected),
    .ecc_fatal        (ecc_fatal),
    .ecc_set          (ecc_set),
    .ecc_way          (ecc_way),
    .inject_taken     (inject_taken),
    .ecc_fatal_any    (ecc_fatal_any),
    .inject_arm       (inject_arm),
    .inject_bit0      (inject_bit0),
    .inject_bit1      (inject_bit1),
    .inject_double    (inject_double)
  );

  // the only meeting of reg_clk and core_clk
  qre_csr_cdc u_csr_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .csr_error    (csr_error),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

endmodule
