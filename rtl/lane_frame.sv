// ============================================================================
// lane_frame.sv
// Lane framing, set restore and descrambler
// ============================================================================

module lane_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic [1:0]  read_tag,
  input  logic        aligned,
  input  logic        take,
  input  logic        set_real,
  output logic        read_enable,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_set,
  output logic        word_in_step,
  output logic [5:0]  shift_back
);

  import lle_pkg::*;

  // --------------------------------------------------------------------------
  // Scrambler matrices
  // --------------------------------------------------------------------------

  typedef logic [22:0][22:0] advance_matrix_t;
  typedef logic [63:0][22:0] keystream_matrix_t;

  function automatic advance_matrix_t advance_rows();
    advance_matrix_t rows;
    logic [22:0] column;
    rows = '0;
    for (int c = 0; c < 23; c++) begin
      column = lfsr_advance(23'(1) << c);
      for (int r = 0; r < 23; r++)
        rows[r][c] = column[r];
    end
    return rows;
  endfunction

  function automatic keystream_matrix_t keystream_rows();
    keystream_matrix_t rows;
    logic [63:0] column;
    rows = '0;
    for (int c = 0; c < 23; c++) begin
      column = lfsr_keystream(23'(1) << c);
      for (int r = 0; r < 64; r++)
        rows[r][c] = column[r];
    end
    return rows;
  endfunction

  localparam advance_matrix_t   ADVANCE_ROWS   = advance_rows();
  localparam keystream_matrix_t KEYSTREAM_ROWS = keystream_rows();

  // --------------------------------------------------------------------------
  // Set entry
  // --------------------------------------------------------------------------

  logic        head_set;
  logic [22:0] set_state;
  logic [5:0]  set_start;
  logic        set_before;
  logic [63:0] set_word1;
  logic [63:0] set_middle;

  assign head_set   = (read_tag == TAG_SET);
  assign set_state  = read_data[22:0];
  assign set_start  = read_data[28:23];
  assign set_before = read_data[29];
  assign set_word1  = {33'd0, set_state, SKP_END_CODE};

  // Pattern of the rx word after the one where the match starts
  logic [127:0] pattern;

  assign pattern    = {set_word1, SKP_WORD0};
  assign set_middle = pattern[7'd64 - {1'b0, set_start} +: 64];

  // --------------------------------------------------------------------------
  // Rx words to lane words
  // --------------------------------------------------------------------------

  // The rx side's framing lies late bits after the lane's own and never
  // before it, so each lane word ends in the rx word taken with it. A set
  // entry taken as payload stands for the rx words that it replaced: words
  // 0 and 1 of an exact match over two takes, else the one word between
  // the match's start and its end.
  logic [63:0]  previous;
  logic [5:0]   late;
  logic         second;
  logic         skip;
  logic [22:0]  state;
  logic [63:0]  current;
  logic [5:0]   shift;
  logic [127:0] joined;
  logic [63:0]  keystream;
  logic [22:0]  state_next;

  always_comb begin
    if (second)
      current = set_word1;
    else if (head_set)
      current = (set_start == 6'd0) ? SKP_WORD0 : set_middle;
    else
      current = read_data;
  end

  assign shift  = (read_tag == TAG_MOVED && !second) ? 6'd0 : late;
  assign joined = {current, previous};

  always_comb begin
    for (int r = 0; r < 64; r++)
      keystream[r] = ^(state & KEYSTREAM_ROWS[r]);
    for (int r = 0; r < 23; r++)
      state_next[r] = ^(state & ADVANCE_ROWS[r]);
  end

  assign word_valid = read_valid & ~skip;
  assign word_set   = head_set & ~second;

  // A set in step carries the state of the lane's next data word
  assign word_in_step = (set_state == state);
  assign word_data  = joined[7'd64 - {1'b0, shift} +: 64] ^ keystream;

  // The second take of an exact match leaves the entry in the buffer, and
  // the rx word after a real set that began in the word before is dropped
  assign read_enable = (take & ~(word_set & ~set_real & (set_start == 6'd0))) | (skip & read_valid);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late   <= '0;
      second <= 1'b0;
      skip   <= 1'b0;
    end else if (skip) begin
      if (read_valid)
        skip <= 1'b0;
    end else if (take) begin
      if (word_set && set_real) begin
        late <= set_before ? 6'd0 - set_start : 6'd0;
        skip <= set_before;
      end else if (word_set) begin
        second <= (set_start == 6'd0);
        if (!set_before)
          late <= late + set_start;
      end else begin
        second <= 1'b0;
        if (read_tag == TAG_MOVED && !second)
          late <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skip) begin
      if (read_valid)
        previous <= read_data;
    end else if (take) begin
      if (word_set && !set_real && set_start != 6'd0 && !set_before)
        previous <= set_word1;
      else
        previous <= current;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !skip) begin
      if (word_set && set_real)
        state <= set_state;
      else
        state <= state_next;
    end
  end

  // Return request to the rx side, from a flop for the crossing
  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_back <= '0;
    else
      shift_back <= aligned ? late : 6'd0;
  end

endmodule
