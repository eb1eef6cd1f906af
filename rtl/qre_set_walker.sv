module qre_set_walker
  import qre_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic [2:0] cstate,

  // reset-time invalidation
  output logic       init_busy,
  output logic       init_write,
  output logic [7:0] init_set,

  // sweep reads
  output logic       walk_busy,
  output logic       walk_valid,
  output logic [7:0] walk_set,
  output logic [2:0] walk_kind,
  output logic       walk_frees_entry,
  input  logic       walk_grant,
  input  logic [1:0] walk_in_flight,

  // sets read again
  input  logic       reread_push,
  input  logic [7:0] reread_set,
  input  logic       revisit_valid,
  input  logic [7:0] revisit_set,
  input  logic       revisit_free,
  input  logic       revisit_any,
  output logic       revisit_clear,
  output logic       revisit_clear_all,

  // recovery waits for the fail sweep
  input  logic       dev_open,
  input  logic       sweep_busy
);

  // init
  logic [7:0] init_ptr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_ptr <= '0;
    end else if (init_busy) begin
      init_ptr <= init_ptr + 8'd1;
      if (init_ptr == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign init_write = init_busy;
  assign init_set = init_ptr;

  // sweep start and abort
  logic       walk_state_on;
  logic [2:0] walk_state;
  logic       start;
  logic       abort;
  logic [8:0] sweep_ptr;
  logic       sweep_left;
  logic       done;

  assign walk_state_on = (cstate == CS_QUIESCING) | (cstate == CS_RECOVERING);
  assign start = ~init_busy & walk_state_on & (cstate != walk_state);
  assign abort = ~walk_state_on & walk_busy;
  assign revisit_clear_all = start | abort;

  // reread queue
  logic [7:0] reread_head;
  logic [2:0] reread_count;
  logic       reread_pop;

  qre_slice_fifo #(
    .WIDTH   (8),
    .DEPTH   (4),
    .COUNT_W (3)
  ) u_reread (
    .clk              (core_clk),
    .rst_n            (core_rst_n & ~start & ~abort),
    .scan_en          (scan_en),
    .push             (reread_push & walk_busy),
    .push_data        (reread_set),
    .push_second      (1'b0),
    .push_second_data (8'd0),
    .pop              (reread_pop),
    .head             (reread_head),
    .count            (reread_count)
  );

  // candidate set: reread, revisit, then the sweep pointer
  logic source_reread;
  logic source_revisit;
  logic source_sweep;
  logic recovery_wait;
  logic reread_room;

  assign sweep_left = ~sweep_ptr[8];
  assign source_reread = reread_count != '0;
  assign source_revisit = ~source_reread & revisit_valid;
  assign source_sweep = ~source_reread & ~revisit_valid & sweep_left;
  assign recovery_wait = (walk_state == CS_RECOVERING) & (dev_open | sweep_busy);
  // every walker read in flight may push one set back, so the queue must hold them all
  assign reread_room = ({1'b0, reread_count} + 4'(walk_in_flight) + 4'd1 - 4'(source_reread)) <= 4'd4;

  assign walk_valid = walk_busy & ~recovery_wait & reread_room & (source_reread | source_revisit | source_sweep);
  assign walk_set = source_reread ? reread_head : (source_revisit ? revisit_set : sweep_ptr[7:0]);
  assign walk_kind = (walk_state == CS_RECOVERING) ? ACC_CLEAR_WALK : ACC_RECALL_WALK;
  assign walk_frees_entry = source_revisit & revisit_free;

  assign reread_pop = walk_grant & source_reread;
  assign revisit_clear = walk_grant & source_revisit;

  assign done = walk_busy & ~sweep_left & (reread_count == '0) & (walk_in_flight == '0) & ~revisit_any & ~reread_push;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_state <= CS_QUIESCED;
      walk_busy <= 1'b0;
      sweep_ptr <= '0;
    end else if (~walk_state_on) begin
      walk_state <= CS_QUIESCED;
      walk_busy <= 1'b0;
    end else if (start) begin
      walk_state <= cstate;
      walk_busy <= 1'b1;
      sweep_ptr <= '0;
    end else begin
      if (walk_grant & source_sweep) begin
        sweep_ptr <= sweep_ptr + 9'd1;
      end
      if (done) begin
        walk_busy <= 1'b0;
      end
    end
  end

endmodule
