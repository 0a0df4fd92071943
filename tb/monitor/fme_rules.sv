// ============================================================================
// fme_rules.sv
// Power rules on macro enables and held registers
// ============================================================================

// ============================================================================
// Rule kinds
// ============================================================================

// Every rule waits for the first reset, since every register may start at
// any value, and is off in test mode, where every gate is open.
module fme_rule_check (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic check
);

  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  assign check = reset_seen && rst_n && !test_mode;

endmodule

// An enable may be high only in a cycle that needs it
module fme_enable_rule #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic check,
  input logic enable,
  input logic needed
);

  always @(posedge clk)
    if (check && enable && !needed)
      $error("MONITOR rule %s broken", NAME);

endmodule

// A held register may change only at an edge where its gate was on. The
// value after an edge is compared with the value before it.
module fme_held_rule #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             check,
  input logic [WIDTH-1:0] value,
  input logic             load
);

  logic [WIDTH-1:0] held;
  logic             loaded;
  logic             checked = 1'b0;

  always @(posedge clk) begin
    if (check && checked && !loaded && value != held)
      $error("MONITOR rule %s broken", NAME);
    held    <= value;
    loaded  <= load;
    checked <= check;
  end

endmodule

// ============================================================================
// Window macros
// ============================================================================

// Words of the window macros that a read keeps. The second read of a row
// returns pixels 16 to 31, of which the row keeps those up to rotate + 21,
// and a narrow pass (14 rows) uses only those up to rotate + 13. The word of
// pixels 16 to 23 is in bank 0, and that of pixels 24 to 31 in bank 1,
// swapped when the row starts on an odd column group (swap).
module fme_kept_words (
  input  logic       read,
  input  logic       read_set,
  input  logic       read_second,
  input  logic       read_swap,
  input  logic [2:0] read_rotate,
  input  logic [4:0] read_rows,
  output logic [3:0] kept
);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic low_word;
      logic wide;
      logic needed;
      low_word = (i % 2 == 1) == read_swap;
      wide     = read_rows == 5'd22;
      needed   = low_word ? (wide || read_rotate >= 3'd3) : (wide && read_rotate >= 3'd3);
      kept[i]  = read && read_set == 1'(i / 2) && (!read_second || needed);
    end
  end

endmodule

module fme_window_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [3:0] men,
  input logic [3:0] wen,
  input logic       stored,
  input logic       stored_set,
  input logic       read,
  input logic       read_set,
  input logic       read_second,
  input logic       read_swap,
  input logic [2:0] read_rotate,
  input logic [4:0] read_rows
);

  localparam string NAMES [4] = '{"u_win_a0", "u_win_a1", "u_win_b0", "u_win_b1"};

  logic       check;
  logic [3:0] kept;
  logic [3:0] written;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_kept_words u_kept (
    .read        (read),
    .read_set    (read_set),
    .read_second (read_second),
    .read_swap   (read_swap),
    .read_rotate (read_rotate),
    .read_rows   (read_rows),
    .kept        (kept)
  );

  always_comb
    for (int i = 0; i < 4; i++)
      written[i] = stored && stored_set == 1'(i / 2);

  for (genvar i = 0; i < 4; i++) begin : g_macro
    fme_enable_rule #(
      .NAME ({NAMES[i], " A_MEN only for a stored beat or a kept word"})
    ) u_enable (
      .clk    (clk),
      .check  (check),
      .enable (men[i]),
      .needed (written[i] || kept[i])
    );

    fme_enable_rule #(
      .NAME ({NAMES[i], " A_WEN only for a stored beat"})
    ) u_write (
      .clk    (clk),
      .check  (check),
      .enable (wen[i]),
      .needed (written[i])
    );
  end

endmodule

// ============================================================================
// Original and residual macros
// ============================================================================

module fme_original_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [1:0] org_wen,
  input logic       bres_wen,
  input logic       stored,
  input logic       residual,
  input logic       luma_macro
);

  logic check;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_enable_rule #(
    .NAME ("u_org0 A_WEN only for a stored beat")
  ) u_org0_write (
    .clk    (clk),
    .check  (check),
    .enable (org_wen[0]),
    .needed (stored && !residual && !luma_macro)
  );

  fme_enable_rule #(
    .NAME ("u_org1 A_WEN only for a stored beat")
  ) u_org1_write (
    .clk    (clk),
    .check  (check),
    .enable (org_wen[1]),
    .needed (stored && !residual && luma_macro)
  );

  fme_enable_rule #(
    .NAME ("u_bres A_WEN only for a stored beat")
  ) u_bres_write (
    .clk    (clk),
    .check  (check),
    .enable (bres_wen),
    .needed (stored && residual)
  );

