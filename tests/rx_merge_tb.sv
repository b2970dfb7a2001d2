// ============================================================================
// rx_merge_tb.sv
// Merge decisions under drawn lane heads
// ============================================================================

`timescale 1ns / 1ps

module rx_merge_tb;

  localparam int LANES      = 4;
  localparam int FLIT_BEATS = 8;
  localparam int CYCLES     = 200000;
  localparam int REPORT     = 5;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic               clk   = 1'b0;
  logic               rst_n = 1'b0;
  logic [LANES-1:0]   lane_up          = '0;
  logic [LANES-1:0]   lane_valid       = '0;
  logic [255:0]       lane_data        = '0;
  logic [LANES-1:0]   lane_set         = '0;
  logic [LANES-1:0]   lane_in_step     = '0;
  logic [LANES-1:0]   lane_overflowing = '0;
  logic               verdict_valid    = 1'b0;
  logic               verdict_good     = 1'b0;
  logic [LANES-1:0]   lane_take;
  logic               set_real;
  logic               beat_valid;
  logic [255:0]       beat_data;
  logic               beat_mark;
  logic               aligned;
  logic               deskew_loss;

  always #0.5 clk = ~clk;

  rx_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_up          (lane_up),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_set         (lane_set),
    .lane_in_step     (lane_in_step),
    .lane_overflowing (lane_overflowing),
    .verdict_valid    (verdict_valid),
    .verdict_good     (verdict_good),
    .lane_take        (lane_take),
    .set_real         (set_real),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_mark        (beat_mark),
    .aligned          (aligned),
    .deskew_loss      (deskew_loss)
  );

  // --------------------------------------------------------------------------
  // Drawn heads
  // --------------------------------------------------------------------------

  int unsigned seed = 1;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Set entries come on all four lanes, on three or on one or two, and the
  // compares are mostly in step, so that every rule is met often
  task automatic draw_heads();
    int kind = $urandom_range(99);

    lane_up          = chance(99) ? '1 : 4'($urandom());
    lane_valid       = chance(90) ? '1 : 4'($urandom());
    lane_overflowing = chance(1) ? 4'(1 << $urandom_range(LANES - 1)) : '0;
    if (kind < 70)
      lane_set = '0;
    else if (kind < 82)
      lane_set = '1;
    else if (kind < 92)
      lane_set = ~4'(1 << $urandom_range(LANES - 1));
    else
      lane_set = 4'($urandom_range(15)) & ~4'(1 << $urandom_range(LANES - 1)) & ~4'(1 << $urandom_range(LANES - 1));
    for (int lane = 0; lane < LANES; lane++)
      lane_in_step[lane] = chance(75);
    for (int word = 0; word < 8; word++)
      lane_data[32*word +: 32] = $urandom();
    verdict_valid = chance(12);
    verdict_good  = chance(70);
  endtask

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Four set entries are taken from every lane as a set while searching,
  // after a bad flit, or aligned at a flit boundary with every lane in step,
  // and otherwise as a beat. Aligned, three set entries end the alignment
  // after a bad flit or at a flit boundary with the three in step, whatever
  // the fourth lane's compare shows, and are otherwise a beat. One or two
  // set entries are a beat, or end the alignment once two flits in a row
  // were bad. Searching, every head but a set entry is dropped. A lane
  // down, or an overflowing lane, ends the alignment too.
  bit           model_aligned;
  bit           flit_bad;
  bit           flits_failing;
  int           beat_count;
  bit           mark_pending;
  bit           beat_due;
  bit           mark_due;
  bit           loss_due;
  logic [255:0] data_due;
  bit           data_known;

  int failures = 0;
  int checked  = 0;

  localparam int COVER = 9;
  localparam string COVER_NAMES [COVER] = '{"set while searching", "set at a boundary", "four as a beat",
                                            "three ending the alignment", "three with the fourth out of step",
                                            "three as a beat", "one or two as a beat", "one or two ending it",
                                            "overflow or lane down"};
  int covered [COVER];

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT)
      $display("FAIL cycle %0d: %s (lanes up %b valid %b set %b in step %b overflowing %b, verdict %b good %b)",
               checked, message, lane_up, lane_valid, lane_set, lane_in_step, lane_overflowing, verdict_valid,
               verdict_good);
  endtask

  task automatic reset_model();
    model_aligned = 1'b0;
    flit_bad      = 1'b0;
    flits_failing = 1'b0;
    beat_count    = 0;
    mark_pending  = 1'b0;
    beat_due      = 1'b0;
    mark_due      = 1'b0;
    loss_due      = 1'b0;
    data_known    = 1'b0;
  endtask

  task automatic check_cycle();
    bit               all_up;
    bit               all_valid;
    bit               all_set;
    bit               three_set;
    bit               some_set;
    bit               bad_next;
    bit               failing_next;
    bit               accepted;
    bit               set_due;
    bit               split_due;
    bit               beat_next;
    logic [LANES-1:0] take_due;

    checked++;

    // Registers of the previous edge
    if (aligned !== model_aligned)
      fail($sformatf("aligned %b where %b is due", aligned, model_aligned));
    if (beat_valid !== beat_due || (beat_due && beat_mark !== mark_due))
      fail($sformatf("beat valid %b mark %b where %b and %b are due", beat_valid, beat_mark, beat_due, mark_due));
    if (beat_due && data_known && beat_data !== data_due)
      fail("beat data other than the heads taken");
    if (deskew_loss !== loss_due)
      fail($sformatf("deskew loss %b where %b is due", deskew_loss, loss_due));

    // This cycle's decision
    bad_next     = verdict_valid ? !verdict_good : flit_bad;
    failing_next = verdict_valid ? (!verdict_good && flit_bad) : flits_failing;
    all_up       = &lane_up;
    all_valid    = &lane_valid;
    all_set      = &lane_set;
    three_set    = $countones(lane_set) == 3;
    some_set     = lane_set != '0 && !three_set && !all_set;
    accepted     = !model_aligned || bad_next || (beat_count == 0 && &(lane_in_step | ~lane_set));
    set_due      = all_up && all_valid && all_set && accepted;
    split_due    = model_aligned && all_up && all_valid && ((three_set && accepted) || (some_set && failing_next));
    beat_next    = model_aligned && all_up && all_valid && !set_due && !split_due;
    if (set_due || beat_next)
      take_due = '1;
    else if (!model_aligned || split_due)
      take_due = lane_valid & ~lane_set;
    else
      take_due = '0;
    if (lane_take !== take_due || set_real !== set_due)
      fail($sformatf("takes lanes %b, set %b, where lanes %b, set %b are due", lane_take, set_real, take_due, set_due));

    if (all_up && all_valid) begin
      covered[0] += set_due && !model_aligned;
      covered[1] += set_due && model_aligned && !bad_next;
      covered[2] += all_set && beat_next;
      covered[3] += three_set && split_due;
      covered[4] += three_set && split_due && !bad_next && !(&lane_in_step);
      covered[5] += three_set && beat_next;
      covered[6] += some_set && beat_next;
      covered[7] += some_set && split_due;
    end
    covered[8] += model_aligned && (!all_up || (|lane_overflowing));

    // Registers at the edge
    loss_due      = model_aligned && (!all_up || split_due || (|lane_overflowing));
    model_aligned = (model_aligned || set_due) && all_up && !split_due && !(|lane_overflowing);
    flit_bad      = bad_next;
    flits_failing = failing_next;
    if (set_due)
      beat_count = 0;
    else if (beat_next)
      beat_count = (beat_count + 1) % FLIT_BEATS;
    mark_due = beat_next && mark_pending;
    if (set_due)
      mark_pending = 1'b1;
    else if (beat_next)
      mark_pending = 1'b0;
    beat_due = beat_next;
    if (set_due || beat_next) begin
      data_due   = lane_data;
      data_known = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge and are judged just ahead of the
  // rising edge that takes them
  initial begin
    string missing;

    missing = "";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int item = 0; item < COVER; item++)
      covered[item] = 0;

    reset_model();
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;

    repeat (CYCLES) begin
      draw_heads();
      @(posedge clk);
      check_cycle();
      @(negedge clk);
    end

    for (int item = 0; item < COVER; item++)
      if (covered[item] == 0)
        missing = {missing, (missing == "") ? "" : ", ", COVER_NAMES[item]};
    if (missing != "")
      fail($sformatf("never met: %s", missing));
    $display("merge-rules: %0d cycles, %0d sets while searching, %0d at a boundary, %0d three ending the alignment, %0d of them with the fourth lane out of step, %0d three as a beat",
             checked, covered[0], covered[1], covered[3], covered[4], covered[5]);
    $display("MERGE RULES %s: %0d failures in %0d cycles, seed %0d", failures == 0 ? "PASS" : "FAIL", failures, checked,
             seed);
    $finish;
  end

endmodule
