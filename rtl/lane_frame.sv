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
  input  logic [28:0] set_info,
  input  logic        take,
  input  logic        set_real,
  output logic        read_enable,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_set,
  output logic        word_in_step,
  output logic [5:0]  framing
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
  // Framing and candidates
  // --------------------------------------------------------------------------

  // Each lane word is framed from the raw word taken and the one before it,
  // so that it ends in the raw word taken. A set entry taken as payload
  // gives words 0 and 1 over two takes, and a tagged raw word is data as it
  // stands. Where a set is taken away from the lane's offset, after a slip,
  // the framing moves to it, and the raw word after the tagged one only
  // completes the first word after the set. The framing register also goes
  // to the rx side.
  logic        head_set;
  logic        head_shifted;
  logic        second;
  logic        skip;
  logic [63:0] previous;
  logic [22:0] set_state;
  logic [5:0]  set_offset;
  logic [63:0] current;

  assign head_set     = (read_tag == TAG_SET);
  assign head_shifted = (read_tag == TAG_SHIFTED);
  assign set_state    = head_set ? read_data[22:0] : set_info[22:0];
  assign set_offset   = head_set ? read_data[28:23] : set_info[28:23];

  always_comb begin
    if (second)
      current = {33'd0, read_data[22:0], SKP_END_CODE};
    else if (head_set)
      current = SKP_WORD0;
    else
      current = 64'({read_data, previous} >> framing);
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
  assign word_set     = (head_set | head_shifted) & ~second;
  assign word_in_step = (set_state == state);

  // The first take of a set entry restored as payload leaves it in the
  // buffer for word 1
  assign read_enable = (take & ~(head_set & ~second & ~set_real)) | (skip & read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second  <= 1'b0;
      skip    <= 1'b0;
      framing <= '0;
    end else begin
      if (skip) begin
        if (read_valid)
          skip <= 1'b0;
      end else if (take) begin
        second <= head_set & ~second & ~set_real;
        skip   <= head_shifted & ~second & set_real;
        if (word_set && set_real)
          framing <= set_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skip) begin
      if (read_valid)
        previous <= read_data;
    end else if (take && !second && !head_set) begin
      previous <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !skip)
      state <= (word_set && set_real) ? set_state : state_next;
  end

endmodule
