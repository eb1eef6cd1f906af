`timescale 1ns/1ps

// The register crossing alone, with a wire delay inside it that a zero-delay
// simulation of qre_top cannot have. It stands apart from the engine's bench,
// which also runs on the gate-level netlists, where the crossing is no module.
module qre_cdc_tb;
  import qre_pkg::*;

  localparam int RESET_NS = 100;

  real period_ns = 1.176;
  real reg_period_ns = 5.0;
  logic core_clk = 0;
  logic reg_clk = 0;
  longint cycle = 0;
  int errors = 0;

  function automatic void step(string name);
    $display("%0d: %s", cycle, name);
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("CDC FAIL: cycle %0d: %s", cycle, msg);
  endfunction

  always #(period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #(1.7);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) cycle++;

  `include "qre_cdc_tests.svh"

  initial begin
    #0.1;
    crossing_reset_after_write();
    crossing_core_reset_at_capture();
    $display("errors: %0d", errors);
    if (errors == 0) $display("CDC PASS");
    else $display("CDC FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000);
    fail("watchdog");
    $display("CDC FAIL");
    $finish;
  end
endmodule
