module walker_start (
  input logic        core_clk,
  input logic        core_rst_pin_n,
  input logic        scan_en,

  // containment inputs other than init_busy
  input logic [3:0]  walk_busy,
  input logic [3:0]  dev_open,
  input logic [3:0]  stage_open,
  input logic [3:0]  hold,
  input logic        fatal,
  input logic        sent,
  input logic [10:0] sent_tag,
  input logic        rsp_taken,
  input logic [15:0] rsp_taken_hdr,
  input logic        line_taken,
  input logic [11:0] line_taken_tag,
  input logic        rsp_held,
  input logic        data_held,
  input logic        ecc_fatal,
  input logic        staging_error,
  input logic        message_error,
  input logic        staging_empty,
  input logic [8:0]  queue_occupancy,
  input logic        launch,
  input logic        command_valid,
  input logic [2:0]  command,
  input logic [19:0] timeout,

  // walker inputs from the slice
  input logic        walk_grant,
  input logic [1:0]  walk_in_flight,
  input logic        reread_push,
  input logic [7:0]  reread_set,
  input logic        revisit_valid,
  input logic [7:0]  revisit_set,
  input logic        revisit_free,
  input logic        revisit_any,
  input logic        dev_open_slice,
  input logic        sweep_busy
);

  logic            core_rst_n;
  logic [3:0][2:0] cstate;
  logic [3:0]      init_busy;

  qre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // every command and event is offered freely
  qre_containment u_containment (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .init_busy        (init_busy),
    .walk_busy        (walk_busy),
    .dev_open         (dev_open),
    .stage_open       (stage_open),
    .hold             (hold),
    .fatal            (fatal),
    .sent             (sent),
    .sent_tag         (sent_tag),
    .rsp_taken        (rsp_taken),
    .rsp_taken_hdr    (rsp_taken_hdr),
    .line_taken       (line_taken),
    .line_taken_tag   (line_taken_tag),
    .rsp_held         (rsp_held),
    .data_held        (data_held),
    .ecc_fatal        (ecc_fatal),
    .staging_error    (staging_error),
    .message_error    (message_error),
    .staging_empty    (staging_empty),
    .queue_occupancy  (queue_occupancy),
    .launch           (launch),
    .command_valid    (command_valid),
    .command          (command),
    .command_refused  (),
    .timeout          (timeout),
    .state            (),
    .cstate           (cstate),
    .block            (),
    .blocked          (),
    .block_entry      (),
    .fail_entry       (),
    .port_enable      (),
    .replay_enable    (),
    .fail_cause       (),
    .init_busy_any    (),
    .walk_busy_status (),
    .hold_status      ()
  );

  // one walker per slice gives the controller its init_busy, and slice 2 has the mutant beside it
  localparam int OUTPUT_W = 1 + 1 + 8 + 1 + 1 + 8 + 3 + 1 + 1 + 1;
  logic [1:0][OUTPUT_W-1:0] outputs;

  for (genvar slice = 0; slice < 5; slice++) begin : g_walker
    logic       init_write;
    logic [7:0] init_set;
    logic       walk_busy_out;
    logic       walk_valid;
    logic [7:0] walk_set;
    logic [2:0] walk_kind;
    logic       walk_frees_entry;
    logic       revisit_clear;
    logic       revisit_clear_all;
    logic       init_busy_out;

    if (slice < 4) begin : g_original
      qre_set_walker u_walker (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .cstate            (cstate[slice]),
        .init_busy         (init_busy_out),
        .init_write        (init_write),
        .init_set          (init_set),
        .walk_busy         (walk_busy_out),
        .walk_valid        (walk_valid),
        .walk_set          (walk_set),
        .walk_kind         (walk_kind),
        .walk_frees_entry  (walk_frees_entry),
        .walk_grant        (walk_grant),
        .walk_in_flight    (walk_in_flight),
        .reread_push       (reread_push),
        .reread_set        (reread_set),
        .revisit_valid     (revisit_valid),
        .revisit_set       (revisit_set),
        .revisit_free      (revisit_free),
        .revisit_any       (revisit_any),
        .revisit_clear     (revisit_clear),
        .revisit_clear_all (revisit_clear_all),
        .dev_open          (dev_open_slice),
        .sweep_busy        (sweep_busy)
      );
      assign init_busy[slice] = init_busy_out;
    end else begin : g_mutant
      qre_set_walker_mutant u_walker (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .cstate            (cstate[2]),
        .init_busy         (init_busy_out),
        .init_write        (init_write),
        .init_set          (init_set),
        .walk_busy         (walk_busy_out),
        .walk_valid        (walk_valid),
        .walk_set          (walk_set),
        .walk_kind         (walk_kind),
        .walk_frees_entry  (walk_frees_entry),
        .walk_grant        (walk_grant),
        .walk_in_flight    (walk_in_flight),
        .reread_push       (reread_push),
        .reread_set        (reread_set),
        .revisit_valid     (revisit_valid),
        .revisit_set       (revisit_set),
        .revisit_free      (revisit_free),
        .revisit_any       (revisit_any),
        .revisit_clear     (revisit_clear),
        .revisit_clear_all (revisit_clear_all),
        .dev_open          (dev_open_slice),
        .sweep_busy        (sweep_busy)
      );
    end

    if (slice == 2 || slice == 4) begin : g_compare
      assign outputs[slice / 4] = {init_busy_out, init_write, init_set, walk_busy_out, walk_valid, walk_set, walk_kind,
                                   walk_frees_entry, revisit_clear, revisit_clear_all};
    end
  end

  always @* begin
    assert (outputs[0] == outputs[1]);
  end

endmodule
