// ------------------------------------------------------------------
// lpm_axi.sv   AXI4-Lite slave and cfg reset registers
// ------------------------------------------------------------------

module lpm_axi (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_reset_request,
  input  logic        core_reset,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // exchange with lpm_regs
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  output logic [3:0]  xfer_wstrb,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ----------------------------------------------------------------
  // cfg reset
  // ----------------------------------------------------------------

  // The request only lowers the readies, and the slave is reset one edge later.
  logic cfg_reset_request;
  logic cfg_reset;
  logic unused_inputs;

  always_ff @(posedge cfg_clk) begin
    cfg_reset_request <= ~cfg_rst_n;
    cfg_reset         <= cfg_reset_request;
  end

  assign unused_inputs = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // ----------------------------------------------------------------
  // Channel acceptance
  // ----------------------------------------------------------------

  logic       core_held;
  logic       accepting;
  logic       aw_accept;
  logic       w_accept;
  logic       ar_accept;
  logic       write_done;
  logic       read_done;
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic [9:0] aw_word;
  logic [9:0] ar_word;
  logic       slave_active;
  logic       slave_clk;
  logic       aw_clk;
  logic       w_clk;
  logic       ar_clk;

  // No channel is accepted at an edge that sees either reset, or the
  // request of either.
  assign core_held = core_reset_request | core_reset;
  assign accepting = ~cfg_reset_request & ~cfg_reset & ~core_held;

  assign aw_accept  = s_axi_awvalid & s_axi_awready;
  assign w_accept   = s_axi_wvalid & s_axi_wready;
  assign ar_accept  = s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done  = s_axi_rvalid & s_axi_rready;

  // held from acceptance until the response is taken
  assign aw_held_next = aw_accept | (aw_held & ~write_done);
  assign w_held_next  = w_accept | (w_held & ~write_done);
  assign ar_held_next = ar_accept | (ar_held & ~read_done);

  // A channel is held only while its ready is low. A response, a withdrawal
  // and req are raised only while a channel is held, and each falls before
  // the channel is released. The slave's state therefore moves only with a
  // valid, a low ready or a reset.
  assign slave_active = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid
                      | ~(s_axi_awready & s_axi_wready & s_axi_arready) | ~accepting;

  lpm_clock_gate u_gate_slave (
    .clk         (cfg_clk),
    .enable      (slave_active | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (slave_clk)
  );

  always_ff @(posedge slave_clk) begin
    if (cfg_reset) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge slave_clk) begin
    s_axi_awready <= accepting & ~aw_held_next;
    s_axi_wready  <= accepting & ~w_held_next;
    s_axi_arready <= accepting & ~ar_held_next;
  end

  // channel registers
  lpm_clock_gate u_gate_aw (
    .clk         (cfg_clk),
    .enable      (aw_accept | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axi_awaddr[11:2];
  end

  // The write data register is the exchange's data, stable until wready
  // rises or the slave is reset. req falls at the reset edge, so the
  // register file never takes what the reset loads.
  lpm_clock_gate u_gate_w (
    .clk         (cfg_clk),
    .enable      (w_accept | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    xfer_wdata <= s_axi_wdata;
    xfer_wstrb <= s_axi_wstrb;
  end

  lpm_clock_gate u_gate_ar (
    .clk         (cfg_clk),
    .enable      (ar_accept | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axi_araddr[11:2];
  end

  // ----------------------------------------------------------------
  // Withdrawal in core reset
  // ----------------------------------------------------------------

  logic exchange_done;
  logic write_performed;
  logic read_performed;
  logic withdraw_write;
  logic withdraw_read;
  logic write_withdrawn;
  logic read_withdrawn;

  // An ack seen at the same edge means the access has been performed.
  assign exchange_done   = xfer_req & xfer_ack;
  assign write_performed = s_axi_bvalid | (exchange_done & xfer_write);
  assign read_performed  = s_axi_rvalid | (exchange_done & ~xfer_write);
  assign withdraw_write  = core_held & (aw_held_next | w_held_next) & ~write_performed;
  assign withdraw_read   = core_held & ar_held_next & ~read_performed;

  always_ff @(posedge slave_clk) begin
    if (cfg_reset) begin
      write_withdrawn <= 1'b0;
      read_withdrawn  <= 1'b0;
    end else begin
      write_withdrawn <= ~write_done & (write_withdrawn | withdraw_write);
      read_withdrawn  <= ~read_done & (read_withdrawn | withdraw_read);
    end
  end

  // ----------------------------------------------------------------
  // Exchange with the register file
  // ----------------------------------------------------------------

  logic write_waiting;
  logic read_waiting;
  logic hand_over;
  logic hand_over_clk;

  assign write_waiting = aw_held & w_held & ~s_axi_bvalid & ~write_withdrawn;
  assign read_waiting  = ar_held & ~s_axi_rvalid & ~read_withdrawn;
  assign hand_over     = ~xfer_req & ~xfer_ack & ~core_held & (write_waiting | read_waiting);

  // req falls on ack, and without ack when a core reset is seen
  always_ff @(posedge slave_clk) begin
    if (cfg_reset)
      xfer_req <= 1'b0;
    else
      xfer_req <= hand_over | (xfer_req & ~xfer_ack & ~core_held);
  end

  lpm_clock_gate u_gate_hand_over (
    .clk         (cfg_clk),
    .enable      (hand_over | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (hand_over_clk)
  );

  // write first
  always_ff @(posedge hand_over_clk) begin
    xfer_write <= write_waiting;
    xfer_addr  <= write_waiting ? {aw_word, 2'b00} : {ar_word, 2'b00};
  end

  // ----------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------

  logic answer_write;
  logic answer_read;
  logic respond_write;
  logic respond_read;
  logic rdata_clk;

  // a withdrawn access is answered once all its channels are in
  assign answer_write  = write_withdrawn & aw_held & w_held & ~s_axi_bvalid;
  assign answer_read   = read_withdrawn & ar_held & ~s_axi_rvalid;
  assign respond_write = answer_write | (exchange_done & xfer_write);
  assign respond_read  = answer_read | (exchange_done & ~xfer_write);

  always_ff @(posedge slave_clk) begin
    if (cfg_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (respond_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= answer_write ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge slave_clk) begin
    if (cfg_reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
    end else if (respond_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= answer_read ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // rdata is a port, so it keeps its load condition through the reset
  lpm_clock_gate u_gate_rdata (
    .clk         (cfg_clk),
    .enable      (respond_read | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (respond_read)
      s_axi_rdata <= answer_read ? '0 : xfer_rdata;
  end

endmodule
