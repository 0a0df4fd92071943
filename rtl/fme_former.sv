// ============================================================================
// fme_former.sv
// Residual store and candidate residual former
// ============================================================================

module fme_former #(
  parameter int SATD_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Macroblock start
  input  logic                      mb_start,
  input  logic                      mb_slot,
  input  logic                      mb_rp,
  input  logic                      mb_bt8,

  // Original and residual macros
  output logic [1:0]                org_rd_en,
  output logic [7:0]                org_rd_addr0,
  output logic [7:0]                org_rd_addr1,
  input  logic [63:0]               org0_dout,
  input  logic [63:0]               org1_dout,
  output logic                      bres_rd_en,
  output logic                      bres_rd_keep,
  output logic [7:0]                bres_rd_addr,
  input  logic [31:0]               bres_dout,

  // Upsampler in the bilinear stage
  output logic                      upsample_valid,
  output logic                      upsample_even,
  output logic                      upsample_bt8,
  output logic [71:0]               base_first,
  output logic [71:0]               base_second,
  input  logic [143:0]              upsampled,

  output logic [15:0]               row_ready,

  // Block position and prediction at issue
  input  logic [SATD_LANES-1:0]     issue_valid,
  input  logic [1:0]                issue_row_block,
  input  logic [2*SATD_LANES-1:0]   issue_column_block,
  input  logic [128*SATD_LANES-1:0] pred,

  output logic [SATD_LANES-1:0]     residual_valid,
  output logic [160*SATD_LANES-1:0] residual
);

  // --------------------------------------------------------------------------
  // Preload sequence
  // --------------------------------------------------------------------------

  // Step n reads residual word n (0 to 31) and original row y half h at
  // n = 2y + 7 + h. Row y takes its two residual rows at n = 2y + 8, when
  // rows up to (y + 1) / 2 are in, and is upsampled at n = 2y + 9.
  logic [5:0]  step;
  logic        loading;
  logic        slot;
  logic        rp;
  logic        bt8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      step    <= 6'd0;
      slot    <= 1'b0;
      rp      <= 1'b0;
      bt8     <= 1'b0;
    end else if (mb_start) begin
      loading <= 1'b1;
      step    <= 6'd0;
      slot    <= mb_slot;
      rp      <= mb_rp;
      bt8     <= mb_bt8;
    end else if (loading) begin
      step    <= step + 6'd1;
      loading <= step != 6'd39;
    end
  end

  logic        residual_read;
  logic        original_read;
  logic [5:0]  original_step;
  logic [3:0]  original_row;
  logic        original_half;
  logic [5:0]  upsample_step;
  logic [3:0]  upsample_row;

  assign residual_read = loading & (step < 6'd32);
  assign original_step = step - 6'd7;
  assign original_read = loading & (step >= 6'd7) & (step < 6'd39);
  assign original_row  = original_step[4:1];
  assign original_half = original_step[0];
  assign upsample_step = step - 6'd9;
  assign upsample_row  = upsample_step[4:1];

  // The base residual is read and upsampled only when the macroblock uses
  // residual prediction. The read slot stays, so the load's writes to
  // u_bres wait exactly as before.
  assign bres_rd_en    = residual_read;
  assign bres_rd_keep  = rp;
  assign bres_rd_addr  = {2'b00, slot, step[4:0]};
  assign org_rd_en[0]  = original_read & ~original_row[1];
  assign org_rd_en[1]  = original_read & original_row[1];
  assign org_rd_addr0  = {3'b000, slot, original_row[3:2], original_row[0], original_half};
  assign org_rd_addr1  = {3'b000, slot, original_row[3:2], original_row[0], original_half};

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic        residual_capture;
  logic [4:0]  residual_word;
  logic        residual_write;
  logic [4:0]  residual_write_word;
  logic        original_capture;
  logic [4:0]  original_tag;
  logic        original_write;
  logic [4:0]  original_write_tag;
  logic [17:0] bres_captured;
  logic [63:0] org0_captured;
  logic [63:0] org1_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_capture <= 1'b0;
      residual_write   <= 1'b0;
      original_capture <= 1'b0;
      original_write   <= 1'b0;
    end else begin
      residual_capture <= residual_read & rp;
      residual_write   <= residual_capture;
      original_capture <= original_read;
      original_write   <= original_capture;
    end
  end

  logic tag_clk;

  fme_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (loading | residual_capture | original_capture),
    .test_enable (test_mode),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    residual_word       <= step[4:0];
    residual_write_word <= residual_word;
    original_tag        <= {original_row, original_half};
    original_write_tag  <= original_tag;
  end

  logic bres_capture_clk;
  logic org_capture_clk;

  fme_clock_gate u_bres_capture_gate (
    .clk         (clk),
    .enable      (residual_capture),
    .test_enable (test_mode),
    .gated_clk   (bres_capture_clk)
  );

  fme_clock_gate u_org_capture_gate (
    .clk         (clk),
    .enable      (original_capture),
    .test_enable (test_mode),
    .gated_clk   (org_capture_clk)
  );

  // Each residual sample is a sign-extended 9-bit value, so only its low
  // nine bits are captured.
  always_ff @(posedge bres_capture_clk) begin
    bres_captured <= {bres_dout[24:16], bres_dout[8:0]};
  end

  always_ff @(posedge org_capture_clk) begin
    org0_captured <= org0_dout;
    org1_captured <= org1_dout;
  end

  // --------------------------------------------------------------------------
  // Raw base residual
  // --------------------------------------------------------------------------

  logic [71:0] base_rows [8];

  for (genvar r = 0; r < 8; r++) begin : g_base
    logic       base_clk;
    logic [71:0] base_row;

    assign base_rows[r] = base_row;

    fme_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (residual_write & (residual_write_word[4:2] == 3'(r))),
      .test_enable (test_mode),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      for (int c = 0; c < 4; c++) begin
        if (residual_write_word[1:0] == 2'(c)) begin
          base_row[9*(2*c) +: 9]     <= bres_captured[8:0];
          base_row[9*(2*c + 1) +: 9] <= bres_captured[17:9];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Upsampling request
  // --------------------------------------------------------------------------

  // Rows across a base transform block edge fall back to the centre row.
  // The two rows are registered a step ahead of the upsampler.
  logic [5:0]  select_step;
  logic [3:0]  select_row;
  logic [2:0]  centre_row;
  logic [2:0]  first_row;
  logic [2:0]  second_row;
  logic [71:0] first_selected;
  logic [71:0] second_selected;

  assign select_step = step - 6'd8;
  assign select_row  = select_step[4:1];
  assign centre_row  = select_row[3:1];

  always_comb begin
    if (!select_row[0]) begin
      second_row = centre_row;
      if (centre_row == 3'd0 || (!bt8 && centre_row == 3'd4)) begin
        first_row = centre_row;
      end else begin
        first_row = centre_row - 3'd1;
      end
    end else begin
      first_row = centre_row;
      if (centre_row == 3'd7 || (!bt8 && centre_row == 3'd3)) begin
        second_row = centre_row;
      end else begin
        second_row = centre_row + 3'd1;
      end
    end
  end

  logic select_clk;

  fme_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (loading & rp & (step >= 6'd8) & ~select_step[0]),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    first_selected  <= base_rows[first_row];
    second_selected <= base_rows[second_row];
  end

  assign upsample_valid = loading & rp & (step >= 6'd9) & ~upsample_step[0];
  assign upsample_even  = ~upsample_row[0];
  assign upsample_bt8   = bt8;
  assign base_first     = first_selected;
  assign base_second    = second_selected;

  // --------------------------------------------------------------------------
  // Store of original minus upsampled residual
  // --------------------------------------------------------------------------

  // The store takes the difference rather than the residual alone, so the
  // passes never read the original macros and each block needs one
  // subtraction.

  logic [63:0]  original_first;
  logic [63:0]  original_selected;
  logic         store_write;
  logic [3:0]   store_row;
  logic [159:0] store_value;
  logic [159:0] store_rows [16];

  assign original_selected = original_write_tag[2] ? org1_captured : org0_captured;
  assign store_write       = original_write & original_write_tag[0];
  assign store_row         = original_write_tag[4:1];

  logic original_first_clk;

  fme_clock_gate u_original_first_gate (
    .clk         (clk),
    .enable      (original_write & ~original_write_tag[0]),
    .test_enable (test_mode),
    .gated_clk   (original_first_clk)
  );

  always_ff @(posedge original_first_clk) begin
    original_first <= original_selected;
  end

  always_comb begin
    logic [127:0] original_row_pixels;
    original_row_pixels = {original_selected, original_first};
    for (int x = 0; x < 16; x++) begin
      logic signed [9:0] upsampled_value;
      upsampled_value = rp ? 10'($signed(upsampled[9*x +: 9])) : 10'sd0;
      store_value[10*x +: 10] = {2'b00, original_row_pixels[8*x +: 8]} - upsampled_value;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_store
    logic         store_clk;
    logic [159:0] stored;

    assign store_rows[r] = stored;

    fme_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write & (store_row == 4'(r))),
      .test_enable (test_mode),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= store_value;
    end
  end

  logic ready_clk;

  fme_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (mb_start | store_write),
    .test_enable (test_mode),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= '0;
    end else if (mb_start) begin
      row_ready <= '0;
    end else if (store_write) begin
      row_ready[store_row] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Residual of each candidate block
  // --------------------------------------------------------------------------

  logic [1:0]              row_block;
  logic [2*SATD_LANES-1:0] column_block;
  logic [639:0]            block_row;

  assign row_block    = issue_row_block;
  assign column_block = issue_column_block;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      block_row[160*j +: 160] = store_rows[{row_block, 2'(j)}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= '0;
    end else begin
      residual_valid <= issue_valid;
    end
  end

  for (genvar lane = 0; lane < SATD_LANES; lane++) begin : g_lane
    logic         lane_clk;
    logic [159:0] difference;
    logic [159:0] lane_residual;

    assign residual[160*lane +: 160] = lane_residual;

    always_comb begin
      logic [1:0] column;
      column = column_block[2*lane +: 2];
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          logic [9:0] value;
          value = block_row[160*j + 10*(4*column + i) +: 10];
          difference[10*(4*j + i) +: 10] = value - {2'b00, pred[128*lane + 8*(4*j + i) +: 8]};
        end
      end
    end

    fme_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (issue_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_residual <= difference;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks wait for the first reset, since every register may start at any
  // value in simulation.
  logic reset_seen = 1'b0;

  // A store row is written once per macroblock and never while a lane reads
  // its block row
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert (!(store_write && (|issue_valid) && row_block == store_row[3:2]));
      assert (!(|issue_valid) || (&row_ready[{row_block, 2'b00} +: 4]));
    end
  end

endmodule
