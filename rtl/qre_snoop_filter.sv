module qre_snoop_filter
  import qre_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // write register, loaded at decide
  input  logic             write_load,
  input  logic [7:0]       write_set_in,
  input  logic [3:0]       write_mask_in,
  input  logic [3:0][35:0] write_tag_in,
  input  logic [3:0][1:0]  write_state_in,
  output logic             write_pending,

  // device response write, from the response register
  input  logic             response_write,
  input  logic [7:0]       response_set,
  input  logic [1:0]       response_way,
  input  logic [35:0]      response_tag,
  input  logic [1:0]       response_state,

  // reset-time invalidation
  input  logic             init_write,
  input  logic [7:0]       init_set,

  // lookup
  input  logic             read_en,
  input  logic [7:0]       read_set,
  input  logic [35:0]      read_stage_tag,

  // error injection
  input  logic             inject_arm,
  input  logic [5:0]       inject_bit0,
  input  logic [5:0]       inject_bit1,
  input  logic             inject_double,
  output logic             inject_taken,

  // check stage
  output logic [3:0][35:0] check_tag,
  output logic [3:0][1:0]  check_state,
  output logic [3:0]       check_hit,
  output logic [3:0]       check_corrected,
  output logic [3:0]       check_fatal
);

  // write register
  logic             write_valid;
  logic [7:0]       write_set;
  logic [3:0]       write_mask;
  logic [3:0][35:0] write_tag;
  logic [3:0][1:0]  write_state;
  logic             write_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  qre_clock_gate u_write_gate (
    .clk     (core_clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= write_set_in;
    write_mask <= write_mask_in;
    write_tag <= write_tag_in;
    write_state <= write_state_in;
  end

  assign write_pending = write_valid;

  // port mux: queued write, response write, init write, lookup
  logic             port_ce;
  logic             port_we;
  logic [7:0]       port_addr;
  logic [3:0]       port_way_we;
  logic [3:0][35:0] port_tag;
  logic [3:0][1:0]  port_state;

  always_comb begin
    port_ce = 1'b0;
    port_we = 1'b0;
    port_addr = read_set;
    port_way_we = '0;
    if (write_valid) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      port_addr = write_set;
      port_way_we = write_mask;
    end else if (response_write) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      port_addr = response_set;
      for (int way = 0; way < 4; way++) begin
        port_way_we[way] = response_way == 2'(way);
      end
    end else if (init_write) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      port_addr = init_set;
      port_way_we = 4'b1111;
    end else if (read_en) begin
      port_ce = 1'b1;
    end
  end

  // write data is selected by flops only, so that the encoder does not wait for the arbitration
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (write_valid) begin
        port_tag[way] = write_tag[way];
        port_state[way] = write_state[way];
      end else if (init_write) begin
        port_tag[way] = '0;
        port_state[way] = FS_INVALID;
      end else begin
        port_tag[way] = response_tag;
        port_state[way] = response_state;
      end
    end
  end

  // error injection into the lowest written way
  logic        inject_used;
  logic        inject_apply;
  logic [3:0]  inject_way;
  logic [63:0] inject_pattern;

  assign inject_apply = inject_arm & ~inject_used & port_we;

  always_comb begin
    inject_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (port_way_we[way]) begin
        inject_way = 4'b0001 << way;
      end
    end
  end

  assign inject_pattern = (64'd1 << inject_bit0) | (inject_double ? (64'd1 << inject_bit1) : 64'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_used <= 1'b0;
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_apply;
      if (inject_apply) begin
        inject_used <= 1'b1;
      end else if (!inject_arm) begin
        inject_used <= 1'b0;
      end
    end
  end

  // ways
  logic [3:0][63:0] read_data;
  logic [3:0][63:0] read_q;
  logic             read_done;
  logic             read_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= port_ce & ~port_we;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [55:0] write_data;
    logic [7:0]  write_check;
    logic [63:0] write_word;

    assign write_data = {18'd0, port_state[way], port_tag[way]};

    qre_secded_encode u_encode (
      .data  (write_data),
      .check (write_check)
    );

    assign write_word = {write_check, write_data} ^ ((inject_apply & inject_way[way]) ? inject_pattern : 64'd0);

    qre_sram_256x64 u_sram (
      .clk   (core_clk),
      .ce    (port_ce & (~port_we | port_way_we[way])),
      .we    (port_we),
      .addr  (port_addr),
      .wdata (write_word),
      .rdata (read_data[way])
    );
  end

  // read register beside the macros; macro outputs are sampled only the cycle after a read
  qre_clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
  end

  // check stage
  logic [3:0][55:0] fixed_data;
  logic [3:0]       fixed_corrected;
  logic [3:0]       fixed_fatal;
  logic [3:0]       fixed_hit;

  for (genvar way = 0; way < 4; way++) begin : g_check
    qre_secded_decode u_decode (
      .word          (read_q[way]),
      .data          (fixed_data[way]),
      .corrected     (fixed_corrected[way]),
      .uncorrectable (fixed_fatal[way])
    );

    assign fixed_hit[way] = ~fixed_fatal[way] & (fixed_data[way][37:36] != FS_INVALID) & (fixed_data[way][35:0] == read_stage_tag);
  end

  for (genvar way = 0; way < 4; way++) begin : g_check_q
    always_ff @(posedge core_clk) begin
      check_tag[way] <= fixed_data[way][35:0];
      check_state[way] <= fixed_data[way][37:36];
    end
  end

  always_ff @(posedge core_clk) begin
    check_hit <= fixed_hit;
    check_corrected <= fixed_corrected & ~fixed_fatal;
    check_fatal <= fixed_fatal;
  end

endmodule
