module tlrx_unpacker_scan
  import tlrx_pkg::TLP_SLOTS;
(
  input  logic                     last_beat,
  input  logic [7:0][31:0]         beat,
  input  logic [7:0]               nop,
  input  logic [7:0]               prefix,
  input  logic [7:0]               prefix_bad,
  input  logic [7:0]               base_bad,
  input  logic [7:0][3:0]          header_end,
  input  logic [7:0][4:0]          tlp_end,
  input  logic [7:0][8:0]          end_at,
  input  logic [7:0][1:0]          tlp_class,
  output logic [7:0]               found,
  output logic [7:0]               header_done,
  output logic [7:0]               tlp_ends,
  output logic [7:0]               malformed,
  output logic [7:0]               has_data,
  output logic [7:0][3:0]          header_length,
  output logic [7:0][2:0]          payload_start,
  output logic [7:0][2:0]          carry_count,
  output logic [7:0][2:0]          carry_shift,
  output logic [7:0][2:0]          header_remaining,
  output logic [7:0][10:0]         remaining,
  output logic [7:0][8:0]          end_full,
  output logic [7:0][3:0]          end_short,
  output logic [7:0][1:0]          start_class,
  output logic [7:0][10:0]         payload_length,
  output logic [8:0]               first_end,
  output logic [7:0][7:0]          next_start,
  output logic [7:0][1:0]          fault_count,
  output logic [7:0][7:0]          cross_table,
  output logic [7:0]               more_table,
  output logic [TLP_SLOTS-1:0][7:0][7:0] start_table
);

  logic [3:0]       words;
  logic [7:0]       data_word;
  logic [7:0][10:0] word_payload;
  logic [7:0]       header_fits;
  logic [7:0][10:0] word_remaining;
  logic [7:0][2:0]  word_header_remaining;
  logic [7:0][8:0]  word_end_full;
  logic [7:0][3:0]  word_end_short;
  logic [7:0][7:0]  first_start;
  logic [7:0][7:0]  base_next;
  logic [7:0][7:0]  base;
  logic [7:0]       prefix_fault;
  logic [7:0][3:0]  base_header_end;
  logic [7:0]       base_fault;
  logic [7:0][2:0]  base_header_remaining;

  assign words = last_beat ? 4'd3 : 4'd8;

  // per word, as the base DW of a TLP
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      data_word[q] = beat[q][6];
      word_payload[q] = '0;
      if (data_word[q]) begin
        word_payload[q] = {1'b0, beat[q][17:16], beat[q][31:24]};
        if (word_payload[q] == 11'd0) begin
          word_payload[q] = 11'd1024;
        end
      end
      header_fits[q] = header_end[q] <= words;
      word_remaining[q] = 11'(header_end[q]) + word_payload[q] - 11'(words);
      word_header_remaining[q] = 3'(header_end[q] - words);
    end
  end

  // end position in the next beat
  // the saturated end of a long TLP never matches
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      for (int e = 0; e < 9; e++) begin
        word_end_full[q][e] = tlp_end[q] == (5'(words) + 5'(e));
      end
      for (int e = 0; e < 4; e++) begin
        word_end_short[q][e] = tlp_end[q] == (5'(words) + 5'(e));
      end
    end
  end

  // first TLP start at or after each position
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic run;
      run = 1'b1;
      first_start[x] = '0;
      for (int q = 0; q < 8; q++) begin
        if (q >= x) begin
          first_start[x][q] = run & !nop[q];
          run = run & nop[q];
        end
      end
    end
  end

  // next start after a TLP whose base DW is at each position
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      base_next[q] = '0;
      for (int e = 0; e < 8; e++) begin
        if (end_at[q][e]) begin
          base_next[q] = base_next[q] | first_start[e];
        end
      end
    end
  end

  // base DW and prefix faults of a TLP starting at each position
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic run;
      run = 1'b1;
      base[p] = '0;
      prefix_fault[p] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (q >= p) begin
          base[p][q] = run & !prefix[q];
          prefix_fault[p] = prefix_fault[p] | (run & prefix_bad[q]);
          run = run & prefix[q];
        end
      end
    end
  end

  // fields of the base DW
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      found[p] = |base[p];
      base_header_end[p] = '0;
      base_fault[p] = 1'b0;
      header_done[p] = 1'b0;
      tlp_ends[p] = 1'b0;
      has_data[p] = 1'b0;
      remaining[p] = '0;
      base_header_remaining[p] = '0;
      end_full[p] = '0;
      end_short[p] = '0;
      start_class[p] = '0;
      payload_length[p] = '0;
      next_start[p] = '0;
      for (int q = 0; q < 8; q++) begin
        if (base[p][q]) begin
          base_header_end[p] = base_header_end[p] | header_end[q];
          base_fault[p] = base_fault[p] | base_bad[q];
          header_done[p] = header_done[p] | header_fits[q];
          tlp_ends[p] = tlp_ends[p] | (end_at[q] != 9'd0);
          has_data[p] = has_data[p] | data_word[q];
          remaining[p] = remaining[p] | word_remaining[q];
          base_header_remaining[p] = base_header_remaining[p] | word_header_remaining[q];
          end_full[p] = end_full[p] | word_end_full[q];
          end_short[p] = end_short[p] | word_end_short[q];
          start_class[p] = start_class[p] | tlp_class[q];
          payload_length[p] = payload_length[p] | word_payload[q];
          next_start[p] = next_start[p] | base_next[q];
        end
      end
    end
  end

  // header size, faults and the carry when the TLP crosses the beat
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      header_length[p] = base_header_end[p] - 4'(p);
      malformed[p] = prefix_fault[p] | (found[p] & (base_fault[p] | (header_length[p] > 4'd8)));
      payload_start[p] = base_header_end[p][2:0];
      header_remaining[p] = header_done[p] ? 3'd0 : base_header_remaining[p];
      if (header_done[p]) begin
        carry_count[p] = 3'(words - base_header_end[p]);
        carry_shift[p] = base_header_end[p][2:0];
      end else begin
        carry_count[p] = ((words - 4'(p)) > 4'd7) ? 3'd7 : 3'(words - 4'(p));
        carry_shift[p] = 3'(p);
      end
    end
  end

  always_comb begin
    first_end = '0;
    for (int q = 0; q < 8; q++) begin
      if (base[0][q]) begin
        first_end = first_end | end_at[q];
      end
    end
  end

  // start i of a pass that enters the beat at position x
  always_comb begin
    start_table[0] = first_start;
    for (int i = 1; i < TLP_SLOTS; i++) begin
      for (int x = 0; x < 8; x++) begin
        start_table[i][x] = '0;
        for (int p = 0; p < 8; p++) begin
          if (start_table[i-1][x][p]) begin
            start_table[i][x] = start_table[i][x] | next_start[p];
          end
        end
      end
    end
  end

  // crossing start and leftover start of a pass
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [7:0] started;
      logic [7:0] after;
      started = '0;
      after = '0;
      for (int i = 0; i < TLP_SLOTS; i++) begin
        started = started | start_table[i][x];
      end
      for (int p = 0; p < 8; p++) begin
        if (start_table[TLP_SLOTS-1][x][p]) begin
          after = after | next_start[p];
        end
      end
      cross_table[x] = started & ~tlp_ends;
      more_table[x] = (TLP_SLOTS < 3) & (after != 8'd0);
    end
  end

  // malformed TLPs of a pass
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      fault_count[x] = '0;
      for (int i = 0; i < TLP_SLOTS; i++) begin
        logic fault;
        fault = 1'b0;
        for (int p = 0; p < 8; p++) begin
          fault = fault | (start_table[i][x][p] & found[p] & malformed[p]);
        end
        fault_count[x] = fault_count[x] + {1'b0, fault};
      end
    end
  end

endmodule
