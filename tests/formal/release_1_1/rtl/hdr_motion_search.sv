// ============================================================================
// hdr_motion_search.sv  Luma rings, block sequencing and SAD engines
// ============================================================================

module hdr_motion_search #(
  parameter int SAD_ENGINES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         luma_valid,
  output logic         luma_ready,
  input  logic         luma_next,
  input  logic [3:0]   luma_beat,
  input  logic [127:0] luma_data,

  input  logic         header_valid,
  input  logic [7:0]   header_width,
  input  logic [7:0]   header_height,
  input  logic [7:0]   header_lambda,

  output logic         vector_valid,
  input  logic         vector_ready,
  output logic [9:0]   vector_forward,
  output logic [9:0]   vector_backward
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int ENGINES = SAD_ENGINES;
  localparam int SLOTS = 21;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [2:0] OP_HOLD          = 3'd0;
  localparam logic [2:0] OP_DOWN          = 3'd1;
  localparam logic [2:0] OP_UP            = 3'd2;
  localparam logic [2:0] OP_SHIFT_ALIGNED = 3'd3;
  localparam logic [2:0] OP_SHIFT_TURNED  = 3'd4;

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;
  localparam logic [1:0] KIND_STAGE  = 2'd2;
  localparam logic [1:0] KIND_BLOCK  = 2'd3;

  typedef enum logic [1:0] {
    SEARCH_BASE,
    SEARCH_WAIT,
    SEARCH_RUN,
    SEARCH_RELEASE
  } search_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_REFILL,
    READ_STAGE
  } read_state_t;

  typedef enum logic [1:0] {
    PRESENT_IDLE,
    PRESENT_RUN,
    PRESENT_STALL
  } present_state_t;

  typedef enum logic [1:0] {
    STRIP_EMPTY,
    STRIP_LOADING,
    STRIP_READY
  } strip_state_t;

  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_FILLING,
    STAGE_FULL
  } stage_state_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] engine;
    logic [1:0] pair;
    logic [1:0] band;
    logic       buffer;
    logic       swap;
  } read_tag_t;

  // --------------------------------------------------------------------------
  // Sweep plan
  // --------------------------------------------------------------------------

  // Sweep g is direction g / 33 (0 forward, 1 backward) at dx = g % 33 - 16.
  // Engine e takes sweeps 66e / E to 66(e + 1) / E - 1 and splits them into
  // two segments where they cross from forward to backward.
  function automatic int sweep_begin(input int engine);
    return engine * 66 / ENGINES;
  endfunction

  function automatic int sweep_end(input int engine);
    return (engine + 1) * 66 / ENGINES;
  endfunction

  function automatic int segment_count(input int engine);
    return (sweep_begin(engine) < 33 && sweep_end(engine) > 33) ? 2 : 1;
  endfunction

  function automatic int segment_begin(input int engine, input int segment);
    return (segment == 0) ? sweep_begin(engine) : 33;
  endfunction

  function automatic int segment_end(input int engine, input int segment);
    return (segment == 0 && segment_count(engine) == 2) ? 33 : sweep_end(engine);
  endfunction

  function automatic int segment_direction(input int engine, input int segment);
    return segment_begin(engine, segment) / 33;
  endfunction

  function automatic int segment_column(input int engine, input int segment);
    return segment_begin(engine, segment) % 33;
  endfunction

  function automatic int segment_sweeps(input int engine, input int segment);
    return segment_end(engine, segment) - segment_begin(engine, segment);
  endfunction

  function automatic int block_results();
    int total;
    total = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      total = total + segment_count(engine);
    end
    return total;
  endfunction

  localparam int RESULTS = block_results();

  // --------------------------------------------------------------------------
  // Header queue
  // --------------------------------------------------------------------------

  logic [2:0][7:0] header_width_queue;
  logic [2:0][7:0] header_height_queue;
  logic [2:0][7:0] header_lambda_queue;
  logic [1:0]      header_read;
  logic [1:0]      header_write;
  logic [1:0]      header_count;
  logic            header_pop;
  logic [7:0]      frame_width;
  logic [7:0]      frame_height;
  logic [7:0]      frame_lambda;

  assign frame_width = header_width_queue[header_read];
  assign frame_height = header_height_queue[header_read];
  assign frame_lambda = header_lambda_queue[header_read];

  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_width_queue[header_write] <= header_width;
      header_height_queue[header_write] <= header_height;
      header_lambda_queue[header_write] <= header_lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_read <= 2'd0;
      header_write <= 2'd0;
      header_count <= 2'd0;
    end else begin
      if (header_valid) begin
        header_write <= (header_write == 2'd2) ? 2'd0 : header_write + 2'd1;
      end
      if (header_pop) begin
        header_read <= (header_read == 2'd2) ? 2'd0 : header_read + 2'd1;
      end
      header_count <= header_count + 2'(header_valid) - 2'(header_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Block sequencing
  // --------------------------------------------------------------------------

  search_state_t search_state;
  logic [7:0]    block_column;
  logic [7:0]    block_row;
  logic          last_column;
  logic          last_row;
  logic          block_arm;
  logic          block_release;
  logic [2:0]    release_count;
  logic [2:0]    reserved;
  logic          vector_pop;

  logic [ENGINES-1:0] engine_reads_done;
  logic [ENGINES-1:0] engine_fetch_ahead;

  logic [1:0][4:0]      ring_count;
  logic [1:0][4:0]      ring_tail;
  logic [1:0][4:0]      ring_head;
  logic [1:0][7:0]      ring_head_address;
  logic [1:0][7:0][7:0] slot_base;
  logic [1:0]           strip_complete;

  assign last_column = (block_column == frame_width - 8'd1);
  assign last_row = (block_row == frame_height - 8'd1);
  assign block_arm = (search_state == SEARCH_WAIT) && (header_count != 2'd0) && (ring_count[0] >= 5'd5) && (ring_count[1] >= 5'd5) && (reserved < 3'(QUEUE_DEPTH));
  assign block_release = (search_state == SEARCH_RELEASE);
  assign release_count = last_column ? 3'd5 : 3'd1;
  assign header_pop = block_release && last_column && last_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_state <= SEARCH_BASE;
    end else begin
      case (search_state)
        SEARCH_BASE: search_state <= SEARCH_WAIT;
        SEARCH_WAIT: begin
          if (block_arm) begin
            search_state <= SEARCH_RUN;
          end
        end
        SEARCH_RUN: begin
          if (&engine_reads_done && &engine_fetch_ahead) begin
            search_state <= SEARCH_RELEASE;
          end
        end
        SEARCH_RELEASE: search_state <= SEARCH_BASE;
        default: search_state <= SEARCH_BASE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_column <= 8'd0;
      block_row <= 8'd0;
    end else if (block_release) begin
      if (last_column) begin
        block_column <= 8'd0;
        block_row <= last_row ? 8'd0 : block_row + 8'd1;
      end else begin
        block_column <= block_column + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(block_arm) - 3'(vector_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Luma rings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_count <= '0;
      ring_tail <= '0;
      ring_head <= '0;
      ring_head_address <= '0;
    end else begin
      for (int neighbour = 0; neighbour < 2; neighbour++) begin
        ring_count[neighbour] <= ring_count[neighbour] + 5'(strip_complete[neighbour]) - (block_release ? 5'(release_count) : 5'd0);
        if (block_release) begin
          ring_tail[neighbour] <= (ring_tail[neighbour] + 5'(release_count) >= 5'(SLOTS)) ? ring_tail[neighbour] + 5'(release_count) - 5'(SLOTS) : ring_tail[neighbour] + 5'(release_count);
        end
        if (strip_complete[neighbour]) begin
          ring_head[neighbour] <= (ring_head[neighbour] == 5'(SLOTS - 1)) ? 5'd0 : ring_head[neighbour] + 5'd1;
          ring_head_address[neighbour] <= (ring_head[neighbour] == 5'(SLOTS - 1)) ? 8'd0 : ring_head_address[neighbour] + 8'd12;
        end
      end
    end
  end

  // Word address of slot tail + k, recomputed once after every release
  function automatic logic [7:0] slot_address(input logic [4:0] tail, input logic [2:0] offset);
    logic [4:0] slot;
    slot = tail + {2'd0, offset};
    if (slot >= 5'(SLOTS)) begin
      slot = slot - 5'(SLOTS);
    end
    return {3'd0, slot} * 8'd12;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_base <= '0;
    end else if (search_state == SEARCH_BASE) begin
      for (int neighbour = 0; neighbour < 2; neighbour++) begin
        for (int offset = 0; offset < 8; offset++) begin
          slot_base[neighbour][offset] <= slot_address(ring_tail[neighbour], 3'(offset));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  // Engine requests
  logic [ENGINES-1:0]      stage_request;
  logic [ENGINES-1:0]      stage_neighbour;
  logic [ENGINES-1:0]      stage_bank;
  logic [ENGINES-1:0][7:0] stage_address;
  logic [ENGINES-1:0][1:0] stage_band;
  logic [ENGINES-1:0]      stage_grant;

  logic [ENGINES-1:0]      refill_request;
  logic [ENGINES-1:0]      refill_neighbour;
  logic [ENGINES-1:0][1:0][7:0] refill_address;
  logic [ENGINES-1:0][1:0] refill_pair;
  logic [ENGINES-1:0][1:0] refill_band;
  logic [ENGINES-1:0]      refill_swap;
  logic [ENGINES-1:0]      refill_grant;

  logic [ENGINES-1:0]      fetch_request;
  logic [ENGINES-1:0]      fetch_neighbour;
  logic [ENGINES-1:0][7:0] fetch_address;
  logic [ENGINES-1:0][1:0] fetch_pair;
  logic [ENGINES-1:0]      fetch_buffer;
  logic [ENGINES-1:0]      fetch_grant;

  // Bank ports, indexed by neighbour and bank
  logic [1:0][1:0]         bank_read;
  logic [1:0][1:0][7:0]    bank_read_address;
  read_tag_t [1:0][1:0]    bank_tag;
  logic [1:0][1:0]         bank_request;
  logic [1:0][1:0]         bank_write;
  logic [1:0][1:0][7:0]    bank_address;
  logic [1:0][1:0][63:0]   bank_write_data;
  logic [1:0][1:0]         bank_read_valid;
  logic [1:0][1:0][63:0]   bank_read_data;

  logic       luma_fire;
  logic [7:0] luma_address;

  // Staging reads first, then refills, then current blocks, then the stream
  always_comb begin
    bank_read = '0;
    bank_read_address = '0;
    bank_tag = '0;
    for (int neighbour = 0; neighbour < 2; neighbour++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_tag[neighbour][bank].kind = KIND_NONE;
      end
    end
    stage_grant = '0;
    refill_grant = '0;
    fetch_grant = '0;

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (stage_request[engine] && !bank_read[stage_neighbour[engine]][stage_bank[engine]]) begin
        stage_grant[engine] = 1'b1;
        bank_read[stage_neighbour[engine]][stage_bank[engine]] = 1'b1;
        bank_read_address[stage_neighbour[engine]][stage_bank[engine]] = stage_address[engine];
        bank_tag[stage_neighbour[engine]][stage_bank[engine]].kind = KIND_STAGE;
        bank_tag[stage_neighbour[engine]][stage_bank[engine]].engine = 2'(engine);
        bank_tag[stage_neighbour[engine]][stage_bank[engine]].band = stage_band[engine];
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (refill_request[engine] && !bank_read[refill_neighbour[engine]][0] && !bank_read[refill_neighbour[engine]][1]) begin
        refill_grant[engine] = 1'b1;
        for (int bank = 0; bank < 2; bank++) begin
          bank_read[refill_neighbour[engine]][bank] = 1'b1;
          bank_read_address[refill_neighbour[engine]][bank] = refill_address[engine][bank];
          bank_tag[refill_neighbour[engine]][bank].kind = KIND_REFILL;
          bank_tag[refill_neighbour[engine]][bank].engine = 2'(engine);
          bank_tag[refill_neighbour[engine]][bank].pair = refill_pair[engine];
          bank_tag[refill_neighbour[engine]][bank].band = refill_band[engine];
          bank_tag[refill_neighbour[engine]][bank].swap = refill_swap[engine];
        end
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      if (fetch_request[engine] && !bank_read[fetch_neighbour[engine]][0] && !bank_read[fetch_neighbour[engine]][1]) begin
        fetch_grant[engine] = 1'b1;
        for (int bank = 0; bank < 2; bank++) begin
          bank_read[fetch_neighbour[engine]][bank] = 1'b1;
          bank_read_address[fetch_neighbour[engine]][bank] = fetch_address[engine];
          bank_tag[fetch_neighbour[engine]][bank].kind = KIND_BLOCK;
          bank_tag[fetch_neighbour[engine]][bank].engine = 2'(engine);
          bank_tag[fetch_neighbour[engine]][bank].pair = fetch_pair[engine];
          bank_tag[fetch_neighbour[engine]][bank].buffer = fetch_buffer[engine];
        end
      end
    end
  end

  // A strip enters only a released slot, checked at its first beat
  assign luma_ready = !bank_read[luma_next][0] && !bank_read[luma_next][1] && (luma_beat != 4'd0 || ring_count[luma_next] < 5'(SLOTS));
  assign luma_fire = luma_valid && luma_ready;
  assign luma_address = ring_head_address[luma_next] + 8'(luma_beat);

  always_comb begin
    strip_complete = '0;
    strip_complete[luma_next] = luma_fire && (luma_beat == 4'd11);
  end

  always_comb begin
    for (int neighbour = 0; neighbour < 2; neighbour++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_request[neighbour][bank] = bank_read[neighbour][bank] || (luma_fire && luma_next == 1'(neighbour));
        bank_write[neighbour][bank] = !bank_read[neighbour][bank];
        bank_address[neighbour][bank] = bank_read[neighbour][bank] ? bank_read_address[neighbour][bank] : luma_address;
        bank_write_data[neighbour][bank] = luma_data[64 * bank +: 64];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window banks
  // --------------------------------------------------------------------------

  hdr_sram_256x64 u_luma_prev_bank0 (
    .clk        (clk),
    .reset      (reset),
    .request    (bank_request[0][0]),
    .write      (bank_write[0][0]),
    .address    (bank_address[0][0]),
    .write_data (bank_write_data[0][0]),
    .read_valid (bank_read_valid[0][0]),
    .read_data  (bank_read_data[0][0])
  );

  hdr_sram_256x64 u_luma_prev_bank1 (
    .clk        (clk),
    .reset      (reset),
    .request    (bank_request[0][1]),
    .write      (bank_write[0][1]),
    .address    (bank_address[0][1]),
    .write_data (bank_write_data[0][1]),
    .read_valid (bank_read_valid[0][1]),
    .read_data  (bank_read_data[0][1])
  );

  hdr_sram_256x64 u_luma_next_bank0 (
    .clk        (clk),
    .reset      (reset),
    .request    (bank_request[1][0]),
    .write      (bank_write[1][0]),
    .address    (bank_address[1][0]),
    .write_data (bank_write_data[1][0]),
    .read_valid (bank_read_valid[1][0]),
    .read_data  (bank_read_data[1][0])
  );

  hdr_sram_256x64 u_luma_next_bank1 (
    .clk        (clk),
    .reset      (reset),
    .request    (bank_request[1][1]),
    .write      (bank_write[1][1]),
    .address    (bank_address[1][1]),
    .write_data (bank_write_data[1][1]),
    .read_valid (bank_read_valid[1][1]),
    .read_data  (bank_read_data[1][1])
  );

  // Tags follow each read to its data, three cycles later
  read_tag_t [1:0][1:0] tag_issued;
  read_tag_t [1:0][1:0] tag_wait;
  read_tag_t [1:0][1:0] tag_arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_issued <= '0;
      tag_wait <= '0;
      tag_arrival <= '0;
    end else begin
      tag_issued <= bank_tag;
      tag_wait <= tag_issued;
      tag_arrival <= tag_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int neighbour = 0; neighbour < 2; neighbour++) begin
        for (int bank = 0; bank < 2; bank++) begin
          assert ((tag_arrival[neighbour][bank].kind == KIND_NONE) || bank_read_valid[neighbour][bank]);
        end
      end
      assert (!(header_valid && header_count == 2'd3 && !header_pop));
    end
  end

  // --------------------------------------------------------------------------
  // Engine slots
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]       result_valid;
  logic [ENGINES-1:0]       result_direction;
  logic [ENGINES-1:0][14:0] result_cost;
  logic [ENGINES-1:0][4:0]  result_length;
  logic [ENGINES-1:0][8:0]  result_index;
  logic [ENGINES-1:0][9:0]  result_vector;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine

    localparam int SEGMENTS = segment_count(engine);
    localparam logic       DIRECTION_0 = 1'(segment_direction(engine, 0));
    localparam logic       DIRECTION_1 = 1'(segment_direction(engine, SEGMENTS - 1));
    localparam logic [5:0] COLUMN_0    = 6'(segment_column(engine, 0));
    localparam logic [5:0] COLUMN_1    = 6'(segment_column(engine, SEGMENTS - 1));
    localparam logic [5:0] SWEEPS_0    = 6'(segment_sweeps(engine, 0));
    localparam logic [5:0] SWEEPS_1    = 6'(segment_sweeps(engine, SEGMENTS - 1));

    // ------------------------------------------------------------------------
    // Reader: refill and staging requests
    // ------------------------------------------------------------------------

    read_state_t    read_state;
    logic           read_segment;
    logic [1:0]     read_pair;
    logic [1:0]     read_band;
    logic [5:0]     read_sweep;
    logic [5:0]     read_column;
    logic           read_buffer;
    logic           block_started;
    logic           reads_done;

    logic           segment_direction_now;
    logic [5:0]     segment_column_now;
    logic [5:0]     segment_sweeps_now;
    logic           reference_neighbour;
    logic           refill_start;
    logic           strip_free;

    strip_state_t   strip_state;
    stage_state_t   stage_state;
    present_state_t present_state;
    logic           present_near_end;

    logic           pending_direction;
    logic [5:0]     pending_column;
    logic [5:0]     pending_sweeps;
    logic           pending_buffer;
    logic [7:0]     pending_lambda;

    assign segment_direction_now = read_segment ? DIRECTION_1 : DIRECTION_0;
    assign segment_column_now = read_segment ? COLUMN_1 : COLUMN_0;
    assign segment_sweeps_now = read_segment ? SWEEPS_1 : SWEEPS_0;
    assign reference_neighbour = !segment_direction_now;

    assign strip_free = (strip_state == STRIP_EMPTY) && (present_state == PRESENT_IDLE || present_near_end);
    assign refill_start = (read_state == READ_IDLE) && strip_free && (read_segment || (search_state == SEARCH_RUN && !block_started));

    // Column X of the 40-column window (strip c - 2 onwards) lives in bank
    // X mod 2 at word 12 slot + 3 pair + band.
    logic [1:0][5:0] refill_column;
    logic [1:0][1:0] refill_column_pair;
    logic [1:0][2:0] refill_column_strip;

    for (genvar bank = 0; bank < 2; bank++) begin : gen_refill_bank
      assign refill_column[bank] = segment_column_now + {3'd0, read_pair, 1'b0} + 6'(1'(bank) ^ segment_column_now[0]);
      assign refill_column_strip[bank] = refill_column[bank][5:3];
      assign refill_column_pair[bank] = refill_column[bank][2:1];
      assign refill_address[engine][bank] = slot_base[reference_neighbour][refill_column_strip[bank]] + 8'(refill_column_pair[bank]) * 8'd3 + 8'(read_band);
    end

    assign refill_request[engine] = refill_start || (read_state == READ_REFILL);
    assign refill_neighbour[engine] = reference_neighbour;
    assign refill_pair[engine] = read_pair;
    assign refill_band[engine] = read_band;
    assign refill_swap[engine] = segment_column_now[0];

    assign stage_request[engine] = (read_state == READ_STAGE) && (read_sweep != segment_sweeps_now) && (stage_state == STAGE_EMPTY || read_band != 2'd0);
    assign stage_neighbour[engine] = reference_neighbour;
    assign stage_bank[engine] = read_column[0];
    assign stage_address[engine] = slot_base[reference_neighbour][read_column[5:3]] + 8'(read_column[2:1]) * 8'd3 + 8'(read_band);
    assign stage_band[engine] = read_band;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_state <= READ_IDLE;
        read_segment <= 1'b0;
        read_pair <= 2'd0;
        read_band <= 2'd0;
        read_sweep <= 6'd0;
        read_column <= 6'd0;
        read_buffer <= 1'b0;
        block_started <= 1'b0;
        reads_done <= 1'b0;
      end else begin
        if (block_release) begin
          block_started <= 1'b0;
          reads_done <= 1'b0;
        end

        case (read_state)
          READ_IDLE: begin
            if (refill_grant[engine]) begin
              read_state <= READ_REFILL;
              read_band <= 2'd1;
              read_buffer <= !read_buffer;
              if (!read_segment) begin
                block_started <= 1'b1;
              end
            end
          end

          READ_REFILL: begin
            if (refill_grant[engine]) begin
              if (read_band == 2'd2) begin
                read_band <= 2'd0;
                read_pair <= read_pair + 2'd1;
                if (read_pair == 2'd3) begin
                  read_state <= READ_STAGE;
                  read_sweep <= 6'd1;
                  read_column <= segment_column_now + 6'd8;
                end
              end else begin
                read_band <= read_band + 2'd1;
              end
            end
          end

          READ_STAGE: begin
            if (read_sweep == segment_sweeps_now) begin
              read_state <= READ_IDLE;
              if (read_segment || SEGMENTS == 1) begin
                read_segment <= 1'b0;
                reads_done <= 1'b1;
              end else begin
                read_segment <= 1'b1;
              end
            end else if (stage_grant[engine]) begin
              if (read_band == 2'd2) begin
                read_band <= 2'd0;
                read_sweep <= read_sweep + 6'd1;
                read_column <= read_column + 6'd1;
              end else begin
                read_band <= read_band + 2'd1;
              end
            end
          end

          default: read_state <= READ_IDLE;
        endcase
      end
    end

    // Segment handed from the reader to the presenter
    always_ff @(posedge clk) begin
      if (refill_start && refill_grant[engine]) begin
        pending_direction <= segment_direction_now;
        pending_column <= segment_column_now;
        pending_sweeps <= segment_sweeps_now;
        pending_buffer <= read_buffer;
        pending_lambda <= frame_lambda;
      end
    end

    // ------------------------------------------------------------------------
    // Current block fetch
    // ------------------------------------------------------------------------

    // The fetch runs one segment ahead of the presenter into the free buffer.
    // Its target block is the search block (ahead 0) or the one after it
    // (ahead 1), whose current strip is 3 slots past the tail, or 7 at the
    // end of a row.
    logic       fetch_segment;
    logic [1:0] fetch_ahead;
    logic [1:0] fetch_step;
    logic       fetch_target_buffer;
    logic [1:0] buffer_full;
    logic       fetch_direction;
    logic [2:0] fetch_offset;
    logic       engine_busy;
    logic       fetch_allowed;

    assign fetch_direction = fetch_segment ? DIRECTION_1 : DIRECTION_0;
    assign fetch_offset = (fetch_ahead == 2'd0) ? 3'd2 : (last_column ? 3'd7 : 3'd3);
    assign engine_busy = (strip_state != STRIP_EMPTY) || (present_state != PRESENT_IDLE);
    assign fetch_allowed = engine_busy && (fetch_ahead != 2'd2) && !buffer_full[fetch_target_buffer] && (search_state != SEARCH_RELEASE) && (search_state != SEARCH_BASE) && (ring_count[fetch_direction] > 5'(fetch_offset));

    assign fetch_request[engine] = fetch_allowed;
    assign fetch_neighbour[engine] = fetch_direction;
    assign fetch_address[engine] = slot_base[fetch_direction][fetch_offset] + 8'(fetch_step) * 8'd3 + 8'd1;
    assign fetch_pair[engine] = fetch_step;
    assign fetch_buffer[engine] = fetch_target_buffer;
    assign engine_fetch_ahead[engine] = (fetch_ahead != 2'd0);
    assign engine_reads_done[engine] = reads_done;

    always_ff @(posedge clk) begin
      if (reset) begin
        fetch_segment <= 1'b0;
        fetch_ahead <= 2'd0;
        fetch_step <= 2'd0;
        fetch_target_buffer <= 1'b0;
      end else begin
        if (fetch_grant[engine]) begin
          fetch_step <= fetch_step + 2'd1;
        end
        if (fetch_grant[engine] && fetch_step == 2'd3) begin
          fetch_target_buffer <= !fetch_target_buffer;
          if (fetch_segment || SEGMENTS == 1) begin
            fetch_segment <= 1'b0;
          end else begin
            fetch_segment <= 1'b1;
          end
        end
        if (fetch_grant[engine] && fetch_step == 2'd3 && (fetch_segment || SEGMENTS == 1)) begin
          fetch_ahead <= fetch_ahead + 2'd1 - 2'(block_release);
        end else begin
          fetch_ahead <= fetch_ahead - 2'(block_release);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Presenter: one candidate a cycle
    // ------------------------------------------------------------------------

    logic [3:0] present_step;
    logic [5:0] present_sweep;
    logic [5:0] present_sweeps;
    logic [5:0] present_dx;
    logic       present_direction;
    logic       present_buffer;
    logic [7:0] present_lambda;
    logic       present_start;
    logic       present_last_sweep;
    logic       present_last;
    logic       present_shift;
    logic [2:0] strip_op;
    logic [3:0] present_dy;

    assign present_start = (present_state == PRESENT_IDLE) && (strip_state == STRIP_READY) && buffer_full[pending_buffer];
    assign present_last_sweep = (present_sweep == present_sweeps - 6'd1);
    assign present_last = (present_state == PRESENT_RUN) && present_last_sweep && (present_step == 4'd12);
    assign present_near_end = (present_state == PRESENT_RUN) && present_last_sweep && (present_step >= 4'd10);
    assign present_shift = (stage_state == STAGE_FULL) && ((present_state == PRESENT_STALL) || (present_state == PRESENT_RUN && present_step == 4'd12 && !present_last_sweep));
    assign present_dy = present_sweep[0] ? 4'd6 - present_step : present_step - 4'd6;

    always_comb begin
      strip_op = OP_HOLD;
      if (present_shift) begin
        strip_op = present_sweep[0] ? OP_SHIFT_ALIGNED : OP_SHIFT_TURNED;
      end else if (present_state == PRESENT_RUN && present_step != 4'd12) begin
        strip_op = present_sweep[0] ? OP_UP : OP_DOWN;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        present_state <= PRESENT_IDLE;
        present_step <= 4'd0;
        present_sweep <= 6'd0;
        present_sweeps <= 6'd1;
        present_dx <= 6'd0;
        present_buffer <= 1'b0;
      end else begin
        case (present_state)
          PRESENT_IDLE: begin
            if (present_start) begin
              present_state <= PRESENT_RUN;
              present_step <= 4'd0;
              present_sweep <= 6'd0;
              present_sweeps <= pending_sweeps;
              present_dx <= pending_column - 6'd16;
              present_buffer <= pending_buffer;
            end
          end

          PRESENT_RUN: begin
            if (present_step != 4'd12) begin
              present_step <= present_step + 4'd1;
            end else if (present_last_sweep) begin
              present_state <= PRESENT_IDLE;
            end else if (present_shift) begin
              present_step <= 4'd0;
              present_sweep <= present_sweep + 6'd1;
              present_dx <= present_dx + 6'd1;
            end else begin
              present_state <= PRESENT_STALL;
            end
          end

          PRESENT_STALL: begin
            if (present_shift) begin
              present_state <= PRESENT_RUN;
              present_step <= 4'd0;
              present_sweep <= present_sweep + 6'd1;
              present_dx <= present_dx + 6'd1;
            end
          end

          default: present_state <= PRESENT_IDLE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (present_start) begin
        present_direction <= pending_direction;
        present_lambda <= pending_lambda;
      end
    end

    // ------------------------------------------------------------------------
    // Arrivals
    // ------------------------------------------------------------------------

    logic        refill_valid;
    logic [1:0]  refill_arrival_pair;
    logic [1:0]  refill_arrival_band;
    logic [63:0] refill_even;
    logic [63:0] refill_odd;
    logic        stage_valid;
    logic [1:0]  stage_arrival_band;
    logic [63:0] stage_data;
    logic        block_valid;
    logic        block_arrival_buffer;
    logic [1:0]  block_arrival_pair;
    logic [63:0] block_even;
    logic [63:0] block_odd;

    always_comb begin
      refill_valid = 1'b0;
      refill_arrival_pair = 2'd0;
      refill_arrival_band = 2'd0;
      refill_even = '0;
      refill_odd = '0;
      stage_valid = 1'b0;
      stage_arrival_band = 2'd0;
      stage_data = '0;
      block_valid = 1'b0;
      block_arrival_buffer = 1'b0;
      block_arrival_pair = 2'd0;
      block_even = '0;
      block_odd = '0;
      for (int neighbour = 0; neighbour < 2; neighbour++) begin
        if (tag_arrival[neighbour][0].kind == KIND_REFILL && tag_arrival[neighbour][0].engine == 2'(engine)) begin
          refill_valid = 1'b1;
          refill_arrival_pair = tag_arrival[neighbour][0].pair;
          refill_arrival_band = tag_arrival[neighbour][0].band;
          refill_even = bank_read_data[neighbour][tag_arrival[neighbour][0].swap];
          refill_odd = bank_read_data[neighbour][!tag_arrival[neighbour][0].swap];
        end
        if (tag_arrival[neighbour][0].kind == KIND_BLOCK && tag_arrival[neighbour][0].engine == 2'(engine)) begin
          block_valid = 1'b1;
          block_arrival_buffer = tag_arrival[neighbour][0].buffer;
          block_arrival_pair = tag_arrival[neighbour][0].pair;
          block_even = bank_read_data[neighbour][0];
          block_odd = bank_read_data[neighbour][1];
        end
        for (int bank = 0; bank < 2; bank++) begin
          if (tag_arrival[neighbour][bank].kind == KIND_STAGE && tag_arrival[neighbour][bank].engine == 2'(engine)) begin
            stage_valid = 1'b1;
            stage_arrival_band = tag_arrival[neighbour][bank].band;
            stage_data = bank_read_data[neighbour][bank];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        strip_state <= STRIP_EMPTY;
        stage_state <= STAGE_EMPTY;
        buffer_full <= 2'b00;
      end else begin
        if (refill_start && refill_grant[engine]) begin
          strip_state <= STRIP_LOADING;
        end else if (refill_valid && refill_arrival_pair == 2'd3 && refill_arrival_band == 2'd2) begin
          strip_state <= STRIP_READY;
        end else if (present_start) begin
          strip_state <= STRIP_EMPTY;
        end

        if (stage_grant[engine] && read_band == 2'd0) begin
          stage_state <= STAGE_FILLING;
        end else if (stage_valid && stage_arrival_band == 2'd2) begin
          stage_state <= STAGE_FULL;
        end else if (present_shift) begin
          stage_state <= STAGE_EMPTY;
        end

        for (int buffer = 0; buffer < 2; buffer++) begin
          if (block_valid && block_arrival_pair == 2'd3 && block_arrival_buffer == 1'(buffer)) begin
            buffer_full[buffer] <= 1'b1;
          end else if (present_last && present_buffer == 1'(buffer)) begin
            buffer_full[buffer] <= 1'b0;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Clock gate and engine
    // ------------------------------------------------------------------------

    // Open from the first refill read of a segment until its result is out
    logic [1:0] segments_open;
    logic       engine_enable;
    logic       engine_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        segments_open <= 2'd0;
      end else begin
        segments_open <= segments_open + 2'(refill_start && refill_grant[engine]) - 2'(result_valid[engine]);
      end
    end

    assign engine_enable = reset || (segments_open != 2'd0);

    hdr_clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_enable),
      .test_enable (scan_en),
      .gated_clk   (engine_clk)
    );

    hdr_sad_engine u_engine (
      .clk                 (engine_clk),
      .reset               (reset),
      .strip_op            (strip_op),
      .refill_valid        (refill_valid),
      .refill_pair         (refill_arrival_pair),
      .refill_band         (refill_arrival_band),
      .refill_even         (refill_even),
      .refill_odd          (refill_odd),
      .stage_valid         (stage_valid),
      .stage_band          (stage_arrival_band),
      .stage_data          (stage_data),
      .block_valid         (block_valid),
      .block_buffer        (block_arrival_buffer),
      .block_pair          (block_arrival_pair),
      .block_even          (block_even),
      .block_odd           (block_odd),
      .candidate_valid     (present_state == PRESENT_RUN),
      .candidate_first     (present_sweep == 6'd0 && present_step == 4'd0),
      .candidate_last      (present_last),
      .candidate_buffer    (present_buffer),
      .candidate_direction (present_direction),
      .candidate_dx        (present_dx),
      .candidate_dy        (present_dy),
      .candidate_lambda    (present_lambda),
      .result_valid        (result_valid[engine]),
      .result_direction    (result_direction[engine]),
      .result_cost         (result_cost[engine]),
      .result_length       (result_length[engine]),
      .result_index        (result_index[engine]),
      .result_vector       (result_vector[engine])
    );

  end

  // --------------------------------------------------------------------------
  // Result merge
  // --------------------------------------------------------------------------

  logic [1:0][14:0] merge_cost;
  logic [1:0][4:0]  merge_length;
  logic [1:0][8:0]  merge_index;
  logic [1:0][9:0]  merge_vector;
  logic [1:0]       merge_has;
  logic [2:0]       merge_count;
  logic             merge_complete;

  logic [1:0][14:0] merge_next_cost;
  logic [1:0][4:0]  merge_next_length;
  logic [1:0][8:0]  merge_next_index;
  logic [1:0][9:0]  merge_next_vector;
  logic [1:0]       merge_next_has;
  logic [2:0]       merge_next_count;

  assign merge_complete = (merge_count == 3'(RESULTS));

  always_comb begin
    merge_next_cost = merge_cost;
    merge_next_length = merge_length;
    merge_next_index = merge_index;
    merge_next_vector = merge_vector;
    merge_next_has = merge_complete ? 2'b00 : merge_has;
    merge_next_count = merge_complete ? 3'd0 : merge_count;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (result_valid[engine] && result_direction[engine] == 1'(direction)) begin
          if (!merge_next_has[direction] || {result_cost[engine], result_length[engine], result_index[engine]} < {merge_next_cost[direction], merge_next_length[direction], merge_next_index[direction]}) begin
            merge_next_cost[direction] = result_cost[engine];
            merge_next_length[direction] = result_length[engine];
            merge_next_index[direction] = result_index[engine];
            merge_next_vector[direction] = result_vector[engine];
          end
          merge_next_has[direction] = 1'b1;
        end
      end
      merge_next_count = merge_next_count + 3'(result_valid[engine]);
    end
  end

  always_ff @(posedge clk) begin
    merge_cost <= merge_next_cost;
    merge_length <= merge_next_length;
    merge_index <= merge_next_index;
    merge_vector <= merge_next_vector;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_has <= 2'b00;
      merge_count <= 3'd0;
    end else begin
      merge_has <= merge_next_has;
      merge_count <= merge_next_count;
    end
  end

  // --------------------------------------------------------------------------
  // Vector queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][19:0] vector_queue;
  logic [1:0]                   vector_read;
  logic [1:0]                   vector_write;
  logic [2:0]                   vector_count;

  assign vector_valid = (vector_count != 3'd0);
  assign vector_pop = vector_valid && vector_ready;
  assign vector_forward = vector_queue[vector_read][9:0];
  assign vector_backward = vector_queue[vector_read][19:10];

  always_ff @(posedge clk) begin
    if (merge_complete) begin
      vector_queue[vector_write] <= {merge_vector[1], merge_vector[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_read <= 2'd0;
      vector_write <= 2'd0;
      vector_count <= 3'd0;
    end else begin
      if (merge_complete) begin
        vector_write <= vector_write + 2'd1;
      end
      if (vector_pop) begin
        vector_read <= vector_read + 2'd1;
      end
      vector_count <= vector_count + 3'(merge_complete) - 3'(vector_pop);
    end
  end

endmodule
