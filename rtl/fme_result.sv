// ============================================================================
// fme_result.sv
// Result and error records on the result stream
// ============================================================================

module fme_result
  import fme_pkg::part_result_t;
  import fme_pkg::REC_RESULT;
  import fme_pkg::REC_ERROR;
  import fme_pkg::ERR_WIN_STRAY;
  import fme_pkg::ERR_ORG_STRAY;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               test_mode,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [63:0]        res_data,
  output logic               res_last,

  input  logic               result_valid,
  input  logic [7:0]         result_tag,
  input  logic [2:0]         result_tid,
  input  logic               result_rp,
  input  part_result_t [4:0] result,
  input  logic [4:0]         result_bs,
  input  logic [4:0]         result_qp,
  output logic               result_accept,

  input  logic               cmd_error_valid,
  input  logic [7:0]         cmd_error_tag,
  input  logic [7:0]         cmd_error_code,
  output logic               cmd_error_accept,

  input  logic               win_error_valid,
  input  logic [7:0]         win_error_tag,
  output logic               win_error_accept,

  input  logic               org_error_valid,
  input  logic [7:0]         org_error_tag,
  output logic               org_error_accept
);

  // ==========================================================================
  // Record assembly
  // ==========================================================================

  logic        space;
  logic        beat_push;
  logic [63:0] beat_data;
  logic        beat_last;

  logic        record_active;
  logic [2:0]  part_index;

  logic [2:0]  error_request;
  logic [2:0]  error_grant;
  logic [7:0]  error_tag;
  logic [7:0]  error_code;
  logic        start_result;
  logic        send_error;
  part_result_t part;
  logic         part_bs;
  logic         part_qp;

  assign error_request = {org_error_valid, win_error_valid, cmd_error_valid};

  // Fixed priority over the error sources. Every source stalls its own
  // port while its error waits, so none is lost.
  always_comb begin
    error_grant = 3'b000;
    if (error_request[0])
      error_grant = 3'b001;
    else if (error_request[1])
      error_grant = 3'b010;
    else if (error_request[2])
      error_grant = 3'b100;
  end

  always_comb begin
    error_tag  = cmd_error_tag;
    error_code = cmd_error_code;
    if (error_grant[1]) begin
      error_tag  = win_error_tag;
      error_code = ERR_WIN_STRAY;
    end else if (error_grant[2]) begin
      error_tag  = org_error_tag;
      error_code = ERR_ORG_STRAY;
    end
  end

  // A result goes first, because the engine gives at most one for each
  // macroblock time and an error waits for no more than one record.
  assign start_result = space && !record_active && result_valid;
  assign send_error   = space && !record_active && !start_result && (|error_request);

  assign cmd_error_accept = send_error & error_grant[0];
  assign win_error_accept = send_error & error_grant[1];
  assign org_error_accept = send_error & error_grant[2];

  // Indices 5 to 7 never occur. They read partition 4 rather than past the
  // end, so that the read has a value the equivalence check can compare.
  assign part          = part_index[2] ? result[4] : result[part_index[1:0]];
  assign part_bs       = part_index[2] ? result_bs[4] : result_bs[{1'b0, part_index[1:0]}];
  assign part_qp       = part_index[2] ? result_qp[4] : result_qp[{1'b0, part_index[1:0]}];
  assign result_accept = space && record_active && part_index == 3'd4;

  // The header's layer fields are ORed into bits 27:24, which the other
  // beats of the record use and the header and error beats leave at 0.
  logic [63:0] beat_base;
  (* keep *) logic [3:0] layer_base;

  always_comb begin
    beat_push = start_result | send_error | (space & record_active);
    beat_last = send_error | result_accept;
    if (record_active)
      beat_base = {3'd0, part_qp, part_bs, part_index, part.cost, part.mvy, part.mvx};
    else if (start_result)
      beat_base = {40'd0, 8'd0, result_tag, 4'd0, REC_RESULT};
    else
      beat_base = {40'd0, error_code, error_tag, 4'd0, REC_ERROR};
  end

  assign layer_base = beat_base[27:24];

  always_comb begin
    beat_data        = beat_base;
    beat_data[27:24] = layer_base | ({4{start_result}} & {result_rp, result_tid});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      part_index    <= 3'd0;
    end else begin
      if (start_result) begin
        record_active <= 1'b1;
        part_index    <= 3'd0;
      end else if (result_accept) begin
        record_active <= 1'b0;
      end else if (space && record_active) begin
        part_index <= part_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries keep res_ready off the record logic, which sees only the
  // registered space flag.
  logic [1:0]  out_valid;
  logic [64:0] out_entry1;
  logic        out_pop;
  logic        load_out0;
  logic        load_out1;

  assign space     = !out_valid[1];
  assign out_pop   = out_valid[0] & res_ready;
  assign load_out0 = (beat_push & (!out_valid[0] | out_pop)) | (out_pop & out_valid[1]);
  assign load_out1 = beat_push & out_valid[0] & !out_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      res_last  <= 1'b0;
    end else begin
      out_valid[0] <= out_valid[1] | beat_push | (out_valid[0] & !out_pop);
      out_valid[1] <= (out_valid[1] & !out_pop) | (out_valid[0] & beat_push & !out_pop);
      if (load_out0)
        res_last <= out_valid[1] ? out_entry1[64] : beat_last;
    end
  end

  logic out0_clk;
  logic out1_clk;

  fme_clock_gate u_out0_gate (
    .clk         (clk),
    .enable      (load_out0),
    .test_enable (test_mode),
    .gated_clk   (out0_clk)
  );

  fme_clock_gate u_out1_gate (
    .clk         (clk),
    .enable      (load_out1),
    .test_enable (test_mode),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out0_clk)
    res_data <= out_valid[1] ? out_entry1[63:0] : beat_data;

  always_ff @(posedge out1_clk)
    out_entry1 <= {beat_last, beat_data};

  // The valid is also gated by its own copy of the synchronized reset. Its
  // short net reaches the port ahead of the reset tree, and a simulation
  // that starts with the reset already low still holds the port quiet.
  assign res_valid = out_valid[0] & port_rst_n;

endmodule
