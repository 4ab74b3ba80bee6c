module tlrx_flit_locator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [2:0]      in_slot,
  input  logic [2:0][7:0] in_s0,
  input  logic [2:0][7:0] in_s1,
  output logic            out_valid,
  output logic [2:0]      out_slot,
  output logic            out_uncorrectable,
  output logic [2:0]      out_enable,
  output logic [2:0][7:0] out_position,
  output logic [2:0][7:0] out_value
);

  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // log of x in bits 8x to 8x + 7
  function automatic logic [256*8-1:0] log_table();
    logic [256*8-1:0] table_out;
    logic [7:0] power;
    table_out = '0;
    power = 8'h01;
    for (int k = 0; k < 255; k++) begin
      table_out[8*power +: 8] = 8'(k);
      power = times_alpha(power);
    end
    return table_out;
  endfunction

  localparam logic [256*8-1:0] LOG = log_table();

  // The interleaves share one pair of log tables and are looked up in turn
  // from a rotating copy of the syndromes, so that flops drive the tables.
  // Non-zero syndromes come at most once in 8 cycles, so the turns never
  // overlap, and three turns bring the copy back to its order for out_value.
  logic            held;
  logic [1:0]      turn;
  logic [2:0][7:0] held_s0;
  logic [2:0][7:0] held_s1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (in_valid)
      held <= 1'b1;
    else if (turn == 2'd3)
      held <= 1'b0;
  end

  // loaded in every cycle with nothing held, because in_valid comes late
  always_ff @(posedge clk) begin
    if (!held) begin
      turn <= 2'd0;
      out_slot <= in_slot;
      held_s0 <= in_s0;
      held_s1 <= in_s1;
    end else if (turn != 2'd3) begin
      turn <= turn + 2'd1;
      held_s0 <= {held_s0[0], held_s0[2:1]};
      held_s1 <= {held_s1[0], held_s1[2:1]};
    end
  end

  assign out_value = held_s0;

  // stage 1, logarithms
  logic       log_valid;
  logic [1:0] log_turn;
  logic [7:0] log_s0;
  logic [7:0] log_s1;
  logic       log_nonzero0;
  logic       log_nonzero1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      log_valid <= 1'b0;
    else
      log_valid <= held & (turn != 2'd3);
  end

  always_ff @(posedge clk) begin
    log_turn <= turn;
    log_s0 <= LOG[8*held_s0[0] +: 8];
    log_s1 <= LOG[8*held_s1[0] +: 8];
    log_nonzero0 <= held_s0[0] != 8'h00;
    log_nonzero1 <= held_s1[0] != 8'h00;
  end

  // stage 2, error position p = log(S1 / S0) mod 255
  logic [8:0]      difference;
  logic [7:0]      distance_next;
  logic [2:0][7:0] distance;
  logic [2:0]      single;
  logic [2:0]      clean;

  assign difference = {1'b0, log_s1} - {1'b0, log_s0};
  assign distance_next = difference[8] ? difference[7:0] - 8'd1 : difference[7:0];

  for (genvar t = 0; t < 3; t++) begin : g_interleave
    always_ff @(posedge clk) begin
      if (log_valid && log_turn == 2'(t)) begin
        distance[t] <= distance_next;
        single[t] <= log_nonzero0 & log_nonzero1;
        clean[t] <= !log_nonzero0 & !log_nonzero1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= log_valid & (log_turn == 2'd2);
  end

  // flit byte 3p + t must exist
  logic [2:0] in_range;

  assign in_range[0] = distance[0] <= 8'd85;
  assign in_range[1] = distance[1] <= 8'd84;
  assign in_range[2] = distance[2] <= 8'd84;

  for (genvar t = 0; t < 3; t++) begin : g_position
    assign out_position[t] = distance[t] + {distance[t][6:0], 1'b0} + 8'(t);
  end

  assign out_enable = single & in_range;
  assign out_uncorrectable = |(~clean & ~out_enable);

endmodule
