// ============================================================================
// demux_tb.sv  Unit testbench of the stream demultiplexer
// ============================================================================

`timescale 1ns / 1ps

module demux_tb;

  localparam logic [31:0] START_CODE = 32'h4844_5246;
  localparam int          TIMEOUT    = 20000;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   dest;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [5:0]   beat;
    logic [127:0] data;
  } out_t;

  typedef struct packed {
    logic [7:0]   width;
    logic [7:0]   height;
    logic         long_exposure;
    logic [11:0]  ratio;
    logic [7:0]   lambda;
    logic [6:0]   threshold;
    logic [143:0] weights;
  } header_t;

  typedef enum int {
    HEADER_GOOD,
    HEADER_BAD_START,
    HEADER_SHORT,
    HEADER_LONG
  } header_form_t;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_n_q = 1'b0;
  logic         reset;

  logic [127:0] s_axis_tdata = '0;
  logic [2:0]   s_axis_tdest = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic         luma_valid;
  logic         luma_ready = 1'b0;
  logic         luma_next;
  logic [3:0]   luma_beat;
  logic [127:0] luma_data;
  logic         raw_valid;
  logic         raw_ready = 1'b0;
  logic [1:0]   raw_kind;
  logic [5:0]   raw_beat;
  logic [127:0] raw_data;
  logic         header_valid;
  logic [7:0]   header_width;
  logic [7:0]   header_height;
  logic         header_long;
  logic [11:0]  header_ratio;
  logic [7:0]   header_lambda;
  logic [6:0]   header_threshold;
  logic [143:0] header_table;
  logic         frame_sent = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  hdr_stream_demux u_demux (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .luma_valid       (luma_valid),
    .luma_ready       (luma_ready),
    .luma_next        (luma_next),
    .luma_beat        (luma_beat),
    .luma_data        (luma_data),
    .raw_valid        (raw_valid),
    .raw_ready        (raw_ready),
    .raw_kind         (raw_kind),
    .raw_beat         (raw_beat),
    .raw_data         (raw_data),
    .header_valid     (header_valid),
    .header_width     (header_width),
    .header_height    (header_height),
    .header_long      (header_long),
    .header_ratio     (header_ratio),
    .header_lambda    (header_lambda),
    .header_threshold (header_threshold),
    .header_table     (header_table),
    .frame_sent       (frame_sent)
  );

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  beat_t source[$];
  int    gap_percent = 20;
  int    errors = 0;
  int    beats_accepted = 0;
  int    beats_checked = 0;
  int    headers_checked = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(source.pop_front());
      beats_accepted++;
    end

    if (s_axis_tvalid && !s_axis_tready) begin
      s_axis_tvalid <= 1'b1;
    end else if (source.size() > 0 && $urandom_range(99) >= gap_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= source[0].data;
      s_axis_tdest <= source[0].dest;
      s_axis_tlast <= source[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Consumers and scoreboard
  // --------------------------------------------------------------------------

  out_t    expect_luma[$];
  out_t    expect_raw[$];
  header_t expect_header[$];
  int      luma_ready_percent = 70;
  int      raw_ready_percent = 70;
  bit      auto_sent = 1'b1;
  bit      pulse_sent = 1'b0;
  logic    luma_stalled = 1'b0;
  logic    raw_stalled = 1'b0;
  out_t    luma_held;
  out_t    raw_held;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    out_t    seen;
    out_t    want;
    header_t header_seen;
    header_t header_want;

    if (!reset) begin
      if (luma_valid && raw_valid) begin
        fail("luma and raw valid together");
      end

      // Held beats
      seen = '{kind: {1'b0, luma_next}, beat: {2'b00, luma_beat}, data: luma_data};
      if (luma_stalled && (!luma_valid || seen != luma_held)) begin
        fail("luma beat changed while stalled");
      end
      seen = '{kind: raw_kind, beat: raw_beat, data: raw_data};
      if (raw_stalled && (!raw_valid || seen != raw_held)) begin
        fail("raw beat changed while stalled");
      end

      if (luma_valid && luma_ready) begin
        seen = '{kind: {1'b0, luma_next}, beat: {2'b00, luma_beat}, data: luma_data};
        if (expect_luma.size() == 0) begin
          fail($sformatf("unexpected luma beat next %0d index %0d", luma_next, luma_beat));
        end else begin
          want = expect_luma.pop_front();
          if (seen != want) begin
            fail($sformatf("luma beat next %0d index %0d, expected next %0d index %0d", seen.kind, seen.beat, want.kind, want.beat));
          end
        end
        beats_checked++;
      end

      if (raw_valid && raw_ready) begin
        seen = '{kind: raw_kind, beat: raw_beat, data: raw_data};
        if (expect_raw.size() == 0) begin
          fail($sformatf("unexpected raw beat kind %0d index %0d", raw_kind, raw_beat));
        end else begin
          want = expect_raw.pop_front();
          if (seen != want) begin
            fail($sformatf("raw beat kind %0d index %0d, expected kind %0d index %0d", seen.kind, seen.beat, want.kind, want.beat));
          end
        end
        beats_checked++;
      end

      if (header_valid) begin
        header_seen = '{width: header_width, height: header_height, long_exposure: header_long, ratio: header_ratio, lambda: header_lambda, threshold: header_threshold, weights: header_table};
        if (expect_header.size() == 0) begin
          fail($sformatf("unexpected header %0d x %0d", header_width, header_height));
        end else begin
          header_want = expect_header.pop_front();
          if (header_seen != header_want) begin
            fail($sformatf("header %0d x %0d fields differ from expected %0d x %0d", header_width, header_height, header_want.width, header_want.height));
          end
        end
        headers_checked++;
      end
    end

    luma_stalled <= !reset && luma_valid && !luma_ready;
    raw_stalled <= !reset && raw_valid && !raw_ready;
    luma_held <= '{kind: {1'b0, luma_next}, beat: {2'b00, luma_beat}, data: luma_data};
    raw_held <= '{kind: raw_kind, beat: raw_beat, data: raw_data};
    luma_ready <= $urandom_range(99) < luma_ready_percent;
    raw_ready <= $urandom_range(99) < raw_ready_percent;
    frame_sent <= pulse_sent || (auto_sent && header_valid && !reset);
  end

  // --------------------------------------------------------------------------
  // Reset checks
  // --------------------------------------------------------------------------

  logic [2:0] rst_n_history = 3'b000;
  int         reset_accepts = 0;

  always @(posedge clk) begin
    rst_n_history <= {rst_n_history[1:0], rst_n};
    if (reset && s_axis_tvalid && s_axis_tready) begin
      reset_accepts++;
      fail("beat accepted in reset");
    end
  end

  always @(negedge clk) begin
    if (!(rst_n_history[0] && rst_n_history[1]) && s_axis_tready) begin
      fail("tready high within two edges of a low rst_n");
    end
    if (rst_n_history == 3'b011 && !s_axis_tready) begin
      fail("tready not high two cycles after rst_n rose");
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int tile_beats(input logic [2:0] dest);
    case (dest)
      3'd1, 3'd2: return 12;
      3'd3, 3'd4: return 56;
      3'd5:       return 32;
      default:    return 0;
    endcase
  endfunction

  function automatic logic [8:0] clamp(input logic [8:0] weight);
    return (weight > 9'd256) ? 9'd256 : weight;
  endfunction

  function automatic header_t random_header(input int width, input int height);
    header_t header;
    header.width = 8'(width);
    header.height = 8'(height);
    header.long_exposure = 1'($urandom);
    header.ratio = 12'($urandom);
    header.lambda = 8'($urandom);
    header.threshold = 7'($urandom);
    header.weights = '0;
    for (int i = 0; i < 16; i++) begin
      header.weights[9*i +: 9] = 9'($urandom_range(511));
    end
    header.weights[0 +: 9] = 9'd256;
    header.weights[9 +: 9] = 9'd257;
    header.weights[18 +: 9] = 9'd511;
    header.weights[27 +: 9] = 9'd255;
    return header;
  endfunction

  task automatic push_beat(input logic [127:0] data, input logic [2:0] dest, input logic last);
    source.push_back('{data: data, dest: dest, last: last});
  endtask

  task automatic expect_beat(input logic [2:0] dest, input int index, input logic [127:0] data);
    if (dest == 3'd1 || dest == 3'd2) begin
      expect_luma.push_back('{kind: {1'b0, dest == 3'd2}, beat: 6'(index), data: data});
    end else begin
      expect_raw.push_back('{kind: 2'(dest - 3'd3), beat: 6'(index), data: data});
    end
  endtask

  // Beat 0 with reserved bits set and beat 1 with weights 14, 15 in its top bits
  task automatic send_header(input header_t header, input int pending, input header_form_t form, input bit valid_size);
    logic [127:0] first;
    logic [127:0] second;
    header_t      clamped;

    first = random_data();
    first[31:0] = (form == HEADER_BAD_START) ? START_CODE ^ 32'h0100_0000 : START_CODE;
    first[39:32] = header.width;
    first[47:40] = header.height;
    first[48] = header.long_exposure;
    first[67:56] = header.ratio;
    first[79:72] = header.lambda;
    first[86:80] = header.threshold;
    first[103:88] = 16'(pending);
    first[112:104] = header.weights[126 +: 9];
    first[121:113] = header.weights[135 +: 9];
    second = random_data();
    second[125:0] = header.weights[125:0];

    push_beat(first, 3'd0, form == HEADER_SHORT);
    if (form != HEADER_SHORT) begin
      push_beat(second, 3'd0, form != HEADER_LONG);
    end
    if (form == HEADER_LONG) begin
      push_beat(random_data(), 3'd0, 1'b0);
      push_beat({START_CODE, START_CODE, START_CODE, START_CODE}, 3'd0, 1'b1);
    end

    if ((form == HEADER_GOOD || form == HEADER_LONG) && valid_size) begin
      clamped = header;
      for (int i = 0; i < 16; i++) begin
        clamped.weights[9*i +: 9] = clamp(header.weights[9*i +: 9]);
      end
      expect_header.push_back(clamped);
    end
  endtask

  // A tile of count beats with TLAST on the final one
  task automatic send_tile(input logic [2:0] dest, input int count, input bit pass);
    logic [127:0] data;
    for (int i = 0; i < count; i++) begin
      data = random_data();
      push_beat(data, dest, i == count - 1);
      if (pass && i < tile_beats(dest)) begin
        expect_beat(dest, i, data);
      end
    end
  endtask

  task automatic send_step(input bit raw_pass);
    send_tile(3'd1, 12, 1'b1);
    send_tile(3'd2, 12, 1'b1);
    send_tile(3'd3, 56, raw_pass);
    send_tile(3'd4, 56, raw_pass);
    send_tile(3'd5, 32, raw_pass);
  endtask

  task automatic wait_idle(input string name);
    int cycles;
    cycles = 0;
    while ((source.size() > 0 || expect_luma.size() > 0 || expect_raw.size() > 0 || expect_header.size() > 0) && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (cycles >= TIMEOUT) begin
      fail($sformatf("%s: timeout, source %0d luma %0d raw %0d header %0d left", name, source.size(), expect_luma.size(), expect_raw.size(), expect_header.size()));
      source.delete();
      expect_luma.delete();
      expect_raw.delete();
      expect_header.delete();
    end
    $display("%-28s done at %0t, errors %0d", name, $time, errors);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    expect_luma.delete();
    expect_raw.delete();
    expect_header.delete();
    rst_n <= 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    header_t header;
    int      low_ready;

    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Good header, every TDEST
    header = random_header(12, 9);
    send_header(header, 0, HEADER_GOOD, 1'b1);
    send_step(1'b1);
    send_step(1'b1);
    wait_idle("basic frame");

    // Header forms and sizes
    send_header(random_header(20, 10), 0, HEADER_BAD_START, 1'b0);
    send_tile(3'd1, 12, 1'b1);
    send_header(random_header(20, 10), 0, HEADER_SHORT, 1'b0);
    send_tile(3'd2, 12, 1'b1);
    send_header(random_header(20, 10), 0, HEADER_LONG, 1'b1);
    send_tile(3'd3, 56, 1'b1);
    send_header(random_header(1, 10), 0, HEADER_GOOD, 1'b0);
    send_header(random_header(241, 10), 0, HEADER_GOOD, 1'b0);
    send_header(random_header(20, 1), 0, HEADER_GOOD, 1'b0);
    send_header(random_header(20, 136), 0, HEADER_GOOD, 1'b0);
    send_header(random_header(0, 0), 0, HEADER_GOOD, 1'b0);
    send_tile(3'd5, 32, 1'b1);
    send_header(random_header(2, 2), 0, HEADER_GOOD, 1'b1);
    send_header(random_header(240, 135), 7, HEADER_GOOD, 1'b1);
    send_step(1'b1);
    wait_idle("header forms");

    // Short, long and misplaced TLAST for each TDEST
    for (int dest = 1; dest <= 5; dest++) begin
      send_tile(3'(dest), tile_beats(3'(dest)) / 2, 1'b1);
      send_tile(3'(dest), tile_beats(3'(dest)), 1'b1);
      send_tile(3'(dest), tile_beats(3'(dest)) + 5, 1'b1);
      send_tile(3'(dest), 1, 1'b1);
      send_tile(3'(dest), 5, 1'b1);
      send_tile(3'(dest), tile_beats(3'(dest)) - 5, 1'b1);
      send_tile(3'(dest), tile_beats(3'(dest)) - 1, 1'b1);
      send_tile(3'(dest), tile_beats(3'(dest)), 1'b1);
    end
    wait_idle("short and long tiles");

    // Reserved TDEST and a luma tile running on without TLAST
    send_tile(3'd6, 1, 1'b0);
    send_tile(3'd7, 3, 1'b0);
    send_tile(3'd6, 70, 1'b0);
    send_tile(3'd1, 12, 1'b1);
    for (int i = 0; i < 12; i++) begin
      logic [127:0] data;
      data = random_data();
      push_beat(data, 3'd2, 1'b0);
      expect_beat(3'd2, i, data);
    end
    push_beat({4{START_CODE}}, 3'd0, 1'b0);
    for (int i = 0; i < 20; i++) begin
      push_beat(random_data(), 3'd3, i == 19);
    end
    send_tile(3'd4, 56, 1'b1);
    wait_idle("reserved and run-on tiles");

    // Consumer backpressure
    luma_ready_percent = 15;
    raw_ready_percent = 10;
    gap_percent = 0;
    send_step(1'b1);
    send_step(1'b1);
    wait_idle("random backpressure");

    luma_ready_percent = 0;
    raw_ready_percent = 0;
    send_step(1'b1);
    low_ready = 0;
    repeat (200) begin
      @(posedge clk);
      low_ready += !s_axis_tready;
    end
    if (low_ready < 190) begin
      fail("input did not stop behind a stalled consumer");
    end
    luma_ready_percent = 100;
    raw_ready_percent = 100;
    wait_idle("consumer stall");
    luma_ready_percent = 70;
    raw_ready_percent = 70;
    gap_percent = 20;

    // Three frames in flight
    auto_sent = 1'b0;
    for (int i = 0; i < 4; i++) begin
      send_header(random_header(4 + i, 3), 0, HEADER_GOOD, 1'b1);
      send_tile(3'd1, 12, 1'b1);
    end
    repeat (300) @(posedge clk);
    if (expect_header.size() != 1 || source.size() == 0 || s_axis_tready) begin
      fail($sformatf("fourth header not held: %0d headers left, source %0d", expect_header.size(), source.size()));
    end
    @(posedge clk);
    pulse_sent <= 1'b1;
    @(posedge clk);
    pulse_sent <= 1'b0;
    wait_idle("three frames in flight");
    send_header(random_header(8, 8), 0, HEADER_GOOD, 1'b1);
    repeat (100) @(posedge clk);
    if (expect_header.size() != 1) begin
      fail("header taken with three frames in flight");
    end
    repeat (3) begin
      @(posedge clk);
      pulse_sent <= 1'b1;
      @(posedge clk);
      pulse_sent <= 1'b0;
    end
    wait_idle("frame_sent release");
    repeat (3) begin
      @(posedge clk);
      pulse_sent <= 1'b1;
      @(posedge clk);
      pulse_sent <= 1'b0;
    end
    auto_sent = 1'b1;

    // Reset in mid-tile, then resynchronise and discard three current blocks
    gap_percent = 0;
    send_header(random_header(16, 9), 0, HEADER_GOOD, 1'b1);
    send_step(1'b1);
    send_step(1'b1);
    repeat (70) @(posedge clk);
    apply_reset(4);
    push_beat(128'(START_CODE), 3'd0, 1'b1);
    push_beat(random_data() & ~128'hffff_ffff, 3'd0, 1'b0);
    send_tile(3'd5, 32, 1'b0);
    send_header(random_header(10, 4), 3, HEADER_GOOD, 1'b1);
    send_tile(3'd1, 12, 1'b1);
    send_tile(3'd3, 56, 1'b0);
    send_tile(3'd4, 56, 1'b0);
    send_tile(3'd5, 10, 1'b0);
    send_tile(3'd2, 12, 1'b1);
    send_tile(3'd3, 60, 1'b0);
    send_tile(3'd5, 32, 1'b0);
    send_tile(3'd5, 40, 1'b0);
    send_tile(3'd3, 56, 1'b1);
    send_tile(3'd4, 56, 1'b1);
    send_tile(3'd5, 32, 1'b1);
    wait_idle("reset in mid-tile");

    // Reset between the two beats of a header
    gap_percent = 0;
    header = random_header(30, 20);
    send_header(header, 0, HEADER_GOOD, 1'b0);
    source.pop_back();
    repeat (10) @(posedge clk);
    apply_reset(4);
    push_beat(128'(header.weights[125:0]), 3'd0, 1'b1);
    send_tile(3'd1, 12, 1'b0);
    send_header(random_header(30, 20), 0, HEADER_GOOD, 1'b1);
    send_step(1'b1);
    wait_idle("reset in mid-header");

    // Reset in the discard phase, a bad header while hunting, longer reset
    apply_reset(4);
    send_header(random_header(6, 6), 2, HEADER_GOOD, 1'b1);
    send_tile(3'd5, 32, 1'b0);
    wait_idle("discard before reset");
    apply_reset(7);
    send_header(random_header(250, 6), 0, HEADER_GOOD, 1'b0);
    send_tile(3'd5, 32, 1'b0);
    send_header(random_header(6, 6), 0, HEADER_GOOD, 1'b1);
    send_step(1'b1);
    wait_idle("reset in discard phase");

    // Random soak
    gap_percent = 30;
    luma_ready_percent = 50;
    raw_ready_percent = 60;
    for (int i = 0; i < 300; i++) begin
      int choice;
      choice = $urandom_range(19);
      if (choice == 0) begin
        int width;
        int height;
        width = $urandom_range(1, 250);
        height = $urandom_range(1, 140);
        send_header(random_header(width, height), $urandom_range(9), header_form_t'($urandom_range(3)), width >= 2 && width <= 240 && height >= 2 && height <= 135);
      end else begin
        send_tile(3'($urandom_range(1, 7)), $urandom_range(1, 70), 1'b1);
      end
    end
    wait_idle("random soak");

    $display("beats accepted %0d, beats checked %0d, headers checked %0d", beats_accepted, beats_checked, headers_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
