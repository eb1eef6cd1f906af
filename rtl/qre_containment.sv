module qre_containment
  import qre_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // slice status, registered here
  input  logic [3:0]      init_busy,
  input  logic [3:0]      walk_busy,
  input  logic [3:0]      dev_open,
  input  logic [3:0]      stage_open,
  input  logic [3:0]      hold,

  // events
  input  logic            fatal,
  input  logic            sent,
  input  logic [10:0]     sent_tag,
  input  logic            rsp_taken,
  input  logic [15:0]     rsp_taken_hdr,
  input  logic            line_taken,
  input  logic [11:0]     line_taken_tag,
  input  logic            rsp_held,
  input  logic            data_held,
  input  logic            ecc_fatal,
  input  logic            staging_error,
  input  logic            message_error,
  input  logic            staging_empty,
  input  logic [8:0]      queue_occupancy,
  input  logic            launch,

  // register block
  input  logic            command_valid,
  input  logic [2:0]      command,
  output logic            command_refused,
  input  logic [19:0]     timeout,

  // state
  output logic [2:0]      state,
  output logic [3:0][2:0] cstate,
  output logic            block,
  output logic            blocked,
  output logic            block_entry,
  output logic            fail_entry,
  output logic            port_enable,
  output logic            replay_enable,
  output logic [4:0]      fail_cause,
  output logic            init_busy_any,
  output logic [3:0]      walk_busy_status,
  output logic [3:0]      hold_status
);

  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  logic [3:0]  init_busy_seen;
  logic [3:0]  walk_busy_seen;
  logic [3:0]  dev_open_seen;
  logic [3:0]  stage_open_seen;
  logic [3:0]  settle;
  logic        init_done;
  logic [2:0]  state_next;
  logic        command_ok;
  logic        fail_event;
  logic        sweep_done;
  logic        quiesce_done;
  logic [8:0]  rejoin_left;
  logic        timeout_expired;
  logic [4:0]  cause_now;

  // registered slice status; init_busy counts as high until seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy_seen <= 4'hf;
      walk_busy_seen <= 4'h0;
      dev_open_seen <= 4'h0;
      stage_open_seen <= 4'h0;
      hold_status <= 4'h0;
    end else begin
      init_busy_seen <= init_busy;
      walk_busy_seen <= walk_busy;
      dev_open_seen <= dev_open;
      stage_open_seen <= stage_open;
      hold_status <= hold;
    end
  end

  assign init_busy_any = |init_busy_seen;
  assign walk_busy_status = walk_busy_seen;

  // the slices raise init_busy and walk_busy a few cycles after reset or a state change,
  // so both are ignored until the settle count has run out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= SETTLE_CYCLES;
      init_done <= 1'b0;
    end else begin
      if (state_next != state & ((state_next == CS_QUIESCING) | (state_next == CS_RECOVERING))) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      if ((settle == 4'd0) & ~init_busy_any) begin
        init_done <= 1'b1;
      end
    end
  end

  assign port_enable = init_done;

  // completion timeout, one count for each device transaction
  qre_completion_timer u_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .sent           (sent),
    .sent_tag       (sent_tag),
    .rsp_taken      (rsp_taken),
    .rsp_taken_hdr  (rsp_taken_hdr),
    .line_taken     (line_taken),
    .line_taken_tag (line_taken_tag),
    .rsp_held       (rsp_held),
    .data_held      (data_held),
    .blocked        (blocked),
    .timeout        (timeout),
    .expired        (timeout_expired)
  );

  // causes: [0] dev_fatal [1] timeout [2] uncorrectable [3] register write [4] protocol
  assign command_ok = init_done & (((command == CMD_QUIESCE) & (state == CS_ONLINE))
                                 | ((command == CMD_REJOIN) & (state == CS_QUIESCED))
                                 | (command == CMD_FAIL)
                                 | ((command == CMD_RECOVER) & (state == CS_FAILED)));
  assign command_refused = ~command_ok;

  assign cause_now[0] = fatal;
  assign cause_now[1] = timeout_expired;
  assign cause_now[2] = ecc_fatal;
  assign cause_now[3] = command_valid & command_ok & (command == CMD_FAIL);
  assign cause_now[4] = staging_error | message_error;
  assign fail_event = init_done & (|cause_now);

  assign sweep_done = (settle == 4'd0) & ~(|walk_busy_seen);
  assign quiesce_done = sweep_done & ~(|dev_open_seen) & ~(|stage_open_seen) & staging_empty;

  always_comb begin
    state_next = state;
    if (fail_event & (state != CS_FAILED)) begin
      state_next = CS_FAILED;
    end else if (command_valid & command_ok & (command == CMD_QUIESCE)) begin
      state_next = CS_QUIESCING;
    end else if (command_valid & command_ok & (command == CMD_REJOIN)) begin
      state_next = CS_REJOINING;
    end else if (command_valid & command_ok & (command == CMD_RECOVER)) begin
      state_next = CS_RECOVERING;
    end else begin
      case (state)
        CS_QUIESCING: state_next = quiesce_done ? CS_QUIESCED : CS_QUIESCING;
        CS_REJOINING: state_next = (rejoin_left == 9'd0) ? CS_ONLINE : CS_REJOINING;
        CS_RECOVERING: state_next = sweep_done ? CS_QUIESCED : CS_RECOVERING;
        default: state_next = state;
      endcase
    end
  end

  assign fail_entry = fail_event & (state != CS_FAILED);
  assign block = (state_next == CS_QUIESCED) | (state_next == CS_FAILED) | (state_next == CS_RECOVERING);
  assign blocked = (state == CS_QUIESCED) | (state == CS_FAILED) | (state == CS_RECOVERING);

  // staging clears its unpaired lines one cycle into a blocked state, off the state decision path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_entry <= 1'b0;
    end else begin
      block_entry <= block & ~blocked;
    end
  end
  assign replay_enable = init_done & ((state == CS_QUIESCED) | (state == CS_ONLINE) | (state == CS_REJOINING) | (state == CS_FAILED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CS_QUIESCED;
      rejoin_left <= 9'd0;
      fail_cause <= 5'd0;
    end else begin
      state <= state_next;
      if (command_valid & command_ok & (command == CMD_REJOIN)) begin
        rejoin_left <= queue_occupancy - 9'(launch);
      end else if (launch & (rejoin_left != 9'd0)) begin
        rejoin_left <= rejoin_left - 9'd1;
      end
      if (command_valid & command_ok & (command == CMD_RECOVER)) begin
        fail_cause <= 5'd0;
      end else if (init_done) begin
        fail_cause <= fail_cause | cause_now;
      end
    end
  end

  // state to the slices, one register each
  for (genvar slice = 0; slice < 4; slice++) begin : g_cstate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cstate[slice] <= CS_QUIESCED;
      end else begin
        cstate[slice] <= state;
      end
    end
  end

endmodule
