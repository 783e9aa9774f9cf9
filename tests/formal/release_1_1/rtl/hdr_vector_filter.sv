// ============================================================================
// hdr_vector_filter.sv  Vector field ring, occlusion and 3x3 median
// ============================================================================

module hdr_vector_filter (
  input  logic       clk,
  input  logic       reset,

  input  logic       vector_valid,
  output logic       vector_ready,
  input  logic [9:0] vector_forward,
  input  logic [9:0] vector_backward,

  input  logic       header_valid,
  input  logic [7:0] header_width,
  input  logic [7:0] header_height,
  input  logic [6:0] header_threshold,

  output logic       motion_valid,
  input  logic       motion_ready,
  output logic [4:0] motion_half_x,
  output logic [2:0] motion_half_y,
  output logic       motion_occluded
);

  localparam int RING_ENTRIES = 720;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    FILTER_READ,
    FILTER_WAIT,
    FILTER_DONE
  } state_t;

  // ==========================================================================
  // Header queue
  // ==========================================================================

  logic [7:0] queue_width [3];
  logic [7:0] queue_height [3];
  logic [6:0] queue_threshold [3];
  logic [1:0] queue_head;
  logic [1:0] queue_count;
  logic [1:0] queue_tail;
  logic       queue_pop;

  always_comb begin
    logic [2:0] position;
    position = {1'b0, queue_head} + {1'b0, queue_count};
    queue_tail = (position >= 3'd3) ? 2'(position - 3'd3) : position[1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_count <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        queue_width[i] <= 8'd0;
        queue_height[i] <= 8'd0;
        queue_threshold[i] <= 7'd0;
      end
    end else begin
      if (header_valid) begin
        queue_width[queue_tail] <= header_width;
        queue_height[queue_tail] <= header_height;
        queue_threshold[queue_tail] <= header_threshold;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, header_valid} - {1'b0, queue_pop};
    end
  end

  // ==========================================================================
  // Sequencer state and SRAM ports
  // ==========================================================================

  state_t      state;

  logic        forward_request;
  logic        forward_write;
  logic [7:0]  forward_address;
  logic [63:0] forward_write_data;
  logic        forward_read_valid;
  logic [63:0] forward_read_data;

  logic        backward_request;
  logic        backward_write;
  logic [7:0]  backward_address;
  logic [63:0] backward_write_data;
  logic        backward_read_valid;
  logic [63:0] backward_read_data;

  hdr_sram_256x64 u_vector_forward (
    .clk        (clk),
    .reset      (reset),
    .request    (forward_request),
    .write      (forward_write),
    .address    (forward_address),
    .write_data (forward_write_data),
    .read_valid (forward_read_valid),
    .read_data  (forward_read_data)
  );

  hdr_sram_256x64 u_vector_backward (
    .clk        (clk),
    .reset      (reset),
    .request    (backward_request),
    .write      (backward_write),
    .address    (backward_address),
    .write_data (backward_write_data),
    .read_valid (backward_read_valid),
    .read_data  (backward_read_data)
  );

  // ==========================================================================
  // Search side
  // ==========================================================================

  // Frames that the search has written in full and the filter has not
  // finished, so the search frame is queue entry head + search_frames.
  logic [1:0] search_frames;
  logic [1:0] search_slot;
  logic [7:0] search_row;
  logic [7:0] search_col;
  logic [7:0] search_width;
  logic [7:0] search_height;

  logic       pending;
  logic [9:0] pending_forward;
  logic [9:0] pending_backward;
  logic [7:0] pending_word;
  logic [1:0] pending_lane;

  logic [7:0] write_word;
  logic [1:0] write_lane;
  logic       vector_accept;
  logic       write_commit;
  logic       search_frame_end;

  // Entries accepted ahead of the filter's centre block. vector_ready falls
  // before a write could reach the oldest entry that the filter still needs.
  logic [9:0] ahead;
  logic       ring_room;

  always_comb begin
    logic [2:0] position;
    position = {1'b0, queue_head} + {1'b0, search_frames};
    search_slot = (position >= 3'd3) ? 2'(position - 3'd3) : position[1:0];
  end

  assign search_width = (search_slot == 2'd2) ? queue_width[2] : (search_slot == 2'd1) ? queue_width[1] : queue_width[0];
  assign search_height = (search_slot == 2'd2) ? queue_height[2] : (search_slot == 2'd1) ? queue_height[1] : queue_height[0];
  assign vector_ready = ~pending & ring_room & (queue_count > search_frames);
  assign vector_accept = vector_valid & vector_ready;
  assign write_commit = (state == WRITE_WAIT) & forward_read_valid;
  assign search_frame_end = (search_row == search_height - 8'd1) & (search_col == search_width - 8'd1);

  always_ff @(posedge clk) begin
    if (vector_accept) begin
      pending_forward <= vector_forward;
      pending_backward <= vector_backward;
      pending_word <= write_word;
      pending_lane <= write_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      write_word <= 8'd0;
      write_lane <= 2'd0;
    end else begin
      if (vector_accept) begin
        pending <= 1'b1;
        if (write_lane == 2'd2) begin
          write_lane <= 2'd0;
          write_word <= (write_word == 8'd239) ? 8'd0 : write_word + 8'd1;
        end else begin
          write_lane <= write_lane + 2'd1;
        end
      end else if (write_commit) begin
        pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Filter position
  // ==========================================================================

  logic [7:0] filter_row;
  logic [7:0] filter_col;
  logic [7:0] filter_width;
  logic [7:0] filter_height;
  logic [6:0] filter_threshold;
  logic [9:0] centre_entry;
  logic       filter_frame_end;
  logic       filter_step;
  logic [7:0] need_row;
  logic [7:0] need_col;
  logic       need_written;
  logic       filter_start;
  logic [8:0] back_span;
  logic [10:0] live_span;

  assign filter_width = (queue_head == 2'd2) ? queue_width[2] : (queue_head == 2'd1) ? queue_width[1] : queue_width[0];
  assign filter_height = (queue_head == 2'd2) ? queue_height[2] : (queue_head == 2'd1) ? queue_height[1] : queue_height[0];
  assign filter_threshold = (queue_head == 2'd2) ? queue_threshold[2] : (queue_head == 2'd1) ? queue_threshold[1] : queue_threshold[0];
  assign filter_frame_end = (filter_row == filter_height - 8'd1) & (filter_col == filter_width - 8'd1);
  assign filter_step = (state == FILTER_DONE);
  assign queue_pop = filter_step & filter_frame_end;

  assign need_row = (filter_row == filter_height - 8'd1) ? filter_row : filter_row + 8'd1;
  assign need_col = (filter_col == filter_width - 8'd1) ? filter_col : filter_col + 8'd1;
  assign need_written = (search_frames != 2'd0)
                      | (search_row > need_row)
                      | ((search_row == need_row) & (search_col > need_col));

  // Oldest entry still needed is block (r - 1, c - 1), or (0, 0) in row 0
  always_comb begin
    if (filter_row == 8'd0) begin
      back_span = {1'b0, filter_col};
    end else if (filter_col == 8'd0) begin
      back_span = {1'b0, filter_width};
    end else begin
      back_span = {1'b0, filter_width} + 9'd1;
    end
  end

  assign live_span = {1'b0, ahead} + {2'b0, back_span};

  always_ff @(posedge clk) begin
    if (reset) begin
      search_frames <= 2'd0;
      search_row <= 8'd0;
      search_col <= 8'd0;
      filter_row <= 8'd0;
      filter_col <= 8'd0;
      centre_entry <= 10'd0;
      ahead <= 10'd0;
      ring_room <= 1'b0;
    end else begin
      ring_room <= (live_span < 11'(RING_ENTRIES - 1));
      ahead <= ahead + {9'd0, vector_accept} - {9'd0, filter_step};

      if (write_commit) begin
        if (search_col == search_width - 8'd1) begin
          search_col <= 8'd0;
          search_row <= search_frame_end ? 8'd0 : search_row + 8'd1;
        end else begin
          search_col <= search_col + 8'd1;
        end
      end

      search_frames <= search_frames + {1'b0, write_commit & search_frame_end} - {1'b0, queue_pop};

      if (filter_step) begin
        centre_entry <= (centre_entry == 10'(RING_ENTRIES - 1)) ? 10'd0 : centre_entry + 10'd1;
        if (filter_col == filter_width - 8'd1) begin
          filter_col <= 8'd0;
          filter_row <= filter_frame_end ? 8'd0 : filter_row + 8'd1;
        end else begin
          filter_col <= filter_col + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Read address generation
  // ==========================================================================

  logic [3:0]  read_index;
  logic [3:0]  return_count;
  logic [9:0]  row_entry [3];
  logic [9:0]  read_entry;
  logic        read_entry_valid;
  logic        read_entry_centre;
  logic [7:0]  read_word;
  logic [1:0]  read_lane;
  logic        read_word_valid;
  logic        read_word_centre;
  logic [9:0]  entry_above;
  logic [9:0]  entry_below;
  logic [9:0]  entry_left;
  logic [9:0]  entry_right;
  logic [9:0]  entry_base;
  logic [9:0]  entry_next;
  logic [1:0]  read_row;
  logic [1:0]  read_col;
  logic [19:0] entry_scaled;
  logic [1:0]  lane_delay [3];
  logic        centre_delay [3];
  logic        filter_read;

  function automatic logic [9:0] ring_add(input logic [9:0] entry, input logic [8:0] offset);
    logic [10:0] sum;
    sum = {1'b0, entry} + {2'b0, offset};
    if (sum >= 11'(RING_ENTRIES)) begin
      sum = sum - 11'(RING_ENTRIES);
    end
    return sum[9:0];
  endfunction

  function automatic logic [9:0] ring_subtract(input logic [9:0] entry, input logic [8:0] offset);
    logic [10:0] difference;
    difference = {1'b0, entry} - {2'b0, offset};
    if (difference[10]) begin
      difference = difference + 11'(RING_ENTRIES);
    end
    return difference[9:0];
  endfunction

  assign entry_above = (filter_row == 8'd0) ? centre_entry : ring_subtract(centre_entry, {1'b0, filter_width});
  assign entry_below = (filter_row == filter_height - 8'd1) ? centre_entry : ring_add(centre_entry, {1'b0, filter_width});

  assign read_row = (read_index < 4'd3) ? 2'd0 : (read_index < 4'd6) ? 2'd1 : 2'd2;
  assign read_col = 2'(read_index - {read_row, 1'b0} - {2'b0, read_row});
  assign entry_base = (read_row == 2'd2) ? row_entry[2] : (read_row == 2'd1) ? row_entry[1] : row_entry[0];
  assign entry_left = (filter_col == 8'd0) ? entry_base : ring_subtract(entry_base, 9'd1);
  assign entry_right = (filter_col == filter_width - 8'd1) ? entry_base : ring_add(entry_base, 9'd1);
  assign entry_next = (read_col == 2'd0) ? entry_left : (read_col == 2'd1) ? entry_base : entry_right;
  assign filter_read = (state == FILTER_READ) & (read_index < 4'd9);

  // Entry e = 3w + m gives e * 683 = 2048w + w + 683m, so the word is the
  // quotient by 2048 and bits 10:9 of the remainder give the lane.
  assign entry_scaled = read_entry * 10'd683;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      row_entry[0] <= entry_above;
      row_entry[1] <= centre_entry;
      row_entry[2] <= entry_below;
    end
    read_entry <= entry_next;
    read_word <= entry_scaled[18:11];
    read_lane <= entry_scaled[10] ? 2'd2 : {1'b0, entry_scaled[9]};
    lane_delay[0] <= read_lane;
    lane_delay[1] <= lane_delay[0];
    lane_delay[2] <= lane_delay[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_entry_valid <= 1'b0;
      read_entry_centre <= 1'b0;
      read_word_valid <= 1'b0;
      read_word_centre <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        centre_delay[i] <= 1'b0;
      end
    end else begin
      read_entry_valid <= filter_read;
      read_entry_centre <= filter_read & (read_index == 4'd4);
      read_word_valid <= read_entry_valid;
      read_word_centre <= read_entry_centre;
      centre_delay[0] <= read_word_centre;
      centre_delay[1] <= centre_delay[0];
      centre_delay[2] <= centre_delay[1];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0] motion_count;

  assign filter_start = (queue_count != 2'd0) & need_written & (motion_count < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      read_index <= 4'd0;
      return_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          read_index <= 4'd0;
          return_count <= 4'd0;
          if (pending) begin
            state <= WRITE_WAIT;
          end else if (filter_start) begin
            state <= FILTER_READ;
          end
        end
        WRITE_WAIT: begin
          if (forward_read_valid) begin
            state <= IDLE;
          end
        end
        FILTER_READ: begin
          if (read_index != 4'd9) begin
            read_index <= read_index + 4'd1;
          end
          if (forward_read_valid) begin
            return_count <= return_count + 4'd1;
          end
          if (read_index == 4'd9) begin
            state <= FILTER_WAIT;
          end
        end
        FILTER_WAIT: begin
          if (forward_read_valid) begin
            return_count <= return_count + 4'd1;
          end
          if (return_count == 4'd9) begin
            state <= FILTER_DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read-modify-write or filter reads
  always_comb begin
    logic [63:0] forward_merged;
    logic [63:0] backward_merged;
    logic [63:0] lane_mask;

    lane_mask = 64'h1F_FFFF << (21 * pending_lane);
    forward_merged = (forward_read_data & ~lane_mask) | (64'(pending_forward) << (21 * pending_lane));
    backward_merged = (backward_read_data & ~lane_mask) | (64'(pending_backward) << (21 * pending_lane));

    forward_request = 1'b0;
    forward_write = 1'b0;
    forward_address = pending_word;
    forward_write_data = forward_merged;
    backward_request = 1'b0;
    backward_write = 1'b0;
    backward_address = pending_word;
    backward_write_data = backward_merged;

    if (state == IDLE && pending) begin
      forward_request = 1'b1;
      backward_request = 1'b1;
    end else if (write_commit) begin
      forward_request = 1'b1;
      forward_write = 1'b1;
      backward_request = 1'b1;
      backward_write = 1'b1;
    end else if (read_word_valid) begin
      forward_request = 1'b1;
      forward_address = read_word;
      backward_request = read_word_centre;
      backward_address = read_word;
    end
  end

  // ==========================================================================
  // Median by insertion
  // ==========================================================================

  logic [9:0] return_vector;
  logic [9:0] backward_vector;
  logic [9:0] centre_forward;
  logic [5:0] sorted_x [9];
  logic [3:0] sorted_y [9];
  logic [8:0] above_x;
  logic [8:0] above_y;
  logic       filter_return;

  assign filter_return = ((state == FILTER_READ) | (state == FILTER_WAIT)) & forward_read_valid;
  assign return_vector = 10'(forward_read_data >> (21 * lane_delay[2]));

  // Empty places count as larger than every value
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      above_x[i] = (4'(i) >= return_count) | ($signed(sorted_x[i]) > $signed(return_vector[5:0]));
      above_y[i] = (4'(i) >= return_count) | ($signed(sorted_y[i]) > $signed(return_vector[9:6]));
    end
  end

  always_ff @(posedge clk) begin
    if (filter_return) begin
      if (above_x[0]) begin
        sorted_x[0] <= return_vector[5:0];
      end
      if (above_y[0]) begin
        sorted_y[0] <= return_vector[9:6];
      end
      for (int i = 1; i < 9; i++) begin
        if (above_x[i]) begin
          sorted_x[i] <= above_x[i - 1] ? sorted_x[i - 1] : return_vector[5:0];
        end
        if (above_y[i]) begin
          sorted_y[i] <= above_y[i - 1] ? sorted_y[i - 1] : return_vector[9:6];
        end
      end
      if (centre_delay[2]) begin
        centre_forward <= return_vector;
      end
    end
    if (backward_read_valid && state != WRITE_WAIT) begin
      backward_vector <= 10'(backward_read_data >> (21 * lane_delay[2]));
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic signed [6:0] sum_x;
  logic signed [4:0] sum_y;
  logic [6:0]        length_x;
  logic [4:0]        length_y;
  logic [7:0]        length;
  logic              occluded;
  logic signed [5:0] median_x;
  logic signed [3:0] median_y;
  logic signed [5:0] half_x;
  logic signed [3:0] half_y;

  assign sum_x = $signed(centre_forward[5:0]) + $signed(backward_vector[5:0]);
  assign sum_y = $signed(centre_forward[9:6]) + $signed(backward_vector[9:6]);
  assign length_x = sum_x[6] ? 7'(-sum_x) : 7'(sum_x);
  assign length_y = sum_y[4] ? 5'(-sum_y) : 5'(sum_y);
  assign length = {1'b0, length_x} + {3'b0, length_y};
  assign occluded = length > {1'b0, filter_threshold};

  // Halve toward zero
  assign median_x = $signed(sorted_x[4]);
  assign median_y = $signed(sorted_y[4]);
  assign half_x = (median_x + {5'd0, median_x[5]}) >>> 1;
  assign half_y = (median_y + {3'd0, median_y[3]}) >>> 1;

  // ==========================================================================
  // Result queue
  // ==========================================================================

  logic [8:0] motion_entry [2];
  logic       motion_head;
  logic       motion_tail;
  logic       motion_pop;

  assign motion_valid = (motion_count != 2'd0);
  assign motion_pop = motion_valid & motion_ready;
  assign motion_occluded = motion_entry[motion_head][8];
  assign motion_half_y = motion_entry[motion_head][7:5];
  assign motion_half_x = motion_entry[motion_head][4:0];

  always_ff @(posedge clk) begin
    if (filter_step) begin
      motion_entry[motion_tail] <= {occluded, half_y[2:0], half_x[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      motion_head <= 1'b0;
      motion_tail <= 1'b0;
      motion_count <= 2'd0;
    end else begin
      if (filter_step) begin
        motion_tail <= ~motion_tail;
      end
      if (motion_pop) begin
        motion_head <= ~motion_head;
      end
      motion_count <= motion_count + {1'b0, filter_step} - {1'b0, motion_pop};
    end
  end

endmodule
