module tlrx_unpacker_decode #(
  parameter int POSITION = 0
) (
  input  logic [7:0]  kind,
  input  logic [4:0]  ohc,
  input  logic [9:0]  length,
  input  logic        present,
  input  logic        last_beat,
  input  logic [1:0]  mps,
  output logic        nop,
  output logic        prefix,
  output logic        prefix_bad,
  output logic        base_bad,
  output logic [3:0]  header_end,
  output logic [4:0]  tlp_end,
  output logic [8:0]  end_at,
  output logic [1:0]  tlp_class
);

  logic       known;
  logic       with_data;
  logic [2:0] base_words;
  logic [9:0] limit;
  logic       too_long;
  logic       long_payload;

  assign with_data = kind[6];

  // type table
  always_comb begin
    known = 1'b1;
    tlp_class = 2'd0;
    case (kind)
      8'h03, 8'h20, 8'h4C: tlp_class = 2'd1;
      8'h40, 8'h60, 8'h30, 8'h70: tlp_class = 2'd0;
      8'h0A, 8'h4A: tlp_class = 2'd2;
      default: known = 1'b0;
    endcase
  end

  // maximum payload in DW
  always_comb begin
    case (mps)
      2'd0: limit = 10'd32;
      2'd1: limit = 10'd64;
      default: limit = 10'd128;
    endcase
  end

  assign too_long = with_data & ((length == 10'd0) | (length > limit));

  // header words from this DW as base
  assign base_words = 3'd3 + {2'd0, kind[5]} + {2'd0, ohc[0]} + {2'd0, ohc[1]} + {2'd0, ohc[2]};
  assign header_end = 4'(POSITION) + {1'b0, base_words};

  // end position, saturated once it is past any beat
  assign long_payload = with_data & ((length == 10'd0) | (length[9:4] != 6'd0));
  always_comb begin
    if (long_payload) begin
      tlp_end = 5'd31;
    end else if (with_data) begin
      tlp_end = {1'b0, header_end} + {1'b0, length[3:0]};
    end else begin
      tlp_end = {1'b0, header_end};
    end
  end

  // end position when the TLP ends in this beat
  always_comb begin
    for (int e = 0; e < 9; e++) begin
      end_at[e] = (tlp_end == 5'(e)) & (!last_beat | (e <= 3));
    end
  end

  // words past the end of beat 7 read as NOP and as prefix, so no start or base is found there
  assign nop = !present | (kind == 8'h00);
  assign prefix = !present | kind[7];
  assign prefix_bad = present & kind[7] & (kind != 8'h8D);
  assign base_bad = !known | (ohc[4:3] != 2'd0) | too_long;

endmodule
