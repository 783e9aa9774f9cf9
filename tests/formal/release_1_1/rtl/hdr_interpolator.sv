// ============================================================================
// hdr_interpolator.sv  Raw rings, displaced reads and Bayer average
// ============================================================================

module hdr_interpolator (
  input  logic         clk,
  input  logic         reset,
  input  logic         pixel_clk,

  input  logic         raw_valid,
  output logic         raw_ready,
  input  logic [1:0]   raw_kind,
  input  logic [5:0]   raw_beat,
  input  logic [127:0] raw_data,

  input  logic         header_valid,
  input  logic [7:0]   header_width,
  input  logic [7:0]   header_height,

  input  logic         motion_valid,
  output logic         motion_ready,
  input  logic [4:0]   motion_half_x,
  input  logic [2:0]   motion_half_y,
  input  logic         motion_occluded,

  output logic         pixel_valid,
  output logic [11:0]  pixel_current,
  output logic [11:0]  pixel_interp,
  output logic         pixel_occluded,
  output logic         pixel_block_last,
  output logic         pixel_frame_last,
  input  logic         pixel_space,
  output logic         pixel_busy
);

  localparam logic [1:0] KIND_PREV  = 2'd0;
  localparam logic [1:0] KIND_NEXT  = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  // ==========================================================================
  // Header queue
  // ==========================================================================

  logic [7:0] queue_width [3];
  logic [7:0] queue_height [3];
  logic [1:0] queue_head;
  logic [1:0] queue_count;
  logic [1:0] queue_tail;
  logic       queue_pop;
  logic [7:0] frame_width;
  logic [7:0] frame_height;

  always_comb begin
    logic [2:0] position;
    position = {1'b0, queue_head} + {1'b0, queue_count};
    queue_tail = (position >= 3'd3) ? 2'(position - 3'd3) : position[1:0];
  end

  assign frame_width = (queue_head == 2'd2) ? queue_width[2] : (queue_head == 2'd1) ? queue_width[1] : queue_width[0];
  assign frame_height = (queue_head == 2'd2) ? queue_height[2] : (queue_head == 2'd1) ? queue_height[1] : queue_height[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_count <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        queue_width[i] <= 8'd0;
        queue_height[i] <= 8'd0;
      end
    end else begin
      if (header_valid) begin
        queue_width[queue_tail] <= header_width;
        queue_height[queue_tail] <= header_height;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, header_valid} - {1'b0, queue_pop};
    end
  end

  // ==========================================================================
  // Motion buffer
  // ==========================================================================

  logic       motion_full;
  logic [4:0] buffered_half_x;
  logic [2:0] buffered_half_y;
  logic       buffered_occluded;
  logic       block_start;

  assign motion_ready = ~motion_full;

  always_ff @(posedge clk) begin
    if (motion_valid && !motion_full) begin
      buffered_half_x <= motion_half_x;
      buffered_half_y <= motion_half_y;
      buffered_occluded <= motion_occluded;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      motion_full <= 1'b0;
    end else if (motion_valid && !motion_full) begin
      motion_full <= 1'b1;
    end else if (block_start) begin
      motion_full <= 1'b0;
    end
  end

  // ==========================================================================
  // Segment sequencer
  // ==========================================================================

  // A segment is 8 pixels of one block row. Its reads go out in slots 0 to 2
  // (current block, then the two words of each neighbour) and its data is
  // taken in slots 3 to 5, so segments follow each other every 8 cycles.
  logic       issuing;
  logic [2:0] slot;
  logic       segment_go;
  logic       slot_free;
  logic       block_loaded;
  logic [3:0] next_row;
  logic       next_half;
  logic [3:0] segment_row;
  logic       segment_half;
  logic       segment_last;
  logic       block_done;
  logic       data_ready;

  logic [7:0] block_row;
  logic [7:0] block_col;
  logic       block_row_last;
  logic       block_frame_last;
  logic       block_occluded;
  logic       block_buffer;
  logic [1:0] strip_base;
  logic [2:0] prev_word_col;
  logic [2:0] next_word_col;
  logic [1:0] prev_shift;
  logic [1:0] next_shift;
  logic [3:0] prev_row_offset;
  logic [3:0] next_row_offset;

  logic [2:0] prev_count;
  logic [2:0] next_count;
  logic [1:0] buffer_count;
  logic [1:0] prev_write_slot;
  logic [1:0] next_write_slot;
  logic       buffer_write;
  logic       buffer_read;

  assign slot_free = ~issuing | (slot == 3'd7);
  assign data_ready = motion_full & (queue_count != 2'd0) & (prev_count >= 3'd3)
                    & (next_count >= 3'd3) & (buffer_count != 2'd0);
  assign block_start = slot_free & ~block_loaded & data_ready & pixel_space;

  always_comb begin
    segment_go = 1'b0;
    if (slot_free) begin
      if (block_loaded) begin
        segment_go = next_half | pixel_space;
      end else begin
        segment_go = block_start;
      end
    end
  end

  assign segment_last = (segment_row == 4'd15) & segment_half;
  assign block_done = issuing & (slot == 3'd3) & segment_last;

  // Column of the first word of a segment, in words of the 48-column window,
  // and the lane offset inside it (2h.x is even)
  logic signed [6:0] prev_column;
  logic signed [6:0] next_column;

  assign prev_column = 7'sd16 - {buffered_half_x[4], buffered_half_x, 1'b0};
  assign next_column = 7'sd16 + {buffered_half_x[4], buffered_half_x, 1'b0};

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_occluded <= buffered_occluded;
      prev_word_col <= prev_column[5:3];
      next_word_col <= next_column[5:3];
      prev_shift <= prev_column[2:1];
      next_shift <= next_column[2:1];
      prev_row_offset <= 4'd6 - {buffered_half_y, 1'b0};
      next_row_offset <= 4'd6 + {buffered_half_y, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      slot <= 3'd0;
      block_loaded <= 1'b0;
      next_row <= 4'd0;
      next_half <= 1'b0;
      block_row <= 8'd0;
      block_col <= 8'd0;
      block_row_last <= 1'b0;
      block_frame_last <= 1'b0;
      segment_row <= 4'd0;
      segment_half <= 1'b0;
    end else begin
      if (block_start) begin
        block_row_last <= (block_col == frame_width - 8'd1);
        block_frame_last <= (block_col == frame_width - 8'd1) & (block_row == frame_height - 8'd1);
      end

      if (segment_go) begin
        segment_row <= next_row;
        segment_half <= next_half;
        issuing <= 1'b1;
        slot <= 3'd0;
        next_half <= ~next_half;
        if (next_half) begin
          next_row <= next_row + 4'd1;
        end
        if (next_half && next_row == 4'd15) begin
          block_loaded <= 1'b0;
        end else begin
          block_loaded <= 1'b1;
        end
      end else if (issuing) begin
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          issuing <= 1'b0;
        end
      end

      if (block_done) begin
        if (block_row_last) begin
          block_col <= 8'd0;
          block_row <= block_frame_last ? 8'd0 : block_row + 8'd1;
        end else begin
          block_col <= block_col + 8'd1;
        end
      end
    end
  end

  assign queue_pop = block_done & block_frame_last;

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  logic raw_accept;
  logic prev_complete;
  logic next_complete;
  logic block_complete;
  logic [2:0] strip_release;

  assign raw_accept = raw_valid & raw_ready;
  assign prev_complete = raw_accept & (raw_kind == KIND_PREV) & (raw_beat == 6'd55);
  assign next_complete = raw_accept & (raw_kind == KIND_NEXT) & (raw_beat == 6'd55);
  assign block_complete = raw_accept & (raw_kind == KIND_BLOCK) & (raw_beat == 6'd31);
  assign strip_release = ~block_done ? 3'd0 : block_row_last ? 3'd3 : 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      prev_count <= 3'd0;
      next_count <= 3'd0;
      buffer_count <= 2'd0;
      prev_write_slot <= 2'd0;
      next_write_slot <= 2'd0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      strip_base <= 2'd0;
    end else begin
      prev_count <= prev_count + {2'd0, prev_complete} - strip_release;
      next_count <= next_count + {2'd0, next_complete} - strip_release;
      buffer_count <= buffer_count + {1'b0, block_complete} - {1'b0, block_done};
      if (prev_complete) begin
        prev_write_slot <= prev_write_slot + 2'd1;
      end
      if (next_complete) begin
        next_write_slot <= next_write_slot + 2'd1;
      end
      if (block_complete) begin
        buffer_write <= ~buffer_write;
      end
      if (block_done) begin
        buffer_read <= ~buffer_read;
        strip_base <= strip_base + strip_release[1:0];
      end
    end
  end

  assign block_buffer = buffer_read;

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  logic         prev_request;
  logic         prev_write;
  logic [7:0]   prev_address;
  logic [127:0] prev_write_data;
  logic         prev_read_valid;
  logic [127:0] prev_read_data;

  logic         next_request;
  logic         next_write;
  logic [7:0]   next_address;
  logic [127:0] next_write_data;
  logic         next_read_valid;
  logic [127:0] next_read_data;

  hdr_sram_256x128 u_raw_prev (
    .clk        (clk),
    .reset      (reset),
    .request    (prev_request),
    .write      (prev_write),
    .address    (prev_address),
    .write_data (prev_write_data),
    .read_valid (prev_read_valid),
    .read_data  (prev_read_data)
  );

  hdr_sram_256x128 u_raw_next (
    .clk        (clk),
    .reset      (reset),
    .request    (next_request),
    .write      (next_write),
    .address    (next_address),
    .write_data (next_write_data),
    .read_valid (next_read_valid),
    .read_data  (next_read_data)
  );

  function automatic logic [7:0] slot_word(input logic [1:0] slot_index, input logic [5:0] beat);
    logic [7:0] slot_start;
    case (slot_index)
      2'd0:    slot_start = 8'd0;
      2'd1:    slot_start = 8'd56;
      2'd2:    slot_start = 8'd112;
      default: slot_start = 8'd168;
    endcase
    return slot_start + {2'b0, beat};
  endfunction

  // Displaced neighbour word for the current segment
  logic       second_word;
  logic [2:0] prev_word;
  logic [2:0] next_word;
  logic [4:0] prev_row;
  logic [4:0] next_row_index;
  logic [7:0] prev_read_address;
  logic [7:0] next_read_address;
  logic [7:0] block_address;
  logic       read_block;
  logic       read_neighbours;
  logic       block_in_next;

  assign second_word = (slot == 3'd2);
  assign prev_word = prev_word_col + {2'b0, segment_half} + {2'b0, second_word};
  assign next_word = next_word_col + {2'b0, segment_half} + {2'b0, second_word};
  assign prev_row = {1'b0, segment_row} + {1'b0, prev_row_offset};
  assign next_row_index = {1'b0, segment_row} + {1'b0, next_row_offset};
  assign prev_read_address = slot_word(strip_base + prev_word[2:1], {prev_row, prev_word[0]});
  assign next_read_address = slot_word(strip_base + next_word[2:1], {next_row_index, next_word[0]});
  assign block_address = {3'b111, block_buffer, segment_row[2:0], segment_half};
  assign block_in_next = segment_row[3];

  assign read_block = issuing & (slot == 3'd0);
  assign read_neighbours = issuing & ((slot == 3'd1) | (slot == 3'd2));

  // Writes wait while the target SRAM is read
  logic       write_to_next;
  logic       prev_read;
  logic       next_read;
  logic       tile_room;
  logic [7:0] raw_address;
  logic       raw_write;

  assign write_to_next = (raw_kind == KIND_NEXT) | ((raw_kind == KIND_BLOCK) & raw_beat[4]);
  assign prev_read = read_neighbours | (read_block & ~block_in_next);
  assign next_read = read_neighbours | (read_block & block_in_next);

  always_comb begin
    case (raw_kind)
      KIND_PREV:  tile_room = (raw_beat != 6'd0) | (prev_count != 3'd4);
      KIND_NEXT:  tile_room = (raw_beat != 6'd0) | (next_count != 3'd4);
      KIND_BLOCK: tile_room = (raw_beat != 6'd0) | (buffer_count != 2'd2);
      default:    tile_room = 1'b1;
    endcase
    case (raw_kind)
      KIND_PREV:  raw_address = slot_word(prev_write_slot, raw_beat);
      KIND_NEXT:  raw_address = slot_word(next_write_slot, raw_beat);
      default:    raw_address = {3'b111, buffer_write, raw_beat[3:0]};
    endcase
  end

  assign raw_ready = tile_room & (write_to_next ? ~next_read : ~prev_read);

  assign raw_write = raw_accept & (raw_kind != 2'd3);

  assign prev_request = prev_read | (raw_write & ~write_to_next);
  assign prev_write = ~prev_read;
  assign prev_address = ~prev_read ? raw_address : read_block ? block_address : prev_read_address;
  assign prev_write_data = raw_data;

  assign next_request = next_read | (raw_write & write_to_next);
  assign next_write = ~next_read;
  assign next_address = ~next_read ? raw_address : read_block ? block_address : next_read_address;
  assign next_write_data = raw_data;

  // ==========================================================================
  // Pixel pipeline
  // ==========================================================================

  // Data registers run on pixel_clk without reset, and the flags on clk.
  // pixel_busy spans the segment slots, the pixel output and pixel_valid.

  function automatic logic [95:0] lanes(input logic [127:0] word);
    logic [95:0] packed_lanes;
    for (int i = 0; i < 8; i++) begin
      packed_lanes[12 * i +: 12] = word[16 * i +: 12];
    end
    return packed_lanes;
  endfunction

  function automatic logic [95:0] window(input logic [95:0] first, input logic [95:0] second,
                                         input logic [1:0] shift);
    logic [191:0] both;
    both = {second, first};
    return 96'(both >> (24 * shift));
  endfunction

  logic [95:0] hold_block;
  logic [95:0] hold_prev;
  logic [95:0] hold_next;
  logic [95:0] work_block;
  logic [95:0] work_prev;
  logic [95:0] work_next;
  logic [12:0] average;
  logic        load;
  logic        out_active;
  logic [2:0]  out_count;
  logic        work_occluded;
  logic        work_block_last;
  logic        work_frame_last;

  assign load = issuing & (slot == 3'd5);
  assign average = {1'b0, work_prev[11:0]} + {1'b0, work_next[11:0]} + 13'd1;

  always_ff @(posedge pixel_clk) begin
    if (issuing && slot == 3'd3) begin
      hold_block <= lanes(block_in_next ? next_read_data : prev_read_data);
    end
    if (issuing && slot == 3'd4) begin
      hold_prev <= lanes(prev_read_data);
      hold_next <= lanes(next_read_data);
    end
    if (load) begin
      work_block <= hold_block;
      work_prev <= window(hold_prev, lanes(prev_read_data), prev_shift);
      work_next <= window(hold_next, lanes(next_read_data), next_shift);
    end else if (out_active) begin
      work_block <= work_block >> 12;
      work_prev <= work_prev >> 12;
      work_next <= work_next >> 12;
    end
    if (out_active) begin
      pixel_current <= work_block[11:0];
      pixel_interp <= average[12:1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      work_occluded <= block_occluded;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_active <= 1'b0;
      out_count <= 3'd0;
      work_block_last <= 1'b0;
      work_frame_last <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_occluded <= 1'b0;
      pixel_block_last <= 1'b0;
      pixel_frame_last <= 1'b0;
    end else begin
      if (load) begin
        out_active <= 1'b1;
        out_count <= 3'd0;
        work_block_last <= segment_last;
        work_frame_last <= segment_last & block_frame_last;
      end else if (out_active) begin
        out_count <= out_count + 3'd1;
        if (out_count == 3'd7) begin
          out_active <= 1'b0;
        end
      end
      pixel_valid <= out_active;
      pixel_occluded <= work_occluded;
      pixel_block_last <= out_active & work_block_last & (out_count == 3'd7);
      pixel_frame_last <= out_active & work_frame_last & (out_count == 3'd7);
    end
  end

  assign pixel_busy = issuing | out_active | pixel_valid;

endmodule
