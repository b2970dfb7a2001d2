// ============================================================================
// xcheck_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic       core_clk = 0;
  logic [3:0] rx_clk = '0;
  logic       pclk = 0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 pclk = ~pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.13 * (lane + 1));
      forever #0.4997 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  logic         core_rst_n = 0;
  logic [3:0]   rx_rst_n = '0;
  logic         presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [13:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [63:0]  pipe_tx_data [4];
  logic [255:0] cap_data;
  logic         cap_valid;
  logic         cap_first;
  logic         cap_last;
  logic [7:0]   cap_flags;
  logic         trigger_out;
  logic [20:0]  scan_out;

`ifdef LLE_TOP
  `LLE_TOP dut (
`else
  lle_port dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .pclk           (pclk),
    .presetn        (presetn),
    .pipe_rx_data0  (64'd0),
    .pipe_rx_data1  (64'd0),
    .pipe_rx_data2  (64'd0),
    .pipe_rx_data3  (64'd0),
    .pipe_rx_valid0 (1'b0),
    .pipe_rx_valid1 (1'b0),
    .pipe_rx_valid2 (1'b0),
    .pipe_rx_valid3 (1'b0),
    .pipe_tx_data0  (pipe_tx_data[0]),
    .pipe_tx_data1  (pipe_tx_data[1]),
    .pipe_tx_data2  (pipe_tx_data[2]),
    .pipe_tx_data3  (pipe_tx_data[3]),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_first      (cap_first),
    .cap_last       (cap_last),
    .cap_flags      (cap_flags),
    .trigger_in     (1'b0),
    .trigger_out    (trigger_out),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 13;

  string  output_name [OUTPUTS] = '{"pipe_tx_data0", "pipe_tx_data1", "pipe_tx_data2", "pipe_tx_data3",
                                    "cap_valid", "cap_first", "cap_last", "cap_flags", "trigger_out",
                                    "apb_pready", "apb_pslverr", "scan_out", "cap_data"};
  int     unknown_count [OUTPUTS + 1];
  int     samples [OUTPUTS + 1];
  bit     watching = 0;

  function automatic void sample(int index, bit unknown);
    samples[index]++;
    if (unknown) begin
      if (unknown_count[index] < 3)
        $display("xcheck: %s unknown at %0.3f ns", index < OUTPUTS ? output_name[index] : "apb_prdata", $realtime);
      unknown_count[index]++;
    end
  endfunction

  // Core outputs are read just before each core edge and APB outputs before
  // each pclk edge, where the ports are settled
  always @(posedge core_clk) begin
    if (watching) begin
      for (int lane = 0; lane < 4; lane++)
        sample(lane, $isunknown(pipe_tx_data[lane]));
      sample(4, $isunknown(cap_valid));
      sample(5, $isunknown(cap_first));
      sample(6, $isunknown(cap_last));
      sample(7, $isunknown(cap_flags));
      sample(8, $isunknown(trigger_out));
      sample(11, $isunknown(scan_out));
      if (cap_valid === 1'b1)
        sample(12, $isunknown(cap_data));
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      sample(9, $isunknown(apb_pready));
      sample(10, $isunknown(apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
        sample(13, $isunknown(apb_prdata));
    end
  end

  // --------------------------------------------------------------------------
  // APB read
  // --------------------------------------------------------------------------

  task automatic apb_read(input logic [13:0] address, output logic [31:0] value, output logic error);
    @(posedge pclk);
    apb_psel    <= 1;
    apb_pwrite  <= 0;
    apb_paddr   <= address;
    @(posedge pclk);
    apb_penable <= 1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    value = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 0;
    apb_penable <= 0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4C4C_4501;

  int failures = 0;

  initial begin
    logic [31:0] value;
    logic        error;

    // Every reset applied with the clocks running, watched from a few cycles
    // into the reset, then released apart
    #0.2;
    $display("xcheck: %0d outputs unknown before reset acts",
             int'($isunknown(pipe_tx_data[0])) + int'($isunknown(cap_valid)) + int'($isunknown(cap_flags))
             + int'($isunknown(trigger_out)) + int'($isunknown(apb_pready)) + int'($isunknown(apb_pslverr)));
    #60;
    watching = 1;
    #40;
    presetn = 1;
    #7.3;
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1;
      #1.7;
    end
    core_rst_n = 1;
    #60;

    apb_read(14'h000, value, error);
    if (value !== ID_VALUE || error !== 1'b0) begin
      failures++;
      $display("FAIL APB read of ID gave %h, PSLVERR %b", value, error);
    end else begin
      $display("PASS APB read of ID gave %h", value);
    end
    apb_read(14'h008, value, error);
    $display("xcheck: STATUS reads %h, PSLVERR %b", value, error);
    #500;

    // Each reset alone, with the outputs still watched
    core_rst_n = 0;
    #23.0;
    core_rst_n = 1;
    #300;
    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 0;
      #11.0;
      rx_rst_n[lane] = 1;
      #100;
    end
    presetn = 0;
    #45.0;
    presetn = 1;
    #100;
    apb_read(14'h000, value, error);
    #500;

    // With idle lanes no flit is captured, so cap_data is never valid
    for (int index = 0; index <= OUTPUTS; index++) begin
      string name;
      bit    missing;
      name    = index < OUTPUTS ? output_name[index] : "apb_prdata";
      missing = samples[index] == 0 && index != 12;
      if (missing || unknown_count[index] != 0)
        failures++;
      if (samples[index] == 0 && !missing)
        $display("INFO %s not sampled, its valid never rose", name);
      else
        $display("%s %s unknown in %0d of %0d sampled cycles",
                 !missing && unknown_count[index] == 0 ? "PASS" : "FAIL",
                 name, unknown_count[index], samples[index]);
    end
    $display("XCHECK %s: %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
