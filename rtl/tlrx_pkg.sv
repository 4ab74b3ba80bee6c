package tlrx_pkg;

  // unpacker TLP starts per beat
  localparam int TLP_SLOTS = 2;

  // register map, apb_clk side, word index of apb_paddr[7:2]
  localparam logic [31:0] BLOCK_ID = 32'h544C_5258;
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_RESET_STATUS = 6'h01;

  // register map, core_clk side, word index within 0x100 to 0x1FF
  localparam logic [5:0] REG_CONTROL = 6'h00;
  localparam logic [5:0] REG_LINK_STATUS = 6'h01;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h02;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] REG_CNT_BAD = 6'h04;
  localparam logic [5:0] REG_CNT_CORRECTED = 6'h05;
  localparam logic [5:0] REG_CNT_GAP = 6'h06;
  localparam logic [5:0] REG_CNT_DUPLICATE = 6'h07;
  localparam logic [5:0] REG_CNT_OVERFLOW = 6'h08;
  localparam logic [5:0] REG_CNT_MALFORMED = 6'h09;
  localparam logic [5:0] REG_CNT_ACCEPT = 6'h0A;
  localparam logic [5:0] REG_POOL_STATUS = 6'h0C;

endpackage
