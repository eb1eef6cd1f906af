module qre_staging
  import qre_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            flush,

  // device data beats from the east port register
  input  logic            beat_accept,
  output logic            room,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [11:0]     in_tag,
  input  logic            in_beat,
  input  logic            in_poison,
  input  logic [255:0]    in_payload,

  // oldest complete line, for the device message that owns it
  output logic            pair_valid,
  output logic [4:0]      pair_line,
  output logic [11:0]     pair_tag,
  input  logic            pair_pop,

  // lines to send to the host, or to release
  input  logic            job_push,
  output logic            job_ready,
  input  logic            job_drop,
  input  logic [4:0]      job_line,
  input  logic [11:0]     job_tag,
  input  logic [1:0]      job_slice,

  // west port, data to the host
  output logic            host_d2h_data_valid,
  input  logic            host_d2h_data_ready,
  output logic [11:0]     host_d2h_data_tag,
  output logic            host_d2h_data_beat,
  output logic            host_d2h_data_poison,
  output logic [255:0]    host_d2h_data_payload,

  // line released, to its slice
  output logic [3:0]      wb_done_valid,
  output logic [3:0][4:0] wb_done_stage,

  // status
  output logic            empty,
  output logic            protocol_error
);

  localparam logic [1:0] LS_FREE = 2'd0;
  localparam logic [1:0] LS_FILLING = 2'd1;
  localparam logic [1:0] LS_WAITING = 2'd2;
  localparam logic [1:0] LS_PASSED = 2'd3;
  localparam int JOB_DEPTH = 4;

  logic [1:0]   line_state [STAGE_LINES];
  logic [31:0]  line_free;
  logic [1:0]   line_poison [STAGE_LINES];
  logic [5:0]   free_lines;
  logic [5:0]   free_lines_next;
  logic [5:0]   free_lines_kept;
  logic [5:0]   free_lines_flushed;
  logic [6:0]   free_slots;
  logic [6:0]   free_slots_next;

  // write register
  logic         write_valid;
  logic [11:0]  write_tag;
  logic         write_beat;
  logic         write_poison;
  logic [255:0] write_payload;
  logic         write_clk;
  logic         write_load;

  // line being filled
  logic         filling;
  logic [4:0]   filling_line;
  logic [11:0]  filling_tag;
  logic         free_found;
  logic [4:0]   free_line;
  logic         alloc_found;
  logic [4:0]   alloc_line;

  // ram port
  logic         write_turn;
  logic         port_write;
  logic         port_read;
  logic         write_ok;
  logic         ram_write;
  logic         alloc_any;
  logic         write_go;
  logic         alloc;
  logic         complete;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata;

  // order of complete lines
  logic [4:0]   order_head;
  logic [4:0]   order_tail;
  logic [5:0]   order_count;
  logic [STAGE_LINES-1:0][16:0] order_word;
  logic         order_take;
  logic [16:0]  order_first;

  // jobs and reads
  logic [1:0]   job_head;
  logic [1:0]   job_tail;
  logic [2:0]   job_count;
  logic [19:0]  job_word [JOB_DEPTH];
  logic         job_valid;
  logic         head_drop;
  logic [4:0]   head_line;
  logic [11:0]  head_tag;
  logic [1:0]   head_slice;
  logic         read_beat;
  logic         read_want;
  logic         read_pending;
  logic [20:0]  read_meta;
  logic         job_pop;
  logic         drop_go;
  logic         out_room;
  logic         out_push;
  logic         out_pop;
  logic [6:0]   out_side;

  // release
  logic         take_valid;
  logic [4:0]   take_line;
  logic [1:0]   take_slice;
  logic         release_valid;
  logic [4:0]   release_line;
  logic [1:0]   release_slice;

  // lowest free line, registered. It is one cycle old when used, which is safe because a
  // line is taken only by a first beat and two first beats are never written back to back.
  always_comb begin
    free_found = 1'b0;
    free_line = 5'd0;
    for (int line = STAGE_LINES - 1; line >= 0; line--) begin
      if (line_free[line]) begin
        free_found = 1'b1;
        free_line = 5'(line);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_found <= 1'b0;
      alloc_line <= 5'd0;
    end else begin
      alloc_found <= free_found & ~alloc;
      alloc_line <= free_line;
    end
  end

  // write register from the east port
  assign in_ready = ~write_valid | port_write;
  assign write_load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (flush) begin
      write_valid <= 1'b0;
    end else if (in_ready) begin
      write_valid <= in_valid;
    end
  end

  qre_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_load),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_tag <= in_tag;
    write_beat <= in_beat;
    write_poison <= in_poison;
    write_payload <= in_payload;
  end

  // a beat out of order or with another tag than its line's first is a protocol error and is dropped.
  assign write_ok = write_beat ? (filling & (write_tag == filling_tag)) : ~filling;

  // ram port, writes and reads take turns when both wait; a first beat waits for a free line
  assign port_write = write_valid & (write_beat | alloc_found) & (~read_want | write_turn);
  assign port_read = read_want & ~port_write;
  assign ram_write = port_write & write_ok;
  assign write_go = ram_write & ~flush;
  assign alloc = write_go & ~write_beat;
  assign complete = write_go & write_beat;
  assign ram_addr = port_write ? {(write_beat ? filling_line : alloc_line), write_beat} : {head_line, read_beat};

  qre_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_write | port_read),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (write_payload),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
      filling <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (write_valid & read_want) begin
        write_turn <= ~write_turn;
      end
      if (flush) begin
        filling <= 1'b0;
      end else if (write_go) begin
        filling <= ~write_beat;
      end
      protocol_error <= port_write & ~write_ok & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      filling_line <= alloc_line;
      filling_tag <= write_tag;
    end
  end

  // line states
  for (genvar line = 0; line < STAGE_LINES; line++) begin : g_line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_state[line] <= LS_FREE;
      end else if (flush & ((line_state[line] == LS_FILLING) | (line_state[line] == LS_WAITING))) begin
        line_state[line] <= LS_FREE;
      end else if (alloc & (alloc_line == 5'(line))) begin
        line_state[line] <= LS_FILLING;
      end else if (complete & (filling_line == 5'(line))) begin
        line_state[line] <= LS_WAITING;
      end else if (pair_pop & (pair_line == 5'(line))) begin
        line_state[line] <= LS_PASSED;
      end else if (release_valid & (release_line == 5'(line))) begin
        line_state[line] <= LS_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (write_go & ~write_beat & (alloc_line == 5'(line))) begin
        line_poison[line][0] <= write_poison;
      end
      if (complete & (filling_line == 5'(line))) begin
        line_poison[line][1] <= write_poison;
      end
    end

    assign line_free[line] = line_state[line] == LS_FREE;
  end

  // free lines and beats; a beat is counted from its transfer at the east port
  // flush arrives late in the cycle, so both outcomes are formed first
  assign alloc_any = ram_write & ~write_beat;
  assign free_lines_kept = free_lines - 6'(alloc_any) + 6'(release_valid);
  assign free_lines_flushed = free_lines + 6'(release_valid) + order_count + 6'(pair_valid) + 6'(filling);
  assign free_lines_next = flush ? free_lines_flushed : free_lines_kept;
  assign free_slots_next = flush ? {free_lines_flushed, 1'b0} : free_slots - 7'(beat_accept) + {5'd0, release_valid, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines <= 6'(STAGE_LINES);
      free_slots <= 7'(2 * STAGE_LINES);
    end else begin
      free_lines <= free_lines_next;
      free_slots <= free_slots_next;
    end
  end

  // releases in this cycle are left out, to keep the ready path short
  assign room = free_slots > 7'(beat_accept);
  assign empty = (free_lines == 6'(STAGE_LINES)) & ~write_valid;

  // complete lines in arrival order
  for (genvar entry = 0; entry < STAGE_LINES; entry++) begin : g_order
    logic        load;
    logic        entry_clk;
    logic [16:0] word;

    assign load = complete & (order_tail == 5'(entry));
    assign order_word[entry] = word;

    qre_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {filling_tag, filling_line};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 5'd0;
      order_tail <= 5'd0;
      order_count <= 6'd0;
    end else if (flush) begin
      order_head <= 5'd0;
      order_tail <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (complete) begin
        order_tail <= order_tail + 5'd1;
      end
      if (order_take) begin
        order_head <= order_head + 5'd1;
      end
      order_count <= order_count + 6'(complete) - 6'(order_take);
    end
  end

  // the oldest line waits in a register of its own, so the pairing sees no mux in front of it
  assign order_take = (order_count != 6'd0) & (~pair_valid | pair_pop);
  assign order_first = order_word[order_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (flush) begin
      pair_valid <= 1'b0;
    end else if (~pair_valid | pair_pop) begin
      pair_valid <= order_count != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_take) begin
      pair_line <= order_first[4:0];
      pair_tag <= order_first[16:5];
    end
  end

  // job queue, {drop, slice, tag, line}
  assign job_ready = job_count != 3'(JOB_DEPTH);

  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_job
    always_ff @(posedge clk) begin
      if (job_push & (job_tail == 2'(entry))) begin
        job_word[entry] <= {job_drop, job_slice, job_tag, job_line};
      end
    end
  end

  assign job_valid = job_count != 3'd0;
  assign head_drop = job_word[job_head][19];
  assign head_slice = job_word[job_head][18:17];
  assign head_tag = job_word[job_head][16:5];
  assign head_line = job_word[job_head][4:0];

  // at most two beats between the read and the port, counting the one being read
  assign read_want = job_valid & ~head_drop & out_room & ~(host_d2h_data_valid & read_pending);
  assign drop_go = job_valid & head_drop & ~take_valid;
  assign job_pop = drop_go | (port_read & read_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= 2'd0;
      job_tail <= 2'd0;
      job_count <= 3'd0;
      read_beat <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 2'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
      if (port_read) begin
        read_beat <= ~read_beat;
      end
      read_pending <= port_read;
    end
  end

  // {slice, line, tag, beat, poison}
  always_ff @(posedge clk) begin
    if (port_read) begin
      read_meta <= {head_slice, head_line, head_tag, read_beat, line_poison[head_line][read_beat]};
    end
  end

  // west port register; the data is taken from the ram the cycle after its read
  assign out_push = read_pending;
  assign out_pop = host_d2h_data_valid & host_d2h_data_ready;

  qre_skid #(
    .WIDTH (277),
    .GATED (1'b1)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (1'b0),
    .in_allow  (1'b1),
    .in_valid  (out_push),
    .in_ready  (out_room),
    .in_data   ({read_meta, ram_rdata}),
    .out_valid (host_d2h_data_valid),
    .out_ready (host_d2h_data_ready),
    .out_data  ({out_side, host_d2h_data_tag, host_d2h_data_beat, host_d2h_data_poison, host_d2h_data_payload})
  );

  // a line is released when the host takes its second beat, or by a drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= out_pop & host_d2h_data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop & host_d2h_data_beat) begin
      take_line <= out_side[4:0];
      take_slice <= out_side[6:5];
    end
  end

  assign release_valid = take_valid | drop_go;
  assign release_line = take_valid ? take_line : head_line;
  assign release_slice = take_valid ? take_slice : head_slice;

  for (genvar slice = 0; slice < 4; slice++) begin : g_done
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_done_valid[slice] <= 1'b0;
      end else begin
        wb_done_valid[slice] <= release_valid & (release_slice == 2'(slice));
      end
    end

    always_ff @(posedge clk) begin
      if (release_valid & (release_slice == 2'(slice))) begin
        wb_done_stage[slice] <= release_line;
      end
    end
  end

endmodule
