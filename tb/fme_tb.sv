// ============================================================================
// fme_tb.sv
// Self-checking top-level testbench of the fme block
// ============================================================================

module fme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  CMD_DEPTH     = 4096;
  localparam int  WIN_DEPTH     = 32768;
  localparam int  ORG_DEPTH     = 8192;
  localparam int  RES_DEPTH     = 2048;
  localparam int  ERR_DEPTH     = 512;

  localparam real SKEW_NS       = 0.02;
  localparam real DRIVE_NS      = 1.0;
  localparam real EDGE_GUARD_NS = 0.25;

  localparam int  STALL_CYCLES  = 6000;
  localparam int  DRAIN_CYCLES  = 400;
  localparam int  HOLD_MIN      = 16;
  localparam int  HOLD_MAX      = 1500;
  localparam int  RES_BLOCK     = 400;
  localparam int  FAIL_LIMIT    = 4;

  localparam int  LONGEST_CHAIN = 2291;
  localparam int  EXTRA_SHIFTS  = 1000;
  localparam real CHECK_NS      = 0.1;

  localparam logic [3:0] PKT_MB    = 4'd1;
  localparam logic [3:0] REC_ERROR = 4'd2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic clk       = 1'b0;
  logic rst_n     = 1'b1;
  logic fab_clk   = 1'b0;
  logic fab_rst_n = 1'b1;

  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        cmd_last;

  logic         win_valid;
  logic         win_ready;
  logic [127:0] win_data;
  logic         win_last;

  logic        org_valid;
  logic        org_ready;
  logic [63:0] org_data;
  logic        org_last;

  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_last;

  logic         ft_in_valid;
  logic [127:0] ft_in_data;
  logic         ft_out_valid;
  logic [127:0] ft_out_data;

  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [7:0] scan_in   = 8'd0;
  logic [7:0] scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  fme dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cmd_last     (cmd_last),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_data     (win_data),
    .win_last     (win_last),
    .org_valid    (org_valid),
    .org_ready    (org_ready),
    .org_data     (org_data),
    .org_last     (org_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  string case_name;
  int    seed               = 0;
  real   period_ns          = 0;
  real   fab_period_ns      = 0;
  real   fab_offset_ns      = 0;
  bit    throttle           = 0;
  bit    hold_cmd           = 0;
  bit    fabric_start_reset = 0;
  bit    measure            = 0;
  bit    release_pattern    = 0;
  int    core_resets        = 0;
  int    both_resets        = 0;
  int    fabric_resets      = 0;
  int    max_cycles         = 0;
  int    hold_win_tag       = 0;
  int    block_res_tag      = 0;
  bit    scan_shift_run     = 0;
  bit    source_run         = 0;
  bit    layers_run         = 0;
  int    shift_count        = 0;
  bit    setup_done         = 0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int fail_count = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s at %0.3f ns", reason, $realtime);
    fail_count++;
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", fail_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each stream draws from its own xorshift state, so that a run repeats
  // exactly whatever order the simulator wakes the processes in.
  localparam int RNG_CMD = 0;
  localparam int RNG_WIN = 1;
  localparam int RNG_ORG = 2;
  localparam int RNG_RES = 3;
  localparam int RNG_FT  = 4;
  localparam int RNG_CTL = 5;

  logic [31:0] rng_state [6] = '{default: 32'd0};

  function automatic logic [31:0] word(input int stream);
    logic [31:0] state;

    state = rng_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    rng_state[stream] = state;
    return state;
  endfunction

  function automatic int unsigned pick(input int stream, input int unsigned range);
    return word(stream) % range;
  endfunction

  function automatic int draw_gap(input int stream);
    int unsigned roll;

    roll = pick(stream, 1000);
    if (roll < 600)
      return 0;
    if (roll < 900)
      return 1 + int'(pick(stream, 3));
    if (roll < 990)
      return 4 + int'(pick(stream, 17));
    return 50 + int'(pick(stream, 251));
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [64:0]  cmd_mem   [CMD_DEPTH];
  logic [128:0] win_mem   [WIN_DEPTH];
  logic [64:0]  org_mem   [ORG_DEPTH];
  logic [64:0]  res_mem   [RES_DEPTH];
  logic [64:0]  err_mem   [ERR_DEPTH];
  logic [31:0]  count_mem [5];
  bit           err_seen  [ERR_DEPTH];

  int cmd_count = 0;
  int win_count = 0;
  int org_count = 0;
  int res_count = 0;
  int err_count = 0;

  // Cases are read beside the bench's own source tree, so that a patched
  // copy of the sources (an ECO's) runs on its own cases while the
  // simulator still starts in the project's root.
  function automatic string case_root();
    string path;
    int    slashes;

    path    = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/")
        slashes++;
      if (slashes == 2)
        return {path.substr(0, i), "tests/cases/"};
    end
    return "tests/cases/";
  endfunction

  task automatic load_case(input string name);
    string dir;

    dir = {case_root(), name, "/"};

    // The counts are preset to all ones, so that a missing or short file
    // fails from any start state instead of running a short case.
    foreach (count_mem[i])
      count_mem[i] = '1;
    $readmemh({dir, "counts.hex"}, count_mem);
    foreach (count_mem[i])
      if (count_mem[i] === '1 || $isunknown(count_mem[i])) begin
        fail($sformatf("case %s has no count %0d in counts.hex", name, i));
        $finish;
      end

    cmd_count = int'(count_mem[0]);
    win_count = int'(count_mem[1]);
    org_count = int'(count_mem[2]);
    res_count = int'(count_mem[3]);
    err_count = int'(count_mem[4]);
    if (cmd_count > CMD_DEPTH || win_count > WIN_DEPTH || org_count > ORG_DEPTH ||
        res_count > RES_DEPTH || err_count > ERR_DEPTH) begin
      fail($sformatf("case %s is larger than the bench arrays", name));
      $finish;
    end

    $readmemh({dir, "cmd.hex"}, cmd_mem);
    $readmemh({dir, "win.hex"}, win_mem);
    $readmemh({dir, "org.hex"}, org_mem);
    $readmemh({dir, "res.hex"}, res_mem);
    $readmemh({dir, "err.hex"}, err_mem);
    case_name = name;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Ports are sampled SKEW_NS ahead of each rising edge and driven DRIVE_NS
  // after it. Inputs that changed on the falling edge raced the clock gate
  // latches in the simulator and hung throttled runs.
  event clk_sample;
  event clk_drive;
  event fab_sample;
  event fab_drive;

  initial begin
    clk = 1'b0;
    wait (setup_done);
    forever begin
      #(period_ns / 2.0 - SKEW_NS);
      -> clk_sample;
      #(SKEW_NS);
      clk = 1'b1;
      #(DRIVE_NS);
      -> clk_drive;
      #(period_ns / 2.0 - DRIVE_NS);
      clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (setup_done);
    #(fab_offset_ns);
    forever begin
      #(fab_period_ns / 2.0 - SKEW_NS);
      -> fab_sample;
      #(SKEW_NS);
      fab_clk = 1'b1;
      #(DRIVE_NS);
      -> fab_drive;
      #(fab_period_ns / 2.0 - DRIVE_NS);
      fab_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Core reset state
  // ==========================================================================

  int  core_edges      = 0;
  bit  core_reset_seen = 0;
  real clk_rise_ns     = 0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
    if (rst_n && core_edges < 1000000)
      core_edges++;
  end

  always @(negedge rst_n) begin
    core_edges      = 0;
    core_reset_seen = 1'b1;
  end

  // The ports must stay quiet while rst_n is low and at the first two edges
  // after its release.
  function automatic bit core_live();
    return core_reset_seen && rst_n === 1'b1 && core_edges >= 2;
  endfunction

  // ==========================================================================
  // Core stream drivers
  // ==========================================================================

  bit traffic_on = 0;

  int cmd_idx        = 0;
  int win_idx        = 0;
  int org_idx        = 0;
  int cmd_gap        = 0;
  int win_gap        = 0;
  int org_gap        = 0;
  bit cmd_hold       = 0;
  bit win_hold       = 0;
  bit hold_org_done  = 0;
  int org_load_tag   = 0;
  int hold_cycles    = 0;
  int win_wait       = 0;
  int org_wait       = 0;
  int res_stall      = 0;
  int res_block      = 0;
  bit res_ready_next = 0;

  int commands_held = 0;

  // In a case without faults every load passes exactly one command slot, so
  // load header n may only be taken once command n has been taken.
  int packet_start    = 0;
  int commands_taken  = 0;
  int commands_before = 0;
  int win_headers     = 0;
  int org_headers     = 0;

  function automatic void check_header(input string port, input int count, input logic [7:0] tag);
    if (err_count == 0 && count >= commands_before)
      fail($sformatf("%s header %0d (tag %h) taken before its command in case %s",
                     port, count, tag, case_name));
  endfunction

  function automatic bit cmd_at_start(input int index);
    return index == 0 || cmd_mem[index - 1][64];
  endfunction

  function automatic bit cmd_at_mb(input int index);
    return index < cmd_count && cmd_at_start(index) && cmd_mem[index][3:0] == PKT_MB;
  endfunction

  function automatic bit win_at_start(input int index);
    return index == 0 || win_mem[index - 1][128];
  endfunction

  // A case may ask for one window load to follow the end of the original
  // load of the same tag, so that it reaches a macroblock that has failed.
  function automatic bit win_holds_at(input int index);
    return hold_win_tag >= 0 && index < win_count && win_at_start(index) &&
           int'(win_mem[index][15:8]) == hold_win_tag && !hold_org_done;
  endfunction

  function automatic bit org_at_start(input int index);
    return index == 0 || org_mem[index - 1][64];
  endfunction

  function automatic void drive_junk();
    logic [31:0] bits;

    bits      = word(RNG_RES);
    cmd_valid = bits[0];
    cmd_last  = bits[1];
    win_valid = bits[2];
    win_last  = bits[3];
    org_valid = bits[4];
    org_last  = bits[5];
    res_ready = bits[6];
    for (int i = 0; i < 2; i++) begin
      cmd_data[32 * i +: 32] = word(RNG_CMD);
      org_data[32 * i +: 32] = word(RNG_ORG);
    end
    for (int i = 0; i < 4; i++)
      win_data[32 * i +: 32] = word(RNG_WIN);
  endfunction

  // Idempotent: called once a cycle and at each reset release.
  function automatic void drive_core();
    cmd_valid = cmd_idx < cmd_count && cmd_gap == 0 && !cmd_hold;
    {cmd_last, cmd_data} = cmd_idx < cmd_count ? cmd_mem[cmd_idx] : 65'd0;
    win_valid = win_idx < win_count && win_gap == 0 && !win_hold;
    {win_last, win_data} = win_idx < win_count ? win_mem[win_idx] : 129'd0;
    org_valid = org_idx < org_count && org_gap == 0;
    {org_last, org_data} = org_idx < org_count ? org_mem[org_idx] : 65'd0;
    res_ready = res_ready_next;
  endfunction

  function automatic void drive_idle();
    cmd_valid   = 1'b0;
    cmd_last    = 1'b0;
    cmd_data    = '0;
    win_valid   = 1'b0;
    win_last    = 1'b0;
    win_data    = '0;
    org_valid   = 1'b0;
    org_last    = 1'b0;
    org_data    = '0;
    res_ready   = 1'b0;
    ft_in_valid = 1'b0;
    ft_in_data  = '0;
  endfunction

  always @(clk_drive) begin
    if (scan_shift_run)
      drive_idle();
    else if (traffic_on)
      drive_core();
    else
      drive_junk();
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int res_ptr       = 0;
  int err_matched   = 0;
  int stream_beats  = 0;
  bit at_header     = 0;
  bit case_complete = 0;

  int records_checked   = 0;
  int total_records     = 0;
  int total_errors      = 0;
  int first_final_cycle = 0;
  int last_final_cycle  = 0;
  int errors_between    = 0;

  bit          res_pending = 0;
  logic [64:0] res_held    = 0;

  // The engine takes up the next MB once the record before it has been
  // handed out and its loads are in, and holds it until its own record
  // comes out. Load k belongs to record k, which holds in cases without
  // faults.
  int         win_loads     = 0;
  int         org_loads     = 0;
  bit         handed_out    = 0;
  int         engine_start  = -1;
  int         engine_cycles = 0;
  logic [7:0] engine_tag    = 0;

  function automatic string part_text(input logic [64:0] beat);
    return $sformatf("last %0d mv (%0d, %0d) cost %0d p %0d bs %0d qp %0d raw %h", beat[64],
                     $signed(beat[15:0]), $signed(beat[31:16]), beat[55:32], beat[58:56],
                     beat[59], beat[60], beat[63:0]);
  endfunction

  // Partitions that showed bs 0, bs 1, qp 0 and qp 1
  logic [4:0] source_seen [4] = '{default: 5'd0};

  function automatic void note_source(input logic [64:0] beat, input int partition);
    if (!$isunknown(beat[59]))
      source_seen[beat[59] ? 1 : 0][partition] = 1'b1;
    if (!$isunknown(beat[60]))
      source_seen[beat[60] ? 3 : 2][partition] = 1'b1;
  endfunction

  function automatic string source_text();
    string text;

    text = "";
    foreach (source_seen[kind]) begin
      text = {text, $sformatf(" %s=%0d ", kind < 2 ? "bs" : "qp", kind % 2)};
      for (int partition = 0; partition < 5; partition++)
        text = {text, source_seen[kind][partition] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic bit source_complete();
    foreach (source_seen[kind])
      if (source_seen[kind] != 5'b11111)
        return 1'b0;
    return 1'b1;
  endfunction

  // Header fields seen at res_*: tid values, rp values, and changes of tid
  // from one result record to the next
  logic [7:0] tid_seen     = 8'd0;
  logic [1:0] rp_seen      = 2'd0;
  int         tid_changes  = 0;
  int         tid_records  = 0;
  int         previous_tid = -1;

  function automatic void note_layer(input logic [64:0] beat);
    if ($isunknown(beat[27:24]))
      return;
    tid_seen[beat[26:24]] = 1'b1;
    rp_seen[beat[27]]     = 1'b1;
    if (previous_tid >= 0) begin
      tid_records++;
      if (int'(beat[26:24]) != previous_tid)
        tid_changes++;
    end
    previous_tid = int'(beat[26:24]);
  endfunction

  function automatic string layer_text();
    string text;

    text = " tid=";
    for (int value = 0; value < 8; value++)
      text = {text, tid_seen[value] ? "1" : "0"};
    text = {text, " rp="};
    for (int value = 0; value < 2; value++)
      text = {text, rp_seen[value] ? "1" : "0"};
    return text;
  endfunction

  // The layers run holds res_ready low across most record headers, for a
  // drawn number of cycles once the header is on the port.
  int header_wait  = 0;
  bit header_held  = 0;
  int headers_held = 0;

  function automatic void draw_header_wait();
    header_held = 1'b0;
    if (layers_run)
      header_wait = pick(RNG_RES, 4) == 0 ? 0 : 1 + int'(pick(RNG_RES, 12));
  endfunction

  function automatic void take_error(input logic [64:0] beat);
    for (int i = 0; i < err_count; i++) begin
      if (!err_seen[i] && err_mem[i] === beat) begin
        err_seen[i] = 1'b1;
        err_matched++;
        total_errors++;
        if (source_run || layers_run) begin
          $display("error record tag %h code %0d after %0d result records of case %s",
                   beat[15:8], beat[23:16], records_checked, case_name);
          if (records_checked > 0 && res_ptr < res_count)
            errors_between++;
        end
        return;
      end
    end
    fail($sformatf("unexpected error record tag %h code %0d last %0d raw %h in case %s",
                   beat[15:8], beat[23:16], beat[64], beat[63:0], case_name));
  endfunction

  function automatic void take_result(input logic [64:0] beat, input int cycle_now);
    int record;
    int position;
    logic [7:0] tag;

    if (res_ptr >= res_count) begin
      fail($sformatf("extra result beat %s in case %s", part_text(beat), case_name));
      at_header = beat[64];
      return;
    end

    record   = res_ptr / 6;
    position = res_ptr % 6;
    tag      = res_mem[record * 6][15:8];
    if (beat !== res_mem[res_ptr]) begin
      if (position == 0)
        fail($sformatf("case %s MB %0d tag %h header: expected %h got last %0d raw %h",
                       case_name, record, tag, res_mem[res_ptr][63:0], beat[64], beat[63:0]));
      else
        fail($sformatf("case %s MB %0d tag %h partition P%0d: expected %s, got %s",
                       case_name, record, tag, position - 1,
                       part_text(res_mem[res_ptr]), part_text(beat)));
    end
    if (position != 0)
      note_source(beat, position - 1);
    else
      note_layer(beat);
    res_ptr++;
    at_header = beat[64];

    if (beat[64]) begin
      records_checked++;
      total_records++;
      if (records_checked == 1)
        first_final_cycle = cycle_now;
      last_final_cycle = cycle_now;
      handed_out       = 1'b1;
    end
  endfunction

  function automatic void take_beat(input logic [64:0] beat, input int cycle_now);
    stream_beats++;
    if (at_header && beat[3:0] == REC_ERROR)
      take_error(beat);
    else
      take_result(beat, cycle_now);
    if (beat[64])
      draw_header_wait();
  endfunction

  task automatic start_case(input string name);
    load_case(name);
    res_ptr        = 0;
    err_matched    = 0;
    stream_beats   = 0;
    at_header      = 1'b1;
    case_complete  = 1'b0;
    for (int i = 0; i < ERR_DEPTH; i++)
      err_seen[i] = 1'b0;

    cmd_idx        = 0;
    win_idx        = 0;
    org_idx        = 0;
    cmd_gap        = 0;
    win_gap        = 0;
    org_gap        = 0;
    cmd_hold       = hold_cmd && cmd_at_mb(0);
    hold_org_done  = 1'b0;
    win_hold       = win_holds_at(0);
    hold_cycles    = 0;
    packet_start   = 0;
    commands_taken = 0;
    win_headers    = 0;
    org_headers    = 0;
    win_wait       = 0;
    org_wait       = 0;
    res_stall      = 0;
    res_block      = 0;
    win_loads      = 0;
    org_loads      = 0;
    handed_out     = 1'b0;
    engine_start   = -1;
    engine_cycles  = 0;
    draw_header_wait();
  endtask

  // ==========================================================================
  // Reset triggers
  // ==========================================================================

  int    trigger_port  = 0;
  int    trigger_beat  = 0;
  bit    trigger_armed = 0;
  bit    trigger_hit   = 0;
  string trigger_text;

  function automatic void check_trigger(input int port, input int index);
    if (trigger_armed && trigger_port == port && trigger_beat == index) begin
      trigger_hit   = 1'b1;
      trigger_armed = 1'b0;
    end
  endfunction

  // A load header of the chosen tag holds res_ready low for RES_BLOCK cycles
  // and both load ports send without gaps meanwhile, so the next load header
  // on that port meets the port's own error record still waiting.
  int blocks_done = 0;

  function automatic void block_results(input string port, input logic [7:0] tag);
    $display("%0s load %h taken at %0.3f ns: res_ready low for %0d cycles",
             port, tag, $realtime, RES_BLOCK);
    res_block = RES_BLOCK;
    blocks_done++;
  endfunction

  // ==========================================================================
  // Core sampling
  // ==========================================================================

  int cycle          = 0;
  int progress_cycle = 0;
  int traffic_cycle  = 0;
  bit first_command  = 0;

  always @(clk_sample) begin
    cycle++;
    commands_before = commands_taken;

    // Reset and unknown checks
    if (core_reset_seen && !scan_shift_run) begin
      if ($isunknown({cmd_ready, win_ready, org_ready, res_valid}))
        fail($sformatf("unknown ready or res_valid: cmd %b win %b org %b res_valid %b",
                       cmd_ready, win_ready, org_ready, res_valid));
      else if (!core_live() && (cmd_ready || win_ready || org_ready || res_valid))
        fail($sformatf("port active %0s: cmd_ready %b win_ready %b org_ready %b res_valid %b",
                       rst_n ? $sformatf("at edge %0d after reset release", core_edges + 1)
                             : "while rst_n is low",
                       cmd_ready, win_ready, org_ready, res_valid));
    end

    if (core_live() && !scan_shift_run) begin
      traffic_cycle++;
      if (trigger_armed && trigger_port == 4 && traffic_cycle >= trigger_beat) begin
        trigger_hit   = 1'b1;
        trigger_armed = 1'b0;
      end

      if ((source_run || layers_run) && first_command && traffic_cycle == 1)
        $display("after the core reset: beat 0 of case %s on the command port, cmd_valid %b cmd_ready %b at clk edge %0d",
                 case_name, cmd_valid, cmd_ready, core_edges + 1);

      // Input transfers
      if (cmd_valid && cmd_ready) begin
        if ((source_run || layers_run) && first_command) begin
          $display("command beat %0d of case %s taken at clk edge %0d after the core reset release",
                   cmd_idx, case_name, core_edges + 1);
          first_command = 1'b0;
        end
        check_trigger(0, cmd_idx);
        if (cmd_at_start(cmd_idx))
          packet_start = cmd_idx;
        if (cmd_last && cmd_mem[packet_start][3:0] == PKT_MB && cmd_idx - packet_start == 6)
          commands_taken++;
        cmd_idx++;
        cmd_gap  = throttle ? draw_gap(RNG_CMD) : 0;
        cmd_hold = hold_cmd && cmd_at_mb(cmd_idx);
        progress_cycle = cycle;
      end else if (!cmd_valid && cmd_gap > 0) begin
        cmd_gap--;
      end

      if (win_valid && win_ready) begin
        check_trigger(1, win_idx);
        if (win_at_start(win_idx)) begin
          check_header("window", win_headers, win_data[15:8]);
          win_headers++;
          if (int'(win_data[15:8]) == hold_win_tag)
            $display("window load %h taken at %0.3f ns, original load %0s",
                     win_data[15:8], $realtime, hold_org_done ? "ended" : "not ended");
          if (int'(win_data[15:8]) == block_res_tag)
            block_results("window", win_data[15:8]);
        end
        if (win_last)
          win_loads++;
        win_idx++;
        win_gap  = throttle && res_block == 0 ? draw_gap(RNG_WIN) : 0;
        win_wait = 0;
        win_hold = win_holds_at(win_idx);
        progress_cycle = cycle;
      end else begin
        if (!win_valid && win_gap > 0)
          win_gap--;
        win_wait = (win_valid && win_at_start(win_idx)) ? win_wait + 1 : 0;
      end

      if (org_valid && org_ready) begin
        check_trigger(2, org_idx);
        if (org_at_start(org_idx)) begin
          check_header("original", org_headers, org_data[15:8]);
          org_headers++;
        end
        if (org_at_start(org_idx)) begin
          org_load_tag = int'(org_data[15:8]);
          if (org_load_tag == block_res_tag)
            block_results("original", org_data[15:8]);
        end
        if (org_last && org_load_tag == hold_win_tag && !hold_org_done) begin
          if (win_hold)
            $display("window load %h held until its original load ended at %0.3f ns",
                     hold_win_tag, $realtime);
          win_hold      = 1'b0;
          hold_org_done = 1'b1;
        end
        if (org_last)
          org_loads++;
        org_idx++;
        org_gap  = throttle && res_block == 0 ? draw_gap(RNG_ORG) : 0;
        org_wait = 0;
        progress_cycle = cycle;
      end else begin
        if (!org_valid && org_gap > 0)
          org_gap--;
        org_wait = (org_valid && org_at_start(org_idx)) ? org_wait + 1 : 0;
      end

      // Result stream protocol
      if (res_pending && (res_valid !== 1'b1 || {res_last, res_data} !== res_held))
        fail($sformatf("res_* changed while valid and not ready: held %h, now valid %b raw %h",
                       res_held, res_valid, {res_last, res_data}));
      if (res_valid && $isunknown({res_last, res_data}))
        fail($sformatf("unknown res_data or res_last while valid: %h", {res_last, res_data}));
      if (res_valid && !res_ready && at_header && !header_held) begin
        header_held = 1'b1;
        if (res_data[3:0] != REC_ERROR)
          headers_held++;
      end

      // Engine time of each MB
      if (handed_out && win_loads > records_checked && org_loads > records_checked) begin
        engine_start = cycle;
        handed_out   = 1'b0;
      end
      if (res_valid && at_header && engine_start >= 0 && res_data[3:0] != REC_ERROR) begin
        engine_cycles = cycle - engine_start;
        engine_tag    = res_data[15:8];
        engine_start  = -1;
      end

      if (res_valid && res_ready) begin
        check_trigger(3, stream_beats);
        take_beat({res_last, res_data}, cycle);
        progress_cycle = cycle;
      end
      res_pending = res_valid && !res_ready;
      res_held    = {res_last, res_data};

      // Commands held back until both loads wait at a header
      if (cmd_hold && !cmd_valid) begin
        if ((win_idx >= win_count || win_wait >= HOLD_MIN) &&
            (org_idx >= org_count || org_wait >= HOLD_MIN)) begin
          cmd_hold = 1'b0;
          commands_held++;
        end else if (hold_cycles >= HOLD_MAX) begin
          cmd_hold = 1'b0;
        end
        hold_cycles = cmd_hold ? hold_cycles + 1 : 0;
      end

      // Result ready for the next cycle
      if (res_block > 0) begin
        res_block--;
        res_ready_next = 1'b0;
      end else if (layers_run && at_header && header_wait > 0) begin
        if (res_valid && !res_ready)
          header_wait--;
        res_ready_next = header_wait == 0;
      end else if (!throttle) begin
        res_ready_next = 1'b1;
      end else if (res_stall > 0) begin
        res_stall--;
        res_ready_next = 1'b0;
      end else begin
        res_ready_next = pick(RNG_RES, 100) >= 25;
        if (pick(RNG_RES, 400) == 0)
          res_stall = 100 + pick(RNG_RES, 600);
      end

      // Completion
      if (traffic_on && cmd_idx >= cmd_count && win_idx >= win_count && org_idx >= org_count &&
          res_ptr >= res_count && err_matched >= err_count)
        case_complete = 1'b1;

      // Watchdog
      if (cycle - progress_cycle > STALL_CYCLES) begin
        $display("cmd %0d of %0d, win %0d of %0d, org %0d of %0d beats taken",
                 cmd_idx, cmd_count, win_idx, win_count, org_idx, org_count);
        $display("result beats %0d of %0d, error records %0d of %0d",
                 res_ptr, res_count, err_matched, err_count);
        fail($sformatf("stall: no transfer for %0d cycles in case %s", STALL_CYCLES, case_name));
        $finish;
      end
    end else begin
      res_pending    = 1'b0;
      progress_cycle = cycle;
    end

    if (cycle > max_cycles) begin
      fail($sformatf("run exceeded %0d cycles", max_cycles));
      $finish;
    end
  end

  // ==========================================================================
  // Feedthrough driver and check
  // ==========================================================================

  int         fab_edges      = 0;
  int         fab_total      = 0;
  int         fab_driven     = 0;
  bit         fab_check_on   = 0;
  bit         fab_reset_seen = 0;
  real        fab_rise_ns    = 0;
  logic [3:0] release_valid  = 0;
  bit         release_forced = 0;

  logic         expect1_valid = 0;
  logic         expect2_valid = 0;
  logic [127:0] expect1_data  = 0;
  logic [127:0] expect2_data  = 0;

  int ft_checked      = 0;
  int release_dropped = 0;
  int release_passed  = 0;

  always @(posedge fab_clk) begin
    fab_rise_ns = $realtime;
    fab_total++;
    if (fab_rst_n && fab_edges < 1000000)
      fab_edges++;
  end

  always @(negedge fab_rst_n) begin
    fab_edges     = 0;
    expect1_valid = 1'b0;
    expect2_valid  = 1'b0;
    fab_check_on   = 1'b1;
    fab_reset_seen = 1'b1;
  end

  // Draws one beat for each fabric edge. A release draws again, with valid
  // set, and a drive point before the next edge then keeps that beat.
  function automatic void drive_ft(input bit at_release);
    int upcoming;

    if (fab_driven == fab_total + 1 && !at_release)
      return;
    fab_driven = fab_total + 1;
    upcoming   = fab_rst_n ? fab_edges + 1 : 0;
    if (release_forced && fab_rst_n && upcoming >= 1 && upcoming <= 4)
      ft_in_valid = release_valid[upcoming - 1];
    else
      ft_in_valid = at_release || pick(RNG_FT, 8) != 0;
    for (int i = 0; i < 4; i++)
      ft_in_data[32 * i +: 32] = word(RNG_FT);
  endfunction

  always @(fab_drive) begin
    if (!scan_shift_run)
      drive_ft(1'b0);
  end

  always @(fab_sample) begin
    int upcoming;

    if (!fab_check_on && !fabric_start_reset && fab_total >= 4)
      fab_check_on = 1'b1;

    if (fab_check_on && !scan_shift_run) begin
      if (ft_out_valid !== expect2_valid)
        fail($sformatf("ft_out_valid %b, expected %b (fabric edge %0d after release)",
                       ft_out_valid, expect2_valid, fab_edges));
      else if (expect2_valid && ft_out_data !== expect2_data)
        fail($sformatf("ft_out_data %h, expected %h", ft_out_data, expect2_data));
      else if (expect2_valid)
        ft_checked++;
    end

    // A beat sampled at the third edge after release or later is passed.
    if (fab_rst_n) begin
      upcoming = fab_edges + 1;
      if (fab_reset_seen && upcoming == 2 && ft_in_valid)
        release_dropped++;
      if (fab_reset_seen && upcoming == 3 && ft_in_valid)
        release_passed++;
      expect2_valid = upcoming >= 3 && expect1_valid;
      expect2_data  = expect1_data;
      expect1_valid = upcoming >= 3 && ft_in_valid;
      expect1_data  = ft_in_data;
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // Offset into a clock cycle that keeps clear of both edges, the sampling
  // point and the drive point.
  function automatic real edge_clear_offset(input int stream, input real period);
    real offset;

    offset = EDGE_GUARD_NS + (period - 2.0 * EDGE_GUARD_NS) * real'(pick(stream, 1000)) / 1000.0;
    if (offset > period / 2.0 - 0.1 && offset < period / 2.0 + 0.1)
      offset = period / 2.0 + 0.2;
    if (offset > DRIVE_NS - 0.1 && offset < DRIVE_NS + 0.1)
      offset = DRIVE_NS + 0.2;
    return offset;
  endfunction

  // Moves an absolute time off the fabric clock's edges and drive point.
  function automatic real fab_clear_time(input real when_ns);
    real phase;

    phase = when_ns - fab_rise_ns;
    phase = phase - fab_period_ns * $floor(phase / fab_period_ns);
    if (phase < EDGE_GUARD_NS)
      return when_ns + EDGE_GUARD_NS;
    if (phase > fab_period_ns - EDGE_GUARD_NS)
      return when_ns + 2.0 * EDGE_GUARD_NS;
    if (phase > fab_period_ns / 2.0 - 0.1 && phase < fab_period_ns / 2.0 + 0.1)
      return when_ns + 0.2;
    if (phase > DRIVE_NS - 0.1 && phase < DRIVE_NS + 0.1)
      return when_ns + 0.2;
    return when_ns;
  endfunction

  function automatic real clk_phase(input real when_ns);
    return when_ns - clk_rise_ns;
  endfunction

  function automatic real fab_phase(input real when_ns);
    real phase;

    phase = when_ns - fab_rise_ns;
    return phase - fab_period_ns * $floor(phase / fab_period_ns);
  endfunction

  function automatic void core_release();
    traffic_on     = 1'b1;
    traffic_cycle  = 0;
    first_command  = 1'b1;
    res_ready_next = 1'b1;
    drive_core();
  endfunction

  // rst_n low for exactly its minimum of two clk cycles. The next case is
  // loaded while it is low, and its first beats are on every port in the
  // cycle after the release.
  task automatic core_reset(input real offset, input string next_case);
    #(offset);
    $display("core reset at %0.3f ns, clk phase %0.3f ns, fab_clk phase %0.3f ns%s",
             $realtime, clk_phase($realtime), fab_phase($realtime), trigger_text);
    rst_n      = 1'b0;
    traffic_on = 1'b0;
    records_checked = 0;
    start_case(next_case);
    #(2.0 * period_ns);
    rst_n = 1'b1;
    core_release();
  endtask

  // fab_rst_n low for exactly its minimum of two fab_clk cycles.
  task automatic fabric_reset(input real delay, input logic [3:0] pattern, input bit forced);
    #(delay);
    $display("fabric reset at %0.3f ns, fab_clk phase %0.3f ns, clk phase %0.3f ns",
             $realtime, fab_phase($realtime), clk_phase($realtime));
    fab_rst_n      = 1'b0;
    release_valid  = pattern;
    release_forced = forced;
    #(2.0 * fab_period_ns);
    fab_rst_n = 1'b1;
    drive_ft(1'b1);
  endtask

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  function automatic int nth_load_edge(input int port, input int load, input bit at_last);
    int seen;

    seen = 0;
    if (port == 1) begin
      for (int i = 0; i < win_count; i++)
        if (at_last ? win_mem[i][128] : win_at_start(i)) begin
          if (seen == load)
            return i;
          seen++;
        end
    end else begin
      for (int i = 0; i < org_count; i++)
        if (at_last ? org_mem[i][64] : org_at_start(i)) begin
          if (seen == load)
            return i;
          seen++;
        end
    end
    return 0;
  endfunction

  function automatic int load_total(input int port);
    int total;

    total = 0;
    if (port == 1) begin
      for (int i = 0; i < win_count; i++)
        total += int'(win_mem[i][128]);
    end else begin
      for (int i = 0; i < org_count; i++)
        total += int'(org_mem[i][64]);
    end
    return total > 0 ? total : 1;
  endfunction

  // Chooses the transfer after which the next core reset falls: a command
  // beat, a load header, data or last beat, a result beat, or a cycle count.
  function automatic void arm_trigger(input int iteration);
    int kind;
    int span;

    trigger_port = (iteration + seed) % 5;
    kind         = int'(pick(RNG_CTL, 3));
    case (trigger_port)
      0: begin
        span         = cmd_count > 2 ? cmd_count - 1 : 1;
        trigger_beat = 1 + int'(pick(RNG_CTL, span));
      end
      1, 2: begin
        if (kind == 2)
          trigger_beat = (trigger_port == 1 ? win_count : org_count) / 4 +
                         int'(pick(RNG_CTL, (trigger_port == 1 ? win_count : org_count) / 2 + 1));
        else
          trigger_beat = nth_load_edge(trigger_port,
                                       int'(pick(RNG_CTL, load_total(trigger_port))), kind == 1);
      end
      3: begin
        span         = res_count + err_count;
        trigger_beat = span > 1 ? int'(pick(RNG_CTL, span - 1)) : 0;
      end
      default: begin
        trigger_beat = 50 + int'(pick(RNG_CTL, 300 * (res_count / 6 + 1)));
      end
    endcase
    trigger_text = $sformatf(", after %0s %0d",
                             trigger_port == 0 ? "cmd beat" :
                             trigger_port == 1 ? "win beat" :
                             trigger_port == 2 ? "org beat" :
                             trigger_port == 3 ? "res beat" : "cycle",
                             trigger_beat);
    trigger_hit   = 1'b0;
    trigger_armed = 1'b1;
  endfunction

  task automatic wait_trigger();
    wait (trigger_hit || case_complete);
    trigger_armed = 1'b0;
    if (!trigger_hit)
      trigger_text = ", after the case completed";
    repeat (int'(pick(RNG_CTL, 3)))
      @(clk_sample);
    @(posedge clk);
  endtask

  // Core resets, alone or together with a fabric reset, each after a chosen
  // transfer of reset_a; reset_b follows the last one.
  task automatic core_reset_series(input int count, input bit with_fabric);
    real core_offset;
    real fabric_offset;
    real start_ns;
    string next;

    for (int iteration = 0; iteration < count; iteration++) begin
      arm_trigger(iteration);
      wait_trigger();
      next        = iteration == count - 1 ? "reset_b" : "reset_a";
      core_offset = edge_clear_offset(RNG_CTL, period_ns);
      if (!with_fabric) begin
        core_reset(core_offset, next);
      end else begin
        // Fabric low from 18 ns before to 12 ns after the core goes low, so
        // the two overlap in either order.
        start_ns      = $realtime;
        core_offset   = core_offset + 3.0 * period_ns;
        fabric_offset = fab_clear_time(start_ns + core_offset +
                                       real'(pick(RNG_CTL, 3001)) / 100.0 - 18.0) - start_ns;
        fork
          core_reset(core_offset, next);
          fabric_reset(fabric_offset, 4'b1111, 1'b1);
        join
      end
    end
  endtask

  // One core reset inside the last MB of source_a, half the engine time of
  // the MB before it after the engine takes it up, so that the reset stays
  // inside whatever the schedule. The last MB runs with s1en and qen at 0,
  // which skips the S1 pass that the MB before it still has.
  // source_b is on the ports from the release.
  task automatic source_reset();
    logic [7:0] victim;
    logic [7:0] measured;
    int         taken_up;
    int         span;

    wait (res_ptr == res_count - 6 && err_matched == err_count && engine_start >= 0);
    victim   = res_mem[res_count - 6][15:8];
    measured = engine_tag;
    taken_up = engine_start;
    span     = engine_cycles;
    if (span == 0)
      fail($sformatf("no engine time was measured before MB %h", victim));
    while (cycle < taken_up + span / 2)
      @(clk_sample);
    if (res_ptr != res_count - 6 || res_valid)
      fail($sformatf("the record of MB %h began before the core reset", victim));
    @(posedge clk);
    trigger_text = $sformatf(", inside MB %h, %0d cycles after the engine took it up, half the %0d cycles of MB %h",
                             victim, cycle - taken_up, span, measured);
    core_reset(edge_clear_offset(RNG_CTL, period_ns), "source_b");
  endtask

  // One core reset inside the record of the last MB of layers_a, once its
  // header and two partition beats have been taken. layers_b is on the ports
  // from the release.
  task automatic layers_reset();
    logic [7:0] victim;

    wait (res_ptr == res_count - 3);
    victim = res_mem[res_count - 6][15:8];
    if (err_matched != err_count)
      fail($sformatf("%0d of %0d error records of case %s before the reset",
                     err_matched, err_count, case_name));
    @(posedge clk);
    trigger_text = $sformatf(", inside the record of MB %h after %0d of its 6 beats",
                             victim, res_ptr % 6);
    core_reset(edge_clear_offset(RNG_CTL, period_ns), "layers_b");
  endtask

  // Fabric resets in mid-traffic while the core runs its case untouched.
  task automatic fabric_reset_series(input int count, input bit patterns);
    logic [3:0] pattern;

    for (int iteration = 0; iteration < count && !case_complete; iteration++) begin
      repeat (patterns ? 12 + int'(pick(RNG_CTL, 40)) : 20 + int'(pick(RNG_CTL, 120)))
        @(posedge fab_clk);
      case (iteration % 3)
        0: pattern = 4'b0010;
        1: pattern = 4'b0100;
        default: pattern = 4'b1111;
      endcase
      fabric_reset(edge_clear_offset(RNG_CTL, fab_period_ns), pattern, patterns);
    end
  endtask

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  int         clk_shifts       = 0;
  int         fab_shifts       = 0;
  int         scan_changes [8] = '{default: 0};
  logic [7:0] scan_previous    = 8'd0;

  // In test mode the reset pins bypass the synchronizers, so the readies,
  // res_valid and ft_out_valid must fall with the pins, before any edge.
  function automatic void check_core_quiet(input string when);
    if ({cmd_ready, win_ready, org_ready, res_valid} !== 4'b0000)
      fail($sformatf("%s, rst_n low: cmd_ready %b win_ready %b org_ready %b res_valid %b",
                     when, cmd_ready, win_ready, org_ready, res_valid));
  endfunction

  function automatic void check_fabric_quiet(input string when);
    if (ft_out_valid !== 1'b0)
      fail($sformatf("%s, fab_rst_n low: ft_out_valid %b", when, ft_out_valid));
  endfunction

  task automatic test_core_reset(input string when);
    @(posedge clk);
    #(edge_clear_offset(RNG_CTL, period_ns));
    rst_n = 1'b0;
    #(CHECK_NS);
    check_core_quiet(when);
    #(2.0 * period_ns - 2.0 * CHECK_NS);
    check_core_quiet(when);
    #(CHECK_NS);
    rst_n = 1'b1;
  endtask

  task automatic test_fabric_reset(input string when);
    @(posedge fab_clk);
    #(edge_clear_offset(RNG_RES, fab_period_ns));
    fab_rst_n = 1'b0;
    #(CHECK_NS);
    check_fabric_quiet(when);
    #(2.0 * fab_period_ns - 2.0 * CHECK_NS);
    check_fabric_quiet(when);
    #(CHECK_NS);
    fab_rst_n = 1'b1;
  endtask

  // Once every chain is full, the chains hold only driven data, so the
  // handshake outputs and scan_out must be known from then on.
  always @(clk_sample) begin
    if (scan_shift_run && scan_en) begin
      if (clk_shifts > LONGEST_CHAIN &&
          $isunknown({cmd_ready, win_ready, org_ready, res_valid, scan_out[6:0]}))
        fail($sformatf("unknown output after %0d shifts: cmd_ready %b win_ready %b org_ready %b res_valid %b scan_out %b",
                       clk_shifts, cmd_ready, win_ready, org_ready, res_valid, scan_out[6:0]));
      for (int chain = 0; chain < 7; chain++)
        scan_changes[chain] += int'(scan_out[chain] !== scan_previous[chain]);
      scan_previous[6:0] = scan_out[6:0];
    end
  end

  always @(fab_sample) begin
    if (scan_shift_run && scan_en) begin
      if (fab_shifts > LONGEST_CHAIN && $isunknown({ft_out_valid, scan_out[7]}))
        fail($sformatf("unknown output after %0d fabric shifts: ft_out_valid %b scan_out[7] %b",
                       fab_shifts, ft_out_valid, scan_out[7]));
      scan_changes[7] += int'(scan_out[7] !== scan_previous[7]);
      scan_previous[7] = scan_out[7];
    end
  end

  // Reset, shift and reset again, all in test mode
  task automatic scan_shift_test();
    string changes;

    test_mode = 1'b1;
    repeat (3 + int'(pick(RNG_CTL, 6)))
      @(posedge clk);
    fork
      test_core_reset("first reset");
      test_fabric_reset("first reset");
    join

    @(clk_drive);
    scan_en      = 1'b1;
    scan_in[6:0] = 7'(word(RNG_CMD));
    scan_in[7]   = 1'(word(RNG_FT));
    $display("shift from %0.3f ns, %0d shifts", $realtime, shift_count);
    fork
      repeat (shift_count) begin
        @(clk_drive);
        clk_shifts++;
        scan_in[6:0] = 7'(word(RNG_CMD));
      end
      repeat (shift_count) begin
        @(fab_drive);
        fab_shifts++;
        scan_in[7] = 1'(word(RNG_FT));
      end
    join

    $display("shift done at %0.3f ns: %0d on clk, %0d on fab_clk", $realtime, clk_shifts, fab_shifts);
    changes = "";
    foreach (scan_changes[chain])
      changes = {changes, $sformatf(" %0d", scan_changes[chain])};
    $display("scan_out changes by chain:%s", changes);
    $display("before the last reset: cmd_ready %b win_ready %b org_ready %b res_valid %b ft_out_valid %b",
             cmd_ready, win_ready, org_ready, res_valid, ft_out_valid);
    fork
      test_core_reset("last reset");
      test_fabric_reset("last reset");
    join

    if (fail_count == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
      fab_period_ns = 10.0;
    if (!$value$plusargs("shifts=%d", shift_count))
      shift_count = LONGEST_CHAIN + EXTRA_SHIFTS;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    if (!$value$plusargs("hold_win_tag=%h", hold_win_tag))
      hold_win_tag = -1;
    if (!$value$plusargs("block_res_tag=%h", block_res_tag))
      block_res_tag = -1;

    rng_state[RNG_CMD] = 32'h9e3779b9 ^ seed;
    rng_state[RNG_WIN] = 32'h85ebca6b ^ (seed << 3);
    rng_state[RNG_ORG] = 32'hc2b2ae35 ^ (seed << 7);
    rng_state[RNG_RES] = 32'h27d4eb2f ^ (seed << 11);
    rng_state[RNG_FT]  = 32'h165667b1 ^ (seed << 15);
    rng_state[RNG_CTL] = 32'hd3a2646c ^ (seed << 19);
    for (int i = 0; i < 8; i++) begin
      void'(word(RNG_CMD));
      void'(word(RNG_CTL));
    end

    case_name          = test_name;
    throttle           = 1'b0;
    hold_cmd           = 1'b0;
    fabric_start_reset = 1'b1;
    measure            = 1'b0;
    release_pattern    = 1'b0;
    core_resets        = 0;
    both_resets        = 0;
    fabric_resets      = 0;
    case (test_name)
      "workload": begin
        measure = 1'b1;
      end
      "mixed", "framing": begin
        throttle = 1'b1;
      end
      "order": begin
        hold_cmd = 1'b1;
      end
      "reset_core": begin
        case_name          = "reset_a";
        core_resets        = 6;
        fabric_start_reset = 1'b0;
      end
      "reset_both": begin
        case_name   = "reset_a";
        both_resets = 6;
      end
      "reset_fabric": begin
        case_name     = "reset_a";
        fabric_resets = 12;
      end
      "fab_release": begin
        case_name       = "reset_a";
        fabric_resets   = 24;
        release_pattern = 1'b1;
      end
      "scan_shift": begin
        scan_shift_run     = 1'b1;
        fabric_start_reset = 1'b0;
      end
      "seed_source": begin
        case_name  = "source_a";
        source_run = 1'b1;
      end
      "layers": begin
        case_name  = "layers_a";
        layers_run = 1'b1;
      end
      default: ;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if ($test$plusargs("throttle"))
      throttle = 1'b1;

    fab_offset_ns = edge_clear_offset(RNG_CTL, fab_period_ns);
    $display("fme_tb: test %s, case %s in %s, seed %0d, clk %0.3f ns, fab_clk %0.1f ns from %0.3f ns",
             test_name, case_name, case_root(), seed, period_ns, fab_period_ns, fab_offset_ns);
  endtask

  task automatic finish_run();
    int cycles_per_mb;

    repeat (DRAIN_CYCLES)
      @(clk_sample);

    if (res_ptr != res_count || err_matched != err_count)
      fail($sformatf("case %s ended with results %0d of %0d and errors %0d of %0d",
                     case_name, res_ptr, res_count, err_matched, err_count));
    if (release_pattern && (release_dropped == 0 || release_passed == 0))
      fail($sformatf("release beats not exercised: edge 2 %0d, edge 3 %0d",
                     release_dropped, release_passed));
    if (hold_cmd && commands_held == 0)
      fail("no command was held back behind its loads");
    if (block_res_tag >= 0 && blocks_done == 0)
      fail($sformatf("no load header of tag %h held back the results", block_res_tag));

    $display("result records %0d, error records %0d, feedthrough beats %0d",
             total_records, total_errors, ft_checked);
    $display("seed source coverage, P0 to P4:%s", source_text());
    $display("temporal layer coverage:%s, tid changed in %0d of %0d successive result records",
             layer_text(), tid_changes, tid_records);
    if (source_run && !source_complete())
      fail("a seed source value was not seen in every partition");
    if ((source_run || layers_run) && errors_between == 0)
      fail("no error record came out between two result records");
    if (layers_run && (tid_seen != 8'hff || rp_seen != 2'b11))
      fail($sformatf("a tid or rp value was not seen in a result header:%s", layer_text()));
    if (layers_run)
      $display("result headers held with res_ready low: %0d", headers_held);
    if (layers_run && headers_held == 0)
      fail("no result header was held with res_ready low");
    if (release_pattern)
      $display("release beats: %0d at edge 2 dropped, %0d at edge 3 passed",
               release_dropped, release_passed);
    if (hold_cmd)
      $display("commands held until both loads waited: %0d", commands_held);
    if (measure) begin
      $display("MBs checked %0d", records_checked);
      if (records_checked < 2) begin
        fail("too few macroblocks to measure throughput");
      end else begin
        cycles_per_mb = (last_final_cycle - first_final_cycle + records_checked - 2) /
                        (records_checked - 1);
        $display("FIGURE cycles_per_mb %0d", cycles_per_mb);
      end
    end

    if (fail_count == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // The outputs before the first clock edge show the start state in the log.
  // They are printed only, never checked.
  initial begin
    wait (setup_done);
    @(clk_sample);
    $display("start state: res_valid %b res_last %b res_data %h ft_out_valid %b ft_out_data %h",
             res_valid, res_last, res_data, ft_out_valid, ft_out_data);
  end

  initial begin : control
    rst_n          = 1'b1;
    fab_rst_n      = 1'b1;
    traffic_on     = 1'b0;
    res_ready_next = 1'b1;
    configure();
    if (scan_shift_run) begin
      drive_idle();
      setup_done = 1'b1;
      scan_shift_test();
    end else begin
      drive_junk();
      setup_done = 1'b1;

      // Fabric from its own random start, or reset near the start
      if (fabric_start_reset)
        fork
          begin
            repeat (1 + int'(pick(RNG_CTL, 4)))
              @(posedge fab_clk);
            fabric_reset(edge_clear_offset(RNG_CTL, fab_period_ns), 4'b1111, 1'b0);
          end
        join_none

      // Core reset from a random start with junk on the inputs
      repeat (3 + int'(pick(RNG_CTL, 6)))
        @(posedge clk);
      trigger_text = ", at start";
      core_reset(edge_clear_offset(RNG_CTL, period_ns), case_name);

      if (source_run)
        source_reset();
      if (layers_run)
        layers_reset();
      if (core_resets > 0)
        core_reset_series(core_resets, 1'b0);
      if (both_resets > 0)
        core_reset_series(both_resets, 1'b1);
      if (fabric_resets > 0)
        fabric_reset_series(fabric_resets, release_pattern);

      wait (case_complete);
      finish_run();
    end
  end

endmodule
