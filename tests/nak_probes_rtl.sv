// ============================================================================
// nak_probes_rtl.sv
// Nak-latency probe points in the RTL
// ============================================================================

module nak_probes (
  output logic         merge_valid,
  output logic         merge_mark,
  output logic         merge_aligned,
  output logic [9:0]   merge_header_seq,
  output logic [10:0]  merge_link,
  output logic         verdict_valid,
  output logic         verdict_good,
  output logic         verdict_nak,
  output logic [9:0]   verdict_seq,
  output logic [9:0]   verdict_ack_seq,
  output logic         replay_issued,
  output logic [9:0]   issued_seq,
  output logic         replay_start,
  output logic [9:0]   replay_from,
  output logic         start_kept,
  output logic         stripe_valid,
  output logic         stripe_skp,
  output logic         stripe_skp_word,
  output logic [255:0] stripe_beat
);

  assign merge_valid      = nak_latency.bench.dut.u_rx_merge.beat_valid;
  assign merge_mark       = nak_latency.bench.dut.u_rx_merge.beat_mark;
  assign merge_aligned    = nak_latency.bench.dut.u_rx_merge.aligned;
  assign merge_header_seq = nak_latency.bench.dut.u_rx_merge.beat_data[15:6];
  assign merge_link       = nak_latency.bench.dut.u_rx_merge.beat_data[26:16];
  assign verdict_valid    = nak_latency.bench.dut.u_flit_rx.verdict_valid;
  assign verdict_good     = nak_latency.bench.dut.u_flit_rx.verdict_good;
  assign verdict_nak      = nak_latency.bench.dut.u_flit_rx.verdict_nak;
  assign verdict_seq      = nak_latency.bench.dut.u_flit_rx.verdict_seq;
  assign verdict_ack_seq  = nak_latency.bench.dut.u_flit_rx.verdict_ack_seq;
  assign replay_issued    = nak_latency.bench.dut.u_flit_tx.u_scheduler.flit_replayed;
  assign issued_seq       = nak_latency.bench.dut.u_flit_tx.u_scheduler.flit_seq;
  assign replay_start     = nak_latency.bench.dut.u_flit_tx.replay_start;
  assign replay_from      = nak_latency.bench.dut.u_flit_tx.replay_from;
  assign start_kept       = 1'b1;
  assign stripe_valid     = nak_latency.bench.dut.u_flit_tx.tx_beat_valid;
  assign stripe_skp       = nak_latency.bench.dut.u_flit_tx.tx_skp;
  assign stripe_skp_word  = nak_latency.bench.dut.u_flit_tx.tx_skp_word;
  assign stripe_beat      = nak_latency.bench.dut.u_flit_tx.tx_beat;

endmodule
