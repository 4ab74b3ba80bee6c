module tlrx_apb_registers
  import tlrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        apb_req,
  output logic [5:0]  apb_addr,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  output logic [3:0]  apb_strb,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err,
  input  logic        core_irq
);

  // core reset flag, low at once with core_rst_n so that a reset shorter
  // than an apb_clk period is still seen, and synchronized again because
  // that edge is asynchronous
  logic core_reset_flag_n;
  logic core_up;

  tlrx_reset_sync u_core_reset_flag (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_flag_n)
  );

  tlrx_sync #(.WIDTH(1)) u_core_reset_flag_sync (
    .clk (clk),
    .d   (core_reset_flag_n),
    .q   (core_up)
  );

  // acknowledge and interrupt crossings
  logic ack_sync;
  logic irq_sync;

  tlrx_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  tlrx_sync #(.WIDTH(1)) u_irq_sync (
    .clk (clk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

  // address decode
  logic       access;
  logic       local_space;
  logic       core_space;
  logic [5:0] word;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign word = apb_paddr[7:2];
  assign local_space = apb_paddr[11:8] == 4'h0;
  assign core_space = apb_paddr[11:8] == 4'h1;

  // ID and RESET_STATUS
  logic        core_up_seen;
  logic        reset_seen;
  logic        local_hit;
  logic [31:0] local_rdata;

  always_comb begin
    local_hit = 1'b0;
    local_rdata = '0;
    if (local_space) begin
      local_hit = 1'b1;
      case (word)
        REG_ID:           local_rdata = BLOCK_ID;
        REG_RESET_STATUS: local_rdata[1:0] = {reset_seen, !core_up};
        default:          local_hit = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_seen <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      core_up_seen <= core_up;
      if (access && local_space && apb_pwrite && word == REG_RESET_STATUS && apb_pstrb[0] && apb_pwdata[1]) begin
        reset_seen <= 1'b0;
      end else if (core_up_seen && !core_up) begin
        reset_seen <= 1'b1;
      end
    end
  end

  // transfer control
  logic core_done;

  assign core_done = apb_req && (ack_sync || !core_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_req <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_req) begin
      if (core_done) begin
        apb_req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= !core_up || core_err;
      end
    end else if (access) begin
      if (!core_space) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !local_hit;
      end else if (!core_up) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (!ack_sync && core_reset_flag_n) begin
        // the request also waits for the flag itself, because core_up lags it
        // by two cycles and a short core reset in that lag can end before the
        // request reaches the core, which would then serve it. A flag falling
        // at this edge is safe either way, since a request raised then is
        // still up when the core leaves its reset and is not served.
        apb_req <= 1'b1;
      end
    end
  end

  // request fields, frozen while the request is up
  always_ff @(posedge clk) begin
    if (!apb_req) begin
      apb_addr <= word;
      apb_write <= apb_pwrite;
      apb_wdata <= apb_pwdata;
      apb_strb <= apb_pstrb;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (core_done) begin
      apb_prdata <= core_up ? core_rdata : '0;
    end else if (access && !apb_req && !core_space) begin
      apb_prdata <= local_rdata;
    end
  end

endmodule
