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
  localparam int CASES_MAX        = 4;

  // Sampling edges counted from the edge after which rst_n is driven low.
  // The pin register delays the logic's reset by one edge, so the logic is
  // in reset at edges 2 to 5 and TVALID has fallen by edge 3.
  localparam int READY_LOW_FIRST  = 2;
  localparam int READY_LOW_LAST   = RESET_CYCLES + 1;
  localparam int VALID_LOW_FIRST  = 3;
  localparam int VALID_LOW_LAST   = RESET_CYCLES + 2;
  localparam int READY_BACK_LAST  = RESET_CYCLES + 3;

  // Edges from the input transfer of a parameters tile to its level queue
  // write, and from the pop (the frame's last pixel into the merge) to the
  // output transfer of that pixel's beat through six stages, the queue and
  // the port register (Dowagiac-HDR Specification, sections 11.2 and 11.4).
  // The second holds only for a beat that never waited at the port.
  localparam int PARAMS_TO_WRITE  = 2;
  localparam int POP_TO_OUTPUT    = 8;

  // Output beat, counted back from a frame's last beat, that releases a held
  // parameters tile
  localparam int AIM_BEATS        = 10;

  // TREADY low for longer than this right after header beat 1 is a header
  // that waits for a frame to leave. A beat before the header that waits
  // for a slot holds back the header's own beats instead.
  localparam int HEADER_WAIT_MIN  = 16;

  typedef enum int {TRAFFIC_FULL, TRAFFIC_LIGHT, TRAFFIC_HEAVY, TRAFFIC_PRESSURE} traffic_t;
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

  // scan_en is held low here, and the check still watches it.
  scan_enable_check u_scan_enable (
    .clk     (clk),
    .scan_en (scan_en)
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
  int case_start  = 0;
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
  bit reset_drain   = 1'b0;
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

  // Optional lines of case.txt
  int drain_beats       = -1;
  int need_level_pop    = 0;
  int need_header_wait  = 0;
  int need_wait_params  = 0;

  // Parameters tiles that the model takes, by input beat, with the newest
  // frame of the same run whose pixel tiles all come before the tile
  int params_safe [int];

  // First beat of each frame in expected.hex and prefix.hex
  int main_frame_first   [$];
  int prefix_frame_first [$];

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

  task automatic read_option(input string folder, input string line);
    string word;
    string corner;
    int    value;

    word = "";
    if ($sscanf(line, "%s", word) != 1) begin
      report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
    end else if (word == "drain") begin
      if ($sscanf(line, "drain %d", value) != 1 || value < 0) begin
        report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
      end else begin
        drain_beats = value;
      end
    end else if (word == "need") begin
      corner = "";
      if ($sscanf(line, "need %s %d", corner, value) != 2 || value < 1) begin
        report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
      end else begin
        case (corner)
          "level_pop":   need_level_pop   = value;
          "header_wait": need_header_wait = value;
          "wait_params": need_wait_params = value;
          default:       report($sformatf("%s/case.txt: no corner named %s", folder, corner));
        endcase
      end
    end else begin
      report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
    end
  endtask

  task automatic load_params(input string folder);
    int    file;
    int    beat;
    int    frame;
    int    safe;
    string line;

    file = $fopen({folder, "/params.txt"}, "r");
    if (file == 0) begin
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
      if ($sscanf(line, "%d %d %d", beat, frame, safe) != 3 || beat < 0 || beat >= stimulus.size()) begin
        report($sformatf("%s/params.txt: unreadable line '%s'", folder, line));
        continue;
      end
      params_safe[beat] = safe;
    end
    $fclose(file);
  endtask

  function automatic void mark_frames(ref logic [67:0] beats [$], ref int first [$]);
    first.delete();
    foreach (beats[i]) begin
      if (beats[i][65]) begin
        first.push_back(i);
      end
    end
  endfunction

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
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (is_comment(line)) begin
        continue;
      end
      if (count != 7) begin
        count = $sscanf(line, "%d %d %d %d %d %d %d", in_beats, out_beats,
                        prefix_beats, reset_after, width, height, frames);
        if (count != 7) begin
          break;
        end
      end else begin
        read_option(folder, line);
      end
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
    load_params(folder);
    mark_frames(expected, main_frame_first);
    mark_frames(prefix, prefix_frame_first);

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
    if (drain_beats > prefix.size() || (drain_beats >= 0 && reset_after < 0)) begin
      report($sformatf("drain %0d needs a reset and at most %0d prefix beats", drain_beats, prefix.size()));
    end else if (drain_beats >= 0 && (drain_beats == 0 || !prefix[drain_beats - 1][64]
                                      || (drain_beats < prefix.size() && !prefix[drain_beats][65]))) begin
      report($sformatf("drain %0d does not end a frame of prefix.hex", drain_beats));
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
  // The long stalls fill the output queue and back up to the input. Pressure
  // traffic holds TREADY low for 1,000 to 3,000 cycles at a time against a
  // source at full speed, with short runs of ready in between.
  function automatic bit next_sink_ready();
    int unsigned roll;
    case (traffic)
      TRAFFIC_LIGHT: return draw(100) >= 10;
      TRAFFIC_PRESSURE: begin
        if (sink_left == 0) begin
          sink_mode = (sink_mode == 2) ? 0 : 2;
          sink_left = (sink_mode == 2) ? draw_between(1000, 3000) : draw_between(100, 600);
        end
        sink_left--;
        return sink_mode != 2;
      end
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
  // Corners
  // ==========================================================================

  // No beat has waited at the port since it was last seen empty, so the
  // queue holds at most one beat and every beat leaves two edges after its
  // write.
  bit output_prompt = 1'b0;

  // Level queue written in the cycle of a pop
  int params_taken    = 0;
  int params_label [$];
  int pops_timed      = 0;
  int level_pops      = 0;

  // Header held by three frames in flight, and a parameters tile behind it.
  // The waiting beat 0 stays at the head of the input and beat 1 fills the
  // skid entry, so TREADY stays low after beat 1 whether or not a beat is
  // offered.
  int header_stage    = 0;
  int header_refused  = 0;
  bit header_waited   = 1'b0;
  int header_waits    = 0;
  int wait_params     = 0;

  // A parameters tile is held while an earlier frame, whose pixel tiles are
  // all in, is still leaving, and is sent so that its level write meets
  // that frame's pop. The span from the aim beat to the last beat is taken
  // from earlier frame ends, not from the design's latency.
  int aim_frame       = -1;
  int aim_release     = -1;
  int ready_until     = -1;
  int aim_span        = -1;
  int aims            = 0;
  int trigger_label   = -1;

  function automatic int frame_of(ref int first [$], input int index);
    int frame;
    frame = -1;
    foreach (first[i]) begin
      if (first[i] <= index) begin
        frame = i;
      end
    end
    return frame;
  endfunction

  function automatic int frame_last(ref int first [$], input int frame, input int beats);
    return (frame + 1 < first.size()) ? first[frame + 1] - 1 : beats - 1;
  endfunction

  // INDEX is the beat's place in the list of the current output phase.
  task automatic output_corners(input int index);
    int frame;
    int last;
    bit main_list;

    main_list = output_phase == OUTPUT_MAIN;
    if (main_list) begin
      frame = frame_of(main_frame_first, index);
      last  = frame < 0 ? -1 : frame_last(main_frame_first, frame, expected.size());
    end else begin
      frame = frame_of(prefix_frame_first, index);
      last  = frame < 0 ? -1 : frame_last(prefix_frame_first, frame, prefix.size());
    end
    if (frame < 0) begin
      return;
    end

    // Aim beat
    if (index == last - AIM_BEATS) begin
      trigger_label = output_prompt ? cycle : -1;
      if (aim_frame >= 0 && main_list && frame == aim_frame && output_prompt
          && aim_span > POP_TO_OUTPUT + PARAMS_TO_WRITE) begin
        aim_release = cycle + aim_span - POP_TO_OUTPUT - PARAMS_TO_WRITE;
      end
    end

    // Frame end
    if (index == last) begin
      if (output_prompt) begin
        pops_timed++;
        if (trigger_label >= 0) begin
          aim_span = cycle - trigger_label;
        end
        foreach (params_label[i]) begin
          if (cycle - params_label[i] == POP_TO_OUTPUT + PARAMS_TO_WRITE) begin
            level_pops++;
          end
        end
      end
      trigger_label = -1;
      if (aim_frame >= 0 && main_list && frame >= aim_frame && aim_release < 0) begin
        aim_release = cycle + 1;
      end
    end
  endtask

  // Hold for the next parameters tile
  task automatic aim_params();
    int oldest;
    if (!params_safe.exists(next_beat) || output_phase != OUTPUT_MAIN || reset_pending || reset_drain
        || main_seen >= expected.size()) begin
      return;
    end
    oldest = frame_of(main_frame_first, main_seen);
    if (oldest >= 0 && oldest <= params_safe[next_beat]) begin
      aim_frame   = oldest;
      aim_release = -1;
      ready_until = frame_last(main_frame_first, oldest, expected.size());
      aims++;
    end
  endtask

  task automatic report_corners();
    $display("hdr_tb: corners: level write with a pop %0d (%0d parameters tiles, %0d held, %0d frame ends timed), header waits %0d, parameters tiles after a wait %0d",
             level_pops, params_taken, aims, pops_timed, header_waits, wait_params);
    if (level_pops < need_level_pop) begin
      report($sformatf("cover: %0d level writes with a pop, %0d needed", level_pops, need_level_pop));
    end
    if (header_waits < need_header_wait) begin
      report($sformatf("cover: %0d header waits, %0d needed", header_waits, need_header_wait));
    end
    if (wait_params < need_wait_params) begin
      report($sformatf("cover: %0d parameters tiles after a header wait, %0d needed", wait_params, need_wait_params));
    end
  endtask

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
        end else begin
          if (got !== prefix[prefix_seen]) begin
            report($sformatf("output %s before the reset: got %h, expected %h",
                             beat_place(prefix_seen), got, prefix[prefix_seen]));
          end
          output_corners(prefix_seen);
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
          output_corners(main_seen);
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
    header_stage  = 0;
    aim_frame     = -1;
    aim_release   = -1;
    ready_until   = -1;
    params_label.delete();
  endtask

  task automatic input_beat_taken();
    bit tile_start;
    bit params_mark;

    tile_start  = !tile_open;
    params_mark = params_safe.exists(next_beat);
    if (tile_start) begin
      tile_dest = source_beat[131:129];
    end

    // Header wait
    if (header_stage == 1) begin
      header_stage   = 2;
      header_refused = 0;
    end
    if (tile_start) begin
      if (params_mark && header_waited) begin
        wait_params++;
      end
      header_waited = 1'b0;
      header_stage  = (source_beat[131:129] == 3'd0 && !source_beat[128]) ? 1 : 0;
    end

    // Level write
    if (params_mark) begin
      params_taken++;
      params_label.push_back(cycle);
      if (params_label.size() > 4) begin
        void'(params_label.pop_front());
      end
    end

    tile_open = !source_beat[128];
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

    // Port latency
    if (resetting) begin
      output_prompt = 1'b0;
    end else if (valid_seen !== 1'b1) begin
      output_prompt = 1'b1;
    end else if (!sink_ready) begin
      output_prompt = 1'b0;
    end
    if (!output_prompt) begin
      trigger_label = -1;
    end

    // Input side
    if (in_fire && resetting && since_reset <= READY_LOW_LAST) begin
      report("an input beat was accepted while the logic is in reset");
      in_fire = 1'b0;
    end
    if (header_stage == 2) begin
      if (ready_seen !== 1'b1) begin
        header_refused++;
      end else begin
        header_waited = header_refused > HEADER_WAIT_MIN;
        header_waits += header_waited;
        header_stage  = 0;
      end
    end
    if (in_fire) begin
      idle_cycles = 0;
      input_beat_taken();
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
        if (drain_beats >= 0) begin
          reset_drain = 1'b1;
        end else begin
          first_reset = 1'b0;
          start_reset();
        end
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

    // Drained reset
    if (reset_drain && prefix_seen >= drain_beats) begin
      if (prefix_seen != drain_beats) begin
        report($sformatf("%0d beats before the reset, %0d expected", prefix_seen, drain_beats));
      end
      reset_drain = 1'b0;
      first_reset = 1'b0;
      start_reset();
    end

    // Next input beat
    if (!source_valid && aim_frame < 0 && next_beat < stimulus.size() && !reset_drain
        && !(resetting && since_reset == 0)) begin
      aim_params();
    end
    if (aim_frame >= 0 && aim_release >= 0 && cycle + 1 >= aim_release) begin
      aim_frame  = -1;
      source_gap = 0;
    end
    if (!source_valid && aim_frame < 0 && next_beat < stimulus.size() && !reset_drain
        && !(resetting && since_reset == 0)) begin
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

    // Next sink state. The sink is ready through the last block of a frame
    // that a parameters tile is held for, so that its beats leave promptly.
    sink_ready = resetting ? 1'b1 : next_sink_ready();
    if (ready_until >= 0 && main_seen > ready_until) begin
      ready_until = -1;
    end
    if (ready_until >= 0 && main_seen > ready_until - BEATS_PER_BLOCK) begin
      sink_ready = 1'b1;
    end

    // End of run
    idle_cycles++;
    if (!resetting && !reset_pending && !reset_drain && next_beat == stimulus.size()
        && main_seen >= expected.size()) begin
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
  // Cases
  // ==========================================================================

  task automatic clear_case();
    stimulus.delete();
    expected.delete();
    prefix.delete();
    params_safe.delete();
    main_frame_first.delete();
    prefix_frame_first.delete();
    block_end.delete();
    params_label.delete();

    in_beats     = 0;
    out_beats    = 0;
    prefix_beats = 0;
    reset_after  = -1;
    width        = 0;
    height       = 0;
    frames       = 0;
    drain_beats      = -1;
    need_level_pop   = 0;
    need_header_wait = 0;
    need_wait_params = 0;

    source_valid  = 1'b0;
    next_beat     = 0;
    tile_open     = 1'b0;
    luma_wait_max = 0;
    reset_pending = 1'b0;
    reset_drain   = 1'b0;
    first_reset   = 1'b1;
    output_phase  = OUTPUT_IGNORED;
    prefix_seen   = 0;
    main_seen     = 0;
    draining      = 1'b0;
    drain_left    = 0;
    idle_cycles   = 0;
    source_gap    = 0;
    sink_mode     = 0;
    sink_left     = 0;

    output_prompt  = 1'b0;
    params_taken   = 0;
    pops_timed     = 0;
    level_pops     = 0;
    header_stage   = 0;
    header_refused = 0;
    header_waited  = 1'b0;
    header_waits   = 0;
    wait_params    = 0;
    aim_frame      = -1;
    aim_release    = -1;
    ready_until    = -1;
    aims           = 0;
    trigger_label  = -1;
  endtask

  task automatic run_case(input string name);
    int errors_before;

    errors_before = errors;
    clear_case();
    test_name = name;
    case (test_name)
      "gaps", "levels":        traffic = TRAFFIC_HEAVY;
      "pressure", "header_wait": traffic = TRAFFIC_PRESSURE;
      "edges", "malformed",
      "reset_traffic":         traffic = TRAFFIC_LIGHT;
      default:                 traffic = TRAFFIC_FULL;
    endcase
    if (traffic_name != "") begin
      case (traffic_name)
        "full":     traffic = TRAFFIC_FULL;
        "light":    traffic = TRAFFIC_LIGHT;
        "heavy":    traffic = TRAFFIC_HEAVY;
        "pressure": traffic = TRAFFIC_PRESSURE;
        default:    report($sformatf("unknown traffic %s", traffic_name));
      endcase
    end
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    check_luma = test_name == "workload" && traffic == TRAFFIC_FULL;

    load_case({case_root, "/", test_name});
    case_loaded   = errors == errors_before;
    reset_pending = reset_after >= 0;

    // Runs with gaps or stalls take about three times as long as at full speed.
    max_cycles = 100000 + (expected.size() + prefix.size()) * 16 + stimulus.size() * 2;
    if (traffic == TRAFFIC_HEAVY || traffic == TRAFFIC_PRESSURE) begin
      max_cycles = max_cycles * 4;
    end
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
      $display("hdr_tb: watchdog at %0d cycles", max_cycles);
    end

    $display("hdr_tb: test %s, seed %0d, %0d input beats, %0d output beats, %0d frames of %0d x %0d blocks",
             test_name, seed, stimulus.size(), expected.size(), frames, width, height);

    // Every case starts with a reset at the minimum length. The bench
    // samples and drives at the falling edge, so that no check depends on
    // how a simulator orders the bench against the design at the rising
    // edge.
    case_start = cycle;
    start_reset();
    rst_n = 1'b0;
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
      if (cycle - case_start >= max_cycles) begin
        report($sformatf("watchdog: %0d cycles, %0d of %0d input beats and %0d of %0d output beats",
                         cycle - case_start, next_beat, stimulus.size(), main_seen, expected.size()));
        break;
      end
    end

    if (draining && test_name == "workload") begin
      report_block_cycles();
    end
    if (case_loaded && drain_beats >= 0 && (reset_pending || reset_drain)) begin
      report($sformatf("the reset after %0d prefix beats was never applied", drain_beats));
    end
    report_corners();
    $display("hdr_tb: %0d cycles, %0d input beats, %0d output beats before and %0d after the last reset, %0d errors",
             cycle - case_start, next_beat, prefix_seen, main_seen, errors - errors_before);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // +test=NAME runs one case, and +test=NAME+NAME several in turn
  initial begin
    string names [$];
    string list;
    int    first;

    list = "";
    void'($value$plusargs("test=%s", list));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    void'($value$plusargs("traffic=%s", traffic_name));

    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        if (i > first) begin
          names.push_back(list.substr(first, i - 1));
        end
        first = i + 1;
      end
    end

    if (names.size() == 0) begin
      report("no +test=NAME given");
    end else if (names.size() > CASES_MAX) begin
      report($sformatf("%0d cases in one run, at most %0d", names.size(), CASES_MAX));
    end else begin
      foreach (names[i]) begin
        run_case(names[i]);
        if (errors >= ERROR_LIMIT || !case_loaded) begin
          break;
        end
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // The first $error ends a run in Verilator, so the verdict line is
      // printed ahead of it there and after it elsewhere.
`ifdef VERILATOR
      $display("BENCH FAIL");
      $error("hdr_tb: test %s failed with %0d errors", list, errors);
`else
      $error("hdr_tb: test %s failed with %0d errors", list, errors);
      $display("BENCH FAIL");
`endif
    end
    $finish;
  end

endmodule
