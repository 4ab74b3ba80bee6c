module tlrx_flit_syndrome (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            beat_valid,
  input  logic [2:0]      beat_index,
  input  logic [255:0]    beat_data,
  output logic [2:0][7:0] s0,
  output logic [2:0][7:0] s1
);

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = b;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{a[i]}} & shifted);
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_pow(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int k = 0; k < exponent; k++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // Row 8r + k selects the beat bits of output bit k of class r. Beat byte b
  // is symbol b/3 of class b mod 3, weighted by alpha^(b/3).
  function automatic logic [24*256-1:0] weighted_rows();
    logic [24*256-1:0] rows;
    logic [7:0] product;
    for (int n = 0; n < 24; n++)
      rows[256*n +: 256] = '0;
    for (int b = 0; b < 32; b++) begin
      for (int i = 0; i < 8; i++) begin
        product = gf_mul(8'h01 << i, alpha_pow(b / 3));
        for (int k = 0; k < 8; k++)
          rows[256*(8*(b % 3) + k) + 8*b + i] = product[k];
      end
    end
    return rows;
  endfunction

  function automatic logic [24*256-1:0] plain_rows();
    logic [24*256-1:0] rows;
    for (int n = 0; n < 24; n++)
      rows[256*n +: 256] = '0;
    for (int b = 0; b < 32; b++) begin
      for (int k = 0; k < 8; k++)
        rows[256*(8*(b % 3) + k) + 8*b + k] = 1'b1;
    end
    return rows;
  endfunction

  // in beat w class r belongs to interleave t = (2w + r) mod 3, and its
  // symbol 0 is symbol (32w + r - t) / 3 of that interleave
  function automatic logic [8*24-1:0] beat_factors();
    logic [8*24-1:0] factors;
    int r;
    for (int w = 0; w < 8; w++) begin
      for (int t = 0; t < 3; t++) begin
        r = (t + w) % 3;
        factors[24*w + 8*t +: 8] = alpha_pow((32*w + r - t) / 3);
      end
    end
    return factors;
  endfunction

  localparam logic [24*256-1:0] WEIGHTED_ROWS = weighted_rows();
  localparam logic [24*256-1:0] PLAIN_ROWS = plain_rows();
  localparam logic [8*24-1:0] BEAT_FACTORS = beat_factors();

  logic [2:0][7:0] class_weighted;
  logic [2:0][7:0] class_plain;
  logic [1:0]      rotation;
  logic [2:0][7:0] part_weighted_next;
  logic [2:0][7:0] part_plain_next;
  logic [2:0][7:0] part_weighted;
  logic [2:0][7:0] part_plain;
  logic [2:0][7:0] part_factor;
  logic            part_valid;
  logic            part_first;

  // first half, class sums
  for (genvar n = 0; n < 24; n++) begin : g_class
    assign class_weighted[n / 8][n % 8] = ^(beat_data & WEIGHTED_ROWS[256*n +: 256]);
    assign class_plain[n / 8][n % 8] = ^(beat_data & PLAIN_ROWS[256*n +: 256]);
  end

  always_comb begin
    case (beat_index)
      3'd0, 3'd3, 3'd6: rotation = 2'd0;
      3'd1, 3'd4, 3'd7: rotation = 2'd1;
      default:          rotation = 2'd2;
    endcase
  end

  // interleave t takes class (t + w) mod 3
  always_comb begin
    case (rotation)
      2'd0: begin
        part_weighted_next = class_weighted;
        part_plain_next = class_plain;
      end
      2'd1: begin
        part_weighted_next = {class_weighted[0], class_weighted[2], class_weighted[1]};
        part_plain_next = {class_plain[0], class_plain[2], class_plain[1]};
      end
      default: begin
        part_weighted_next = {class_weighted[1], class_weighted[0], class_weighted[2]};
        part_plain_next = {class_plain[1], class_plain[0], class_plain[2]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    part_weighted <= part_weighted_next;
    part_plain <= part_plain_next;
    part_factor <= BEAT_FACTORS[24*beat_index +: 24];
    part_first <= beat_index == 3'd0;
  end

  // second half, accumulators
  for (genvar t = 0; t < 3; t++) begin : g_interleave
    always_ff @(posedge clk) begin
      if (part_valid) begin
        s0[t] <= (part_first ? 8'h00 : s0[t]) ^ part_plain[t];
        s1[t] <= (part_first ? 8'h00 : s1[t]) ^ gf_mul(part_weighted[t], part_factor[t]);
      end
    end
  end

endmodule
