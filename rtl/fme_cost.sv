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
  output part_result_t [4:0]        best,

  // Seed source of each partition's best: a step 1 candidate, and a step 3
  // candidate
  output logic [4:0]                best_bs,
  output logic [4:0]                best_qp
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
  // Rate of the completing candidate
  // --------------------------------------------------------------------------

  // A group completes at most one candidate, and which one is known at
  // issue. Its rate is worked out while its blocks pass the lanes and meets
  // their sum at the event register.
  logic       issue_complete;
  logic [3:0] issue_complete_candidate;

  always_comb begin
    logic issue_wide;
    logic issue_base;
    issue_wide               = wides[issue_parity];
    issue_base               = bases[issue_parity];
    issue_complete           = 1'b0;
    issue_complete_candidate = 4'd0;
    for (int l = 0; l < SATD_LANES; l++) begin
      logic decision_row;
      decision_row = issue_base ? issue_block_row[0] : (issue_block_row == (issue_wide ? 2'd3 : 2'd1));
      if (issue_valid[l] && issue_column[2*l +: 2] == (issue_wide ? 2'd3 : 2'd1) && decision_row) begin
        issue_complete           = 1'b1;
        issue_complete_candidate = issue_candidate[4*l +: 4];
      end
    end
  end

  // Stage 1: candidate
  logic       pick_valid;
  logic [3:0] pick_candidate;
  logic       pick_parity;
  logic       pick_middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= issue_complete;
    end
  end

  logic pick_clk;

  fme_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (issue_complete),
    .test_enable (test_mode),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_candidate <= issue_complete_candidate;
    pick_parity    <= issue_parity;
    pick_middle    <= issue_block_row == 2'd1;
  end

  // Stage 2: vector and partitions
  logic        vector_valid;
  vec_t        vector;
  logic [1:0]  vector_group;
  logic [2:0]  vector_partition [3];
  logic [2:0]  vector_slots;
  logic        vector_half_done;
  logic        vector_done;
  logic        vector_base;
  logic        vector_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= pick_valid;
    end
  end

  logic vector_clk;

  fme_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (test_mode),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    logic [3:0]          index;
    logic signed [15:0]  step_x;
    logic signed [15:0]  step_y;
    logic                quarter;
    quarter = quarters[pick_parity];
    index   = quarter ? pick_candidate + 4'd1 : pick_candidate;
    step_x  = 16'(offset_x(index));
    step_y  = 16'(offset_y(index));
    if (!quarter) begin
      step_x = step_x <<< 1;
      step_y = step_y <<< 1;
    end
    vector.x <= centres[pick_parity].x + step_x;
    vector.y <= centres[pick_parity].y + step_y;
    if (!bases[pick_parity]) begin
      vector_group        <= GROUP_SINGLE;
      vector_partition[0] <= partitions[pick_parity];
      vector_partition[1] <= 3'd0;
      vector_partition[2] <= 3'd0;
      vector_slots        <= 3'b001;
    end else if (pick_middle) begin
      vector_group        <= GROUP_MIDDLE;
      vector_partition[0] <= 3'd1;
      vector_partition[1] <= 3'd2;
      vector_partition[2] <= 3'd0;
      vector_slots        <= 3'b011;
    end else begin
      vector_group        <= GROUP_END;
      vector_partition[0] <= 3'd3;
      vector_partition[1] <= 3'd4;
      vector_partition[2] <= 3'd0;
      vector_slots        <= 3'b111;
    end
    vector_half_done <= !bases[pick_parity] && !quarter && pick_candidate == 4'd8;
    vector_done      <= lasts[pick_parity] && pick_candidate == (quarter ? 4'd7 : 4'd8);
    vector_base      <= bases[pick_parity];
    vector_quarter   <= quarter;
  end

  // Stage 3: differences to the predictors
  vec_t [7:0]          predictors;
  logic                difference_valid;
  vec_t                difference_vector;
  logic [1:0]          difference_group;
  logic [2:0]          difference_partition [3];
  logic [2:0]          difference_slots;
  logic signed [16:0]  difference_x         [3];
  logic signed [16:0]  difference_y         [3];
  logic                difference_half_done;
  logic                difference_done;
  logic                difference_base;
  logic                difference_quarter;

  assign predictors = {96'd0, mvp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= vector_valid;
    end
  end

  logic difference_clk;

  fme_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (vector_valid),
    .test_enable (test_mode),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int k = 0; k < 3; k++) begin
      difference_partition[k] <= vector_partition[k];
      difference_x[k]         <= 17'(vector.x) - 17'(predictors[vector_partition[k]].x);
      difference_y[k]         <= 17'(vector.y) - 17'(predictors[vector_partition[k]].y);
    end
    difference_vector    <= vector;
    difference_group     <= vector_group;
    difference_slots     <= vector_slots;
    difference_half_done <= vector_half_done;
    difference_done      <= vector_done;
    difference_base      <= vector_base;
    difference_quarter   <= vector_quarter;
  end

  // Stage 4: code lengths
  logic        rate_valid;
  vec_t        rate_vector;
  logic [1:0]  rate_group;
  logic [2:0]  rate_partition [3];
  logic [2:0]  rate_slots;
  logic [6:0]  rate_bits      [3];
  logic        rate_half_done;
  logic        rate_done;
  logic        rate_base;
  logic        rate_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= difference_valid;
    end
  end

  logic rate_clk;

  fme_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (test_mode),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    for (int k = 0; k < 3; k++) begin
      rate_partition[k] <= difference_partition[k];
      rate_bits[k]      <= {1'b0, bit_length(difference_x[k]), 1'b0} + {1'b0, bit_length(difference_y[k]), 1'b0} + 7'd2;
    end
    rate_vector    <= difference_vector;
    rate_group     <= difference_group;
    rate_slots     <= difference_slots;
    rate_half_done <= difference_half_done;
    rate_done      <= difference_done;
    rate_base      <= difference_base;
    rate_quarter   <= difference_quarter;
  end

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  // The partition sums of the completed candidate and its weighted rate
  logic        event_valid;
  vec_t        event_vector;
  logic [2:0]  event_slots;
  logic [2:0]  event_partition [3];
  logic [20:0] event_satd      [3];
  logic [14:0] event_weight    [3];
  logic        event_half_done;
  logic        event_done;
  logic        event_base;
  logic        event_quarter;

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
    case (rate_group)
      GROUP_SINGLE: begin
        event_satd[0] <= total_next[complete_index];
        event_satd[1] <= 21'd0;
        event_satd[2] <= 21'd0;
      end
      default: begin
        event_satd[0] <= 21'(halves_next[complete_index][0]);
        event_satd[1] <= 21'(halves_next[complete_index][1]);
        event_satd[2] <= total_next[complete_index];
      end
    endcase
    for (int k = 0; k < 3; k++) begin
      event_partition[k] <= rate_partition[k];
      event_weight[k]    <= 15'(lambda * rate_bits[k]);
    end
    event_vector    <= rate_vector;
    event_slots     <= rate_slots;
    event_half_done <= rate_half_done;
    event_done      <= rate_done;
    event_base      <= rate_base;
    event_quarter   <= rate_quarter;
  end

  // --------------------------------------------------------------------------
  // Compare and update
  // --------------------------------------------------------------------------

  logic [4:0]  best_valid;
  logic [23:0] cost_value [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cost_value[k] = 24'(event_satd[k]) + 24'(event_weight[k]);
    end
  end

  for (genvar p = 0; p < 5; p++) begin : g_best
    logic        take;
    logic [23:0] candidate_cost;

    always_comb begin
      take           = 1'b0;
      candidate_cost = 24'd0;
      for (int k = 0; k < 3; k++) begin
        if (event_valid && event_slots[k] && event_partition[k] == 3'(p)) begin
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
    logic         stored_bs;
    logic         stored_qp;

    assign best[p]    = stored_best;
    assign best_bs[p] = stored_bs;
    assign best_qp[p] = stored_qp;

    // The seed source is stored with the best under the same gate. A step 3
    // candidate keeps the step 1 or 2 source of the centre it refines.
    always_ff @(posedge best_clk) begin
      stored_best.mvx  <= event_vector.x;
      stored_best.mvy  <= event_vector.y;
      stored_best.cost <= candidate_cost;
      stored_qp        <= event_quarter;
      if (!event_quarter) begin
        stored_bs <= event_base;
      end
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
        if (event_valid && event_half_done && event_partition[0] == 3'(p)) begin
          decided[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_done <= 1'b0;
    end else begin
      mb_done <= event_valid && event_done;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks wait for the first reset, since every register may start at any
  // value in simulation.
  logic reset_seen = 1'b0;

  // The rate found at issue belongs to the candidate that the sums complete
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (complete == rate_valid);
    end
  end

endmodule
