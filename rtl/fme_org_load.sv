// ============================================================================
// fme_org_load.sv
// Original and residual load port and macro inputs
// ============================================================================

module fme_org_load
  import fme_pkg::LOAD_ORIGINAL;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_mode,

  input  logic             org_valid,
  output logic             org_ready,
  input  logic [63:0]      org_data,
  input  logic             org_last,

  input  logic             due_valid,
  input  logic             due_slot,
  input  logic [7:0]       due_tag,
  input  logic             next_valid,
  input  logic [7:0]       next_tag,
  output logic             pass,
  output logic             good,
  output logic             length_fault,
  output logic             skip_fault,

  output logic             error_valid,
  output logic [7:0]       error_tag,
  input  logic             error_accept,

  input  logic [1:0]       rd_en,
  input  logic [7:0]       rd_addr0,
  input  logic [7:0]       rd_addr1,
  input  logic             bres_rd_en,
  input  logic             bres_rd_keep,
  input  logic [7:0]       bres_rd_addr,

  // u_org0 and u_org1
  output logic [1:0]       org_men,
  output logic [1:0]       org_wen,
  output logic [1:0]       org_ren,
  output logic [1:0][7:0]  org_addr,
  output logic [63:0]      org_din,

  // u_bres
  output logic             bres_men,
  output logic             bres_wen,
  output logic             bres_ren,
  output logic [7:0]       bres_addr,
  output logic [31:0]      bres_din
);

  // ==========================================================================
  // Port and data buffer
  // ==========================================================================

  // A load header waits on the port with org_ready low until it can be
  // matched, as the interface requires, so only data beats enter the
  // buffer. Two entries let org_ready come straight from a flop and still
  // take a data beat every cycle.
  logic         buffer_ready;
  logic         at_header;
  logic         in_data;
  logic         header_go;
  logic         transfer;
  logic         at_header_next;
  logic [1:0]   entry_valid;
  logic [64:0] entry0;
  logic [64:0] entry1;
  logic         push;
  logic         pop;
  logic         load_entry0;
  logic         load_entry1;
  logic [1:0]   entry_valid_next;

  // The ready is also gated by its own copy of the synchronized reset. Its
  // short net reaches the port ahead of the reset tree, and a simulation
  // that starts with the reset already low still holds the port quiet.
  assign org_ready = buffer_ready & port_rst_n;
  assign transfer  = org_valid & buffer_ready;
  assign push      = transfer & !at_header;

  // The library has no plain flop with a set pin, so the flag that resets to
  // 1 is held as its complement. A flop storing the complement in its place
  // fails the register-by-register equivalence check.
  assign at_header = !in_data;

  assign at_header_next      = transfer ? org_last : at_header;
  assign entry_valid_next[0] = entry_valid[1] | push | (entry_valid[0] & !pop);
  assign entry_valid_next[1] = (entry_valid[1] & !pop) | (entry_valid[0] & push & !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data      <= 1'b0;
      entry_valid  <= 2'b00;
      buffer_ready <= 1'b0;
    end else begin
      in_data      <= !at_header_next;
      entry_valid  <= entry_valid_next;
      buffer_ready <= at_header_next ? header_go : !entry_valid_next[1];
    end
  end

  // Header fields sampled while the header waits
  logic       peek_valid;
  logic [3:0] peek_type;
  logic [7:0] peek_tag;
  logic       peek_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peek_valid <= 1'b0;
    else
      peek_valid <= org_valid & !transfer;
  end

  always_ff @(posedge clk) begin
    peek_type <= org_data[3:0];
    peek_tag  <= org_data[15:8];
    peek_last <= org_last;
  end

  // The entries load the port whether or not it is valid, which keeps the
  // late valid input off the enables of the wide data registers. Entry 0
  // loads the port only while the port takes data beats.
  assign load_entry0 = entry_valid[1] ? pop : ((!entry_valid[0] | pop) & buffer_ready & in_data);
  assign load_entry1 = !entry_valid[1] & entry_valid[0] & !pop;

  logic entry0_clk;
  logic entry1_clk;

  fme_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load_entry0),
    .test_enable (test_mode),
    .gated_clk   (entry0_clk)
  );

  fme_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load_entry1),
    .test_enable (test_mode),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk)
    entry0 <= entry_valid[1] ? entry1 : {org_last, org_data};

  always_ff @(posedge entry1_clk)
    entry1 <= {org_last, org_data};

  // ==========================================================================
  // Header matching and length check
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DISCARD
  } state_t;

  logic        beat_valid;
  logic [63:0] beat;
  logic        beat_last;

  assign beat_valid = entry_valid[0];
  assign beat       = entry0[63:0];
  assign beat_last  = entry0[64];

  state_t      state;
  state_t      state_next;
  logic [5:0]  beat_count;
  logic        second_half;
  logic        load_slot;
  logic        take;
  logic        stray;
  logic        error_pending;

  logic        residual_beat;
  logic        luma_macro;
  logic        store;
  logic        luma_write;
  logic        residual_write;
  logic        beat_done;

  assign residual_beat = beat_count[5];
  assign luma_macro    = beat_count[2];
  assign store         = state == LOAD && beat_valid;

  // The engine's read wins the macro, and the write waits for a free cycle.
  assign luma_write     = store && !residual_beat && !rd_en[luma_macro];
  assign residual_write = store && residual_beat && !bres_rd_en;

  always_comb begin
    if (residual_beat)
      beat_done = residual_write && second_half;
    else
      beat_done = luma_write;
  end

  always_comb begin
    state_next   = state;
    pop          = 1'b0;
    take         = 1'b0;
    stray        = 1'b0;
    pass         = 1'b0;
    good         = 1'b0;
    length_fault = 1'b0;
    skip_fault   = 1'b0;
    header_go    = 1'b0;

    // Header decision, once the previous load has left the buffer
    if (at_header && peek_valid && !buffer_ready && state == IDLE) begin
      if (peek_type != LOAD_ORIGINAL) begin
        stray = 1'b1;
      end else if (due_valid) begin
        if (peek_tag == due_tag) begin
          take = 1'b1;
        end else if (next_valid) begin
          // The skipped slot is passed first, and the header is matched
          // again next cycle against the slot that is then due.
          if (peek_tag == next_tag) begin
            skip_fault = 1'b1;
            pass       = 1'b1;
          end else begin
            stray = 1'b1;
          end
        end
      end

      if (take) begin
        header_go = 1'b1;
        if (peek_last) begin
          length_fault = 1'b1;
          pass         = 1'b1;
        end else begin
          state_next = LOAD;
        end
      end

      if (stray && !error_pending) begin
        header_go = 1'b1;
        if (!peek_last)
          state_next = DISCARD;
      end
    end

    // Data beats, which only arrive in LOAD and DISCARD
    if (beat_valid) begin
      if (state == LOAD) begin
        pop = beat_done;
        if (beat_done && beat_last) begin
          pass         = 1'b1;
          good         = beat_count == 6'd47;
          length_fault = beat_count != 6'd47;
          state_next   = IDLE;
        end else if (beat_done && beat_count == 6'd47) begin
          pass         = 1'b1;
          length_fault = 1'b1;
          state_next   = DISCARD;
        end
      end else begin
        pop = 1'b1;
        if (beat_last)
          state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      beat_count  <= 6'd0;
      second_half <= 1'b0;
      load_slot   <= 1'b0;
    end else begin
      state <= state_next;
      if (take) begin
        beat_count <= 6'd0;
        load_slot  <= due_slot;
      end else if (state == LOAD && pop) begin
        beat_count <= beat_count + 6'd1;
      end
      if (state == LOAD && pop)
        second_half <= 1'b0;
      else if (residual_write)
        second_half <= 1'b1;
    end
  end

  // Stray load error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_tag     <= 8'd0;
    end else if (stray && !error_pending) begin
      error_pending <= 1'b1;
      error_tag     <= peek_tag;
    end else if (error_accept) begin
      error_pending <= 1'b0;
    end
  end

  assign error_valid = error_pending;

  // ==========================================================================
  // Macro inputs
  // ==========================================================================

  // Luma beat k goes to macro k[2], word {slot, k[4:3], k[1:0]}
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      org_men[index] = rd_en[index] | (luma_write && luma_macro == 1'(index));
      org_wen[index] = luma_write && luma_macro == 1'(index);
      org_ren[index] = rd_en[index];
    end
  end

  assign org_addr[0] = rd_en[0] ? rd_addr0 : {3'b000, load_slot, beat_count[4:3], beat_count[1:0]};
  assign org_addr[1] = rd_en[1] ? rd_addr1 : {3'b000, load_slot, beat_count[4:3], beat_count[1:0]};
  assign org_din     = beat;

  // Residual beat 32 + m goes to words {slot, m, half}, two samples each
  logic [8:0] sample_low;
  logic [8:0] sample_high;

  assign sample_low  = second_half ? beat[40:32] : beat[8:0];
  assign sample_high = second_half ? beat[56:48] : beat[24:16];

  assign bres_men  = (bres_rd_en & bres_rd_keep) | residual_write;
  assign bres_wen  = residual_write;
  assign bres_ren  = bres_rd_en & bres_rd_keep;
  assign bres_addr = bres_rd_en ? bres_rd_addr : {2'b00, load_slot, beat_count[3:0], second_half};
  assign bres_din  = {{7{sample_high[8]}}, sample_high, {7{sample_low[8]}}, sample_low};

endmodule
