module qre_csr_cdc (
  // register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  // register block, core_clk
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  localparam logic [1:0] PH_IDLE = 2'd0;
  localparam logic [1:0] PH_WAIT = 2'd1;
  localparam logic [1:0] PH_DONE = 2'd2;

  // reg_clk side
  logic        req_seen;
  logic [1:0]  phase;
  logic        req_toggle;
  logic [1:0]  reset_age;
  logic        no_request;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        served_at_reg;
  logic        core_up_at_reg;

  // core_clk side
  logic        req_at_core;
  logic        reg_up_at_core;
  logic        core_reset_seen;
  logic        hold_off;
  logic        served;
  logic        busy;
  logic        answer;
  logic [31:0] hold_rdata;
  logic        hold_error;

  // reg_clk: port registers and handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= csr_req;
    end
  end

  // The request toggle is cleared only from the third reg_clk edge of a register reset. By then
  // the core side has seen the reset level and takes the cleared toggle as seen, not as a request.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_age <= {reset_age[0], 1'b1};
    end else begin
      reset_age <= 2'b00;
    end
  end

  // The request fields reload only while no request is outstanding, so the core side never copies
  // fields that were not issued with its request. The toggle flips only at an edge that loads
  // them, and neither depends on the reset level, which can reach the two at different edges.
  assign no_request = (phase == PH_IDLE) & (served_at_reg == req_toggle);

  always_ff @(posedge reg_clk) begin
    if (no_request) begin
      held_write <= csr_write;
      held_addr <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  qre_sync #(
    .WIDTH (2)
  ) u_sync_reg (
    .clk (reg_clk),
    .d   ({served, core_rst_n}),
    .q   ({served_at_reg, core_up_at_reg})
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      phase <= PH_IDLE;
      if (reset_age[1]) begin
        req_toggle <= 1'b0;
      end
      csr_ack <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (req_seen & ~core_up_at_reg) begin
            csr_ack <= 1'b1;
            csr_error <= 1'b1;
            csr_rdata <= 32'd0;
            phase <= PH_DONE;
          end else if (req_seen & no_request) begin
            req_toggle <= ~req_toggle;
            phase <= PH_WAIT;
          end
        end
        PH_WAIT: begin
          if (served_at_reg == req_toggle) begin
            csr_ack <= 1'b1;
            csr_error <= hold_error;
            csr_rdata <= hold_rdata;
            phase <= PH_DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            csr_ack <= 1'b0;
            phase <= PH_IDLE;
          end
        end
      endcase
    end
  end

  // core_clk: request toggle in, one access, answer held, toggle back
  qre_sync #(
    .WIDTH (2)
  ) u_sync_core (
    .clk (core_clk),
    .d   ({req_toggle, reg_rst_n}),
    .q   ({req_at_core, reg_up_at_core})
  );

  // The core reset is asserted asynchronously, so one flop samples it for this side. served and
  // the held answer then decide on the same reset at the same edge.
  always_ff @(posedge core_clk) begin
    core_reset_seen <= ~core_rst_n;
  end

  // a core domain in reset, or facing a register side in reset, takes the request toggle as seen
  assign hold_off = core_reset_seen | ~reg_up_at_core;

  always_ff @(posedge core_clk) begin
    if (hold_off) begin
      served <= req_at_core;
      busy <= 1'b0;
      access_valid <= 1'b0;
      answer <= 1'b0;
    end else begin
      access_valid <= ~busy & (req_at_core != served);
      if (~busy & (req_at_core != served)) begin
        busy <= 1'b1;
      end else if (answer) begin
        busy <= 1'b0;
      end
      answer <= access_valid;
      if (answer) begin
        served <= req_at_core;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (~busy & (req_at_core != served)) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // An access taken as seen without its answer is answered with an error, at the edge at which
  // served takes it. A completed access keeps its answer while the register side captures it.
  always_ff @(posedge core_clk) begin
    if (hold_off & (req_at_core != served)) begin
      hold_rdata <= 32'd0;
      hold_error <= 1'b1;
    end else if (access_valid) begin
      hold_rdata <= access_rdata;
      hold_error <= access_error;
    end
  end

endmodule
