// ============================================================================
// search_tb.sv  Unit testbench of the motion search
// ============================================================================

module search_tb #(
  parameter int SAD_ENGINES = 2
);

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  localparam int FRAMES = 6;
  localparam int MAX_WIDTH = 4;
  localparam int MAX_HEIGHT = 3;
  localparam int MAX_BLOCKS = MAX_WIDTH * MAX_HEIGHT;
  localparam int TIMEOUT = 200000;
  localparam int BLOCK_LIMIT = (SAD_ENGINES == 2) ? 444 : 327;

  // Pattern 0 uniform, 1 values 0 to 3, 2 moving texture, 3 flat
  int frame_width   [FRAMES] = '{3, 3, 4, 4, 3, 3};
  int frame_height  [FRAMES] = '{2, 2, 2, 2, 2, 3};
  int frame_lambda  [FRAMES] = '{4, 0, 16, 0, 255, 9};
  int frame_pattern [FRAMES] = '{0, 1, 2, 3, 0, 2};

  logic [7:0] luma [FRAMES][2][8*MAX_HEIGHT][8*MAX_WIDTH];
  logic [9:0] expected_forward  [FRAMES][MAX_BLOCKS];
  logic [9:0] expected_backward [FRAMES][MAX_BLOCKS];

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         reset;
  logic         luma_valid;
  logic         luma_ready;
  logic         luma_next;
  logic [3:0]   luma_beat;
  logic [127:0] luma_data;
  logic         header_valid;
  logic [7:0]   header_width;
  logic [7:0]   header_height;
  logic [7:0]   header_lambda;
  logic         vector_valid;
  logic         vector_ready;
  logic [9:0]   vector_forward;
  logic [9:0]   vector_backward;

  hdr_motion_search #(
    .SAD_ENGINES (SAD_ENGINES)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .luma_valid      (luma_valid),
    .luma_ready      (luma_ready),
    .luma_next       (luma_next),
    .luma_beat       (luma_beat),
    .luma_data       (luma_data),
    .header_valid    (header_valid),
    .header_width    (header_width),
    .header_height   (header_height),
    .header_lambda   (header_lambda),
    .vector_valid    (vector_valid),
    .vector_ready    (vector_ready),
    .vector_forward  (vector_forward),
    .vector_backward (vector_backward)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int pixel(input int frame, input int neighbour, input int x, input int y);
    return int'(luma[frame][neighbour][clamp(y, 0, 8 * frame_height[frame] - 1)][clamp(x, 0, 8 * frame_width[frame] - 1)]);
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int candidate_cost(input int frame, input int row, input int column, input int direction, input logic [9:0] vector);
    int dx;
    int dy;
    int sum;
    dx = int'($signed(vector[5:0]));
    dy = int'($signed(vector[9:6]));
    sum = 0;
    for (int n = 0; n < 64; n++) begin
      sum += magnitude(pixel(frame, direction, 8 * column + n % 8, 8 * row + n / 8) - pixel(frame, 1 - direction, 8 * column + n % 8 + dx, 8 * row + n / 8 + dy));
    end
    return sum + frame_lambda[frame] * (magnitude(dx) + magnitude(dy));
  endfunction

  // Brute force over all 429 candidates with the full tie-break key
  function automatic logic [9:0] search(input int frame, input int row, input int column, input int direction);
    int best_cost;
    int best_length;
    int best_index;
    logic [9:0] best_vector;
    int cost;
    int length;
    int dx;
    int dy;
    best_cost = 1 << 30;
    best_length = 0;
    best_index = 0;
    best_vector = '0;
    for (int index = 0; index < 429; index++) begin
      dx = index % 33 - 16;
      dy = index / 33 - 6;
      cost = candidate_cost(frame, row, column, direction, {4'(dy), 6'(dx)});
      length = magnitude(dx) + magnitude(dy);
      if (cost < best_cost || (cost == best_cost && (length < best_length || (length == best_length && index < best_index)))) begin
        best_cost = cost;
        best_length = length;
        best_index = index;
        best_vector = {4'(dy), 6'(dx)};
      end
    end
    return best_vector;
  endfunction

  task automatic make_frames();
    int shift_x;
    int shift_y;
    for (int frame = 0; frame < FRAMES; frame++) begin
      shift_x = int'($urandom_range(0, 20)) - 10;
      shift_y = int'($urandom_range(0, 8)) - 4;
      for (int y = 0; y < 8 * MAX_HEIGHT; y++) begin
        for (int x = 0; x < 8 * MAX_WIDTH; x++) begin
          case (frame_pattern[frame])
            0: begin
              luma[frame][0][y][x] = 8'($urandom);
              luma[frame][1][y][x] = 8'($urandom);
            end
            1: begin
              luma[frame][0][y][x] = 8'($urandom_range(0, 3));
              luma[frame][1][y][x] = 8'($urandom_range(0, 3));
            end
            2: begin
              luma[frame][0][y][x] = 8'(((x * 37) ^ (y * 91) ^ ((x * y) >> 2)) + $urandom_range(0, 3));
              luma[frame][1][y][x] = 8'((((x - shift_x) * 37) ^ ((y - shift_y) * 91) ^ (((x - shift_x) * (y - shift_y)) >> 2)) + $urandom_range(0, 3));
            end
            default: begin
              luma[frame][0][y][x] = 8'd77;
              luma[frame][1][y][x] = 8'd77;
            end
          endcase
        end
      end
      for (int row = 0; row < frame_height[frame]; row++) begin
        for (int column = 0; column < frame_width[frame]; column++) begin
          expected_forward[frame][row * frame_width[frame] + column] = search(frame, row, column, 0);
          expected_backward[frame][row * frame_width[frame] + column] = search(frame, row, column, 1);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------

  int frames_sent;
  int frames_done;
  int gap_percent;
  int ready_permille;
  int short_tiles;

  function automatic logic [127:0] strip_beat(input int frame, input int neighbour, input int row, input int strip, input int beat);
    logic [127:0] data;
    int pair;
    int band;
    pair = beat / 3;
    band = beat % 3;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 8; i++) begin
        data[64 * half + 8 * i +: 8] = 8'(pixel(frame, neighbour, 8 * strip + 2 * pair + half, 8 * row - 8 + 8 * band + i));
      end
    end
    return data;
  endfunction

  // Inputs change on the falling edge, and the accept flag holds the
  // handshake as sampled at the rising edge.
  logic luma_accept;

  always @(posedge clk) begin
    luma_accept <= luma_valid && luma_ready;
  end

  task automatic send_beat(input int neighbour, input int beat, input logic [127:0] data);
    while ($urandom_range(0, 99) < gap_percent) begin
      @(negedge clk);
    end
    luma_valid = 1'b1;
    luma_next = 1'(neighbour);
    luma_beat = 4'(beat);
    luma_data = data;
    @(negedge clk);
    while (!luma_accept) begin
      @(negedge clk);
    end
    luma_valid = 1'b0;
  endtask

  task automatic send_strip(input int frame, input int neighbour, input int row, input int strip);
    int stop;
    // A short tile leaves garbage in the free slot, and the strip follows
    if ($urandom_range(0, 99) < 8) begin
      stop = int'($urandom_range(1, 11));
      for (int beat = 0; beat < stop; beat++) begin
        send_beat(neighbour, beat, {$urandom, $urandom, $urandom, $urandom});
      end
      short_tiles++;
    end
    for (int beat = 0; beat < 12; beat++) begin
      send_beat(neighbour, beat, strip_beat(frame, neighbour, row, strip, beat));
    end
  endtask

  task automatic send_frame(input int frame);
    while (frames_sent - frames_done >= 3) begin
      @(posedge clk);
    end
    @(negedge clk);
    header_valid = 1'b1;
    header_width = 8'(frame_width[frame]);
    header_height = 8'(frame_height[frame]);
    header_lambda = 8'(frame_lambda[frame]);
    @(negedge clk);
    header_valid = 1'b0;
    frames_sent++;
    for (int row = 0; row < frame_height[frame]; row++) begin
      for (int column = 0; column < frame_width[frame]; column++) begin
        if (column == 0) begin
          for (int strip = -2; strip <= 2; strip++) begin
            send_strip(frame, 0, row, strip);
            send_strip(frame, 1, row, strip);
          end
        end else begin
          send_strip(frame, 0, row, column + 2);
          send_strip(frame, 1, row, column + 2);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  int check_frame;
  int check_block;
  int errors;
  int vectors;
  int last_push;
  int interval_count;
  int interval_max;
  int interval_sum;

  always @(posedge clk) begin
    if (!reset) begin
      vector_ready <= ($urandom_range(0, 999) < ready_permille);
    end
  end

  always @(posedge clk) begin
    if (!reset && vector_valid && vector_ready) begin
      if (vector_forward !== expected_forward[check_frame][check_block] || vector_backward !== expected_backward[check_frame][check_block]) begin
        errors++;
        $display("ERROR frame %0d block %0d: forward %h backward %h, expected %h %h (costs %0d %0d, expected %0d %0d)", check_frame, check_block, vector_forward, vector_backward, expected_forward[check_frame][check_block], expected_backward[check_frame][check_block],
                 candidate_cost(check_frame, check_block / frame_width[check_frame], check_block % frame_width[check_frame], 0, vector_forward),
                 candidate_cost(check_frame, check_block / frame_width[check_frame], check_block % frame_width[check_frame], 1, vector_backward),
                 candidate_cost(check_frame, check_block / frame_width[check_frame], check_block % frame_width[check_frame], 0, expected_forward[check_frame][check_block]),
                 candidate_cost(check_frame, check_block / frame_width[check_frame], check_block % frame_width[check_frame], 1, expected_backward[check_frame][check_block]));
      end
      vectors++;
      if (check_block == frame_width[check_frame] * frame_height[check_frame] - 1) begin
        check_block = 0;
        check_frame++;
        frames_done++;
      end else begin
        check_block++;
      end
    end
  end

  // Block period from one result to the next; the first block waits for input
  always @(posedge clk) begin
    if (!reset && dut.merge_complete) begin
      if (last_push != 0) begin
        interval_count++;
        interval_sum += cycle - last_push;
        if (cycle - last_push > interval_max) begin
          interval_max = cycle - last_push;
        end
      end
      last_push = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int total_blocks;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 15;
    end
    if (!$value$plusargs("ready=%d", ready_permille)) begin
      ready_permille = 900;
    end
    reset = 1'b1;
    luma_valid = 1'b0;
    luma_next = 1'b0;
    luma_beat = 4'd0;
    luma_data = '0;
    header_valid = 1'b0;
    header_width = 8'd0;
    header_height = 8'd0;
    header_lambda = 8'd0;
    vector_ready = 1'b0;
    cycle = 0;
    frames_sent = 0;
    frames_done = 0;
    short_tiles = 0;
    check_frame = 0;
    check_block = 0;
    errors = 0;
    vectors = 0;
    last_push = 0;
    interval_count = 0;
    interval_max = 0;
    interval_sum = 0;
    total_blocks = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      total_blocks += frame_width[frame] * frame_height[frame];
    end
    make_frames();
    repeat (6) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame(frame);
    end
  end

  initial begin
    wait (vectors == total_blocks);
    repeat (20) @(posedge clk);
    $display("engines %0d, gap %0d%%, ready %0d per mille: %0d vectors, %0d short tiles, %0d errors", SAD_ENGINES, gap_percent, ready_permille, vectors, short_tiles, errors);
    $display("cycles per block: max %0d mean %0d.%0d over %0d intervals", interval_max, interval_sum / interval_count, (10 * interval_sum / interval_count) % 10, interval_count);
    // The period is checked only while the source keeps ahead of the search
    if (gap_percent <= 15 && ready_permille >= 500 && interval_max > BLOCK_LIMIT) begin
      errors++;
      $display("ERROR block period %0d above %0d", interval_max, BLOCK_LIMIT);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(10 * TIMEOUT);
    $display("FAIL timeout with %0d of %0d vectors", vectors, total_blocks);
    $finish;
  end

endmodule
