`timescale 1ns/1ps
`default_nettype none

// COUNTS
package gate_check_pkg;
  bit     armed;
  bit     in_reset;
  int     gates;
  int     cells;
  longint samples;
  longint reset_samples;
  longint clk_edges;
  longint pclk_edges;
  int     unknowns;
  int     reset_unknowns;
endpackage

// MONITOR OF ONE GATE
// The enable is sampled at the gate's own rising clock edge, where its latch closes. The cell model turns an
// unknown enable into a clock edge, so the outputs alone cannot show it.
module gate_enable_monitor (
    input wire clk,
    input wire enable,
    input wire test_enable
);

  longint edges;
  int     unknowns;
  int     reset_unknowns;

  initial begin
    edges = 0;
    unknowns = 0;
    reset_unknowns = 0;
    gate_check_pkg::gates++;
  end

  always @(posedge clk) begin
    if (gate_check_pkg::armed) begin
      edges++;
      gate_check_pkg::samples++;
      if (gate_check_pkg::in_reset)
        gate_check_pkg::reset_samples++;
      if ($isunknown({enable, test_enable})) begin
        unknowns++;
        gate_check_pkg::unknowns++;
        if (gate_check_pkg::in_reset) begin
          reset_unknowns++;
          gate_check_pkg::reset_unknowns++;
        end
        if (gate_check_pkg::in_reset ? reset_unknowns <= 2 : unknowns - reset_unknowns <= 2)
          $display("GATE UNKNOWN at %0.3f ns %s: %m enable %b test_enable %b", $realtime,
                   gate_check_pkg::in_reset ? "in reset" : "after reset", enable, test_enable);
      end
    end
  end

  final
    $display("GATE %m edges %0d unknown %0d in_reset %0d", edges, unknowns, reset_unknowns);

endmodule

// Every gate cell is counted as well, so a cell placed outside the wrapper shows up as a count mismatch.
module gate_cell_counter;
  initial
    gate_check_pkg::cells++;
endmodule

bind mdu_clock_gate gate_enable_monitor u_enable_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

bind sg13g2_slgcp_1 gate_cell_counter u_cell_counter ();

// BENCH WITH THE MONITORS
// The monitors arm once both reset ports have been driven low, so the reset windows are checked as well.
module gate_check_top;

  mdu_tb bench ();

  always @(bench.dut.rst_n or bench.dut.presetn)
    gate_check_pkg::in_reset = bench.dut.rst_n !== 1'b1 || bench.dut.presetn !== 1'b1;

  always @(posedge bench.dut.clk)
    if (gate_check_pkg::armed)
      gate_check_pkg::clk_edges++;

  always @(posedge bench.dut.pclk)
    if (gate_check_pkg::armed)
      gate_check_pkg::pclk_edges++;

  // With +gate_arm=release the reset windows up to the first release of both ports are left out.
  initial begin
    string arm;
    gate_check_pkg::armed = 1'b0;
    if (!$value$plusargs("gate_arm=%s", arm))
      arm = "reset";
    fork
      @(negedge bench.dut.rst_n);
      @(negedge bench.dut.presetn);
    join
    if (arm == "release")
      wait (bench.dut.rst_n === 1'b1 && bench.dut.presetn === 1'b1);
    if (arm == "reset" || arm == "release") begin
      gate_check_pkg::armed = 1'b1;
      $display("GATE ARMED at %0.3f ns from %s", $realtime, arm);
    end
  end

  final
    $display("GATE CHECK gates %0d cells %0d clk_edges %0d pclk_edges %0d samples %0d reset_samples %0d unknown %0d in_reset %0d",
             gate_check_pkg::gates, gate_check_pkg::cells, gate_check_pkg::clk_edges, gate_check_pkg::pclk_edges,
             gate_check_pkg::samples, gate_check_pkg::reset_samples, gate_check_pkg::unknowns,
             gate_check_pkg::reset_unknowns);

endmodule

`default_nettype wire
