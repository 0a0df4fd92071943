// ============================================================================
// fme_reset_tb.sv
// Control outputs known after the shortest resets
// ============================================================================

`timescale 1ns / 1ps

module fme_reset_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real FAB_PERIOD = 10.0;
  localparam real FAB_OFFSET = 3.3;
  localparam int  RESET_EDGES = 2;
  localparam int  RUN_CYCLES = 300;

  // Ports
  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
  logic         res_ready = 1'b1;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(FAB_OFFSET);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Resets, each low from the start for exactly its minimum of two rising
  // edges of its own clock
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;

  // Assertions are held off for the first picosecond. The resets are low
  // from the start, but the design's immediate assertions see its unknown
  // state before the reset has reached the synchronizers.
  initial begin
    $assertoff;
    #0.001 $asserton;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    #1.0 rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge fab_clk);
    #1.0 fab_rst_n = 1'b1;
    fabric_checked = 1'b1;
  end

  // Feedthrough traffic once the fabric side is out of reset
  initial begin
    wait (fabric_checked);
    repeat (20) @(posedge fab_clk);
    repeat (40) begin
      @(posedge fab_clk);
      #1.0;
      ft_in_valid = ~ft_in_valid;
      ft_in_data = {4{$urandom}};
    end
    @(posedge fab_clk);
    #1.0 ft_in_valid = 1'b0;
  end

  // Outputs are sampled in the middle of each cycle of their clock.
  int core_samples = 0;
  int fabric_samples = 0;
  int unknowns = 0;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (unknowns < 10)
        $display("%t: %s is %b after reset", $time, name, value);
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      check("cmd_ready", cmd_ready);
      check("win_ready", win_ready);
      check("org_ready", org_ready);
      check("res_valid", res_valid);
      check("res_last", res_last);
      for (int chain = 0; chain < 7; chain++)
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  always @(negedge fab_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
      check("ft_out_valid", ft_out_valid);
      check("scan_out[7]", scan_out[7]);
    end
  end

  initial begin
    wait (core_checked && fabric_checked);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("reset check: %0d core samples, %0d fabric samples, %0d unknown",
             core_samples, fabric_samples, unknowns);
    if (unknowns != 0)
      $error("%0d unknown control outputs after reset", unknowns);
    $display("reset bench done");
    $finish;
  end

endmodule
