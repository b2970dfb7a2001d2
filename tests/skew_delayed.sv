// ============================================================================
// skew_delayed.sv
// Skew runs with routed lane crossing delays applied
// ============================================================================

`timescale 1ns / 1fs

module skew_delayed;

  lle_port_tb bench ();

  localparam int LANES         = 4;
`ifdef LLE_LANE_BUFFER_DEPTH
  localparam int DEPTH         = `LLE_LANE_BUFFER_DEPTH;
`else
  localparam int DEPTH         = 6;
`endif
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 2;
  localparam int ENTRY_BITS    = DEPTH * 66;

  // --------------------------------------------------------------------------
  // Delay settings
  // --------------------------------------------------------------------------

  string crossing_case = "";
  real   gray_delay_ps = -1.0;
  real   gray_spread_ps = -1.0;
  real   entry_delay_ps = -1.0;
  int    gray_bits = 0;
  real   pointer_delay [POINTER_WIDTH];
  real   entry_delay;
  int    setting_errors = 0;

  // bit0_latest and bit0_earliest hold the entries at zero delay, so that an
  // overwrite reaches the core at once, and put the late pointer bits on
  // either side of the spread. Bit 0 changes on every other increment, so
  // consecutive changes land the whole spread closer together in both.
  // entries_late holds the pointer at zero delay, below any routed figure,
  // and the entries at their bound.
  initial begin
    void'($value$plusargs("crossing_case=%s", crossing_case));
    void'($value$plusargs("gray_delay_ps=%f", gray_delay_ps));
    void'($value$plusargs("gray_spread_ps=%f", gray_spread_ps));
    void'($value$plusargs("entry_delay_ps=%f", entry_delay_ps));
    void'($value$plusargs("gray_bits=%d", gray_bits));

    if (gray_delay_ps < 0.0 || gray_spread_ps < 0.0 || entry_delay_ps < 0.0) begin
      $display("FAIL delay figures missing: gray_delay_ps %0.1f, gray_spread_ps %0.1f, entry_delay_ps %0.1f",
               gray_delay_ps, gray_spread_ps, entry_delay_ps);
      setting_errors++;
    end
    if (gray_spread_ps > gray_delay_ps) begin
      $display("FAIL spread %0.1f ps exceeds delay %0.1f ps", gray_spread_ps, gray_delay_ps);
      setting_errors++;
    end
    if (gray_bits != POINTER_WIDTH) begin
      $display("FAIL the report times %0d pointer bits, the lane buffer has %0d", gray_bits, POINTER_WIDTH);
      setting_errors++;
    end

    case (crossing_case)
      "bit0_latest": begin
        pointer_delay[0] = gray_delay_ps / 1000.0;
        for (int b = 1; b < POINTER_WIDTH; b++)
          pointer_delay[b] = (gray_delay_ps - gray_spread_ps) / 1000.0;
        entry_delay = 0.0;
      end
      "bit0_earliest": begin
        pointer_delay[0] = (gray_delay_ps - gray_spread_ps) / 1000.0;
        for (int b = 1; b < POINTER_WIDTH; b++)
          pointer_delay[b] = gray_delay_ps / 1000.0;
        entry_delay = 0.0;
      end
      "entries_late": begin
        for (int b = 0; b < POINTER_WIDTH; b++)
          pointer_delay[b] = 0.0;
        entry_delay = entry_delay_ps / 1000.0;
      end
      default: begin
        $display("FAIL unknown crossing case '%s'", crossing_case);
        setting_errors++;
        for (int b = 0; b < POINTER_WIDTH; b++)
          pointer_delay[b] = 0.0;
        entry_delay = 0.0;
      end
    endcase

    $display("skew-delayed: case %s, pointer bits 0 to %0d delayed%s ns, entries %0.4f ns, on every lane",
             crossing_case, POINTER_WIDTH - 1, delay_list(), entry_delay);
    if (setting_errors != 0)
      $finish;
  end

  function automatic string delay_list();
    string text = "";
    for (int b = 0; b < POINTER_WIDTH; b++)
      text = {text, $sformatf(" %0.4f", pointer_delay[b])};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Delayed crossings
  // --------------------------------------------------------------------------

  // The writer's own outputs are left alone and their delayed copies are
  // forced onto the reader's inputs. An upward leak of the force through the
  // port would show as a writer output that no longer follows its counter.
  logic [POINTER_WIDTH-1:0] gray_source  [LANES];
  logic [POINTER_WIDTH-1:0] gray_delayed [LANES];
  logic [ENTRY_BITS-1:0]    entry_source  [LANES];
  logic [ENTRY_BITS-1:0]    entry_delayed [LANES];

  int  pointer_changes [LANES][POINTER_WIDTH];
  real pointer_seen_min [LANES][POINTER_WIDTH];
  real pointer_seen_max [LANES][POINTER_WIDTH];
  int  entry_changes [LANES];
  real entry_seen_min [LANES];
  real entry_seen_max [LANES];
  int  writer_mismatches [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      entry_changes[lane]     = 0;
      entry_seen_min[lane]    = 1.0e9;
      entry_seen_max[lane]    = -1.0;
      writer_mismatches[lane] = 0;
      for (int b = 0; b < POINTER_WIDTH; b++) begin
        pointer_changes[lane][b]  = 0;
        pointer_seen_min[lane][b] = 1.0e9;
        pointer_seen_max[lane][b] = -1.0;
      end
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    assign gray_source[lane]  = bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.write_gray;
    assign entry_source[lane] = bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.entries;

    // Transport delays, so that no change is swallowed
    for (genvar b = 0; b < POINTER_WIDTH; b++) begin : g_bit
      real launched [$];

      always @(gray_source[lane][b]) begin
        launched.push_back($realtime);
        gray_delayed[lane][b] <= #(pointer_delay[b]) gray_source[lane][b];
      end

      always @(bench.dut.g_lane_rx[lane].u_lane_rx.u_reader.g_pointer_sync[b].u_sync.d) begin
        real seen;
        if (launched.size() > 0) begin
          seen = $realtime - launched.pop_front();
          pointer_changes[lane][b]++;
          if (seen < pointer_seen_min[lane][b])
            pointer_seen_min[lane][b] = seen;
          if (seen > pointer_seen_max[lane][b])
            pointer_seen_max[lane][b] = seen;
        end
      end

      initial
        force bench.dut.g_lane_rx[lane].u_lane_rx.u_reader.g_pointer_sync[b].u_sync.d = gray_delayed[lane][b];
    end

    real entry_launched [$];

    always @(entry_source[lane]) begin
      entry_launched.push_back($realtime);
      entry_delayed[lane] <= #(entry_delay) entry_source[lane];
    end

    always @(bench.dut.g_lane_rx[lane].u_lane_rx.u_reader.entries) begin
      real seen;
      if (entry_launched.size() > 0) begin
        seen = $realtime - entry_launched.pop_front();
        entry_changes[lane]++;
        if (seen < entry_seen_min[lane])
          entry_seen_min[lane] = seen;
        if (seen > entry_seen_max[lane])
          entry_seen_max[lane] = seen;
      end
    end

    initial
      force bench.dut.g_lane_rx[lane].u_lane_rx.u_reader.entries = entry_delayed[lane];

    // Writer outputs after the force
    always @(negedge bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.clk) begin
      logic [POINTER_WIDTH-1:0] count;
      count = bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.write_count;
      if (bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.rst_n === 1'b1 &&
          gray_source[lane] !== (count ^ (count >> 1)))
        writer_mismatches[lane]++;
      for (int e = 0; e < DEPTH; e++)
        if (entry_source[lane][66*e +: 66] !== bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.entry[e])
          writer_mismatches[lane]++;
    end

  end

  // --------------------------------------------------------------------------
  // Entries in use at the tolerated skew
  // --------------------------------------------------------------------------

  // Counted from the first release of every reset to the first lane reset
  // after it, which is the part of the skew run that holds the full skew.
  // A word lands one rx cycle after its pointer, and it overwrites the word
  // DEPTH before it, so more than DEPTH landed and not taken is a loss.
  bit window_open = 0;
  bit window_done = 0;
  int landed [LANES];
  int in_use_peak [LANES];

  always @(bench.rx_rst_n or bench.core_rst_n)
    if (!window_done) begin
      if (!window_open && bench.core_rst_n && &bench.rx_rst_n)
        window_open = 1;
      else if (window_open && !(&bench.rx_rst_n)) begin
        window_open = 0;
        window_done = 1;
      end
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_occupancy
    initial begin
      landed[lane]      = 0;
      in_use_peak[lane] = 0;
    end

    always @(posedge bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.clk) begin
      int in_use;
      if (bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.rst_n !== 1'b1)
        landed[lane] = 0;
      else if (bench.dut.g_lane_rx[lane].u_lane_rx.u_writer.pending_write === 1'b1) begin
        landed[lane]++;
        in_use = (landed[lane] - int'(bench.dut.g_lane_rx[lane].u_lane_rx.u_reader.read_count)) & (2 ** POINTER_WIDTH - 1);
        if (window_open && in_use > in_use_peak[lane])
          in_use_peak[lane] = in_use;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // Every delayed copy must have reached the reader with the delay applied,
  // within the time precision, and the bench must pass
  final begin
    int    failures;
    int    changes;
    real   tolerance;
    string peaks;

    failures  = setting_errors;
    tolerance = 1.0e-5;
    peaks     = "";

    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < POINTER_WIDTH; b++) begin
        if (pointer_changes[lane][b] == 0) begin
          $display("FAIL lane %0d pointer bit %0d never changed at the synchronizer", lane, b);
          failures++;
        end else if (pointer_seen_min[lane][b] < pointer_delay[b] - tolerance ||
                     pointer_seen_max[lane][b] > pointer_delay[b] + tolerance) begin
          $display("FAIL lane %0d pointer bit %0d reached the synchronizer after %0.4f to %0.4f ns, applied %0.4f ns",
                   lane, b, pointer_seen_min[lane][b], pointer_seen_max[lane][b], pointer_delay[b]);
          failures++;
        end
      end
      if (entry_changes[lane] == 0) begin
        $display("FAIL lane %0d entries never changed at the reader", lane);
        failures++;
      end else if (entry_seen_min[lane] < entry_delay - tolerance || entry_seen_max[lane] > entry_delay + tolerance) begin
        $display("FAIL lane %0d entries reached the reader after %0.4f to %0.4f ns, applied %0.4f ns",
                 lane, entry_seen_min[lane], entry_seen_max[lane], entry_delay);
        failures++;
      end
      if (writer_mismatches[lane] != 0) begin
        $display("FAIL lane %0d writer outputs left the writer's registers %0d times, so a force reached the writer",
                 lane, writer_mismatches[lane]);
        failures++;
      end
      changes = 0;
      for (int b = 0; b < POINTER_WIDTH; b++)
        changes += pointer_changes[lane][b];
      $display("skew-delayed: lane %0d, %0d pointer changes, %0d entry changes at the reader, at most %0d of %0d entries in use at the tolerated skew",
               lane, changes, entry_changes[lane], in_use_peak[lane], DEPTH);
      if (in_use_peak[lane] > DEPTH) begin
        $display("FAIL lane %0d had %0d words landed and not taken, so a word was overwritten before the core took it",
                 lane, in_use_peak[lane]);
        failures++;
      end
      peaks = {peaks, $sformatf(" %0d", in_use_peak[lane])};
    end

    if (!window_done) begin
      $display("FAIL the run never left the tolerated-skew part, so the entries in use are not counted");
      failures++;
    end
    if (bench.errors != 0) begin
      $display("FAIL the bench found %0d errors", bench.errors);
      failures++;
    end

    $display("SKEW DELAYED %s: case %s, %0d ppm, skew %0.2f ns, pointer %0.1f to %0.1f ps, entries %0.1f ps, entries in use at most%s of %0d, %0d failures",
             failures == 0 ? "PASS" : "FAIL", crossing_case, bench.rx_ppm, bench.lane_skew[3] - bench.lane_skew[0],
             pointer_delay.min()[0] * 1000.0, pointer_delay.max()[0] * 1000.0, entry_delay * 1000.0, peaks, DEPTH, failures);
  end

endmodule
