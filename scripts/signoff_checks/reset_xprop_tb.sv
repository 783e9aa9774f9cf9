// ============================================================================
// reset_xprop_tb.sv  Known control outputs after reset from an unknown start
// ============================================================================

module reset_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS     = 1.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  IDLE_CYCLES   = 20;
  localparam int  DRAIN_CYCLES  = 40;
  localparam int  BEAT_TIMEOUT  = 200;
  localparam int  REPORT_LIMIT  = 10;

  // Rising edges are counted from 1, and rst_n is low at the pin for edges 1
  // to RESET_CYCLES. Each output must be known from the edge given here on.
  localparam int READY_KNOWN = 1;
  localparam int VALID_KNOWN = 2;
  localparam int SCAN_KNOWN  = 1;

  localparam logic [31:0] START_CODE = 32'h4844_5246;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Data inputs are unknown whenever TVALID is low, so that no control
  // output can lean on them.
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [127:0] s_axis_tdata  = 'x;
  logic [2:0]   s_axis_tdest  = 'x;
  logic         s_axis_tlast  = 1'bx;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [39:0]  sync_in       = 'x;
  logic [39:0]  sync_out;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = 'x;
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

  always #(PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Outputs are read at the falling edge, so the value read after rising
  // edge e is the one that edge left. TLAST and TUSER are data registers
  // without reset and count only while TVALID is high.
  int edge_count = 0;
  int checked    = 0;
  int unknown    = 0;
  int wrong      = 0;

  always @(posedge clk) edge_count++;

  task automatic flag(input string what);
    if (unknown + wrong <= REPORT_LIMIT) begin
      $display("edge %0d: %s", edge_count, what);
    end
  endtask

  always @(negedge clk) begin
    if (edge_count >= READY_KNOWN) begin
      checked++;
      if ($isunknown(s_axis_tready)) begin
        unknown++;
        flag("s_axis_tready is unknown");
      end else if (edge_count <= RESET_CYCLES && s_axis_tready) begin
        wrong++;
        flag("s_axis_tready is high while rst_n is low");
      end
    end
    if (edge_count >= VALID_KNOWN) begin
      if ($isunknown(m_axis_tvalid)) begin
        unknown++;
        flag("m_axis_tvalid is unknown");
      end else if (edge_count <= RESET_CYCLES && m_axis_tvalid) begin
        wrong++;
        flag("m_axis_tvalid is high in reset");
      end else if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tuser})) begin
        unknown++;
        flag($sformatf("m_axis_tlast %b, m_axis_tuser %b with m_axis_tvalid high", m_axis_tlast, m_axis_tuser));
      end
    end
    if (edge_count >= SCAN_KNOWN) begin
      if ($isunknown(scan_out)) begin
        unknown++;
        flag($sformatf("scan_out is %b", scan_out));
      end else if (scan_out != '0) begin
        wrong++;
        flag($sformatf("scan_out is %h, not low", scan_out));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int accepted = 0;
  int offered  = 0;

  task automatic send(input logic [2:0] dest, input logic [127:0] data, input logic last);
    int waited = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tdest  = dest;
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    offered++;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < BEAT_TIMEOUT);
    if (s_axis_tready === 1'b1) accepted++;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdest  = 'x;
    s_axis_tdata  = 'x;
    s_axis_tlast  = 1'bx;
  endtask

  // The output side takes beats every other cycle.
  always @(negedge clk) begin
    if (edge_count > RESET_CYCLES) m_axis_tready = ~m_axis_tready;
  end

  initial begin
    automatic logic [127:0] header = '0;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Header of a 2 x 2 frame, then one luma strip with a gap in it
    header[31:0]  = START_CODE;
    header[39:32] = 8'd2;
    header[47:40] = 8'd2;
    send(3'd0, header, 1'b0);
    send(3'd0, '0, 1'b1);
    for (int beat = 0; beat < 12; beat++) begin
      send(3'd1, {4{32'h0102_0304 * (beat + 1)}}, beat == 11);
      if (beat == 5) repeat (3) @(negedge clk);
    end

    repeat (DRAIN_CYCLES) @(negedge clk);

    if (unknown != 0 || wrong != 0 || accepted != offered) begin
      $display("Reset X check: FAIL, %0d unknown and %0d wrong outputs, %0d of %0d beats accepted",
               unknown, wrong, accepted, offered);
      $fatal(1, "control outputs after reset");
    end
    $display("Reset X check: PASS, control outputs known in %0d cycles after reset, %0d beats accepted",
             checked, accepted);
    $finish;
  end

endmodule
