// ----------------------------------------------------------------------------
// ris_egress.sv  Egress arbiter, ordering stage E3 and output queues
// ----------------------------------------------------------------------------

module ris_egress #(
  parameter int CB_TABLE_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         sch_cmd_valid,
  input  logic         sch_cmd_ready,
  output logic [63:0]  sch_cmd,
  output logic [1:0]   sch_rank_mask,
  output logic         sch_wdata_valid,
  input  logic         sch_wdata_ready,
  output logic [287:0] sch_wdata,

  input  logic [11:0]  rank_state,
  input  logic         quiet,
  input  logic         rec_cmd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  rec_cmd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   rec_mask,
  input  logic         cb_run,
  input  logic [1:0]   cb_rank,
  input  logic         cb_abort,
  input  logic [3:0]   drain_snap,
  output logic         rec_cmd_taken,
  output logic         rec_cmd_sent,
  output logic         egress_empty,
  output logic [3:0]   drain_clear,
  output logic         qpar_err,
  output logic [4:0]   qpar_queue,
  output logic         discard,

  input  logic [31:0]  queue_request,
  input  logic [31:0]  head_entry,
  output logic         queue_grant,
  output logic [4:0]   grant_queue,

  input  logic         cb_read_request,
  input  logic         cb_write_request,
  input  logic [5:0]   cb_write_entry,
  input  logic [5:0]   cb_free_entry,
  input  logic [2:0]   cb_bank,
  input  logic [14:0]  cb_row,
  input  logic [6:0]   cb_col,
  input  logic         cb_live,
  output logic         cb_grant,
  output logic         cb_grant_write,
  output logic         cb_command_done,
  output logic         cb_allocate,
  output logic         hazard_valid,
  output logic         hazard_pair,
  output logic [2:0]   hazard_bank,
  output logic [14:0]  hazard_row,
  output logic [6:0]   hazard_col,

  output logic         burst_read_en,
  output logic [7:0]   burst_read_addr,
  input  logic [287:0] burst_read_data,

  output logic         buffer_free,
  output logic [7:0]   buffer_free_index
);

  localparam logic [2:0] IN_SERVICE      = 3'd0;
  localparam logic [2:0] COPYING         = 3'd3;
  localparam logic [3:0] OUTPUT_CAPACITY = 4'd9;
  localparam logic [7:0] RESERVED_BASE   = 8'(256 - CB_TABLE_DEPTH);
  localparam logic [7:0] COPY_TAG_BASE   = 8'hC0;
  localparam int         QUEUED_WIDTH    = 60;

  typedef enum logic [1:0] {
    KIND_LIVE,
    KIND_COPY_READ,
    KIND_COPY_WRITE,
    KIND_RECOVERY
  } kind_t;

  typedef struct packed {
    logic [15:0] mrs;
    logic [3:0]  code;
    logic [7:0]  tag;
    logic [6:0]  col;
    logic [14:0] row;
    logic [2:0]  bank;
    logic [1:0]  rank;
    logic [1:0]  op;
  } command_t;

  typedef struct packed {
    logic [1:0] mask;
    logic       parity;
    command_t   command;
  } queued_t;

  logic [3:0][2:0] state;

  // arbiter
  logic [3:0]      command_pending;
  logic [3:0]      burst_pending;
  logic [3:0]      command_pending_next;
  logic [3:0]      burst_pending_next;
  logic            command_credit;
  logic            burst_credit;
  logic            live_open;
  logic            recovery_hold;
  logic            recovery_request;
  logic            copy_request;
  logic            copy_write_ready;
  logic            copy_last_write;
  logic [2:0]      copy_history;
  logic [32:0]     requests;
  logic [32:0]     round_robin_mask;
  logic            masked_found;
  logic [5:0]      masked_index;
  logic            any_found;
  logic [5:0]      any_index;
  logic [5:0]      winner;
  logic            rotate_grant;
  logic            grant_any;
  logic            burst_grant;
  kind_t           grant_kind;

  // pipeline
  logic            g_valid;
  kind_t           g_kind;
  logic [4:0]      g_queue;
  logic            c_valid;
  kind_t           c_kind;
  logic [4:0]      c_queue;

  // E3
  logic [1:0]      live_rank;
  logic [1:0]      partner_rank;
  logic [2:0]      own_state;
  logic [2:0]      partner_state;
  logic            own_in_service;
  logic            own_writable;
  logic            partner_writable;
  logic            entry_error;
  logic            entry_write;
  logic            live_target_own;
  logic            live_discard;
  logic            live_rank_bit;
  logic [1:0]      live_mask;
  logic            copy_ok;
  logic            copy_write;
  logic [1:0]      copy_target;
  command_t        live_command;
  command_t        copy_command;
  command_t        recovery_command;
  command_t        next_command;
  logic [1:0]      next_mask;
  logic            issue;
  logic            carries_burst;

  logic            e3_valid;
  command_t        e3_command;
  logic [1:0]      e3_mask;
  logic            e3_burst;
  logic            e3_drop;
  logic            e3_release;
  logic            burst_keep;

  // output
  queued_t         queued_in;
  queued_t         queued_out;
  logic            last_command_valid;
  logic            command_ready_seen;
  logic            last_burst_valid;
  logic            burst_ready_seen;
  logic            last_maintenance;
  logic [3:0]      last_ranks;
  logic            accepted_command;
  logic            accepted_burst;
  logic [3:0]      e3_ranks;
  logic [3:0]      out_ranks;
  logic [3:0]      accepted_ranks;
  logic [3:0][3:0] outstanding;
  logic [3:0][3:0] outstanding_next;
  logic [3:0][3:0] remaining;
  logic [3:0][3:0] remaining_next;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      state[rank] = rank_state[3*rank +: 3];
    end
  end

  // ----------------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------------

  // A grant needs room in the output queues for every command and burst
  // already granted, so no SRAM read ever waits for a scheduler ready.
  // A ready copy-back read and a ready copy-back write take the copy-back
  // slot in turn, so that the walk advances one address in eight cycles.
  always_comb begin
    command_credit   = command_pending < OUTPUT_CAPACITY;
    burst_credit     = burst_pending < OUTPUT_CAPACITY;
    live_open        = ~quiet & command_credit & burst_credit;
    recovery_request = rec_cmd_valid & ~recovery_hold & command_credit;
    copy_write_ready = cb_write_request & burst_credit;
    cb_grant_write   = copy_write_ready & ~(cb_read_request & copy_last_write);
    copy_request     = (cb_read_request | copy_write_ready)
                     & ~quiet
                     & (copy_history == 3'b000)
                     & command_credit;
    requests         = {copy_request, queue_request & {32{live_open}}};
  end

  ris_priority_encoder #(
    .WIDTH       (33),
    .INDEX_WIDTH (6)
  ) masked_search (
    .request (requests & round_robin_mask),
    .found   (masked_found),
    .index   (masked_index)
  );

  ris_priority_encoder #(
    .WIDTH       (33),
    .INDEX_WIDTH (6)
  ) any_search (
    .request (requests),
    .found   (any_found),
    .index   (any_index)
  );

  always_comb begin
    // Copy-back takes its one slot in four ahead of the queues, so that it
    // still progresses when every queue has work.
    if (copy_request) begin
      winner = 6'd32;
    end else if (masked_found) begin
      winner = masked_index;
    end else begin
      winner = any_index;
    end
    rotate_grant = any_found & ~recovery_request;
    queue_grant  = rotate_grant & ~winner[5];
    grant_queue  = winner[4:0];
    cb_grant     = rotate_grant & winner[5];
    grant_any    = recovery_request | rotate_grant;
    burst_grant  = queue_grant | (cb_grant & cb_grant_write);
    if (recovery_request) begin
      grant_kind = KIND_RECOVERY;
    end else if (queue_grant) begin
      grant_kind = KIND_LIVE;
    end else if (cb_grant_write) begin
      grant_kind = KIND_COPY_WRITE;
    end else begin
      grant_kind = KIND_COPY_READ;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin_mask <= '0;
      copy_history     <= 3'b000;
      copy_last_write  <= 1'b0;
      recovery_hold    <= 1'b0;
      g_valid          <= 1'b0;
      c_valid          <= 1'b0;
    end else begin
      if (queue_grant) begin
        for (int requester = 0; requester < 33; requester++) begin
          round_robin_mask[requester] <= 6'(requester) > winner;
        end
      end
      copy_history  <= {copy_history[1:0], cb_grant};
      if (cb_grant) begin
        copy_last_write <= cb_grant_write;
      end
      recovery_hold <= recovery_request | (recovery_hold & ~rec_cmd_taken);
      g_valid       <= grant_any;
      c_valid       <= g_valid;
    end
  end

  // grant and capture stages
  always_ff @(posedge clk) begin
    g_kind  <= grant_kind;
    g_queue <= grant_queue;
    c_kind  <= g_kind;
    c_queue <= g_queue;
  end

  // ----------------------------------------------------------------------------
  // E3 ordering stage
  // ----------------------------------------------------------------------------

  // Rank remap, masks, discard, entry parity, table allocation and the hazard
  // compare all use the rank states of this one cycle.
  always_comb begin
    live_rank        = c_queue[4:3];
    partner_rank     = {c_queue[4], ~c_queue[3]};
    own_state        = state[live_rank];
    partner_state    = state[partner_rank];
    own_in_service   = own_state == IN_SERVICE;
    own_writable     = own_in_service | (own_state == COPYING);
    partner_writable = (partner_state == IN_SERVICE) | (partner_state == COPYING);
    entry_error      = ^head_entry;
    entry_write      = head_entry[30];
    live_target_own  = entry_write ? own_writable : own_in_service;
    live_discard     = ~live_target_own & ~partner_writable;
    live_rank_bit    = live_target_own ? live_rank[0] : ~live_rank[0];

    live_mask = 2'b00;
    if (entry_write) begin
      live_mask[live_rank[0]]  = own_writable;
      live_mask[~live_rank[0]] = partner_writable;
    end else begin
      live_mask[live_rank_bit] = 1'b1;
    end

    live_command.op   = {1'b0, entry_write};
    live_command.rank = {live_rank[1], live_rank_bit};
    live_command.bank = c_queue[2:0];
    live_command.row  = head_entry[14:0];
    live_command.col  = head_entry[21:15];
    live_command.tag  = entry_write ? 8'd0 : head_entry[29:22];
    live_command.code = 4'd0;
    live_command.mrs  = 16'd0;
  end

  // copy-back reads go to the partner, copy-back writes to the rank rebuilt
  always_comb begin
    copy_ok           = cb_run & ~cb_abort & (state[cb_rank] == COPYING) & cb_live;
    copy_write        = c_kind == KIND_COPY_WRITE;
    copy_target       = copy_write ? cb_rank : {cb_rank[1], ~cb_rank[0]};
    copy_command.op   = {1'b0, copy_write};
    copy_command.rank = copy_target;
    copy_command.bank = cb_bank;
    copy_command.row  = cb_row;
    copy_command.col  = cb_col;
    copy_command.tag  = copy_write ? 8'd0 : COPY_TAG_BASE | {2'b00, cb_free_entry};
    copy_command.code = 4'd0;
    copy_command.mrs  = 16'd0;

    recovery_command.op   = rec_cmd[1:0];
    recovery_command.rank = rec_cmd[3:2];
    recovery_command.bank = rec_cmd[6:4];
    recovery_command.row  = rec_cmd[21:7];
    recovery_command.col  = rec_cmd[28:22];
    recovery_command.tag  = rec_cmd[36:29];
    recovery_command.code = rec_cmd[41:38];
    recovery_command.mrs  = rec_cmd[63:48];
  end

  always_comb begin
    case (c_kind)
      KIND_LIVE: begin
        next_command  = live_command;
        next_mask     = live_mask;
        issue         = ~entry_error & ~live_discard;
        carries_burst = entry_write;
      end
      KIND_COPY_READ: begin
        next_command  = copy_command;
        next_mask     = copy_target[0] ? 2'b10 : 2'b01;
        issue         = copy_ok;
        carries_burst = 1'b0;
      end
      KIND_COPY_WRITE: begin
        next_command  = copy_command;
        next_mask     = copy_target[0] ? 2'b10 : 2'b01;
        issue         = copy_ok;
        carries_burst = 1'b1;
      end
      default: begin
        next_command  = recovery_command;
        next_mask     = rec_mask;
        issue         = 1'b1;
        carries_burst = 1'b0;
      end
    endcase

    cb_command_done = c_valid & ((c_kind == KIND_COPY_READ) | copy_write);
    cb_allocate     = c_valid & (c_kind == KIND_COPY_READ) & copy_ok;
    hazard_valid    = c_valid & (c_kind == KIND_LIVE) & ~entry_error & entry_write & ~live_discard;
    hazard_pair     = c_queue[4];
    hazard_bank     = c_queue[2:0];
    hazard_row      = head_entry[14:0];
    hazard_col      = head_entry[21:15];
    burst_read_en   = c_valid & (((c_kind == KIND_LIVE) & entry_write) | copy_write);
    burst_read_addr = copy_write ? RESERVED_BASE + {2'b00, cb_write_entry} : head_entry[29:22];
  end

  always_ff @(posedge clk) begin
    e3_command        <= next_command;
    e3_mask           <= next_mask;
    buffer_free_index <= head_entry[29:22];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid      <= 1'b0;
      e3_burst      <= 1'b0;
      e3_drop       <= 1'b0;
      e3_release    <= 1'b0;
      burst_keep    <= 1'b0;
      buffer_free   <= 1'b0;
      discard       <= 1'b0;
      qpar_err      <= 1'b0;
      qpar_queue    <= 5'd0;
      rec_cmd_taken <= 1'b0;
    end else begin
      e3_valid      <= c_valid & issue;
      e3_burst      <= c_valid & issue & carries_burst;
      e3_drop       <= c_valid & ~issue;
      e3_release    <= c_valid & ((c_kind == KIND_LIVE) | copy_write) & ~(issue & carries_burst);
      burst_keep    <= e3_burst;
      buffer_free   <= c_valid & (c_kind == KIND_LIVE) & ~entry_error & entry_write;
      discard       <= c_valid & (c_kind == KIND_LIVE) & ~entry_error & live_discard;
      qpar_err      <= c_valid & (c_kind == KIND_LIVE) & entry_error;
      if (c_valid & (c_kind == KIND_LIVE) & entry_error) begin
        qpar_queue <= c_queue;
      end
      rec_cmd_taken <= c_valid & (c_kind == KIND_RECOVERY);
    end
  end

  // ----------------------------------------------------------------------------
  // Output queues
  // ----------------------------------------------------------------------------

  always_comb begin
    queued_in.command = e3_command;
    queued_in.mask    = e3_mask;
    queued_in.parity  = ^{e3_command.tag, e3_command.col, e3_command.row,
                          e3_command.bank, e3_command.rank, e3_command.op};
  end

  ris_output_queue #(
    .WIDTH (QUEUED_WIDTH)
  ) command_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (e3_valid),
    .in_data   (queued_in),
    .out_ready (sch_cmd_ready),
    .out_valid (sch_cmd_valid),
    .out_data  (queued_out)
  );

  ris_output_queue #(
    .WIDTH (288)
  ) burst_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (burst_keep),
    .in_data   (burst_read_data),
    .out_ready (sch_wdata_ready),
    .out_valid (sch_wdata_valid),
    .out_data  (sch_wdata)
  );

  always_comb begin
    sch_cmd[1:0]   = queued_out.command.op;
    sch_cmd[3:2]   = queued_out.command.rank;
    sch_cmd[6:4]   = queued_out.command.bank;
    sch_cmd[21:7]  = queued_out.command.row;
    sch_cmd[28:22] = queued_out.command.col;
    sch_cmd[36:29] = queued_out.command.tag;
    sch_cmd[37]    = queued_out.parity;
    sch_cmd[41:38] = queued_out.command.code;
    sch_cmd[47:42] = 6'd0;
    sch_cmd[63:48] = queued_out.command.mrs;
    sch_rank_mask  = queued_out.mask;
  end

  // ----------------------------------------------------------------------------
  // Credits, drain counts and status
  // ----------------------------------------------------------------------------

  // Accepted transfers are counted one cycle late from registered copies of
  // the readies, which only delays the return of credit.
  always_comb begin
    accepted_command = last_command_valid & command_ready_seen;
    accepted_burst   = last_burst_valid & burst_ready_seen;
    accepted_ranks   = accepted_command ? last_ranks : 4'd0;

    command_pending_next = command_pending
                         + {3'd0, grant_any}
                         - {3'd0, e3_drop}
                         - {3'd0, accepted_command};
    burst_pending_next   = burst_pending
                         + {3'd0, burst_grant}
                         - {3'd0, e3_release}
                         - {3'd0, accepted_burst};

    e3_ranks  = 4'd0;
    out_ranks = 4'd0;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      e3_ranks[{e3_command.rank[1], 1'(bit_index)}]  = e3_valid & e3_mask[bit_index];
      out_ranks[{queued_out.command.rank[1], 1'(bit_index)}] = sch_cmd_valid & queued_out.mask[bit_index];
    end

    for (int rank = 0; rank < 4; rank++) begin
      outstanding_next[rank] = outstanding[rank]
                             + {3'd0, e3_ranks[rank]}
                             - {3'd0, accepted_ranks[rank]};
      if (drain_snap[rank]) begin
        remaining_next[rank] = outstanding_next[rank];
      end else if ((remaining[rank] != 4'd0) & accepted_ranks[rank]) begin
        remaining_next[rank] = remaining[rank] - 4'd1;
      end else begin
        remaining_next[rank] = remaining[rank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending    <= 4'd0;
      burst_pending      <= 4'd0;
      last_command_valid <= 1'b0;
      command_ready_seen <= 1'b0;
      last_burst_valid   <= 1'b0;
      burst_ready_seen   <= 1'b0;
      last_maintenance   <= 1'b0;
      last_ranks         <= 4'd0;
      outstanding        <= '0;
      remaining          <= '0;
      drain_clear        <= 4'hF;
      egress_empty       <= 1'b1;
      rec_cmd_sent       <= 1'b0;
    end else begin
      command_pending    <= command_pending_next;
      burst_pending      <= burst_pending_next;
      last_command_valid <= sch_cmd_valid;
      command_ready_seen <= sch_cmd_ready;
      last_burst_valid   <= sch_wdata_valid;
      burst_ready_seen   <= sch_wdata_ready;
      last_maintenance   <= queued_out.command.op == 2'd2;
      last_ranks         <= out_ranks;
      outstanding        <= outstanding_next;
      remaining          <= remaining_next;
      for (int rank = 0; rank < 4; rank++) begin
        drain_clear[rank] <= remaining_next[rank] == 4'd0;
      end
      egress_empty       <= (command_pending_next == 4'd0) & (burst_pending_next == 4'd0);
      rec_cmd_sent       <= accepted_command & last_maintenance;
    end
  end

endmodule
