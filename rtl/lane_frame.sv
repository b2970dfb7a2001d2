// ============================================================================
// lane_frame.sv
// Lane set restore and descrambler
// ============================================================================

module lane_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic [1:0]  read_tag,
  input  logic [29:0] set_info,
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
  // Candidates
  // --------------------------------------------------------------------------

  // A set entry taken as payload stands for words 0 and 1 of its match,
  // given over two takes. A tagged word away from the lane's offset is data
  // as it stands, and its set register says where the match lies.
  logic        head_set;
  logic        head_shifted;
  logic        second;
  logic        skip;
  logic [22:0] set_state;
  logic [5:0]  shifted_distance;
  logic        shifted_before;
  logic [63:0] current;

  assign head_set         = (read_tag == TAG_SET);
  assign head_shifted     = (read_tag == TAG_SHIFTED);
  assign set_state        = head_set ? read_data[22:0] : set_info[22:0];
  assign shifted_distance = set_info[28:23];
  assign shifted_before   = set_info[29];

  always_comb begin
    if (second)
      current = {33'd0, read_data[22:0], SKP_END_CODE};
    else if (head_set)
      current = SKP_WORD0;
    else
      current = read_data;
  end

  // --------------------------------------------------------------------------
  // Descrambler
  // --------------------------------------------------------------------------

  logic [22:0] state;
  logic [22:0] state_next;
  logic [63:0] keystream;

  always_comb begin
    for (int r = 0; r < 64; r++)
      keystream[r] = ^(state & KEYSTREAM_ROWS[r]);
    for (int r = 0; r < 23; r++)
      state_next[r] = ^(state & ADVANCE_ROWS[r]);
  end

  assign word_valid   = read_valid & ~skip;
  assign word_data    = current ^ keystream;
  assign word_set     = (head_set & ~second) | head_shifted;
  assign word_in_step = (set_state == state);

  // The first take of a set entry restored as payload leaves it in the
  // buffer. After a set taken away from the lane's offset that began in the
  // rx word before, the rx word after it holds the set's end and is dropped.
  assign read_enable = (take & ~(head_set & ~second & ~set_real)) | (skip & read_valid);

  logic [5:0] move_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second       <= 1'b0;
      skip         <= 1'b0;
      move_request <= '0;
    end else if (skip) begin
      if (read_valid)
        skip <= 1'b0;
    end else if (take) begin
      second <= head_set & ~second & ~set_real;
      skip   <= head_shifted & set_real & shifted_before;

      // The lane's offset is to move by the distance of a set taken away
      // from it, until the lane shows the move
      if (head_set && set_real)
        move_request <= '0;
      else if (head_shifted && set_real)
        move_request <= shifted_distance;
      else if (read_tag == TAG_MOVED)
        move_request <= '0;
    end
  end

  // Request to the rx side, from a flop for the crossing
  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_back <= '0;
    else
      shift_back <= aligned ? move_request : 6'd0;
  end

  always_ff @(posedge clk) begin
    if (take && !skip) begin
      if (word_set && set_real)
        state <= set_state;
      else
        state <= state_next;
    end
  end

endmodule
