// ============================================================================
// fme_cmd.sv
// Packet decoder, configuration and command slots
// ============================================================================

module fme_cmd
  import fme_pkg::slot_t;
  import fme_pkg::PKT_MB;
  import fme_pkg::PKT_CONFIG;
  import fme_pkg::ERR_CMD_LENGTH;
  import fme_pkg::ERR_CMD_TYPE;
  import fme_pkg::ERR_WIN_LENGTH;
  import fme_pkg::ERR_WIN_SKIP;
  import fme_pkg::ERR_ORG_LENGTH;
  import fme_pkg::ERR_ORG_SKIP;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        cmd_last,

  output slot_t [1:0] slot,
  output logic [1:0]  slot_ready,
  output logic [1:0]  slot_org_ready,
  output logic [1:0]  slot_release,
  output logic [1:0][2:0] slot_tid,

  output logic        win_due_valid,
  output logic        win_due_slot,
  output logic [7:0]  win_due_tag,
  output logic        win_next_valid,
  output logic [7:0]  win_next_tag,
  input  logic        win_pass,
  input  logic        win_good,
  input  logic        win_length_fault,
  input  logic        win_skip_fault,

  output logic        org_due_valid,
  output logic        org_due_slot,
  output logic [7:0]  org_due_tag,
  output logic        org_next_valid,
  output logic [7:0]  org_next_tag,
  input  logic        org_pass,
  input  logic        org_good,
  input  logic        org_length_fault,
  input  logic        org_skip_fault,

  input  logic        result_accept,
  input  logic        result_slot,

  output logic        error_valid,
  output logic [7:0]  error_tag,
  output logic [7:0]  error_code,
  input  logic        error_accept
);

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // The decoder takes one beat a cycle and stalls only on a command that
  // waits for a slot or on a fault while an error record waits. The ready
  // is dropped ahead of both, so one registered entry is enough.
  logic        buffer_ready;
  logic        entry_valid;
  logic [64:0] entry;
  logic        entry_clk;
  logic        push;
  logic        pop;

  // The ready is also gated by its own copy of the synchronized reset. Its
  // short net reaches the port ahead of the reset tree, and a simulation
  // that starts with the reset already low still holds the port quiet.
  assign cmd_ready = buffer_ready & port_rst_n;
  assign push      = cmd_valid & buffer_ready;

  // Packet framing at the port. Once the final beat of a well-formed
  // macroblock command is in, cmd_ready stays low until the command has a
  // slot, so no later beat is taken while it waits.
  logic [2:0] port_index;
  logic       port_mb;
  logic       command_in;
  logic       command_wait;
  logic       command_wait_next;
  logic       commit_mb;
  logic       framing_pending_next;

  assign command_in        = push & cmd_last & port_mb & (port_index == 3'd6);
  assign command_wait_next = (command_wait | command_in) & !commit_mb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_index   <= 3'd0;
      port_mb      <= 1'b0;
      command_wait <= 1'b0;
      entry_valid  <= 1'b0;
      buffer_ready <= 1'b0;
    end else begin
      if (push && cmd_last)
        port_index <= 3'd0;
      else if (push && port_index != 3'd7)
        port_index <= port_index + 3'd1;
      if (push && port_index == 3'd0)
        port_mb <= cmd_data[3:0] == PKT_MB;
      command_wait <= command_wait_next;
      entry_valid  <= push | (entry_valid & !pop);
      buffer_ready <= !command_wait_next & !framing_pending_next;
    end
  end

  fme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk)
    entry <= {cmd_last, cmd_data};

  // ==========================================================================
  // Packet decoder
  // ==========================================================================

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    DISCARD
  } state_t;

  logic        beat_valid;
  logic [63:0] beat;
  logic        beat_last;

  assign beat_valid = entry_valid;
  assign beat       = entry[63:0];
  assign beat_last  = entry[64];

  state_t      state;
  state_t      state_next;
  logic [2:0]  beat_index;
  logic        packet_mb;

  // Header fields kept for the body
  logic [7:0]  header_tag;
  logic [2:0]  header_tid;
  logic        header_rp;
  logic        header_bt8;
  logic        header_s1en;
  logic        header_qen;
  logic [63:0] body [1:5];

  // Configuration
  localparam logic [63:0] CONFIG_DEFAULT = {1'b1, 1'b1, 15'(-16'sd8192 >>> 1), 16'sd8191,
                                            15'(-16'sd2048 >>> 1), 16'sd2047};

  logic [63:0]        lambda_table;
  logic [63:0]        config_flips;
  logic               config_s1en;
  logic               config_qen;
  logic signed [15:1] config_xmin;
  logic signed [15:0] config_xmax;
  logic signed [15:1] config_ymin;
  logic signed [15:0] config_ymax;

  // Framing error waiting for the result stream
  logic        framing_pending;
  logic [7:0]  framing_tag;
  logic        framing_type;

  logic        header_type_mb;
  logic        header_type_config;
  logic        final_beat;
  logic        fault;
  logic        fault_type;
  logic [7:0]  fault_tag;
  logic        commit_config;
  logic        store_header;
  logic        store_body;
  logic        slot_free;
  logic        alloc_slot;
  logic        framing_accept;

  assign header_type_mb     = beat[3:0] == PKT_MB;
  assign header_type_config = beat[3:0] == PKT_CONFIG;
  assign final_beat         = packet_mb ? (beat_index == 3'd6) : (beat_index == 3'd2);

  // Beat decode
  always_comb begin
    state_next    = state;
    fault         = 1'b0;
    fault_type    = 1'b0;
    fault_tag     = header_tag;
    commit_mb     = 1'b0;
    commit_config = 1'b0;
    store_header  = 1'b0;
    store_body    = 1'b0;
    pop           = 1'b0;

    if (beat_valid) begin
      case (state)
        HEADER: begin
          fault_tag = beat[15:8];
          if (!header_type_mb && !header_type_config) begin
            fault      = 1'b1;
            fault_type = 1'b1;
            if (!beat_last)
              state_next = DISCARD;
          end else if (beat_last) begin
            fault = 1'b1;
          end else begin
            store_header = 1'b1;
            state_next   = BODY;
          end
          pop = !(framing_pending && fault);
          if (!pop)
            state_next = state;
        end

        BODY: begin
          if (beat_last && !final_beat) begin
            fault      = 1'b1;
            state_next = HEADER;
          end else if (!beat_last && final_beat) begin
            fault      = 1'b1;
            state_next = DISCARD;
          end else if (beat_last) begin
            commit_mb     = packet_mb && slot_free;
            commit_config = !packet_mb;
            state_next    = HEADER;
          end else begin
            store_body = 1'b1;
          end
          pop = !(framing_pending && fault) && !(packet_mb && beat_last && final_beat && !slot_free);
          if (!pop)
            state_next = state;
        end

        default: begin
          pop = 1'b1;
          if (beat_last)
            state_next = HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HEADER;
      beat_index <= 3'd0;
      packet_mb  <= 1'b0;
    end else begin
      state <= state_next;
      if (store_header) begin
        beat_index <= 3'd1;
        packet_mb  <= header_type_mb;
      end else if (store_body) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // Header and body staging
  logic header_clk;

  fme_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (store_header),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_tag  <= beat[15:8];
    header_tid  <= beat[18:16];
    header_rp   <= beat[20];
    header_bt8  <= beat[21];
    header_s1en <= beat[32];
    header_qen  <= beat[33];
  end

  for (genvar index = 1; index <= 5; index++) begin : g_body
    logic        body_clk;
    logic [63:0] stored;

    fme_clock_gate u_body_gate (
      .clk         (clk),
      .enable      (store_body && beat_index == 3'(index)),
      .test_enable (test_mode),
      .gated_clk   (body_clk)
    );

    always_ff @(posedge body_clk)
      stored <= beat;

    assign body[index] = stored;
  end

  // The configuration clock also runs during reset, so the reset acts even
  // when no negative edge of the reset reaches these registers.
  logic config_clk;

  fme_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (commit_config | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_table <= 64'd0;
      config_flips <= 64'd0;
    end else if (commit_config) begin
      lambda_table <= body[1];
      config_flips <= {header_s1en, header_qen, beat[15:1], beat[31:16], beat[47:33], beat[63:48]}
                    ^ CONFIG_DEFAULT;
    end
  end

  // The flags and range bounds are stored as their difference from the
  // defaults, so every flop clears to 0. The library has no plain flop with a
  // set pin, and a flop that stores the complement fails the
  // register-by-register equivalence check.
  assign {config_s1en, config_qen, config_xmin, config_xmax, config_ymin, config_ymax} =
      config_flips ^ CONFIG_DEFAULT;

  // Framing error register
  assign framing_pending_next = (fault && pop) || (framing_pending && !framing_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_pending <= 1'b0;
      framing_tag     <= 8'd0;
      framing_type    <= 1'b0;
    end else if (fault && pop) begin
      framing_pending <= 1'b1;
      framing_tag     <= fault_tag;
      framing_type    <= fault_type;
    end else if (framing_accept) begin
      framing_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Command slots
  // ==========================================================================

  slot_t       slot_q [2];
  logic [1:0]  slot_valid;
  logic [1:0]  win_loaded;
  logic [1:0]  org_loaded;
  logic [1:0]  win_passed;
  logic [1:0]  org_passed;
  logic [1:0]  failed;
  logic [1:0]  fault_pending;
  logic [1:0]  fault_org;
  logic [1:0]  fault_skip;
  logic        alloc_pointer;
  logic        head_pointer;
  logic        win_pointer;
  logic        org_pointer;

  logic        win_fault;
  logic        org_fault;
  logic [1:0]  win_hit;
  logic [1:0]  org_hit;
  logic [1:0]  fault_accept;
  logic        failed_release;
  slot_t       slot_new;

  assign slot_free  = !slot_valid[alloc_pointer];
  assign alloc_slot = commit_mb;

  // New slot contents
  always_comb begin
    slot_new.tag    = header_tag;
    slot_new.rp     = header_rp;
    slot_new.bt8    = header_bt8;
    slot_new.s1en   = config_s1en;
    slot_new.qen    = config_qen;
    slot_new.lambda = lambda_table[8 * header_tid +: 8];
    slot_new.xmin   = config_xmin;
    slot_new.xmax   = config_xmax;
    slot_new.ymin   = config_ymin;
    slot_new.ymax   = config_ymax;
    slot_new.wc     = body[1][31:0];
    slot_new.vb     = body[1][63:32];
    for (int part = 0; part < 4; part++) begin
      slot_new.s0[part]  = body[part + 2][31:0];
      slot_new.mvp[part] = body[part + 2][63:32];
    end
    slot_new.s0[4]  = beat[31:0];
    slot_new.mvp[4] = beat[63:32];
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic  slot_clk;
    slot_t contents;
    (* keep *) logic slot_load;

    assign slot_load = alloc_slot && alloc_pointer == 1'(s);

    fme_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      contents <= slot_new;

    assign slot_q[s] = contents;

    // Temporal layer, on the core reset and the free-running clock with a
    // hold mux, as the spare flops that hold it are
    logic [2:0] tid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        tid <= 3'd0;
      else if (slot_load)
        tid <= header_tid;
    end

    assign slot_tid[s] = tid;
  end

  // Load port faults on their due slot
  assign win_fault = win_length_fault | win_skip_fault;
  assign org_fault = org_length_fault | org_skip_fault;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      win_hit[s] = win_fault && win_pointer == 1'(s);
      org_hit[s] = org_fault && org_pointer == 1'(s);
    end
  end

  // A failed slot is released only from the head, so the engine sees
  // releases in allocation order.
  assign failed_release = slot_valid[head_pointer] & failed[head_pointer] & win_passed[head_pointer]
                        & org_passed[head_pointer] & !fault_pending[head_pointer];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_release[s] = (result_accept && result_slot == 1'(s)) || (failed_release && head_pointer == 1'(s));
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      win_loaded    <= 2'b00;
      org_loaded    <= 2'b00;
      win_passed    <= 2'b00;
      org_passed    <= 2'b00;
      failed        <= 2'b00;
      fault_pending <= 2'b00;
      fault_org     <= 2'b00;
      fault_skip    <= 2'b00;
      alloc_pointer <= 1'b0;
      head_pointer  <= 1'b0;
      win_pointer   <= 1'b0;
      org_pointer   <= 1'b0;
    end else begin
      if (alloc_slot)
        alloc_pointer <= !alloc_pointer;
      if (|slot_release)
        head_pointer <= !head_pointer;
      if (win_pass)
        win_pointer <= !win_pointer;
      if (org_pass)
        org_pointer <= !org_pointer;

      for (int s = 0; s < 2; s++) begin
        if (alloc_slot && alloc_pointer == 1'(s)) begin
          slot_valid[s] <= 1'b1;
          win_loaded[s] <= 1'b0;
          org_loaded[s] <= 1'b0;
          win_passed[s] <= 1'b0;
          org_passed[s] <= 1'b0;
          failed[s]     <= 1'b0;
        end else begin
          if (slot_release[s])
            slot_valid[s] <= 1'b0;
          if (win_pass && win_pointer == 1'(s)) begin
            win_passed[s] <= 1'b1;
            win_loaded[s] <= win_good;
          end
          if (org_pass && org_pointer == 1'(s)) begin
            org_passed[s] <= 1'b1;
            org_loaded[s] <= org_good;
          end
          if (win_hit[s] || org_hit[s])
            failed[s] <= 1'b1;
        end

        // The first fault of a slot gives its error record, and the window
        // port wins when both ports fail the slot in one cycle.
        if ((win_hit[s] || org_hit[s]) && !failed[s]) begin
          fault_pending[s] <= 1'b1;
          fault_org[s]     <= !win_hit[s];
          fault_skip[s]    <= win_hit[s] ? win_skip_fault : org_skip_fault;
        end else if (fault_accept[s]) begin
          fault_pending[s] <= 1'b0;
        end
      end
    end
  end

  assign slot        = {slot_q[1], slot_q[0]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_ready[s]     = slot_valid[s] & win_loaded[s] & org_loaded[s] & !failed[s];
      slot_org_ready[s] = slot_valid[s] & org_loaded[s] & !failed[s];
    end
  end

  // ==========================================================================
  // Load port view
  // ==========================================================================

  assign win_due_valid  = slot_valid[win_pointer] & !win_passed[win_pointer];
  assign win_due_slot   = win_pointer;
  assign win_due_tag    = slot_q[win_pointer].tag;
  assign win_next_valid = slot_valid[!win_pointer] & !win_passed[!win_pointer];
  assign win_next_tag   = slot_q[!win_pointer].tag;

  assign org_due_valid  = slot_valid[org_pointer] & !org_passed[org_pointer];
  assign org_due_slot   = org_pointer;
  assign org_due_tag    = slot_q[org_pointer].tag;
  assign org_next_valid = slot_valid[!org_pointer] & !org_passed[!org_pointer];
  assign org_next_tag   = slot_q[!org_pointer].tag;

  // ==========================================================================
  // Error requests
  // ==========================================================================

  logic [1:0] fault_code;

  always_comb begin
    fault_accept   = 2'b00;
    framing_accept = 1'b0;
    error_valid    = 1'b1;
    fault_code     = 2'd0;
    error_tag      = framing_tag;
    error_code     = framing_type ? ERR_CMD_TYPE : ERR_CMD_LENGTH;
    if (fault_pending[0]) begin
      fault_code      = {fault_org[0], fault_skip[0]};
      error_tag       = slot_q[0].tag;
      fault_accept[0] = error_accept;
    end else if (fault_pending[1]) begin
      fault_code      = {fault_org[1], fault_skip[1]};
      error_tag       = slot_q[1].tag;
      fault_accept[1] = error_accept;
    end else begin
      error_valid    = framing_pending;
      framing_accept = error_accept;
    end
    if (|fault_pending) begin
      case (fault_code)
        2'b00:   error_code = ERR_WIN_LENGTH;
        2'b01:   error_code = ERR_WIN_SKIP;
        2'b10:   error_code = ERR_ORG_LENGTH;
        default: error_code = ERR_ORG_SKIP;
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks wait for the first reset, since every register may start at any
  // value in simulation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && push && entry_valid)
      assert (pop);
    if (reset_seen && result_accept)
      assert (result_slot == head_pointer && slot_valid[head_pointer] && !failed[head_pointer]);
  end

endmodule
