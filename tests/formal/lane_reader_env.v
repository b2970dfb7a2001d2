// ============================================================================
// lane_reader_env.v
// Clocks, crossing and entry tracking for the reader proof
// ============================================================================

module lane_reader_env #(
`ifdef LLE_LANE_BUFFER_DEPTH
  parameter DEPTH       = `LLE_LANE_BUFFER_DEPTH,
`else
  parameter DEPTH       = 6,
`endif
  parameter INDEX_WIDTH = $clog2(DEPTH),
  parameter RESET_EDGES = 2,
  parameter LEMMAS      = 1
) (
  input                        rx_clk,
  input                        core_clk,
  input                        lane_rst_n,
  input                        write_rst_n,
  input                        read_rst_n,
  input      [4:0]             write_gray,
  input      [4:0]             gray_before,
  input      [4:0]             gray_late,
  input                        lane_loaded,
  input                        loaded_before,
  input                        loaded_late,
  output     [4:0]             write_gray_seen,
  output                       lane_loaded_seen,
  input                        word_valid,
  input      [INDEX_WIDTH-1:0] write_index,
  input                        pending_write,
  input      [INDEX_WIDTH-1:0] pending_index,
  input                        head_used,
  input      [INDEX_WIDTH-1:0] read_index,
  output                       core_edge,
  output                       rx_recent,
  output     [2:0]             rx_count,
  output     [2:0]             core_count,
  output reg [1:0]             core_after_rx,
  output reg [2:0]             rx_held,
  output reg [2:0]             core_held,
  output reg [DEPTH-1:0]       written,
  output reg [DEPTH-1:0]       published,
  output reg [2*DEPTH-1:0]     ages
);

  // --------------------------------------------------------------------------
  // Edges
  // --------------------------------------------------------------------------

  reg  init = 1'b1;
  reg  rx_clk_q;
  reg  core_clk_q;
  wire rx_edge;

  always @($global_clock) begin
    init       <= 1'b0;
    rx_clk_q   <= rx_clk;
    core_clk_q <= core_clk;
  end

  assign rx_edge   = rx_clk & ~rx_clk_q;
  assign core_edge = core_clk & ~core_clk_q;

  always @*
    if (init)
      assume (!rx_clk && !core_clk && !lane_rst_n);

  // --------------------------------------------------------------------------
  // Clock ratio
  // --------------------------------------------------------------------------

  // The clocks are within 600 ppm of each other, so between two edges of one
  // clock, both included, fall at most two edges of the other. An edge that
  // falls together with one of the other clock counts in both periods.
  reg [1:0] core_since_rx = 2'd0;
  reg [1:0] rx_since_core = 2'd0;

  assign core_count = core_since_rx + core_edge;
  assign rx_count   = rx_since_core + rx_edge;

  always @* begin
    assume (core_count <= 3'd2);
    assume (rx_count <= 3'd2);
  end

  always @($global_clock) begin
    core_since_rx <= rx_edge ? {1'b0, core_edge} : core_count[1:0];
    rx_since_core <= core_edge ? {1'b0, rx_edge} : rx_count[1:0];
  end

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  // A bit that changed at an rx edge after the last core edge may still be on
  // its way, or resolve either way in the first stage, so the core edge can
  // take its value from before that rx edge. The bus delay bound (0.6 ns) is
  // below one rx period, so no older value can still be in flight.
  reg       rx_after_core   = 1'b0;
  reg [1:0] core_after_rx_q = 2'd0;

  assign rx_recent = rx_edge | rx_after_core;

  always @*
    if (rx_edge)
      core_after_rx = 2'd0;
    else if (core_edge && core_after_rx_q != 2'd3)
      core_after_rx = core_after_rx_q + 2'd1;
    else
      core_after_rx = core_after_rx_q;

  always @($global_clock) begin
    rx_after_core   <= ~core_edge & rx_recent;
    core_after_rx_q <= core_after_rx;
  end

  assign write_gray_seen  = (gray_late & {5{rx_recent}} & gray_before) |
                            (~(gray_late & {5{rx_recent}}) & write_gray);
  assign lane_loaded_seen = (loaded_late & rx_recent) ? loaded_before : lane_loaded;

  // --------------------------------------------------------------------------
  // Raw reset length
  // --------------------------------------------------------------------------

  reg lane_rst_q;

  initial begin
    rx_held   = 3'd0;
    core_held = 3'd0;
  end

  always @($global_clock) begin
    lane_rst_q <= lane_rst_n;
    if (lane_rst_n) begin
      rx_held   <= 3'd0;
      core_held <= 3'd0;
    end else if (!lane_rst_q) begin
      if (rx_edge && rx_held != 3'd7)
        rx_held <= rx_held + 3'd1;
      if (core_edge && core_held != 3'd7)
        core_held <= core_held + 3'd1;
    end
  end

  // Every raw reset, the power-up one included, holds across RESET_EDGES
  // rising edges of each clock
  always @*
    if (!init && lane_rst_n && !lane_rst_q) begin
      assume (rx_held >= RESET_EDGES);
      assume (core_held >= RESET_EDGES);
    end

  // --------------------------------------------------------------------------
  // Entries written since the writer's reset
  // --------------------------------------------------------------------------

  reg                   write_rst_q;
  reg                   word_valid_q;
  reg [INDEX_WIDTH-1:0] write_index_q;
  reg                   pending_write_q;
  reg [INDEX_WIDTH-1:0] pending_index_q;

  always @($global_clock) begin
    write_rst_q     <= write_rst_n;
    word_valid_q    <= word_valid;
    write_index_q   <= write_index;
    pending_write_q <= pending_write;
    pending_index_q <= pending_index;
  end

  // The trackers change at the edge that changes the design, as its own
  // registers do. Age counts core edges after the first pointer step of the
  // entry since reset, up to two.
  reg  [DEPTH-1:0] written_q   = 0;
  reg  [DEPTH-1:0] published_q = 0;
  reg  [1:0]       age_q [0:DEPTH-1];
  reg  [1:0]       age [0:DEPTH-1];
  wire             write_reset = rx_edge & ~write_rst_q;

  integer e;

  initial
    for (e = 0; e < DEPTH; e = e + 1)
      age_q[e] = 2'd0;

  always @*
    for (e = 0; e < DEPTH; e = e + 1) begin
      written[e]   = written_q[e];
      published[e] = published_q[e];
      age[e]       = age_q[e];
      if (write_reset) begin
        written[e]   = 1'b0;
        published[e] = 1'b0;
        age[e]       = 2'd0;
      end else begin
        if (rx_edge && pending_write_q && pending_index_q == e)
          written[e] = 1'b1;
        if (rx_edge && word_valid_q && write_index_q == e && !published_q[e]) begin
          published[e] = 1'b1;
          age[e]       = 2'd0;
        end else if (published_q[e] && core_edge && age_q[e] != 2'd2) begin
          age[e] = age_q[e] + 2'd1;
        end
      end
      ages[2*e +: 2] = age[e];
    end

  always @($global_clock) begin
    written_q   <= written;
    published_q <= published;
    for (e = 0; e < DEPTH; e = e + 1)
      age_q[e] <= age[e];
  end

  // --------------------------------------------------------------------------
  // Entries used by the reader
  // --------------------------------------------------------------------------

  // A core edge acts on the values of the step before it. The entries reach
  // the reader with no delay here. That holds once their first pointer step
  // since reset is two core edges old, about 1 ns after the entry was
  // written, against a 0.6 ns path bound, which check_settled asks for.
  // Every index value has a bit in the used sets, so an index beyond the
  // depth reads 0.
  reg                          checking = 1'b0;
  reg                          head_used_q;
  reg                          read_rst_q;
  reg [INDEX_WIDTH-1:0]        read_index_q;
  reg [(1 << INDEX_WIDTH)-1:0] used_written;
  reg [(1 << INDEX_WIDTH)-1:0] used_settled;

  always @($global_clock) begin
    if (core_edge)
      checking <= 1'b1;
    head_used_q  <= head_used;
    read_rst_q   <= read_rst_n;
    read_index_q <= read_index;
    used_written <= written;
    used_settled <= 0;
    for (e = 0; e < DEPTH; e = e + 1)
      used_settled[e] <= published[e] && age[e] == 2'd2;
  end

  always @*
    if (checking && core_edge && head_used_q && read_rst_q) begin
      check_index:   assert (read_index_q < DEPTH);
      check_written: assert (used_written[read_index_q]);
      check_settled: assert (used_settled[read_index_q]);
    end

  // --------------------------------------------------------------------------
  // Lemmas on the bookkeeping
  // --------------------------------------------------------------------------

  always @*
    if (LEMMAS) begin
      assert (!(rx_after_core && core_after_rx_q != 2'd0));
      assert (core_after_rx_q <= core_since_rx);
      assert (!rx_after_core || rx_since_core != 2'd0);
    end

endmodule
