// ============================================================================
// kit_flops.v
// Functional models of the kit flops in the synchronizers
// ============================================================================

// QN takes the inverse of D at the rising clock edge
module DFFHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~D;

endmodule

// SETN low clears QN and RESETN low presets it, both at once and with SETN
// first, as the kit's Liberty gives them
module DFFASRHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule
