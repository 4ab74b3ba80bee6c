module tlrx_unpacker_window #(
  parameter int WORDS = 8
) (
  input  logic [7:0][31:0]       beat,
  input  logic [6:0][31:0]       carry,
  input  logic [2:0]             kept,
  input  logic [3:0]             size,
  input  logic [2:0]             shift,
  output logic [WORDS-1:0][31:0] result
);

  logic [7:0]            rotate;
  logic [WORDS-1:0]      from_carry;
  logic [WORDS-1:0]      from_beat;
  logic [WORDS-1:0][7:0] source;

  always_comb begin
    rotate = '0;
    rotate[shift] = 1'b1;
  end

  // word k takes carry word k below kept, else beat word k + shift below size
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      from_carry[k] = (k < 7) && (3'(k) < kept);
      from_beat[k] = !from_carry[k] & (4'(k) < size);
      for (int s = 0; s < 8; s++) begin
        source[k][(k + s) % 8] = from_beat[k] & rotate[s];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      result[k] = '0;
      if (k < 7) begin
        result[k] = {32{from_carry[k]}} & carry[k % 7];
      end
      for (int s = 0; s < 8; s++) begin
        result[k] = result[k] | ({32{source[k][s]}} & beat[s]);
      end
    end
  end

endmodule
