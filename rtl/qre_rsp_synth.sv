module qre_rsp_synth
  import qre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // host messages from the slices
  input  logic [3:0]       hmsg_valid,
  output logic [3:0]       hmsg_ready,
  input  logic [3:0][3:0]  hmsg_opcode,
  input  logic [3:0][11:0] hmsg_tag,
  input  logic [3:0][45:0] hmsg_line,
  input  logic [3:0]       hmsg_data,
  input  logic [3:0][4:0]  hmsg_stage,

  // device tag bits [11:9] of each staging line, written as its message passes
  input  logic             pair_pop,
  input  logic [4:0]       pair_line,
  input  logic [2:0]       pair_tag_high,

  // staging jobs
  output logic             job_push,
  input  logic             job_ready,
  output logic             job_drop,
  output logic [4:0]       job_line,
  output logic [11:0]      job_tag,
  output logic [1:0]       job_slice,

  // west port
  output logic             host_d2h_rsp_valid,
  input  logic             host_d2h_rsp_ready,
  output logic [63:0]      host_d2h_rsp_hdr
);

  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0][65:0] lane_word;
  logic             grant_valid;
  logic [1:0]       grant_index;
  logic             merge_ready;
  // the slice's line bits [1:0] are replaced by its number
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0]      grant_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             merged_valid;
  logic             merged_ready;
  logic [67:0]      merged_word;
  logic             rsp_ready;
  logic             rsp_push;
  logic [1:0]       sel_slice;
  logic [3:0]       sel_opcode;
  logic [11:0]      sel_tag;
  logic [45:0]      sel_line;
  logic             sel_data;
  logic [4:0]       sel_stage;
  logic             sel_drop;
  logic             sel_job;
  logic [11:0]      out_tag;
  logic [2:0]       tag_high [STAGE_LINES];

  // message registers beside the slices, {opcode, tag, line bits [45:2], data, stage}
  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    qre_skid #(
      .WIDTH (66),
      .GATED (1'b1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .flush     (1'b0),
      .in_allow  (1'b1),
      .in_valid  (hmsg_valid[slice]),
      .in_ready  (hmsg_ready[slice]),
      .in_data   ({hmsg_opcode[slice], hmsg_tag[slice], hmsg_line[slice][45:2], hmsg_data[slice], hmsg_stage[slice]}),
      .out_valid (lane_valid[slice]),
      .out_ready (lane_ready[slice]),
      .out_data  (lane_word[slice])
    );

    assign lane_ready[slice] = grant_valid & merge_ready & (grant_index == 2'(slice));
  end

  qre_rr_arb #(
    .N       (4),
    .INDEX_W (2)
  ) u_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_valid),
    .advance     (merge_ready),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign grant_word = lane_word[grant_index];

  // merge register, {slice, opcode, tag, line bits [45:2], data, stage}
  qre_skid #(
    .WIDTH (68),
    .GATED (1'b1)
  ) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (1'b0),
    .in_allow  (1'b1),
    .in_valid  (grant_valid),
    .in_ready  (merge_ready),
    .in_data   ({grant_index, grant_word}),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .out_data  (merged_word)
  );

  assign sel_slice = merged_word[67:66];
  assign sel_opcode = merged_word[65:62];
  assign sel_tag = merged_word[61:50];
  assign sel_line = {merged_word[49:6], sel_slice};
  assign sel_data = merged_word[5];
  assign sel_stage = merged_word[4:0];
  assign sel_drop = sel_opcode == OP_HMSG_DROP;
  assign sel_job = sel_drop | sel_data;

  // a drop needs a job, a message with data both a job and the response register
  assign merged_ready = (sel_drop | rsp_ready) & (job_ready | ~sel_job);

  // a writeback carries the device tag of the line's message
  assign out_tag = (sel_opcode == OP_HWB_DIRTY) ? {tag_high[sel_stage], sel_tag[8:0]} : sel_tag;

  assign rsp_push = merged_valid & merged_ready & ~sel_drop;
  assign job_push = merged_valid & merged_ready & sel_job;
  assign job_drop = sel_drop;
  assign job_line = sel_stage;
  assign job_tag = out_tag;
  assign job_slice = sel_slice;

  for (genvar line = 0; line < STAGE_LINES; line++) begin : g_tag
    always_ff @(posedge clk) begin
      if (pair_pop & (pair_line == 5'(line))) begin
        tag_high[line] <= pair_tag_high;
      end
    end
  end

  // response port register
  qre_stage #(
    .WIDTH (64),
    .GATED (1'b1)
  ) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (1'b0),
    .in_valid  (rsp_push),
    .in_ready  (rsp_ready),
    .in_data   ({2'b00, sel_line, out_tag, sel_opcode}),
    .out_valid (host_d2h_rsp_valid),
    .out_ready (host_d2h_rsp_ready),
    .out_data  (host_d2h_rsp_hdr)
  );

endmodule
