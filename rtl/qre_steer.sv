module qre_steer
  import qre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // from the west port register
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [95:0]      in_hdr,

  // park queue room and head
  input  logic [8:0]       queue_occupancy,
  input  logic             head_valid,
  input  logic [1:0]       head_slice,
  input  logic [95:0]      head_hdr,
  input  logic             replay_enable,
  output logic             launch,

  // to the slices
  output logic [3:0]       req_valid,
  input  logic [3:0]       req_ready,
  output logic [3:0][95:0] req_hdr,
  output logic [3:0]       rpl_valid,
  input  logic [3:0]       rpl_ready,
  output logic [3:0][95:0] rpl_hdr
);

  // every accepted request may still park: it can sit in a steering register, in its slice
  // or in a park register, so that many queue entries stay reserved.
  localparam int RESERVE = 4 * (SLICE_REQ_MAX + 2);
  localparam logic [8:0] CREDIT_LIMIT = 9'(256 - RESERVE - 1);

  logic       credit;
  logic [1:0] target;
  logic [3:0] lane_ready;
  logic [3:0] rpl_free;

  // queue room, registered; at most one park enters the queue a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= queue_occupancy <= CREDIT_LIMIT;
    end
  end

  // slice by line bits [1:0]
  assign target = in_hdr[LINE_LSB+1:LINE_LSB];
  assign in_ready = credit & lane_ready[target];

  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    qre_stage #(
      .WIDTH (96),
      .GATED (1'b1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .flush     (1'b0),
      .in_valid  (in_valid & credit & (target == 2'(slice))),
      .in_ready  (lane_ready[slice]),
      .in_data   (in_hdr),
      .out_valid (req_valid[slice]),
      .out_ready (req_ready[slice]),
      .out_data  (req_hdr[slice])
    );
  end

  // replay launch, head of line waits for its slice's register
  assign rpl_free = ~rpl_valid | rpl_ready;
  assign launch = head_valid & replay_enable & rpl_free[head_slice];

  for (genvar slice = 0; slice < 4; slice++) begin : g_replay
    logic        load;
    logic        hdr_clk;
    logic [95:0] hdr;

    assign load = launch & (head_slice == 2'(slice));
    assign rpl_hdr[slice] = hdr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rpl_valid[slice] <= 1'b0;
      end else if (load) begin
        rpl_valid[slice] <= 1'b1;
      end else if (rpl_ready[slice]) begin
        rpl_valid[slice] <= 1'b0;
      end
    end

    qre_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
      hdr <= head_hdr;
    end
  end

endmodule
