// ============================================================================
// scan_shift_tb.sv
// Shift of every scan chain in the placed netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam int CHECKED = 256;
  localparam int EDGES   = LONGEST + CHECKED;

  // --------------------------------------------------------------------------
  // Port in shift mode
  // --------------------------------------------------------------------------

  logic              pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef LLE_TOP
  `LLE_TOP dut (
`else
  lle_port dut (
`endif
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .rx_clk0        (1'b0),
    .rx_clk1        (1'b0),
    .rx_clk2        (1'b0),
    .rx_clk3        (1'b0),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .pipe_rx_data0  (64'd0),
    .pipe_rx_data1  (64'd0),
    .pipe_rx_data2  (64'd0),
    .pipe_rx_data3  (64'd0),
    .pipe_rx_valid0 (1'b0),
    .pipe_rx_valid1 (1'b0),
    .pipe_rx_valid2 (1'b0),
    .pipe_rx_valid3 (1'b0),
    .pipe_tx_data0  (),
    .pipe_tx_data1  (),
    .pipe_tx_data2  (),
    .pipe_tx_data3  (),
    .cap_data       (),
    .cap_valid      (),
    .cap_first      (),
    .cap_last       (),
    .cap_flags      (),
    .trigger_in     (1'b0),
    .trigger_out    (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (14'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets its own 16-bit LFSR stream, so a swap between chains
  // shows as well as a wrong length
  logic [EDGES:1] pattern [CHAINS];
  logic [EDGES:1] observed [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(chain) * 16'h9E37);
      for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
        pattern[chain][edge_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change and outputs are read at the falling edge, halfway
  // between shift edges
  function automatic bit expected_bit(int chain, int edge_index, int length, bit inverts);
    return pattern[chain][edge_index - length + 1] ^ inverts;
  endfunction

  function automatic int measured_length(int chain);
    for (int length = 1; length <= EDGES - CHECKED / 2; length++)
      for (int inverts = 0; inverts < 2; inverts++) begin
        bit same;
        same = 1;
        for (int edge_index = length; edge_index <= EDGES && same; edge_index++)
          if (observed[chain][edge_index] !== expected_bit(chain, edge_index, length, inverts))
            same = 0;
        if (same)
          return inverts ? -length : length;
      end
    return 0;
  endfunction

  initial begin
    int failures;

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][1];
    #5;

    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      pclk = 1;
      #5;
      pclk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
        if (edge_index < EDGES)
          scan_in[chain] = pattern[chain][edge_index + 1];
      end
      #5;
    end

    // --------------------------------------------------------------------------
    // Report
    // --------------------------------------------------------------------------

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_mismatch;

      mismatches     = 0;
      first_mismatch = 0;
      for (int edge_index = LENGTH[chain]; edge_index <= EDGES; edge_index++)
        if (observed[chain][edge_index] !== expected_bit(chain, edge_index, LENGTH[chain], INVERTS[chain])) begin
          if (mismatches == 0)
            first_mismatch = edge_index;
          mismatches++;
        end

      if (mismatches == 0) begin
        $display("PASS chain %0d: %0d flops, %s, pattern out after %0d shifts",
                 chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "non-inverting", LENGTH[chain]);
      end else begin
        int found;
        failures++;
        found = measured_length(chain);
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong from shift %0d; %s",
                 chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "non-inverting",
                 mismatches, EDGES - LENGTH[chain] + 1, first_mismatch,
                 found == 0 ? "its own pattern does not come out at any length"
                            : $sformatf("its pattern comes out %s after %0d shifts",
                                        found < 0 ? "inverted" : "true", found < 0 ? -found : found));
      end
    end
    $display("SCAN SHIFT %s: %0d chains, %0d flops, %0d failures",
             failures == 0 ? "PASS" : "FAIL", CHAINS, TOTAL, failures);
    $finish;
  end

endmodule
