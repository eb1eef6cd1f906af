`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths, cycle counts and the loaded-state check of the netlist
  `include "scan_setup.svh"

  localparam real PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] stream   [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];
  int                loaded_errors [CHAINS];
  int                loaded_checked [CHAINS];
  int                loaded_first [CHAINS];
  int                failures = 0;

`ifdef TOP
  qre_top dut (
    .core_clk   (clock),
    .reg_clk    (clock),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  qre_slice dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // pattern
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Flop k of a chain (k = 0 at scan_in) holds the bit shifted in k + 1 edges
  // before, inverted once per stage.
  int load_cycle;

  task automatic loaded(input int chain, input int position, input logic value);
    logic expected;
    expected = stream[chain][load_cycle - 1 - position] ^ !position[0];
    loaded_checked[chain] += 1;
    if (value !== expected) begin
      if (loaded_errors[chain] == 0) begin
        loaded_first[chain] = position;
      end
      loaded_errors[chain] += 1;
    end
  endtask

  initial begin
    logic [31:0] state;
    int length;
    int errors;
    int first;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        stream[chain][cycle] = state[7];
      end
      loaded_errors[chain] = 0;
      loaded_checked[chain] = 0;
      loaded_first[chain] = -1;
    end

    // shift: input after the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD * 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD * 0.3);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle > 0 && cycle % LOAD_CYCLES == 0 && cycle <= LOADS * LOAD_CYCLES) begin
        load_cycle = cycle;
        check_loaded();
      end
      #(PERIOD * 0.1) clock = 1'b1;
      #(PERIOD * 0.5) clock = 1'b0;
    end

    // compare every bit that has passed the whole chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      errors = 0;
      first = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        expected = stream[chain][cycle - length] ^ length[0];
        if (observed[chain][cycle] !== expected) begin
          if (errors == 0) begin
            first = cycle;
          end
          errors += 1;
        end
      end
      $display("shift %0d length %0d compared %0d errors %0d first %0d", chain, length, CYCLES - length, errors, first);
      $display("loaded %0d flops %0d errors %0d first %0d", chain, loaded_checked[chain], loaded_errors[chain], loaded_first[chain]);
      if (errors != 0 || loaded_errors[chain] != 0 || loaded_checked[chain] != LOADS * length) begin
        failures += 1;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("stream %0d %b", chain, stream[chain]);
      $display("observed %0d %b", chain, observed[chain]);
    end
    $display("SCAN %s chains %0d failed %0d", failures == 0 ? "PASS" : "FAIL", CHAINS, failures);
    $finish(0);
  end

endmodule
