// ============================================================================
// lane_writer_pending.sv
// Lane writer against its pending-write mutant
// ============================================================================

module lane_writer_pending #(
`ifdef LLE_LANE_BUFFER_DEPTH
  parameter int DEPTH         = `LLE_LANE_BUFFER_DEPTH,
`else
  parameter int DEPTH         = 6,
`endif
  parameter int POINTER_WIDTH = $clog2(DEPTH) + 2,
  parameter bit RESET_ONCE    = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        locked,
  input logic        word_valid,
  input logic [63:0] word_data,
  input logic [1:0]  word_tag
);

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic [DEPTH*66-1:0]      entries_original;
  logic [DEPTH*66-1:0]      entries_mutant;
  logic [POINTER_WIDTH-1:0] write_gray_original;
  logic [POINTER_WIDTH-1:0] write_gray_mutant;
  logic                     lane_loaded_original;
  logic                     lane_loaded_mutant;

  lane_writer #(
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH)
  ) u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .locked      (locked),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_tag    (word_tag),
    .entries     (entries_original),
    .write_gray  (write_gray_original),
    .lane_loaded (lane_loaded_original)
  );

  lane_writer_mutant #(
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH)
  ) u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .locked      (locked),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_tag    (word_tag),
    .entries     (entries_mutant),
    .write_gray  (write_gray_mutant),
    .lane_loaded (lane_loaded_mutant)
  );

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The two copies power up in unrelated states and are aligned only by the
  // first reset cycle, so every check waits for started.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    else if (RESET_ONCE)
      assume (rst_n);
  end

  // --------------------------------------------------------------------------
  // Written entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] written = '0;

  // With RESET_ONCE clear, a reset forgets every entry. A word taken in
  // the first reset cycle is dropped by the original but still written by the
  // mutant, into an entry the original may have written before.
  always_ff @(posedge clk) begin
    if (started && !rst_n && !RESET_ONCE)
      written <= '0;
    else if (started)
      for (int e = 0; e < DEPTH; e++)
        if (u_original.pending_write && u_original.pending_index == e)
          written[e] <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_comb begin
    if (started) begin
      assert (write_gray_mutant == write_gray_original);
      assert (lane_loaded_mutant == lane_loaded_original);
      for (int e = 0; e < DEPTH; e++)
        if (written[e])
          assert (entries_mutant[66*e +: 66] == entries_original[66*e +: 66]);
    end
  end

endmodule