endmodule

// ============================================================================
// Held registers of the aligner
// ============================================================================

// A capture register may change only at the edge after a read that kept the
// word of its macro. A macro's output holds its last read, so a capture gate
// opened for a word that was not read reloads the same value, and its enable
// is checked as well.
module fme_align_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic [3:0]   capture_enable,
  input logic         read,
  input logic         read_set,
  input logic         read_second,
  input logic         read_swap,
  input logic [2:0]   read_rotate,
  input logic [4:0]   read_rows,
  input logic [255:0] captured
);

  localparam string NAMES [4] = '{"capture_a0", "capture_a1", "capture_b0", "capture_b1"};

  logic       check;
  logic [3:0] kept;
  logic [3:0] kept_before = '0;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_kept_words u_kept (
    .read        (read),
    .read_set    (read_set),
    .read_second (read_second),
    .read_swap   (read_swap),
    .read_rotate (read_rotate),
    .read_rows   (read_rows),
    .kept        (kept)
  );

  always @(posedge clk)
    kept_before <= kept;

  for (genvar i = 0; i < 4; i++) begin : g_capture
    fme_held_rule #(
      .NAME  ({NAMES[i], " held unless its word was kept by the read before"}),
      .WIDTH (64)
    ) u_held (
      .clk   (clk),
      .check (check),
      .value (captured[64*i +: 64]),
      .load  (kept_before[i])
    );

    fme_enable_rule #(
      .NAME ({NAMES[i], " gate on only after its word was kept by the read before"})
    ) u_enable (
      .clk    (clk),
      .check  (check),
      .enable (capture_enable[i]),
      .needed (kept_before[i])
    );
  end

endmodule

// ============================================================================
// Held registers of the interpolator
// ============================================================================

// The pass width is taken from the scheduler's row count at the read, not
// from the width tag that travels with the row. A row reaches the line
// buffer two cycles after its second read, its right sums one cycle later
// and the second half of stage B one more. The right sums of a narrow row
// come from the held right columns, so they repeat the last wide value, and
// the enable of their gate is checked as well.
module fme_interp_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         right_enable,
  input logic [4:0]   read_rows,
  input logic         row_valid,
  input logic         vertical_valid,
  input logic         second_half,
  input logic [383:0] line_right,
  input logic [119:0] right_sum,
  input logic [287:0] second_values
);

  logic       check;
  logic [3:0] wide_before = '0;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  always @(posedge clk)
    wide_before <= {wide_before[2:0], read_rows == 5'd22};

  fme_held_rule #(
    .NAME  ("line_right/leaving_row held unless a row of a wide pass arrives"),
    .WIDTH (384)
  ) u_line_right (
    .clk   (clk),
    .check (check),
    .value (line_right),
    .load  (row_valid && wide_before[1])
  );

  fme_held_rule #(
    .NAME  ("right_sum held unless a wide pass filters a row"),
    .WIDTH (120)
  ) u_right_sum (
    .clk   (clk),
    .check (check),
    .value (right_sum),
    .load  (vertical_valid && wide_before[2])
  );

  fme_enable_rule #(
    .NAME ("u_right_gate on only when a wide pass filters a row")
  ) u_right_enable (
    .clk    (clk),
    .check  (check),
    .enable (right_enable),
    .needed (vertical_valid && wide_before[2])
  );

  fme_held_rule #(
    .NAME  ("integer/vertical/half/centre_second held unless a wide pass is in its second half"),
    .WIDTH (288)
  ) u_second_half (
    .clk   (clk),
    .check (check),
    .value (second_values),
    .load  (second_half && wide_before[3])
  );

endmodule

// ============================================================================
// Held registers on their writes
// ============================================================================

// The configuration also loads during reset
module fme_config_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         commit,
  input logic [127:0] config_values
);

  logic check;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_held_rule #(
    .NAME  ("lambda_table/config_flips held unless a configuration is committed"),
    .WIDTH (128)
  ) u_config (
    .clk   (clk),
    .check (check),
    .value (config_values),
    .load  (commit || !rst_n)
  );

endmodule

