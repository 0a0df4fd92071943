// ============================================================================
// fme_cost.sv
// Partition cost accumulation, rate and best-candidate update
// ============================================================================

module fme_cost
  import fme_pkg::*;
#(
  parameter int SATD_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Macroblock
  input  logic                      mb_start,
  input  logic [7:0]                lambda,
  input  vec_t [4:0]                mvp,

  // Pass description, written when the lanes start a pass
  input  logic                      pass_write,
  input  logic                      pass_parity,
  input  vec_t                      pass_centre,
  input  logic [2:0]                pass_partition,
  input  logic                      pass_base,
  input  logic                      pass_quarter,
  input  logic                      pass_wide,
  input  logic                      pass_last,

  // Block tags at issue
  input  logic [SATD_LANES-1:0]     issue_valid,
  input  logic [4*SATD_LANES-1:0]   issue_candidate,
  input  logic [2*SATD_LANES-1:0]   issue_column,
  input  logic [1:0]                issue_block_row,
  input  logic                      issue_parity,

  // Lane results
  input  logic [SATD_LANES-1:0]     satd_valid,
  input  logic [18*SATD_LANES-1:0]  satd,

  output logic [4:0]                decided,
  output logic                      mb_done,
  output part_result_t [4:0]        best
);

  localparam int DEPTH = 4;
  localparam int SPAN  = (SATD_LANES == 2) ? 1 : 2;

  localparam logic [1:0] GROUP_SINGLE = 2'd0;
  localparam logic [1:0] GROUP_MIDDLE = 2'd1;
  localparam logic [1:0] GROUP_END    = 2'd2;

  // Candidate offsets in evaluation order, x then y
  function automatic logic signed [1:0] offset_x(input logic [3:0] index);
    case (index)
      4'd1, 4'd4, 4'd6: return -2'sd1;
      4'd3, 4'd5, 4'd8: return 2'sd1;
      default:          return 2'sd0;
    endcase
  endfunction

  function automatic logic signed [1:0] offset_y(input logic [3:0] index);
    case (index)
      4'd1, 4'd2, 4'd3: return -2'sd1;
      4'd6, 4'd7, 4'd8: return 2'sd1;
      default:          return 2'sd0;
    endcase
  endfunction

  function automatic logic [4:0] bit_length(input logic signed [16:0] value);
    logic [16:0] magnitude;
    magnitude = value[16] ? 17'(-value) : 17'(value);
    for (int b = 16; b >= 0; b--) begin
      if (magnitude[b]) begin
        return 5'(b + 1);
      end
    end
    return 5'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Pass descriptions
  // --------------------------------------------------------------------------

  vec_t       centres    [2];
  logic [2:0] partitions [2];
  logic       bases      [2];
  logic       quarters   [2];
  logic       wides     [2];
  logic       lasts      [2];

  logic pass_clk;

  fme_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_write),
    .test_enable (test_mode),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    centres[pass_parity]    <= pass_centre;
    partitions[pass_parity] <= pass_partition;
    bases[pass_parity]      <= pass_base;
    quarters[pass_parity]   <= pass_quarter;
    wides[pass_parity]     <= pass_wide;
    lasts[pass_parity]      <= pass_last;
  end

  // --------------------------------------------------------------------------
  // Tag delay to the lane outputs
  // --------------------------------------------------------------------------

  logic [SATD_LANES-1:0]   tag_valid     [DEPTH];
  logic [4*SATD_LANES-1:0] tag_candidate [DEPTH];
  logic [2*SATD_LANES-1:0] tag_column    [DEPTH];
  logic [1:0]              tag_row       [DEPTH];
  logic                    tag_parity    [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < DEPTH; d++) begin
        tag_valid[d] <= '0;
      end
    end else begin
      tag_valid[0] <= issue_valid;
      for (int d = 1; d < DEPTH; d++) begin
        tag_valid[d] <= tag_valid[d - 1];
      end
    end
  end

  for (genvar d = 0; d < DEPTH; d++) begin : g_tag
    logic                    tag_clk;
    logic [4*SATD_LANES-1:0] stage_candidate;
    logic [2*SATD_LANES-1:0] stage_column;
    logic [1:0]              stage_row;
    logic                    stage_parity;

    assign tag_candidate[d] = stage_candidate;
    assign tag_column[d]    = stage_column;
    assign tag_row[d]       = stage_row;
    assign tag_parity[d]    = stage_parity;

    fme_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((d == 0) ? (|issue_valid) : (|tag_valid[d - 1])),
      .test_enable (test_mode),
      .gated_clk   (tag_clk)
    );

    if (d == 0) begin : g_first
      always_ff @(posedge tag_clk) begin
        stage_candidate <= issue_candidate;
        stage_column    <= issue_column;
        stage_row       <= issue_block_row;
        stage_parity    <= issue_parity;
      end
    end else begin : g_next
      always_ff @(posedge tag_clk) begin
        stage_candidate <= tag_candidate[d - 1];
        stage_column    <= tag_column[d - 1];
        stage_row       <= tag_row[d - 1];
        stage_parity    <= tag_parity[d - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  // Each candidate has a total and a sum for the left and the right half of
  // the block row. The base layer pass decides P1 and P2 from the halves
  // after block row 1, restarts them, and decides P3, P4 and P0 after block
  // row 3. A group of three lanes can span two candidates.

  logic [20:0] total       [9];
  logic [19:0] halves      [9][2];
  logic [20:0] total_read  [16];
  logic [19:0] halves_read [16][2];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      total_read[c]     = (c < 9) ? total[c] : 21'd0;
      halves_read[c][0] = (c < 9) ? halves[c][0] : 20'd0;
      halves_read[c][1] = (c < 9) ? halves[c][1] : 20'd0;
    end
  end

  logic [SATD_LANES-1:0]   valid;
  logic [1:0]              block_row;
  logic                    parity;
  logic                    wide;
  logic                    base;
  logic [3:0]              first_candidate;

  assign valid           = tag_valid[DEPTH-1] & satd_valid;
  assign block_row       = tag_row[DEPTH-1];
  assign parity          = tag_parity[DEPTH-1];
  assign wide           = wides[parity];
  assign base            = bases[parity];
  assign first_candidate = tag_candidate[DEPTH-1][3:0];

  logic [20:0] total_next  [SPAN];
  logic [19:0] halves_next [SPAN][2];
  logic        complete;
  logic [3:0]  complete_candidate;
  logic        complete_span;

  always_comb begin
    complete           = 1'b0;
    complete_candidate = 4'd0;
    complete_span      = 1'b0;
    for (int j = 0; j < SPAN; j++) begin
      logic [20:0] total_sum;
      logic [19:0] half_sum [2];
      logic        total_init;
      logic        half_init [2];
      total_sum    = 21'd0;
      half_sum[0]  = 20'd0;
      half_sum[1]  = 20'd0;
      total_init   = 1'b0;
      half_init[0] = 1'b0;
      half_init[1] = 1'b0;
      for (int l = 0; l < SATD_LANES; l++) begin
        logic [3:0] candidate;
        logic [1:0] column;
        logic       half;
        candidate = tag_candidate[DEPTH-1][4*l +: 4];
        column    = tag_column[DEPTH-1][2*l +: 2];
        half      = wide & column[1];
        if (valid[l] && candidate == first_candidate + 4'(j)) begin
          total_sum      = total_sum + 21'(satd[18*l +: 18]);
          half_sum[half] = half_sum[half] + 20'(satd[18*l +: 18]);
          if (block_row == 2'd0 && column == 2'd0) begin
            total_init = 1'b1;
          end
          if ((block_row == 2'd0 || (base && block_row == 2'd2)) && column[0] == 1'b0 && (column[1] == 1'b0 || wide)) begin
            half_init[half] = 1'b1;
          end
        end
      end
      total_next[j]     = (total_init ? 21'd0 : total_read[first_candidate + 4'(j)]) + total_sum;
      halves_next[j][0] = (half_init[0] ? 20'd0 : halves_read[first_candidate + 4'(j)][0]) + half_sum[0];
      halves_next[j][1] = (half_init[1] ? 20'd0 : halves_read[first_candidate + 4'(j)][1]) + half_sum[1];
    end
    for (int l = 0; l < SATD_LANES; l++) begin
      logic [1:0] column;
      logic       decision_row;
      column       = tag_column[DEPTH-1][2*l +: 2];
      decision_row = base ? block_row[0] : (block_row == (wide ? 2'd3 : 2'd1));
      if (valid[l] && column == (wide ? 2'd3 : 2'd1) && decision_row) begin
        complete           = 1'b1;
        complete_candidate = tag_candidate[DEPTH-1][4*l +: 4];
        complete_span      = complete_candidate != first_candidate;
      end
    end
  end

  for (genvar c = 0; c < 9; c++) begin : g_accumulator
    logic accumulator_clk;
    logic hit;

    assign hit = (|valid) && (5'(c) >= {1'b0, first_candidate}) && (5'(c) < {1'b0, first_candidate} + 5'(SPAN));

    fme_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (test_mode),
      .gated_clk   (accumulator_clk)
    );

    logic [20:0] stored_total;
    logic [19:0] stored_left;
    logic [19:0] stored_right;

    assign total[c]     = stored_total;
    assign halves[c][0] = stored_left;
    assign halves[c][1] = stored_right;

    if (SPAN > 1) begin : g_two
      logic hit_span;

      assign hit_span = c != first_candidate;

      always_ff @(posedge accumulator_clk) begin
        stored_total <= total_next[hit_span];
        stored_left  <= halves_next[hit_span][0];
        stored_right <= halves_next[hit_span][1];
      end
    end else begin : g_one
      always_ff @(posedge accumulator_clk) begin
        stored_total <= total_next[0];
        stored_left  <= halves_next[0][0];
        stored_right <= halves_next[0][1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate vector of the completing block
  // --------------------------------------------------------------------------

  vec_t vector_next;

  always_comb begin
    logic [3:0]          index;
    logic signed [15:0]  step_x;
    logic signed [15:0]  step_y;
    index  = quarters[parity] ? complete_candidate + 4'd1 : complete_candidate;
    step_x = 16'(offset_x(index));
    step_y = 16'(offset_y(index));
    if (!quarters[parity]) begin
      step_x = step_x <<< 1;
      step_y = step_y <<< 1;
    end
    vector_next.x = centres[parity].x + step_x;
    vector_next.y = centres[parity].y + step_y;
  end

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  logic        event_valid;
  vec_t        event_vector;
  logic [20:0] event_total;
  logic [19:0] event_first;
  logic [19:0] event_second;
  logic [1:0]  event_group;
  logic [2:0]  event_partition;
  logic        event_half_done;
  logic        event_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= complete;
    end
  end

  logic complete_index;
  logic event_clk;

  assign complete_index = (SPAN > 1) && complete_span;

  fme_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (test_mode),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_vector    <= vector_next;
    event_total     <= total_next[complete_index];
    event_first     <= halves_next[complete_index][0];
    event_second    <= halves_next[complete_index][1];
    event_group     <= !base ? GROUP_SINGLE : (block_row == 2'd1 ? GROUP_MIDDLE : GROUP_END);
    event_partition <= partitions[parity];
    event_half_done <= !base && !quarters[parity] && complete_candidate == 4'd8;
    event_done      <= lasts[parity] && complete_candidate == (quarters[parity] ? 4'd7 : 4'd8);
  end

  // --------------------------------------------------------------------------
  // Vector difference
  // --------------------------------------------------------------------------

  vec_t [7:0]          predictors;
  logic [2:0]          difference_valid;
  logic [2:0]          difference_partition [3];
  logic [20:0]         difference_satd      [3];
  logic signed [16:0]  difference_x         [3];
  logic signed [16:0]  difference_y         [3];
  logic                difference_half_done;
  logic                difference_done;

  assign predictors = {96'd0, mvp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= '0;
    end else if (!event_valid) begin
      difference_valid <= '0;
    end else begin
      case (event_group)
        GROUP_SINGLE: difference_valid <= 3'b001;
        GROUP_MIDDLE: difference_valid <= 3'b011;
        default:      difference_valid <= 3'b111;
      endcase
    end
  end

  logic difference_clk;

  fme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (test_mode),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    logic [2:0]  partition [3];
    logic [20:0] cost      [3];
    case (event_group)
      GROUP_SINGLE: begin
        partition[0] = event_partition;
        cost[0]      = event_total;
        partition[1] = 3'd0;
        cost[1]      = 21'd0;
        partition[2] = 3'd0;
        cost[2]      = 21'd0;
      end
      GROUP_MIDDLE: begin
        partition[0] = 3'd1;
        cost[0]      = 21'(event_first);
        partition[1] = 3'd2;
        cost[1]      = 21'(event_second);
        partition[2] = 3'd0;
        cost[2]      = 21'd0;
      end
      default: begin
        partition[0] = 3'd3;
        cost[0]      = 21'(event_first);
        partition[1] = 3'd4;
        cost[1]      = 21'(event_second);
        partition[2] = 3'd0;
        cost[2]      = event_total;
      end
    endcase
    for (int k = 0; k < 3; k++) begin
      difference_partition[k] <= partition[k];
      difference_satd[k]      <= cost[k];
      difference_x[k]         <= 17'(event_vector.x) - 17'(predictors[partition[k]].x);
      difference_y[k]         <= 17'(event_vector.y) - 17'(predictors[partition[k]].y);
    end
    difference_half_done <= event_half_done;
    difference_done      <= event_done;
  end

  // --------------------------------------------------------------------------
  // Rate
  // --------------------------------------------------------------------------

  logic [2:0]  rate_valid;
  logic [2:0]  rate_partition [3];
  logic [20:0] rate_satd      [3];
  logic [6:0]  rate_bits      [3];
  logic        rate_half_done;
  logic        rate_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid <= '0;
    end else begin
      rate_valid <= difference_valid;
    end
  end

  logic rate_clk;

  fme_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (|difference_valid),
    .test_enable (test_mode),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    for (int k = 0; k < 3; k++) begin
      rate_partition[k] <= difference_partition[k];
      rate_satd[k]      <= difference_satd[k];
      rate_bits[k]      <= {1'b0, bit_length(difference_x[k]), 1'b0} + {1'b0, bit_length(difference_y[k]), 1'b0} + 7'd2;
    end
    rate_half_done <= difference_half_done;
    rate_done      <= difference_done;
  end

  // --------------------------------------------------------------------------
  // Rate weight
  // --------------------------------------------------------------------------

  logic [2:0]  weight_valid;
  logic [2:0]  weight_partition [3];
  logic [20:0] weight_satd      [3];
  logic [14:0] weight_product   [3];
  logic        weight_half_done;
  logic        weight_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= '0;
    end else begin
      weight_valid <= rate_valid;
    end
  end

  logic weight_clk;

  fme_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (|rate_valid),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int k = 0; k < 3; k++) begin
      weight_partition[k] <= rate_partition[k];
      weight_satd[k]      <= rate_satd[k];
      weight_product[k]   <= 15'(lambda * rate_bits[k]);
    end
    weight_half_done <= rate_half_done;
    weight_done      <= rate_done;
  end

  // --------------------------------------------------------------------------
  // Cost
  // --------------------------------------------------------------------------

  logic [2:0]  cost_valid;
  logic [2:0]  cost_partition [3];
  logic [23:0] cost_value     [3];
  logic        cost_half_done;
  logic        cost_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= '0;
    end else begin
      cost_valid <= weight_valid;
    end
  end

  logic cost_clk;

  fme_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (|weight_valid),
    .test_enable (test_mode),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    for (int k = 0; k < 3; k++) begin
      cost_partition[k] <= weight_partition[k];
      cost_value[k]     <= 24'(weight_satd[k]) + 24'(weight_product[k]);
    end
    cost_half_done <= weight_half_done;
    cost_done      <= weight_done;
  end

  // --------------------------------------------------------------------------
  // Compare and update
  // --------------------------------------------------------------------------

  logic [4:0]  best_valid;
  vec_t        difference_vector;
  vec_t        rate_vector;
  vec_t        weight_vector;
  vec_t        cost_vector;

  logic vector_clk;

  fme_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (event_valid | (|difference_valid) | (|rate_valid) | (|weight_valid)),
    .test_enable (test_mode),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    difference_vector <= event_vector;
    rate_vector       <= difference_vector;
    weight_vector     <= rate_vector;
    cost_vector       <= weight_vector;
  end

  for (genvar p = 0; p < 5; p++) begin : g_best
    logic        take;
    logic [23:0] candidate_cost;

    always_comb begin
      take           = 1'b0;
      candidate_cost = 24'd0;
      for (int k = 0; k < 3; k++) begin
        if (cost_valid[k] && cost_partition[k] == 3'(p)) begin
          candidate_cost = cost_value[k];
          take           = !best_valid[p] || cost_value[k] < best[p].cost;
        end
      end
    end

    logic best_clk;

    fme_clock_gate u_best_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (test_mode),
      .gated_clk   (best_clk)
    );

    part_result_t stored_best;

    assign best[p] = stored_best;

    always_ff @(posedge best_clk) begin
      stored_best.mvx  <= cost_vector.x;
      stored_best.mvy  <= cost_vector.y;
      stored_best.cost <= candidate_cost;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[p] <= 1'b0;
        decided[p]    <= 1'b0;
      end else if (mb_start) begin
        best_valid[p] <= 1'b0;
        decided[p]    <= 1'b0;
      end else begin
        if (take) begin
          best_valid[p] <= 1'b1;
        end
        if (cost_valid[0] && cost_half_done && cost_partition[0] == 3'(p)) begin
          decided[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_done <= 1'b0;
    end else begin
      mb_done <= cost_valid[0] && cost_done;
    end
  end

endmodule
