// ============================================================================
// fme_monitor.sv
// SRAM access and clock gate activity counts
// ============================================================================

// ============================================================================
// Block totals
// ============================================================================

module fme_block_monitor (
  input logic clk
);

  import fme_monitor_pkg::*;

  longint cycles = 0;

  initial block_path = owner($sformatf("%m"));

  always @(posedge clk)
    cycles++;

  function automatic string clocked_per_cycle();
    int ungated = fme_gate_table::REGISTERS - int'(gated_registers);
    if (gates_seen == 0 || cycles == 0)
      return "-";
    return $sformatf("%0.1f", real'(ungated) + real'(gated_clocks) / real'(cycles));
  endfunction

  final
    $display("MONITOR run cycles %0d macroblocks %0d registers %0d gates %0d gated %0d unknown %0d clocked_per_cycle %s",
             cycles, macroblocks, fme_gate_table::REGISTERS, gates_seen, gated_registers, gates_unknown,
             clocked_per_cycle());

endmodule

// ============================================================================
// Finished macroblocks
// ============================================================================

module fme_macroblock_counter (
  input logic clk,
  input logic rst_n,
  input logic finished
);

  always @(posedge clk)
    if (rst_n && finished)
      fme_monitor_pkg::macroblocks++;

endmodule

// ============================================================================
// SRAM accesses
// ============================================================================

module fme_sram_monitor (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  import fme_monitor_pkg::*;

  longint reads   = 0;
  longint writes  = 0;
  longint neither = 0;

  // The macro writes through when both enables are high, so that counts as
  // a write.
  always @(posedge clk) begin
    if (men) begin
      if (wen)
        writes++;
      else if (ren)
        reads++;
      else
        neither++;
    end
  end

  function automatic string macro_name(input string path);
    string names [7] = '{"u_win_a0", "u_win_a1", "u_win_b0", "u_win_b1", "u_org0", "u_org1", "u_bres"};
    foreach (names[i])
      if (ends_with(path, names[i]))
        return names[i];
    return path;
  endfunction

  final
    $display("MONITOR sram %s per_mb read %s write %s neither %s total read %0d write %0d neither %0d",
             macro_name(owner(cell_path($sformatf("%m")))), per_macroblock(reads), per_macroblock(writes),
             per_macroblock(neither), reads, writes, neither);

endmodule

// ============================================================================
// Clock gate enables
// ============================================================================

module fme_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  import fme_monitor_pkg::*;

  string  name;
  int     registers;
  bit     found = 0;
  longint cycles = 0;
  longint on = 0;

  // The name is looked up at the first edge, once the block's path is known
  always @(posedge clk) begin
    if (!found) begin
      found     = 1;
      name      = owner(cell_path($sformatf("%m")));
      registers = fme_gate_table::registers(name);
      gates_seen++;
      if (registers < 0)
        gates_unknown++;
      else
        gated_registers += registers;
    end
    cycles++;
    if (enable || test_enable) begin
      on++;
      if (registers > 0)
        gated_clocks += longint'(registers);
    end
  end

  final
    if (found)
      $display("MONITOR gate %s registers %s share %0.4f on %0d cycles %0d", name,
               registers < 0 ? "unknown" : $sformatf("%0d", registers),
               cycles == 0 ? 0.0 : real'(on) / real'(cycles), on, cycles);

endmodule

// ============================================================================
// Read-to-cost latency
// ============================================================================

// The engine's own check measures every block from the window read that
// completed its block row to its partition accumulation and keeps the worst
// figure since the first reset; the run reports it.
module fme_latency_monitor (
  input logic [15:0] worst
);

  final
    $display("MONITOR latency read_to_cost_worst %0d", worst);

endmodule

// ============================================================================
// Binds
// ============================================================================

// The macro and gate cells and the top exist in the RTL and in the netlist.
// The macroblock counter needs the scheduler, so a netlist run has no
// per-macroblock figures.
bind fme fme_block_monitor u_block_monitor (.clk(clk));

bind fme_sched fme_macroblock_counter u_macroblock_counter (
  .clk      (clk),
  .rst_n    (rst_n),
  .finished (mb_state == MB_RUN && mb_done)
);

bind fme_engine fme_latency_monitor u_latency_monitor (.worst(read_to_cost_worst));

bind RM_IHPSG13_1P_256x64_c2_bm_bist fme_sram_monitor u_sram_monitor (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist fme_sram_monitor u_sram_monitor (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind sg13g2_slgcp_1 fme_gate_monitor u_gate_monitor (
  .clk         (CLK),
  .enable      (GATE),
  .test_enable (SCE)
);
