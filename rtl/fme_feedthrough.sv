// ============================================================================
// fme_feedthrough.sv
// Two fabric clock stages of the deblocking bus
// ============================================================================

module fme_feedthrough (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         stage1_valid;
  logic [127:0] stage1_data;

  // Valid stages
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid    <= stage1_valid;
    end
  end

  // Data stages carry no reset, because the valid flops qualify them.
  always_ff @(posedge fab_clk) begin
    stage1_data <= in_data;
    out_data    <= stage1_data;
  end

endmodule
