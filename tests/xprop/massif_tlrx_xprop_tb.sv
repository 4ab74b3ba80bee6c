`timescale 1ns / 1ps

module massif_tlrx_xprop_tb;

  logic rx0_clk = 1'b0;
  logic rx1_clk = 1'b0;
  logic rx2_clk = 1'b0;
  logic rx3_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rx0_rst_n = 1'b0;
  logic rx1_rst_n = 1'b0;
  logic rx2_rst_n = 1'b0;
  logic rx3_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;

  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [260:0] m_axis_tuser;
  logic         tx_ack_valid;
  logic         tx_ack_nak;
  logic [9:0]   tx_ack_seq;
  logic         tx_rack_valid;
  logic         tx_rack_nak;
  logic [9:0]   tx_rack_seq;
  logic         tx_fc_valid;
  logic [1:0]   tx_fc_type;
  logic [7:0]   tx_fc_hdr;
  logic [11:0]  tx_fc_data;
  logic [7:0]   tx_cred_p_hdr;
  logic [11:0]  tx_cred_p_data;
  logic [7:0]   tx_cred_np_hdr;
  logic [11:0]  tx_cred_np_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  // clocks, the lanes a little off core_clk in phase and rate
  always #0.500 core_clk = !core_clk;
  always #0.497 rx0_clk = !rx0_clk;
  always #0.502 rx1_clk = !rx1_clk;
  always #0.499 rx2_clk = !rx2_clk;
  always #0.503 rx3_clk = !rx3_clk;
  always #5.000 apb_clk = !apb_clk;

  massif_tlrx dut (
    .rx0_clk         (rx0_clk),
    .rx1_clk         (rx1_clk),
    .rx2_clk         (rx2_clk),
    .rx3_clk         (rx3_clk),
    .rx0_rst_n       (rx0_rst_n),
    .rx1_rst_n       (rx1_rst_n),
    .rx2_rst_n       (rx2_rst_n),
    .rx3_rst_n       (rx3_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .rx0_data        (rx_data),
    .rx0_valid       (rx_valid),
    .rx1_data        (rx_data),
    .rx1_valid       (rx_valid),
    .rx2_data        (rx_data),
    .rx2_valid       (rx_valid),
    .rx3_data        (rx_data),
    .rx3_valid       (rx_valid),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .hif_np_ok       (1'b1),
    .tx_ack_valid    (tx_ack_valid),
    .tx_ack_nak      (tx_ack_nak),
    .tx_ack_seq      (tx_ack_seq),
    .tx_rack_valid   (tx_rack_valid),
    .tx_rack_nak     (tx_rack_nak),
    .tx_rack_seq     (tx_rack_seq),
    .tx_fc_valid     (tx_fc_valid),
    .tx_fc_type      (tx_fc_type),
    .tx_fc_hdr       (tx_fc_hdr),
    .tx_fc_data      (tx_fc_data),
    .tx_cred_p_hdr   (tx_cred_p_hdr),
    .tx_cred_p_data  (tx_cred_p_data),
    .tx_cred_np_hdr  (tx_cred_np_hdr),
    .tx_cred_np_data (tx_cred_np_data),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h000),
    .apb_pwdata      (32'h0),
    .apb_pstrb       (4'h0),
    .apb_pprot       (3'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  int failures = 0;

  task automatic report(input string name, input logic [15:0] value);
    if ((^value) === 1'bx) begin
      $display("XPROP FAIL: %s is %b at %t", name, value, $realtime);
      failures++;
    end
  endtask

  // the valids, low while the core is in reset
  task automatic check_valids;
    if ({m_axis_tvalid, tx_ack_valid, tx_rack_valid, tx_fc_valid} !== 4'b0000) begin
      $display("XPROP FAIL: a valid is not low in reset at %t", $realtime);
      failures++;
    end
  endtask

  // every output but the data buses
  task automatic check_outputs;
    report("m_axis_tvalid", 16'(m_axis_tvalid));
    report("m_axis_tlast", 16'(m_axis_tlast));
    report("tx_ack_valid", 16'(tx_ack_valid));
    report("tx_ack_nak", 16'(tx_ack_nak));
    report("tx_rack_valid", 16'(tx_rack_valid));
    report("tx_rack_nak", 16'(tx_rack_nak));
    report("tx_fc_valid", 16'(tx_fc_valid));
    report("tx_fc_type", 16'(tx_fc_type));
    report("apb_pready", 16'(apb_pready));
    report("apb_pslverr", 16'(apb_pslverr));
    report("apb_irq", 16'(apb_irq));
    report("scan_out", scan_out);
  endtask

  // every domain held in reset for 20 apb_clk cycles
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100;
    repeat (100) begin
      @(negedge core_clk);
      check_valids();
    end
    core_rst_n = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    rx2_rst_n = 1'b1;
    rx3_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // the slowest synchronizer settles within 4 apb_clk cycles
    #50;
    repeat (500) begin
      @(negedge core_clk);
      check_outputs();
      if (failures > 0) begin
        break;
      end
    end
    if (failures > 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
