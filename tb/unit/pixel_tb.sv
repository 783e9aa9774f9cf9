// ============================================================================
// pixel_tb.sv  Unit testbench of the filter, interpolator and merge
// ============================================================================

`timescale 1ns / 1ps

module pixel_tb;

  localparam int MAX_FRAMES = 160;
  localparam int MAX_WIDTH = 4;
  localparam int MAX_HEIGHT = 3;
  localparam int IMAGE_WIDTH = 16 * MAX_WIDTH;
  localparam int IMAGE_PIXELS = 16 * MAX_WIDTH * 16 * MAX_HEIGHT;
  localparam int MAX_BLOCKS = MAX_WIDTH * MAX_HEIGHT;

  // ==========================================================================
  // Clock, reset and units
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic         vector_valid = 1'b0;
  logic         vector_ready;
  logic [9:0]   vector_forward = '0;
  logic [9:0]   vector_backward = '0;

  logic         header_valid = 1'b0;
  logic [7:0]   header_width = '0;
  logic [7:0]   header_height = '0;
  logic [6:0]   header_threshold = '0;
  logic         header_long = 1'b0;
  logic [11:0]  header_ratio = '0;
  logic [143:0] header_table = '0;

  logic         motion_valid;
  logic         motion_ready;
  logic [4:0]   motion_half_x;
  logic [2:0]   motion_half_y;
  logic         motion_occluded;

  logic         raw_valid = 1'b0;
  logic         raw_ready;
  logic [1:0]   raw_kind = '0;
  logic [5:0]   raw_beat = '0;
  logic [127:0] raw_data = '0;

  logic         pixel_valid;
  logic [11:0]  pixel_current;
  logic [11:0]  pixel_interp;
  logic         pixel_occluded;
  logic         pixel_block_last;
  logic         pixel_frame_last;
  logic         pixel_space;
  logic         pixel_busy;
  logic         merge_busy;
  logic         pixel_clk;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         frame_sent;

  hdr_vector_filter u_vector_filter (
    .clk              (clk),
    .reset            (reset),
    .vector_valid     (vector_valid),
    .vector_ready     (vector_ready),
    .vector_forward   (vector_forward),
    .vector_backward  (vector_backward),
    .header_valid     (header_valid),
    .header_width     (header_width),
    .header_height    (header_height),
    .header_threshold (header_threshold),
    .motion_valid     (motion_valid),
    .motion_ready     (motion_ready),
    .motion_half_x    (motion_half_x),
    .motion_half_y    (motion_half_y),
    .motion_occluded  (motion_occluded)
  );

  hdr_interpolator u_interpolator (
    .clk              (clk),
    .reset            (reset),
    .pixel_clk        (pixel_clk),
    .raw_valid        (raw_valid),
    .raw_ready        (raw_ready),
    .raw_kind         (raw_kind),
    .raw_beat         (raw_beat),
    .raw_data         (raw_data),
    .header_valid     (header_valid),
    .header_width     (header_width),
    .header_height    (header_height),
    .motion_valid     (motion_valid),
    .motion_ready     (motion_ready),
    .motion_half_x    (motion_half_x),
    .motion_half_y    (motion_half_y),
    .motion_occluded  (motion_occluded),
    .pixel_valid      (pixel_valid),
    .pixel_current    (pixel_current),
    .pixel_interp     (pixel_interp),
    .pixel_occluded   (pixel_occluded),
    .pixel_block_last (pixel_block_last),
    .pixel_frame_last (pixel_frame_last),
    .pixel_space      (pixel_space),
    .pixel_busy       (pixel_busy)
  );

  hdr_merge u_merge (
    .clk              (clk),
    .reset            (reset),
    .pixel_clk        (pixel_clk),
    .pixel_valid      (pixel_valid),
    .pixel_current    (pixel_current),
    .pixel_interp     (pixel_interp),
    .pixel_occluded   (pixel_occluded),
    .pixel_block_last (pixel_block_last),
    .pixel_frame_last (pixel_frame_last),
    .pixel_space      (pixel_space),
    .header_valid     (header_valid),
    .header_long      (header_long),
    .header_ratio     (header_ratio),
    .header_table     (header_table),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .frame_sent       (frame_sent),
    .merge_busy       (merge_busy)
  );

  hdr_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_busy | merge_busy | reset),
    .test_enable (1'b0),
    .gated_clk   (pixel_clk)
  );

  // ==========================================================================
  // Test frames
  // ==========================================================================

  int frame_total;
  int stall_percent;
  int gap_percent;
  int short_percent;

  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_long [MAX_FRAMES];
  int frame_ratio [MAX_FRAMES];
  int frame_threshold [MAX_FRAMES];
  int frame_table [MAX_FRAMES][16];
  int prev_image [MAX_FRAMES][IMAGE_PIXELS];
  int next_image [MAX_FRAMES][IMAGE_PIXELS];
  int current_image [MAX_FRAMES][IMAGE_PIXELS];
  int forward_x [MAX_FRAMES][MAX_BLOCKS];
  int forward_y [MAX_FRAMES][MAX_BLOCKS];
  int backward_x [MAX_FRAMES][MAX_BLOCKS];
  int backward_y [MAX_FRAMES][MAX_BLOCKS];

  logic [65:0] expected [$];
  int blocks_total;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic int random_pixel();
    int choice;
    choice = random_range(0, 19);
    if (choice == 0) begin
      return 4095;
    end
    if (choice == 1) begin
      return 0;
    end
    return random_range(0, 4095);
  endfunction

  // Edge repetition by Bayer quads
  function automatic int clamp_quad(int position, int size);
    if (position < 0) begin
      return position & 1;
    end
    if (position >= size) begin
      return size - 2 + (position & 1);
    end
    return position;
  endfunction

  function automatic int image_index(int frame, int x, int y);
    int width;
    int height;
    width = 16 * frame_width[frame];
    height = 16 * frame_height[frame];
    return clamp_quad(y, height) * IMAGE_WIDTH + clamp_quad(x, width);
  endfunction

  function automatic int median9(int values [9]);
    int sorted [9];
    int swap;
    sorted = values;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 8 - i; j++) begin
        if (sorted[j] > sorted[j + 1]) begin
          swap = sorted[j];
          sorted[j] = sorted[j + 1];
          sorted[j + 1] = swap;
        end
      end
    end
    return sorted[4];
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint merge_pixel(int frame, int current, int interp, bit occluded);
    longint long_value;
    longint short_value;
    longint weight;
    longint ratio;
    longint sum;
    longint result;
    ratio = frame_ratio[frame];
    if (occluded) begin
      if (frame_long[frame] != 0) begin
        return 16 * current;
      end
      result = (current * ratio + 8) >> 4;
      return (result > 1048575) ? 1048575 : result;
    end
    long_value = (frame_long[frame] != 0) ? current : interp;
    short_value = (frame_long[frame] != 0) ? interp : current;
    weight = frame_table[frame][long_value >> 8];
    sum = 256 * weight * long_value + (256 - weight) * short_value * ratio;
    result = (sum + 2048) >> 12;
    return (result > 1048575) ? 1048575 : result;
  endfunction

  task automatic make_frame(int frame);
    int width;
    int height;
    int mode;
    width = random_range(2, MAX_WIDTH);
    height = random_range(2, MAX_HEIGHT);
    mode = random_range(0, 7);
    if (frame < 4) begin
      mode = frame;
    end
    frame_width[frame] = width;
    frame_height[frame] = height;
    frame_long[frame] = (frame % 2 == 0) ? 1 : 0;
    frame_ratio[frame] = (mode == 3) ? 4095 : random_range(0, 4095);
    frame_threshold[frame] = random_range(0, 40);
    for (int i = 0; i < 16; i++) begin
      frame_table[frame][i] = (random_range(0, 5) == 0) ? 256 * random_range(0, 1) : random_range(0, 256);
    end
    for (int i = 0; i < IMAGE_PIXELS; i++) begin
      prev_image[frame][i] = random_pixel();
      next_image[frame][i] = random_pixel();
      current_image[frame][i] = random_pixel();
    end
    for (int b = 0; b < width * height; b++) begin
      case (mode)
        1: begin
          forward_x[frame][b] = 16;
          forward_y[frame][b] = 6;
        end
        2: begin
          forward_x[frame][b] = -16;
          forward_y[frame][b] = -6;
        end
        4: begin
          forward_x[frame][b] = random_range(0, 1) * 32 - 16;
          forward_y[frame][b] = random_range(0, 1) * 12 - 6;
        end
        default: begin
          forward_x[frame][b] = random_range(-16, 16);
          forward_y[frame][b] = random_range(-6, 6);
        end
      endcase
      if (random_range(0, 1) == 0) begin
        backward_x[frame][b] = -forward_x[frame][b] + random_range(-3, 3);
        backward_y[frame][b] = -forward_y[frame][b] + random_range(-1, 1);
        if (backward_x[frame][b] > 16) backward_x[frame][b] = 16;
        if (backward_x[frame][b] < -16) backward_x[frame][b] = -16;
        if (backward_y[frame][b] > 6) backward_y[frame][b] = 6;
        if (backward_y[frame][b] < -6) backward_y[frame][b] = -6;
      end else begin
        backward_x[frame][b] = random_range(-16, 16);
        backward_y[frame][b] = random_range(-6, 6);
      end
    end
  endtask

  // Reference output beats of one frame
  task automatic expect_frame(int frame);
    int width;
    int height;
    int values_x [9];
    int values_y [9];
    int half_x;
    int half_y;
    int occluded;
    int block;
    int x;
    int y;
    int interp;
    int current;
    longint pixels [256];
    logic [65:0] beat;
    width = frame_width[frame];
    height = frame_height[frame];
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < width; c++) begin
        block = r * width + c;
        for (int a = -1; a <= 1; a++) begin
          for (int b = -1; b <= 1; b++) begin
            int row;
            int col;
            row = r + a;
            col = c + b;
            if (row < 0) row = 0;
            if (row > height - 1) row = height - 1;
            if (col < 0) col = 0;
            if (col > width - 1) col = width - 1;
            values_x[(a + 1) * 3 + b + 1] = forward_x[frame][row * width + col];
            values_y[(a + 1) * 3 + b + 1] = forward_y[frame][row * width + col];
          end
        end
        half_x = median9(values_x) / 2;
        half_y = median9(values_y) / 2;
        occluded = (absolute(forward_x[frame][block] + backward_x[frame][block])
                  + absolute(forward_y[frame][block] + backward_y[frame][block]) > frame_threshold[frame]) ? 1 : 0;
        for (int n = 0; n < 256; n++) begin
          x = 16 * c + n % 16;
          y = 16 * r + n / 16;
          current = current_image[frame][y * IMAGE_WIDTH + x];
          interp = (prev_image[frame][image_index(frame, x - 2 * half_x, y - 2 * half_y)]
                  + next_image[frame][image_index(frame, x + 2 * half_x, y + 2 * half_y)] + 1) >> 1;
          pixels[n] = merge_pixel(frame, current, interp, occluded != 0);
        end
        for (int b = 0; b < 86; b++) begin
          beat = '0;
          beat[19:0] = 20'(pixels[3 * b]);
          if (b < 85) begin
            beat[39:20] = 20'(pixels[3 * b + 1]);
            beat[59:40] = 20'(pixels[3 * b + 2]);
          end
          beat[64] = (b == 85);
          beat[65] = (block == 0 && b == 0);
          expected.push_back(beat);
        end
        blocks_total++;
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int frames_sent = 0;
  int headers_sent = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Handshakes are sampled late in the cycle, after every input settles
  task automatic settle();
    #0.4;
  endtask

  initial begin : header_driver
    @(negedge reset);
    for (int f = 0; f < frame_total; f++) begin
      while (!(f < 3 || frames_sent >= f - 2)) begin
        @(negedge clk);
      end
      @(negedge clk);
      header_valid = 1'b1;
      header_width = 8'(frame_width[f]);
      header_height = 8'(frame_height[f]);
      header_threshold = 7'(frame_threshold[f]);
      header_long = frame_long[f][0];
      header_ratio = 12'(frame_ratio[f]);
      for (int i = 0; i < 16; i++) begin
        header_table[9 * i +: 9] = 9'(frame_table[f][i]);
      end
      @(negedge clk);
      header_valid = 1'b0;
      headers_sent++;
    end
  end

  initial begin : vector_driver
    @(negedge reset);
    for (int f = 0; f < frame_total; f++) begin
      for (int b = 0; b < frame_width[f] * frame_height[f]; b++) begin
        @(negedge clk);
        while (random_range(0, 99) < gap_percent) begin
          @(negedge clk);
        end
        vector_valid = 1'b1;
        vector_forward = {4'(forward_y[f][b]), 6'(forward_x[f][b])};
        vector_backward = {4'(backward_y[f][b]), 6'(backward_x[f][b])};
        settle();
        while (!vector_ready) begin
          @(negedge clk);
          settle();
        end
        @(negedge clk);
        vector_valid = 1'b0;
      end
    end
  end

  task automatic send_beat(int kind, int beat, logic [127:0] data);
    while (random_range(0, 99) < gap_percent) begin
      raw_valid = 1'b0;
      @(negedge clk);
    end
    raw_valid = 1'b1;
    raw_kind = 2'(kind);
    raw_beat = 6'(beat);
    raw_data = data;
    settle();
    while (!raw_ready) begin
      @(negedge clk);
      settle();
    end
    @(negedge clk);
    raw_valid = 1'b0;
  endtask

  function automatic logic [127:0] strip_beat(int frame, int kind, int strip, int row, int beat);
    logic [127:0] data;
    int x;
    int y;
    data = '0;
    y = 16 * row - 6 + beat / 2;
    for (int i = 0; i < 8; i++) begin
      x = 16 * strip + 8 * (beat % 2) + i;
      if (kind == 0) begin
        data[16 * i +: 12] = 12'(prev_image[frame][image_index(frame, x, y)]);
      end else begin
        data[16 * i +: 12] = 12'(next_image[frame][image_index(frame, x, y)]);
      end
    end
    return data;
  endfunction

  function automatic logic [127:0] block_beat(int frame, int row, int col, int beat);
    logic [127:0] data;
    int x;
    int y;
    data = '0;
    y = 16 * row + beat / 2;
    for (int i = 0; i < 8; i++) begin
      x = 16 * col + 8 * (beat % 2) + i;
      data[16 * i +: 12] = 12'(current_image[frame][y * IMAGE_WIDTH + x]);
    end
    return data;
  endfunction

  task automatic send_tile(int frame, int kind, int strip, int row, int col);
    int beats;
    int cut;
    beats = (kind == 2) ? 32 : 56;
    if (random_range(0, 99) < short_percent) begin
      cut = random_range(1, beats - 1);
      for (int j = 0; j < cut; j++) begin
        send_beat(kind, j, {$urandom, $urandom, $urandom, $urandom});
      end
    end
    for (int j = 0; j < beats; j++) begin
      if (kind == 2) begin
        send_beat(kind, j, block_beat(frame, row, col, j));
      end else begin
        send_beat(kind, j, strip_beat(frame, kind, strip, row, j));
      end
    end
  endtask

  initial begin : raw_driver
    int width;
    @(negedge reset);
    @(negedge clk);
    for (int f = 0; f < frame_total; f++) begin
      width = frame_width[f];
      for (int b = 0; b < width * frame_height[f]; b++) begin
        int r;
        int c;
        r = b / width;
        c = b % width;
        if (c == 0) begin
          for (int s = -1; s <= 1; s++) begin
            send_tile(f, 0, s, r, c);
            send_tile(f, 1, s, r, c);
          end
        end else begin
          send_tile(f, 0, c + 1, r, c);
          send_tile(f, 1, c + 1, r, c);
        end
        send_tile(f, 2, 0, r, c);
      end
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int beats_seen = 0;
  int errors = 0;
  int first_output_cycle = 0;
  int last_output_cycle = 0;
  logic [65:0] held_beat;
  logic        held = 1'b0;

  initial begin : output_monitor
    logic [65:0] seen;
    logic [65:0] want;
    @(negedge reset);
    forever begin
      @(negedge clk);
      m_axis_tready = (random_range(0, 99) >= stall_percent);
      settle();
      seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (frame_sent) begin
        frames_sent++;
      end
      if (held && (!m_axis_tvalid || seen != held_beat)) begin
        $display("ERROR cycle %0d: output changed while stalled", cycle);
        errors++;
      end
      held = m_axis_tvalid & ~m_axis_tready;
      held_beat = seen;
      if (m_axis_tvalid && m_axis_tready) begin
        if (beats_seen == 0) begin
          first_output_cycle = cycle;
        end
        last_output_cycle = cycle;
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected beat %h", cycle, seen);
          errors++;
        end else begin
          want = expected.pop_front();
          if (seen != want) begin
            if (errors < 20) begin
              $display("ERROR cycle %0d beat %0d: got user %b last %b data %h, want user %b last %b data %h",
                       cycle, beats_seen, seen[65], seen[64], seen[63:0], want[65], want[64], want[63:0]);
            end
            errors++;
          end
        end
        beats_seen++;
      end
    end
  end

  // Queue checks and pixel path statistics
  int gate_cycles = 0;
  int run_cycles = 0;
  int last_block_cycle = 0;
  int shortest_block = 1000000;

  always @(posedge clk) begin
    if (!reset && u_merge.beat_count > 5'd16) begin
      $display("ERROR cycle %0d: output queue overflow", cycle);
      errors++;
    end
    if (!reset) begin
      run_cycles++;
      if (pixel_busy || merge_busy) begin
        gate_cycles++;
      end
      if (pixel_valid && pixel_block_last) begin
        if (last_block_cycle != 0 && cycle - last_block_cycle < shortest_block) begin
          shortest_block = cycle - last_block_cycle;
        end
        last_block_cycle = cycle;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int total_beats;
    int limit;
    if (!$value$plusargs("frames=%d", frame_total)) begin
      frame_total = 8;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    if (!$value$plusargs("short=%d", short_percent)) begin
      short_percent = 5;
    end
    blocks_total = 0;
    for (int f = 0; f < frame_total; f++) begin
      make_frame(f);
      expect_frame(f);
      if (f < 12) begin
        $display("frame %0d: %0d x %0d blocks, long %0d, ratio %0d, threshold %0d",
                 f, frame_width[f], frame_height[f], frame_long[f], frame_ratio[f], frame_threshold[f]);
      end
    end
    total_beats = expected.size();
    limit = 2000 * blocks_total + 10000;
    $display("frames %0d blocks %0d beats %0d stall %0d%% gap %0d%% short %0d%%",
             frame_total, blocks_total, total_beats, stall_percent, gap_percent, short_percent);

    repeat (6) @(negedge clk);
    reset = 1'b0;

    while (beats_seen < total_beats && cycle < limit) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (beats_seen != total_beats) begin
      $display("ERROR timeout: %0d of %0d beats", beats_seen, total_beats);
      errors++;
    end
    if (frames_sent != frame_total) begin
      $display("ERROR frame_sent pulses %0d, frames %0d", frames_sent, frame_total);
      errors++;
    end
    $display("cycles per block %0d, shortest block %0d, pixel clock on %0d%%",
             (last_output_cycle - first_output_cycle) / blocks_total, shortest_block,
             100 * gate_cycles / run_cycles);
    if (errors == 0) begin
      $display("PASS %0d beats", beats_seen);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
