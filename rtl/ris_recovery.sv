// ----------------------------------------------------------------------------
// ris_recovery.sv  Rank state table and recovery sequencer
// ----------------------------------------------------------------------------

module ris_recovery (
  input  logic           clk,
  input  logic           rst_n,

  // rank health
  input  logic [3:0]     fe_rank_fault,
  input  logic [3:0]     pwr_good,

  // DFI, PHY training and supply
  output logic           dfi_init_start,
  input  logic           dfi_init_complete,
  output logic           dfi_ctrlupd_req,
  input  logic           dfi_ctrlupd_ack,
  output logic [3:0]     dfi_reset_n,
  output logic           phy_trn_valid,
  input  logic           phy_trn_ready,
  output logic [9:0]     phy_trn_addr,
  output logic [31:0]    phy_trn_data,
  output logic [3:0]     pwr_en,

  // datapath
  output logic [11:0]    rank_state,
  output logic           quiet,
  output logic           rec_cmd_valid,
  output logic [63:0]    rec_cmd,
  output logic [1:0]     rec_mask,
  input  logic           rec_cmd_taken,
  input  logic           rec_cmd_sent,
  input  logic           egress_empty,
  output logic           cb_run,
  output logic [1:0]     cb_rank,
  output logic           cb_abort,
  input  logic           cb_done,
  input  logic           cb_timeout,
  input  logic           cb_busy,
  output logic [3:0]     drain_snap,
  input  logic [3:0]     drain_clear,

  // timer settings
  input  logic [23:0]    drain_time,
  input  logic [23:0]    offline_wait,
  input  logic [23:0]    pgood_timeout,
  input  logic [23:0]    off_time,
  input  logic [23:0]    reset_time,
  input  logic [23:0]    cke_time,
  input  logic [23:0]    mrs_gap,
  input  logic [23:0]    quiet_time,
  input  logic [23:0]    init_timeout,
  input  logic [23:0]    zqinit_time,
  input  logic [23:0]    ctrlupd_min,
  input  logic [23:0]    ctrlupd_max,
  input  logic [23:0]    trn_timeout,
  input  logic [23:0]    window_limit,

  // shadows and software requests
  input  logic [255:0]   mr_shadow,
  input  logic [1151:0]  train_code,
  input  logic [4:0]     control_data,
  output logic           rank_valid_ok,
  input  logic           rank_valid_apply,
  output logic           restart_ok,
  input  logic           restart_apply,

  // status and events
  output logic           seq_busy,
  output logic [1:0]     seq_rank,
  output logic           window_open,
  output logic           done_event,
  output logic [3:0]     lost_event
);

  // ----------------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------------

  localparam logic [2:0] IN_SERVICE = 3'd0;
  localparam logic [2:0] PARKED     = 3'd1;
  localparam logic [2:0] STEERED    = 3'd2;
  localparam logic [2:0] COPYING    = 3'd3;
  localparam logic [2:0] LOST       = 3'd4;

  localparam logic [3:0] CODE_RANK_OFFLINE    = 4'd0;
  localparam logic [3:0] CODE_CKE_EXIT        = 4'd1;
  localparam logic [3:0] CODE_MRS             = 4'd2;
  localparam logic [3:0] CODE_ZQCL            = 4'd3;
  localparam logic [3:0] CODE_REFRESH_HOLD    = 4'd4;
  localparam logic [3:0] CODE_REFRESH_RELEASE = 4'd5;

  typedef enum logic [4:0] {
    SEQ_IDLE,
    SEQ_OFFLINE_ISSUE,
    SEQ_OFFLINE_DRAIN,
    SEQ_OFFLINE_WAIT,
    SEQ_POWER_FALL,
    SEQ_POWER_OFF,
    SEQ_POWER_RISE,
    SEQ_RESET_WAIT,
    SEQ_CKE_WAIT,
    SEQ_CKE_ISSUE,
    SEQ_MRS_ISSUE,
    SEQ_MRS_GAP,
    SEQ_HOLD_ISSUE,
    SEQ_HOLD_DRAIN,
    SEQ_QUIET_WAIT,
    SEQ_INIT_FALL,
    SEQ_INIT_RISE,
    SEQ_ZQ_ISSUE,
    SEQ_ZQ_DRAIN,
    SEQ_ZQ_WAIT,
    SEQ_TRAIN_LOAD,
    SEQ_TRAIN_WAIT,
    SEQ_CTRLUPD,
    SEQ_RELEASE_ISSUE,
    SEQ_RELEASE_DRAIN,
    SEQ_ENTER,
    SEQ_CLOSE
  } seq_state_t;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_SETTLE,
    DRAIN_CLEAR,
    DRAIN_COUNT
  } drain_phase_t;

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  logic [3:0][2:0]  state;
  logic [3:0][2:0]  state_next;
  logic [3:0]       fault;
  logic [3:0]       start_drain;
  logic [3:0]       drain_done;
  logic [1:0]       pair_dead;
  logic [1:0]       pair_fault;
  logic [3:0]       pending;
  logic [1:0]       pair_pending;
  logic [1:0]       pair_first;
  logic [1:0]       pair_drained;
  logic [1:0]       pair_busy;
  logic [3:0]       power_cycle;
  logic [3:0]       copying_next;
  logic [2:0]       restart_state;
  logic [2:0]       partner_state;

  logic [3:0]       fault_sample;
  logic [3:0]       fault_last;
  logic [3:0]       power_good;
  logic [3:0]       power_good_last;
  logic             init_complete;
  logic             ctrlupd_ack;
  logic             training_accepted;

  seq_state_t       seq_state;
  logic             seq_pair;
  logic             seq_second;
  logic             seq_ending;
  logic [23:0]      timer;
  logic             timer_zero;
  logic             window_expired;
  logic [1:0]       mrs_step;
  logic [3:0]       lane;
  logic [3:0]       outstanding;
  logic             window_counting;
  logic [23:0]      window_timer;
  logic             seq_timeout;
  logic             seq_abandon;
  logic             copy_enter;
  logic             pair_finish;
  logic             power_off_step;
  logic [3:0]       waiting;
  logic [1:0]       pick_rank;
  logic             pick_pair;
  logic             seq_power_good;
  logic             seq_fault;
  logic [1:0]       mrs_number;
  logic [15:0]      mrs_value;
  logic [127:0]     lane_choice;
  logic [31:0]      lane_code;

  assign rank_state = state;

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  ris_sync #(
    .WIDTH (4)
  ) power_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_good),
    .q     (power_good)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_sample      <= '0;
      fault_last        <= '0;
      power_good_last   <= '0;
      init_complete     <= 1'b0;
      ctrlupd_ack       <= 1'b0;
      training_accepted <= 1'b0;
    end else begin
      fault_sample      <= fe_rank_fault;
      fault_last        <= fault_sample;
      power_good_last   <= power_good;
      init_complete     <= dfi_init_complete;
      ctrlupd_ack       <= dfi_ctrlupd_ack;
      training_accepted <= phy_trn_valid & phy_trn_ready;
    end
  end

  // A fall of power good counts only outside the rank's own power cycle.
  assign fault = (fault_sample & ~fault_last) | (power_good_last & ~power_good & ~power_cycle);

  assign pair_fault[0] = fault[0] | fault[1];
  assign pair_fault[1] = fault[2] | fault[3];

  // ----------------------------------------------------------------------------
  // Sequencer events seen by the state table
  // ----------------------------------------------------------------------------

  // Register the rank selects so that no select of seq_rank sits in front of
  // the timer. While idle, seq_fault takes the pair of the rank being picked,
  // because seq_rank still names the last run's pair in the cycle that loads
  // it, so a fault in the cycle that starts a run abandons it. seq_power_good
  // is first read in SEQ_POWER_FALL, long after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_fault      <= 1'b0;
      seq_power_good <= 1'b0;
    end else begin
      seq_fault      <= seq_state == SEQ_IDLE ? pair_fault[pick_rank[1]] : pair_fault[seq_rank[1]];
      seq_power_good <= power_good[seq_rank];
    end
  end

  always_comb begin
    seq_timeout = 1'b0;
    case (seq_state)
      SEQ_POWER_FALL : seq_timeout = seq_power_good & timer_zero;
      SEQ_POWER_RISE : seq_timeout = ~seq_power_good & timer_zero;
      SEQ_INIT_FALL  : seq_timeout = init_complete & timer_zero;
      SEQ_INIT_RISE  : seq_timeout = ~init_complete & timer_zero;
      SEQ_TRAIN_WAIT : seq_timeout = ~training_accepted & timer_zero;
      default        : seq_timeout = 1'b0;
    endcase
    if (window_counting && window_expired) begin
      seq_timeout = 1'b1;
    end
    if (seq_ending || seq_abandon) begin
      seq_timeout = 1'b0;
    end
  end

  // The run ends one cycle after the state table has taken the fault, so a
  // pending abandon also holds back the step 8 and pair-finish hand-overs.
  // The ranks of a pair run are LOST and ignore faults, so a fault of this
  // cycle also holds back the pair finish, and the abandon follows. At step 8
  // entry the state table takes a fault of this cycle itself.
  assign copy_enter     = seq_state == SEQ_ENTER && !cb_run && !cb_busy && !seq_abandon;
  assign pair_finish    = seq_state == SEQ_RELEASE_DRAIN && outstanding == '0 && seq_pair && seq_second && !seq_ending
                          && !seq_abandon && !pair_fault[seq_rank[1]];
  assign power_off_step = seq_state == SEQ_OFFLINE_WAIT && timer_zero && !seq_abandon;

  // Any fault in the pair ends the run. A one-rank run then restarts or the
  // pair dies, and a pair run stops with both ranks LOST.
  assign seq_abandon = seq_state != SEQ_IDLE && !seq_ending && seq_fault;

  // ----------------------------------------------------------------------------
  // Rank state table
  // ----------------------------------------------------------------------------

  always_comb begin
    state_next  = state;
    start_drain = '0;

    for (int r = 0; r < 4; r++) begin
      case (state[r])
        IN_SERVICE: begin
          if (fault[r]) begin
            state_next[r]  = PARKED;
            start_drain[r] = 1'b1;
          end
        end
        PARKED: begin
          if (drain_done[r]) begin
            state_next[r] = STEERED;
          end
        end
        STEERED: begin
          if (fault[r]) begin
            start_drain[r] = 1'b1;
          end else if (copy_enter && seq_rank == 2'(r)) begin
            state_next[r] = COPYING;
          end
        end
        COPYING: begin
          if (fault[r]) begin
            state_next[r]  = STEERED;
            start_drain[r] = 1'b1;
          end else if (cb_run && cb_rank == 2'(r) && cb_done) begin
            state_next[r] = IN_SERVICE;
          end else if (cb_run && cb_rank == 2'(r) && cb_timeout) begin
            state_next[r] = LOST;
          end
        end
        default: begin
          if (rank_valid_apply && control_data[r]) begin
            state_next[r] = IN_SERVICE;
          end
          // A restart drains what was sent to the rank before it goes offline.
          if (restart_apply && control_data[1:0] == 2'(r)) begin
            start_drain[r] = 1'b1;
          end
          if (restart_apply && !control_data[4] && control_data[1:0] == 2'(r)) begin
            state_next[r] = STEERED;
          end
          if (pair_finish && seq_rank[1] == r[1]) begin
            state_next[r] = IN_SERVICE;
          end
        end
      endcase

      if (seq_timeout && !seq_pair && seq_rank == 2'(r)) begin
        state_next[r]  = LOST;
        start_drain[r] = 1'b0;
      end
    end

    // pair rule on the next state
    for (int k = 0; k < 2; k++) begin
      pair_dead[k] = ((fault[2*k] && state[2*k] != LOST) || (fault[2*k+1] && state[2*k+1] != LOST))
                     && state_next[2*k] != IN_SERVICE
                     && state_next[2*k+1] != IN_SERVICE;
      if (pair_dead[k]) begin
        state_next[2*k]    = LOST;
        state_next[2*k+1]  = LOST;
        start_drain[2*k]   = 1'b0;
        start_drain[2*k+1] = 1'b0;
      end
    end

    for (int r = 0; r < 4; r++) begin
      copying_next[r] = state_next[r] == COPYING;
    end
  end

  // waiting ranks, lowest first
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      waiting[r] = pending[r] || (pair_pending[r/2] && pair_drained[r/2] && pair_first[r/2] == r[0]);
    end
    pick_rank = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (waiting[r]) begin
        pick_rank = 2'(r);
      end
    end
    pick_pair = pair_pending[pick_rank[1]] && pair_drained[pick_rank[1]] && pair_first[pick_rank[1]] == pick_rank[0];
  end

  // software requests
  assign restart_state = state[control_data[1:0]];
  assign partner_state = state[control_data[1:0] ^ 2'd1];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pair_busy[k] = pair_pending[k] || (seq_pair && seq_rank[1] == k[0]);
    end
    rank_valid_ok = 1'b1;
    for (int r = 0; r < 4; r++) begin
      if (control_data[r] && (state[r] != LOST || pair_busy[r/2])) begin
        rank_valid_ok = 1'b0;
      end
    end
    if (control_data[4]) begin
      restart_ok = restart_state == LOST && partner_state == LOST && !pair_busy[control_data[1]];
    end else begin
      restart_ok = restart_state == LOST && partner_state == IN_SERVICE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= {4{LOST}};
      drain_snap   <= '0;
      pending      <= '0;
      pair_pending <= '0;
      pair_first   <= '0;
      pair_drained <= '0;
      power_cycle  <= '0;
      cb_run       <= 1'b0;
      cb_rank      <= '0;
      cb_abort     <= 1'b0;
      done_event   <= 1'b0;
      lost_event   <= '0;
    end else begin
      state      <= state_next;
      drain_snap <= start_drain;

      // pending and power-cycle flags
      for (int r = 0; r < 4; r++) begin
        if (drain_done[r] && state_next[r] == STEERED && !start_drain[r]) begin
          pending[r] <= 1'b1;
        end
        if (state_next[r] != STEERED || start_drain[r]) begin
          pending[r] <= 1'b0;
        end
        if (seq_state == SEQ_IDLE && waiting[r] && pick_rank == 2'(r)) begin
          pending[r] <= 1'b0;
        end

        if (power_off_step && seq_rank == 2'(r)) begin
          power_cycle[r] <= 1'b1;
        end
        if (state_next[r] == COPYING || state_next[r] == IN_SERVICE) begin
          power_cycle[r] <= 1'b0;
        end

        lost_event[r] <= (state_next[r] == LOST && state[r] != LOST)
                         || pair_dead[r/2]
                         || (seq_abandon && seq_pair && seq_rank[1] == r[1])
                         || (seq_timeout && seq_rank == 2'(r));
      end

      // pair restart requests
      for (int k = 0; k < 2; k++) begin
        if (restart_apply && control_data[4] && control_data[1] == k[0]) begin
          pair_pending[k] <= 1'b1;
          pair_first[k]   <= control_data[0];
          pair_drained[k] <= 1'b0;
        end
        if (drain_done[{k[0], pair_first[k]}]) begin
          pair_drained[k] <= 1'b1;
        end
        if (seq_state == SEQ_IDLE && |waiting && pick_pair && pick_rank[1] == k[0]) begin
          pair_pending[k] <= 1'b0;
        end
      end

      // copy-back control
      cb_run   <= |copying_next;
      cb_abort <= cb_run && !copying_next[cb_rank] && state_next[cb_rank] != IN_SERVICE;
      if (copy_enter) begin
        cb_rank <= seq_rank;
      end
      done_event <= (cb_run && copying_next == '0 && state_next[cb_rank] == IN_SERVICE) || pair_finish;
    end
  end

  // ----------------------------------------------------------------------------
  // Drain wait, one per pair
  // ----------------------------------------------------------------------------

  // drain_clear is ignored for two cycles after a snapshot, until the new count shows.
  for (genvar k = 0; k < 2; k++) begin : pair_drain
    drain_phase_t drain_phase;
    logic         drain_odd;
    logic [23:0]  drain_timer;
    logic [1:0]   drained_rank;

    assign drained_rank      = {1'(k), drain_odd};
    assign drain_done[2*k]   = drain_phase == DRAIN_COUNT && drain_timer == '0 && !drain_odd;
    assign drain_done[2*k+1] = drain_phase == DRAIN_COUNT && drain_timer == '0 && drain_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_phase <= DRAIN_IDLE;
        drain_odd   <= 1'b0;
        drain_timer <= '0;
      end else if (start_drain[2*k] || start_drain[2*k+1]) begin
        drain_phase <= DRAIN_SETTLE;
        drain_odd   <= start_drain[2*k+1];
        drain_timer <= 24'd1;
      end else if (state_next[drained_rank] == LOST && state[drained_rank] != LOST) begin
        drain_phase <= DRAIN_IDLE;
      end else begin
        case (drain_phase)
          DRAIN_SETTLE: begin
            if (drain_timer == '0) begin
              drain_phase <= DRAIN_CLEAR;
            end else begin
              drain_timer <= drain_timer - 24'd1;
            end
          end
          DRAIN_CLEAR: begin
            if (drain_clear[drained_rank]) begin
              drain_phase <= DRAIN_COUNT;
              drain_timer <= drain_time;
            end
          end
          DRAIN_COUNT: begin
            if (drain_timer == '0) begin
              drain_phase <= DRAIN_IDLE;
            end else begin
              drain_timer <= drain_timer - 24'd1;
            end
          end
          default: begin
            drain_phase <= DRAIN_IDLE;
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Recovery command words
  // ----------------------------------------------------------------------------

  // MR2, MR3, MR1, MR0
  assign mrs_number = {~mrs_step[1], mrs_step[1] ^ mrs_step[0]};
  assign mrs_value  = mr_shadow[{seq_rank, mrs_number, 4'd0} +: 16];

  // lane first, then rank, so that no adder sits in front of the wide mux
  for (genvar r = 0; r < 4; r++) begin : rank_lanes
    logic [287:0] codes;

    assign codes                   = train_code[r*288 +: 288];
    assign lane_choice[r*32 +: 32] = codes[{lane, 5'd0} +: 32];
  end

  assign lane_code = lane_choice[{seq_rank, 5'd0} +: 32];

  function automatic logic [63:0] maintenance_word(logic [3:0] code, logic [1:0] rank, logic [2:0] bank,
                                                   logic [15:0] value);
    logic [63:0] word;
    word        = '0;
    word[1:0]   = 2'd2;
    word[3:2]   = rank;
    word[6:4]   = bank;
    word[41:38] = code;
    word[63:48] = value;
    return word;
  endfunction

  function automatic logic [1:0] rank_mask(logic odd);
    return {odd, ~odd};
  endfunction

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  assign seq_busy = seq_state != SEQ_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state       <= SEQ_IDLE;
      seq_rank        <= '0;
      seq_pair        <= 1'b0;
      seq_second      <= 1'b0;
      seq_ending      <= 1'b0;
      timer           <= '0;
      mrs_step        <= '0;
      lane            <= '0;
      outstanding     <= '0;
      window_open     <= 1'b0;
      window_counting <= 1'b0;
      window_timer    <= '0;
      window_expired  <= 1'b0;
      timer_zero      <= 1'b0;
      quiet           <= 1'b0;
      rec_cmd_valid   <= 1'b0;
      rec_cmd         <= '0;
      rec_mask        <= '0;
      dfi_init_start  <= 1'b0;
      dfi_ctrlupd_req <= 1'b0;
      dfi_reset_n     <= '1;
      pwr_en          <= '1;
      phy_trn_valid   <= 1'b0;
      phy_trn_addr    <= '0;
      phy_trn_data    <= '0;
    end else begin

      // handshakes
      if (rec_cmd_taken) begin
        rec_cmd_valid <= 1'b0;
      end
      if (phy_trn_ready) begin
        phy_trn_valid <= 1'b0;
      end
      outstanding <= outstanding + {3'd0, rec_cmd_taken} - {3'd0, rec_cmd_sent};
      if (seq_state == SEQ_CTRLUPD) begin
        timer <= timer + 24'd1;
      end else if (timer != '0) begin
        timer <= timer - 24'd1;
      end
      timer_zero <= timer == '0;

      // Refresh window. WINDOW_LIMIT is counted only for a running recovery,
      // so a hold that passes E3 after an abandon or time-out opens the window
      // without it.
      if (rec_cmd_taken && rec_cmd[41:38] == CODE_REFRESH_HOLD) begin
        window_open     <= 1'b1;
        window_counting <= !seq_ending;
        window_timer    <= window_limit;
        window_expired  <= 1'b0;
      end else if (window_counting && window_timer != '0) begin
        window_timer <= window_timer - 24'd1;
      end else begin
        window_expired <= window_counting;
      end

      if (seq_timeout || seq_abandon) begin
        seq_ending      <= 1'b1;
        seq_pair        <= 1'b0;
        dfi_init_start  <= 1'b0;
        dfi_ctrlupd_req <= 1'b0;
        phy_trn_valid   <= 1'b0;
        window_counting <= 1'b0;
        if (seq_abandon) begin
          pwr_en[seq_rank] <= 1'b1;
        end
        // A release that passes E3 in this cycle is not offered again.
        if (seq_state == SEQ_RELEASE_ISSUE && rec_cmd_taken) begin
          seq_state <= SEQ_RELEASE_DRAIN;
        end else if (seq_state != SEQ_RELEASE_ISSUE && seq_state != SEQ_RELEASE_DRAIN) begin
          seq_state <= SEQ_CLOSE;
        end
      end else begin
        case (seq_state)

          SEQ_IDLE: begin
            if (|waiting) begin
              seq_rank   <= pick_rank;
              seq_pair   <= pick_pair;
              seq_second <= 1'b0;
              seq_ending <= 1'b0;
              seq_state  <= SEQ_OFFLINE_ISSUE;
            end
          end

          // step 1, rank offline then supply off
          SEQ_OFFLINE_ISSUE: begin
            if (!rec_cmd_valid) begin
              rec_cmd_valid <= 1'b1;
              rec_cmd       <= maintenance_word(CODE_RANK_OFFLINE, seq_rank, 3'd0, 16'd0);
              rec_mask      <= rank_mask(seq_rank[0]);
            end
            if (rec_cmd_taken) begin
              seq_state <= SEQ_OFFLINE_DRAIN;
            end
          end

          SEQ_OFFLINE_DRAIN: begin
            if (outstanding == '0) begin
              seq_state  <= SEQ_OFFLINE_WAIT;
              timer      <= offline_wait;
              timer_zero <= 1'b0;
            end
          end

          SEQ_OFFLINE_WAIT: begin
            if (timer_zero) begin
              dfi_reset_n[seq_rank] <= 1'b0;
              pwr_en[seq_rank]      <= 1'b0;
              seq_state             <= SEQ_POWER_FALL;
              timer                 <= pgood_timeout;
              timer_zero            <= 1'b0;
            end
          end

          // steps 2 and 3, power cycle
          SEQ_POWER_FALL: begin
            if (!seq_power_good) begin
              seq_state  <= SEQ_POWER_OFF;
              timer      <= off_time;
              timer_zero <= 1'b0;
            end
          end

          SEQ_POWER_OFF: begin
            if (timer_zero) begin
              pwr_en[seq_rank] <= 1'b1;
              seq_state        <= SEQ_POWER_RISE;
              timer            <= pgood_timeout;
              timer_zero       <= 1'b0;
            end
          end

          SEQ_POWER_RISE: begin
            if (seq_power_good) begin
              seq_state  <= SEQ_RESET_WAIT;
              timer      <= reset_time;
              timer_zero <= 1'b0;
            end
          end

          // step 4, reset release and CKE exit
          SEQ_RESET_WAIT: begin
            if (timer_zero) begin
              dfi_reset_n[seq_rank] <= 1'b1;
              seq_state             <= SEQ_CKE_WAIT;
              timer                 <= cke_time;
              timer_zero            <= 1'b0;
            end
          end

          SEQ_CKE_WAIT: begin
            if (timer_zero) begin
              seq_state <= SEQ_CKE_ISSUE;
            end
          end

          SEQ_CKE_ISSUE: begin
            if (!rec_cmd_valid) begin
              rec_cmd_valid <= 1'b1;
              rec_cmd       <= maintenance_word(CODE_CKE_EXIT, seq_rank, 3'd0, 16'd0);
              rec_mask      <= rank_mask(seq_rank[0]);
            end
            if (rec_cmd_taken) begin
              mrs_step  <= '0;
              seq_state <= SEQ_MRS_ISSUE;
            end
          end

          // step 5, mode registers
          SEQ_MRS_ISSUE: begin
            if (!rec_cmd_valid) begin
              rec_cmd_valid <= 1'b1;
              rec_cmd       <= maintenance_word(CODE_MRS, seq_rank, {1'b0, mrs_number}, mrs_value);
              rec_mask      <= rank_mask(seq_rank[0]);
            end
            if (rec_cmd_taken) begin
              seq_state  <= SEQ_MRS_GAP;
              timer      <= mrs_gap;
              timer_zero <= 1'b0;
            end
          end

          SEQ_MRS_GAP: begin
            if (timer_zero) begin
              mrs_step <= mrs_step + 2'd1;
              if (mrs_step == 2'd3) begin
                quiet     <= 1'b1;
                seq_state <= SEQ_HOLD_ISSUE;
              end else begin
                seq_state <= SEQ_MRS_ISSUE;
              end
            end
          end

          // step 6, quiet window
          SEQ_HOLD_ISSUE: begin
            if (!rec_cmd_valid) begin
              rec_cmd_valid <= 1'b1;
              rec_cmd       <= maintenance_word(CODE_REFRESH_HOLD, 2'd0, 3'd0, 16'd0);
              rec_mask      <= 2'b00;
            end
            if (rec_cmd_taken) begin
              seq_state <= SEQ_HOLD_DRAIN;
            end
          end

          SEQ_HOLD_DRAIN: begin
            if (outstanding == '0 && egress_empty) begin
              seq_state  <= SEQ_QUIET_WAIT;
              timer      <= quiet_time;
              timer_zero <= 1'b0;
            end
          end

          SEQ_QUIET_WAIT: begin
            if (timer_zero) begin
              dfi_init_start <= 1'b1;
              seq_state      <= SEQ_INIT_FALL;
              timer          <= init_timeout;
              timer_zero     <= 1'b0;
            end
          end

          // step 7, DFI init, ZQ, training, control update
          SEQ_INIT_FALL: begin
            if (!init_complete) begin
              seq_state  <= SEQ_INIT_RISE;
              timer      <= init_timeout;
              timer_zero <= 1'b0;
            end
          end

          SEQ_INIT_RISE: begin
            if (init_complete) begin
              dfi_init_start <= 1'b0;
              seq_state      <= SEQ_ZQ_ISSUE;
            end
          end

          SEQ_ZQ_ISSUE: begin
            if (!rec_cmd_valid) begin
              rec_cmd_valid <= 1'b1;
              rec_cmd       <= maintenance_word(CODE_ZQCL, seq_rank, 3'd0, 16'd0);
              rec_mask      <= rank_mask(seq_rank[0]);
            end
            if (rec_cmd_taken) begin
              seq_state <= SEQ_ZQ_DRAIN;
            end
          end

          SEQ_ZQ_DRAIN: begin
            if (outstanding == '0 && egress_empty) begin
              seq_state  <= SEQ_ZQ_WAIT;
              timer      <= zqinit_time;
              timer_zero <= 1'b0;
            end
          end

          SEQ_ZQ_WAIT: begin
            if (timer_zero) begin
              lane      <= '0;
              seq_state <= SEQ_TRAIN_LOAD;
            end
          end

          SEQ_TRAIN_LOAD: begin
            phy_trn_valid <= 1'b1;
            phy_trn_addr  <= {seq_rank, 4'b0000, lane};
            phy_trn_data  <= lane_code;
            seq_state     <= SEQ_TRAIN_WAIT;
            timer         <= trn_timeout;
            timer_zero    <= 1'b0;
          end

          SEQ_TRAIN_WAIT: begin
            if (training_accepted) begin
              lane <= lane + 4'd1;
              if (lane == 4'd8) begin
                dfi_ctrlupd_req <= 1'b1;
                seq_state       <= SEQ_CTRLUPD;
                timer           <= 24'd1;
              end else begin
                seq_state <= SEQ_TRAIN_LOAD;
              end
            end
          end

          // here the timer counts up the cycles that req has been high
          SEQ_CTRLUPD: begin
            if ((timer >= ctrlupd_min && !ctrlupd_ack) || timer >= ctrlupd_max) begin
              dfi_ctrlupd_req <= 1'b0;
              window_counting <= 1'b0;
              seq_state       <= SEQ_RELEASE_ISSUE;
            end
          end

          // window close, shared with the abandon path
          SEQ_RELEASE_ISSUE: begin
            if (!rec_cmd_valid) begin
              rec_cmd_valid <= 1'b1;
              rec_cmd       <= maintenance_word(CODE_REFRESH_RELEASE, 2'd0, 3'd0, 16'd0);
              rec_mask      <= 2'b00;
            end
            if (rec_cmd_taken) begin
              seq_state <= SEQ_RELEASE_DRAIN;
            end
          end

          SEQ_RELEASE_DRAIN: begin
            if (outstanding == '0) begin
              window_open <= 1'b0;
              quiet       <= 1'b0;
              if (seq_ending) begin
                seq_state <= SEQ_IDLE;
              end else if (seq_pair && !seq_second) begin
                seq_rank   <= seq_rank ^ 2'd1;
                seq_second <= 1'b1;
                seq_state  <= SEQ_OFFLINE_ISSUE;
              end else if (pair_finish) begin
                seq_pair  <= 1'b0;
                seq_state <= SEQ_IDLE;
              end else if (!seq_pair) begin
                seq_state <= SEQ_ENTER;
              end
            end
          end

          // step 8, wait for the copy-back engine
          SEQ_ENTER: begin
            if (!cb_run && !cb_busy) begin
              seq_state <= SEQ_IDLE;
            end
          end

          // abandoned run, finish any offered command then close the window
          SEQ_CLOSE: begin
            if (!rec_cmd_valid) begin
              if (window_open) begin
                seq_state <= SEQ_RELEASE_ISSUE;
              end else begin
                quiet     <= 1'b0;
                seq_state <= SEQ_IDLE;
              end
            end
          end

          default: begin
            seq_state <= SEQ_IDLE;
          end

        endcase
      end
    end
  end

endmodule
