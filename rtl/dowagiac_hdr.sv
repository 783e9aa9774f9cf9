// ============================================================================
// dowagiac_hdr.sv  Top of the HDR video reconstructor
// ============================================================================

module dowagiac_hdr #(
  parameter int SAD_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [39:0]  sync_in,
  output logic [39:0]  sync_out,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        rst_n_q;
  logic        reset;
  logic [39:0] sync_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // The sync chain keeps running through a reset.
  always_ff @(posedge clk) begin
    sync_q <= sync_in;
  end

  assign sync_out = sync_q;

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------

  logic         luma_valid;
  logic         luma_ready;
  logic         luma_next;
  logic [3:0]   luma_beat;
  logic [127:0] luma_data;

  logic         raw_valid;
  logic         raw_ready;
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
  logic         params_valid;
  logic [11:0]  params_black_current;
  logic [11:0]  params_black_neighbour;
  logic         frame_sent;

  logic         vector_valid;
  logic         vector_ready;
  logic [9:0]   vector_forward;
  logic [9:0]   vector_backward;

  logic         motion_valid;
  logic         motion_ready;
  logic [4:0]   motion_half_x;
  logic [2:0]   motion_half_y;
  logic         motion_occluded;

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
  logic         pixel_enable;

  // --------------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------------

  hdr_stream_demux u_demux (
    .clk                    (clk),
    .reset                  (reset),
    .rst_n                  (rst_n),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tdest           (s_axis_tdest),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .luma_valid             (luma_valid),
    .luma_ready             (luma_ready),
    .luma_next              (luma_next),
    .luma_beat              (luma_beat),
    .luma_data              (luma_data),
    .raw_valid              (raw_valid),
    .raw_ready              (raw_ready),
    .raw_kind               (raw_kind),
    .raw_beat               (raw_beat),
    .raw_data               (raw_data),
    .header_valid           (header_valid),
    .header_width           (header_width),
    .header_height          (header_height),
    .header_long            (header_long),
    .header_ratio           (header_ratio),
    .header_lambda          (header_lambda),
    .header_threshold       (header_threshold),
    .header_table           (header_table),
    .params_valid           (params_valid),
    .params_black_current   (params_black_current),
    .params_black_neighbour (params_black_neighbour),
    .frame_sent             (frame_sent)
  );

  // --------------------------------------------------------------------------
  // Motion path
  // --------------------------------------------------------------------------

  hdr_motion_search #(
    .SAD_ENGINES (SAD_ENGINES)
  ) u_search (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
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

  hdr_vector_filter u_filter (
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

  // --------------------------------------------------------------------------
  // Pixel path
  // --------------------------------------------------------------------------

  // Open in reset so that the gated registers see the reset edges.
  assign pixel_enable = pixel_busy | merge_busy | reset;

  hdr_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_enable),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  hdr_interpolator u_interpolator (
    .clk              (clk),
    .pixel_clk        (pixel_clk),
    .reset            (reset),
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
    .clk                    (clk),
    .pixel_clk              (pixel_clk),
    .reset                  (reset),
    .pixel_valid            (pixel_valid),
    .pixel_current          (pixel_current),
    .pixel_interp           (pixel_interp),
    .pixel_occluded         (pixel_occluded),
    .pixel_block_last       (pixel_block_last),
    .pixel_frame_last       (pixel_frame_last),
    .pixel_space            (pixel_space),
    .merge_busy             (merge_busy),
    .header_valid           (header_valid),
    .header_long            (header_long),
    .header_ratio           (header_ratio),
    .header_table           (header_table),
    .params_valid           (params_valid),
    .params_black_current   (params_black_current),
    .params_black_neighbour (params_black_neighbour),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tuser           (m_axis_tuser),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .frame_sent             (frame_sent)
  );

endmodule
