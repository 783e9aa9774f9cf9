// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain in a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD_NS         = 10.0;
  localparam real STRETCH_NS        = 1.5 * PERIOD_NS;
  localparam int  FUNCTIONAL_CYCLES = 2;
  localparam int  REPORT_LIMIT      = 5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic [127:0] s_axis_tdata  = '0;
  logic [2:0]   s_axis_tdest  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [39:0]  sync_in       = '0;
  logic [39:0]  sync_out;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  dowagiac_hdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .sync_in       (sync_in),
    .sync_out      (sync_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_enable_check u_scan_enable (
    .clk     (clk),
    .scan_en (scan_en)
  );

  // The clock stays low while clock_hold is set, which stretches one low
  // phase to STRETCH_NS for the rise of scan_en.
  bit clock_hold = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk & ~clock_hold;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own xorshift sequence, long enough to fill the
  // longest chain and then be shifted out of it in full.
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int SHIFTS = 2 * longest_chain();

  bit [31:0] state [CHAINS];
  bit        sent  [CHAINS][SHIFTS];

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The bit sent before rising edge e + 1 is captured there. scan_in then
  // changes at falling edges, where scan_out is read as well. After rising
  // edge e a chain of length L shows the bit sent before edge e - L + 1.
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    automatic int  total_bad = 0;
    automatic int  stages = 0;
    automatic int  bits = 0;
    automatic real lead_ns = STRETCH_NS;

    if (CHAINS != $bits(scan_in)) begin
      $display("Scan shift: FAIL, %0d chains described for %0d scan inputs", CHAINS, $bits(scan_in));
      $fatal(1, "chain description does not fit the ports");
    end
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5bd1_e995;
      first_bad[chain] = -1;
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end

    // scan_en rises lead_ns before the first shift edge. A lead under 10 ns
    // breaks the rule of the Integration Notes (section 5) and serves only
    // the bad-input run.
    if ($value$plusargs("scan_enable_lead_ns=%f", lead_ns)) begin
      $display("scan_en rises %0.3f ns before the first shift edge", lead_ns);
    end
    if (lead_ns <= 0.0 || lead_ns > STRETCH_NS) begin
      $display("Scan shift: FAIL, scan_en lead of %0.3f ns is outside 0 to %0.3f ns", lead_ns, STRETCH_NS);
      $fatal(1, "scan_en lead out of range");
    end
    repeat (FUNCTIONAL_CYCLES) @(negedge clk);
    clock_hold = 1'b1;
    fork
      #(STRETCH_NS - lead_ns) scan_en = 1'b1;
      #(STRETCH_NS - PERIOD_NS / 4) clock_hold = 1'b0;
    join

    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        if (edge_count >= length) begin
          automatic logic expected = sent[chain][edge_count - length] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = edge_count;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
        if (edge_count < SHIFTS) begin
          sent[chain][edge_count] = next_bit(chain);
          scan_in[chain] = sent[chain][edge_count];
        end
      end
    end

    // Summary
    $display("Chain  Length  Inverts  Compared  Mismatches  First bad edge");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %7d  %8d  %10d  %14d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               compared[chain], mismatches[chain], first_bad[chain]);
      total_bad += mismatches[chain];
      stages += CHAIN_LENGTH[chain];
      bits += compared[chain];
    end

    if (u_scan_enable.changes == 0) begin
      $display("Scan enable: FAIL, no change of scan_en after the first clock edge");
    end else if (u_scan_enable.violations == 0) begin
      $display("Scan enable: PASS, %0d %s of scan_en, %0.3f ns or more before the next rising edge of clk",
               u_scan_enable.changes, (u_scan_enable.changes == 1) ? "change" : "changes",
               u_scan_enable.shortest_ns);
    end else begin
      $display("Scan enable: FAIL, %0d of %0d changes of scan_en less than %0.3f ns before a rising edge of clk",
               u_scan_enable.violations, u_scan_enable.changes, u_scan_enable.WINDOW_NS);
    end

    if (total_bad != 0) begin
      $display("Scan shift: FAIL, %0d of %0d bits wrong at scan_out", total_bad, bits);
      $fatal(1, "scan chains do not shift");
    end
    $display("Scan shift: PASS, %0d chains, %0d stages, %0d bits shifted through", CHAINS, stages, bits);
    $finish;
  end

endmodule
