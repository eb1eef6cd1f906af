module qre_slice_issue
  import qre_pkg::*;
#(
  parameter int DREQ_DEPTH = 8,
  parameter int HMSG_DEPTH = 8,
  parameter int PARK_DEPTH = 4,
  parameter int COUNT_W = 4
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic [2:0]         cstate,
  input  logic               hold,

  // candidates
  input  logic               request_valid,
  input  logic [95:0]        request_hdr,
  output logic               request_pop,
  input  logic               replay_valid,
  input  logic [95:0]        replay_hdr,
  output logic               replay_pop,
  input  logic               walk_valid,
  input  logic [7:0]         walk_set,
  input  logic [2:0]         walk_kind,
  input  logic               walk_frees_entry,
  output logic               walk_grant,
  output logic [1:0]         walk_in_flight,

  // tracker and staging state seen at issue
  input  logic               replay_open,
  input  logic               request_set_full,
  input  logic               replay_set_full,
  input  logic [5:0]         free_count,
  input  logic               request_staged,
  input  logic               replay_staged,

  // port and output room
  input  logic               write_pending,
  input  logic               response_port,
  input  logic               response_pending,
  input  logic [7:0]         response_set,
  input  logic               response_hmsg,
  input  logic [COUNT_W-1:0] dreq_count,
  input  logic [COUNT_W-1:0] hmsg_count,
  input  logic [COUNT_W-1:0] park_count,
  output logic [COUNT_W-1:0] hmsg_reserved,

  // sram lookup
  output logic               read_en,
  output logic [7:0]         read_set,

  // sets in flight
  output logic [2:0]         flight_valid,
  output logic [2:0][7:0]    flight_set,

  // read stage
  output logic [43:0]        read_stage_line,

  // check stage, decided in this cycle
  output logic               check_valid,
  output logic [2:0]         check_kind,
  output logic [2:0]         check_cstate,
  output logic [95:0]        check_hdr
);

  // stage records
  logic [2:0]        stage_valid;
  logic [2:0][2:0]   stage_kind;
  logic [2:0][2:0]   stage_cstate;
  logic [2:0][95:0]  stage_hdr;
  logic [1:0]        stage_need_entry;
  logic [1:0][1:0]   stage_need_dreq;
  logic [1:0]        stage_need_hmsg;
  logic [1:0]        stage_need_park;
  logic [1:0]        stage_walk;
  logic [2:0]        stage_clk;

  // Reservations of the accesses in issue, read and check, registered: the sums for the next cycle
  // are formed from the access being issued and the first two stages.
  logic [2:0]         reserved_entry;
  logic [COUNT_W-1:0] reserved_dreq;
  logic [COUNT_W-1:0] reserved_hmsg;
  logic [COUNT_W-1:0] reserved_park;

  assign hmsg_reserved = reserved_hmsg + COUNT_W'(response_hmsg);

  // set interlock
  function automatic logic set_in_flight(input logic [7:0] set);
    logic busy;
    busy = response_pending & (response_set == set);
    for (int stage = 0; stage < 3; stage++) begin
      if (stage_valid[stage] & (flight_set[stage] == set)) begin
        busy = 1'b1;
      end
    end
    return busy;
  endfunction

  function automatic logic room(input logic need_entry, input logic [1:0] need_dreq, input logic need_hmsg, input logic need_park, input logic extra_entry);
    logic fits;
    fits = 1'b1;
    if (need_entry & ((free_count + 6'(extra_entry)) <= 6'(reserved_entry))) begin
      fits = 1'b0;
    end
    if ((dreq_count + reserved_dreq + COUNT_W'(need_dreq)) > COUNT_W'(DREQ_DEPTH)) begin
      fits = 1'b0;
    end
    if ((hmsg_count + reserved_hmsg + COUNT_W'(response_hmsg) + COUNT_W'(need_hmsg)) > COUNT_W'(HMSG_DEPTH)) begin
      fits = 1'b0;
    end
    if ((park_count + reserved_park + COUNT_W'(need_park)) > COUNT_W'(PARK_DEPTH)) begin
      fits = 1'b0;
    end
    return fits;
  endfunction

  // host request classes
  logic       request_snoop;
  logic       request_grant;
  logic       replay_snoop;
  logic       replay_grant;
  logic       grants_pass;
  logic       held_waits;
  logic [1:0] request_need_dreq;
  logic [1:0] replay_need_dreq;
  logic       snoops_pass;
  logic       replay_need_entry;

  assign request_snoop = (request_hdr[3:0] == OP_SNP_INV) | (request_hdr[3:0] == OP_SNP_DATA) | (request_hdr[3:0] == OP_SNP_CUR);
  assign request_grant = (request_hdr[3:0] == OP_GNT_S) | (request_hdr[3:0] == OP_GNT_E);
  assign replay_snoop = (replay_hdr[3:0] == OP_SNP_INV) | (replay_hdr[3:0] == OP_SNP_DATA) | (replay_hdr[3:0] == OP_SNP_CUR);
  assign replay_grant = (replay_hdr[3:0] == OP_GNT_S) | (replay_hdr[3:0] == OP_GNT_E);
  assign grants_pass = (cstate == CS_ONLINE) | (cstate == CS_REJOINING);
  assign held_waits = hold & ((cstate == CS_ONLINE) | (cstate == CS_REJOINING) | (cstate == CS_FAILED));
  assign snoops_pass = grants_pass | (cstate == CS_QUIESCING);

  // device requests are reserved only where the state can forward; a new request may still park and
  // then needs an entry, a replay needs one only to forward
  assign request_need_dreq = (request_grant & grants_pass) ? 2'd2 : ((request_snoop & snoops_pass) ? 2'd1 : 2'd0);
  assign replay_need_dreq = (replay_grant & grants_pass) ? 2'd2 : ((replay_snoop & snoops_pass) ? 2'd1 : 2'd0);
  assign replay_need_entry = replay_need_dreq != 2'd0;

  // eligibility
  logic port_free;
  logic request_ok;
  logic replay_ok;
  logic walk_ok;
  logic walk_recall;
  logic lookup_ok;

  assign port_free = ~write_pending & ~response_port;
  assign walk_recall = walk_kind == ACC_RECALL_WALK;

  assign request_ok = request_valid
                    & ~request_staged
                    & ~held_waits
                    & ~(request_grant & grants_pass & request_set_full)
                    & ~set_in_flight(request_hdr[25:18])
                    & room(1'b1, request_need_dreq, 1'b1, 1'b1, 1'b0);

  // a replay issues only when it can be decided without parking
  assign replay_ok = replay_valid
                   & ~replay_staged
                   & ~replay_open
                   & ~(replay_grant & (cstate == CS_QUIESCING))
                   & ~(replay_grant & grants_pass & replay_set_full)
                   & ~set_in_flight(replay_hdr[25:18])
                   & room(replay_need_entry, replay_need_dreq, 1'b1, 1'b0, 1'b0);

  assign walk_ok = walk_valid
                 & ~set_in_flight(walk_set)
                 & room(walk_recall, walk_recall ? 2'd1 : 2'd0, ~walk_recall, 1'b0, walk_frees_entry);

  assign lookup_ok = replay_ok | request_ok;

  // the walker takes two of every three contended cycles
  logic [1:0] share;
  logic       walk_first;
  logic       contended;

  assign contended = port_free & walk_ok & lookup_ok;
  assign walk_first = share != 2'd2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      share <= '0;
    end else if (contended) begin
      share <= (share == 2'd2) ? 2'd0 : share + 2'd1;
    end
  end

  logic pick_walk;
  logic pick_replay;
  logic pick_request;

  assign pick_walk = port_free & walk_ok & (~lookup_ok | walk_first);
  assign pick_replay = port_free & ~pick_walk & replay_ok;
  assign pick_request = port_free & ~pick_walk & ~replay_ok & request_ok;

  assign walk_grant = pick_walk;
  assign replay_pop = pick_replay;
  assign request_pop = pick_request;

  // issued access
  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [95:0] issue_hdr;
  logic        issue_need_entry;
  logic [1:0]  issue_need_dreq;
  logic        issue_need_hmsg;
  logic        issue_need_park;

  assign issue_valid = pick_walk | pick_replay | pick_request;

  always_comb begin
    issue_kind = ACC_REQUEST;
    issue_hdr = request_hdr;
    issue_need_entry = 1'b1;
    issue_need_dreq = request_need_dreq;
    issue_need_hmsg = 1'b1;
    issue_need_park = 1'b1;
    if (pick_walk) begin
      issue_kind = walk_kind;
      issue_hdr = {70'd0, walk_set, 18'd0};
      issue_need_entry = walk_recall;
      issue_need_dreq = walk_recall ? 2'd1 : 2'd0;
      issue_need_hmsg = ~walk_recall;
      issue_need_park = 1'b0;
    end else if (pick_replay) begin
      issue_kind = ACC_REPLAY;
      issue_hdr = replay_hdr;
      issue_need_entry = replay_need_entry;
      issue_need_dreq = replay_need_dreq;
      issue_need_park = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved_entry <= '0;
      reserved_dreq <= '0;
      reserved_hmsg <= '0;
      reserved_park <= '0;
      walk_in_flight <= '0;
    end else begin
      walk_in_flight <= 2'(pick_walk) + 2'(stage_valid[0] & stage_walk[0]) + 2'(stage_valid[1] & stage_walk[1]);
      reserved_entry <= 3'(issue_valid & issue_need_entry) + 3'(stage_valid[0] & stage_need_entry[0]) + 3'(stage_valid[1] & stage_need_entry[1]);
      reserved_dreq <= (issue_valid ? COUNT_W'(issue_need_dreq) : '0) + (stage_valid[0] ? COUNT_W'(stage_need_dreq[0]) : '0) + (stage_valid[1] ? COUNT_W'(stage_need_dreq[1]) : '0);
      reserved_hmsg <= COUNT_W'(issue_valid & issue_need_hmsg) + COUNT_W'(stage_valid[0] & stage_need_hmsg[0]) + COUNT_W'(stage_valid[1] & stage_need_hmsg[1]);
      reserved_park <= COUNT_W'(issue_valid & issue_need_park) + COUNT_W'(stage_valid[0] & stage_need_park[0]) + COUNT_W'(stage_valid[1] & stage_need_park[1]);
    end
  end

  assign read_en = issue_valid;
  assign read_set = issue_hdr[25:18];

  // pipeline: issue, read, check
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_kind <= {stage_kind[1:0], issue_kind};
    stage_cstate <= {stage_cstate[1:0], cstate};
    stage_need_entry <= {stage_need_entry[0], issue_need_entry};
    stage_need_dreq <= {stage_need_dreq[0], issue_need_dreq};
    stage_need_hmsg <= {stage_need_hmsg[0], issue_need_hmsg};
    stage_need_park <= {stage_need_park[0], issue_need_park};
    stage_walk <= {stage_walk[0], pick_walk};
  end

  qre_clock_gate u_issue_gate (
    .clk     (core_clk),
    .en      (issue_valid),
    .test_en (scan_en),
    .gclk    (stage_clk[0])
  );

  qre_clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (stage_valid[0]),
    .test_en (scan_en),
    .gclk    (stage_clk[1])
  );

  qre_clock_gate u_check_gate (
    .clk     (core_clk),
    .en      (stage_valid[1]),
    .test_en (scan_en),
    .gclk    (stage_clk[2])
  );

  logic [95:0] issue_stage_hdr;
  logic [95:0] read_hdr;
  logic [95:0] decide_hdr;

  always_ff @(posedge stage_clk[0]) begin
    issue_stage_hdr <= issue_hdr;
  end

  always_ff @(posedge stage_clk[1]) begin
    read_hdr <= issue_stage_hdr;
  end

  always_ff @(posedge stage_clk[2]) begin
    decide_hdr <= read_hdr;
  end

  assign stage_hdr = {decide_hdr, read_hdr, issue_stage_hdr};

  assign flight_valid = stage_valid;
  for (genvar stage = 0; stage < 3; stage++) begin : g_flight
    assign flight_set[stage] = stage_hdr[stage][25:18];
  end

  assign read_stage_line = read_hdr[61:18];
  assign check_valid = stage_valid[2];
  assign check_kind = stage_kind[2];
  assign check_cstate = stage_cstate[2];
  assign check_hdr = stage_hdr[2];

endmodule
