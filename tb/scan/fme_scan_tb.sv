// ============================================================================
// fme_scan_tb.sv
// Shift of a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module fme_scan_tb;

  localparam int    CHAINS = 8;
  localparam real   PERIOD = 40.0;

  // Ports
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;

  logic         cmd_valid = 1'b0;
  logic         cmd_last = 1'b0;
  logic [63:0]  cmd_data = '0;
  logic         win_valid = 1'b0;
  logic         win_last = 1'b0;
  logic [127:0] win_data = '0;
  logic         org_valid = 1'b0;
  logic         org_last = 1'b0;
  logic [63:0]  org_data = '0;
  logic         res_ready = 1'b0;
  logic         ft_in_valid = 1'b0;
  logic [127:0] ft_in_data = '0;
  wire          cmd_ready, win_ready, org_ready, res_valid, res_last, ft_out_valid;
  wire  [63:0]  res_data;
  wire  [127:0] ft_out_data;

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

  // Both clocks shift in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  // Pattern bit of each chain and cycle, from a 31-bit LFSR per chain
  logic pattern [CHAINS][$];

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Shift. Inputs change a quarter period after the rising edge, and the
  // outputs are sampled a quarter period before the next one. Until the
  // chain length has passed, the flops' unknown start state must show.
  int    length     [CHAINS];
  int    checked    [CHAINS];
  int    mismatches [CHAINS];
  int    longest;
  int    extra;
  int    cycles;
  string activity;

  initial begin
    logic [30:0] state [CHAINS];

    // Lengths from the traced netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("extra=%d", extra))
      extra = 256;
    if (extra < 1)
      $fatal(1, "extra shifts must be at least 1, not %0d", extra);
    cycles = longest + extra;

    // A dump for shift power begins one shift after every flop holds
    // pattern data, so that no change from the unknown start is counted,
    // and then holds exactly the extra shifts.
    if ($value$plusargs("activity=%s", activity))
      cycles++;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h5A5A_1234 + 31'(chain * 7919);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);

      // The dump takes the cells' own ports too, since the layout tool
      // matches it to cell pins by name.
      if (activity != "" && cycle == longest + 1) begin
        $dumpfile(activity);
        $dumpvars(2, dut);
        $display("activity dump from %0.1f ns, %0d shifts", $realtime, cycles - cycle);
      end

      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = state[chain][0];
        pattern[chain].push_back(state[chain][0]);
      end

      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (mismatches[chain] < 5)
              $display("chain %0d: known value %b after %0d of %0d shifts",
                       chain, scan_out[chain], cycle, length[chain]);
            mismatches[chain]++;
          end
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (mismatches[chain] < 5)
              $display("chain %0d: bit %0d arrived as %b, expected %b",
                       chain, cycle - length[chain], scan_out[chain], pattern[chain][cycle - length[chain]]);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches",
               chain, length[chain], checked[chain], mismatches[chain]);
    $display("scan shift bench done");
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain] != 0)
        $error("chain %0d has %0d mismatches", chain, mismatches[chain]);
    $finish;
  end

endmodule
