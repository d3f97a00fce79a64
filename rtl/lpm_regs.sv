// ------------------------------------------------------------------
// lpm_regs.sv   Register file, counters and hash matrices
// ------------------------------------------------------------------

module lpm_regs #(
  parameter int STASH_DEPTH = 8
) (
  input  logic          core_clk,
  input  logic          core_reset_request,
  input  logic          core_reset,
  input  logic          scan_en,

  // exchange with lpm_axi
  input  logic          xfer_req,
  input  logic          xfer_write,
  input  logic [11:0]   xfer_addr,
  input  logic [31:0]   xfer_wdata,
  input  logic [3:0]    xfer_wstrb,
  output logic          xfer_ack,
  output logic [31:0]   xfer_rdata,

  // command to lpm_insert
  output logic          cmd_start,
  output logic [2:0]    cmd_op,
  output logic [1:0]    cmd_level,
  output logic          cmd_bank,
  output logic [7:0]    cmd_address,
  output logic [19:0]   cmd_key,
  output logic          cmd_child_valid,
  output logic [11:0]   cmd_child,
  output logic          cmd_nh_valid,
  output logic [15:0]   cmd_next_hop,
  output logic [5:0]    cmd_prefix_len,
  output logic [127:0]  cmd_raw_data,
  output logic [4:0]    kick_limit,

  // engine state
  input  logic          eng_busy,
  input  logic          eng_waiting,
  input  logic          eng_clearing,
  input  logic [3:0]    eng_result,
  input  logic [4:0]    eng_kicks,
  input  logic          eng_raw_load,
  input  logic [127:0]  eng_raw_rdata,

  // hash matrices
  output logic [1279:0] hash_rows,

  // counter events and stash occupancy
  input  logic          ev_lookup,
  input  logic          ev_hit,
  input  logic [3:0]    ev_corrected,
  input  logic [3:0]    ev_uncorrectable,
  input  logic [39:0]   ev_location,
  input  logic [19:0]   stash_used
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [6:0]  ID_OFFSET            = 7'h00;
  localparam logic [6:0]  PARAMS_OFFSET        = 7'h04;
  localparam logic [6:0]  CONTROL_OFFSET       = 7'h08;
  localparam logic [6:0]  CMD_OFFSET           = 7'h0C;
  localparam logic [6:0]  STATUS_OFFSET        = 7'h10;
  localparam logic [6:0]  KEY_OFFSET           = 7'h14;
  localparam logic [6:0]  ENTRY_NH_OFFSET      = 7'h18;
  localparam logic [6:0]  ENTRY_CHILD_OFFSET   = 7'h1C;
  localparam logic [6:0]  RAW_DATA0_OFFSET     = 7'h20;
  localparam logic [6:0]  RAW_DATA1_OFFSET     = 7'h24;
  localparam logic [6:0]  RAW_DATA2_OFFSET     = 7'h28;
  localparam logic [6:0]  RAW_DATA3_OFFSET     = 7'h2C;
  localparam logic [6:0]  LOOKUP_COUNT_OFFSET  = 7'h40;
  localparam logic [6:0]  HIT_COUNT_OFFSET     = 7'h44;
  localparam logic [6:0]  CORRECTED_OFFSET     = 7'h48;
  localparam logic [6:0]  UNCORRECTABLE_OFFSET = 7'h4C;
  localparam logic [6:0]  ECC_LOCATION_OFFSET  = 7'h50;
  localparam logic [6:0]  STASH_USED_OFFSET    = 7'h54;

  localparam logic [31:0] ID_VALUE             = 32'h4C50_4D31;
  localparam logic [4:0]  KICK_DEPTH           = 5'd16;
  localparam logic [4:0]  KICK_LIMIT_RESET     = 5'd16;

  localparam logic [2:0]  OP_INSERT            = 3'd1;
  localparam logic [2:0]  OP_RAW_WRITE         = 3'd4;
  localparam logic [2:0]  OP_CLEAR             = 3'd5;

  // reset rows, index bank * 8 + row, the same at every level
  localparam logic [319:0] HASH_RESET = {
    20'h20108, 20'h10204, 20'h80402, 20'h40801,
    20'h21080, 20'h12040, 20'h84020, 20'h48010,
    20'h88080, 20'h44040, 20'h22020, 20'h11010,
    20'h80808, 20'h40404, 20'h20202, 20'h10101
  };

  // ----------------------------------------------------------------
  // Exchange
  // ----------------------------------------------------------------

  logic [6:0] offset;
  logic       low_select;
  logic       hash_select;
  logic [5:0] hash_index;
  logic       access;
  logic       write_access;
  logic       read_access;
  logic       write_low;
  logic       write_hash;
  logic       unused_addr;

  assign offset       = {xfer_addr[6:2], 2'b00};
  assign low_select   = (xfer_addr[11:7] == 5'd0);
  assign hash_select  = (xfer_addr[11:8] == 4'd1);
  assign hash_index   = xfer_addr[7:2];
  assign unused_addr  = ^xfer_addr[1:0];

  // no access at an edge that sees the reset request or the reset
  assign access       = xfer_req & ~xfer_ack & ~core_reset_request & ~core_reset;
  assign write_access = access & xfer_write & (xfer_wstrb == 4'hF);
  assign read_access  = access & ~xfer_write;
  assign write_low    = write_access & low_select;
  assign write_hash   = write_access & hash_select;

  // The exchange flags, cmd_start and rejected change only while req or ack
  // is high. cmd_start falls at the edge after it rises, when ack is high.
  logic exchange_clk;

  lpm_clock_gate u_gate_exchange (
    .clk         (core_clk),
    .enable      (xfer_req | xfer_ack | core_reset),
    .test_enable (scan_en),
    .gated_clk   (exchange_clk)
  );

  // An ack already raised is held through the reset request, so that the
  // slave takes the access as performed.
  always_ff @(posedge exchange_clk) begin
    if (core_reset)
      xfer_ack <= 1'b0;
    else
      xfer_ack <= access | (xfer_ack & xfer_req);
  end

  // ----------------------------------------------------------------
  // CONTROL
  // ----------------------------------------------------------------

  logic       write_control;
  logic [4:0] limit_written;
  logic       control_clk;

  assign write_control = write_low & (offset == CONTROL_OFFSET);

  // saturate to 1..16
  always_comb begin
    limit_written = xfer_wdata[4:0];
    if (xfer_wdata[4:0] == 5'd0)
      limit_written = 5'd1;
    else if (xfer_wdata[4:0] > KICK_DEPTH)
      limit_written = KICK_DEPTH;
  end

  lpm_clock_gate u_gate_control (
    .clk         (core_clk),
    .enable      (write_control | core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset)
      kick_limit <= KICK_LIMIT_RESET;
    else
      kick_limit <= limit_written;
  end

  // ----------------------------------------------------------------
  // CMD, command start and rejection
  // ----------------------------------------------------------------

  logic       write_cmd;
  logic [2:0] op_written;
  logic       op_engine;
  logic       op_clear;
  logic       cmd_reject;
  logic       cmd_launch;
  logic       rejected;
  logic       cmd_clk;

  assign write_cmd  = write_low & (offset == CMD_OFFSET);
  assign op_written = xfer_wdata[2:0];
  assign op_engine  = (op_written >= OP_INSERT) & (op_written <= OP_RAW_WRITE);
  assign op_clear   = (op_written == OP_CLEAR);

  // CLEAR always starts, so it restarts a running clear
  assign cmd_reject = write_cmd & op_engine & eng_busy;
  assign cmd_launch = write_cmd & (op_clear | (op_engine & ~eng_busy));

  lpm_clock_gate u_gate_cmd (
    .clk         (core_clk),
    .enable      ((write_cmd & ~cmd_reject) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (core_reset) begin
      cmd_op      <= '0;
      cmd_level   <= '0;
      cmd_bank    <= 1'b0;
      cmd_address <= '0;
    end else begin
      cmd_op      <= xfer_wdata[2:0];
      cmd_level   <= xfer_wdata[5:4];
      cmd_bank    <= xfer_wdata[8];
      cmd_address <= xfer_wdata[23:16];
    end
  end

  always_ff @(posedge exchange_clk) begin
    cmd_start <= cmd_launch;
  end

  always_ff @(posedge exchange_clk) begin
    if (core_reset | cmd_launch)
      rejected <= 1'b0;
    else if (cmd_reject)
      rejected <= 1'b1;
  end

  // ----------------------------------------------------------------
  // KEY, ENTRY_NH, ENTRY_CHILD
  // ----------------------------------------------------------------

  logic write_key;
  logic write_entry_nh;
  logic write_entry_child;
  logic key_clk;
  logic entry_nh_clk;
  logic entry_child_clk;

  assign write_key         = write_low & (offset == KEY_OFFSET);
  assign write_entry_nh    = write_low & (offset == ENTRY_NH_OFFSET);
  assign write_entry_child = write_low & (offset == ENTRY_CHILD_OFFSET);

  lpm_clock_gate u_gate_key (
    .clk         (core_clk),
    .enable      (write_key | core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (core_reset)
      cmd_key <= '0;
    else
      cmd_key <= xfer_wdata[19:0];
  end

  lpm_clock_gate u_gate_entry_nh (
    .clk         (core_clk),
    .enable      (write_entry_nh | core_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_nh_clk)
  );

  always_ff @(posedge entry_nh_clk) begin
    if (core_reset) begin
      cmd_next_hop   <= '0;
      cmd_prefix_len <= '0;
      cmd_nh_valid   <= 1'b0;
    end else begin
      cmd_next_hop   <= xfer_wdata[15:0];
      cmd_prefix_len <= xfer_wdata[21:16];
      cmd_nh_valid   <= xfer_wdata[24];
    end
  end

  lpm_clock_gate u_gate_entry_child (
    .clk         (core_clk),
    .enable      (write_entry_child | core_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_child_clk)
  );

  always_ff @(posedge entry_child_clk) begin
    if (core_reset) begin
      cmd_child       <= '0;
      cmd_child_valid <= 1'b0;
    end else begin
      cmd_child       <= xfer_wdata[11:0];
      cmd_child_valid <= xfer_wdata[16];
    end
  end

  // ----------------------------------------------------------------
  // RAW_DATA0 to RAW_DATA3
  // ----------------------------------------------------------------

  // A RAW_READ result wins over an AXI write at the same edge.
  for (genvar word = 0; word < 4; word++) begin : g_raw_data
    logic        write_raw;
    logic        raw_clk;
    logic [31:0] raw_value;

    assign write_raw = write_low & (offset == RAW_DATA0_OFFSET + 7'(4 * word));

    lpm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_raw | eng_raw_load | core_reset),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      if (core_reset)
        raw_value <= '0;
      else if (eng_raw_load)
        raw_value <= eng_raw_rdata[word*32 +: 32];
      else
        raw_value <= xfer_wdata;
    end

    assign cmd_raw_data[word*32 +: 32] = raw_value;
  end

  // ----------------------------------------------------------------
  // Hash matrices
  // ----------------------------------------------------------------

  // One gate per row, so that a row holds without a feedback mux.
  for (genvar row = 0; row < 64; row++) begin : g_hash_row
    logic        write_row;
    logic        row_clk;
    logic [19:0] row_value;

    assign write_row = write_hash & (hash_index == 6'(row));

    lpm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_row | core_reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (core_reset)
        row_value <= HASH_RESET[(row % 16)*20 +: 20];
      else
        row_value <= xfer_wdata[19:0];
    end

    assign hash_rows[row*20 +: 20] = row_value;
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  logic [31:0] lookup_count;
  logic [31:0] hit_count;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [2:0]  corrected_levels;
  logic [2:0]  uncorrectable_levels;
  logic        lookup_clk;
  logic        hit_clk;
  logic        corrected_clk;

  // one count per level and read
  always_comb begin
    corrected_levels     = '0;
    uncorrectable_levels = '0;
    for (int level = 0; level < 4; level++) begin
      corrected_levels     = corrected_levels + 3'(ev_corrected[level]);
      uncorrectable_levels = uncorrectable_levels + 3'(ev_uncorrectable[level]);
    end
  end

  lpm_clock_gate u_gate_lookup (
    .clk         (core_clk),
    .enable      (ev_lookup | core_reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (core_reset)
      lookup_count <= '0;
    else
      lookup_count <= lookup_count + 32'd1;
  end

  lpm_clock_gate u_gate_hit (
    .clk         (core_clk),
    .enable      (ev_hit | core_reset),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (core_reset)
      hit_count <= '0;
    else
      hit_count <= hit_count + 32'd1;
  end

  lpm_clock_gate u_gate_corrected (
    .clk         (core_clk),
    .enable      ((|ev_corrected) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (core_reset)
      corrected_count <= '0;
    else
      corrected_count <= corrected_count + 32'(corrected_levels);
  end

  // ----------------------------------------------------------------
  // ECC_UNCORRECTABLE_COUNT and ECC_LOCATION
  // ----------------------------------------------------------------

  logic        location_valid;
  logic [11:0] location;
  logic [11:0] location_next;
  logic        location_clk;

  // lowest reporting level wins
  always_comb begin
    location_next = '0;
    for (int level = 3; level >= 0; level--) begin
      if (ev_uncorrectable[level])
        location_next = {2'(level), ev_location[level*10 +: 10]};
    end
  end

  // The count and the location have a clock gate each, so that a change
  // to when the location is captured touches only the location gate's
  // enable and the valid bit's logic.
  logic uncorrectable_clk;

  lpm_clock_gate u_gate_uncorrectable (
    .clk         (core_clk),
    .enable      ((|ev_uncorrectable) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  always_ff @(posedge uncorrectable_clk) begin
    if (core_reset)
      uncorrectable_count <= '0;
    else
      uncorrectable_count <= uncorrectable_count + 32'(uncorrectable_levels);
  end

  lpm_clock_gate u_gate_location (
    .clk         (core_clk),
    .enable      ((|ev_uncorrectable) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (location_clk)
  );

  always_ff @(posedge location_clk) begin
    if (core_reset) begin
      location_valid <= 1'b0;
      location       <= '0;
    end else begin
      location_valid <= 1'b1;
      location       <= location_next;
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [31:0] low_rdata;
  logic [19:0] hash_rdata;
  logic [31:0] read_data;
  logic        rdata_clk;

  always_comb begin
    case (offset)
      ID_OFFSET:            low_rdata = ID_VALUE;
      PARAMS_OFFSET:        low_rdata = {19'd0, KICK_DEPTH, 3'd0, 5'(STASH_DEPTH)};
      CONTROL_OFFSET:       low_rdata = {27'd0, kick_limit};
      CMD_OFFSET:           low_rdata = {8'd0, cmd_address, 7'd0, cmd_bank, 2'd0, cmd_level, 1'b0, cmd_op};
      STATUS_OFFSET:        low_rdata = {19'd0, eng_kicks, eng_result, rejected, eng_clearing, eng_waiting, eng_busy};
      KEY_OFFSET:           low_rdata = {12'd0, cmd_key};
      ENTRY_NH_OFFSET:      low_rdata = {7'd0, cmd_nh_valid, 2'd0, cmd_prefix_len, cmd_next_hop};
      ENTRY_CHILD_OFFSET:   low_rdata = {15'd0, cmd_child_valid, 4'd0, cmd_child};
      RAW_DATA0_OFFSET:     low_rdata = cmd_raw_data[31:0];
      RAW_DATA1_OFFSET:     low_rdata = cmd_raw_data[63:32];
      RAW_DATA2_OFFSET:     low_rdata = cmd_raw_data[95:64];
      RAW_DATA3_OFFSET:     low_rdata = cmd_raw_data[127:96];
      LOOKUP_COUNT_OFFSET:  low_rdata = lookup_count;
      HIT_COUNT_OFFSET:     low_rdata = hit_count;
      CORRECTED_OFFSET:     low_rdata = corrected_count;
      UNCORRECTABLE_OFFSET: low_rdata = uncorrectable_count;
      ECC_LOCATION_OFFSET:  low_rdata = {location_valid, 19'd0, location};
      STASH_USED_OFFSET:    low_rdata = {3'd0, stash_used[19:15], 3'd0, stash_used[14:10],
                                         3'd0, stash_used[9:5], 3'd0, stash_used[4:0]};
      default:              low_rdata = '0;
    endcase
  end

  // AND-OR select keeps the 64-row mux shallow
  always_comb begin
    hash_rdata = '0;
    for (int row = 0; row < 64; row++) begin
      hash_rdata = hash_rdata | (hash_rows[row*20 +: 20] & {20{hash_index == 6'(row)}});
    end
  end

  always_comb begin
    read_data = '0;
    if (low_select)
      read_data = low_rdata;
    else if (hash_select)
      read_data = {12'd0, hash_rdata};
  end

  lpm_clock_gate u_gate_rdata (
    .clk         (core_clk),
    .enable      (read_access | core_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (core_reset)
      xfer_rdata <= '0;
    else
      xfer_rdata <= read_data;
  end

endmodule
