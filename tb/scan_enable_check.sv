// ============================================================================
// scan_enable_check.sv  Setup window of scan_en before each clk edge
// ============================================================================

module scan_enable_check #(
  parameter real WINDOW_NS = 10.0
) (
  input logic clk,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  // Neither timing mode times a change of scan_en, so the window is checked
  // here. Changes at time zero and before the first rising edge of clk are
  // not counted, so that the step from X to a known value cannot fire.
  bit      clocked     = 1'b0;
  bit      pending     = 1'b0;
  realtime change_time = 0.0;
  realtime edge_time   = 0.0;

  int      changes     = 0;
  int      violations  = 0;
  bit      measured    = 1'b0;
  realtime shortest_ns = 0.0;

  task automatic judge(input realtime lead);
    if (!measured || lead < shortest_ns) begin
      shortest_ns = lead;
      measured    = 1'b1;
    end
    if (lead < WINDOW_NS) begin
      violations++;
      $display("Scan enable: FAIL, scan_en changed %0.3f ns before the rising edge of clk at %0.3f ns, at least %0.3f ns needed",
               lead, $realtime, WINDOW_NS);
      $error("scan_en changed inside the %0.3f ns window before a rising edge of clk", WINDOW_NS);
    end
  endtask

  // A change at the time of an edge races that edge, so it counts as 0 ns.
  always @(scan_en) begin
    if (clocked && $realtime > 0.0) begin
      changes++;
      change_time = $realtime;
      pending     = 1'b1;
      if (edge_time == $realtime) begin
        pending = 1'b0;
        judge(0.0);
      end
    end
  end

  always @(posedge clk) begin
    if (pending) begin
      pending = 1'b0;
      judge($realtime - change_time);
    end
    clocked   = 1'b1;
    edge_time = $realtime;
  end

endmodule
