// ============================================================================
// fme_win_load.sv
// Window load port and window macro inputs
// ============================================================================

module fme_win_load
  import fme_pkg::LOAD_WINDOW;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_mode,

  input  logic             win_valid,
  output logic             win_ready,
  input  logic [127:0]     win_data,
  input  logic             win_last,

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

  input  logic             rd_en,
  input  logic             rd_set,
  input  logic [1:0]       rd_bank,
  input  logic [7:0]       rd_addr0,
  input  logic [7:0]       rd_addr1,

  // Macros in the order a0, a1, b0, b1
  output logic [3:0]       sram_men,
  output logic [3:0]       sram_wen,
  output logic [3:0]       sram_ren,
  output logic [3:0][7:0]  sram_addr,
  output logic [3:0][63:0] sram_din
);

  // ==========================================================================
  // Port and data buffer
  // ==========================================================================

  // A load header waits on the port with win_ready low until it can be
  // matched, as the interface requires, so only data beats enter the input
  // register. Window writes never wait, so one entry is enough and the
  // ready stays high for the whole load.
  logic         buffer_ready;
  logic         at_header;
  logic         in_data;
  logic         header_go;
  logic         transfer;
  logic         at_header_next;
  logic         entry_valid;
  logic [128:0] entry;
  logic         push;
  logic         entry_clk;

  // The ready is also gated by its own copy of the synchronized reset. Its
  // short net reaches the port ahead of the reset tree, and a simulation
  // that starts with the reset already low still holds the port quiet.
  assign win_ready = buffer_ready & port_rst_n;
  assign transfer  = win_valid & buffer_ready;
  assign push      = transfer & !at_header;

  // The library has no plain flop with a set pin, so the flag that resets to
  // 1 is held as its complement. A flop storing the complement in its place
  // fails the register-by-register equivalence check.
  assign at_header = !in_data;

  assign at_header_next = transfer ? win_last : at_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data      <= 1'b0;
      entry_valid  <= 1'b0;
      buffer_ready <= 1'b0;
    end else begin
      in_data      <= !at_header_next;
      entry_valid  <= push;
      buffer_ready <= at_header_next ? header_go : 1'b1;
    end
  end

  fme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk)
    entry <= {win_last, win_data};

  // Header fields sampled while the header waits
  logic       peek_valid;
  logic [3:0] peek_type;
  logic [7:0] peek_tag;
  logic       peek_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peek_valid <= 1'b0;
    else
      peek_valid <= win_valid & !transfer;
  end

  always_ff @(posedge clk) begin
    peek_type <= win_data[3:0];
    peek_tag  <= win_data[15:8];
    peek_last <= win_last;
  end

  // ==========================================================================
  // Header matching and length check
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DISCARD
  } state_t;

  logic         beat_valid;
  logic [127:0] beat;
  logic         beat_last;

  assign beat_valid = entry_valid;
  assign beat       = entry[127:0];
  assign beat_last  = entry[128];

  state_t       state;
  state_t       state_next;
  logic [7:0]   beat_count;
  logic         load_slot;
  logic         take;
  logic         stray;
  logic         write;
  logic         error_pending;

  always_comb begin
    state_next   = state;
    take         = 1'b0;
    stray        = 1'b0;
    pass         = 1'b0;
    good         = 1'b0;
    length_fault = 1'b0;
    skip_fault   = 1'b0;
    header_go    = 1'b0;
    write        = 1'b0;

    // Header decision, once the previous load has left the buffer
    if (at_header && peek_valid && !buffer_ready && state == IDLE) begin
      if (peek_type != LOAD_WINDOW) begin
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
        write = 1'b1;
        if (beat_last) begin
          pass         = 1'b1;
          good         = beat_count == 8'd255;
          length_fault = beat_count != 8'd255;
          state_next   = IDLE;
        end else if (beat_count == 8'd255) begin
          pass         = 1'b1;
          length_fault = 1'b1;
          state_next   = DISCARD;
        end
      end else if (beat_last) begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      beat_count <= 8'd0;
      load_slot  <= 1'b0;
    end else begin
      state <= state_next;
      if (take) begin
        beat_count <= 8'd0;
        load_slot  <= due_slot;
      end else if (state == LOAD && beat_valid) begin
        beat_count <= beat_count + 8'd1;
      end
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

  // The load writes only the set of a slot that the engine is not refining,
  // so a read and a write never meet in one macro. A bank whose word the
  // row drops is not enabled, but it keeps the read address.
  logic [3:0] read_set;
  logic [3:0] read_macro;
  logic [3:0] write_macro;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_set[index]    = rd_en && rd_set == 1'(index / 2);
      read_macro[index]  = read_set[index] && rd_bank[index % 2];
      write_macro[index] = write && load_slot == 1'(index / 2);
      sram_men[index]    = read_macro[index] | write_macro[index];
      sram_wen[index]    = write_macro[index];
      sram_ren[index]    = read_macro[index];
      if (read_set[index])
        sram_addr[index] = (index % 2 == 0) ? rd_addr0 : rd_addr1;
      else
        sram_addr[index] = beat_count;
      sram_din[index] = beat[64 * (index % 2) +: 64];
    end
  end

  // Checks wait for the first reset, since every register may start at any
  // value in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rd_en && write)
      assert (rd_set != load_slot);
  end

endmodule
