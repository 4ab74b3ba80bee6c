module tlrx_lane_receiver (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  output logic [6:0]   wptr_gray,
  output logic [127:0] tags,
  output logic         write_reset,
  output logic         locked,
  output logic [63:0]  rd_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  input  logic [6:0]   rptr_gray
);

  logic        lane_reset_n;
  logic        core_reset_n;
  logic        pointer_reset;
  logic [63:0] word;
  logic        word_valid;
  logic [63:0] data;
  logic [1:0]  tag;
  logic        data_valid;
  logic [6:0]  read_pointer_sync;
  logic        full;
  logic        write_enable;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;

  // resets
  tlrx_reset_sync u_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n)
  );

  tlrx_reset_sync u_core_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge rx_clk) begin
    write_reset <= !(lane_reset_n && core_reset_n);
  end

  // the pointers drop to 0 a cycle after write_reset rises, so the deskew
  // sees the reset before it can sample the jump
  always_ff @(posedge rx_clk) begin
    pointer_reset <= write_reset;
  end

  // r0 and r1
  tlrx_lane_aligner u_aligner (
    .clk        (rx_clk),
    .rst        (write_reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .word       (word),
    .word_valid (word_valid),
    .locked     (locked)
  );

  // r2
  tlrx_lane_descrambler u_descrambler (
    .clk        (rx_clk),
    .rst        (write_reset),
    .word       (word),
    .word_valid (word_valid),
    .data       (data),
    .tag        (tag),
    .data_valid (data_valid)
  );

  // r3: buffer write and pointers
  tlrx_sync #(.WIDTH(7)) u_rptr_sync (
    .clk (rx_clk),
    .d   (rptr_gray),
    .q   (read_pointer_sync)
  );

  assign full = wptr_gray == {~read_pointer_sync[6:5], read_pointer_sync[4:0]};
  assign write_enable = data_valid && !full;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge rx_clk) begin
    if (pointer_reset) begin
      write_pointer <= '0;
      wptr_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      wptr_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  tlrx_sram_64x64 u_buffer (
    .wclk  (rx_clk),
    .wen   (write_enable),
    .waddr (write_pointer[5:0]),
    .wdata (data),
    .rclk  (core_clk),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data)
  );

  // tag array, one clock gate per entry
  for (genvar e = 0; e < 64; e++) begin : gen_tag
    logic       entry_clk;
    logic [1:0] entry;

    tlrx_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_enable && write_pointer[5:0] == 6'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= tag;
    end

    assign tags[2*e +: 2] = entry;
  end

endmodule
