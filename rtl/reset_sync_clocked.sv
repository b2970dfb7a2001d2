// ============================================================================
// reset_sync_clocked.sv
// Reset synchronizer, assert and release on clock edges
// ============================================================================

module reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage0_qn;

  // Stage 0 clears to Q = 0 (QN = 1) and then loads 1
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  // Stage 1 has no asynchronous input, so the output changes only at a
  // clock edge and every flop that reads it takes the same value
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (stage0_qn),
    .QN  (rst_out_n)
  );

endmodule
