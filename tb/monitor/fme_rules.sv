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

  // The second read of a row returns pixels 16 to 31, of which the row
  // keeps those up to rotate + 21, and a narrow pass (14 rows) uses only
  // those up to rotate + 13. The word of pixels 16 to 23 is in bank 0, and
  // that of pixels 24 to 31 in bank 1, swapped when the row starts on an odd
  // column group (swap).
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic low_word;
      logic wide;
      logic needed;
      low_word   = (i % 2 == 1) == read_swap;
      wide       = read_rows == 5'd22;
      needed     = low_word ? (wide || read_rotate >= 3'd3) : (wide && read_rotate >= 3'd3);
      kept[i]    = read && read_set == 1'(i / 2) && (!read_second || needed);
      written[i] = stored && stored_set == 1'(i / 2);
    end
  end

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

module fme_align_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic         capture,
  input logic         capture_set,
  input logic [127:0] capture_a,
  input logic [127:0] capture_b
);

  logic check;

  fme_rule_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .check     (check)
  );

  fme_held_rule #(
    .NAME  ("capture_a0/a1 held unless set a is captured"),
    .WIDTH (128)
  ) u_capture_a (
    .clk   (clk),
    .check (check),
    .value (capture_a),
    .load  (capture && !capture_set)
  );

  fme_held_rule #(
    .NAME  ("capture_b0/b1 held unless set b is captured"),
    .WIDTH (128)
  ) u_capture_b (
    .clk   (clk),
    .check (check),
    .value (capture_b),
    .load  (capture && capture_set)
  );

endmodule

// ============================================================================
// Binds
// ============================================================================

// These name signals of RTL modules, which the netlist does not have, so a
// netlist run checks none of them. The window rules take the read from the
// scheduler beside the load unit.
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
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .capture     (request_valid),
  .capture_set (request_set),
  .capture_a   ({capture_a1, capture_a0}),
  .capture_b   ({capture_b1, capture_b0})
);
