module tlrx_unpacker_assemble (
  input  logic [7:0][31:0]  beat,
  input  logic [6:0][31:0]  carry,
  input  logic [3:0][2:0]   slot_shift,
  input  logic [3:0][3:0]   slot_size,
  input  logic [2:0]        slot_kept,
  input  logic [2:0]        carry_kept,
  input  logic [2:0]        window_shift,
  output logic [3:0][255:0] slot_data,
  output logic [6:0][31:0]  carry_next
);

  // event data
  for (genvar e = 0; e < 4; e++) begin : g_slot
    tlrx_unpacker_window #(
      .WORDS (8)
    ) u_window (
      .beat   (beat),
      .carry  (carry),
      .kept   ((e == 0) ? slot_kept : 3'd0),
      .size   (slot_size[e]),
      .shift  (slot_shift[e]),
      .result (slot_data[e])
    );
  end

  // words carried into the next beat
  tlrx_unpacker_window #(
    .WORDS (7)
  ) u_carry_window (
    .beat   (beat),
    .carry  (carry),
    .kept   (carry_kept),
    .size   (4'd8),
    .shift  (window_shift),
    .result (carry_next)
  );

endmodule
