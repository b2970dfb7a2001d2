// ============================================================================
// aligner_reset_tb.sv
// Lane aligner lock after a lane reset
// ============================================================================

`timescale 1ns / 1ps

module aligner_reset_tb;

  localparam logic [63:0] SKP_WORD0    = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [7:0]  SKP_END_CODE = 8'hE1;
  localparam logic [1:0]  TAG_DATA     = 2'b00;
  localparam logic [1:0]  TAG_SET      = 2'b01;
  localparam logic [1:0]  TAG_SHIFTED  = 2'b11;

  // The guard that the lane gives its aligner at the level's depth
`ifdef LLE_LANE_BUFFER_DEPTH
  localparam int GUARD_WORDS = `LLE_LANE_BUFFER_DEPTH + 8;
`else
  localparam int GUARD_WORDS = 6 + 8;
`endif

  // SKP ordered sets come a whole number of flits apart, so every lock is
  // followed by two flits of data words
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
  logic [5:0]  framing = '0;
  logic        locked;
  logic [28:0] set_info;
  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_tag;

  always #1 clk = ~clk;

  lane_aligner #(
    .GUARD_WORDS (GUARD_WORDS)
  ) u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .pipe_data  (pipe_data),
    .pipe_valid (pipe_valid),
    .framing    (framing),
    .locked     (locked),
    .set_info   (set_info),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_tag   (word_tag)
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

  function automatic logic [63:0] skp_word1(input logic [22:0] state);
    return {33'd0, state, SKP_END_CODE};
  endfunction

  // A framing value other than the one given
  function automatic logic [5:0] other_framing(input int unsigned value);
    return 6'(value + $urandom_range(63, 1));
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
  typedef enum {SEND_DATA, SEND_SKP0, SEND_SKP1} send_t;

  typedef struct {
    int          raw;
    logic [63:0] data;
    logic [1:0]  tag;
    logic        locked;
    bit          info_due;
    logic [28:0] info;
  } lane_word_t;

  watch_t     watch = WATCH_NONE;
  bit         recording = 1'b0;
  bit         strict = 1'b0;
  bit         synced = 1'b0;
  lane_word_t expected [$];
  int         received;
  int         raw_count = 0;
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
        if ({word_valid, locked, word_tag} !== 4'b0000)
          fail(quiet_reported, $sformatf("word_valid %b locked %b word_tag %b in cycle %0d after reset, before any SKP ordered set (word_data %h)",
                                         word_valid, locked, word_tag, cycle_index, word_data));

      WATCH_STREAM:
        if (word_valid === 1'bx || word_valid === 1'bz)
          fail(stream_reported, "word_valid unknown");
        else if (word_valid) begin
          if (!synced && !strict && word_tag === TAG_DATA)
            return;
          synced = 1'b1;
          if (expected.size() == 0) begin
            fail(stream_reported, $sformatf("unexpected word %h tag %b", word_data, word_tag));
            return;
          end
          word = expected.pop_front();
          if (word_data !== word.data || word_tag !== word.tag || locked !== word.locked)
            fail(stream_reported, $sformatf("word %0d from the lock's match is %h tag %b locked %b, expected %h tag %b locked %b",
                                            received, word_data, word_tag, locked, word.data, word.tag, word.locked));
          else if (word.raw != raw_count - 2)
            fail(stream_reported, $sformatf("word %0d from the lock's match (%h tag %b) in raw word %0d's slot, expected raw word %0d's",
                                            received, word_data, word_tag, raw_count - 2, word.raw));
          else if (word.info_due && set_info !== word.info)
            fail(stream_reported, $sformatf("word %0d from the lock's match has set_info %h, expected %h",
                                            received, set_info, word.info));
          received++;
        end

      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Expected aligner words
  // --------------------------------------------------------------------------

  // The aligner sends the raw pipe words from its history, two valid words
  // behind the input, and judges a match in the cycle of the raw word after
  // the one that holds word 1's start (the take word). A match at the
  // offset, or any match while unlocked, is exact: the raw word where it
  // starts goes out with its bits from the offset on taken from the take
  // word, the next slot stays empty and the take word's slot carries the
  // set entry. A match whose take word comes two words after an exact one's,
  // so that it starts in that set entry's slot, is not taken. Elsewhere
  // every raw word goes out, the one after the match's start tagged, with
  // the match in set_info. Such a match starts a guard of GUARD_WORDS valid
  // words, through which set_info holds and a second one is plain data, and
  // at its end the offset is read once from the framing bus. The bus shows
  // the old framing up to a draw inside the guard, then the match's offset
  // up to the read, then a wrong value, so that a bus read early or twice
  // fails. At the lock's own match in a lock that is not strict, the raw
  // word where it starts is not recorded, because such a lock skips the
  // data words ahead of the first tagged word. Every word must come out in
  // its own raw word's slot.
  bit          model_locked = 1'b0;
  int unsigned model_offset = 0;
  int          since = GUARD_WORDS;
  bit          read_due = 1'b0;
  int          guard_word = -1;
  int          framing_switch;
  logic [5:0]  framing_old;
  logic [5:0]  framing_new;
  logic [5:0]  framing_wrong;
  logic [28:0] guard_info;
  int          match_stage = 0;
  int unsigned match_offset;
  logic [22:0] match_state;
  int unsigned sent_offset;
  logic [22:0] sent_state;
  logic [63:0] match_start;
  bit          start_recorded;
  bit          middle_recorded;
  bit          lock_match = 1'b0;
  int          match_kinds [4] = '{0, 0, 0, 0};
  int          exact_age = -1;
  int          framing_reads = 0;

  task automatic expect_word(input logic [63:0] data, input logic [1:0] tag);
    lane_word_t entry;
    entry = '{raw: raw_count, data: data, tag: tag, locked: 1'b1, info_due: 1'b0, info: '0};
    expected.push_back(entry);
  endtask

  // The match's own values are taken at its word 0, because the next
  // match can be sent before this one is judged
  task automatic match_at(input logic [22:0] state);
    sent_offset = offset;
    sent_state  = state;
  endtask

  task automatic reset_model();
    model_locked = 1'b0;
    model_offset = 0;
    since        = GUARD_WORDS;
    read_due     = 1'b0;
    guard_word   = -1;
    match_stage  = 0;
    exact_age    = -1;
  endtask

  // Framing bus for the next valid word, ahead of any gap before it
  task automatic drive_framing();
    if (guard_word < 0)
      return;
    guard_word++;
    if (guard_word < framing_switch)
      framing = framing_old;
    else if (guard_word <= GUARD_WORDS + 1)
      framing = framing_new;
    else begin
      framing    = framing_wrong;
      guard_word = -1;
    end
  endtask

  // One valid raw word out of reset, in the order of the aligner's cycles
  task automatic model_word(input logic [63:0] raw, input send_t kind);
    bit          take;
    bit          exact;
    bit          shifted;
    bit          set_slot;
    logic [63:0] keep_mask;

    raw_count++;
    if (exact_age >= 0)
      exact_age++;
    set_slot = (exact_age == 2);

    // The edge that starts this word's cycle reads the bus
    if (read_due) begin
      model_offset = framing;
      framing_reads++;
      read_due     = 1'b0;
    end

    take    = (match_stage == 2) && !set_slot;
    exact   = take && (!model_locked || match_offset == model_offset);
    shifted = take && !exact && since == GUARD_WORDS;
    if (match_stage == 2) begin
      match_stage = 0;
      match_kinds[set_slot ? 3 : exact ? 0 : shifted ? 1 : 2]++;
    end
    if (exact)
      exact_age = 0;

    if (exact && recording) begin
      keep_mask = ~(64'hFFFF_FFFF_FFFF_FFFF << match_offset);
      if (start_recorded) begin
        expected[expected.size() - 1 - middle_recorded].data   = (match_start & keep_mask) | (raw & ~keep_mask);
        expected[expected.size() - 1 - middle_recorded].locked = model_locked;
      end
      if (middle_recorded)
        void'(expected.pop_back());
      expected.push_back('{raw: raw_count, data: {35'd0, 6'(match_offset), match_state}, tag: TAG_SET, locked: 1'b1,
                           info_due: 1'b1, info: {6'(match_offset), match_state}});
    end else if (shifted && recording && middle_recorded) begin
      expected[expected.size() - 1].tag      = TAG_SHIFTED;
      expected[expected.size() - 1].info_due = 1'b1;
      expected[expected.size() - 1].info     = {6'(match_offset), match_state};
    end

    if (recording && !exact && !(kind == SEND_SKP0 && lock_match && !strict)) begin
      expect_word(raw, TAG_DATA);
      if (guard_word >= 0 && guard_word <= GUARD_WORDS - 2) begin
        expected[expected.size() - 1].info_due = 1'b1;
        expected[expected.size() - 1].info     = guard_info;
      end
    end
    if (kind == SEND_SKP0) begin
      match_offset    = sent_offset;
      match_state     = sent_state;
      match_stage     = 1;
      match_start     = raw;
      start_recorded  = recording && !(lock_match && !strict);
      middle_recorded = 1'b0;
    end else if (kind == SEND_SKP1 && match_stage == 1) begin
      match_stage     = 2;
      middle_recorded = recording;
    end

    // Registers at the end of the cycle
    if (exact && !model_locked) begin
      model_locked = 1'b1;
      model_offset = match_offset;
    end
    read_due = (since == GUARD_WORDS - 1);
    if (shifted) begin
      since          = 0;
      guard_word     = 0;
      framing_switch = $urandom_range(GUARD_WORDS - 4, 1);
      framing_old    = framing;
      framing_new    = 6'(match_offset);
      framing_wrong  = other_framing(match_offset);
      guard_info     = {6'(match_offset), match_state};
    end else if (since != GUARD_WORDS) begin
      since++;
    end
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

  task automatic send_word(input logic [63:0] word, input send_t kind, input logic reset = 1'b0);
    logic [63:0] raw;

    raw = pipe_word(word);
    if (reset)
      reset_model();
    drive_framing();

    // Gaps of invalid words between the checked words
    if (recording && $urandom_range(3) == 0)
      idle($urandom_range(2, 1));
    if (!reset)
      model_word(raw, kind);
    cycle(1'b1, raw, reset);
    last_word = word;
  endtask

  task automatic send_data(input int count);
    repeat (count)
      send_word(random_word(), SEND_DATA);
  endtask

  task automatic send_skp();
    logic [22:0] state = 23'($urandom());
    match_at(state);
    send_word(SKP_WORD0, SEND_SKP0);
    send_word(skp_word1(state), SEND_SKP1);
    lock_match = 1'b0;
  endtask

  task automatic idle(input int count, input logic reset = 1'b0);
    if (reset)
      reset_model();
    repeat (count)
      cycle(1'b0, random_word(), reset);
  endtask

  // --------------------------------------------------------------------------
  // Lock on a SKP ordered set
  // --------------------------------------------------------------------------

  // A strict lock fails on any word ahead of the lock's match. Otherwise the
  // data words still in the aligner are skipped up to the first tagged word.
  task automatic lock(input bit strict_lock, input int extra_words);
    int unsigned stream_offset;
    int unsigned guard_offset;

    expected.delete();
    received   = 0;
    strict     = strict_lock;
    synced     = 1'b0;
    recording  = 1'b1;
    watch      = WATCH_STREAM;
    lock_match = 1'b1;

    send_skp();
    send_data(CHECKED_WORDS);

    // A second match away from the offset, inside the guard of the first,
    // with its take word at its own offset
    if (guard_word >= 0) begin
      stream_offset = offset;
      do
        guard_offset = $urandom_range(63);
      while (guard_offset == stream_offset || guard_offset == model_offset);
      start_stream(guard_offset);
      send_skp();
      send_data(1);
      start_stream(stream_offset);
      send_data(extra_words - 3);
    end else begin
      send_data(extra_words);
    end
  endtask

  task automatic check_lock();
    if (received < CHECKED_WORDS + 1)
      fail(stream_reported, $sformatf("%0d of %0d words reported from the lock's match at offset %0d",
                                      received, CHECKED_WORDS + 1, offset));
  endtask

  // Two SKP ordered sets back to back at the offset, the second starting
  // in the first one's set entry slot, where it stays data
  task automatic back_to_back();
    int blocked = match_kinds[3];
    int words   = received;

    send_skp();
    send_skp();
    send_data(FLUSH_WORDS);
    if (match_kinds[3] != blocked + 1 || received < words + FLUSH_WORDS + 3)
      fail(stream_reported, $sformatf("%0d of %0d words reported over two SKP ordered sets back to back at offset %0d",
                                      received - words, FLUSH_WORDS + 3, offset));
  endtask

  // --------------------------------------------------------------------------
  // Reset cases
  // --------------------------------------------------------------------------

  // Lock at offset a, then a second SKP ordered set, distance data words and
  // a lane reset. Data at offset b must not be taken before a SKP ordered set.
  // A framing value stands from the reset to the lock at b, which no
  // unlocked lane may take as its offset.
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
    framing = other_framing(b);
    if (valid_in_reset) begin
      watch = WATCH_NONE;
      start_stream(b);
      send_word(random_word(), SEND_DATA, 1'b1);
      watch = WATCH_QUIET;
      repeat (3)
        send_word(random_word(), SEND_DATA, 1'b1);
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

    // lock at B, after which the core side frames at B
    lock(1'b1, FLUSH_WORDS);
    check_lock();
    back_to_back();
    framing = 6'(b);
    watch   = WATCH_NONE;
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
    framing = other_framing(pairs[0][0]);
    idle(4, 1'b1);
    idle(2);
    start_stream(pairs[0][0]);
    send_data(6);
    lock(1'b1, FLUSH_WORDS);
    check_lock();
    framing = 6'(pairs[0][0]);
    watch   = WATCH_NONE;

    for (int valid_in_reset = 0; valid_in_reset <= 1; valid_in_reset++)
      foreach (pairs[index])
        for (int distance = 0; distance <= 4; distance++)
          reset_case(pairs[index][0], pairs[index][1], distance, valid_in_reset);

    if (match_kinds[1] == 0 || match_kinds[2] == 0 || framing_reads != match_kinds[1] || match_kinds[3] != cases)
      fail(stream_reported, $sformatf("%0d matches away from the offset, %0d in a guard, %0d framing reads and %0d in a set entry's slot in %0d cases",
                                      match_kinds[1], match_kinds[2], framing_reads, match_kinds[3], cases));
    if (failures == 0)
      $display("ALIGNER RESET PASS: %0d reset cases, matches %0d exact, %0d away from the offset, %0d in its guard of %0d words and %0d in a set entry's slot, seed %0d",
               cases, match_kinds[0], match_kinds[1], match_kinds[2], GUARD_WORDS, match_kinds[3], seed);
    else
      $display("ALIGNER RESET FAIL: %0d failures in %0d reset cases, matches %0d exact, %0d away from the offset, %0d in its guard of %0d words and %0d in a set entry's slot, seed %0d",
               failures, cases, match_kinds[0], match_kinds[1], match_kinds[2], GUARD_WORDS, match_kinds[3], seed);
    $finish;
  end

  // Time limit
  initial begin
    #(TIME_LIMIT_NS * 1ns);
    $display("ALIGNER RESET FAIL: time-out after %0d cycles", cycle_count);
    $finish;
  end

endmodule
