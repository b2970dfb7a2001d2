// ============================================================================
// fakeram_256x64.v
// Simulation model of the kit's 256 x 64 SRAM
// ============================================================================

`timescale 1ns / 1ps

// The read port holds X after any edge that did not read, so a consumer that
// uses it without a read shows up in four-state simulation
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 64'bx;
  end

endmodule
