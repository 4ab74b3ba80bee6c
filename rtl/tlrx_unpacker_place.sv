module tlrx_unpacker_place
  import tlrx_pkg::TLP_SLOTS;
#(
  parameter int EVENTS = 2 + 2 * TLP_SLOTS
) (
  input  logic [EVENTS-1:0]       event_valid,
  input  logic [EVENTS-1:0]       event_header,
  input  logic [EVENTS-1:0]       event_last,
  input  logic [EVENTS-1:0][2:0]  event_shift,
  input  logic [EVENTS-1:0][3:0]  event_size,
  input  logic [EVENTS-1:0][2:0]  event_dw,
  input  logic [EVENTS-1:0][1:0]  event_class,
  input  logic [EVENTS-1:0][10:0] event_length,
  input  logic [2:0]              first_kept,
  output logic [3:0]              slot_valid,
  output logic [3:0]              slot_header,
  output logic [3:0]              slot_last,
  output logic [3:0][2:0]         slot_dw,
  output logic [3:0][1:0]         slot_class,
  output logic [3:0][10:0]        slot_length,
  output logic [3:0][2:0]         slot_shift,
  output logic [3:0][3:0]         slot_size,
  output logic [2:0]              slot_kept
);

  logic [3:0][EVENTS-1:0] pick;

  // event j goes to the slot given by the number of valid events before it
  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int j = 0; j < EVENTS; j++) begin
      for (int e = 0; e < 4; e++) begin
        pick[e][j] = event_valid[j] & (rank == 3'(e));
      end
      rank = rank + {2'd0, event_valid[j]};
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      slot_valid[e] = |pick[e];
      slot_header[e] = 1'b0;
      slot_last[e] = 1'b0;
      slot_dw[e] = '0;
      slot_class[e] = '0;
      slot_length[e] = '0;
      slot_shift[e] = '0;
      slot_size[e] = '0;
      for (int j = 0; j < EVENTS; j++) begin
        if (pick[e][j]) begin
          slot_header[e] = slot_header[e] | event_header[j];
          slot_last[e] = slot_last[e] | event_last[j];
          slot_dw[e] = slot_dw[e] | event_dw[j];
          slot_class[e] = slot_class[e] | event_class[j];
          slot_length[e] = slot_length[e] | event_length[j];
          slot_shift[e] = slot_shift[e] | event_shift[j];
          slot_size[e] = slot_size[e] | event_size[j];
        end
      end
    end
  end

  // only the continuing TLP, always first, takes words from the carry
  assign slot_kept = event_valid[0] ? first_kept : 3'd0;

endmodule
