// ============================================================================
// nak_latency.sv
// Nak-to-replay latency report around the testbench
// ============================================================================

`timescale 1ns / 1fs

module nak_latency;

  import lle_ref_pkg::*;

  lle_port_tb bench ();

  localparam int FIXED_LIMIT = 16;
  localparam int WAIT_LIMIT  = 9;
  localparam int RETRY_LIMIT = 256;

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

  logic         merge_valid;
  logic         merge_mark;
  logic         merge_aligned;
  logic [9:0]   merge_header_seq;
  logic [10:0]  merge_link;
  logic         verdict_valid;
  logic         verdict_good;
  logic         verdict_nak;
  logic [9:0]   verdict_seq;
  logic [9:0]   verdict_ack_seq;
  logic         replay_issued;
  logic [9:0]   issued_seq;
  logic         replay_start;
  logic [9:0]   replay_from;
  logic         start_kept;
  logic         stripe_valid;
  logic         stripe_skp;
  logic         stripe_skp_word;
  logic [255:0] stripe_beat;
  logic [63:0]  pins [4];

  nak_probes probes (.*);

  assign pins[0] = bench.dut.pipe_tx_data0;
  assign pins[1] = bench.dut.pipe_tx_data1;
  assign pins[2] = bench.dut.pipe_tx_data2;
  assign pins[3] = bench.dut.pipe_tx_data3;

  // --------------------------------------------------------------------------
  // Edge count
  // --------------------------------------------------------------------------

  // Registers are read at the falling edge, where both the RTL and the
  // netlist hold what the last rising edge loaded
  longint edge_count = 0;

  always @(posedge bench.core_clk)
    edge_count = edge_count + 1;

  // --------------------------------------------------------------------------
  // Retry records
  // --------------------------------------------------------------------------

  typedef struct {
    longint     merge_edge;
    longint     verdict_edge;
    longint     boundary_edge;
    longint     stripe_edge;
    longint     output_edge;
    logic [9:0] nak_ack_seq;
    logic [9:0] replay_from;
    bit         start_seen;
    bit         from_seen;
    bit         skp_in_wait;
    bit         pins_match;
    bit         pins_checked;
  } retry_t;

  typedef struct {
    longint     merge_edge;
    logic [9:0] header_seq;
    logic [10:0] link;
  } merged_flit_t;

  retry_t       retries [$];
  merged_flit_t merged [$];
  int           open_retry = -1;
  int           superseded = 0;
  int           unmatched_verdicts = 0;
  int           dropped_naks = 0;
  int           pin_words = 0;
  int           pin_mismatches = 0;
  int           reset_edges = 0;
  int           reset_value_errors = 0;

  // Striping register one edge back, and the pins' scrambler state
  logic         last_valid = 0;
  logic         last_skp = 0;
  logic         last_skp_word = 0;
  logic [255:0] last_beat;
  logic [22:0]  lane_state [4];
  bit           state_known = 0;

  // --------------------------------------------------------------------------
  // Merge output beat count
  // --------------------------------------------------------------------------

  int         merge_index = 0;
  bit         merge_synced = 0;
  logic [9:0] merge_first_seq;

  task automatic watch_merge();
    if (merge_valid === 1'b1) begin
      if (merge_mark === 1'b1) begin
        merge_index  = 0;
        merge_synced = 1;
      end else if (merge_synced) begin
        merge_index = (merge_index + 1) % 8;
      end
      if (merge_synced && merge_index == 0)
        merge_first_seq = merge_header_seq;
      if (merge_synced && merge_index == 7) begin
        merged.push_back('{edge_count, merge_first_seq, merge_link});
        if (merged.size() > 8)
          void'(merged.pop_front());
      end
    end else if (merge_aligned !== 1'b1) begin
      merge_synced = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Nak verdicts
  // --------------------------------------------------------------------------

  task automatic watch_verdict();
    retry_t retry;
    int     match;

    if ((verdict_valid && verdict_good && verdict_nak) !== 1'b1)
      return;

    // The Nak flit is the latest merged flit with the verdict's fields
    match = -1;
    for (int i = merged.size() - 1; i >= 0 && match < 0; i--)
      if (merged[i].header_seq == verdict_seq && merged[i].link == {1'b1, verdict_ack_seq})
        match = i;
    if (match < 0) begin
      unmatched_verdicts++;
      $display("FAIL Nak verdict at edge %0d matches no flit counted at the merge", edge_count);
      return;
    end

    if (open_retry >= 0) begin
      superseded++;
      retries.delete(open_retry);
    end

    retry = '{merge_edge: merged[match].merge_edge, verdict_edge: edge_count, boundary_edge: -1,
              stripe_edge: -1, output_edge: -1, nak_ack_seq: verdict_ack_seq, replay_from: 'x,
              start_seen: 0, from_seen: 0, skp_in_wait: 0, pins_match: 0, pins_checked: 0};
    retries.push_back(retry);
    open_retry = retries.size() - 1;
  endtask

  // --------------------------------------------------------------------------
  // Replay start at the boundary
  // --------------------------------------------------------------------------

  logic       previous_replay_start = 0;
  logic [9:0] previous_replay_from;

  task automatic watch_boundary();
    if (open_retry < 0)
      return;

    if (replay_issued === 1'b1 && edge_count > retries[open_retry].verdict_edge) begin
      retries[open_retry].boundary_edge = edge_count;
      retries[open_retry].replay_from   = issued_seq;
      retries[open_retry].start_seen    = previous_replay_start;
      retries[open_retry].from_seen     = previous_replay_from == issued_seq;
      open_retry = -1;
    end else if (edge_count > retries[open_retry].verdict_edge + 1 + WAIT_LIMIT + 8) begin
      // An ack that came after the Nak can leave nothing to replay
      dropped_naks++;
      $display("INFO Nak verdict at edge %0d started no replay", retries[open_retry].verdict_edge);
      retries.delete(open_retry);
      open_retry = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Striping register
  // --------------------------------------------------------------------------

  int stripe_index = 0;

  task automatic watch_stripe();
    if (stripe_skp === 1'b1) begin
      stripe_index = 0;
      return;
    end
    if (stripe_valid !== 1'b1)
      return;

    // A retry restarted by a later Nak still sees its own first beat
    if (stripe_index == 0)
      foreach (retries[i])
        if (retries[i].boundary_edge >= 0 && retries[i].stripe_edge < 0
            && edge_count > retries[i].boundary_edge && stripe_beat[15:6] == retries[i].replay_from) begin
          retries[i].stripe_edge = edge_count;
          retries[i].output_edge = edge_count + 1;
          retries[i].skp_in_wait = last_skp === 1'b1;
        end
    stripe_index = (stripe_index + 1) % 8;
  endtask

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  // Each lane is descrambled with the reference model's scrambler from the
  // state that its SKP ordered sets carry
  task automatic watch_pins();
    bit word_match;

    if (!bench.core_rst_n) begin
      state_known = 0;
    end else if (last_skp === 1'b1 && last_skp_word === 1'b1) begin
      for (int lane = 0; lane < 4; lane++)
        lane_state[lane] = pins[lane][30:8];
      state_known = 1;
    end else if (last_valid === 1'b1 && state_known) begin
      word_match = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if ((pins[lane] ^ scramble_mask(lane_state[lane])) !== last_beat[64*lane +: 64])
          word_match = 0;
        lane_state[lane] = scramble_next(lane_state[lane]);
      end
      pin_words++;
      if (!word_match)
        pin_mismatches++;
      foreach (retries[i])
        if (retries[i].output_edge == edge_count) begin
          retries[i].pins_match   = word_match;
          retries[i].pins_checked = 1;
        end
    end

    last_valid    = stripe_valid;
    last_skp      = stripe_skp;
    last_skp_word = stripe_skp_word;
    last_beat     = stripe_beat;
  endtask

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Registers with a reset read 0 in reset, which also shows that each probe
  // reads its register with the right polarity
  always @(negedge bench.core_clk) begin
    if (!bench.core_rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && {merge_valid, merge_mark, verdict_valid, replay_issued, issued_seq,
                              stripe_valid, stripe_skp, stripe_skp_word} !== '0)
        reset_value_errors++;
      merge_synced = 0;
      stripe_index = 0;
      // A reset loses the retries in flight
      for (int i = retries.size() - 1; i >= 0; i--)
        if (!retries[i].pins_checked)
          retries.delete(i);
      open_retry = -1;
    end else begin
      reset_edges = 0;
      watch_merge();
      watch_verdict();
      watch_boundary();
      watch_stripe();
    end
    watch_pins();
    previous_replay_start = replay_start;
    previous_replay_from  = replay_from;
    if (retries.size() > RETRY_LIMIT)
      $fatal(1, "more than %0d Nak replays", RETRY_LIMIT);
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  // The fixed part counts the edges from T to the output edge, both included,
  // because the specification's Nak latency budget (section 7.1) counts the
  // merge register as the first cycle. The
  // wait is counted from the verdict cycle, whose closing edge is the first
  // at which a boundary can start the replay. A run given +nak_all_waits
  // carries the bench's sweep of the verdict over a flit and a SKP ordered
  // set, and must show every wait from 0 to 9.
  final begin
    int    fixed_first;
    int    failures;
    int    measured;
    bit    wait_seen [WAIT_LIMIT + 1];
    string waits;
    string missing;

    fixed_first = -1;
    failures    = unmatched_verdicts;
    measured    = 0;
    foreach (wait_seen[w])
      wait_seen[w] = 0;

    $display("nak-latency: fixed = E_out - T + 1 - W, counting edges T to E_out both included, with W = B - (verdict + 1)");
    foreach (retries[i]) begin
      longint wait_cycles;
      longint fixed_part;
      bit     retry_pass;
      string  problem;

      problem = "";
      if (retries[i].boundary_edge < 0)
        problem = "replay never started";
      else if (retries[i].output_edge < 0)
        problem = $sformatf("flit %0d never reached the striping register", retries[i].replay_from);
      else if (!retries[i].pins_checked)
        problem = "the pins were not checked";
      else if (!retries[i].pins_match)
        problem = "pins do not carry the replayed word one edge after the striping register";
      else if (start_kept && !retries[i].start_seen)
        problem = "replay_start was low in the boundary cycle";
      else if (start_kept && !retries[i].from_seen)
        problem = "the scheduler took another sequence number than replay_from";
      else if (retries[i].replay_from != retries[i].nak_ack_seq + 10'd1)
        problem = $sformatf("replay from %0d after a Nak with ack_seq %0d", retries[i].replay_from, retries[i].nak_ack_seq);

      if (problem != "") begin
        failures++;
        $display("FAIL retry %0d: T %0d, verdict %0d: %s", i, retries[i].merge_edge, retries[i].verdict_edge, problem);
        continue;
      end

      wait_cycles = retries[i].boundary_edge - (retries[i].verdict_edge + 1);
      fixed_part  = retries[i].output_edge - retries[i].merge_edge + 1 - wait_cycles;
      measured++;
      if (fixed_first < 0)
        fixed_first = fixed_part;
      retry_pass = fixed_part <= FIXED_LIMIT && fixed_part == fixed_first
                 && wait_cycles >= 0 && wait_cycles <= WAIT_LIMIT;
      if (!retry_pass)
        failures++;
      else
        wait_seen[wait_cycles] = 1;
      $display("%s retry %0d: T %0d verdict %0d B %0d W %0d%s E_out %0d (verdict-T %0d, E_out-B %0d) fixed %0d",
               retry_pass ? "PASS" : "FAIL", i, retries[i].merge_edge, retries[i].verdict_edge,
               retries[i].boundary_edge, wait_cycles, retries[i].skp_in_wait ? " with SKP" : "",
               retries[i].output_edge,
               retries[i].verdict_edge - retries[i].merge_edge,
               retries[i].output_edge - retries[i].boundary_edge, fixed_part);
    end

    $display("nak-latency: %0d retries measured, %0d Naks superseded before a boundary, %0d started no replay",
             measured, superseded, dropped_naks);
    $display("nak-latency: %0d data words at the pins, %0d not equal to the striping register one edge earlier",
             pin_words, pin_mismatches);
    if (pin_mismatches != 0)
      failures++;
    if (reset_value_errors != 0) begin
      failures++;
      $display("FAIL probes read other than 0 in %0d reset cycles", reset_value_errors);
    end
    if (!start_kept)
      $display("nak-latency: replay_start and replay_from are not kept, so B and replay_from come from the scheduler's flit_replayed and flit_seq registers alone");
    if (measured == 0) begin
      failures++;
      $display("FAIL no replay started by a received Nak was measured");
    end

    // Waits seen
    waits   = "";
    missing = "";
    foreach (wait_seen[w])
      if (wait_seen[w])
        waits = {waits, $sformatf(" %0d", w)};
      else
        missing = {missing, $sformatf(" %0d", w)};
    $display("nak-latency: waits seen:%s%s", waits == "" ? " none" : waits,
             missing == "" ? "" : {", not seen:", missing});
    if ($test$plusargs("nak_all_waits") && missing != "") begin
      failures++;
      $display("FAIL the Nak verdict sweep left waits of%s cycles unseen", missing);
    end

    $display("NAK LATENCY %s: fixed part %0d cycles, limit %0d, waits%s, %0d retries, %0d failures",
             failures == 0 ? "PASS" : "FAIL", fixed_first, FIXED_LIMIT, waits == "" ? " none" : waits,
             measured, failures);
  end

endmodule
