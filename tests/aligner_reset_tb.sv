// ============================================================================
// aligner_reset_tb.sv
// Lane aligner lock after a lane reset
// ============================================================================

`timescale 1ns / 1ps

module aligner_reset_tb;

  localparam logic [63:0] SKP_WORD0    = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [7:0]  SKP_END_CODE = 8'hE1;

  // A locked lane takes SKP ordered sets only a whole number of flits
  // apart, so every lock is followed by two flits of data words
  localparam int CHECKED_WORDS = 8;
  localparam int FLUSH_WORDS   = 8;
  localparam int FLIT_WORDS    = 8;
  localparam int QUIET_WORDS   = 16;
  localparam int TIME_LIMIT_NS = 200000;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] pipe_data = '0;
  logic        pipe_valid = 1'b0;
  logic        word_valid;
  logic [63:0] word_data;
  logic [22:0] word_lfsr;
  logic        word_skp0;
  logic        word_skp1;

  always #1 clk = ~clk;

  lane_aligner u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .pipe_data  (pipe_data),
    .pipe_valid (pipe_valid),
    .deskewed   (1'b0),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_lfsr  (word_lfsr),
    .word_skp0  (word_skp0),
    .word_skp1  (word_skp1)
  );

  // --------------------------------------------------------------------------
  // Lane words
  // --------------------------------------------------------------------------

  // Data words with an alternating run of 32 bits are redrawn, so that no
  // pair of data words can hold SKP word 0 at any bit offset.
  function automatic bit alternating_run(input logic [63:0] word);
    int run = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      run = (word[bit_index] != word[bit_index + 1]) ? run + 1 : 0;
      if (run >= 31)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    do
      word = {$urandom(), $urandom()};
    while (alternating_run(word));
    return word;
  endfunction

  function automatic logic [63:0] skp_word1();
    logic [22:0] state = 23'($urandom());
    return {33'd0, state, SKP_END_CODE};
  endfunction

  // --------------------------------------------------------------------------
  // PHY serializer
  // --------------------------------------------------------------------------

  // Lane words start at bit offset in pipe words, and the first offset
  // bits of each pipe word end the previous lane word
  int unsigned offset;
  logic [63:0] last_word;

  function automatic logic [63:0] pipe_word(input logic [63:0] word);
    logic [127:0] pair = {word, last_word} << offset;
    return pair[127:64];
  endfunction

  task automatic start_stream(input int unsigned new_offset);
    offset    = new_offset;
    last_word = random_word();
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  typedef enum {WATCH_NONE, WATCH_QUIET, WATCH_STREAM} watch_t;

  typedef struct {
    logic [63:0] data;
    logic        skp0;
    logic        skp1;
  } lane_word_t;

  watch_t     watch = WATCH_NONE;
  bit         recording = 1'b0;
  bit         strict = 1'b0;
  bit         synced = 1'b0;
  lane_word_t expected [$];
  int         received;
  string      case_name = "power-up";
  bit         quiet_reported;
  bit         stream_reported;
  int         failures = 0;
  int         cases = 0;

  task automatic fail(inout bit reported, input string message);
    if (!reported) begin
      $display("FAIL %s: %s", case_name, message);
      failures++;
    end
    reported = 1'b1;
  endtask

  task automatic check_outputs(input int cycle_index);
    lane_word_t word;

    case (watch)
      WATCH_QUIET:
        if ({word_valid, word_skp0, word_skp1} !== 3'b000)
          fail(quiet_reported, $sformatf("word_valid %b word_skp0 %b word_skp1 %b in cycle %0d after reset, before any SKP ordered set (word_data %h)",
                                         word_valid, word_skp0, word_skp1, cycle_index, word_data));

      WATCH_STREAM:
        if (word_valid === 1'bx || word_valid === 1'bz)
          fail(stream_reported, "word_valid unknown");
        else if (word_valid) begin
          if (!synced && !strict && word_skp0 !== 1'b1)
            return;
          synced = 1'b1;
          if (expected.size() == 0) begin
            fail(stream_reported, $sformatf("unexpected word %h", word_data));
            return;
          end
          // SKP word 0 goes out at the offset held before the match, and
          // only its flag is used
          word = expected.pop_front();
          if ((word_data !== word.data && !word.skp0) || word_skp0 !== word.skp0 || word_skp1 !== word.skp1)
            fail(stream_reported, $sformatf("word %0d after the SKP ordered set is %h skp0 %b skp1 %b, expected %h skp0 %b skp1 %b",
                                            received, word_data, word_skp0, word_skp1, word.data, word.skp0, word.skp1));
          received++;
        end

      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Cycle drivers
  // --------------------------------------------------------------------------

  int cycle_count = 0;

  // Inputs change at the falling edge and outputs are checked one cycle later
  task automatic cycle(input logic valid, input logic [63:0] data, input logic reset);
    rst_n      = !reset;
    pipe_valid = valid;
    pipe_data  = data;
    @(negedge clk);
    cycle_count++;
    check_outputs(cycle_count);
  endtask

  task automatic send_word(input logic [63:0] word, input logic skp0, input logic skp1,
                           input logic reset = 1'b0);
    lane_word_t entry;

    // Gaps of invalid words between the checked words
    if (recording) begin
      if ($urandom_range(3) == 0)
        idle($urandom_range(2, 1));
      entry = '{data: word, skp0: skp0, skp1: skp1};
      expected.push_back(entry);
    end
    cycle(1'b1, pipe_word(word), reset);
    last_word = word;
  endtask

  task automatic send_data(input int count);
    repeat (count)
      send_word(random_word(), 1'b0, 1'b0);
  endtask

  task automatic send_skp();
    send_word(SKP_WORD0, 1'b1, 1'b0);
    send_word(skp_word1(), 1'b0, 1'b1);
  endtask

  task automatic idle(input int count, input logic reset = 1'b0);
    repeat (count)
      cycle(1'b0, random_word(), reset);
  endtask

  // --------------------------------------------------------------------------
  // Lock on a SKP ordered set
  // --------------------------------------------------------------------------

  // A strict lock fails on any word ahead of SKP word 0. Otherwise words
  // still aligned at a previous offset are skipped until SKP word 0.
  task automatic lock(input bit strict_lock, input int extra_words);
    expected.delete();
    received  = 0;
    strict    = strict_lock;
    synced    = 1'b0;
    recording = 1'b1;
    watch     = WATCH_STREAM;

    send_skp();
    send_data(CHECKED_WORDS + extra_words);
  endtask

  task automatic check_lock();
    if (received < CHECKED_WORDS + 2)
      fail(stream_reported, $sformatf("%0d of %0d words reported after the SKP ordered set at offset %0d",
                                      received, CHECKED_WORDS + 2, offset));
  endtask

  // --------------------------------------------------------------------------
  // Reset cases
  // --------------------------------------------------------------------------

  // Lock at offset a, then a second SKP ordered set, distance data words and
  // a lane reset. Data at offset b must not be taken before a SKP ordered set.
  task automatic reset_case(input int unsigned a, input int unsigned b, input int distance,
                            input bit valid_in_reset);
    cases++;
    case_name = $sformatf("A=%0d B=%0d d=%0d pipe_valid %s in reset", a, b, distance,
                          valid_in_reset ? "high" : "low");
    quiet_reported  = 1'b0;
    stream_reported = 1'b0;

    // lock at A, a whole number of flits after the last SKP ordered set
    watch = WATCH_NONE;
    start_stream(a);
    send_data(FLIT_WORDS);
    lock(1'b0, FLUSH_WORDS);
    check_lock();

    // stale SKP ordered set
    send_skp();
    send_data(distance);
    recording = 1'b0;
    expected.delete();

    // lane reset
    if (valid_in_reset) begin
      watch = WATCH_NONE;
      start_stream(b);
      send_word(random_word(), 1'b0, 1'b0, 1'b1);
      watch = WATCH_QUIET;
      repeat (3)
        send_word(random_word(), 1'b0, 1'b0, 1'b1);
    end else begin
      watch = WATCH_NONE;
      idle(2);
      idle(1, 1'b1);
      watch = WATCH_QUIET;
      idle(3, 1'b1);
      idle(3);
      start_stream(b);
    end

    // data at B, no SKP
    send_data(QUIET_WORDS);

    // lock at B
    lock(1'b1, FLUSH_WORDS);
    check_lock();
    watch = WATCH_NONE;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int unsigned seed = 1;
  int unsigned pairs [$][2] = '{'{0, 0}, '{21, 21}, '{63, 63}, '{5, 40}, '{40, 5},
                                '{0, 63}, '{63, 0}, '{30, 31}, '{57, 57}, '{56, 8}};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4)
      pairs.push_back('{$urandom_range(63), $urandom_range(63)});

    // power-up lock
    @(negedge clk);
    idle(4, 1'b1);
    idle(2);
    start_stream(pairs[0][0]);
    send_data(6);
    lock(1'b1, FLUSH_WORDS);
    check_lock();
    watch = WATCH_NONE;

    for (int valid_in_reset = 0; valid_in_reset <= 1; valid_in_reset++)
      foreach (pairs[index])
        for (int distance = 0; distance <= 4; distance++)
          reset_case(pairs[index][0], pairs[index][1], distance, valid_in_reset);

    if (failures == 0)
      $display("ALIGNER RESET PASS: %0d reset cases, seed %0d", cases, seed);
    else
      $display("ALIGNER RESET FAIL: %0d failures in %0d reset cases, seed %0d", failures, cases, seed);
    $finish;
  end

  // Time limit
  initial begin
    #(TIME_LIMIT_NS * 1ns);
    $display("ALIGNER RESET FAIL: time-out after %0d cycles", cycle_count);
    $finish;
  end

endmodule
