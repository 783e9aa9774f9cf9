// ============================================================================
// hdr_stream_demux.sv  Input skid buffer, tile routing and header decode
// ============================================================================

module hdr_stream_demux (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         luma_valid,
  input  logic         luma_ready,
  output logic         luma_next,
  output logic [3:0]   luma_beat,
  output logic [127:0] luma_data,

  output logic         raw_valid,
  input  logic         raw_ready,
  output logic [1:0]   raw_kind,
  output logic [5:0]   raw_beat,
  output logic [127:0] raw_data,

  output logic         header_valid,
  output logic [7:0]   header_width,
  output logic [7:0]   header_height,
  output logic         header_long,
  output logic [11:0]  header_ratio,
  output logic [7:0]   header_lambda,
  output logic [6:0]   header_threshold,
  output logic [143:0] header_table,
  output logic         params_valid,
  output logic [11:0]  params_black_current,
  output logic [11:0]  params_black_neighbour,
  input  logic         frame_sent
);

  localparam logic [31:0] START_CODE    = 32'h4844_5246;
  localparam logic [2:0]  DEST_HEADER   = 3'd0;
  localparam logic [2:0]  DEST_LUMA_P   = 3'd1;
  localparam logic [2:0]  DEST_LUMA_N   = 3'd2;
  localparam logic [2:0]  DEST_RAW_P    = 3'd3;
  localparam logic [2:0]  DEST_RAW_N    = 3'd4;
  localparam logic [2:0]  DEST_BLOCK    = 3'd5;
  localparam logic [2:0]  DEST_PARAMS   = 3'd6;
  localparam logic [1:0]  FRAMES_MAX    = 2'd3;
  localparam logic [5:0]  LAST_HEADER   = 6'd1;
  localparam logic [5:0]  LAST_LUMA     = 6'd11;
  localparam logic [5:0]  LAST_RAW      = 6'd55;
  localparam logic [5:0]  LAST_BLOCK    = 6'd31;
  localparam logic [8:0]  WEIGHT_MAX    = 9'd256;

  // --------------------------------------------------------------------------
  // Skid buffer at the pins
  // --------------------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic [2:0]   head_dest;
  logic         head_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [2:0]   skid_dest;
  logic         skid_last;
  logic         accept;
  logic         pop;
  logic         head_free;
  logic         head_valid_next;
  logic         skid_valid_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign head_free = ~head_valid | pop;

  // The ready register never admits a beat while the skid entry is full, so a
  // beat is never accepted in a cycle in which the skid entry moves to the head.
  assign head_valid_next = head_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready takes the pin reset so that it falls at the first edge of a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= rst_n & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : s_axis_tdata;
      head_dest <= skid_valid ? skid_dest : s_axis_tdest;
      head_last <= skid_valid ? skid_last : s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_dest <= s_axis_tdest;
      skid_last <= s_axis_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Tile state
  // --------------------------------------------------------------------------

  logic        hunting;
  logic        dropping;
  logic        in_tile;
  logic [2:0]  tile_dest;
  logic [5:0]  beat_index;
  logic [15:0] discard_blocks;
  logic [1:0]  frames;
  logic [15:0] header_pending;

  // Beat decode
  logic [2:0]  dest;
  logic [5:0]  index;
  logic        dest_luma;
  logic        dest_raw;
  logic        dest_header;
  logic [5:0]  last_index;
  logic        at_last_index;
  logic        start_match;
  logic        size_match;
  logic        hunt_match;
  logic        discarding;

  assign dest = in_tile ? tile_dest : head_dest;
  assign index = in_tile ? beat_index : 6'd0;
  assign dest_luma = (dest == DEST_LUMA_P) | (dest == DEST_LUMA_N);
  assign dest_raw = (dest == DEST_RAW_P) | (dest == DEST_RAW_N) | (dest == DEST_BLOCK);
  assign dest_header = dest == DEST_HEADER;

  always_comb begin
    case (dest)
      DEST_HEADER: last_index = LAST_HEADER;
      DEST_LUMA_P: last_index = LAST_LUMA;
      DEST_LUMA_N: last_index = LAST_LUMA;
      DEST_BLOCK:  last_index = LAST_BLOCK;
      default:     last_index = LAST_RAW;
    endcase
  end

  assign at_last_index = index == last_index;
  assign start_match = head_data[31:0] == START_CODE;
  assign size_match = (head_data[39:32] >= 8'd2) & (head_data[39:32] <= 8'd240) & (head_data[47:40] >= 8'd2) & (head_data[47:40] <= 8'd135);
  assign hunt_match = (head_dest == DEST_HEADER) & ~head_last & start_match;
  assign discarding = discard_blocks != 16'd0;

  // Beat actions
  logic skip_beat;
  logic drop_tile;
  logic pass;
  logic header_first;
  logic header_second;
  logic header_wait;
  logic mute;
  logic out_free;

  always_comb begin
    skip_beat = 1'b0;
    drop_tile = 1'b0;
    pass = 1'b0;
    header_first = 1'b0;
    header_second = 1'b0;
    header_wait = 1'b0;
    mute = 1'b0;

    if (dropping) begin
      skip_beat = 1'b1;
    end else if (hunting & ~in_tile & ~hunt_match) begin
      skip_beat = 1'b1;
    end else if (dest_header & (index == 6'd0)) begin
      if (frames == FRAMES_MAX) begin
        header_wait = 1'b1;
      end else if (start_match & size_match & ~head_last) begin
        header_first = 1'b1;
      end else begin
        drop_tile = 1'b1;
      end
    end else if (dest_header) begin
      header_second = 1'b1;
    end else if (dest_luma) begin
      pass = 1'b1;
    end else if (dest_raw & discarding) begin
      mute = 1'b1;
    end else if (dest_raw) begin
      pass = 1'b1;
    end else begin
      drop_tile = 1'b1;
    end
  end

  assign out_free = (~luma_valid | luma_ready) & (~raw_valid | raw_ready);
  assign pop = head_valid & ~header_wait & (~pass | out_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
      in_tile <= 1'b0;
      tile_dest <= DEST_HEADER;
      beat_index <= 6'd0;
    end else if (pop) begin
      if (skip_beat) begin
        dropping <= dropping & ~head_last;
      end else if (head_last) begin
        in_tile <= 1'b0;
        beat_index <= 6'd0;
      end else if (drop_tile | at_last_index) begin
        dropping <= 1'b1;
        in_tile <= 1'b0;
        beat_index <= 6'd0;
      end else begin
        in_tile <= 1'b1;
        tile_dest <= dest;
        beat_index <= index + 6'd1;
      end
    end
  end

  // Resynchronisation after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      hunting <= 1'b1;
      discard_blocks <= 16'd0;
    end else if (pop & header_second & hunting) begin
      hunting <= 1'b0;
      discard_blocks <= header_pending;
    end else if (pop & mute & at_last_index & (dest == DEST_BLOCK)) begin
      discard_blocks <= discard_blocks - 16'd1;
    end
  end

  // Frames in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      frames <= 2'd0;
    end else if ((pop & header_second) & ~(frame_sent & (frames != 2'd0))) begin
      frames <= frames + 2'd1;
    end else if (~(pop & header_second) & frame_sent & (frames != 2'd0)) begin
      frames <= frames - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  function automatic logic [8:0] clamp_weight(input logic [8:0] weight);
    clamp_weight = (weight > WEIGHT_MAX) ? WEIGHT_MAX : weight;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= pop & header_second;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & header_first) begin
      header_width <= head_data[39:32];
      header_height <= head_data[47:40];
      header_long <= head_data[48];
      header_ratio <= head_data[67:56];
      header_lambda <= head_data[79:72];
      header_threshold <= head_data[86:80];
      header_pending <= head_data[103:88];
      header_table[134:126] <= clamp_weight(head_data[112:104]);
      header_table[143:135] <= clamp_weight(head_data[121:113]);
    end
    // The second header beat fills the other 14 weights. One process writes
    // every bit of header_table (IEEE 1800-2017, section 9.2.2.4).
    if (pop & header_second) begin
      for (int i = 0; i < 14; i++) begin
        header_table[9*i +: 9] <= clamp_weight(head_data[9*i +: 9]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame parameters tile
  // --------------------------------------------------------------------------

  // Only the first tile after an accepted header may carry the frame's
  // levels. The window opens with header_valid, in the cycle after the
  // header's last beat, and any other tile start closes it. A beat that is
  // being dropped starts no tile.
  logic tile_first;
  logic params_window;
  logic params_expected;
  logic params_take;

  assign tile_first = head_valid & ~in_tile & ~dropping;
  assign params_window = params_expected | header_valid;
  assign params_take = tile_first & params_window & (head_dest == DEST_PARAMS);

  always_ff @(posedge clk) begin
    if (reset) begin
      params_expected <= 1'b0;
    end else begin
      params_expected <= params_window & ~tile_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      params_valid <= 1'b0;
    end else begin
      params_valid <= params_take;
    end
  end

  always_ff @(posedge clk) begin
    if (params_take) begin
      params_black_current <= head_data[11:0];
      params_black_neighbour <= head_data[27:16];
    end
  end

  // --------------------------------------------------------------------------
  // Output beat register
  // --------------------------------------------------------------------------

  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      luma_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else if (out_free) begin
      luma_valid <= head_valid & pass & dest_luma;
      raw_valid <= head_valid & pass & dest_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      beat_data <= head_data;
      luma_next <= dest == DEST_LUMA_N;
      luma_beat <= index[3:0];
      raw_kind <= {dest == DEST_BLOCK, dest == DEST_RAW_N};
      raw_beat <= index;
    end
  end

  assign luma_data = beat_data;
  assign raw_data = beat_data;

endmodule
