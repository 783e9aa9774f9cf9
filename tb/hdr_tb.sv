// ============================================================================
// hdr_tb.sv  Self-checking top-level testbench of dowagiac_hdr
// ============================================================================

module hdr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int RESET_CYCLES     = 4;
  localparam int BEATS_PER_BLOCK  = 86;
  localparam int BLOCK_CYCLES_MAX = 448;
  localparam int LUMA_WAIT_MAX    = 444;
  localparam int IDLE_LIMIT       = 20000;
  localparam int DRAIN_CYCLES     = 1000;
  localparam int ERROR_LIMIT      = 10;

  // Sampling edges counted from the edge after which rst_n is driven low.
  // The pin register delays the logic's reset by one edge, so the logic is
  // in reset at edges 2 to 5 and TVALID has fallen by edge 3.
  localparam int READY_LOW_FIRST  = 2;
  localparam int READY_LOW_LAST   = RESET_CYCLES + 1;
  localparam int VALID_LOW_FIRST  = 3;
  localparam int VALID_LOW_LAST   = RESET_CYCLES + 2;
  localparam int READY_BACK_LAST  = RESET_CYCLES + 3;

  typedef enum int {TRAFFIC_FULL, TRAFFIC_LIGHT, TRAFFIC_HEAVY} traffic_t;
  typedef enum int {OUTPUT_IGNORED, OUTPUT_PREFIX, OUTPUT_MAIN} output_phase_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic [2:0]   s_axis_tdest  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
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

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name    = "";
  string case_root    = "tests/cases";
  string traffic_name = "";
  int    seed         = 1;

  bit case_loaded = 1'b0;
  int cycle       = 0;
  int max_cycles  = 0;
  int idle_cycles = 0;

  // Source
  bit           source_valid  = 1'b0;
  logic [131:0] source_beat   = '0;
  int           next_beat     = 0;
  bit           tile_open     = 1'b0;
  logic [2:0]   tile_dest     = '0;
  int           tile_offered  = 0;
  int           luma_wait_max = 0;
  bit           check_luma    = 1'b0;

  // Reset sequence
  bit resetting     = 1'b1;
  bit reset_pending = 1'b0;
  bit first_reset   = 1'b1;
  int reset_base    = 0;
  int since_reset   = 0;
  bit ready_back    = 1'b0;

  // Sink and monitor
  bit            sink_ready    = 1'b1;
  output_phase_t output_phase  = OUTPUT_IGNORED;
  int            prefix_seen   = 0;
  int            main_seen     = 0;
  bit            hold_check    = 1'b0;
  logic [65:0]   held_beat     = '0;
  int            block_end [$];
  logic [39:0]   sync_previous = '0;
  bit            draining      = 1'b0;
  int            drain_left    = 0;

  // Outputs as seen at the coming rising edge
  logic        ready_seen = 1'b0;
  logic        valid_seen = 1'b0;
  logic [65:0] beat_seen  = '0;
  logic [39:0] sync_seen  = '0;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [131:0] stimulus [$];
  logic [67:0]  expected [$];
  logic [67:0]  prefix   [$];
  logic [131:0] loaded   [$];

  int in_beats     = 0;
  int out_beats    = 0;
  int prefix_beats = 0;
  int reset_after  = -1;
  int width        = 0;
  int height       = 0;
  int frames       = 0;

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("hdr_tb: error at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit is_comment(input string line);
    int first;
    first = 0;
    while (first < line.len() && (line[first] == " " || line[first] == "\t")) begin
      first++;
    end
    if (first >= line.len() || line[first] == "\n" || line[first] == "\r") begin
      return 1'b1;
    end
    return first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/";
  endfunction

  task automatic load_hex(input string path, input bit required);
    int    file;
    int    count;
    string line;
    logic [131:0] value;

    loaded.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required) begin
        report($sformatf("cannot open %s", path));
      end
      return;
    end

    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (is_comment(line)) begin
        continue;
      end
      value = '0;
      count = $sscanf(line, "%h", value);
      if (count != 1) begin
        report($sformatf("%s: unreadable line '%s'", path, line));
        continue;
      end
      loaded.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_case(input string folder);
    int    file;
    int    count;
    string line;

    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s/case.txt", folder));
      return;
    end
    count = 0;
    while (!$feof(file) && count != 7) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (is_comment(line)) begin
        continue;
      end
      count = $sscanf(line, "%d %d %d %d %d %d %d", in_beats, out_beats,
                      prefix_beats, reset_after, width, height, frames);
    end
    $fclose(file);
    if (count != 7) begin
      report($sformatf("%s/case.txt: expected seven numbers", folder));
      return;
    end

    load_hex({folder, "/stimulus.hex"}, 1'b1);
    foreach (loaded[i]) stimulus.push_back(loaded[i]);
    load_hex({folder, "/expected.hex"}, 1'b1);
    foreach (loaded[i]) expected.push_back(loaded[i][67:0]);
    if (reset_after >= 0) begin
      load_hex({folder, "/prefix.hex"}, 1'b1);
      foreach (loaded[i]) prefix.push_back(loaded[i][67:0]);
    end

    if (stimulus.size() != in_beats) begin
      report($sformatf("stimulus.hex has %0d beats, case.txt %0d", stimulus.size(), in_beats));
    end
    if (expected.size() != out_beats) begin
      report($sformatf("expected.hex has %0d beats, case.txt %0d", expected.size(), out_beats));
    end
    if (prefix.size() != prefix_beats) begin
      report($sformatf("prefix.hex has %0d beats, case.txt %0d", prefix.size(), prefix_beats));
    end
    if (reset_after >= stimulus.size()) begin
      report($sformatf("reset_after %0d is past the stimulus", reset_after));
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A local xorshift generator keeps the traffic the same in every simulator
  // and for every simulator seed.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] draw_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    return draw_word() % range;
  endfunction

  function automatic int unsigned draw_between(input int unsigned low, input int unsigned high);
    return low + draw(high - low + 1);
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  traffic_t traffic = TRAFFIC_FULL;

  int source_gap  = 0;
  int sink_mode   = 0;
  int sink_left   = 0;

  function automatic int next_source_gap();
    int unsigned roll;
    roll = draw(100);
    case (traffic)
      TRAFFIC_LIGHT: return (roll < 85) ? 0 : draw_between(1, 3);
      TRAFFIC_HEAVY: begin
        if (roll < 60) return 0;
        if (roll < 90) return draw_between(1, 4);
        if (roll < 98) return draw_between(5, 40);
        return draw_between(100, 400);
      end
      default: return 0;
    endcase
  endfunction

  // Heavy traffic alternates between runs of ready, random ready and stalls.
  // The long stalls fill the output queue and back up to the input.
  function automatic bit next_sink_ready();
    int unsigned roll;
    case (traffic)
      TRAFFIC_LIGHT: return draw(100) >= 10;
      TRAFFIC_HEAVY: begin
        if (sink_left == 0) begin
          roll = draw(100);
          if (roll < 35) begin
            sink_mode = 0;
            sink_left = draw_between(100, 800);
          end else if (roll < 75) begin
            sink_mode = 1;
            sink_left = draw_between(50, 300);
          end else if (roll < 90) begin
            sink_mode = 2;
            sink_left = draw_between(5, 50);
          end else begin
            sink_mode = 2;
            sink_left = draw_between(500, 2500);
          end
        end
        sink_left--;
        case (sink_mode)
          0:       return 1'b1;
          1:       return draw(2) == 1;
          default: return 1'b0;
        endcase
      end
      default: return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Checks on one edge
  // ==========================================================================

  function automatic string beat_place(input int index);
    return $sformatf("beat %0d (block %0d, beat %0d)", index,
                     index / BEATS_PER_BLOCK, index % BEATS_PER_BLOCK);
  endfunction

  task automatic check_output_beat(input logic [65:0] beat);
    logic [67:0] got;
    got = {2'b00, beat};
    case (output_phase)
      OUTPUT_PREFIX: begin
        if (prefix_seen >= prefix.size()) begin
          report($sformatf("output %s before the reset is past prefix.hex", beat_place(prefix_seen)));
        end else if (got !== prefix[prefix_seen]) begin
          report($sformatf("output %s before the reset: got %h, expected %h",
                           beat_place(prefix_seen), got, prefix[prefix_seen]));
        end
        prefix_seen++;
      end
      OUTPUT_MAIN: begin
        if (main_seen >= expected.size()) begin
          report($sformatf("extra output %s: %h", beat_place(main_seen), got));
        end else begin
          if (got !== expected[main_seen]) begin
            report($sformatf("output %s: got %h, expected %h",
                             beat_place(main_seen), got, expected[main_seen]));
          end
          if (expected[main_seen][64]) begin
            block_end.push_back(cycle);
          end
        end
        main_seen++;
      end
      default: ;
    endcase
  endtask

  task automatic start_reset();
    resetting     = 1'b1;
    reset_base    = cycle;
    since_reset   = 0;
    ready_back    = 1'b0;
    source_valid  = 1'b0;
    tile_open     = 1'b0;
    hold_check    = 1'b0;
  endtask

  task automatic edge_step();
    bit          in_fire;
    bit          out_fire;
    logic [65:0] out_beat;

    in_fire  = source_valid && ready_seen === 1'b1;
    out_fire = valid_seen === 1'b1 && sink_ready;
    out_beat = beat_seen;
    since_reset = cycle - reset_base;

    // Sync chain
    if (cycle >= 2 && sync_seen !== sync_previous) begin
      report($sformatf("sync_out %h, expected %h", sync_seen, sync_previous));
    end
    sync_previous = sync_in;

    // Reset sequence
    if (resetting) begin
      if (since_reset >= READY_LOW_FIRST && since_reset <= READY_LOW_LAST && ready_seen !== 1'b0) begin
        report($sformatf("s_axis_tready is %b at edge %0d of the reset", ready_seen, since_reset));
      end
      if (since_reset >= VALID_LOW_FIRST && since_reset <= VALID_LOW_LAST && valid_seen !== 1'b0) begin
        report($sformatf("m_axis_tvalid is %b at edge %0d of the reset", valid_seen, since_reset));
      end
      if (since_reset == VALID_LOW_FIRST) begin
        output_phase = (first_reset && reset_after >= 0) ? OUTPUT_PREFIX : OUTPUT_MAIN;
      end
      if (in_fire && since_reset > READY_LOW_LAST) begin
        ready_back = 1'b1;
      end
      if (since_reset == READY_BACK_LAST) begin
        if (source_valid && !ready_back && !in_fire) begin
          report("s_axis_tready is not high two cycles after rst_n rises");
        end
        resetting   = 1'b0;
        first_reset = 1'b0;
      end
    end

    // Input side
    if (in_fire && resetting && since_reset <= READY_LOW_LAST) begin
      report("an input beat was accepted while the logic is in reset");
      in_fire = 1'b0;
    end
    if (in_fire) begin
      idle_cycles = 0;
      if (!tile_open) begin
        tile_dest = source_beat[131:129];
      end
      tile_open = !source_beat[128];
      if (source_beat[128] && check_luma && (tile_dest == 3'd1 || tile_dest == 3'd2)) begin
        if (cycle - tile_offered > luma_wait_max) begin
          luma_wait_max = cycle - tile_offered;
        end
        if (cycle - tile_offered > LUMA_WAIT_MAX) begin
          report($sformatf("luma strip ending at input beat %0d waited %0d cycles",
                           next_beat, cycle - tile_offered));
        end
      end
      source_valid = 1'b0;
      next_beat++;
      source_gap = next_source_gap();
      if (reset_pending && next_beat == reset_after + 1) begin
        reset_pending = 1'b0;
        first_reset   = 1'b0;
        start_reset();
      end
    end

    // Output side
    if (out_fire) begin
      idle_cycles = 0;
      if (!(resetting && since_reset >= VALID_LOW_FIRST)) begin
        check_output_beat(out_beat);
      end
    end
    if (hold_check && !resetting) begin
      if (valid_seen !== 1'b1) begin
        report("m_axis_tvalid fell before the beat was accepted");
      end else if (out_beat !== held_beat) begin
        report($sformatf("m_axis beat changed under backpressure: %h to %h", held_beat, out_beat));
      end
    end
    hold_check = !resetting && valid_seen === 1'b1 && !sink_ready;
    held_beat  = out_beat;
    if (!resetting && output_phase != OUTPUT_IGNORED && $isunknown(valid_seen)) begin
      report("m_axis_tvalid is unknown");
    end
    if (!resetting && source_valid && $isunknown(ready_seen)) begin
      report("s_axis_tready is unknown");
    end

    // Next input beat
    if (!source_valid && next_beat < stimulus.size() && !(resetting && since_reset == 0)) begin
      if (source_gap > 0 && !resetting) begin
        source_gap--;
      end else begin
        source_valid = 1'b1;
        source_beat  = stimulus[next_beat];
        if (!tile_open) begin
          tile_offered = cycle + 1;
        end
      end
    end

    // Next sink state
    sink_ready = resetting ? 1'b1 : next_sink_ready();

    // End of run
    idle_cycles++;
    if (!resetting && !reset_pending && next_beat == stimulus.size() && main_seen >= expected.size()) begin
      if (!draining) begin
        draining   = 1'b1;
        drain_left = DRAIN_CYCLES;
      end else begin
        drain_left--;
      end
    end
  endtask

  // ==========================================================================
  // Workload figure
  // ==========================================================================

  task automatic report_block_cycles();
    int frame_start [$];
    int blocks;
    int last_start;
    int span;
    int block_cycles;

    blocks = 0;
    foreach (expected[i]) begin
      if (expected[i][65]) begin
        frame_start.push_back(blocks);
      end
      if (expected[i][64]) begin
        blocks++;
      end
    end
    if (frame_start.size() < 2 || block_end.size() != blocks) begin
      report("the workload needs two complete frames for block_cycles");
      return;
    end

    last_start   = frame_start[frame_start.size() - 1];
    span         = block_end[blocks - 1] - block_end[last_start - 1];
    block_cycles = (span + (blocks - last_start) - 1) / (blocks - last_start);
    $display("hdr_tb: last frame %0d blocks in %0d cycles, luma strip wait at most %0d cycles",
             blocks - last_start, span, luma_wait_max);
    $display("FIGURE block_cycles %0d", block_cycles);
    if (block_cycles > BLOCK_CYCLES_MAX) begin
      report($sformatf("block_cycles %0d is above %0d", block_cycles, BLOCK_CYCLES_MAX));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end

    case (test_name)
      "gaps":              traffic = TRAFFIC_HEAVY;
      "edges", "malformed",
      "reset_traffic":     traffic = TRAFFIC_LIGHT;
      default:             traffic = TRAFFIC_FULL;
    endcase
    if ($value$plusargs("traffic=%s", traffic_name)) begin
      case (traffic_name)
        "full":  traffic = TRAFFIC_FULL;
        "light": traffic = TRAFFIC_LIGHT;
        "heavy": traffic = TRAFFIC_HEAVY;
        default: report($sformatf("unknown traffic %s", traffic_name));
      endcase
    end
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    check_luma = test_name == "workload" && traffic == TRAFFIC_FULL;

    if (test_name == "") begin
      report("no +test=NAME given");
    end else begin
      load_case({case_root, "/", test_name});
    end
    case_loaded   = errors == 0;
    reset_pending = reset_after >= 0;

    // Runs with gaps take about three times as long as at full speed.
    max_cycles = 100000 + (expected.size() + prefix.size()) * 16 + stimulus.size() * 2;
    if (traffic == TRAFFIC_HEAVY) begin
      max_cycles = max_cycles * 4;
    end
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
      $display("hdr_tb: watchdog at %0d cycles", max_cycles);
    end

    $display("hdr_tb: test %s, seed %0d, %0d input beats, %0d output beats, %0d frames of %0d x %0d blocks",
             test_name, seed, stimulus.size(), expected.size(), frames, width, height);

    // Reset from the start, at the minimum length. The bench samples and
    // drives at the falling edge, so that no check depends on how a simulator
    // orders the bench against the design at the rising edge.
    start_reset();
    while (case_loaded && errors < ERROR_LIMIT) begin
      @(negedge clk);
      cycle++;
      edge_step();

      ready_seen = s_axis_tready;
      valid_seen = m_axis_tvalid;
      beat_seen  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      sync_seen  = sync_out;

      rst_n         = !(resetting && cycle - reset_base < RESET_CYCLES);
      s_axis_tvalid = source_valid;
      if (source_valid) begin
        {s_axis_tdest, s_axis_tlast, s_axis_tdata} = source_beat;
      end else if (traffic != TRAFFIC_FULL) begin
        s_axis_tdest = 3'(draw(8));
        s_axis_tlast = 1'(draw(2));
        s_axis_tdata = {draw_word(), draw_word(), draw_word(), draw_word()};
      end
      m_axis_tready = sink_ready;
      sync_in       = 40'({draw_word(), draw_word()});

      if (draining && drain_left == 0) begin
        break;
      end
      if (idle_cycles > IDLE_LIMIT) begin
        report($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d input beats and %0d of %0d output beats",
                         IDLE_LIMIT, next_beat, stimulus.size(), main_seen, expected.size()));
        break;
      end
      if (cycle >= max_cycles) begin
        report($sformatf("watchdog: %0d cycles, %0d of %0d input beats and %0d of %0d output beats",
                         cycle, next_beat, stimulus.size(), main_seen, expected.size()));
        break;
      end
    end

    if (draining && test_name == "workload") begin
      report_block_cycles();
    end
    $display("hdr_tb: %0d cycles, %0d input beats, %0d output beats before and %0d after the last reset, %0d errors",
             cycle, next_beat, prefix_seen, main_seen, errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // The first $error ends a run in Verilator, so the verdict line is
      // printed ahead of it there and after it elsewhere.
`ifdef VERILATOR
      $display("BENCH FAIL");
      $error("hdr_tb: test %s failed with %0d errors", test_name, errors);
`else
      $error("hdr_tb: test %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
`endif
    end
    $finish;
  end

endmodule
