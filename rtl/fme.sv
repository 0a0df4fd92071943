// ============================================================================
// fme.sv
// Fractional motion refinement engine top
// ============================================================================

module fme
  import fme_pkg::slot_t;
  import fme_pkg::part_result_t;
#(
  parameter int SATD_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         cmd_last,

  input  logic         win_valid,
  output logic         win_ready,
  input  logic [127:0] win_data,
  input  logic         win_last,

  input  logic         org_valid,
  output logic         org_ready,
  input  logic [63:0]  org_data,
  input  logic         org_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  input  logic         ft_in_valid,
  input  logic [127:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [127:0] ft_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;
  logic fabric_rst_n;

  fme_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fme_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  fme_reset_sync u_fabric_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Scan is stitched after synthesis, which replaces these ties.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = 8'd0;

  // ==========================================================================
  // Command decoder and slots
  // ==========================================================================

  slot_t [1:0] slot;
  logic [1:0]  slot_ready;
  logic [1:0]  slot_org_ready;
  logic [1:0]  slot_release;
  logic [1:0][2:0] slot_tid;

  logic        win_due_valid;
  logic        win_due_slot;
  logic [7:0]  win_due_tag;
  logic        win_next_valid;
  logic [7:0]  win_next_tag;
  logic        win_pass;
  logic        win_good;
  logic        win_length_fault;
  logic        win_skip_fault;

  logic        org_due_valid;
  logic        org_due_slot;
  logic [7:0]  org_due_tag;
  logic        org_next_valid;
  logic [7:0]  org_next_tag;
  logic        org_pass;
  logic        org_good;
  logic        org_length_fault;
  logic        org_skip_fault;

  logic        cmd_error_valid;
  logic [7:0]  cmd_error_tag;
  logic [7:0]  cmd_error_code;
  logic        cmd_error_accept;
  logic        win_error_valid;
  logic [7:0]  win_error_tag;
  logic        win_error_accept;
  logic        org_error_valid;
  logic [7:0]  org_error_tag;
  logic        org_error_accept;

  logic               result_valid;
  logic               result_slot;
  logic [7:0]         result_tag;
  logic [2:0]         result_tid;
  logic               result_rp;
  part_result_t [4:0] result;
  logic [4:0]         result_bs;
  logic [4:0]         result_qp;
  logic               result_accept;

  fme_cmd u_cmd (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .test_mode        (test_mode),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_last         (cmd_last),
    .slot             (slot),
    .slot_ready       (slot_ready),
    .slot_org_ready   (slot_org_ready),
    .slot_release     (slot_release),
    .slot_tid         (slot_tid),
    .win_due_valid    (win_due_valid),
    .win_due_slot     (win_due_slot),
    .win_due_tag      (win_due_tag),
    .win_next_valid   (win_next_valid),
    .win_next_tag     (win_next_tag),
    .win_pass         (win_pass),
    .win_good         (win_good),
    .win_length_fault (win_length_fault),
    .win_skip_fault   (win_skip_fault),
    .org_due_valid    (org_due_valid),
    .org_due_slot     (org_due_slot),
    .org_due_tag      (org_due_tag),
    .org_next_valid   (org_next_valid),
    .org_next_tag     (org_next_tag),
    .org_pass         (org_pass),
    .org_good         (org_good),
    .org_length_fault (org_length_fault),
    .org_skip_fault   (org_skip_fault),
    .result_accept    (result_accept),
    .result_slot      (result_slot),
    .error_valid      (cmd_error_valid),
    .error_tag        (cmd_error_tag),
    .error_code       (cmd_error_code),
    .error_accept     (cmd_error_accept)
  );

  // ==========================================================================
  // Window load and window macros
  // ==========================================================================

  logic             win_rd_en;
  logic             win_rd_set;
  logic [1:0]       win_rd_bank;
  logic [7:0]       win_rd_addr0;
  logic [7:0]       win_rd_addr1;
  logic [63:0]      win_a0_dout;
  logic [63:0]      win_a1_dout;
  logic [63:0]      win_b0_dout;
  logic [63:0]      win_b1_dout;

  logic [3:0]       win_men;
  logic [3:0]       win_wen;
  logic [3:0]       win_ren;
  logic [3:0][7:0]  win_addr;
  logic [3:0][63:0] win_din;

  fme_win_load u_win_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .test_mode    (test_mode),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_data     (win_data),
    .win_last     (win_last),
    .due_valid    (win_due_valid),
    .due_slot     (win_due_slot),
    .due_tag      (win_due_tag),
    .next_valid   (win_next_valid),
    .next_tag     (win_next_tag),
    .pass         (win_pass),
    .good         (win_good),
    .length_fault (win_length_fault),
    .skip_fault   (win_skip_fault),
    .error_valid  (win_error_valid),
    .error_tag    (win_error_tag),
    .error_accept (win_error_accept),
    .rd_en        (win_rd_en),
    .rd_set       (win_rd_set),
    .rd_bank      (win_rd_bank),
    .rd_addr0     (win_rd_addr0),
    .rd_addr1     (win_rd_addr1),
    .sram_men     (win_men),
    .sram_wen     (win_wen),
    .sram_ren     (win_ren),
    .sram_addr    (win_addr),
    .sram_din     (win_din)
  );

  fme_sram_256x64 u_win_a0 (
    .clk  (clk),
    .men  (win_men[0]),
    .wen  (win_wen[0]),
    .ren  (win_ren[0]),
    .addr (win_addr[0]),
    .din  (win_din[0]),
    .dout (win_a0_dout)
  );

  fme_sram_256x64 u_win_a1 (
    .clk  (clk),
    .men  (win_men[1]),
    .wen  (win_wen[1]),
    .ren  (win_ren[1]),
    .addr (win_addr[1]),
    .din  (win_din[1]),
    .dout (win_a1_dout)
  );

  fme_sram_256x64 u_win_b0 (
    .clk  (clk),
    .men  (win_men[2]),
    .wen  (win_wen[2]),
    .ren  (win_ren[2]),
    .addr (win_addr[2]),
    .din  (win_din[2]),
    .dout (win_b0_dout)
  );

  fme_sram_256x64 u_win_b1 (
    .clk  (clk),
    .men  (win_men[3]),
    .wen  (win_wen[3]),
    .ren  (win_ren[3]),
    .addr (win_addr[3]),
    .din  (win_din[3]),
    .dout (win_b1_dout)
  );

  // ==========================================================================
  // Original load, original and residual macros
  // ==========================================================================

  logic [1:0]       org_rd_en;
  logic [7:0]       org_rd_addr0;
  logic [7:0]       org_rd_addr1;
  logic [63:0]      org0_dout;
  logic [63:0]      org1_dout;
  logic             bres_rd_en;
  logic             bres_rd_keep;
  logic [7:0]       bres_rd_addr;
  logic [31:0]      bres_dout;

  logic [1:0]       org_men;
  logic [1:0]       org_wen;
  logic [1:0]       org_ren;
  logic [1:0][7:0]  org_addr;
  logic [63:0]      org_din;
  logic             bres_men;
  logic             bres_wen;
  logic             bres_ren;
  logic [7:0]       bres_addr;
  logic [31:0]      bres_din;

  fme_org_load u_org_load (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .test_mode    (test_mode),
    .org_valid    (org_valid),
    .org_ready    (org_ready),
    .org_data     (org_data),
    .org_last     (org_last),
    .due_valid    (org_due_valid),
    .due_slot     (org_due_slot),
    .due_tag      (org_due_tag),
    .next_valid   (org_next_valid),
    .next_tag     (org_next_tag),
    .pass         (org_pass),
    .good         (org_good),
    .length_fault (org_length_fault),
    .skip_fault   (org_skip_fault),
    .error_valid  (org_error_valid),
    .error_tag    (org_error_tag),
    .error_accept (org_error_accept),
    .rd_en        (org_rd_en),
    .rd_addr0     (org_rd_addr0),
    .rd_addr1     (org_rd_addr1),
    .bres_rd_en   (bres_rd_en),
    .bres_rd_keep (bres_rd_keep),
    .bres_rd_addr (bres_rd_addr),
    .org_men      (org_men),
    .org_wen      (org_wen),
    .org_ren      (org_ren),
    .org_addr     (org_addr),
    .org_din      (org_din),
    .bres_men     (bres_men),
    .bres_wen     (bres_wen),
    .bres_ren     (bres_ren),
    .bres_addr    (bres_addr),
    .bres_din     (bres_din)
  );

  fme_sram_256x64 u_org0 (
    .clk  (clk),
    .men  (org_men[0]),
    .wen  (org_wen[0]),
    .ren  (org_ren[0]),
    .addr (org_addr[0]),
    .din  (org_din),
    .dout (org0_dout)
  );

  fme_sram_256x64 u_org1 (
    .clk  (clk),
    .men  (org_men[1]),
    .wen  (org_wen[1]),
    .ren  (org_ren[1]),
    .addr (org_addr[1]),
    .din  (org_din),
    .dout (org1_dout)
  );

  fme_sram_256x32 u_bres (
    .clk  (clk),
    .men  (bres_men),
    .wen  (bres_wen),
    .ren  (bres_ren),
    .addr (bres_addr),
    .din  (bres_din),
    .dout (bres_dout)
  );

  // ==========================================================================
  // Refinement engine
  // ==========================================================================

  fme_engine #(
    .SATD_LANES (SATD_LANES)
  ) u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .slot           (slot),
    .slot_ready     (slot_ready),
    .slot_org_ready (slot_org_ready),
    .slot_release   (slot_release),
    .slot_tid       (slot_tid),
    .win_rd_en      (win_rd_en),
    .win_rd_set     (win_rd_set),
    .win_rd_bank    (win_rd_bank),
    .win_rd_addr0   (win_rd_addr0),
    .win_rd_addr1   (win_rd_addr1),
    .win_a0_dout    (win_a0_dout),
    .win_a1_dout    (win_a1_dout),
    .win_b0_dout    (win_b0_dout),
    .win_b1_dout    (win_b1_dout),
    .org_rd_en      (org_rd_en),
    .org_rd_addr0   (org_rd_addr0),
    .org_rd_addr1   (org_rd_addr1),
    .org0_dout      (org0_dout),
    .org1_dout      (org1_dout),
    .bres_rd_en     (bres_rd_en),
    .bres_rd_keep   (bres_rd_keep),
    .bres_rd_addr   (bres_rd_addr),
    .bres_dout      (bres_dout),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_tag     (result_tag),
    .result_tid     (result_tid),
    .result_rp      (result_rp),
    .result         (result),
    .result_bs      (result_bs),
    .result_qp      (result_qp),
    .result_accept  (result_accept)
  );

  // ==========================================================================
  // Result stream
  // ==========================================================================

  fme_result u_result (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .test_mode        (test_mode),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_tid       (result_tid),
    .result_rp        (result_rp),
    .result           (result),
    .result_bs        (result_bs),
    .result_qp        (result_qp),
    .result_accept    (result_accept),
    .cmd_error_valid  (cmd_error_valid),
    .cmd_error_tag    (cmd_error_tag),
    .cmd_error_code   (cmd_error_code),
    .cmd_error_accept (cmd_error_accept),
    .win_error_valid  (win_error_valid),
    .win_error_tag    (win_error_tag),
    .win_error_accept (win_error_accept),
    .org_error_valid  (org_error_valid),
    .org_error_tag    (org_error_tag),
    .org_error_accept (org_error_accept)
  );

  // ==========================================================================
  // Feedthrough
  // ==========================================================================

  fme_feedthrough u_feedthrough (
    .fab_clk   (fab_clk),
    .fab_rst_n (fabric_rst_n),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

endmodule
