// ============================================================================
// lane_reader_pending.sv
// Lane reader takes only entries written since the lane reset
// ============================================================================

module lane_reader_pending #(
`ifdef LLE_LANE_BUFFER_DEPTH
  parameter int DEPTH         = `LLE_LANE_BUFFER_DEPTH,
`else
  parameter int DEPTH         = 6,
`endif
  parameter int POINTER_WIDTH = $clog2(DEPTH) + 2,
  parameter bit LEMMAS        = 1'b1,
  parameter bit FIRST_EDGE    = 1'b0,
  parameter bit LOADED_WORDS  = 1'b0
) (
  input logic                     rx_clk,
  input logic                     core_clk,
  input logic                     lane_rst_n,
  input logic                     locked,
  input logic                     word_valid,
  input logic [63:0]              word_data,
  input logic [1:0]               word_tag,
  input logic                     read_enable,
  input logic [POINTER_WIDTH-1:0] gray_late,
  input logic                     loaded_late
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // The environment and the lemmas count the pointer in five bits
  if (POINTER_WIDTH != 5)
    $error("the proof needs a five-bit pointer, not %0d bits", POINTER_WIDTH);

  // --------------------------------------------------------------------------
  // Lane resets
  // --------------------------------------------------------------------------

  // One raw reset reaches both sides through their own synchronizers, as in
  // the port
  logic write_rst_n;
  logic read_rst_n;

  reset_sync u_write_reset_sync (
    .clk       (rx_clk),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (write_rst_n)
  );

  reset_sync u_read_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (read_rst_n)
  );

  // --------------------------------------------------------------------------
  // Writer and reader
  // --------------------------------------------------------------------------

  logic [DEPTH*66-1:0]      entries;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic                     lane_loaded;
  logic                     lane_loaded_seen;
  logic                     read_valid;
  logic [63:0]              read_data;
  logic [1:0]               read_tag;
  logic                     lane_up;
  logic                     overflow;

  lane_writer #(
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH)
  ) u_writer (
    .clk         (rx_clk),
    .rst_n       (write_rst_n),
    .locked      (locked),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_tag    (word_tag),
    .entries     (entries),
    .write_gray  (write_gray),
    .lane_loaded (lane_loaded)
  );

  lane_reader #(
    .DEPTH         (DEPTH),
    .POINTER_WIDTH (POINTER_WIDTH)
  ) u_reader (
    .clk         (core_clk),
    .rst_n       (read_rst_n),
    .entries     (entries),
    .write_gray  (write_gray_seen),
    .lane_loaded (lane_loaded_seen),
    .read_enable (read_enable),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_tag    (read_tag),
    .lane_up     (lane_up),
    .overflow    (overflow)
  );

  // The aligner sends words only while locked, so lane_loaded is up with
  // its first word. The twins hold the words to that (LOADED_WORDS), so that
  // a wrong reader shows up as a read of an unwritten entry, and the proofs
  // leave them free.
  always_comb
    if (LOADED_WORDS)
      assume (!word_valid || lane_loaded);

  // --------------------------------------------------------------------------
  // Crossing and head use
  // --------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] gray_before;
  logic                     loaded_before;

  always_ff @(posedge rx_clk) begin
    gray_before   <= write_gray;
    loaded_before <= lane_loaded;
  end

  // The head is used while it is shown (holding word empty) and when it is
  // kept in the holding word for later
  logic head_used;

  assign head_used = u_reader.available &
                     (~u_reader.hold_valid | (read_enable & ~u_reader.overflow_now));

  logic               core_edge;
  logic               rx_recent;
  logic [2:0]         rx_count;
  logic [2:0]         core_count;
  logic [1:0]         core_after_rx;
  logic [2:0]         rx_held;
  logic [2:0]         core_held;
  logic [DEPTH-1:0]   written;
  logic [DEPTH-1:0]   published;
  logic [2*DEPTH-1:0] ages;

  lane_reader_env u_env (
    .rx_clk           (rx_clk),
    .core_clk         (core_clk),
    .lane_rst_n       (lane_rst_n),
    .write_rst_n      (write_rst_n),
    .read_rst_n       (read_rst_n),
    .write_gray       (write_gray),
    .gray_before      (gray_before),
    .gray_late        (gray_late),
    .lane_loaded      (lane_loaded),
    .loaded_before    (loaded_before),
    .loaded_late      (loaded_late),
    .write_gray_seen  (write_gray_seen),
    .lane_loaded_seen (lane_loaded_seen),
    .word_valid       (u_writer.word_valid),
    .write_index      (u_writer.write_index),
    .pending_write    (u_writer.pending_write),
    .pending_index    (u_writer.pending_index),
    .head_used        (head_used),
    .read_index       (u_reader.read_index),
    .core_edge        (core_edge),
    .rx_recent        (rx_recent),
    .rx_count         (rx_count),
    .core_count       (core_count),
    .core_after_rx    (core_after_rx),
    .rx_held          (rx_held),
    .core_held        (core_held),
    .written          (written),
    .published        (published),
    .ages             (ages)
  );

  // --------------------------------------------------------------------------
  // Entries the mutant changes, shown at the reader's first reset edge
  // --------------------------------------------------------------------------

  // With pending_write held at 1 the writer also stores a word taken in its
  // first reset cycle, into the entry after the last one written. That entry
  // differs from the design's until the design writes it again. At the first
  // core edge of a lane reset the reader still shows its head with lane_up
  // high, so the merge can take it.
  if (FIRST_EDGE) begin : g_first_edge
    logic [DEPTH-1:0]       changed = '0;
    logic                   held    = 1'b0;
    logic                   shown_q;
    logic [INDEX_WIDTH-1:0] shown_index_q;
    logic [DEPTH-1:0]       changed_q;
    logic                   released = 1'b0;

    always_ff @(posedge rx_clk) begin
      if (u_writer.pending_write)
        changed[u_writer.pending_index] <= 1'b0;
      else if (held)
        changed[u_writer.pending_index] <= 1'b1;
      if (u_writer.word_valid)
        held <= ~write_rst_n;
    end

    always_ff @(posedge core_clk) begin
      if (read_rst_n)
        released <= 1'b1;
      shown_q       <= u_reader.available & ~u_reader.hold_valid & (lane_up | read_rst_n);
      shown_index_q <= u_reader.read_index;
      changed_q     <= changed;
    end

    always_comb
      if (released && shown_q)
        check_changed: assert (!changed_q[shown_index_q]);
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

  logic [1:0] releases = '0;

  always_ff @(posedge core_clk)
    if (!read_rst_n && u_read_reset_sync.stage0_qn == 1'b0 && releases != 2'd3)
      releases <= releases + 1'b1;

  always_comb begin
    if (read_rst_n && core_edge) begin
      reach_last_entry: cover (releases == 2'd2 && head_used && u_reader.read_index == INDEX_WIDTH'(DEPTH - 1));
      reach_overflow:   cover (releases == 2'd2 && u_reader.overflow_now);
    end
  end

  // --------------------------------------------------------------------------
  // Inductive strengthening
  // --------------------------------------------------------------------------

  // Counts since reset are kept modulo the least common multiple of the
  // pointer range and the depth (96 at depth 6, 32 at depth 8), so that both
  // indices follow from them
  function automatic int common_multiple(input int a, input int b);
    int multiple = a;
    while (multiple % b != 0)
      multiple += a;
    return multiple;
  endfunction

  localparam int SPAN = common_multiple(2 ** POINTER_WIDTH, DEPTH);

  if (SPAN > 128)
    $error("the ghost counts hold seven bits, too few for a span of %0d", SPAN);

  function automatic logic [4:0] gray(input logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] count_of(input logic [4:0] code);
    logic [4:0] count;
    count[4] = code[4];
    for (int b = 3; b >= 0; b--)
      count[b] = count[b + 1] ^ code[b];
    return count;
  endfunction

  logic [6:0] ghost_write     = '0;
  logic [3:0] ghost_write_sat = '0;
  logic [6:0] ghost_read      = '0;
  logic [3:0] ghost_read_sat  = '0;
  logic       writer_started  = 1'b0;
  logic       reader_started  = 1'b0;

  always_ff @(posedge rx_clk)
    if (!write_rst_n) begin
      ghost_write     <= '0;
      ghost_write_sat <= '0;
      writer_started  <= 1'b1;
    end else if (u_writer.word_valid) begin
      ghost_write <= (ghost_write == 7'(SPAN - 1)) ? '0 : ghost_write + 1'b1;
      if (ghost_write_sat != 4'd15)
        ghost_write_sat <= ghost_write_sat + 1'b1;
    end

  always_ff @(posedge core_clk)
    if (!read_rst_n) begin
      ghost_read     <= '0;
      ghost_read_sat <= '0;
      reader_started <= 1'b1;
    end else if (u_reader.overflow_now) begin
      ghost_read     <= 7'((32'(ghost_read) + 32'(u_reader.occupancy)) % SPAN);
      ghost_read_sat <= 4'((32'(ghost_read_sat) + 32'(u_reader.occupancy) > 15) ? 15 :
                           32'(ghost_read_sat) + 32'(u_reader.occupancy));
    end else if (u_reader.take_head) begin
      ghost_read <= (ghost_read == 7'(SPAN - 1)) ? '0 : ghost_read + 1'b1;
      if (ghost_read_sat != 4'd15)
        ghost_read_sat <= ghost_read_sat + 1'b1;
    end

  logic [4:0] sync0_code;
  logic [4:0] sync0_count;
  logic [4:0] sync1_count;
  logic [4:0] write_count;
  logic [4:0] lag0;
  logic [4:0] lag1;
  logic [4:0] before_lag0;
  logic [6:0] ghost_sync1;
  logic [6:0] distance;
  logic       consistent0;
  logic       consistent1;
  logic       read_stage0_released;

  assign sync0_code = ~{u_reader.g_pointer_sync[4].u_sync.stage0_qn,
                        u_reader.g_pointer_sync[3].u_sync.stage0_qn,
                        u_reader.g_pointer_sync[2].u_sync.stage0_qn,
                        u_reader.g_pointer_sync[1].u_sync.stage0_qn,
                        u_reader.g_pointer_sync[0].u_sync.stage0_qn};

  assign write_count          = u_writer.write_count;
  assign sync0_count          = count_of(sync0_code);
  assign sync1_count          = count_of(u_reader.write_gray_sync);
  assign lag0                 = write_count - sync0_count;
  assign lag1                 = write_count - sync1_count;
  assign before_lag0          = count_of(gray_before) - sync0_count;
  assign consistent0          = (lag0 <= 5'd4) && (5'(ghost_write_sat) >= lag0);
  assign consistent1          = (lag1 <= 5'd6) && (5'(ghost_write_sat) >= lag1) && (lag1 >= lag0);
  assign ghost_sync1          = 7'((32'(ghost_write) + SPAN - 32'(lag1)) % SPAN);
  assign distance             = 7'((32'(ghost_sync1) + SPAN - 32'(ghost_read)) % SPAN);
  assign read_stage0_released = ~u_read_reset_sync.stage0_qn;

  always_comb begin
    if (LEMMAS) begin
      assert (ghost_write < 7'(SPAN) && ghost_read < 7'(SPAN));
      assert (ghost_write_sat == 4'd15 || 7'(ghost_write_sat) == ghost_write);
      assert (ghost_read_sat == 4'd15 || 7'(ghost_read_sat) == ghost_read);

      // Writer
      if (writer_started) begin
        assert (u_writer.write_gray == gray(write_count));
        assert (write_count == 5'(ghost_write % 32));
        assert (u_writer.write_index == INDEX_WIDTH'(ghost_write % DEPTH));
        if (u_writer.pending_write)
          assert (ghost_write_sat != 4'd0 &&
                  u_writer.pending_index == INDEX_WIDTH'((32'(ghost_write) + SPAN - 1) % DEPTH));
        for (int e = 0; e < DEPTH; e++) begin
          assert (published[e] == (ghost_write_sat >= 4'(e + 1)));
          assert (written[e] == (ghost_write_sat - 4'(u_writer.pending_write) >= 4'(e + 1)));
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        assert (ages[2*e +: 2] != 2'd3);
        if (!published[e])
          assert (ages[2*e +: 2] == 2'd0);
      end
      if (write_rst_n && writer_started)
        assert (gray_before == gray(write_count) || gray_before == gray(write_count - 1'b1));

      // Reset synchronizers and the raw reset
      if (write_rst_n)
        assert (!u_write_reset_sync.stage0_qn);
      if (!lane_rst_n && rx_held >= 3'd1)
        assert (writer_started && write_count == 5'd0 && ghost_write == '0 &&
                ghost_write_sat == '0 && !u_writer.pending_write);
      if (!lane_rst_n && rx_held >= 3'd2)
        assert (gray_before == 5'd0);
      if (lane_rst_n && !write_rst_n)
        assert (writer_started && write_count == 5'd0 && ghost_write == '0 &&
                ghost_write_sat == '0 && !u_writer.pending_write && gray_before == 5'd0);
      if (lane_rst_n && !read_stage0_released) begin
        assert (writer_started && ghost_write == '0 && ghost_write_sat == '0 &&
                write_count == 5'd0 && gray_before == 5'd0);
        if (!u_write_reset_sync.stage0_qn)
          assert (rx_count >= 3'd1);
        if (write_rst_n)
          assert (rx_count == 3'd2);
      end
      if (read_stage0_released && !read_rst_n)
        assert (ghost_write <= 7'(rx_count) && 7'(ghost_write_sat) == ghost_write);

      // Reader
      if (reader_started)
        assert (u_reader.read_count == 5'(ghost_read % 32) &&
                u_reader.read_index == INDEX_WIDTH'(ghost_read % DEPTH));
      if ((!lane_rst_n && core_held >= 3'd1) || (lane_rst_n && !read_rst_n))
        assert (reader_started && ghost_read == '0 && ghost_read_sat == '0 &&
                !u_reader.hold_valid);

      // Synchronizer stages
      if (read_stage0_released) begin
        assert (writer_started && consistent0);
        assert (lag0 <= 5'(rx_count) + 5'd1);
        if (core_after_rx >= 2'd1)
          assert (lag0 == 5'd0 || before_lag0 == 5'd0);
        if (rx_recent && !core_edge)
          assert (before_lag0 <= 5'd3);
        if (core_after_rx >= 2'd2)
          assert (lag0 == 5'd0);
        if (lag0 == 5'd0 && u_writer.pending_write)
          assert (core_count >= 3'd1);
        for (int e = 0; e < DEPTH; e++)
          if (ghost_write_sat - 4'(lag0) >= 4'(e + 1))
            assert (ages[2*e +: 2] != 2'd0);
      end
      if (read_rst_n) begin
        assert (read_stage0_released && reader_started && consistent1);
        assert (distance <= 7'(DEPTH + 3));
        if (ghost_write_sat != 4'd15)
          assert (32'(ghost_read_sat) + 32'(distance) == 32'(ghost_write_sat) - 32'(lag1));
        assert (5'(sync0_count - sync1_count) <= 5'd3);
        if (core_after_rx >= 2'd2)
          assert (lag1 <= 5'd1);
        if (core_after_rx >= 2'd3)
          assert (lag1 == 5'd0);
        if (lag1 == 5'd0 && u_writer.pending_write)
          assert (core_count >= 3'd2);
        for (int e = 0; e < DEPTH; e++)
          if (ghost_write_sat - 4'(lag1) >= 4'(e + 1))
            assert (ages[2*e +: 2] == 2'd2);
      end
    end
  end

endmodule
