module tlrx_lane_aligner (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  output logic [63:0] word,
  output logic        word_valid,
  output logic        locked
);

  localparam logic [63:0] SKP = 64'h1E3C_5A78_96B4_D2F0;

  logic [63:0]  raw;
  logic         raw_valid;
  logic [63:1]  previous;
  logic         previous_valid;
  logic [126:0] window;
  logic [63:0]  match;
  logic [63:0]  match_valid;
  logic [7:0]   match_coarse;
  logic [7:0]   match_fine;
  logic         found;
  logic [7:0]   coarse;
  logic [7:0]   fine;
  logic [70:0]  coarse_shifted;
  logic [63:0]  fine_shifted;

  // input register
  always_ff @(posedge clk) begin
    raw <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      raw_valid <= 1'b0;
    else
      raw_valid <= rx_valid;
  end

  // last valid word
  always_ff @(posedge clk) begin
    if (raw_valid)
      previous <= raw[63:1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      previous_valid <= 1'b0;
    else if (raw_valid)
      previous_valid <= 1'b1;
  end

  // candidate k ends at bit k of the current word, so candidate 63 is the
  // current word itself and every aligned word is complete at the input register
  assign window = {raw, previous};

  // skp search
  always_comb begin
    for (int k = 0; k < 64; k++)
      match[k] = window[k +: 64] == SKP;
  end

  // no rotation of the skp word equals it, so at most one candidate matches
  // and the offset is kept as two one-hot selects (bits 5:3 and 2:0)
  always_comb begin
    match_valid = match & {1'b1, {63{previous_valid}}};
    for (int j = 0; j < 8; j++) begin
      match_coarse[j] = |match_valid[8*j +: 8];
      match_fine[j] = 1'b0;
      for (int i = 0; i < 8; i++)
        match_fine[j] = match_fine[j] | match_valid[8*i + j];
    end
  end

  assign found = raw_valid && !locked && |match_valid;

  // bit lock
  always_ff @(posedge clk) begin
    if (rst)
      locked <= 1'b0;
    else if (found)
      locked <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (found) begin
      coarse <= match_coarse;
      fine <= match_fine;
    end
  end

  // shift by whole bytes, then by bits
  always_comb begin
    for (int j = 0; j < 71; j++) begin
      coarse_shifted[j] = 1'b0;
      for (int c = 0; c < 8; c++)
        coarse_shifted[j] = coarse_shifted[j] | (coarse[c] && window[j + 8*c]);
    end
    for (int i = 0; i < 64; i++) begin
      fine_shifted[i] = 1'b0;
      for (int f = 0; f < 8; f++)
        fine_shifted[i] = fine_shifted[i] | (fine[f] && coarse_shifted[i + f]);
    end
  end

  // aligned word register
  always_ff @(posedge clk) begin
    word <= fine_shifted;
  end

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= raw_valid && locked;
  end

endmodule