// Entry 0 takes the port in every cycle in which the port is ready for a
// data beat, valid or not, to keep the late valid off its enable. The rule
// allows those cycles rather than accepted beats alone.
module fme_entry_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        taking,
  input logic        moved,
  input logic [64:0] entry
);

  logic check;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_held_rule #(
    .NAME  ("entry0 held unless the port takes data beats or entry 1 moves down"),
    .WIDTH (65)
  ) u_entry0 (
    .clk   (clk),
    .check (check),
    .value (entry),
    .load  (taking || moved)
  );

endmodule

module fme_setup_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        centre_step,
  input logic        place_step,
  input logic [31:0] centre,
  input logic [65:0] staged
);

  logic check;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_held_rule #(
    .NAME  ("centre held outside SETUP_CLAMP and SETUP_WINDOW"),
    .WIDTH (32)
  ) u_centre (
    .clk   (clk),
    .check (check),
    .value (centre),
    .load  (centre_step)
  );

  fme_held_rule #(
    .NAME  ("staged_push and staged fields held outside SETUP_PLACE"),
    .WIDTH (66)
  ) u_staged (
    .clk   (clk),
    .check (check),
    .value (staged),
    .load  (place_step)
  );

endmodule

module fme_ready_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        written,
  input logic [15:0] row_ready
);

  logic check;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_held_rule #(
    .NAME  ("row_ready held unless a macroblock starts or a store row is written"),
    .WIDTH (16)
  ) u_row_ready (
    .clk   (clk),
    .check (check),
    .value (row_ready),
    .load  (written)
  );

endmodule

// ============================================================================
// Binds
// ============================================================================

// These name signals of RTL modules, which the netlist does not have, so a
// netlist run checks none of them. The window rules take the read from the
// scheduler beside the load unit, and the aligner and interpolator rules
// take the row count from the scheduler beside them.
bind fme_win_load fme_window_rules u_window_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .men         (sram_men),
  .wen         (sram_wen),
  .stored      (state == LOAD && beat_valid),
  .stored_set  (load_slot),
  .read        (u_engine.u_sched.rd_valid),
  .read_set    (u_engine.u_sched.rd_set),
  .read_second (u_engine.u_sched.rd_second),
  .read_swap   (u_engine.u_sched.rd_swap),
  .read_rotate (u_engine.u_sched.rd_rotate),
  .read_rows   (u_engine.u_sched.row_count)
);

bind fme_org_load fme_original_rules u_original_rules (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .org_wen    (org_wen),
  .bres_wen   (bres_wen),
  .stored     (state == LOAD && beat_valid),
  .residual   (beat_count[5]),
  .luma_macro (beat_count[2])
);

bind fme_align fme_align_rules u_align_rules (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .capture_enable (capture_enable),
  .read           (rd_valid),
  .read_set       (rd_set),
  .read_second    (rd_second),
  .read_swap      (rd_swap),
  .read_rotate    (rd_rotate),
  .read_rows      (u_sched.row_count),
  .captured       ({capture_b1, capture_b0, capture_a1, capture_a0})
);

bind fme_interp fme_interp_rules u_interp_rules (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .right_enable   (u_right_gate.enable),
  .read_rows      (u_sched.row_count),
  .row_valid      (row_valid),
  .vertical_valid (vertical_valid),
  .second_half    (second_half),
  .line_right     ({leaving_row, line_right[4], line_right[3], line_right[2], line_right[1], line_right[0]}),
  .right_sum      ({>>{right_sum}}),
  .second_values  ({>>{integer_second, vertical_second, half_second, centre_second}})
);

bind fme_cmd fme_config_rules u_config_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .commit        (state == BODY && beat_valid && beat_last && beat_index == 3'd2 && !packet_mb),
  .config_values ({lambda_table, config_flips})
);

bind fme_org_load fme_entry_rules u_entry_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .taking    (org_ready && in_data),
  .moved     (pop && entry_valid[1]),
  .entry     (entry0)
);

bind fme_sched fme_setup_rules u_setup_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .centre_step (setup_state == SETUP_CLAMP || setup_state == SETUP_WINDOW),
  .place_step  (setup_state == SETUP_PLACE),
  .centre      (centre),
  .staged      ({staged_push, staged_row_count, staged_window_y, staged_group, staged_rotate,
                 staged_px, staged_py})
);

bind fme_former fme_ready_rules u_ready_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .written   (mb_start || (original_write && original_write_tag[0])),
  .row_ready (row_ready)
);
