// ============================================================================
// hdr_cover_tb.sv  Bench wrapper counting the parameters tile corners
// ============================================================================

module hdr_cover_tb;

  timeunit 1ns;
  timeprecision 1ps;

  hdr_tb bench ();

  // Run setting
  string need = "";

  initial void'($value$plusargs("need=%s", need));

  // Header wait, then the parameters tile
  int header_wait_tile = 0;
  bit beat_waited      = 1'b0;
  bit first_waited     = 1'b0;
  bit window_waited    = 1'b0;

  // Level queue write and pop
  int queue_write_pop  = 0;
  int queue_writes     = 0;
  int queue_pops       = 0;

  // The design's signals are read at the rising edge, as its own registers
  // see them. The bench drives at the falling edge, and a read there could
  // land on either side of its new inputs.
  always @(posedge bench.clk) begin
    if (!bench.dut.u_demux.reset) begin
      if (bench.dut.u_demux.head_valid && bench.dut.u_demux.header_wait
          && bench.dut.u_demux.frames == 2'd3) begin
        beat_waited = 1'b1;
      end

      if (bench.dut.u_demux.params_take && window_waited) begin
        header_wait_tile++;
        $display("hdr_cover_tb: cycle %0d parameters tile taken after a header that waited",
                 bench.cycle);
      end
      if (bench.dut.u_demux.tile_first) begin
        window_waited = 1'b0;
      end

      if (bench.dut.u_demux.pop) begin
        if (bench.dut.u_demux.header_first) begin
          first_waited = beat_waited;
        end
        if (bench.dut.u_demux.header_second) begin
          window_waited = first_waited;
          first_waited  = 1'b0;
        end
        beat_waited = 1'b0;
      end

      if (bench.dut.u_merge.params_valid) begin
        queue_writes++;
      end
      if (bench.dut.u_merge.queue_pop) begin
        queue_pops++;
      end
      if (bench.dut.u_merge.params_valid && bench.dut.u_merge.queue_pop) begin
        queue_write_pop++;
        $display("hdr_cover_tb: cycle %0d level queue written at entry %0d and popped at entry %0d, %0d entries",
                 bench.cycle, bench.dut.u_merge.queue_newest, bench.dut.u_merge.queue_head,
                 bench.dut.u_merge.queue_count);
      end
    end else begin
      beat_waited   = 1'b0;
      first_waited  = 1'b0;
      window_waited = 1'b0;
    end
  end

  // Verdict
  final begin
    string problem;
    problem = "";
    $display("COVER header_wait_tile %0d", header_wait_tile);
    $display("COVER queue_write_pop %0d (%0d writes, %0d pops)",
             queue_write_pop, queue_writes, queue_pops);
    case (need)
      "wait":  if (header_wait_tile == 0) problem = "no parameters tile after a header that waited";
      "pop":   if (queue_write_pop == 0) problem = "no level queue write in a cycle of a pop";
      default: problem = $sformatf("+need=%s names no count (wait or pop)", need);
    endcase
    if (problem != "") begin
      $display("hdr_cover_tb: %s", problem);
      $display("COVER FAIL");
      $error("hdr_cover_tb: cover check failed");
    end else begin
      $display("COVER PASS");
    end
  end

endmodule
