module tlrx_flit_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_stream,
  input  logic         beat_fill,
  output logic [63:0]  remainder
);

  localparam logic [63:0] POLY = 64'h42F0_E1EB_A9EA_3693;

  function automatic logic [63:0] shift_zero(logic [63:0] crc);
    return {crc[62:0], 1'b0} ^ (crc[63] ? POLY : 64'd0);
  endfunction

  // row r, bits 256r to 256r + 255, selects the beat bits that reach
  // remainder bit r after one beat
  function automatic logic [64*256-1:0] data_rows();
    logic [64*256-1:0] rows;
    logic [63:0] column;
    for (int r = 0; r < 64; r++)
      rows[256*r +: 256] = '0;
    column = POLY;
    for (int i = 255; i >= 0; i--) begin
      for (int r = 0; r < 64; r++)
        rows[256*r + i] = column[r];
      column = shift_zero(column);
    end
    return rows;
  endfunction

  function automatic logic [64*64-1:0] state_rows();
    logic [64*64-1:0] rows;
    logic [63:0] column;
    for (int r = 0; r < 64; r++)
      rows[64*r +: 64] = '0;
    for (int m = 0; m < 64; m++) begin
      column = 64'd1 << m;
      for (int k = 0; k < 256; k++)
        column = shift_zero(column);
      for (int r = 0; r < 64; r++)
        rows[64*r + m] = column[r];
    end
    return rows;
  endfunction

  function automatic logic [63:0] first_term();
    logic [63:0] crc;
    crc = '1;
    for (int k = 0; k < 256; k++)
      crc = shift_zero(crc);
    return crc;
  endfunction

  localparam logic [64*256-1:0] DATA_ROWS = data_rows();
  localparam logic [64*64-1:0] STATE_ROWS = state_rows();
  localparam logic [63:0] FIRST_TERM = first_term();

  logic [63:0]  partial_next;
  logic [63:0]  partial;
  logic         partial_valid;
  logic         partial_first;
  logic [63:0]  carried;

  // First half, beat bits. The top six bytes of beat 7 enter as zeros, and
  // their select is applied after their own subtree to keep it off the path.
  always_comb begin
    for (int r = 0; r < 64; r++)
      partial_next[r] = ^(beat_stream[207:0] & DATA_ROWS[256*r +: 208])
                      ^ (beat_fill & ^(beat_stream[255:208] & DATA_ROWS[256*r + 208 +: 48]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
    partial_first <= beat_first;
  end

  // second half, carried remainder
  always_comb begin
    for (int r = 0; r < 64; r++)
      carried[r] = ^(remainder & STATE_ROWS[64*r +: 64]);
  end

  always_ff @(posedge clk) begin
    if (partial_valid)
      remainder <= (partial_first ? FIRST_TERM : carried) ^ partial;
  end

endmodule
