// ============================================================================
// fme_sched.sv
// Macroblock, pass and lane scheduling of the engine
// ============================================================================

module fme_sched
  import fme_pkg::*;
#(
  parameter int SATD_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Command slots
  input  slot_t                     current,
  input  logic [1:0]                slot_ready,
  input  logic [1:0]                slot_release,
  output logic                      slot_select,

  // Macroblock control
  output logic                      mb_start,
  input  logic                      mb_done,
  output logic                      result_valid,
  input  logic                      result_accept,

  // Decisions
  input  logic [4:0]                decided,
  input  part_result_t [4:0]        best,

  // Window reads
  output logic                      rd_valid,
  output logic                      rd_second,
  output logic                      rd_set,
  output logic [1:0]                rd_bank,
  output logic [7:0]                rd_addr0,
  output logic [7:0]                rd_addr1,
  output logic                      rd_swap,
  output logic [2:0]                rd_rotate,
  output logic [4:0]                rd_row,
  output logic                      rd_px,
  output logic                      rd_py,
  output logic                      rd_wide,
  output logic                      rd_block_last,

  // Phase buffer and residual store
  input  logic [3:0]                pair_count,
  input  logic [15:0]               row_ready,
  output logic                      shift_four,
  output logic                      shift_five,

  // Lane issue
  output logic [SATD_LANES-1:0]     issue_valid,
  output logic                      issue_first,
  output logic [2*SATD_LANES-1:0]   issue_column,
  output logic [4*SATD_LANES-1:0]   issue_candidate,
  output logic [2*SATD_LANES-1:0]   issue_first_x,
  output logic [2*SATD_LANES-1:0]   issue_first_y,
  output logic [2*SATD_LANES-1:0]   issue_second_x,
  output logic [2*SATD_LANES-1:0]   issue_second_y,
  output logic [1:0]                issue_block_row,
  output logic [1:0]                issue_row_block,
  output logic [2*SATD_LANES-1:0]   issue_column_block,
  output logic                      issue_parity,

  // Pass description for the cost unit
  output logic                      pass_write,
  output vec_t                      pass_centre,
  output logic [2:0]                pass_partition,
  output logic                      pass_base,
  output logic                      pass_quarter,
  output logic                      pass_wide,
  output logic                      pass_last
);

  // --------------------------------------------------------------------------
  // Pass table
  // --------------------------------------------------------------------------

  // The base layer pass covers all partitions. Each quarter-pel pass follows
  // the half-pel pass of the next partition, so its decision turnaround hides
  // behind that pass.
  function automatic logic [5:0] pass_entry(input logic [3:0] index);
    // {base, quarter, partition[2:0], wide}
    case (index)
      4'd0:    return 6'b10_000_1;
      4'd1:    return 6'b00_000_1;
      4'd2:    return 6'b00_001_0;
      4'd3:    return 6'b01_000_1;
      4'd4:    return 6'b00_010_0;
      4'd5:    return 6'b01_001_0;
      4'd6:    return 6'b00_011_0;
      4'd7:    return 6'b01_010_0;
      4'd8:    return 6'b00_100_0;
      4'd9:    return 6'b01_011_0;
      default: return 6'b01_100_0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Macroblock control
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    MB_IDLE,
    MB_RUN,
    MB_HOLD,
    MB_WAIT
  } mb_state_t;

  mb_state_t mb_state;
  logic      pointer;

  assign slot_select = pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_state     <= MB_IDLE;
      pointer      <= 1'b0;
      mb_start     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      mb_start <= 1'b0;
      case (mb_state)
        MB_IDLE: begin
          if (slot_release[pointer]) begin
            pointer <= ~pointer;
          end else if (slot_ready[pointer] && !mb_start) begin
            mb_start <= 1'b1;
            mb_state <= MB_RUN;
          end
        end
        MB_RUN: begin
          if (mb_done) begin
            result_valid <= 1'b1;
            mb_state     <= MB_HOLD;
          end
        end
        MB_HOLD: begin
          if (result_accept) begin
            result_valid <= 1'b0;
            if (slot_release[pointer]) begin
              pointer  <= ~pointer;
              mb_state <= MB_IDLE;
            end else begin
              mb_state <= MB_WAIT;
            end
          end
        end
        default: begin
          if (slot_release[pointer]) begin
            pointer  <= ~pointer;
            mb_state <= MB_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The next pass is set up while the current one reads its rows
  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_NEXT,
    SETUP_CLAMP,
    SETUP_WINDOW,
    SETUP_PLACE,
    SETUP_READY
  } setup_state_t;

  setup_state_t       setup_state;
  logic               reading;
  logic [3:0]         pass_index;
  logic [5:0]         entry;
  logic               entry_base;
  logic               entry_quarter;
  logic [2:0]         entry_partition;
  logic               entry_wide;
  logic               entry_enabled;
  logic [3:0]         last_index;
  vec_t               centre;
  logic [4:0]         row;
  logic               second;
  logic [4:0]         row_count;
  logic [3:0]         committed;
  logic [5:0]         window_y;
  logic [2:0]         group;
  logic [2:0]         rotate;
  logic               px;
  logic               py;
  logic [4:0]         staged_row_count;
  logic [5:0]         staged_window_y;
  logic [2:0]         staged_group;
  logic [2:0]         staged_rotate;
  logic               staged_px;
  logic               staged_py;
  logic [46:0]        staged_push;
  logic               fifo_full;

  vec_t [7:0]         seeds;
  part_result_t [7:0] bests;
  logic [7:0]         decisions;

  assign seeds     = {96'd0, current.s0};
  assign bests     = {168'd0, best};
  assign decisions = {3'd0, decided};

  assign entry           = pass_entry(pass_index);
  assign entry_base      = entry[5];
  assign entry_quarter   = entry[4];
  assign entry_partition = entry[3:1];
  assign entry_wide      = entry[0];
  assign entry_enabled   = (!entry_base || current.s1en) && (!entry_quarter || current.qen);
  assign last_index      = current.qen ? 4'd10 : 4'd8;

  // Seed clamp, range first and rounded inward, window last
  function automatic logic signed [18:0] clamp(input logic signed [18:0] value, input logic signed [18:0] low,
                                               input logic signed [18:0] high);
    if (value < low) begin
      return low;
    end else if (value > high) begin
      return high;
    end
    return value;
  endfunction

  vec_t clamped;
  vec_t windowed;

  always_comb begin
    logic signed [18:0] window_x;
    logic signed [18:0] window_y_centre;
    window_x        = 19'(current.wc.x) <<< 2;
    window_y_centre = 19'(current.wc.y) <<< 2;
    windowed.x      = 16'(clamp(19'(centre.x), window_x - 19'sd80, window_x + 19'sd80));
    windowed.y      = 16'(clamp(19'(centre.y), window_y_centre - 19'sd80, window_y_centre + 19'sd80));
  end

  always_comb begin
    logic signed [18:0] seed_x;
    logic signed [18:0] seed_y;
    logic signed [18:0] low_x;
    logic signed [18:0] high_x;
    logic signed [18:0] low_y;
    logic signed [18:0] high_y;
    if (entry_base) begin
      seed_x = 19'(current.vb.x) <<< 1;
      seed_y = 19'(current.vb.y) <<< 1;
      low_x  = (19'(current.xmin) + 19'sd2) <<< 1;
      high_x = (19'(current.xmax) - 19'sd3) & ~19'sd1;
      low_y  = (19'(current.ymin) + 19'sd2) <<< 1;
      high_y = (19'(current.ymax) - 19'sd3) & ~19'sd1;
    end else begin
      seed_x = 19'(seeds[entry_partition].x) <<< 2;
      seed_y = 19'(seeds[entry_partition].y) <<< 2;
      low_x  = ((19'(current.xmin) + 19'sd3) >>> 1) <<< 2;
      high_x = (19'(current.xmax) - 19'sd3) & ~19'sd3;
      low_y  = ((19'(current.ymin) + 19'sd3) >>> 1) <<< 2;
      high_y = (19'(current.ymax) - 19'sd3) & ~19'sd3;
    end
    seed_x = clamp(seed_x, low_x, high_x);
    seed_y = clamp(seed_y, low_y, high_y);
    if (entry_quarter) begin
      clamped.x = bests[entry_partition].mvx;
      clamped.y = bests[entry_partition].mvy;
    end else begin
      clamped.x = 16'(seed_x);
      clamped.y = 16'(seed_y);
    end
  end

  // Window position of the pass: C = 4 (24 + origin) + centre - 4 wc
  logic signed [15:0] place_x;
  logic signed [15:0] place_y;
  logic signed [15:0] left;
  logic signed [15:0] top;

  always_comb begin
    logic signed [15:0] origin_x;
    logic signed [15:0] origin_y;
    origin_x = (entry_partition == 3'd2 || entry_partition == 3'd4) ? 16'sd128 : 16'sd96;
    origin_y = (entry_partition == 3'd3 || entry_partition == 3'd4) ? 16'sd128 : 16'sd96;
    place_x  = origin_x + centre.x - (current.wc.x <<< 2);
    place_y  = origin_y + centre.y - (current.wc.y <<< 2);
    left     = ((place_x - 16'sd2) >>> 2) - 16'sd2;
    top      = ((place_y - 16'sd2) >>> 2) - 16'sd2;
  end

  logic       read_row_start;
  logic       read_issue;
  logic       read_pair_row;
  logic       read_last;
  logic       take;

  assign read_pair_row  = row >= 5'd5;
  assign read_row_start = reading && !second && (!read_pair_row || committed < 4'd9);
  assign read_issue     = read_row_start || (reading && second);
  assign read_last      = reading && second && (row + 5'd1 == row_count);
  assign take           = (setup_state == SETUP_READY) && !fifo_full && (!reading || read_last);

  // Pass description queue towards the lanes
  logic        push;
  logic [46:0] push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
      pass_index  <= 4'd0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (mb_start) begin
            pass_index  <= 4'd0;
            setup_state <= SETUP_NEXT;
          end
        end
        SETUP_NEXT: begin
          if (pass_index > last_index) begin
            setup_state <= SETUP_IDLE;
          end else if (!entry_enabled) begin
            pass_index <= pass_index + 4'd1;
          end else if (!entry_quarter || decisions[entry_partition]) begin
            setup_state <= SETUP_CLAMP;
          end
        end
        SETUP_CLAMP: begin
          setup_state <= SETUP_WINDOW;
        end
        SETUP_WINDOW: begin
          setup_state <= SETUP_PLACE;
        end
        SETUP_PLACE: begin
          setup_state <= SETUP_READY;
        end
        default: begin
          if (take) begin
            pass_index  <= pass_index + 4'd1;
            setup_state <= SETUP_NEXT;
          end
        end
      endcase
    end
  end

  // Centre and staged pass, clocked only in the setup steps that write them
  logic centre_write;
  logic place_write;
  logic centre_clk;
  logic place_clk;

  assign centre_write = setup_state == SETUP_CLAMP || (setup_state == SETUP_WINDOW && !entry_quarter);
  assign place_write  = setup_state == SETUP_PLACE;

  fme_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_write),
    .test_enable (test_mode),
    .gated_clk   (centre_clk)
  );

  fme_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (place_write),
    .test_enable (test_mode),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge centre_clk or negedge rst_n) begin
    if (!rst_n)
      centre <= '0;
    else
      centre <= (setup_state == SETUP_CLAMP) ? clamped : windowed;
  end

  always_ff @(posedge place_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_row_count <= 5'd0;
      staged_window_y  <= 6'd0;
      staged_group     <= 3'd0;
      staged_rotate    <= 3'd0;
      staged_px        <= 1'b0;
      staged_py        <= 1'b0;
      staged_push      <= '0;
    end else begin
      staged_window_y  <= 6'(top);
      staged_group     <= left[5:3];
      staged_rotate    <= left[2:0];
      staged_px        <= ~place_x[1];
      staged_py        <= ~place_y[1];
      staged_row_count <= entry_wide ? 5'd22 : 5'd14;
      staged_push      <= {centre, entry_partition, entry_base, entry_quarter, entry_wide,
                           pass_index == last_index, ~place_x[1], ~place_y[1], entry_quarter ? 4'd8 : 4'd9,
                           (entry_partition == 3'd2 || entry_partition == 3'd4),
                           (entry_partition == 3'd3 || entry_partition == 3'd4)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      row       <= 5'd0;
      second    <= 1'b0;
      row_count <= 5'd0;
      window_y  <= 6'd0;
      group     <= 3'd0;
      rotate    <= 3'd0;
      px        <= 1'b0;
      py        <= 1'b0;
    end else if (take) begin
      reading   <= 1'b1;
      row       <= 5'd0;
      second    <= 1'b0;
      row_count <= staged_row_count;
      window_y  <= staged_window_y;
      group     <= staged_group;
      rotate    <= staged_rotate;
      px        <= staged_px;
      py        <= staged_py;
    end else if (read_row_start) begin
      second <= 1'b1;
    end else if (reading && second) begin
      second <= 1'b0;
      row    <= row + 5'd1;
      if (read_last) begin
        reading <= 1'b0;
      end
    end
  end

  assign push      = take;
  assign push_data = staged_push;

  // Window addresses: bank 0 holds even column groups, bank 1 odd ones
  logic [2:0] read_group;
  logic [5:0] read_y;

  // Words of the second read that the row keeps. The row holds pixels
  // rotate to rotate + 21 of 32, of which a narrow pass uses only the first
  // 14, so pixels 16 to 23 are needed by a wide pass or from rotate 3 on, and
  // pixels 24 to 31 only by a wide pass from rotate 3 on. With group odd
  // (swap) the low word of a read comes from bank 1.
  logic       read_wide;
  logic       rotate_far;
  logic       keep_low;
  logic       keep_high;
  logic [1:0] bank_read;

  // Row count 22 marks a wide pass, 14 a narrow one
  assign read_wide  = row_count[4];
  assign rotate_far = rotate[2] | (rotate[1] & rotate[0]);
  assign keep_low   = !second || read_wide || rotate_far;
  assign keep_high  = !second || (read_wide && rotate_far);
  assign bank_read  = group[0] ? {keep_low, keep_high} : {keep_high, keep_low};

  assign read_group    = second ? group + 3'd2 : group;
  assign read_y        = window_y + 6'(row);
  assign rd_valid      = read_issue;
  assign rd_second     = second;
  assign rd_set        = pointer;
  assign rd_addr0      = {read_y, 2'b00} + {5'd0, 3'(({1'b0, read_group} + 4'd1) >> 1)};
  assign rd_addr1      = {read_y, 2'b00} + {6'd0, read_group[2:1]};
  assign rd_swap       = group[0];
  assign rd_bank       = bank_read;
  assign rd_rotate     = rotate;
  assign rd_row        = row;
  assign rd_px         = px;
  assign rd_py         = py;
  assign rd_wide       = read_wide;
  assign rd_block_last = second && row >= 5'd9 && row[1:0] == 2'd1;

  // --------------------------------------------------------------------------
  // Pass description queue
  // --------------------------------------------------------------------------

  logic [46:0] queue [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        pop;

  assign fifo_full = queue_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        entry_clk;
    logic [46:0] stored;

    assign queue[i] = stored;

    fme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_tail == 1'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end
  end

  // --------------------------------------------------------------------------
  // Lane side
  // --------------------------------------------------------------------------

  vec_t       lane_centre;
  logic [2:0] lane_partition;
  logic       lane_base;
  logic       lane_quarter;
  logic       lane_wide;
  logic       lane_last;
  logic       lane_px;
  logic       lane_py;
  logic [3:0] lane_candidates;
  logic       lane_right;
  logic       lane_lower;

  assign {lane_centre, lane_partition, lane_base, lane_quarter, lane_wide, lane_last, lane_px, lane_py,
          lane_candidates, lane_right, lane_lower} = queue[queue_head];

  logic       select_first;
  logic [1:0] block_row;
  logic [5:0] task_base;
  logic       parity;
  logic [5:0] task_count;
  logic [1:0] last_block_row;
  logic [1:0] lanes_used;
  logic [1:0] row_block;
  logic       rows_ready;
  logic       issue;
  logic       group_last;

  assign task_count     = lane_wide ? {lane_candidates, 2'b00} : {1'b0, lane_candidates, 1'b0};
  assign last_block_row = lane_wide ? 2'd3 : 2'd1;
  assign lanes_used     = lane_wide ? 2'(SATD_LANES) : 2'd2;
  assign row_block      = block_row + {lane_lower, 1'b0};
  assign rows_ready     = &row_ready[{row_block, 2'b00} +: 4];
  assign issue          = (queue_count != 2'd0) && (pair_count >= 4'd5) && rows_ready;
  assign group_last     = task_base + 6'(lanes_used) >= task_count;
  assign pop            = issue && group_last && block_row == last_block_row;
  assign shift_four     = issue && group_last && block_row != last_block_row;
  assign shift_five     = pop;
  assign issue_first    = issue && select_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_row <= 2'd0;
      task_base <= 6'd0;
      parity    <= 1'b0;
    end else if (issue) begin
      if (group_last) begin
        task_base <= 6'd0;
        if (block_row == last_block_row) begin
          block_row <= 2'd0;
          parity    <= ~parity;
        end else begin
          block_row <= block_row + 2'd1;
        end
      end else begin
        task_base <= task_base + 6'(lanes_used);
      end
    end
  end

  // Committed pairs: rows whose pair is read or in flight, less released ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 4'd0;
    end else begin
      committed <= committed + {3'd0, read_row_start & read_pair_row}
                 - (shift_five ? 4'd5 : (shift_four ? 4'd4 : 4'd0));
    end
  end

  // Candidate offsets in evaluation order
  function automatic logic [1:0] offset_x(input logic [3:0] index);
    case (index)
      4'd1, 4'd4, 4'd6: return 2'd0;
      4'd3, 4'd5, 4'd8: return 2'd2;
      default:          return 2'd1;
    endcase
  endfunction

  function automatic logic [1:0] offset_y(input logic [3:0] index);
    case (index)
      4'd1, 4'd2, 4'd3: return 2'd0;
      4'd6, 4'd7, 4'd8: return 2'd2;
      default:          return 2'd1;
    endcase
  endfunction

  // Next group, whose selects are registered ahead of its issue
  logic [5:0]  task_base_next;
  logic [1:0]  block_row_next;
  logic        head_next;
  logic [46:0] descriptor_next;

  always_comb begin
    task_base_next = task_base;
    block_row_next = block_row;
    head_next      = queue_head;
    if (issue) begin
      if (group_last) begin
        task_base_next = 6'd0;
        if (block_row == last_block_row) begin
          block_row_next = 2'd0;
          head_next      = ~queue_head;
        end else begin
          block_row_next = block_row + 2'd1;
        end
      end else begin
        task_base_next = task_base + 6'(lanes_used);
      end
    end
    descriptor_next = (push && head_next == queue_tail) ? push_data : queue[head_next];
  end

  logic [3:0] next_candidates;
  logic       next_quarter;
  logic       next_wide;
  logic       next_px;
  logic       next_py;
  logic       next_right;
  logic       next_lower;
  logic [5:0] next_task_count;
  logic [1:0] next_lanes_used;

  assign next_quarter    = descriptor_next[10];
  assign next_wide       = descriptor_next[9];
  assign next_px         = descriptor_next[7];
  assign next_py         = descriptor_next[6];
  assign next_candidates = descriptor_next[5:2];
  assign next_right      = descriptor_next[1];
  assign next_lower      = descriptor_next[0];
  assign next_task_count = next_wide ? {next_candidates, 2'b00} : {1'b0, next_candidates, 1'b0};
  assign next_lanes_used = next_wide ? 2'(SATD_LANES) : 2'd2;

  logic [SATD_LANES-1:0]   select_valid;
  logic [2*SATD_LANES-1:0] select_column;
  logic [4*SATD_LANES-1:0] select_candidate;
  logic [2*SATD_LANES-1:0] select_first_x;
  logic [2*SATD_LANES-1:0] select_first_y;
  logic [2*SATD_LANES-1:0] select_second_x;
  logic [2*SATD_LANES-1:0] select_second_y;
  logic [2*SATD_LANES-1:0] select_column_block;
  logic [1:0]              select_row_block;

  // The selects depend only on the queue, task_base and block_row, which
  // change only with a push or an issue.
  logic select_clk;

  fme_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue || push),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_first     <= task_base_next == 6'd0;
    select_row_block <= block_row_next + {next_lower, 1'b0};
  end

  for (genvar lane = 0; lane < SATD_LANES; lane++) begin : g_issue
    logic [5:0] task_index;
    logic [3:0] candidate;
    logic [1:0] column;
    logic [3:0] index;
    logic [2:0] quarter_x;
    logic [2:0] quarter_y;
    logic [1:0] first_x;
    logic [1:0] first_y;
    logic [1:0] second_x;
    logic [1:0] second_y;

    assign task_index = task_base_next + 6'(lane);
    assign candidate  = next_wide ? task_index[5:2] : task_index[4:1];
    assign column     = next_wide ? task_index[1:0] : {1'b0, task_index[0]};
    assign index      = next_quarter ? candidate + 4'd1 : candidate;
    assign quarter_x  = {1'b0, offset_x(index)} + 3'd1;
    assign quarter_y  = {1'b0, offset_y(index)} + 3'd1;

    // Quarter positions average the two nearest lattice samples. Diagonal
    // ones take the pair whose lattice coordinates have an odd sum, as the
    // standard's e, g, p and r do.
    always_comb begin
      logic [1:0] low_x;
      logic [1:0] low_y;
      low_x = quarter_x[2:1];
      low_y = quarter_y[2:1];
      if (!next_quarter) begin
        first_x  = offset_x(index);
        first_y  = offset_y(index);
        second_x = first_x;
        second_y = first_y;
      end else if (quarter_x[0] && !quarter_y[0]) begin
        first_x  = low_x;
        second_x = low_x + 2'd1;
        first_y  = low_y;
        second_y = low_y;
      end else if (!quarter_x[0] && quarter_y[0]) begin
        first_x  = low_x;
        second_x = low_x;
        first_y  = low_y;
        second_y = low_y + 2'd1;
      end else if ((low_x[0] ^ low_y[0] ^ next_px ^ next_py) == 1'b0) begin
        first_x  = low_x + 2'd1;
        first_y  = low_y;
        second_x = low_x;
        second_y = low_y + 2'd1;
      end else begin
        first_x  = low_x;
        first_y  = low_y;
        second_x = low_x + 2'd1;
        second_y = low_y + 2'd1;
      end
    end

    always_ff @(posedge select_clk) begin
      select_valid[lane]                 <= (2'(lane) < next_lanes_used) && (task_index < next_task_count);
      select_column[2*lane +: 2]         <= column;
      select_candidate[4*lane +: 4]      <= candidate;
      select_first_x[2*lane +: 2]        <= first_x;
      select_first_y[2*lane +: 2]        <= first_y;
      select_second_x[2*lane +: 2]       <= second_x;
      select_second_y[2*lane +: 2]       <= second_y;
      select_column_block[2*lane +: 2]   <= column + {next_right, 1'b0};
    end
  end

  assign issue_valid        = issue ? select_valid : '0;
  assign issue_column       = select_column;
  assign issue_candidate    = select_candidate;
  assign issue_first_x      = select_first_x;
  assign issue_first_y      = select_first_y;
  assign issue_second_x     = select_second_x;
  assign issue_second_y     = select_second_y;
  assign issue_column_block = select_column_block;

  assign issue_block_row = block_row;
  assign issue_row_block = select_row_block;
  assign issue_parity    = parity;

  assign pass_write     = issue_first && block_row == 2'd0;
  assign pass_centre    = lane_centre;
  assign pass_partition = lane_partition;
  assign pass_base      = lane_base;
  assign pass_quarter   = lane_quarter;
  assign pass_wide      = lane_wide;
  assign pass_last      = lane_last;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks wait for the first reset, since every register may start at any
  // value in simulation.
  logic reset_seen = 1'b0;

  // A macroblock starts only once every pass of the one before has issued,
  // so the lanes never read the residual store of another macroblock.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(push && fifo_full));
      assert (committed <= 4'd9);
      assert (!(mb_state == MB_RUN && slot_release[pointer]));
      assert (!(mb_start && (queue_count != {1'b0, pop} || setup_state != SETUP_IDLE)));
    end
  end

endmodule
