module qre_park_queue
  import qre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // parks from the slices
  input  logic [3:0]       park_valid,
  output logic [3:0]       park_ready,
  input  logic [3:0][95:0] park_hdr,

  // head of the queue, popped at launch
  output logic             head_valid,
  output logic [1:0]       head_slice,
  output logic [95:0]      head_hdr,
  input  logic             launch,

  // status
  output logic [8:0]       occupancy,
  output logic [8:0]       high_water
);

  localparam int BUFFER_DEPTH = 3;

  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0][95:0] lane_hdr;
  logic             grant_valid;
  logic [1:0]       grant_index;
  logic             take;
  logic [95:0]      grant_hdr;
  logic [97:0]      park_word;

  logic             write_valid;
  logic [97:0]      write_word;
  logic             write_clk;
  logic             write_free;

  logic [7:0]       write_ptr;
  logic [7:0]       read_ptr;
  logic [8:0]       stored;
  logic             read_want;
  logic             port_write;
  logic             port_read;
  logic             write_turn;
  logic             read_pending;
  logic [127:0]     ram_wdata;

  // the word's upper 30 bits are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]     ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]       buffer_head;
  logic [1:0]       buffer_tail;
  logic [1:0]       buffer_count;
  logic [BUFFER_DEPTH-1:0][97:0] buffer_word;
  logic [97:0]      head_word;

  // park registers, one per slice; one entry is enough because the queue writes one a cycle
  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    qre_skid #(
      .WIDTH (96),
      .DEPTH (1),
      .GATED (1'b1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .flush     (1'b0),
      .in_allow  (1'b1),
      .in_valid  (park_valid[slice]),
      .in_ready  (park_ready[slice]),
      .in_data   (park_hdr[slice]),
      .out_valid (lane_valid[slice]),
      .out_ready (lane_ready[slice]),
      .out_data  (lane_hdr[slice])
    );

    assign lane_ready[slice] = take & (grant_index == 2'(slice));
  end

  // parks enter the queue in the order taken here
  qre_rr_arb #(
    .N       (4),
    .INDEX_W (2)
  ) u_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_valid),
    .advance     (take),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign write_free = ~write_valid | port_write;
  assign take = grant_valid & write_free;
  assign grant_hdr = lane_hdr[grant_index];

  always_comb begin
    park_word = {grant_index, grant_hdr};
    park_word[LINE_LSB+1:LINE_LSB] = grant_index;
  end

  // write register, line bits [1:0] filled with the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= take;
    end
  end

  qre_clock_gate u_write_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= park_word;
  end

  // one port: writes and reads take turns when both wait
  assign read_want = (stored != 9'd0) & ((buffer_count + 2'(read_pending)) < 2'(BUFFER_DEPTH));
  assign port_write = write_valid & (~read_want | write_turn);
  assign port_read = read_want & ~port_write;
  assign ram_wdata = {30'd0, write_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      stored <= 9'd0;
      write_turn <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (port_write) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (port_read) begin
        read_ptr <= read_ptr + 8'd1;
      end
      stored <= stored + 9'(port_write) - 9'(port_read);
      if (write_valid & read_want) begin
        write_turn <= ~write_turn;
      end
      read_pending <= port_read;
    end
  end

  qre_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (port_write | port_read),
    .we    (port_write),
    .addr  (port_write ? write_ptr : read_ptr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // head buffer, filled the cycle after each read
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic        load;
    logic        entry_clk;
    logic [97:0] word;

    assign load = read_pending & (buffer_tail == 2'(entry));
    assign buffer_word[entry] = word;

    qre_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ram_rdata[97:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 2'd0;
    end else begin
      if (read_pending) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (launch) begin
        buffer_head <= (buffer_head == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 2'(read_pending) - 2'(launch);
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_word = buffer_word[buffer_head];
  assign head_slice = head_word[97:96];
  assign head_hdr = head_word[95:0];

  // occupancy counts from the take to the launch
  logic [8:0] high_water_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 9'd0;
      high_water_seen <= 9'd0;
    end else begin
      occupancy <= occupancy + 9'(take) - 9'(launch);
      if (occupancy > high_water_seen) begin
        high_water_seen <= occupancy;
      end
    end
  end

  // The registered highest value trails the occupancy by a cycle, so the present occupancy
  // is merged in here rather than through take, which is on the lanes' ready path.
  assign high_water = (occupancy > high_water_seen) ? occupancy : high_water_seen;

endmodule
