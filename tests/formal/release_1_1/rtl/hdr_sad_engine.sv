// ============================================================================
// hdr_sad_engine.sv  Reference strip, SAD pipeline and best compare
// ============================================================================

module hdr_sad_engine (
  input  logic        clk,
  input  logic        reset,

  input  logic [2:0]  strip_op,

  input  logic        refill_valid,
  input  logic [1:0]  refill_pair,
  input  logic [1:0]  refill_band,
  input  logic [63:0] refill_even,
  input  logic [63:0] refill_odd,

  input  logic        stage_valid,
  input  logic [1:0]  stage_band,
  input  logic [63:0] stage_data,

  input  logic        block_valid,
  input  logic        block_buffer,
  input  logic [1:0]  block_pair,
  input  logic [63:0] block_even,
  input  logic [63:0] block_odd,

  input  logic        candidate_valid,
  input  logic        candidate_first,
  input  logic        candidate_last,
  input  logic        candidate_buffer,
  input  logic        candidate_direction,
  input  logic [5:0]  candidate_dx,
  input  logic [3:0]  candidate_dy,
  input  logic [7:0]  candidate_lambda,

  output logic        result_valid,
  output logic        result_direction,
  output logic [14:0] result_cost,
  output logic [4:0]  result_length,
  output logic [8:0]  result_index,
  output logic [9:0]  result_vector
);

  // --------------------------------------------------------------------------
  // Strip operations
  // --------------------------------------------------------------------------

  localparam logic [2:0] OP_DOWN          = 3'd1;
  localparam logic [2:0] OP_UP            = 3'd2;
  localparam logic [2:0] OP_SHIFT_ALIGNED = 3'd3;
  localparam logic [2:0] OP_SHIFT_TURNED  = 3'd4;

  localparam int ROWS = 20;

  // --------------------------------------------------------------------------
  // Reference strip and staging column
  // --------------------------------------------------------------------------

  // Row i of the strip holds luma row y0 - 6 + i before any rotation. A down
  // sweep rotates row i + 1 into row i, so rows 0 to 7 are always the window.
  logic [ROWS-1:0][7:0][7:0] strip;
  logic [ROWS-1:0][7:0]      stage;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (refill_valid && refill_pair == 2'(column / 2) && refill_band == 2'((row + 2) / 8)) begin
          if (column % 2 == 0) begin
            strip[row][column] <= refill_even[8 * ((row + 2) % 8) +: 8];
          end else begin
            strip[row][column] <= refill_odd[8 * ((row + 2) % 8) +: 8];
          end
        end else begin
          case (strip_op)
            OP_DOWN: strip[row][column] <= strip[(row + 1) % ROWS][column];
            OP_UP: strip[row][column] <= strip[(row + ROWS - 1) % ROWS][column];
            OP_SHIFT_ALIGNED: begin
              if (column < 7) begin
                strip[row][column] <= strip[row][(column + 1) % 8];
              end else begin
                strip[row][column] <= stage[row];
              end
            end
            OP_SHIFT_TURNED: begin
              if (column < 7) begin
                strip[row][column] <= strip[row][(column + 1) % 8];
              end else begin
                strip[row][column] <= stage[(row + 12) % ROWS];
              end
            end
            default: strip[row][column] <= strip[row][column];
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (stage_valid && stage_band == 2'((row + 2) / 8)) begin
        stage[row] <= stage_data[8 * ((row + 2) % 8) +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Current blocks
  // --------------------------------------------------------------------------

  logic [1:0][7:0][7:0][7:0] current;

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int column = 0; column < 8; column++) begin
        if (block_valid && block_buffer == 1'(buffer) && block_pair == 2'(column / 2)) begin
          for (int row = 0; row < 8; row++) begin
            if (column % 2 == 0) begin
              current[buffer][row][column] <= block_even[8 * row +: 8];
            end else begin
              current[buffer][row][column] <= block_odd[8 * row +: 8];
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: absolute differences
  // --------------------------------------------------------------------------

  logic [7:0][7:0][7:0] difference;
  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  logic                 s1_direction;
  logic [9:0]           s1_vector;
  logic [4:0]           s1_length;
  logic [8:0]           s1_index;
  logic [7:0]           s1_lambda;

  logic [4:0] dx_magnitude;
  logic [3:0] dy_magnitude;

  assign dx_magnitude = candidate_dx[5] ? 5'(-candidate_dx) : candidate_dx[4:0];
  assign dy_magnitude = candidate_dy[3] ? 4'(-candidate_dy) : candidate_dy;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (strip[row][column] >= current[candidate_buffer][row][column]) begin
          difference[row][column] <= strip[row][column] - current[candidate_buffer][row][column];
        end else begin
          difference[row][column] <= current[candidate_buffer][row][column] - strip[row][column];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= candidate_first;
    s1_last <= candidate_last;
    s1_direction <= candidate_direction;
    s1_vector <= {candidate_dy, candidate_dx};
    s1_length <= 5'(dx_magnitude) + 5'(dy_magnitude);
    s1_index <= 9'(({{5{candidate_dy[3]}}, candidate_dy} + 9'd6) * 9'd33) + 9'({{3{candidate_dx[5]}}, candidate_dx} + 9'd16);
    s1_lambda <= candidate_lambda;
  end

  // --------------------------------------------------------------------------
  // Stage 2: row sums and length penalty
  // --------------------------------------------------------------------------

  logic [7:0][10:0] row_sum;
  logic [12:0]      s2_penalty;
  logic             s2_valid;
  logic             s2_first;
  logic             s2_last;
  logic             s2_direction;
  logic [9:0]       s2_vector;
  logic [4:0]       s2_length;
  logic [8:0]       s2_index;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      row_sum[row] <= 11'(difference[row][0]) + 11'(difference[row][1]) + 11'(difference[row][2]) + 11'(difference[row][3]) + 11'(difference[row][4]) + 11'(difference[row][5]) + 11'(difference[row][6]) + 11'(difference[row][7]);
    end
    s2_penalty <= 13'(s1_lambda) * 13'(s1_length);
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_direction <= s1_direction;
    s2_vector <= s1_vector;
    s2_length <= s1_length;
    s2_index <= s1_index;
  end

  // --------------------------------------------------------------------------
  // Stage 3: block sum plus penalty
  // --------------------------------------------------------------------------

  logic [14:0] s3_cost;
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic        s3_direction;
  logic [9:0]  s3_vector;
  logic [4:0]  s3_length;
  logic [8:0]  s3_index;

  always_ff @(posedge clk) begin
    s3_cost <= 15'(row_sum[0]) + 15'(row_sum[1]) + 15'(row_sum[2]) + 15'(row_sum[3]) + 15'(row_sum[4]) + 15'(row_sum[5]) + 15'(row_sum[6]) + 15'(row_sum[7]) + 15'(s2_penalty);
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_direction <= s2_direction;
    s3_vector <= s2_vector;
    s3_length <= s2_length;
    s3_index <= s2_index;
  end

  // --------------------------------------------------------------------------
  // Valid flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= candidate_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: running best
  // --------------------------------------------------------------------------

  // The key orders by cost, then length, then raster index, so one compare
  // of the concatenation gives every tie-break.
  logic [14:0] best_cost;
  logic [4:0]  best_length;
  logic [8:0]  best_index;
  logic [9:0]  best_vector;
  logic        take;
  logic [14:0] next_cost;
  logic [4:0]  next_length;
  logic [8:0]  next_index;
  logic [9:0]  next_vector;

  assign take = s3_first || ({s3_cost, s3_length, s3_index} < {best_cost, best_length, best_index});
  assign next_cost = take ? s3_cost : best_cost;
  assign next_length = take ? s3_length : best_length;
  assign next_index = take ? s3_index : best_index;
  assign next_vector = take ? s3_vector : best_vector;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      best_cost <= next_cost;
      best_length <= next_length;
      best_index <= next_index;
      best_vector <= next_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_last) begin
      result_direction <= s3_direction;
      result_cost <= next_cost;
      result_length <= next_length;
      result_index <= next_index;
      result_vector <= next_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s3_valid && s3_last;
    end
  end

endmodule
