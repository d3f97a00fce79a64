// ------------------------------------------------------------------
// lpm_insert.sv   Command engine for table maintenance and clear
// ------------------------------------------------------------------

module lpm_insert #(
  parameter int STASH_DEPTH = 8,
  parameter int INDEX_BITS  = $clog2(STASH_DEPTH),
  parameter int KICK_DEPTH  = 16
) (
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              scan_en,

  // command from the register file
  input  logic                              cmd_start,
  input  logic [2:0]                        cmd_op,
  input  logic [1:0]                        cmd_level,
  input  logic                              cmd_bank,
  input  logic [7:0]                        cmd_address,
  input  logic [19:0]                       cmd_key,
  input  logic                              cmd_child_valid,
  input  logic [11:0]                       cmd_child,
  input  logic                              cmd_nh_valid,
  input  logic [15:0]                       cmd_next_hop,
  input  logic [5:0]                        cmd_prefix_len,
  input  logic [127:0]                      cmd_raw_data,
  input  logic [4:0]                        kick_limit,

  // status
  output logic                              eng_busy,
  output logic                              eng_waiting,
  output logic                              eng_clearing,
  output logic [3:0]                        eng_result,
  output logic [4:0]                        eng_kicks,
  output logic                              eng_raw_load,
  output logic [127:0]                      eng_raw_rdata,

  // clear
  output logic                              clear_start,
  output logic                              clear_slot,
  output logic [7:0]                        clear_address,
  output logic                              clear_mark,

  // maintenance access
  output logic [3:0]                        maint_request,
  output logic                              maint_write,
  output logic                              maint_hashed,
  output logic                              maint_raw,
  output logic                              maint_bank,
  output logic [7:0]                        maint_address,
  output logic [19:0]                       maint_key,
  output logic [127:0]                      maint_word,
  output logic [1:0]                        maint_encode,
  input  logic [3:0]                        grant,

  // read results per level
  input  logic [3:0]                        probe_maint_read,
  input  logic [3:0][255:0]                 probe_entries,
  input  logic [3:0][3:0]                   probe_uncorrectable,
  input  logic [3:0][15:0]                  probe_address,
  input  logic [3:0]                        probe_aux_stash,
  input  logic [3:0][INDEX_BITS-1:0]        probe_aux_index,
  input  logic [3:0][35:0]                  probe_aux_fields,
  input  logic [3:0][3:0]                   probe_key_match,

  // stash and carry register per level
  output logic [3:0]                        update_valid,
  output logic                              update_stash_write,
  output logic                              update_stash_invalidate,
  output logic [INDEX_BITS-1:0]             update_index,
  output logic                              update_carry_write,
  output logic                              update_carry_valid,
  output logic [55:0]                       update_entry,
  output logic [INDEX_BITS-1:0]             stash_read_index,
  input  logic [3:0][19:0]                  stash_read_key,
  input  logic [3:0][STASH_DEPTH-1:0]       stash_valid
);

  localparam int DRAIN_BITS = $clog2(STASH_DEPTH + 1);

  // ------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------

  localparam logic [2:0] OP_INSERT    = 3'd1;
  localparam logic [2:0] OP_DELETE    = 3'd2;
  localparam logic [2:0] OP_RAW_READ  = 3'd3;
  localparam logic [2:0] OP_RAW_WRITE = 3'd4;
  localparam logic [2:0] OP_CLEAR     = 3'd5;

  localparam logic [3:0] RESULT_INSERTED   = 4'd1;
  localparam logic [3:0] RESULT_STASHED    = 4'd2;
  localparam logic [3:0] RESULT_REPLACED   = 4'd3;
  localparam logic [3:0] RESULT_DELETED    = 4'd4;
  localparam logic [3:0] RESULT_NOT_FOUND  = 4'd5;
  localparam logic [3:0] RESULT_TABLE_FULL = 4'd6;
  localparam logic [3:0] RESULT_DONE       = 4'd7;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_PENDING,
    ST_CLEAR,
    ST_REQUEST,
    ST_READ,
    ST_DECIDE,
    ST_COMPOSE,
    ST_SCAN,
    ST_FINISH
  } state_t;

  // what the last read was for
  typedef enum logic [2:0] {
    PH_SEARCH,
    PH_DELETE,
    PH_KICK,
    PH_DRAIN,
    PH_RAW
  } phase_t;

  // what follows a granted write
  typedef enum logic [1:0] {
    AW_FINISH,
    AW_KICK,
    AW_SCAN
  } after_t;

  // entry written into the target slot
  typedef enum logic [1:0] {
    SRC_NEW,
    SRC_CARRY,
    SRC_DRAIN,
    SRC_ZERO
  } source_t;

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  state_t                  state;
  phase_t                  phase;
  after_t                  after_write;
  logic                    clearing;
  logic                    clear_command;
  logic [7:0]              clear_count;
  logic [2:0]              op;
  logic [1:0]              level;
  logic [3:0]              level_select;
  logic [4:0]              limit;
  logic [3:0]              final_result;
  logic [4:0]              step;
  logic                    kick_bank_last;
  logic                    chain_checked;
  logic [DRAIN_BITS-1:0]   drain_index;

  // request
  logic                    rq_write;
  logic                    rq_hashed;
  logic                    rq_raw;
  logic [19:0]             rq_key;
  logic                    rq_bank;
  logic [7:0]              rq_address;
  logic                    rq_slot;
  source_t                 rq_source;
  logic                    rq_stash_invalidate;
  logic                    rq_carry_write;
  logic                    rq_carry_valid;
  logic [INDEX_BITS-1:0]   rq_index;
  logic [127:0]            rq_word;
  logic [1:0]              rq_encode;

  // stash update, applied one edge after it is loaded
  logic                    pend_valid;
  logic                    pend_stash_write;
  logic                    pend_stash_invalidate;
  logic [INDEX_BITS-1:0]   pend_index;
  logic                    pend_carry_write;
  logic                    pend_carry_valid;
  logic [55:0]             pend_entry;

  // command entry and read buffer
  logic [55:0]             new_entry;
  logic [3:0][63:0]        buf_entry;
  logic [3:0]              buf_uncorrectable;
  logic [1:0][7:0]         buf_address;
  logic [3:0]              buf_match;
  logic                    buf_stash_hit;
  logic [INDEX_BITS-1:0]   buf_index;
  logic [35:0]             buf_aux;

  // kick path {bank, address, slot}
  logic [9:0]              path [KICK_DEPTH];

  // ------------------------------------------------------------------
  // Level views
  // ------------------------------------------------------------------

  logic                    granted;
  logic                    capture;
  logic [19:0]             stash_key;
  logic [3:0][63:0]        read_entry;
  logic [3:0]              read_uncorrectable;
  logic [15:0]             read_address;
  logic [3:0]              read_match;
  logic                    read_stash_hit;
  logic [INDEX_BITS-1:0]   read_index;
  logic [35:0]             read_aux;
  logic [STASH_DEPTH-1:0]  stash_level_valid;
  logic                    stash_free_any;
  logic [INDEX_BITS-1:0]   stash_free_index;
  logic                    drain_valid;
  logic                    drain_end;

  assign granted           = |grant;
  assign capture           = (state == ST_READ) & probe_maint_read[level];
  assign stash_level_valid = stash_valid[level];
  assign stash_free_any    = ~&stash_level_valid;
  assign drain_end         = drain_index == DRAIN_BITS'(STASH_DEPTH);

  // The wide level selects use the one-hot copy of the level, so that
  // the binary level drives only the short control selects.
  always_comb begin
    stash_key          = '0;
    read_entry         = '0;
    read_uncorrectable = '0;
    read_address       = '0;
    read_match         = '0;
    read_stash_hit     = 1'b0;
    read_index         = '0;
    read_aux           = '0;
    for (int index = 0; index < 4; index++) begin
      stash_key          = stash_key | ({20{level_select[index]}} & stash_read_key[index]);
      read_entry         = read_entry | ({256{level_select[index]}} & probe_entries[index]);
      read_uncorrectable = read_uncorrectable | ({4{level_select[index]}} & probe_uncorrectable[index]);
      read_address       = read_address | ({16{level_select[index]}} & probe_address[index]);
      read_match         = read_match | ({4{level_select[index]}} & probe_key_match[index]);
      read_stash_hit     = read_stash_hit | (level_select[index] & probe_aux_stash[index]);
      read_index         = read_index | ({INDEX_BITS{level_select[index]}} & probe_aux_index[index]);
      read_aux           = read_aux | ({36{level_select[index]}} & probe_aux_fields[index]);
    end
  end

  always_comb begin
    stash_free_index = '0;
    for (int index = STASH_DEPTH - 1; index >= 0; index--) begin
      if (!stash_level_valid[index]) begin
        stash_free_index = INDEX_BITS'(index);
      end
    end
  end

  always_comb begin
    drain_valid = 1'b0;
    for (int index = 0; index < STASH_DEPTH; index++) begin
      drain_valid = drain_valid | (stash_level_valid[index] & (drain_index == DRAIN_BITS'(index)));
    end
  end

  assign stash_read_index = drain_index[INDEX_BITS-1:0];

  // ------------------------------------------------------------------
  // Buffer analysis
  // ------------------------------------------------------------------

  logic [3:0]              free;
  logic                    free_any;
  logic [1:0]              free_first;
  logic                    match_any;
  logic [1:0]              match_first;
  logic                    other_bank;
  logic                    other_free_any;
  logic                    other_free_slot;
  logic                    kick_bank;
  logic                    preferred_slot;
  logic                    victim_slot;
  logic                    victim_found;
  logic [3:0][19:0]        buf_key;
  logic [3:0][55:0]        buf_data;
  logic [9:0]              victim_place;
  logic                    revisit;
  logic [55:0]             victim;
  logic                    below_limit;
  logic                    searching;

  for (genvar entry = 0; entry < 4; entry++) begin : g_free
    assign free[entry]     = ~buf_entry[entry][56] & ~buf_uncorrectable[entry];
    assign buf_key[entry]  = buf_entry[entry][55:36];
    assign buf_data[entry] = buf_entry[entry][55:0];
  end

  always_comb begin
    free_first  = 2'd3;
    match_first = 2'd3;
    for (int entry = 3; entry >= 0; entry--) begin
      if (free[entry]) begin
        free_first = 2'(entry);
      end
      if (buf_match[entry]) begin
        match_first = 2'(entry);
      end
    end
  end

  assign free_any  = |free;
  assign match_any = |buf_match;

  // bucket of the carried entry in the other bank
  assign other_bank      = ~kick_bank_last;
  assign other_free_any  = free[{other_bank, 1'b0}] | free[{other_bank, 1'b1}];
  assign other_free_slot = ~free[{other_bank, 1'b0}];

  // kick victim: slot (j-1) mod 2 unless that one is uncorrectable
  assign kick_bank      = (phase == PH_SEARCH) ? 1'b0 : other_bank;
  assign preferred_slot = step[0];
  assign victim_slot    = buf_uncorrectable[{kick_bank, preferred_slot}] ? ~preferred_slot : preferred_slot;
  assign victim_found   = ~(buf_uncorrectable[{kick_bank, 1'b0}] & buf_uncorrectable[{kick_bank, 1'b1}]);
  assign victim_place   = {kick_bank, buf_address[kick_bank], victim_slot};
  assign victim         = buf_data[{rq_bank, rq_slot}];
  assign below_limit    = step < limit;

  // A kick search revisits no slot: a path that comes back to a recorded
  // slot could not be written as searched.
  always_comb begin
    revisit = 1'b0;
    for (int index = 0; index < KICK_DEPTH; index++) begin
      revisit = revisit | ((5'(index) < step) & (path[index] == victim_place));
    end
  end

  // With the stash full, the chain is searched with reads only before it
  // is written, so that a failed insert writes nothing.
  assign searching = ~stash_free_any & ~chain_checked;

  // ------------------------------------------------------------------
  // Decision after a read
  // ------------------------------------------------------------------

  logic                    decide_write;
  logic                    write_bank;
  logic                    write_slot;
  source_t                 write_source;
  after_t                  write_after;
  logic                    write_invalidate;
  logic                    write_carry;
  logic                    write_carry_valid;
  logic                    decide_update;
  logic                    decide_update_write;
  logic                    decide_update_invalidate;
  logic [INDEX_BITS-1:0]   decide_update_index;
  logic                    decide_update_carry;
  logic                    decide_kick;
  logic                    decide_search;
  logic                    decide_restart;
  logic                    decide_scan;
  logic [3:0]              decide_result;
  logic                    chain_try;
  logic                    chain_step;
  logic                    chain_end;

  always_comb begin
    chain_try = 1'b0;
    chain_end = 1'b0;
    if (phase == PH_SEARCH) begin
      chain_try = ~match_any & ~buf_stash_hit & ~free_any;
    end else if (phase == PH_KICK) begin
      chain_try = ~other_free_any & below_limit;
      chain_end = ~other_free_any & ~below_limit;
    end
    chain_step = chain_try & victim_found & ~(searching & revisit);
    chain_end  = chain_end | (chain_try & ~chain_step);
  end

  always_comb begin
    decide_write             = 1'b0;
    write_bank               = match_first[1];
    write_slot               = match_first[0];
    write_source             = SRC_NEW;
    write_after              = AW_FINISH;
    write_invalidate         = 1'b0;
    write_carry              = 1'b0;
    write_carry_valid        = 1'b0;
    decide_update            = 1'b0;
    decide_update_write      = 1'b0;
    decide_update_invalidate = 1'b0;
    decide_update_index      = buf_index;
    decide_update_carry      = 1'b0;
    decide_kick              = 1'b0;
    decide_search            = 1'b0;
    decide_restart           = 1'b0;
    decide_scan              = 1'b0;
    decide_result            = final_result;

    case (phase)
      PH_SEARCH: begin
        if (match_any) begin
          decide_write  = 1'b1;
          decide_result = RESULT_REPLACED;
        end else if (buf_stash_hit) begin
          decide_update       = 1'b1;
          decide_update_write = 1'b1;
          decide_result       = RESULT_REPLACED;
        end else if (free_any) begin
          decide_write  = 1'b1;
          write_bank    = free_first[1];
          write_slot    = free_first[0];
          decide_result = RESULT_INSERTED;
        end
      end

      PH_KICK: begin
        if (other_free_any & searching) begin
          decide_restart = 1'b1;
        end else if (other_free_any) begin
          decide_write  = 1'b1;
          write_bank    = other_bank;
          write_slot    = other_free_slot;
          write_source  = SRC_CARRY;
          write_carry   = 1'b1;
          decide_result = RESULT_INSERTED;
        end
      end

      PH_DELETE: begin
        decide_result = RESULT_DELETED;
        if (match_any) begin
          decide_write = 1'b1;
          write_source = SRC_ZERO;
          write_after  = AW_SCAN;
        end else if (buf_stash_hit) begin
          decide_update            = 1'b1;
          decide_update_invalidate = 1'b1;
          decide_scan              = 1'b1;
        end else begin
          decide_result = RESULT_NOT_FOUND;
        end
      end

      PH_DRAIN: begin
        decide_scan = ~free_any;
        if (free_any) begin
          decide_write     = 1'b1;
          write_bank       = free_first[1];
          write_slot       = free_first[0];
          write_source     = SRC_DRAIN;
          write_after      = AW_SCAN;
          write_invalidate = 1'b1;
        end
      end

      default: begin
        decide_result = RESULT_DONE;
      end
    endcase

    // kick step: push into the victim slot, victim into the carry register
    if (chain_step) begin
      decide_kick = 1'b1;
      if (searching) begin
        decide_search = 1'b1;
      end else begin
        decide_write      = 1'b1;
        write_bank        = kick_bank;
        write_slot        = victim_slot;
        write_source      = SRC_CARRY;
        write_after       = AW_KICK;
        if (phase == PH_SEARCH) begin
          write_source = SRC_NEW;
        end
        write_carry       = 1'b1;
        write_carry_valid = 1'b1;
      end
    end

    // end of chain: stash the carried entry, or fail after a search
    if (chain_end) begin
      if (stash_free_any) begin
        decide_update       = 1'b1;
        decide_update_write = 1'b1;
        decide_update_index = stash_free_index;
        decide_update_carry = 1'b1;
        decide_result       = RESULT_STASHED;
      end else begin
        decide_result = RESULT_TABLE_FULL;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write word, composed one cycle after the decision
  // ------------------------------------------------------------------

  logic [56:0]  write_entry;
  logic [127:0] composed_word;
  logic [1:0]   composed_encode;

  always_comb begin
    case (rq_source)
      SRC_NEW:   write_entry = {1'b1, new_entry};
      SRC_CARRY: write_entry = {1'b1, pend_entry};
      SRC_DRAIN: write_entry = {1'b1, rq_key, buf_aux};
      default:   write_entry = '0;
    endcase
  end

  // the other slot is written back as read: raw when uncorrectable
  for (genvar slot = 0; slot < 2; slot++) begin : g_compose
    assign composed_word[slot * 64 +: 64] = (rq_slot == slot) ? {7'd0, write_entry} : buf_entry[{rq_bank, 1'(slot)}];
    assign composed_encode[slot]          = (rq_slot == slot) | ~buf_uncorrectable[{rq_bank, 1'(slot)}];
  end

  // ------------------------------------------------------------------
  // State and status
  // ------------------------------------------------------------------

  state_t state_next;
  logic   start;
  logic   clear_done;
  logic   pend_from_grant;
  logic   pend_from_decide;

  assign start            = (state == ST_IDLE) & cmd_start;
  assign clear_done       = (state == ST_CLEAR) & (clear_count == '0);
  assign pend_from_grant  = (state == ST_REQUEST) & granted & rq_write & (rq_stash_invalidate | rq_carry_write);
  assign pend_from_decide = (state == ST_DECIDE) & decide_update;

  always_comb begin
    state_next = state;
    case (state)
      ST_CLEAR: begin
        if (clear_done) begin
          state_next = ST_IDLE;
        end
      end

      ST_REQUEST: begin
        if (granted & rq_write) begin
          case (after_write)
            AW_KICK:  state_next = ST_REQUEST;
            AW_SCAN:  state_next = ST_SCAN;
            default:  state_next = ST_FINISH;
          endcase
        end else if (granted) begin
          state_next = ST_READ;
        end
      end

      ST_READ: begin
        if (capture) begin
          state_next = ST_DECIDE;
        end
      end

      ST_DECIDE: begin
        if (decide_write) begin
          state_next = ST_COMPOSE;
        end else if (decide_search | decide_restart) begin
          state_next = ST_REQUEST;
        end else if (decide_scan) begin
          state_next = ST_SCAN;
        end else begin
          state_next = ST_FINISH;
        end
      end

      ST_COMPOSE: begin
        state_next = ST_REQUEST;
      end

      // stash drain, one index per cycle once the last update has landed
      ST_SCAN: begin
        if (!pend_valid) begin
          if (drain_end) begin
            state_next = ST_FINISH;
          end else if (drain_valid) begin
            state_next = ST_REQUEST;
          end
        end
      end

      ST_FINISH: begin
        state_next = ST_IDLE;
      end

      // idle
      default: begin
        if (cmd_start) begin
          state_next = ST_REQUEST;
        end
      end
    endcase

    // a clear aborts the running command
    if (clear_start) begin
      state_next = ST_CLEAR;
    end
  end

  // eng_busy is low exactly in ST_IDLE, where nothing but cmd_start moves
  // the registers of the engine, so they are clocked on busy or a start.
  logic engine_clk;

  lpm_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (eng_busy | cmd_start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (core_reset) begin
      state       <= ST_PENDING;
      eng_busy    <= 1'b1;
      eng_waiting <= 1'b0;
      eng_result  <= '0;
      eng_kicks   <= '0;
      clearing    <= 1'b0;
      pend_valid  <= 1'b0;
    end else begin
      state       <= state_next;
      eng_waiting <= (state == ST_REQUEST) & ~granted & ~clear_start;
      pend_valid  <= (pend_from_grant | pend_from_decide) & ~clear_start;
      if (clear_start) begin
        eng_busy <= 1'b1;
        clearing <= 1'b1;
      end else if (clear_done) begin
        eng_busy <= 1'b0;
        clearing <= 1'b0;
        if (clear_command) begin
          eng_result <= RESULT_DONE;
        end
      end else if (start) begin
        eng_busy <= 1'b1;
      end else if (state == ST_FINISH) begin
        eng_busy   <= 1'b0;
        eng_result <= final_result;
        if (op == OP_INSERT) begin
          eng_kicks <= step;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Command context
  // ------------------------------------------------------------------

  // A running clear or command overrides whatever is left here, so
  // these registers carry no reset.
  always_ff @(posedge engine_clk) begin
    if (clear_start) begin
      clear_count   <= 8'd1;
      clear_command <= state != ST_PENDING;
    end else if (state == ST_CLEAR) begin
      clear_count <= clear_count + 8'd1;
    end

    case (state)
      ST_REQUEST: begin
        if (granted & rq_write) begin
          if (after_write == AW_KICK) begin
            rq_write  <= 1'b0;
            rq_hashed <= 1'b1;
            phase     <= PH_KICK;
          end
        end
      end

      // The write setup, the kick bank and the victim key are loaded at
      // every decision, to keep the decision logic off their loads. Each
      // is used only by the write or the read that the decision starts.
      // The drain keeps its key, which its write takes.
      ST_DECIDE: begin
        final_result        <= decide_result;
        after_write         <= write_after;
        rq_address          <= buf_address[write_bank];
        rq_slot             <= write_slot;
        rq_source           <= write_source;
        rq_stash_invalidate <= write_invalidate;
        rq_carry_write      <= write_carry;
        rq_carry_valid      <= write_carry_valid;
        rq_index            <= drain_index[INDEX_BITS-1:0];
        if (decide_write) begin
          rq_write  <= 1'b1;
          rq_hashed <= 1'b0;
          rq_raw    <= 1'b0;
          rq_bank   <= write_bank;
        end

        // kick step
        if ((phase == PH_SEARCH) | (phase == PH_KICK)) begin
          kick_bank_last <= kick_bank;
          rq_key         <= buf_key[{kick_bank, victim_slot}];
        end
        if (decide_kick) begin
          step <= step + 1'b1;
        end

        // search step: key read of the victim, nothing written
        if (decide_search) begin
          rq_write  <= 1'b0;
          rq_hashed <= 1'b1;
          phase     <= PH_KICK;
        end

        // search ended in a free slot: the chain is run from the start
        if (decide_restart) begin
          step          <= '0;
          chain_checked <= 1'b1;
          rq_write      <= 1'b0;
          rq_hashed     <= 1'b1;
          rq_key        <= new_entry[55:36];
          phase         <= PH_SEARCH;
        end
        if (phase == PH_DELETE) begin
          drain_index <= '0;
        end
        if (phase == PH_DRAIN) begin
          drain_index <= drain_index + 1'b1;
        end
      end

      // The drain read is set up in every scan cycle, because it is only
      // issued for a valid entry, and an entry's key does not change while
      // its stash update lands. This keeps the entry check off the key load.
      ST_SCAN: begin
        phase     <= PH_DRAIN;
        rq_write  <= 1'b0;
        rq_hashed <= 1'b1;
        rq_raw    <= 1'b0;
        rq_key    <= stash_key;
        if (!pend_valid & !drain_end & !drain_valid) begin
          drain_index <= drain_index + 1'b1;
        end
      end

      // idle
      default: begin
        if (start) begin
          op                  <= cmd_op;
          level               <= cmd_level;
          level_select        <= 4'b0001 << cmd_level;
          limit               <= kick_limit;
          step                <= '0;
          chain_checked       <= 1'b0;
          rq_key              <= cmd_key;
          rq_bank             <= cmd_bank;
          rq_address          <= cmd_address;
          rq_write            <= cmd_op == OP_RAW_WRITE;
          rq_hashed           <= (cmd_op == OP_INSERT) | (cmd_op == OP_DELETE);
          rq_raw              <= cmd_op == OP_RAW_READ;
          rq_stash_invalidate <= 1'b0;
          rq_carry_write      <= 1'b0;
          after_write         <= AW_FINISH;
          final_result        <= RESULT_DONE;
          case (cmd_op)
            OP_INSERT: phase <= PH_SEARCH;
            OP_DELETE: phase <= PH_DELETE;
            default:   phase <= PH_RAW;
          endcase
        end
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Pending stash update
  // ------------------------------------------------------------------

  logic pend_clk;
  logic pend_entry_load;

  always_ff @(posedge engine_clk) begin
    if (pend_from_grant) begin
      pend_stash_write      <= 1'b0;
      pend_stash_invalidate <= rq_stash_invalidate;
      pend_index            <= rq_index;
      pend_carry_write      <= rq_carry_write;
      pend_carry_valid      <= rq_carry_valid;
    end else if (pend_from_decide) begin
      pend_stash_write      <= decide_update_write;
      pend_stash_invalidate <= decide_update_invalidate;
      pend_index            <= decide_update_index;
      pend_carry_write      <= decide_update_carry;
      pend_carry_valid      <= 1'b0;
    end
  end

  // The carry register is loaded only from here, so this register holds
  // the carried entry throughout a chain and serves as its copy. A stash
  // write after a kick keeps it, and one without a kick takes the command
  // entry.
  assign pend_entry_load = pend_from_grant | (pend_from_decide & (step == '0));

  lpm_clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (pend_entry_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    if (pend_from_grant) begin
      pend_entry <= victim;
    end else begin
      pend_entry <= new_entry;
    end
  end

  assign update_valid            = {4{pend_valid}} & level_select;
  assign update_stash_write      = pend_stash_write;
  assign update_stash_invalidate = pend_stash_invalidate;
  assign update_index            = pend_index;
  assign update_carry_write      = pend_carry_write;
  assign update_carry_valid      = pend_carry_valid;
  assign update_entry            = pend_entry;

  // ------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------

  logic entry_clk;
  logic buffer_clk;
  logic word_clk;
  logic word_load;

  lpm_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    new_entry <= {cmd_key, cmd_child_valid, cmd_child, cmd_nh_valid, cmd_next_hop, cmd_prefix_len};
  end

  lpm_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (capture | core_reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buf_entry         <= read_entry;
    buf_uncorrectable <= read_uncorrectable;
    buf_address       <= read_address;
    buf_match         <= read_match;
    buf_stash_hit     <= read_stash_hit;
    buf_index         <= read_index;
    buf_aux           <= read_aux;
  end

  assign word_load = (start & (cmd_op == OP_RAW_WRITE)) | (state == ST_COMPOSE);

  lpm_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (state == ST_IDLE) begin
      rq_word   <= cmd_raw_data;
      rq_encode <= 2'b00;
    end else begin
      rq_word   <= composed_word;
      rq_encode <= composed_encode;
    end
  end

  // Entry j is loaded at every decision of step j, kick or not, to keep
  // the decision logic off the gate enables. Only entries below step are
  // compared, and a kick at step j rewrites entry j.
  for (genvar index = 0; index < KICK_DEPTH; index++) begin : g_path
    logic       path_clk;
    logic [9:0] path_step;

    lpm_clock_gate u_gate_path (
      .clk         (clk),
      .enable      (((state == ST_DECIDE) & (step == 5'(index))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (path_clk)
    );

    always_ff @(posedge path_clk) begin
      path_step <= victim_place;
    end

    assign path[index] = path_step;
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  assign clear_start   = (state == ST_PENDING) | (cmd_start & (cmd_op == OP_CLEAR));
  assign clear_slot    = clear_start | (clearing & (clear_count != '0));
  assign clear_address = clear_start ? 8'd0 : clear_count;
  assign clear_mark    = clear_start | clearing;
  assign eng_clearing  = clearing;

  assign maint_request = (state == ST_REQUEST) ? level_select : 4'b0000;
  assign maint_write   = rq_write;
  assign maint_hashed  = rq_hashed;
  assign maint_raw     = rq_raw;
  assign maint_bank    = rq_bank;
  assign maint_address = rq_address;
  assign maint_key     = rq_key;
  assign maint_word    = rq_word;
  assign maint_encode  = rq_encode;

  assign eng_raw_load  = (state == ST_FINISH) & (op == OP_RAW_READ);
  assign eng_raw_rdata = rq_bank ? {buf_entry[3], buf_entry[2]} : {buf_entry[1], buf_entry[0]};

endmodule
