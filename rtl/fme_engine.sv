// ============================================================================
// fme_engine.sv
// Fractional motion refinement engine
// ============================================================================

module fme_engine
  import fme_pkg::*;
#(
  parameter int SATD_LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Command slots
  input  slot_t [1:0]         slot,
  input  logic [1:0]          slot_ready,
  input  logic [1:0]          slot_org_ready,
  input  logic [1:0]          slot_release,
  input  logic [1:0][2:0]     slot_tid,

  // Window macros
  output logic                win_rd_en,
  output logic                win_rd_set,
  output logic [1:0]          win_rd_bank,
  output logic [7:0]          win_rd_addr0,
  output logic [7:0]          win_rd_addr1,
  input  logic [63:0]         win_a0_dout,
  input  logic [63:0]         win_a1_dout,
  input  logic [63:0]         win_b0_dout,
  input  logic [63:0]         win_b1_dout,

  // Original and residual macros
  output logic [1:0]          org_rd_en,
  output logic [7:0]          org_rd_addr0,
  output logic [7:0]          org_rd_addr1,
  input  logic [63:0]         org0_dout,
  input  logic [63:0]         org1_dout,
  output logic                bres_rd_en,
  output logic                bres_rd_keep,
  output logic [7:0]          bres_rd_addr,
  input  logic [31:0]         bres_dout,

  // Result
  output logic                result_valid,
  output logic                result_slot,
  output logic [7:0]          result_tag,
  output logic [2:0]          result_tid,
  output logic                result_rp,
  output part_result_t [4:0]  result,
  output logic [4:0]          result_bs,
  output logic [4:0]          result_qp,
  input  logic                result_accept
);

  localparam int L = SATD_LANES;

  // --------------------------------------------------------------------------
  // Current slot
  // --------------------------------------------------------------------------

  logic  slot_select;
  slot_t current;

  assign current = slot[slot_select];

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  logic                mb_start;
  logic                mb_done;
  logic [4:0]          decided;
  part_result_t [4:0]  best;
  logic [4:0]          best_bs;
  logic [4:0]          best_qp;
  logic                rd_second;
  logic                rd_swap;
  logic [2:0]          rd_rotate;
  logic [4:0]          rd_row;
  logic                rd_px;
  logic                rd_py;
  logic                rd_wide;
  logic                rd_block_last;
  logic [3:0]          pair_count;
  logic                pair_written;
  logic [15:0]         row_ready;
  logic                shift_four;
  logic                shift_five;
  logic [L-1:0]        issue_valid;
  logic                issue_first;
  logic [2*L-1:0]      issue_column;
  logic [4*L-1:0]      issue_candidate;
  logic [2*L-1:0]      issue_first_x;
  logic [2*L-1:0]      issue_first_y;
  logic [2*L-1:0]      issue_second_x;
  logic [2*L-1:0]      issue_second_y;
  logic [1:0]          issue_block_row;
  logic [1:0]          issue_row_block;
  logic [2*L-1:0]      issue_column_block;
  logic                issue_parity;
  logic                pass_write;
  vec_t                pass_centre;
  logic [2:0]          pass_partition;
  logic                pass_base;
  logic                pass_quarter;
  logic                pass_wide;
  logic                pass_last;

  fme_sched #(
    .SATD_LANES (L)
  ) u_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .current            (current),
    .slot_ready         (slot_ready),
    .slot_release       (slot_release),
    .slot_select        (slot_select),
    .mb_start           (mb_start),
    .mb_done            (mb_done),
    .result_valid       (result_valid),
    .result_accept      (result_accept),
    .decided            (decided),
    .best               (best),
    .rd_valid           (win_rd_en),
    .rd_second          (rd_second),
    .rd_set             (win_rd_set),
    .rd_bank            (win_rd_bank),
    .rd_addr0           (win_rd_addr0),
    .rd_addr1           (win_rd_addr1),
    .rd_swap            (rd_swap),
    .rd_rotate          (rd_rotate),
    .rd_row             (rd_row),
    .rd_px              (rd_px),
    .rd_py              (rd_py),
    .rd_wide            (rd_wide),
    .rd_block_last      (rd_block_last),
    .pair_count         (pair_count),
    .row_ready          (row_ready),
    .shift_four         (shift_four),
    .shift_five         (shift_five),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_column       (issue_column),
    .issue_candidate    (issue_candidate),
    .issue_first_x      (issue_first_x),
    .issue_first_y      (issue_first_y),
    .issue_second_x     (issue_second_x),
    .issue_second_y     (issue_second_y),
    .issue_block_row    (issue_block_row),
    .issue_row_block    (issue_row_block),
    .issue_column_block (issue_column_block),
    .issue_parity       (issue_parity),
    .pass_write         (pass_write),
    .pass_centre        (pass_centre),
    .pass_partition     (pass_partition),
    .pass_base          (pass_base),
    .pass_quarter       (pass_quarter),
    .pass_wide          (pass_wide),
    .pass_last          (pass_last)
  );

  assign result_slot = slot_select;
  assign result_tag  = current.tag;

  // Header fields of the current slot, kept apart from the engine's logic
  (* keep *) logic [2:0] current_tid;
  (* keep *) logic       current_rp;

  assign current_tid = slot_tid[slot_select];
  assign current_rp  = current.rp;
  assign result_tid  = current_tid;
  assign result_rp   = current_rp;
  assign result      = best;
  assign result_bs   = best_bs;
  assign result_qp   = best_qp;

  // --------------------------------------------------------------------------
  // Window aligner and interpolator
  // --------------------------------------------------------------------------

  logic          row_valid;
  logic [175:0]  row_pixels;
  logic [4:0]    row_index;
  logic          row_px;
  logic          row_py;
  logic          row_wide;
  logic [2375:0] lines;

  fme_align u_align (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rd_valid    (win_rd_en),
    .rd_second   (rd_second),
    .rd_set      (win_rd_set),
    .rd_bank     (win_rd_bank),
    .rd_swap     (rd_swap),
    .rd_rotate   (rd_rotate),
    .rd_row      (rd_row),
    .rd_px       (rd_px),
    .rd_py       (rd_py),
    .rd_wide     (rd_wide),
    .win_a0_dout (win_a0_dout),
    .win_a1_dout (win_a1_dout),
    .win_b0_dout (win_b0_dout),
    .win_b1_dout (win_b1_dout),
    .row_valid   (row_valid),
    .row_pixels  (row_pixels),
    .row_index   (row_index),
    .row_px      (row_px),
    .row_py      (row_py),
    .row_wide    (row_wide)
  );

  fme_interp u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .row_valid    (row_valid),
    .row_pixels   (row_pixels),
    .row_index    (row_index),
    .row_px       (row_px),
    .row_py       (row_py),
    .row_wide     (row_wide),
    .shift_four   (shift_four),
    .shift_five   (shift_five),
    .lines        (lines),
    .pair_count   (pair_count),
    .pair_written (pair_written)
  );

  // --------------------------------------------------------------------------
  // Bilinear stage and residual former
  // --------------------------------------------------------------------------

  logic [128*L-1:0] pred;
  logic             upsample_valid;
  logic             upsample_even;
  logic             upsample_bt8;
  logic [71:0]      base_first;
  logic [71:0]      base_second;
  logic [143:0]     upsampled;
  logic [L-1:0]     residual_valid;
  logic [160*L-1:0] residual;

  fme_bilin #(
    .SATD_LANES (L)
  ) u_bilin (
    .clk            (clk),
    .test_mode      (test_mode),
    .lines          (lines),
    .issue_column   (issue_column),
    .issue_first_x  (issue_first_x),
    .issue_first_y  (issue_first_y),
    .issue_second_x (issue_second_x),
    .issue_second_y (issue_second_y),
    .pred           (pred),
    .upsample_valid (upsample_valid),
    .upsample_even  (upsample_even),
    .upsample_bt8   (upsample_bt8),
    .base_first     (base_first),
    .base_second    (base_second),
    .upsampled      (upsampled)
  );

  fme_former #(
    .SATD_LANES (L)
  ) u_former (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .mb_start           (mb_start),
    .mb_slot            (slot_select),
    .mb_rp              (current.rp),
    .mb_bt8             (current.bt8),
    .org_rd_en          (org_rd_en),
    .org_rd_addr0       (org_rd_addr0),
    .org_rd_addr1       (org_rd_addr1),
    .org0_dout          (org0_dout),
    .org1_dout          (org1_dout),
    .bres_rd_en         (bres_rd_en),
    .bres_rd_keep       (bres_rd_keep),
    .bres_rd_addr       (bres_rd_addr),
    .bres_dout          (bres_dout),
    .upsample_valid     (upsample_valid),
    .upsample_even      (upsample_even),
    .upsample_bt8       (upsample_bt8),
    .base_first         (base_first),
    .base_second        (base_second),
    .upsampled          (upsampled),
    .row_ready          (row_ready),
    .issue_valid        (issue_valid),
    .issue_row_block    (issue_row_block),
    .issue_column_block (issue_column_block),
    .pred               (pred),
    .residual_valid     (residual_valid),
    .residual           (residual)
  );

  // --------------------------------------------------------------------------
  // SATD lanes
  // --------------------------------------------------------------------------

  logic [L-1:0]    satd_valid;
  logic [18*L-1:0] satd;

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    fme_satd_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .residual_valid (residual_valid[lane]),
      .residual       (residual[160*lane +: 160]),
      .satd_valid     (satd_valid[lane]),
      .satd           (satd[18*lane +: 18])
    );
  end

  // --------------------------------------------------------------------------
  // Cost and decision
  // --------------------------------------------------------------------------

  fme_cost #(
    .SATD_LANES (L)
  ) u_cost (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .mb_start        (mb_start),
    .lambda          (current.lambda),
    .mvp             (current.mvp),
    .pass_write      (pass_write),
    .pass_parity     (issue_parity),
    .pass_centre     (pass_centre),
    .pass_partition  (pass_partition),
    .pass_base       (pass_base),
    .pass_quarter    (pass_quarter),
    .pass_wide       (pass_wide),
    .pass_last       (pass_last),
    .issue_valid     (issue_valid),
    .issue_candidate (issue_candidate),
    .issue_column    (issue_column),
    .issue_block_row (issue_block_row),
    .issue_parity    (issue_parity),
    .satd_valid      (satd_valid),
    .satd            (satd),
    .decided         (decided),
    .mb_done         (mb_done),
    .best            (best),
    .best_bs         (best_bs),
    .best_qp         (best_qp)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A block row issued in the cycle after its last pair is written has no
  // wait, and its blocks must reach the accumulators ten cycles after the
  // window read that completed the pair. The window must hold no reset,
  // which clears the pipeline, and the check waits for the first reset.
  logic issue_no_wait;
  logic reset_seen = 1'b0;

  assign issue_no_wait = issue_first && pair_written && pair_count == 4'd5;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   $past(issue_no_wait, 4) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
                   && $past(rst_n, 4) && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7)
                   && $past(rst_n, 8) && $past(rst_n, 9) && $past(rst_n, 10)
                   |-> satd_valid[0] && $past(rd_block_last, 10));

  // Every block, queued for a lane or not, must reach its partition
  // accumulation (satd_valid) at most READ_TO_COST_LIMIT cycles after the
  // window read that completed its block row (rd_block_last). Block rows
  // issue in the order in which their reads complete, so the cycle of each
  // such read waits in a queue until the last group of its block row has
  // issued (shift_four or shift_five). Each issued group carries its block
  // row's read cycle through the four stages to the accumulators, where the
  // lanes that accumulate must be the lanes that it issued to. The limit is
  // the schedule's worst case: 37 cycles with two lanes and 25 with three
  // (specification section 5.2), against the ten cycles of a block issued
  // without a wait. A reset empties the queue and the stages, and the
  // worst latency seen since the first reset is kept for the activity
  // monitor's report.
  localparam int READ_TO_COST_LIMIT = (L == 2) ? 37 : 25;

  logic [15:0]  check_cycle = 16'd0;
  logic [15:0]  read_cycle [4];
  logic [1:0]   read_head;
  logic [1:0]   read_tail;
  logic [2:0]   read_count;
  logic         block_row_end;
  logic [L-1:0] group_lanes [4];
  logic [15:0]  group_read [4];
  logic [15:0]  read_to_cost;
  logic [15:0]  read_to_cost_worst = 16'd0;

  assign block_row_end = shift_four || shift_five;
  assign read_to_cost  = check_cycle - group_read[3];

  always_ff @(posedge clk) begin
    check_cycle <= check_cycle + 16'd1;
    if (!rst_n) begin
      read_head          <= 2'd0;
      read_tail          <= 2'd0;
      read_count         <= 3'd0;
      for (int stage = 0; stage < 4; stage++) begin
        group_lanes[stage] <= '0;
        group_read[stage]  <= 16'd0;
      end
    end else begin
      if (rd_block_last) begin
        read_cycle[read_tail] <= check_cycle;
        read_tail             <= read_tail + 2'd1;
      end
      if (block_row_end) begin
        read_head <= read_head + 2'd1;
      end
      read_count     <= read_count + {2'd0, rd_block_last} - {2'd0, block_row_end};
      group_lanes[0] <= issue_valid;
      group_read[0]  <= read_cycle[read_head];
      for (int stage = 1; stage < 4; stage++) begin
        group_lanes[stage] <= group_lanes[stage - 1];
        group_read[stage]  <= group_read[stage - 1];
      end
      if (reset_seen && group_lanes[3] != '0 && read_to_cost > read_to_cost_worst) begin
        read_to_cost_worst <= read_to_cost;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(issue_valid != '0 && read_count == 3'd0));
      assert (!(rd_block_last && read_count == 3'd4));
      assert (satd_valid == group_lanes[3]);
      assert (group_lanes[3] == '0 || read_to_cost <= 16'(READ_TO_COST_LIMIT));
    end
  end

endmodule
