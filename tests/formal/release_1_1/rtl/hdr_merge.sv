// ============================================================================
// hdr_merge.sv  Exposure blend, U16.4 rounding and output queue
// ============================================================================

module hdr_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         pixel_clk,

  input  logic         pixel_valid,
  input  logic [11:0]  pixel_current,
  input  logic [11:0]  pixel_interp,
  input  logic         pixel_occluded,
  input  logic         pixel_block_last,
  input  logic         pixel_frame_last,
  output logic         pixel_space,

  input  logic         header_valid,
  input  logic         header_long,
  input  logic [11:0]  header_ratio,
  input  logic [143:0] header_table,

  input  logic         params_valid,
  input  logic [11:0]  params_black_current,
  input  logic [11:0]  params_black_neighbour,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         frame_sent,
  output logic         merge_busy
);

  localparam int QUEUE_DEPTH = 16;
  localparam int STAGES = 6;

  // The queue and the port register hold three pixels a beat. Two places are
  // kept back for the single-pixel last beat of a block.
  localparam int PENDING_LIMIT = 3 * (QUEUE_DEPTH + 1) - 2 - 32;

  // ==========================================================================
  // Header queue
  // ==========================================================================

  logic         queue_long [3];
  logic [11:0]  queue_ratio [3];
  logic [143:0] queue_table [3];
  logic [11:0]  queue_black_current [3];
  logic [11:0]  queue_black_neighbour [3];
  logic [1:0]   queue_head;
  logic [1:0]   queue_count;
  logic [1:0]   queue_tail;
  logic [1:0]   queue_newest;
  logic         queue_pop;

  always_comb begin
    logic [2:0] position;
    position = {1'b0, queue_head} + {1'b0, queue_count};
    queue_tail = (position >= 3'd3) ? 2'(position - 3'd3) : position[1:0];
  end

  assign queue_newest = (queue_tail == 2'd0) ? 2'd2 : queue_tail - 2'd1;

  assign queue_pop = pixel_valid & pixel_frame_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_count <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        queue_long[i] <= 1'b0;
        queue_ratio[i] <= 12'd0;
        queue_table[i] <= 144'd0;
      end
    end else begin
      if (header_valid) begin
        queue_long[queue_tail] <= header_long;
        queue_ratio[queue_tail] <= header_ratio;
        queue_table[queue_tail] <= header_table;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, header_valid} - {1'b0, queue_pop};
    end
  end

  // The levels are queue fields on clk as well. The pixel clock has no edge
  // while the pixel path is idle, which is when a header and its parameters
  // tile usually arrive. The parameters tile follows its header by at least
  // one cycle, so the newest entry is already counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 3; i++) begin
        queue_black_current[i] <= 12'd0;
        queue_black_neighbour[i] <= 12'd0;
      end
    end else if (header_valid) begin
      queue_black_current[queue_tail] <= 12'd0;
      queue_black_neighbour[queue_tail] <= 12'd0;
    end else if (params_valid) begin
      queue_black_current[queue_newest] <= params_black_current;
      queue_black_neighbour[queue_newest] <= params_black_neighbour;
    end
  end

  // ==========================================================================
  // Stage valid flags
  // ==========================================================================

  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_block_last;
  logic [STAGES:1] stage_frame_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_block_last <= '0;
      stage_frame_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], pixel_valid};
      stage_block_last <= {stage_block_last[STAGES-1:1], pixel_valid & pixel_block_last};
      stage_frame_last <= {stage_frame_last[STAGES-1:1], pixel_valid & pixel_frame_last};
    end
  end

  assign merge_busy = pixel_valid | (|stage_valid);

  // ==========================================================================
  // Arithmetic pipeline
  // ==========================================================================

  // Data registers run on pixel_clk without reset. The valid flags above stay
  // on clk, so merge_busy covers every edge at which a stage must load.

  // Weight lookup
  logic        current_long;
  logic [11:0] ratio;
  logic [11:0] long_pixel;
  logic [11:0] short_pixel;
  logic [143:0] table_row;
  logic [8:0]  weight;
  logic [11:0] black_current;
  logic [11:0] black_neighbour;
  logic [11:0] current_level;
  logic [11:0] interp_level;

  assign current_long = (queue_head == 2'd2) ? queue_long[2] : (queue_head == 2'd1) ? queue_long[1] : queue_long[0];
  assign ratio = (queue_head == 2'd2) ? queue_ratio[2] : (queue_head == 2'd1) ? queue_ratio[1] : queue_ratio[0];
  assign long_pixel = current_long ? pixel_current : pixel_interp;
  assign short_pixel = current_long ? pixel_interp : pixel_current;
  assign table_row = (queue_head == 2'd2) ? queue_table[2] : (queue_head == 2'd1) ? queue_table[1] : queue_table[0];
  assign weight = table_row[9 * long_pixel[11:8] +: 9];

  // Black level, clipped at zero
  assign black_current = (queue_head == 2'd2) ? queue_black_current[2] : (queue_head == 2'd1) ? queue_black_current[1] : queue_black_current[0];
  assign black_neighbour = (queue_head == 2'd2) ? queue_black_neighbour[2] : (queue_head == 2'd1) ? queue_black_neighbour[1] : queue_black_neighbour[0];
  assign current_level = (pixel_current > black_current) ? pixel_current - black_current : 12'd0;
  assign interp_level = (pixel_interp > black_neighbour) ? pixel_interp - black_neighbour : 12'd0;

  logic [11:0] long_1;
  logic [11:0] short_1;
  logic [11:0] ratio_1;
  logic [8:0]  weight_1;
  logic [8:0]  complement_1;
  logic        occluded_1;
  logic        current_long_1;

  always_ff @(posedge pixel_clk) begin
    if (pixel_valid) begin
      long_1 <= current_long ? current_level : interp_level;
      short_1 <= current_long ? interp_level : current_level;
      ratio_1 <= ratio;
      weight_1 <= weight;
      complement_1 <= 9'd256 - weight;
      occluded_1 <= pixel_occluded;
      current_long_1 <= current_long;
    end
  end

  // Partial products
  logic [17:0] scaled_low_2;
  logic [17:0] scaled_high_2;
  logic [14:0] weighted_low_2;
  logic [14:0] weighted_high_2;
  logic [11:0] long_2;
  logic [8:0]  complement_2;
  logic        occluded_2;
  logic        current_long_2;

  always_ff @(posedge pixel_clk) begin
    if (stage_valid[1]) begin
      scaled_low_2 <= short_1 * ratio_1[5:0];
      scaled_high_2 <= short_1 * ratio_1[11:6];
      weighted_low_2 <= weight_1 * long_1[5:0];
      weighted_high_2 <= weight_1 * long_1[11:6];
      long_2 <= long_1;
      complement_2 <= complement_1;
      occluded_2 <= occluded_1;
      current_long_2 <= current_long_1;
    end
  end

  // S g and w L
  logic [23:0] scaled_3;
  logic [20:0] weighted_3;
  logic [11:0] long_3;
  logic [8:0]  complement_3;
  logic        occluded_3;
  logic        current_long_3;

  always_ff @(posedge pixel_clk) begin
    if (stage_valid[2]) begin
      scaled_3 <= {6'd0, scaled_low_2} + {scaled_high_2, 6'd0};
      weighted_3 <= {6'd0, weighted_low_2} + {weighted_high_2, 6'd0};
      long_3 <= long_2;
      complement_3 <= complement_2;
      occluded_3 <= occluded_2;
      current_long_3 <= current_long_2;
    end
  end

  // (256 - w) S g in parts, occluded output
  logic [24:0] scaled_rounded;
  logic [27:0] blend_low_4;
  logic [27:0] blend_high_4;
  logic [23:0] blend_top_4;
  logic [20:0] weighted_4;
  logic [19:0] occluded_out_4;
  logic        occluded_4;

  assign scaled_rounded = {1'b0, scaled_3} + 25'd8;

  always_ff @(posedge pixel_clk) begin
    if (stage_valid[3]) begin
      blend_low_4 <= scaled_3 * complement_3[3:0];
      blend_high_4 <= scaled_3 * complement_3[7:4];
      blend_top_4 <= complement_3[8] ? scaled_3 : 24'd0;
      weighted_4 <= weighted_3;
      occluded_4 <= occluded_3;
      if (current_long_3) begin
        occluded_out_4 <= {4'd0, long_3, 4'd0};
      end else if (scaled_rounded[24]) begin
        occluded_out_4 <= 20'hF_FFFF;
      end else begin
        occluded_out_4 <= scaled_rounded[23:4];
      end
    end
  end

  // Two partial sums, rounding constant included
  logic [32:0] sum_low_5;
  logic [32:0] sum_high_5;
  logic [19:0] occluded_out_5;
  logic        occluded_5;

  always_ff @(posedge pixel_clk) begin
    if (stage_valid[4]) begin
      sum_low_5 <= {4'd0, weighted_4, 8'd0} + {5'd0, blend_low_4} + 33'd2048;
      sum_high_5 <= {1'b0, blend_high_4, 4'd0} + {1'b0, blend_top_4, 8'd0};
      occluded_out_5 <= occluded_out_4;
      occluded_5 <= occluded_4;
    end
  end

  // Final sum and saturation
  logic [32:0] sum;
  logic [19:0] out_6;

  assign sum = sum_low_5 + sum_high_5;

  always_ff @(posedge pixel_clk) begin
    if (stage_valid[5]) begin
      if (occluded_5) begin
        out_6 <= occluded_out_5;
      end else if (sum[32]) begin
        out_6 <= 20'hF_FFFF;
      end else begin
        out_6 <= sum[31:12];
      end
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic [1:0]  pack_lane;
  logic [19:0] pack_first;
  logic [19:0] pack_second;
  logic        pack_write;
  logic [62:0] pack_beat;
  logic        first_beat;
  logic [59:0] pack_data;

  assign pack_write = stage_valid[STAGES] & ((pack_lane == 2'd2) | stage_block_last[STAGES]);

  always_comb begin
    case (pack_lane)
      2'd0:    pack_data = {40'd0, out_6};
      2'd1:    pack_data = {20'd0, out_6, pack_first};
      default: pack_data = {out_6, pack_second, pack_first};
    endcase
  end

  assign pack_beat = {stage_frame_last[STAGES], first_beat, stage_block_last[STAGES], pack_data};

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && pack_lane == 2'd0) begin
      pack_first <= out_6;
    end
    if (stage_valid[STAGES] && pack_lane == 2'd1) begin
      pack_second <= out_6;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_lane <= 2'd0;
      first_beat <= 1'b1;
    end else if (stage_valid[STAGES]) begin
      if (pack_write) begin
        pack_lane <= 2'd0;
        first_beat <= stage_frame_last[STAGES];
      end else begin
        pack_lane <= pack_lane + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [62:0] queue_beat [QUEUE_DEPTH];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [4:0]  beat_count;
  logic        port_load;
  logic        port_frame_last;

  assign port_load = (beat_count != 5'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (pack_write) begin
      queue_beat[write_pointer] <= pack_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      m_axis_tdata <= {4'd0, queue_beat[read_pointer][59:0]};
      m_axis_tlast <= queue_beat[read_pointer][60];
      m_axis_tuser <= queue_beat[read_pointer][61];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      beat_count <= 5'd0;
      m_axis_tvalid <= 1'b0;
      port_frame_last <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      if (pack_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (port_load) begin
        read_pointer <= read_pointer + 4'd1;
        m_axis_tvalid <= 1'b1;
        port_frame_last <= queue_beat[read_pointer][62];
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      beat_count <= beat_count + {4'd0, pack_write} - {4'd0, port_load};
      frame_sent <= m_axis_tvalid & m_axis_tready & port_frame_last;
    end
  end

  // ==========================================================================
  // Room for the interpolator
  // ==========================================================================

  logic [3:0] stage_pixels;
  logic [4:0] port_beats;
  logic [7:0] pending;

  always_comb begin
    stage_pixels = {3'd0, pixel_valid};
    for (int i = 1; i <= STAGES; i++) begin
      stage_pixels = stage_pixels + {3'd0, stage_valid[i]};
    end
  end

  assign port_beats = beat_count + {4'd0, m_axis_tvalid};
  assign pending = {4'd0, stage_pixels} + {6'd0, pack_lane} + {2'd0, port_beats, 1'b0} + {3'd0, port_beats};

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_space <= 1'b0;
    end else begin
      pixel_space <= (pending <= 8'(PENDING_LIMIT));
    end
  end

endmodule
