// ----------------------------------------------------------------------------
// damavand_ris_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module damavand_ris_tb;

  import ris_tb_pkg::*;

  // ----------------------------------------------------------------------------
  // Ports of the design
  // ----------------------------------------------------------------------------

  logic         clk_core;
  logic         rst_core_n;
  logic         pclk;
  logic         presetn;

  logic         fe_cmd_valid;
  logic         fe_cmd_ready;
  logic [63:0]  fe_cmd;
  logic         fe_wdata_valid;
  logic         fe_wdata_ready;
  logic [287:0] fe_wdata;
  logic [3:0]   fe_rank_fault;

  logic         sch_cmd_valid;
  logic         sch_cmd_ready;
  logic [63:0]  sch_cmd;
  logic [1:0]   sch_rank_mask;
  logic         sch_wdata_valid;
  logic         sch_wdata_ready;
  logic [287:0] sch_wdata;

  logic         rtap_valid;
  logic [7:0]   rtap_tag;
  logic [287:0] rtap_data;

  logic         dfi_init_start;
  logic         dfi_init_complete;
  logic         dfi_ctrlupd_req;
  logic         dfi_ctrlupd_ack;
  logic [3:0]   dfi_reset_n;

  logic         phy_trn_valid;
  logic         phy_trn_ready;
  logic [9:0]   phy_trn_addr;
  logic [31:0]  phy_trn_data;

  logic [3:0]   pwr_en;
  logic [3:0]   pwr_good;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  damavand_ris dut (.*);

  // ----------------------------------------------------------------------------
  // Run options, clocks and error count
  // ----------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint pcycle;
  int     error_count;
  bit     bench_live;

  localparam longint OPEN = 64'h7FFF_FFFF_FFFF_FFFF;

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 13.333;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
  end

  initial begin
    clk_core = 1'b0;
    #1;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #3;
    forever #20.0 pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  initial pcycle = 0;
  always @(posedge pclk) pcycle <= pcycle + 1;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ----------------------------------------------------------------------------
  // Knobs
  // ----------------------------------------------------------------------------

  int  cmd_offer_pct;
  int  data_offer_pct;
  int  sch_cmd_ready_pct;
  int  sch_cmd_allow;
  int  sch_hold_code;
  int  sch_wdata_ready_pct;
  int  trn_ready_pct;
  int  tap_delay_min;
  int  tap_delay_max;
  int  tap_noise_pct;
  bit  tap_hold;
  bit  fe_hold;
  bit  data_hold;
  bit  strict_timing;
  bit  spacing_check;

  // commands to these ranks wait at the head of sch_cmd for hold_cycles each
  logic [3:0] hold_ranks;
  int         hold_cycles;
  int         hold_age;

  // stray copy-back tags driven on the read tap
  int  tap_inject [$];

  // generator
  bit  gen_on;
  int  gen_depth;
  int  gen_write_pct;
  int  gen_rank_weight [4];
  int  gen_bank_mask;
  int  gen_row_min;
  int  gen_row_max;
  int  gen_col_max;
  bit  gen_round_robin;
  int  gen_round_robin_next;

  task automatic default_knobs();
    cmd_offer_pct        = 100;
    data_offer_pct       = 100;
    sch_cmd_ready_pct    = 100;
    sch_cmd_allow        = -1;
    sch_hold_code        = -1;
    sch_wdata_ready_pct  = 100;
    trn_ready_pct        = 70;
    tap_delay_min        = 4;
    tap_delay_max        = 30;
    tap_noise_pct        = 10;
    tap_hold             = 1'b0;
    fe_hold              = 1'b0;
    data_hold            = 1'b0;
    strict_timing        = 1'b0;
    spacing_check        = 1'b0;
    hold_ranks           = 4'h0;
    hold_cycles          = 0;
    hold_age             = 0;
    tap_inject.delete();
    gen_on               = 1'b0;
    gen_depth            = 4;
    gen_write_pct        = 50;
    gen_rank_weight      = '{1, 1, 1, 1};
    gen_bank_mask        = 8'hFF;
    gen_row_min          = 0;
    gen_row_max          = 32767;
    gen_col_max          = 127;
    gen_round_robin      = 1'b0;
    gen_round_robin_next = 0;
  endtask

  // ----------------------------------------------------------------------------
  // Front-end items
  // ----------------------------------------------------------------------------

  typedef struct {
    longint       id;
    logic [63:0]  word;
    logic [287:0] burst;
    bit           write;
    bit           bad;
    int           rank;
    int           bank;
    int           row;
    int           col;
    int           tag;
    longint       t_accept;
    bit           must_vanish;
  } item_t;

  item_t        fe_cmd_queue [$];
  logic [287:0] fe_data_queue [$];
  item_t        cmd_presented;
  bit           cmd_presenting;
  bit           data_presenting;
  longint       next_item_id;

  // acceptance record
  longint       write_ids_waiting [$];
  longint       burst_times_waiting [$];
  longint       data_time_of [longint];
  longint       fe_cmd_count;
  longint       fe_burst_count;
  bit           link_error_sent;

  function automatic item_t make_item(bit write, int rank, int bank, int row, int col);
    item_t item;
    item.id          = next_item_id++;
    item.write       = write;
    item.bad         = 1'b0;
    item.rank        = rank;
    item.bank        = bank;
    item.row         = row;
    item.col         = col;
    item.tag         = $urandom_range(FE_TAG_LAST, 0);
    item.word        = fe_command(write ? OP_WRITE : OP_READ, rank, bank, row, col, item.tag,
                                  26'($urandom));
    item.burst       = write ? pattern288({32'($urandom), 32'($urandom)}) : '0;
    item.t_accept    = 0;
    item.must_vanish = 1'b0;
    return item;
  endfunction

  function automatic void push_item(item_t item);
    fe_cmd_queue.push_back(item);
    if (item.write) begin
      fe_data_queue.push_back(item.burst);
    end
  endfunction

  function automatic int pick_rank();
    int total;
    int draw;
    total = 0;
    foreach (gen_rank_weight[r]) total += gen_rank_weight[r];
    draw = $urandom_range(total - 1, 0);
    for (int r = 0; r < 4; r++) begin
      if (draw < gen_rank_weight[r]) return r;
      draw -= gen_rank_weight[r];
    end
    return 0;
  endfunction

  function automatic item_t random_item();
    int  rank;
    int  bank;
    bit  write;
    write = $urandom_range(99, 0) < gen_write_pct;
    if (gen_round_robin) begin
      rank = gen_round_robin_next / 8;
      bank = gen_round_robin_next % 8;
      gen_round_robin_next = (gen_round_robin_next + 1) % 32;
    end else begin
      rank = pick_rank();
      do bank = $urandom_range(7, 0); while (!gen_bank_mask[bank]);
    end
    return make_item(write, rank, bank, $urandom_range(gen_row_max, gen_row_min),
                     $urandom_range(gen_col_max, 0));
  endfunction

  function automatic void flush_front_end();
    fe_cmd_queue.delete();
    fe_data_queue.delete();
    cmd_presenting      = 1'b0;
    data_presenting     = 1'b0;
    fe_cmd_valid        = 1'b0;
    fe_wdata_valid      = 1'b0;
    write_ids_waiting.delete();
    burst_times_waiting.delete();
  endfunction

  function automatic void pair_bursts();
    while (write_ids_waiting.size() > 0 && burst_times_waiting.size() > 0) begin
      data_time_of[write_ids_waiting.pop_front()] = burst_times_waiting.pop_front();
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Reference rank states, as a timeline of changes seen by the ordering stage
  // ----------------------------------------------------------------------------

  typedef struct {
    int     state;
    longint lo;
    longint hi;
  } change_t;

  change_t timeline [4][$];
  int      timeline_floor [4];
  int      ref_state [4];

  function automatic void tl_reset(int state, longint t);
    for (int r = 0; r < 4; r++) begin
      change_t change;
      change.state = state;
      change.lo    = t;
      change.hi    = t;
      timeline[r].delete();
      timeline[r].push_back(change);
      timeline_floor[r] = 0;
      ref_state[r]      = state;
    end
  endfunction

  function automatic void tl_set(int r, int state, longint lo, longint hi);
    change_t change;
    change.state = state;
    change.lo    = lo;
    change.hi    = hi;
    timeline[r].push_back(change);
    ref_state[r] = state;
  endfunction

  function automatic void tl_close(int r, longint hi);
    int last;
    last = timeline[r].size() - 1;
    if (timeline[r][last].hi == OPEN) timeline[r][last].hi = hi;
  endfunction

  // indices of states that may have been in force at some time in [a, b]
  function automatic void tl_candidates(int r, longint a, longint b, ref int found [$],
                                       input bit use_floor = 1'b1);
    int last;
    found.delete();
    last = timeline[r].size() - 1;
    for (int i = use_floor ? timeline_floor[r] : 0; i <= last; i++) begin
      if (timeline[r][i].lo <= b && (i == last || timeline[r][i + 1].hi > a)) begin
        found.push_back(i);
      end
    end
  endfunction

  function automatic bit carries_writes(int state);
    return state == ST_IN_SERVICE || state == ST_COPYING;
  endfunction

  // -1 when the read is discarded
  function automatic int read_target(int r, int own, int partner);
    if (own == ST_IN_SERVICE) return r;
    if (partner == ST_IN_SERVICE) return r ^ 1;
    return -1;
  endfunction

  function automatic logic [1:0] write_mask(int r, int own, int partner);
    logic [1:0] mask;
    mask = '0;
    mask[r & 1]       = carries_writes(own);
    mask[(r ^ 1) & 1] = carries_writes(partner);
    return mask;
  endfunction

  function automatic string state_report(int r, longint a, longint b);
    string text;
    int    found [$];
    text = $sformatf("ordering stage in [%0d, %0d];", a, b);
    for (int k = 0; k < 2; k++) begin
      int rank;
      rank = k == 0 ? r : r ^ 1;
      tl_candidates(rank, a, b, found);
      text = {text, $sformatf(" rank %0d may be", rank)};
      foreach (found[i]) text = {text, $sformatf(" %0d", timeline[rank][found[i]].state)};
      text = {text, ";"};
    end
    return text;
  endfunction

  // Checks the outcome of one live command against the states that may have been in force
  // at its ordering stage. Floors keep the outcomes seen on sch_cmd in order; a discard is
  // only placed by its own pair-bank, so it is judged without them.
  function automatic bit remap_fits(int r, bit write, int target, logic [1:0] mask,
                                    bit discarded, longint a, longint b, bit commit);
    int own [$];
    int partner [$];
    tl_candidates(r, a, b, own, !discarded);
    tl_candidates(r ^ 1, a, b, partner, !discarded);
    foreach (own[i]) begin
      foreach (partner[j]) begin
        int  s_own;
        int  s_partner;
        bit  fits;
        s_own     = timeline[r][own[i]].state;
        s_partner = timeline[r ^ 1][partner[j]].state;
        if (write) begin
          logic [1:0] expected;
          expected = write_mask(r, s_own, s_partner);
          fits = discarded ? (expected == 2'b00) : (expected == mask);
        end else begin
          int expected;
          expected = read_target(r, s_own, s_partner);
          fits = discarded ? (expected < 0) : (expected == target);
        end
        if (fits) begin
          if (commit && !discarded) begin
            timeline_floor[r]     = own[i];
            timeline_floor[r ^ 1] = partner[j];
          end
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit state_possible(int r, int state, longint a, longint b);
    int found [$];
    tl_candidates(r, a, b, found);
    foreach (found[i]) begin
      if (timeline[r][found[i]].state == state) begin
        timeline_floor[r] = found[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault on a set of ranks driven for the edge after cycle t
  function automatic void apply_faults(logic [3:0] faults, longint t);
    int next [4];
    for (int r = 0; r < 4; r++) begin
      next[r] = ref_state[r];
      if (faults[r]) begin
        case (ref_state[r])
          ST_IN_SERVICE: next[r] = ST_PARKED;
          ST_STEERED,
          ST_COPYING:    next[r] = ST_STEERED;
          default:       next[r] = ref_state[r];
        endcase
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      int a;
      int b;
      a = 2 * pair;
      b = a + 1;
      if ((faults[a] || faults[b]) &&
          next[a] != ST_IN_SERVICE && next[b] != ST_IN_SERVICE) begin
        next[a] = ST_LOST;
        next[b] = ST_LOST;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (next[r] != ref_state[r] || (faults[r] && next[r] == ST_STEERED)) begin
        tl_set(r, next[r], t + 1, t + 10);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Scheduler-side memory of the four ranks
  // ----------------------------------------------------------------------------

  logic [287:0] mem_data [longint];
  int           mem_epoch_of [longint];
  int           rank_epoch [4];

  function automatic longint mem_key(int rank, int bank, int row, int col);
    return longint'({rank[1:0], bank[2:0], row[14:0], col[6:0]});
  endfunction

  function automatic logic [287:0] mem_read(int rank, int bank, int row, int col);
    longint key;
    key = mem_key(rank, bank, row, col);
    if (mem_data.exists(key) && mem_epoch_of[key] == rank_epoch[rank]) return mem_data[key];
    if (rank_epoch[rank] == 0) return pattern288({8'hA5, 24'(rank >> 1), 32'(key & 64'h3FFFFFF)});
    return pattern288({8'h5A, 8'(rank), 16'(rank_epoch[rank]), 32'(key & 64'h3FFFFFF)});
  endfunction

  function automatic void mem_write(int rank, int bank, int row, int col, logic [287:0] data);
    longint key;
    key = mem_key(rank, bank, row, col);
    mem_data[key]     = data;
    mem_epoch_of[key] = rank_epoch[rank];
  endfunction

  // ----------------------------------------------------------------------------
  // Scoreboard state
  // ----------------------------------------------------------------------------

  item_t        pb_fifo [16][$];
  logic [287:0] burst_expect [$];
  logic [287:0] burst_arrived [$];
  longint       last_target_t [4];
  bit           offline_rank [4];
  longint       live_out_count;
  longint       discard_seen;
  longint       sch_cmd_count;
  longint       sch_burst_count;
  bit           latency_probe;
  longint       latency_probe_id;
  longint       latency_probe_value;
  longint       latency_probe_t;
  longint       last_sch_burst_t;

  // copy-back table as seen at the ports
  typedef struct {
    bit           busy;
    bit           aborted;
    int           rank;
    int           bank;
    int           row;
    int           col;
    logic [287:0] data;
    bit           tap_done;
    bit           stale;
    longint       t_read;
  } entry_t;

  entry_t cb_entry [TABLE_MAX];
  int     walk_rank;
  int     walk_row;
  int     walk_bank;
  int     walk_col;
  bit     walk_issued_all;
  bit     walk_aborted;
  int     cb_last_row;
  int     cb_last_col;
  longint last_cb_t;
  longint last_cb_read_t;
  longint cb_command_count;
  longint cb_read_count;
  longint cb_write_count;
  int     cb_table_seen;
  longint stale_marks;
  longint stale_drops;
  longint other_pair_hits;
  int     copy_done_count [4];
  bit     copy_forbidden;
  int     last_cb_bank;
  int     last_cb_row;
  int     last_cb_col;
  bit     hazard_on;

  // read-tap returns owed by the scheduler
  typedef struct {
    longint       due;
    int           entry;
    longint       t_read;
    logic [287:0] data;
  } tap_t;

  tap_t   tap_pending [$];

  function automatic int cb_outstanding();
    int count;
    count = 0;
    foreach (cb_entry[e]) begin
      if (cb_entry[e].busy && !cb_entry[e].aborted &&
          !(cb_entry[e].stale && cb_entry[e].tap_done)) count++;
    end
    return count;
  endfunction

  function automatic void scoreboard_reset();
    foreach (pb_fifo[i]) pb_fifo[i].delete();
    burst_expect.delete();
    burst_arrived.delete();
    data_time_of.delete();
    tap_pending.delete();
    foreach (cb_entry[e]) cb_entry[e].busy = 1'b0;
    walk_rank       = -1;
    walk_issued_all = 1'b0;
    walk_aborted    = 1'b0;
    for (int r = 0; r < 4; r++) begin
      offline_rank[r]  = 1'b0;
      last_target_t[r] = -1000000;
    end
    discard_seen    = 0;
    link_error_sent = 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Programmed values
  // ----------------------------------------------------------------------------

  int          timer_value [TIMER_COUNT];
  logic [15:0] mr_shadow [4][4];
  logic [31:0] train_code [4][9];

  // ----------------------------------------------------------------------------
  // Recovery sequence monitor
  // ----------------------------------------------------------------------------

  typedef enum int {
    Q_IDLE, Q_OFFLINE, Q_POWER_OFF, Q_POWER_ON, Q_RESET_HIGH, Q_MRS, Q_HOLD, Q_WINDOW,
    Q_INIT, Q_ZQCL, Q_TRAIN, Q_CTRLUPD, Q_RELEASE
  } step_t;

  step_t  seq_step;
  int     seq_rank;
  int     seq_mrs_count;
  int     seq_lane;
  bit     seq_abort_ok;
  bit     window_open;
  bit     pair_restart;
  int     pair_first;
  bit     pair_first_done;
  longint t_offline;
  longint t_power_off;
  longint t_power_on;
  longint t_reset_high;
  longint t_last_mrs;
  longint t_hold;
  longint t_init_rise;
  longint t_zqcl;
  longint t_ctrlupd_rise;
  longint t_release;
  int     hold_count;
  int     release_count;
  int     seq_started [4];
  int     seq_completed [4];
  int     seq_aborted;
  int     offline_order [$];

  localparam int MRS_ORDER [4] = '{2, 3, 1, 0};

  function automatic void seq_reset();
    seq_step        = Q_IDLE;
    seq_abort_ok    = 1'b0;
    window_open     = 1'b0;
    pair_restart    = 1'b0;
    pair_first_done = 1'b0;
  endfunction

  // the running sequence ended without port events (time-out before the window)
  function automatic void seq_forget();
    seq_step     = Q_IDLE;
    seq_abort_ok = 1'b0;
    window_open  = 1'b0;
  endfunction

  // ----------------------------------------------------------------------------
  // Board supply and PHY models
  // ----------------------------------------------------------------------------

  localparam int SUPPLY_FOLLOW     = 0;
  localparam int SUPPLY_STUCK_HIGH = 1;
  localparam int SUPPLY_NO_RETURN  = 2;

  int     supply_mode [4];
  int     supply_countdown [4];
  int     supply_glitch [4];
  longint t_pgood_fall [4];
  longint t_pgood_rise [4];

  localparam int INIT_NORMAL    = 0;
  localparam int INIT_SILENT    = 1;
  localparam int INIT_NO_RISE   = 2;
  localparam int INIT_SLOW      = 3;

  localparam int ACK_NORMAL     = 0;
  localparam int ACK_NEVER      = 1;
  localparam int ACK_STUCK      = 2;

  int     phy_init_mode;
  int     phy_ack_mode;
  bit     trn_stuck;
  int     init_phase;
  int     init_countdown;
  longint t_init_complete_rise;
  int     ack_phase;
  int     ack_countdown;
  logic [3:0] ack_history;

  // ----------------------------------------------------------------------------
  // Previous samples for edge detection and handshake rules
  // ----------------------------------------------------------------------------

  logic [3:0]   prev_pwr_en;
  logic [3:0]   prev_dfi_reset_n;
  logic         prev_init_start;
  logic         prev_ctrlupd_req;
  bit           cmd_held;
  logic [63:0]  cmd_held_word;
  logic [1:0]   cmd_held_mask;
  bit           wdata_held;
  logic [287:0] wdata_held_data;
  bit           trn_held;
  logic [41:0]  trn_held_word;
  bit           links_must_stop;

  // ----------------------------------------------------------------------------
  // Output command checks
  // ----------------------------------------------------------------------------

  function automatic string word_text(logic [63:0] word, logic [1:0] mask);
    return $sformatf("op %0d rank %0d bank %0d row %h col %h tag %h code %0d value %h mask %b",
                     word[1:0], word[3:2], word[6:4], word[21:7], word[28:22], word[36:29],
                     word[41:38], word[63:48], mask);
  endfunction

  function automatic void note_target(int rank, longint t);
    last_target_t[rank] = t;
    if (offline_rank[rank]) begin
      fail($sformatf("command to rank %0d after its RANK_OFFLINE", rank));
    end
  endfunction

  function automatic void mark_stale(int pair, int bank, int row, int col);
    foreach (cb_entry[e]) begin
      if (cb_entry[e].busy && !cb_entry[e].aborted && cb_entry[e].bank == bank &&
          cb_entry[e].row == row && cb_entry[e].col == col) begin
        if ((cb_entry[e].rank >> 1) == pair) begin
          if (!cb_entry[e].stale) stale_marks++;
          cb_entry[e].stale = 1'b1;
        end else begin
          other_pair_hits++;
        end
      end
    end
  endfunction

  function automatic bit item_matches(item_t item, logic [63:0] word);
    int op;
    op = word[1:0];
    if (op != (item.write ? OP_WRITE : OP_READ)) return 1'b0;
    if (word[6:4] != item.bank[2:0] || word[21:7] != item.row[14:0] ||
        word[28:22] != item.col[6:0]) return 1'b0;
    if (item.write) return word[3] == item.rank[1];
    return word[36:29] == item.tag[7:0] && word[3] == item.rank[1];
  endfunction

  function automatic longint item_e3_low(item_t item);
    longint low;
    low = item.t_accept;
    if (item.write && data_time_of.exists(item.id) && data_time_of[item.id] > low) begin
      low = data_time_of[item.id];
    end
    return low + 2;
  endfunction

  function automatic bit item_discardable(item_t item, longint t);
    if (item.must_vanish) return 1'b1;
    return remap_fits(item.rank, item.write, -1, 2'b00, 1'b1, item_e3_low(item), t, 1'b0);
  endfunction

  function automatic void count_discard(item_t item, longint t);
    if (item.must_vanish) return;
    void'(remap_fits(item.rank, item.write, -1, 2'b00, 1'b1, item_e3_low(item), t, 1'b1));
    discard_seen++;
    if (item.write) data_time_of.delete(item.id);
  endfunction

  function automatic void live_command(logic [63:0] word, logic [1:0] mask, longint t);
    int     pb;
    item_t  item;
    int     target;
    int     found;
    pb = {word[3], word[6:4]};
    forever begin
      if (pb_fifo[pb].size() == 0) begin
        fail($sformatf("unexpected command: %s", word_text(word, mask)));
        return;
      end
      item = pb_fifo[pb][0];
      if (item_matches(item, word)) break;
      if (item_discardable(item, t)) begin
        void'(pb_fifo[pb].pop_front());
        count_discard(item, t);
        continue;
      end
      found = -1;
      foreach (pb_fifo[pb][i]) begin
        if (found < 0 && i > 0 && item_matches(pb_fifo[pb][i], word)) found = i;
      end
      if (found > 0) begin
        fail($sformatf("pair-bank order broken: %s left ahead of item %0d (rank %0d row %h accepted %0d; %s)",
                       word_text(word, mask), item.id, item.rank, item.row, item.t_accept,
                       state_report(item.rank, item_e3_low(item), t)));
        pb_fifo[pb].delete(found);
      end else begin
        fail($sformatf("unexpected command: %s (head item rank %0d row %h)",
                       word_text(word, mask), item.rank, item.row));
      end
      return;
    end
    void'(pb_fifo[pb].pop_front());
    if (item.must_vanish) begin
      fail($sformatf("command with an upset queue entry was issued: %s", word_text(word, mask)));
    end
    live_out_count++;

    // latency probe
    if (latency_probe && item.id == latency_probe_id) begin
      latency_probe_value = t - 1 - item_e3_low(item) + 2;
      latency_probe_t     = t;
      latency_probe       = 1'b0;
    end

    if (item.write) begin
      logic [63:0] expected;
      if (!data_time_of.exists(item.id)) begin
        fail($sformatf("write left before its burst was accepted: %s", word_text(word, mask)));
      end
      // bit 2 names the rank of a one-rank write and the accepted rank of a two-rank write
      expected = sch_expected(OP_WRITE, mask == 2'b01 ? {item.rank[1], 1'b0} :
                                        mask == 2'b10 ? {item.rank[1], 1'b1} : item.rank,
                              item.bank, item.row, item.col, 0, 0, 16'h0);
      if (word != expected) begin
        fail($sformatf("write fields: got %h expected %h (mask %b)", word, expected, mask));
      end
      if (mask == 2'b00) fail("write with an empty rank mask");
      if (!remap_fits(item.rank, 1'b1, -1, mask, 1'b0, item_e3_low(item), t - 1, 1'b1)) begin
        fail($sformatf("write mask %b for rank %0d fits no rank state: %s",
                       mask, item.rank, state_report(item.rank, item_e3_low(item), t - 1)));
      end
      for (int k = 0; k < 2; k++) begin
        if (mask[k]) begin
          note_target({word[3], k[0]}, t);
          mem_write({word[3], k[0]}, item.bank, item.row, item.col, item.burst);
        end
      end
      mark_stale(item.rank >> 1, item.bank, item.row, item.col);
      burst_expect.push_back(item.burst);
      match_bursts();
      data_time_of.delete(item.id);
    end else begin
      logic [63:0] expected;
      target   = word[3:2];
      expected = sch_expected(OP_READ, target, item.bank, item.row, item.col, item.tag, 0, 16'h0);
      if (word != expected) begin
        fail($sformatf("read fields: got %h expected %h", word, expected));
      end
      if (mask != (2'b01 << target[0])) begin
        fail($sformatf("read mask %b for rank %0d", mask, target));
      end
      if (!remap_fits(item.rank, 1'b0, target, mask, 1'b0, item_e3_low(item), t - 1, 1'b1)) begin
        fail($sformatf("read of rank %0d sent to rank %0d, which fits no rank state: %s",
                       item.rank, target, state_report(item.rank, item_e3_low(item), t - 1)));
      end
      // M5: the copy ends only after its last address, so a read of the rank is served by
      // the partner until the last copy-back write has left
      if (walk_rank == item.rank && !walk_aborted && target == item.rank) begin
        fail($sformatf("M5: read of rank %0d served by the rank before its copy-back ended", item.rank));
      end
      note_target(target, t);
    end
  endfunction

  // copy-back read: source rank is the target, rank being rebuilt is its partner
  function automatic void copy_read(logic [63:0] word, logic [1:0] mask, longint t);
    int          e;
    int          source;
    int          rank;
    bit          continuing;
    logic [63:0] expected;
    tap_t        tap;
    e      = int'(word[36:29]) - CB_TAG_BASE;
    source = word[3:2];
    rank   = source ^ 1;
    if (e < 0 || e >= TABLE_MAX) begin
      fail($sformatf("copy-back tag out of range: %s", word_text(word, mask)));
      return;
    end
    if (copy_forbidden) fail($sformatf("copy-back read where none may run: %s", word_text(word, mask)));
    expected = sch_expected(OP_READ, source, word[6:4], word[21:7], word[28:22], word[36:29], 0, 16'h0);
    if (word != expected) fail($sformatf("copy-back read fields: got %h expected %h", word, expected));
    if (mask != (2'b01 << source[0])) fail($sformatf("copy-back read mask %b", mask));
    // After a fault in COPYING, reads that passed the ordering stage before it may still
    // leave and continue the old walk; a new walk starts at the first address.
    continuing = 1'b0;
    if (walk_rank >= 0 && walk_aborted) begin
      if (walk_rank == rank && !walk_issued_all && word[6:4] == walk_bank[2:0] &&
          word[21:7] == walk_row[14:0] && word[28:22] == walk_col[6:0] &&
          (walk_row != 0 || walk_bank != 0 || walk_col != 0)) begin
        continuing = 1'b1;
      end else begin
        walk_rank = -1;
      end
    end
    if (walk_rank < 0) begin
      // M1: no copy starts while a read of an earlier copy is owed on the tap
      if (tap_pending.size() > 0) begin
        fail($sformatf("M1: copy-back of rank %0d started with %0d reads of an earlier copy not yet returned",
                       rank, tap_pending.size()));
      end
      walk_rank       = rank;
      walk_row        = 0;
      walk_bank       = 0;
      walk_col        = 0;
      walk_issued_all = 1'b0;
      walk_aborted    = 1'b0;
      tl_close(rank, t);
      note($sformatf("copy-back of rank %0d from rank %0d starts", rank, source));
    end else if (walk_rank != rank) begin
      fail($sformatf("copy-back read for rank %0d while rank %0d is copied", rank, walk_rank));
      return;
    end
    if (walk_issued_all) begin
      fail("copy-back read after the last address of CB_LIMIT");
    end else if (word[6:4] != walk_bank[2:0] || word[21:7] != walk_row[14:0] ||
                 word[28:22] != walk_col[6:0]) begin
      fail($sformatf("copy-back walk order: got bank %0d row %0d col %0d, expected %0d %0d %0d",
                     word[6:4], word[21:7], word[28:22], walk_bank, walk_row, walk_col));
    end
    if (!state_possible(rank, ST_COPYING, t - 400, t - 1)) begin
      fail($sformatf("copy-back read for rank %0d outside COPYING", rank));
    end

    // walker: row outer, bank, column inner
    if (walk_col < cb_last_col) begin
      walk_col++;
    end else begin
      walk_col = 0;
      if (walk_bank < 7) begin
        walk_bank++;
      end else begin
        walk_bank = 0;
        if (walk_row < cb_last_row) walk_row++;
        else walk_issued_all = 1'b1;
      end
    end

    if (cb_entry[e].busy && !cb_entry[e].aborted && cb_entry[e].tap_done && !cb_entry[e].stale) begin
      fail($sformatf("copy-back write of entry %0d (bank %0d row %0d col %0d) dropped with no later write to its pair",
                     e, cb_entry[e].bank, cb_entry[e].row, cb_entry[e].col));
    end else if (cb_entry[e].busy && !cb_entry[e].aborted && !cb_entry[e].tap_done) begin
      fail($sformatf("table entry %0d reused before its read returned", e));
    end
    cb_entry[e].busy     = 1'b1;
    cb_entry[e].aborted  = continuing;
    cb_entry[e].rank     = rank;
    cb_entry[e].bank     = word[6:4];
    cb_entry[e].row      = word[21:7];
    cb_entry[e].col      = word[28:22];
    cb_entry[e].data     = mem_read(source, word[6:4], word[21:7], word[28:22]);
    cb_entry[e].tap_done = 1'b0;
    cb_entry[e].stale    = 1'b0;
    cb_entry[e].t_read   = t;
    tap.due    = t + $urandom_range(tap_delay_max, tap_delay_min);
    tap.entry  = e;
    tap.t_read = t;
    tap.data   = cb_entry[e].data;
    tap_pending.push_back(tap);
    last_cb_read_t = t;
    last_cb_bank   = word[6:4];
    last_cb_row    = word[21:7];
    last_cb_col    = word[28:22];
    cb_read_count++;
    if (e + 1 > cb_table_seen) cb_table_seen = e + 1;
  endfunction

  function automatic int copy_write_entry(logic [63:0] word, logic [1:0] mask);
    if (word[1:0] != OP_WRITE) return -1;
    if (mask != (2'b01 << word[2])) return -1;
    foreach (cb_entry[e]) begin
      if (cb_entry[e].busy && cb_entry[e].rank == word[3:2] && cb_entry[e].bank == word[6:4] &&
          cb_entry[e].row == word[21:7] && cb_entry[e].col == word[28:22]) return e;
    end
    return -1;
  endfunction

  function automatic void check_walk_complete(longint t);
    int source;
    if (walk_rank < 0 || walk_aborted || !walk_issued_all || cb_outstanding() != 0) return;
    source = walk_rank ^ 1;
    for (int row = 0; row <= cb_last_row; row++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int col = 0; col <= cb_last_col; col++) begin
          if (mem_read(walk_rank, bank, row, col) != mem_read(source, bank, row, col)) begin
            fail($sformatf("rank %0d differs from rank %0d after copy-back at bank %0d row %0d col %0d",
                           walk_rank, source, bank, row, col));
          end
        end
      end
    end
    note($sformatf("copy-back of rank %0d complete", walk_rank));
    tl_set(walk_rank, ST_IN_SERVICE, t - 8, t + 64);
    copy_done_count[walk_rank]++;
    foreach (cb_entry[e]) cb_entry[e].busy = 1'b0;
    walk_rank = -1;
  endfunction

  function automatic void copy_write(int e, logic [63:0] word, logic [1:0] mask, longint t);
    logic [63:0] expected;
    expected = sch_expected(OP_WRITE, word[3:2], word[6:4], word[21:7], word[28:22], 0, 0, 16'h0);
    if (word != expected) fail($sformatf("copy-back write fields: got %h expected %h", word, expected));
    if (!cb_entry[e].tap_done) fail($sformatf("copy-back write of entry %0d before its read returned", e));
    if (cb_entry[e].stale) begin
      fail($sformatf("stale copy-back write of entry %0d to rank %0d bank %0d row %0d col %0d",
                     e, cb_entry[e].rank, cb_entry[e].bank, cb_entry[e].row, cb_entry[e].col));
    end
    if (!state_possible(cb_entry[e].rank, ST_COPYING, t - 400, t - 1)) begin
      fail($sformatf("copy-back write to rank %0d outside COPYING", cb_entry[e].rank));
    end
    note_target(cb_entry[e].rank, t);
    mem_write(cb_entry[e].rank, cb_entry[e].bank, cb_entry[e].row, cb_entry[e].col, cb_entry[e].data);
    burst_expect.push_back(cb_entry[e].data);
    match_bursts();
    cb_entry[e].busy = 1'b0;
    cb_write_count++;
    check_walk_complete(t);
  endfunction

  function automatic void maintenance(logic [63:0] word, logic [1:0] mask, longint t);
    int          code;
    int          rank;
    logic [63:0] expected;
    code = word[41:38];
    rank = word[3:2];
    case (code)
      MC_RANK_OFFLINE, MC_CKE_EXIT, MC_ZQCL: begin
        expected = sch_expected(OP_MAINT, rank, 0, 0, 0, 0, code, 16'h0);
        if (mask != (2'b01 << rank[0])) fail($sformatf("maintenance mask %b: %s", mask, word_text(word, mask)));
      end
      MC_MRS: begin
        expected = sch_expected(OP_MAINT, rank, word[6:4], 0, 0, 0, code, word[63:48]);
        if (mask != (2'b01 << rank[0])) fail($sformatf("MRS mask %b", mask));
        if (word[6] != 1'b0) fail("MRS to a mode register above 3");
      end
      MC_REFRESH_HOLD, MC_REFRESH_RELEASE: begin
        expected = sch_expected(OP_MAINT, 0, 0, 0, 0, 0, code, 16'h0);
        if (mask != 2'b00) fail($sformatf("refresh hold or release with mask %b", mask));
      end
      default: begin
        fail($sformatf("unknown maintenance code: %s", word_text(word, mask)));
        return;
      end
    endcase
    if (word != expected) begin
      fail($sformatf("maintenance fields: got %h expected %h", word, expected));
    end

    case (code)
      MC_RANK_OFFLINE: begin
        if (seq_step != Q_IDLE) begin
          if (seq_abort_ok && rank == seq_rank) begin
            seq_aborted++;
            if (window_open) fail("sequence restarted with the quiet window open");
          end else begin
            fail($sformatf("RANK_OFFLINE for rank %0d while the sequence of rank %0d is at step %s",
                           rank, seq_rank, seq_step.name()));
          end
        end
        if (pair_restart && pair_first_done && rank != (pair_first ^ 1)) begin
          fail("pair restart did not continue with the partner");
        end
        if (t - last_target_t[rank] < timer_value[T_DRAIN] - 1) begin
          fail($sformatf("RANK_OFFLINE for rank %0d only %0d cycles after its last command (DRAIN_TIME %0d)",
                         rank, t - last_target_t[rank], timer_value[T_DRAIN]));
        end
        seq_step        = Q_OFFLINE;
        seq_rank        = rank;
        seq_abort_ok    = 1'b0;
        t_offline       = t;
        offline_rank[rank] = 1'b1;
        seq_started[rank]++;
        offline_order.push_back(rank);
        if (ref_state[rank] == ST_PARKED) ref_state[rank] = ST_STEERED;
        note($sformatf("RANK_OFFLINE rank %0d", rank));

        // supply already off after an earlier time-out
        if (pwr_en[rank] == 1'b0) begin
          if (dfi_reset_n[rank] != 1'b0) fail("supply off with dfi_reset_n high at RANK_OFFLINE");
          seq_step    = Q_POWER_OFF;
          t_power_off = t + timer_value[T_OFFLINE_WAIT];
        end
      end
      MC_CKE_EXIT: begin
        if (seq_step != Q_RESET_HIGH || rank != seq_rank) begin
          fail($sformatf("CKE_EXIT for rank %0d at step %s", rank, seq_step.name()));
        end else begin
          if (t - t_reset_high < timer_value[T_CKE] - 1) begin
            fail($sformatf("CKE_EXIT %0d cycles after dfi_reset_n rose (CKE_TIME %0d)",
                           t - t_reset_high, timer_value[T_CKE]));
          end
          if (strict_timing && t - t_reset_high > timer_value[T_CKE] + 24) begin
            fail($sformatf("CKE_EXIT late: %0d cycles after dfi_reset_n rose", t - t_reset_high));
          end
          seq_step      = Q_MRS;
          seq_mrs_count = 0;
          t_last_mrs    = t;
        end
      end
      MC_MRS: begin
        if (seq_step != Q_MRS || rank != seq_rank) begin
          fail($sformatf("MRS for rank %0d at step %s", rank, seq_step.name()));
        end else begin
          int number;
          number = MRS_ORDER[seq_mrs_count];
          if (word[6:4] != number[2:0]) fail($sformatf("MRS order: MR%0d where MR%0d is due", word[6:4], number));
          if (word[63:48] != mr_shadow[rank][word[5:4]]) begin
            fail($sformatf("MRS MR%0d of rank %0d value %h, shadow %h", word[5:4], rank, word[63:48],
                           mr_shadow[rank][word[5:4]]));
          end
          if (seq_mrs_count > 0 && t - t_last_mrs < timer_value[T_MRS_GAP] - 1) begin
            fail($sformatf("MRS gap %0d, MRS_GAP %0d", t - t_last_mrs, timer_value[T_MRS_GAP]));
          end
          seq_mrs_count++;
          t_last_mrs = t;
          if (seq_mrs_count == 4) seq_step = Q_HOLD;
        end
      end
      MC_REFRESH_HOLD: begin
        hold_count++;
        if (seq_step != Q_HOLD) begin
          fail($sformatf("REFRESH_HOLD at step %s", seq_step.name()));
        end else begin
          if (t - t_last_mrs < timer_value[T_MRS_GAP] - 1) begin
            fail($sformatf("REFRESH_HOLD %0d cycles after the last MRS", t - t_last_mrs));
          end
        end
        seq_step    = Q_WINDOW;
        window_open = 1'b1;
        t_hold      = t;
      end
      MC_ZQCL: begin
        if (seq_step != Q_ZQCL || rank != seq_rank) begin
          fail($sformatf("ZQCL for rank %0d at step %s", rank, seq_step.name()));
        end
        seq_step = Q_TRAIN;
        seq_lane = 0;
        t_zqcl   = t;
      end
      MC_REFRESH_RELEASE: begin
        release_count++;
        t_release = t;
        if (!window_open) begin
          fail("REFRESH_RELEASE without a quiet window");
        end else if (t - t_hold > timer_value[T_WINDOW_LIMIT] + 24) begin
          fail($sformatf("quiet window of %0d cycles, WINDOW_LIMIT %0d", t - t_hold,
                         timer_value[T_WINDOW_LIMIT]));
        end
        window_open = 1'b0;
        if (seq_step == Q_RELEASE) begin
          seq_completed[seq_rank]++;
          if (pair_restart) begin
            if (!pair_first_done) begin
              pair_first_done = 1'b1;
              note($sformatf("pair restart: rank %0d done", seq_rank));
            end else begin
              note($sformatf("pair restart: rank %0d done, pair in service", seq_rank));
              tl_set(seq_rank, ST_IN_SERVICE, t - 3, t + 8);
              tl_set(seq_rank ^ 1, ST_IN_SERVICE, t - 3, t + 8);
              offline_rank[seq_rank]     = 1'b0;
              offline_rank[seq_rank ^ 1] = 1'b0;
              pair_restart    = 1'b0;
              pair_first_done = 1'b0;
            end
          end else begin
            tl_set(seq_rank, ST_COPYING, t - 3, OPEN);
            offline_rank[seq_rank] = 1'b0;
            note($sformatf("rank %0d recovered, copy-back follows", seq_rank));
          end
          seq_step = Q_IDLE;
        end else if (seq_abort_ok) begin
          note($sformatf("sequence of rank %0d abandoned at step %s", seq_rank, seq_step.name()));
          seq_aborted++;
          seq_step     = Q_IDLE;
          seq_abort_ok = 1'b0;
        end else begin
          fail($sformatf("REFRESH_RELEASE at step %s", seq_step.name()));
          seq_step = Q_IDLE;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void scheduler_command(logic [63:0] word, logic [1:0] mask, longint t);
    int e;
    e = -1;
    sch_cmd_count++;
    if (word[1:0] == 2'd3) fail($sformatf("reserved op on sch_cmd: %s", word_text(word, mask)));
    if (^word[37:0] != 1'b0) fail($sformatf("sch_cmd parity: %s", word_text(word, mask)));
    if (word[47:42] != '0) fail($sformatf("sch_cmd bits 47:42 not zero: %h", word));
    if (word[1:0] != OP_MAINT && (word[41:38] != '0 || word[63:48] != '0)) begin
      fail($sformatf("maintenance fields set on op %0d: %h", word[1:0], word));
    end

    if (word[1:0] == OP_MAINT) begin
      maintenance(word, mask, t);
      return;
    end

    if (word[1:0] == OP_READ && word[36:29] >= CB_TAG_BASE) begin
      copy_read(word, mask, t);
    end else begin
      e = copy_write_entry(word, mask);
      if (e >= 0) copy_write(e, word, mask, t);
      else live_command(word, mask, t);
    end

    if ((word[1:0] == OP_READ && word[36:29] >= CB_TAG_BASE) || e >= 0) begin
      if (spacing_check && t - last_cb_t < 4) begin
        fail($sformatf("copy-back commands %0d cycles apart", t - last_cb_t));
      end
      last_cb_t = t;
      cb_command_count++;
    end
  endfunction

  function automatic void scheduler_burst(logic [287:0] data, longint t);
    sch_burst_count++;
    last_sch_burst_t = t;
    burst_arrived.push_back(data);
    match_bursts();
  endfunction

  function automatic void match_bursts();
    while (burst_expect.size() > 0 && burst_arrived.size() > 0) begin
      logic [287:0] expected;
      logic [287:0] got;
      expected = burst_expect.pop_front();
      got      = burst_arrived.pop_front();
      if (expected != got) begin
        fail($sformatf("burst out of order or corrupted: got %h..., expected %h...",
                       got[287:224], expected[287:224]));
      end
    end
    if (burst_arrived.size() > 16) begin
      fail("more bursts than write commands on the scheduler links");
      burst_arrived.delete();
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Per-cycle port activity, at the falling edge of clk_core
  // ----------------------------------------------------------------------------

  function automatic void check_core_reset_outputs();
    if (fe_cmd_ready || fe_wdata_ready) fail("front-end ready during core reset");
    if (sch_cmd_valid || sch_wdata_valid) fail("scheduler valid during core reset");
    if (phy_trn_valid) fail("phy_trn_valid during core reset");
    if (dfi_init_start || dfi_ctrlupd_req) fail("DFI request during core reset");
    if (pwr_en != 4'hF) fail($sformatf("pwr_en %b during core reset", pwr_en));
    if (dfi_reset_n != 4'hF) fail($sformatf("dfi_reset_n %b during core reset", dfi_reset_n));
  endfunction

  function automatic void monitor_pins(longint t);
    // supply and reset of each rank
    for (int r = 0; r < 4; r++) begin
      if (prev_pwr_en[r] && !pwr_en[r]) begin
        rank_epoch[r]++;
        if (seq_step == Q_OFFLINE && r == seq_rank) begin
          if (dfi_reset_n[r]) begin
            fail($sformatf("pwr_en[%0d] fell with dfi_reset_n high", r));
          end
          if (t - t_offline < timer_value[T_OFFLINE_WAIT] - 1 ||
              t - t_offline > timer_value[T_OFFLINE_WAIT] + 24) begin
            fail($sformatf("supply off %0d cycles after RANK_OFFLINE left (OFFLINE_WAIT %0d)",
                           t - t_offline, timer_value[T_OFFLINE_WAIT]));
          end
          seq_step    = Q_POWER_OFF;
          t_power_off = t;
        end else begin
          fail($sformatf("pwr_en[%0d] fell at step %s of rank %0d", r, seq_step.name(), seq_rank));
        end
      end
      if (prev_dfi_reset_n[r] && !dfi_reset_n[r] && (pwr_en[r] || !prev_pwr_en[r])) begin
        fail($sformatf("dfi_reset_n[%0d] fell without pwr_en", r));
      end
      if (!prev_pwr_en[r] && pwr_en[r]) begin
        if (seq_step == Q_POWER_OFF && r == seq_rank && !pwr_good[r] && !seq_abort_ok) begin
          longint reference;
          reference = t_pgood_fall[r] > t_power_off ? t_pgood_fall[r] : t_power_off;
          if (t - reference < timer_value[T_OFF] - 1 || t - reference > timer_value[T_OFF] + 24) begin
            fail($sformatf("supply back on %0d cycles after pwr_good fell (OFF_TIME %0d)",
                           t - reference, timer_value[T_OFF]));
          end
          seq_step   = Q_POWER_ON;
          t_power_on = t;
        end else if (!(seq_abort_ok && r == seq_rank)) begin
          fail($sformatf("pwr_en[%0d] rose at step %s of rank %0d", r, seq_step.name(), seq_rank));
        end
      end
      if (!prev_dfi_reset_n[r] && dfi_reset_n[r]) begin
        if (seq_step == Q_POWER_ON && r == seq_rank) begin
          if (!pwr_good[r] || t_pgood_rise[r] < t_power_on) begin
            fail($sformatf("dfi_reset_n[%0d] rose before pwr_good rose", r));
          end else if (t - t_pgood_rise[r] < timer_value[T_RESET] - 1 ||
                       t - t_pgood_rise[r] > timer_value[T_RESET] + 24) begin
            fail($sformatf("dfi_reset_n rose %0d cycles after pwr_good (RESET_TIME %0d)",
                           t - t_pgood_rise[r], timer_value[T_RESET]));
          end
          seq_step     = Q_RESET_HIGH;
          t_reset_high = t;
        end else begin
          fail($sformatf("dfi_reset_n[%0d] rose at step %s", r, seq_step.name()));
        end
      end
    end

    // DFI initialization
    if (!prev_init_start && dfi_init_start) begin
      if (seq_step != Q_WINDOW) begin
        fail($sformatf("dfi_init_start rose at step %s", seq_step.name()));
      end else begin
        if (t - t_hold < timer_value[T_QUIET] - 1) begin
          fail($sformatf("dfi_init_start %0d cycles after REFRESH_HOLD (QUIET_TIME %0d)",
                         t - t_hold, timer_value[T_QUIET]));
        end
        if (sch_cmd_valid || sch_wdata_valid) fail("dfi_init_start with the output queues not empty");
        seq_step    = Q_INIT;
        t_init_rise = t;
      end
    end
    if (prev_init_start && !dfi_init_start) begin
      if (seq_step == Q_INIT && t_init_complete_rise > t_init_rise && t_init_complete_rise < t) begin
        seq_step = Q_ZQCL;
      end else if (!seq_abort_ok) begin
        fail($sformatf("dfi_init_start fell at step %s before dfi_init_complete rose", seq_step.name()));
      end
    end

    // control update
    if (!prev_ctrlupd_req && dfi_ctrlupd_req) begin
      if (seq_step != Q_CTRLUPD) fail($sformatf("dfi_ctrlupd_req rose at step %s", seq_step.name()));
      t_ctrlupd_rise = t;
    end
    if (prev_ctrlupd_req && !dfi_ctrlupd_req) begin
      longint held;
      held = t - t_ctrlupd_rise;
      if (seq_step == Q_CTRLUPD) begin
        if (held < timer_value[T_CTRLUPD_MIN] - 1 || held > timer_value[T_CTRLUPD_MAX] + 2) begin
          fail($sformatf("dfi_ctrlupd_req held %0d cycles (CTRLUPD_MIN %0d, CTRLUPD_MAX %0d)",
                         held, timer_value[T_CTRLUPD_MIN], timer_value[T_CTRLUPD_MAX]));
        end else if (held < timer_value[T_CTRLUPD_MAX] - 1 && ack_history[3:1] == 3'b111) begin
          fail($sformatf("dfi_ctrlupd_req released after %0d cycles with dfi_ctrlupd_ack high", held));
        end
        seq_step = Q_RELEASE;
      end else if (!seq_abort_ok) begin
        fail($sformatf("dfi_ctrlupd_req fell at step %s", seq_step.name()));
      end
    end

    // DFI and training activity only inside the quiet window
    if ((dfi_init_start || dfi_ctrlupd_req || phy_trn_valid) && !window_open) begin
      fail("DFI or training activity outside the quiet window");
    end
    if (sch_wdata_valid && window_open &&
        seq_step inside {Q_INIT, Q_ZQCL, Q_TRAIN, Q_CTRLUPD, Q_RELEASE}) begin
      fail("burst on sch_wdata inside the quiet window");
    end

    prev_pwr_en      = pwr_en;
    prev_dfi_reset_n = dfi_reset_n;
    prev_init_start  = dfi_init_start;
    prev_ctrlupd_req = dfi_ctrlupd_req;
  endfunction

  function automatic void drive_scheduler(longint t);
    // command link
    sch_cmd_ready = $urandom_range(99, 0) < sch_cmd_ready_pct;
    if (sch_hold_code >= 0 && sch_cmd_valid && sch_cmd[1:0] == OP_MAINT && sch_cmd[41:38] == sch_hold_code) begin
      sch_cmd_allow = 0;
      sch_hold_code = -1;
    end
    if (sch_cmd_allow >= 0) sch_cmd_ready = sch_cmd_allow > 0;
    if (hold_ranks != 4'h0 && sch_cmd_valid && sch_cmd[1:0] != OP_MAINT &&
        ((sch_rank_mask[0] && hold_ranks[{sch_cmd[3], 1'b0}]) ||
         (sch_rank_mask[1] && hold_ranks[{sch_cmd[3], 1'b1}]))) begin
      if (hold_age < hold_cycles) begin
        sch_cmd_ready = 1'b0;
        hold_age++;
      end
    end
    if (sch_cmd_valid && sch_cmd_ready) hold_age = 0;
    if (cmd_held && !(sch_cmd_valid && sch_cmd == cmd_held_word && sch_rank_mask == cmd_held_mask)) begin
      fail("sch_cmd changed or dropped before it was accepted");
    end
    if (sch_cmd_valid && window_open && !(sch_cmd[1:0] == OP_MAINT &&
        (sch_cmd[41:38] == MC_ZQCL || sch_cmd[41:38] == MC_REFRESH_RELEASE))) begin
      fail($sformatf("sch_cmd_valid inside the quiet window: %s", word_text(sch_cmd, sch_rank_mask)));
    end
    cmd_held      = sch_cmd_valid && !sch_cmd_ready;
    cmd_held_word = sch_cmd;
    cmd_held_mask = sch_rank_mask;
    if (sch_cmd_valid && sch_cmd_ready) begin
      if (sch_cmd_allow > 0) sch_cmd_allow--;
      scheduler_command(sch_cmd, sch_rank_mask, t + 1);
    end

    // burst link
    sch_wdata_ready = $urandom_range(99, 0) < sch_wdata_ready_pct;
    if (wdata_held && !(sch_wdata_valid && sch_wdata == wdata_held_data)) begin
      fail("sch_wdata changed or dropped before it was accepted");
    end
    wdata_held      = sch_wdata_valid && !sch_wdata_ready;
    wdata_held_data = sch_wdata;
    if (sch_wdata_valid && sch_wdata_ready) scheduler_burst(sch_wdata, t + 1);
  endfunction

  function automatic void drive_tap(longint t);
    int pick;
    pick = -1;
    if (!tap_hold) begin
      foreach (tap_pending[i]) begin
        if (tap_pending[i].due <= t + 1 && (pick < 0 || tap_pending[i].due < tap_pending[pick].due)) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      tap_t tap;
      tap = tap_pending[pick];
      tap_pending.delete(pick);
      rtap_valid = 1'b1;
      rtap_tag   = 8'(CB_TAG_BASE + tap.entry);
      rtap_data  = tap.data;
      if (cb_entry[tap.entry].busy && cb_entry[tap.entry].t_read == tap.t_read) begin
        cb_entry[tap.entry].tap_done = 1'b1;
        if (cb_entry[tap.entry].stale) begin
          stale_drops++;
          check_walk_complete(t + 1);
        end
      end
    end else if (tap_inject.size() > 0) begin
      rtap_valid = 1'b1;
      rtap_tag   = 8'(tap_inject.pop_front());
      rtap_data  = pattern288({32'($urandom), 32'($urandom)});
    end else if ($urandom_range(99, 0) < tap_noise_pct) begin
      rtap_valid = 1'b1;
      rtap_tag   = $urandom_range(1, 0) ? 8'($urandom_range(FE_TAG_LAST, 0))
                                         : 8'($urandom_range(255, CB_TAG_BASE + TABLE_MAX));
      rtap_data  = pattern288({32'($urandom), 32'($urandom)});
    end else begin
      rtap_valid = 1'b0;
      rtap_tag   = 8'($urandom);
      rtap_data  = pattern288({32'($urandom), 32'($urandom)});
    end
  endfunction

  function automatic void accept_command(item_t item, longint t);
    item.t_accept     = t;
    fe_cmd_count++;
    if (item.bad) begin
      link_error_sent = 1'b1;
      note($sformatf("command error sent (item %0d)", item.id));
      return;
    end
    if (link_error_sent) return;
    if (item.write) begin
      write_ids_waiting.push_back(item.id);
      pair_bursts();
    end
    pb_fifo[{item.rank[1], item.bank[2:0]}].push_back(item);
  endfunction

  function automatic void drive_front_end(longint t);
    // generator
    while (gen_on && fe_cmd_queue.size() < gen_depth) push_item(random_item());

    // command link
    if (!cmd_presenting && !fe_hold && fe_cmd_queue.size() > 0 &&
        $urandom_range(99, 0) < cmd_offer_pct) begin
      cmd_presented  = fe_cmd_queue.pop_front();
      cmd_presenting = 1'b1;
    end
    fe_cmd_valid = cmd_presenting;
    fe_cmd       = cmd_presenting ? cmd_presented.word : {32'($urandom), 32'($urandom)};
    if (cmd_presenting && fe_cmd_ready) begin
      accept_command(cmd_presented, t + 1);
      cmd_presenting = 1'b0;
    end
    if (links_must_stop && (fe_cmd_ready || fe_wdata_ready)) begin
      fail("front-end ready while the links are stopped");
    end

    // burst link
    if (!data_presenting && !data_hold && fe_data_queue.size() > 0 &&
        $urandom_range(99, 0) < data_offer_pct) begin
      data_presenting = 1'b1;
    end
    fe_wdata_valid = data_presenting;
    fe_wdata       = data_presenting ? fe_data_queue[0] : pattern288({32'($urandom), 32'($urandom)});
    if (data_presenting && fe_wdata_ready) begin
      void'(fe_data_queue.pop_front());
      data_presenting    = 1'b0;
      fe_burst_count++;
      if (!link_error_sent) begin
        burst_times_waiting.push_back(t + 1);
        pair_bursts();
      end
    end
  endfunction

  function automatic void drive_board(longint t);
    for (int r = 0; r < 4; r++) begin
      logic target;
      case (supply_mode[r])
        SUPPLY_STUCK_HIGH: target = 1'b1;
        SUPPLY_NO_RETURN:  target = pwr_good[r] ? pwr_en[r] : 1'b0;
        default:           target = pwr_en[r];
      endcase
      if (supply_glitch[r] > 0) begin
        supply_glitch[r]--;
        if (pwr_good[r]) t_pgood_fall[r] = t;
        pwr_good[r]         = 1'b0;
        supply_countdown[r] = -1;
      end else if (pwr_good[r] == target) begin
        supply_countdown[r] = -1;
      end else if (supply_countdown[r] < 0) begin
        supply_countdown[r] = $urandom_range(12, 3);
      end else if (supply_countdown[r] == 0) begin
        pwr_good[r] = target;
        if (target) t_pgood_rise[r] = t;
        else t_pgood_fall[r] = t;
        supply_countdown[r] = -1;
      end else begin
        supply_countdown[r]--;
      end
    end
  endfunction

  function automatic void drive_phy(longint t);
    // initialization handshake
    case (init_phase)
      0: if (dfi_init_start && phy_init_mode != INIT_SILENT) begin
           init_phase     = 1;
           init_countdown = $urandom_range(8, 2);
         end
      1: if (init_countdown > 0) init_countdown--;
         else begin
           dfi_init_complete = 1'b0;
           init_phase        = 2;
           init_countdown    = phy_init_mode == INIT_SLOW ? 400 : $urandom_range(30, 5);
         end
      2: if (phy_init_mode == INIT_NO_RISE) begin
           if (!dfi_init_start) init_phase = 3;
         end else if (init_countdown > 0) begin
           init_countdown--;
         end else begin
           dfi_init_complete    = 1'b1;
           t_init_complete_rise = t;
           init_phase           = 3;
         end
      default: if (!dfi_init_start) begin
           init_phase        = 0;
           dfi_init_complete = 1'b1;
         end
    endcase

    // control update acknowledge
    case (ack_phase)
      0: if (dfi_ctrlupd_req && phy_ack_mode != ACK_NEVER) begin
           ack_phase     = 1;
           ack_countdown = $urandom_range(4, 1);
         end
      1: if (!dfi_ctrlupd_req) ack_phase = 0;
         else if (ack_countdown > 0) ack_countdown--;
         else begin
           dfi_ctrlupd_ack = 1'b1;
           ack_phase       = 2;
           ack_countdown   = $urandom_range(timer_value[T_CTRLUPD_MAX] - 4, 2);
         end
      default: if (!dfi_ctrlupd_req) begin
           dfi_ctrlupd_ack = 1'b0;
           ack_phase       = 0;
         end else if (phy_ack_mode != ACK_STUCK) begin
           if (ack_countdown > 0) ack_countdown--;
           else dfi_ctrlupd_ack = 1'b0;
         end
    endcase
    ack_history = {ack_history[2:0], dfi_ctrlupd_ack};

    // training port
    if (trn_held && !(phy_trn_valid && {phy_trn_addr, phy_trn_data} == trn_held_word) && !seq_abort_ok) begin
      fail("phy_trn word changed or dropped before it was accepted");
    end
    phy_trn_ready = !trn_stuck && $urandom_range(99, 0) < trn_ready_pct;
    trn_held      = phy_trn_valid && !phy_trn_ready;
    trn_held_word = {phy_trn_addr, phy_trn_data};
    if (phy_trn_valid && phy_trn_ready) begin
      if (seq_step != Q_TRAIN || seq_lane > 8) begin
        fail($sformatf("training word at step %s", seq_step.name()));
      end else begin
        logic [9:0] address;
        address = {seq_rank[1:0], 4'b0000, 4'(seq_lane)};
        if (phy_trn_addr != address || phy_trn_data != train_code[seq_rank][seq_lane]) begin
          fail($sformatf("training word %h/%h, expected %h/%h", phy_trn_addr, phy_trn_data,
                         address, train_code[seq_rank][seq_lane]));
        end
        if (seq_lane == 0 && t + 1 - t_zqcl < timer_value[T_ZQINIT] - 1) begin
          fail($sformatf("training %0d cycles after ZQCL (ZQINIT_TIME %0d)", t + 1 - t_zqcl,
                         timer_value[T_ZQINIT]));
        end
        seq_lane++;
        if (seq_lane == 9) seq_step = Q_CTRLUPD;
      end
    end
  endfunction

  int core_reset_left;
  int core_reset_age;

  // rst_core_n is driven here so that the first cycle after release already carries traffic
  always @(negedge clk_core) begin
    if (bench_live) begin
      if (core_reset_left > 0) begin
        if (rst_core_n) begin
          rst_core_n = 1'b0;
          core_reset_flush();
          core_reset_age = 0;
        end else begin
          core_reset_age++;
        end
        if (core_reset_age > 0) check_core_reset_outputs();
        core_reset_left--;
        prev_pwr_en      = pwr_en;
        prev_dfi_reset_n = dfi_reset_n;
        prev_init_start  = dfi_init_start;
        prev_ctrlupd_req = dfi_ctrlupd_req;
        cmd_held         = 1'b0;
        wdata_held       = 1'b0;
        trn_held         = 1'b0;
        sch_cmd_ready    = 1'($urandom_range(1, 0));
        sch_wdata_ready  = 1'($urandom_range(1, 0));
        phy_trn_ready    = 1'($urandom_range(1, 0));
        rtap_valid       = 1'($urandom_range(1, 0));
        rtap_tag         = 8'($urandom);
        fe_cmd_valid     = 1'b0;
        fe_wdata_valid   = 1'b0;
        drive_board(cycle);
      end else begin
        rst_core_n = 1'b1;
        monitor_pins(cycle);
        drive_scheduler(cycle);
        drive_tap(cycle);
        drive_front_end(cycle);
        drive_board(cycle);
        drive_phy(cycle);
        drive_faults();
        if (drain_active) drain_update();
        if (drain_flush_request) begin
          drain_flush();
          drain_flush_request = 1'b0;
        end
      end
      if (ris_tb_pkg::model_errors > 0) begin
        error_count += ris_tb_pkg::model_errors;
        ris_tb_pkg::model_errors = 0;
      end
      if (error_count > 40) finish_run();
    end
  end

  bit drain_active;
  bit drain_empty;
  bit drain_flush_request;

  function automatic void drain_update();
    bit empty;
    empty = fe_cmd_queue.size() == 0 && fe_data_queue.size() == 0 && !cmd_presenting &&
            !data_presenting && burst_expect.size() == 0 && burst_arrived.size() == 0;
    foreach (pb_fifo[pb]) begin
      foreach (pb_fifo[pb][i]) begin
        if (empty && !item_discardable(pb_fifo[pb][i], cycle)) empty = 1'b0;
      end
    end
    drain_empty = empty;
  endfunction

  // what is left after a drain must have been discarded
  function automatic void drain_flush();
    foreach (pb_fifo[pb]) begin
      while (pb_fifo[pb].size() > 0) begin
        item_t item;
        item = pb_fifo[pb].pop_front();
        if (item_discardable(item, cycle)) begin
          count_discard(item, cycle);
        end else begin
          fail($sformatf("command never left: item %0d %s rank %0d bank %0d row %h",
                         item.id, item.write ? "write" : "read", item.rank, item.bank, item.row));
        end
      end
    end
    if (burst_expect.size() > 0) fail($sformatf("%0d bursts never left", burst_expect.size()));
    if (burst_arrived.size() > 0) fail($sformatf("%0d bursts without a write command", burst_arrived.size()));
    burst_expect.delete();
    burst_arrived.delete();
  endfunction

  // fault pulse of two cycles, requested by the tests
  logic [3:0] fault_request;
  int         fault_hold;
  longint     fault_rise_t;

  bit near_fault_request;
  bit glitch_request;
  int near_fault_step;

  function automatic void drive_faults();
    if (near_fault_request) begin
      case (near_fault_step)
        0: begin
          fe_rank_fault[2] = 1'b1;
          apply_faults(4'b0100, cycle);
        end
        1: begin
          fe_rank_fault[3] = 1'b1;
          apply_faults(4'b1000, cycle);
          note("faults on ranks 2 and 3 one cycle apart");
        end
        3: begin
          fe_rank_fault      = '0;
          near_fault_request = 1'b0;
        end
        default: ;
      endcase
      near_fault_step = near_fault_request ? near_fault_step + 1 : 0;
    end else if (glitch_request) begin
      supply_glitch[3] = 6;
      apply_faults(4'b1000, cycle + 2);
      note("power-good of rank 3 falls");
      glitch_request = 1'b0;
    end else if (fault_hold > 0) begin
      fault_hold--;
      if (fault_hold == 0) fe_rank_fault = '0;
    end else if (fault_request != '0) begin
      fe_rank_fault = fault_request;
      fault_rise_t  = cycle;
      apply_faults(fault_request, cycle);
      note($sformatf("fault on ranks %b", fault_request));
      fault_request = '0;
      fault_hold    = 2;
    end
  endfunction

  function automatic void core_reset_flush();
    flush_front_end();
    scoreboard_reset();
    seq_reset();
    phy_reset();
    tl_reset(ST_LOST, cycle);
    links_must_stop = 1'b1;
    copy_forbidden  = 1'b0;
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 4; n++) mr_shadow[r][n] = '0;
      for (int lane = 0; lane < 9; lane++) train_code[r][lane] = '0;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------------

  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_data;
  bit          apb_complete;
  bit          apb_aborted;
  logic [31:0] apb_result;
  bit          apb_error;
  int          apb_phase;
  int          apb_length;
  int          apb_reset_left;
  int          apb_check;
  logic [31:0] apb_expected;
  logic [31:0] apb_care;

  localparam int APB_ANY     = 0;
  localparam int APB_OKAY    = 1;
  localparam int APB_REFUSED = 2;

  function automatic void apb_response_check();
    string kind;
    kind = apb_pwrite ? "write" : "read";
    if (apb_check == APB_OKAY && apb_error) begin
      fail($sformatf("APB %s of %h (data %h) answered with pslverr", kind, apb_paddr, apb_pwdata));
    end
    if (apb_check == APB_REFUSED && !apb_error) begin
      fail($sformatf("APB %s of %h (data %h) accepted, pslverr expected", kind, apb_paddr, apb_pwdata));
    end
    if (!apb_pwrite && ((apb_result ^ apb_expected) & apb_care) != 0) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", apb_paddr, apb_result,
                     apb_expected, apb_care));
    end
  endfunction

  // presetn is driven here so that an access can start in the first cycle after release
  always @(negedge pclk) begin
    if (apb_reset_left > 0) begin
      if (presetn && apb_phase != 0) apb_aborted = 1'b1;
      presetn     = 1'b0;
      apb_phase   = 0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_reset_left--;
    end else begin
      presetn = 1'b1;
      case (apb_phase)
        0: begin
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          if (apb_request) begin
            apb_request     = 1'b0;
            apb_psel        = 1'b1;
            apb_pwrite      = apb_request_write;
            apb_paddr       = apb_request_addr;
            apb_pwdata      = apb_request_write ? apb_request_data : 32'($urandom);
            apb_phase       = 1;
            apb_length      = 1;
          end
        end
        1: begin
          apb_penable = 1'b1;
          apb_phase   = 2;
          apb_length++;
          if (apb_pready) begin
            apb_result = apb_prdata;
            apb_error  = apb_pslverr;
            apb_phase  = 3;
          end
        end
        2: begin
          apb_length++;
          if (apb_length > 300) begin
            fail($sformatf("APB access to %h never completed", apb_paddr));
            apb_error = 1'b1;
            apb_phase = 3;
          end else if (apb_pready) begin
            apb_result = apb_prdata;
            apb_error  = apb_pslverr;
            apb_phase  = 3;
          end
        end
        default: begin
          apb_response_check();
          apb_psel      = 1'b0;
          apb_penable   = 1'b0;
          apb_complete  = 1'b1;
          apb_phase     = 0;
        end
      endcase
    end
  end

  task automatic apb_start(bit write, logic [11:0] addr, logic [31:0] data, int check = APB_ANY,
                          logic [31:0] expected = 32'h0, logic [31:0] care = 32'h0);
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_data  = data;
    apb_check         = check;
    apb_expected      = expected;
    apb_care          = care;
    apb_complete      = 1'b0;
    apb_aborted       = 1'b0;
    apb_request       = 1'b1;
  endtask

  task automatic apb_finish(output logic [31:0] result, output bit error, output bit aborted);
    wait (apb_complete || apb_aborted);
    apb_request = 1'b0;
    result  = apb_result;
    error   = apb_error;
    aborted = apb_aborted;
  endtask

  task automatic apb_op(bit write, logic [11:0] addr, logic [31:0] data, int check,
                        logic [31:0] expected = 32'h0, logic [31:0] care = 32'h0);
    apb_start(write, addr, data, check, expected, care);
    wait (apb_complete || apb_aborted);
    apb_request = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] result, output bit error, output bit aborted);
    apb_op(write, addr, data, APB_ANY);
    result  = apb_result;
    error   = apb_error;
    aborted = apb_aborted;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb_op(1'b1, addr, data, APB_OKAY);
  endtask

  task automatic apb_write_refused(logic [11:0] addr, logic [31:0] data);
    apb_op(1'b1, addr, data, APB_REFUSED);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_op(1'b0, addr, 32'h0, APB_OKAY);
    data = apb_result;
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF);
    apb_op(1'b0, addr, 32'h0, APB_OKAY, expected, care);
  endtask

  // ----------------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic finish_run();
    $display("accepted %0d commands and %0d bursts; sent %0d commands (%0d live, %0d copy-back reads, %0d copy-back writes) and %0d bursts; %0d discarded",
             fe_cmd_count, fe_burst_count, sch_cmd_count, live_out_count, cb_read_count, cb_write_count,
             sch_burst_count, discard_seen);
    if (error_count == 0 && ris_tb_pkg::model_errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count + ris_tb_pkg::model_errors, test_name);
    end
    $finish;
  endtask

  function automatic int state_of(logic [31:0] value, int r);
    return int'((value >> (4 * r)) & 32'h7);
  endfunction

  task automatic read_states(output logic [31:0] value);
    apb_read(R_RANK_STATE, value);
  endtask

  task automatic wait_state(int r, int state, int max_cycles);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      read_states(value);
      if (state_of(value, r) == state) return;
      if (cycle - start > max_cycles) begin
        fail($sformatf("rank %0d not in state %0d within %0d cycles (RANK_STATE %h)",
                       r, state, max_cycles, value));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic expect_states(logic [15:0] expected);
    logic [31:0] value;
    read_states(value);
    if (value[15:0] != expected) fail($sformatf("RANK_STATE %h, expected %h", value[15:0], expected));
  endtask

  task automatic expect_irq(bit level, int max_pclk = 16);
    for (int i = 0; i < max_pclk; i++) begin
      @(negedge pclk);
      if (irq === level) return;
    end
    fail($sformatf("irq not %0d within %0d pclk cycles", level, max_pclk));
  endtask

  task automatic clear_irq(logic [7:0] bits);
    apb_write(R_IRQ_STATUS, {24'h0, bits});
  endtask

  task automatic wait_until_copied(int r, int max_cycles);
    int     previous;
    longint start;
    previous = copy_done_count[r];
    start  = cycle;
    while (copy_done_count[r] == previous && cycle - start < max_cycles) wait_cycles(1);
    if (copy_done_count[r] == previous) fail($sformatf("copy-back of rank %0d not complete", r));
  endtask

  task automatic wait_step(step_t step, int max_cycles);
    longint start;
    start = cycle;
    while (seq_step != step && cycle - start < max_cycles) wait_cycles(1);
    if (seq_step != step) fail($sformatf("sequence step %s not reached (at %s)", step.name(), seq_step.name()));
  endtask

  task automatic wait_sequence_done(int r, int max_cycles);
    longint start;
    int     previous;
    start  = cycle;
    previous = seq_completed[r];
    while (seq_completed[r] == previous && cycle - start < max_cycles) wait_cycles(1);
    if (seq_completed[r] == previous) fail($sformatf("recovery sequence of rank %0d not complete", r));
  endtask

  // ingress link restart after a stop
  task automatic start_links();
    links_must_stop = 1'b0;
    apb_write(R_CTRL, 32'h1);
  endtask

  task automatic core_reset(int length = 10);
    core_reset_left = length;
    do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
  endtask

  task automatic apb_reset(int length = 3);
    apb_reset_left = length;
    do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
  endtask

  function automatic void phy_reset();
    dfi_init_complete    = 1'b1;
    dfi_ctrlupd_ack      = 1'b0;
    init_phase           = 0;
    ack_phase            = 0;
    ack_history          = '0;
    t_init_complete_rise = 0;
  endfunction

  // short timers so that every sequence fits a run
  task automatic program_timers(int drain = 40);
    int values [TIMER_COUNT];
    values = '{drain, 8, 400, 30, 40, 30, 6, 20, 200, 30, 8, 24, 60, 300, 1200};
    for (int i = 0; i < TIMER_COUNT; i++) set_timer(i, values[i]);
  endtask

  task automatic set_timer(int index, int value);
    apb_write(timer_addr(index), value);
    timer_value[index] = value;
  endtask

  task automatic set_copy_limit(int last_row, int last_col);
    apb_write(R_CB_LIMIT, {9'h0, 7'(last_col), 1'b0, 15'(last_row)});
    cb_last_row = last_row;
    cb_last_col = last_col;
  endtask

  task automatic program_codes();
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 4; n++) begin
        mr_shadow[r][n] = 16'($urandom);
        apb_write(mr_addr(r, n), {16'h0, mr_shadow[r][n]});
      end
      for (int lane = 0; lane < 9; lane++) begin
        train_code[r][lane] = $urandom;
        apb_write(train_addr(r, lane), train_code[r][lane]);
      end
    end
  endtask

  // declare every rank good and start the links
  task automatic ranks_valid_and_start(logic [3:0] ranks = 4'hF);
    longint start;
    start = cycle;
    apb_write(R_RANK_VALID, {28'h0, ranks});
    for (int r = 0; r < 4; r++) begin
      if (ranks[r]) tl_set(r, ST_IN_SERVICE, start, cycle + 4);
    end
    start_links();
  endtask

  task automatic check_after_core_reset();
    if (fe_cmd_ready || fe_wdata_ready) fail("front-end ready after core reset");
    if (pwr_en != 4'hF) fail($sformatf("pwr_en %b after core reset", pwr_en));
    if (dfi_reset_n != 4'hF) fail($sformatf("dfi_reset_n %b after core reset", dfi_reset_n));
    expect_states(16'h4444);
  endtask

  // Both resets start high and are then asserted, so that flops with an asynchronous reset
  // on a gated clock see a reset edge in simulation.
  task automatic reset_at_start();
    tl_reset(ST_LOST, 0);
    links_must_stop = 1'b1;
    repeat (3) @(negedge pclk);
    core_reset_left = 12;
    apb_reset_left  = 4;
    bench_live      = 1'b1;
    do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
    do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
    ris_tb_pkg::model_checks = 1'b1;
    for (int i = 0; i < TIMER_COUNT; i++) timer_value[i] = TIMER_RESET[i];
    cb_last_row = 15'h7FFF;
    cb_last_col = 7'h7F;
  endtask

  task automatic bring_up(bit short_timers = 1'b1, int drain = 40);
    reset_at_start();
    check_after_core_reset();
    if (short_timers) begin
      program_timers(drain);
      set_copy_limit(1, 3);
    end
    program_codes();
    ranks_valid_and_start();
  endtask

  // stop the traffic and wait until every accepted command has left
  task automatic drain(int max_cycles = 4000);
    longint start;
    int     saved_cmd;
    int     saved_wdata;
    gen_on      = 1'b0;
    saved_cmd   = sch_cmd_ready_pct;
    saved_wdata = sch_wdata_ready_pct;
    sch_cmd_ready_pct   = 100;
    sch_wdata_ready_pct = 100;
    start        = cycle;
    drain_empty  = 1'b0;
    drain_active = 1'b1;
    while (!drain_empty && cycle - start < max_cycles) wait_cycles(4);
    drain_active = 1'b0;
    wait_cycles(48);
    drain_flush_request = 1'b1;
    wait_cycles(2);
    sch_cmd_ready_pct   = saved_cmd;
    sch_wdata_ready_pct = saved_wdata;
  endtask

  task automatic check_discards();
    logic [31:0] value;
    apb_read(R_DISCARD_COUNT, value);
    if (value[15:0] != 16'(discard_seen)) begin
      fail($sformatf("DISCARD_COUNT %0d, testbench counted %0d", value[15:0], discard_seen));
    end
  endtask

  // fault pulse on a set of ranks
  task automatic fault(logic [3:0] ranks);
    fault_request = ranks;
    wait (fault_request == '0);
    wait_cycles(3);
  endtask

  // a fault on a copying rank ends its walk; commands already past the ordering stage may still leave
  function automatic void abort_copy(int r);
    if (walk_rank == r) begin
      foreach (cb_entry[e]) if (cb_entry[e].busy) cb_entry[e].aborted = 1'b1;
      walk_aborted = 1'b1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Test helpers
  // ----------------------------------------------------------------------------

  task automatic expect_irq_status(logic [7:0] bits, logic [7:0] care);
    logic [31:0] value;
    apb_read(R_IRQ_STATUS, value);
    if (((value[7:0] ^ bits) & care) != 0) begin
      fail($sformatf("IRQ_STATUS %h, expected %h under mask %h", value[7:0], bits, care));
    end
  endtask

  task automatic wait_irq_status(logic [7:0] bits, int max_cycles);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      apb_read(R_IRQ_STATUS, value);
      if ((value[7:0] & bits) == bits) return;
      if (cycle - start > max_cycles) begin
        fail($sformatf("IRQ_STATUS %h, bits %h not set within %0d cycles", value[7:0], bits, max_cycles));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_status_idle(int max_cycles);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
      apb_read(R_STATUS, value);
      if (value[1]) return;
      if (cycle - start > max_cycles) begin
        fail($sformatf("STATUS %h: block not idle within %0d cycles", value, max_cycles));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_front_end_empty();
    while (fe_cmd_queue.size() > 0 || fe_data_queue.size() > 0 || cmd_presenting || data_presenting) begin
      wait_cycles(1);
    end
  endtask

  task automatic wait_walk(int r, int reads, int max_cycles);
    longint start;
    longint previous;
    start  = cycle;
    while ((walk_rank != r || walk_aborted) && cycle - start < max_cycles) wait_cycles(1);
    previous = cb_read_count;
    while (cb_read_count - previous < reads && walk_rank == r && cycle - start < max_cycles) wait_cycles(1);
    if (walk_rank != r || walk_aborted) fail($sformatf("copy-back of rank %0d did not start", r));
  endtask

  // restart a LOST rank through RESTART
  task automatic restart_rank(int r);
    longint start;
    start = cycle;
    apb_write(R_RESTART, 32'(r));
    tl_set(r, ST_STEERED, start, cycle + 4);
    note($sformatf("restart of rank %0d", r));
  endtask

  task automatic restart_pair(int r);
    pair_restart    = 1'b1;
    pair_first      = r;
    pair_first_done = 1'b0;
    copy_forbidden  = 1'b1;
    apb_write(R_RESTART, 32'h10 | 32'(r));
    note($sformatf("pair restart from rank %0d", r));
  endtask

  task automatic wait_pair_restart(int max_cycles);
    longint start;
    start = cycle;
    while (pair_restart && cycle - start < max_cycles) wait_cycles(1);
    if (pair_restart) fail("pair restart did not complete");
    copy_forbidden = 1'b0;
  endtask

  // a time-out is expected to move r to LOST; the rank is steered already
  task automatic expect_lost(int r, int max_cycles);
    tl_set(r, ST_LOST, cycle, OPEN);
    wait_state(r, ST_LOST, max_cycles);
    tl_close(r, cycle);
    wait_irq_status(8'(1 << (IRQ_LOST0 + r)), 200);
    if (irq !== 1'b1) expect_irq(1'b1);
    clear_irq(8'(1 << (IRQ_LOST0 + r)));
  endtask

  task automatic clear_all_irq();
    clear_irq(8'hFF);
  endtask

  function automatic bit mark_vanish(longint id);
    foreach (pb_fifo[pb]) begin
      foreach (pb_fifo[pb][i]) begin
        if (pb_fifo[pb][i].id == id) begin
          pb_fifo[pb][i].must_vanish = 1'b1;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic print_percent(string name, longint count, longint slots);
    longint scaled;
    scaled = slots > 0 ? (10000 * count) / slots : 0;
    $display("FIGURE %s %0d.%02d", name, scaled / 100, scaled % 100);
  endtask

  // ----------------------------------------------------------------------------
  // workload
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    longint fe_start;
    longint sch_start;
    longint cmd_start;
    longint start;
    longint length;
    bring_up();
    tap_noise_pct = 0;

    // mixed reads and writes over every rank and bank
    gen_on        = 1'b1;
    gen_write_pct = 50;
    wait_cycles(3000);

    // steady window of writes, every cycle offered
    gen_write_pct = 100;
    wait_cycles(100);
    $display("FIGURE workload_window_start_ns %0d", longint'($realtime));
    start     = cycle;
    fe_start  = fe_burst_count;
    sch_start = sch_burst_count;
    cmd_start = sch_cmd_count;
    wait_cycles(2000);
    length = cycle - start;
    $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
    print_percent("ingress_burst_rate_pct", fe_burst_count - fe_start, length);
    print_percent("egress_burst_rate_pct", sch_burst_count - sch_start, length);
    if (fe_burst_count - fe_start < length) begin
      fail($sformatf("ingress took %0d bursts in %0d cycles", fe_burst_count - fe_start, length));
    end
    if (sch_burst_count - sch_start < length || sch_cmd_count - cmd_start < length) begin
      fail($sformatf("egress sent %0d commands and %0d bursts in %0d cycles",
                     sch_cmd_count - cmd_start, sch_burst_count - sch_start, length));
    end

    gen_write_pct = 50;
    wait_cycles(200);
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // latency
  // ----------------------------------------------------------------------------

  task automatic run_latency();
    longint worst_write;
    longint worst_read;
    longint worst_burst;
    bring_up();
    tap_noise_pct = 0;
    worst_write   = 0;
    worst_read    = 0;
    worst_burst   = 0;
    for (int i = 0; i < 36; i++) begin
      item_t  item;
      int     skew;
      longint start;
      bit     write;
      write = (i % 4) != 3;
      skew  = write ? (i % 3) - 1 : 0;
      wait_cycles(24);
      item = make_item(write, i % 4, $urandom_range(7, 0), $urandom_range(32767, 0),
                       $urandom_range(127, 0));
      latency_probe_id = item.id;
      latency_probe    = 1'b1;
      if (skew < 0) data_hold = 1'b1;
      if (skew > 0) fe_hold = 1'b1;
      push_item(item);
      wait_cycles(3 + i % 5);
      data_hold = 1'b0;
      fe_hold   = 1'b0;
      start = cycle;
      while (latency_probe && cycle - start < 60) wait_cycles(1);
      if (latency_probe) begin
        fail($sformatf("latency probe item %0d never left", item.id));
        latency_probe = 1'b0;
        continue;
      end
      if (latency_probe_value > 6) begin
        fail($sformatf("%s to an idle queue took %0d cycles (skew %0d)",
                       write ? "write" : "read", latency_probe_value, skew));
      end
      if (write) begin
        longint burst_latency;
        wait_cycles(3);
        burst_latency = latency_probe_value + last_sch_burst_t - latency_probe_t;
        if (burst_latency < 0 || burst_latency > 6) begin
          fail($sformatf("burst of a write to an idle queue on sch_wdata after %0d cycles", burst_latency));
        end
        if (burst_latency > worst_burst) worst_burst = burst_latency;
        if (latency_probe_value > worst_write) worst_write = latency_probe_value;
      end else if (latency_probe_value > worst_read) begin
        worst_read = latency_probe_value;
      end
    end
    note($sformatf("idle-queue read latency %0d cycles, write burst %0d cycles", worst_read, worst_burst));
    $display("FIGURE idle_write_latency_cycles %0d", worst_write);
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // backpressure
  // ----------------------------------------------------------------------------

  task automatic run_backpressure();
    longint start;
    longint blocked;
    bring_up();
    gen_on        = 1'b1;
    gen_write_pct = 60;
    tap_noise_pct = 20;

    // independent random readies on both links
    sch_cmd_ready_pct   = 60;
    sch_wdata_ready_pct = 45;
    cmd_offer_pct       = 90;
    data_offer_pct      = 70;
    wait_cycles(3000);

    // command ready high while the burst link stalls in short runs
    sch_cmd_ready_pct   = 100;
    sch_wdata_ready_pct = 30;
    cmd_offer_pct       = 100;
    data_offer_pct      = 100;
    wait_cycles(1500);

    // burst link stopped: the free map runs out and the front end is held
    gen_write_pct       = 100;
    gen_round_robin     = 1'b1;
    sch_wdata_ready_pct = 0;
    blocked = 0;
    start   = cycle;
    while (cycle - start < 600) begin
      wait_cycles(1);
      if (!fe_cmd_ready && cmd_presenting) blocked++;
    end
    if (blocked < 200) fail($sformatf("front end held for only %0d of 600 cycles with the burst link stopped", blocked));
    sch_wdata_ready_pct = 100;
    gen_round_robin     = 1'b0;
    gen_write_pct       = 60;
    wait_cycles(500);

    // command link stopped
    sch_cmd_ready_pct = 0;
    wait_cycles(300);
    sch_cmd_ready_pct   = 70;
    sch_wdata_ready_pct = 70;
    wait_cycles(300);

    // one queue flooded until it is full
    gen_rank_weight = '{0, 0, 1, 0};
    gen_bank_mask   = 8'h20;
    blocked = 0;
    start   = cycle;
    sch_cmd_ready_pct = 20;
    while (cycle - start < 800) begin
      wait_cycles(1);
      if (!fe_cmd_ready && cmd_presenting) blocked++;
    end
    if (blocked < 100) fail("flooded queue never held the front end");
    gen_rank_weight   = '{1, 1, 1, 1};
    gen_bank_mask     = 8'hFF;
    sch_cmd_ready_pct = 70;

    // bursts running ahead of their commands, then behind them
    cmd_offer_pct  = 15;
    data_offer_pct = 100;
    wait_cycles(800);
    cmd_offer_pct  = 100;
    data_offer_pct = 15;
    wait_cycles(800);
    cmd_offer_pct  = 80;
    data_offer_pct = 80;
    wait_cycles(500);

    drain();
    check_discards();
    case_readies_fall();
  endtask

  // ----------------------------------------------------------------------------
  // failover
  // ----------------------------------------------------------------------------

  // The rank stays PARKED until the last command queued for it before the fault has been
  // accepted, so the held commands are let out one at a time.
  task automatic parked_drain(int r, int held);
    logic [31:0] value;
    gen_on = 1'b0;
    drain();
    sch_cmd_allow = 0;
    for (int i = 0; i < held; i++) begin
      push_item(make_item(1'b0, r, i, $urandom_range(32767, 0), $urandom_range(127, 0)));
    end
    wait_front_end_empty();
    wait_cycles(30);
    fault(4'(1 << r));
    for (int i = 0; i < held; i++) begin
      wait_cycles(timer_value[T_DRAIN] + 20);
      read_states(value);
      if (state_of(value, r) != ST_PARKED) begin
        fail($sformatf("rank %0d left PARKED with %0d of its %0d commands still queued", r, held - i, held));
      end
      sch_cmd_allow = 1;
      wait (sch_cmd_allow == 0);
    end
    sch_cmd_allow = -1;
    wait_state(r, ST_STEERED, timer_value[T_DRAIN] + 200);
    gen_on = 1'b1;
    wait_until_copied(r, 30000);
    wait_state(r, ST_IN_SERVICE, 400);
  endtask

  task automatic run_failover();
    logic [31:0] value;
    int          previous;
    bring_up(1'b1, 60);
    gen_on              = 1'b1;
    gen_write_pct       = 50;
    sch_cmd_ready_pct   = 85;
    sch_wdata_ready_pct = 85;
    cmd_offer_pct       = 90;
    wait_cycles(300);

    // fault with the rank's commands in flight and held in the output queue
    gen_rank_weight = '{1, 6, 1, 1};
    wait_cycles(150);
    sch_cmd_ready_pct = 0;
    fault(4'b0010);
    read_states(value);
    if (state_of(value, 1) != ST_PARKED) fail($sformatf("rank 1 not PARKED after its fault: %h", value));
    wait_cycles(100);
    read_states(value);
    if (state_of(value, 1) != ST_PARKED) fail($sformatf("rank 1 left PARKED with its commands held: %h", value));
    sch_cmd_ready_pct = 85;
    wait_state(1, ST_STEERED, 2000);
    wait_state(1, ST_COPYING, 6000);
    wait_state(1, ST_IN_SERVICE, 30000);
    if (copy_done_count[1] == 0) fail("rank 1 in service without a complete copy-back");
    wait_irq_status(8'(1 << IRQ_DONE), 200);
    expect_irq(1'b1);
    clear_irq(8'(1 << IRQ_DONE));
    expect_irq(1'b0);
    gen_rank_weight = '{1, 1, 1, 1};
    wait_cycles(200);

    // faults on two pairs in one cycle with an idle channel: the lower rank goes first
    drain();
    previous = offline_order.size();
    fault(4'b1001);
    expect_states(16'h1001);
    gen_on = 1'b1;
    wait_sequence_done(0, 6000);
    wait_sequence_done(3, 40000);
    if (offline_order.size() < previous + 2 || offline_order[previous] != 0 || offline_order[previous + 1] != 3) begin
      fail("ranks 0 and 3 were not recovered lowest first");
    end
    wait_until_copied(0, 40000);
    wait_until_copied(3, 40000);
    wait_state(3, ST_IN_SERVICE, 2000);
    expect_states(16'h0000);

    // second fault during COPYING, with the rank's commands held in the output queue
    set_copy_limit(3, 3);
    fault(4'b0100);
    wait_walk(2, 12, 8000);
    sch_cmd_ready_pct = 0;
    wait_cycles(6);
    abort_copy(2);
    fault(4'b0100);
    wait_cycles(40);
    read_states(value);
    if (state_of(value, 2) != ST_STEERED) fail($sformatf("rank 2 not STEERED after a fault in COPYING: %h", value));
    sch_cmd_ready_pct = 85;
    wait_sequence_done(2, 8000);
    if (seq_started[2] < 2) fail("recovery of rank 2 did not start again");
    wait_until_copied(2, 40000);
    wait_state(2, ST_IN_SERVICE, 2000);
    clear_all_irq();

    // drain counts from one to the depth of the output queue
    set_copy_limit(1, 3);
    parked_drain(3, 7);
    parked_drain(0, 8);
    parked_drain(2, 5);
    parked_drain(1, 6);
    clear_all_irq();

    case_fault_in_write_stream();
    case_fault_in_copy_write();
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // recovery
  // ----------------------------------------------------------------------------

  task automatic run_recovery();
    logic [31:0] value;
    bring_up();
    strict_timing = 1'b1;
    set_timer(T_QUIET, 200);
    gen_on        = 1'b1;
    cmd_offer_pct = 40;

    // full sequence with the status seen inside the quiet window
    wait_cycles(300);
    fault(4'b0100);
    wait_step(Q_MRS, 4000);
    read_states(value);
    if (state_of(value, 2) != ST_STEERED) fail($sformatf("rank 2 not STEERED during its sequence: %h", value));
    wait_step(Q_WINDOW, 2000);
    apb_read(R_STATUS, value);
    if ((value[6:0] & 7'b111_1101) != 7'b110_0101) fail($sformatf("STATUS %h in the quiet window of rank 2", value));
    wait_sequence_done(2, 4000);
    wait_state(2, ST_COPYING, 400);
    wait_until_copied(2, 30000);
    wait_state(2, ST_IN_SERVICE, 400);
    wait_irq_status(8'(1 << IRQ_DONE), 100);
    clear_irq(8'(1 << IRQ_DONE));

    // PHY that never acknowledges the control update: released at CTRLUPD_MIN
    phy_ack_mode = ACK_NEVER;
    fault(4'b0010);
    wait_sequence_done(1, 6000);
    wait_until_copied(1, 30000);
    phy_ack_mode = ACK_NORMAL;

    // acknowledge held high: released at CTRLUPD_MAX, no time-out
    phy_ack_mode = ACK_STUCK;
    set_timer(T_QUIET, 20);
    fault(4'b1000);
    wait_sequence_done(3, 6000);
    wait_until_copied(3, 30000);
    phy_ack_mode = ACK_NORMAL;

    // A fault during the mode-register step while MR3 waits for room at the output. MR3
    // passes the ordering stage after the fault, ahead of MR2 at the output, and the drain
    // counts only CKE_EXIT and MR2, so RANK_OFFLINE follows MR3 once the scheduler resumes.
    begin
      int     previous;
      longint resume;
      set_timer(T_DRAIN, 150);
      set_timer(T_MRS_GAP, 60);
      strict_timing = 1'b0;
      fault(4'b0100);
      wait_step(Q_RESET_HIGH, 4000);
      gen_on        = 1'b0;
      sch_hold_code = MC_CKE_EXIT;
      wait_cycles(timer_value[T_CKE] + 40);
      if (sch_cmd_allow != 0) fail("CKE_EXIT not at the head of the output queue");
      gen_rank_weight = '{1, 1, 0, 1};
      for (int i = 0; i < 12; i++) push_item(random_item());
      gen_rank_weight = '{1, 1, 1, 1};
      wait_cycles(100);
      seq_abort_ok = 1'b1;
      fault(4'b0100);
      wait_cycles(20);
      sch_cmd_allow = 1;
      wait (sch_cmd_allow == 0);
      wait_cycles(20);
      sch_cmd_allow = 1;
      wait (sch_cmd_allow == 0);
      if (seq_step != Q_MRS || seq_mrs_count != 1) fail($sformatf("CKE_EXIT and MR2 not first out (step %s)", seq_step.name()));
      wait_cycles(timer_value[T_DRAIN] + 100);
      previous      = seq_started[2];
      resume        = cycle;
      sch_cmd_allow = -1;
      while (seq_started[2] == previous && cycle - resume < 600) wait_cycles(1);
      if (seq_started[2] == previous) begin
        fail("recovery of rank 2 did not start again");
      end else if (t_offline - resume > 40) begin
        fail($sformatf("RANK_OFFLINE %0d cycles after the scheduler resumed, past a drain that had ended",
                       t_offline - resume));
      end
      gen_on = 1'b1;
      wait_sequence_done(2, 6000);
      wait_until_copied(2, 30000);
      wait_state(2, ST_IN_SERVICE, 400);
      set_timer(T_DRAIN, 40);
      set_timer(T_MRS_GAP, 6);
      strict_timing = 1'b1;
    end

    // REFRESH_RELEASE held at the output: the window stays open until it leaves
    strict_timing = 1'b0;
    sch_hold_code = MC_REFRESH_RELEASE;
    fault(4'b0010);
    wait_step(Q_WINDOW, 6000);
    begin
      longint start;
      start = cycle;
      while (sch_cmd_allow != 0 && cycle - start < 6000) wait_cycles(1);
      if (sch_cmd_allow != 0) fail("REFRESH_RELEASE never reached the output");
    end
    wait_cycles(40);
    apb_read(R_STATUS, value);
    if (value[6] != 1'b1 || value[2] != 1'b1) begin
      fail($sformatf("STATUS %h while REFRESH_RELEASE waits at the output", value));
    end
    read_states(value);
    if (state_of(value, 1) != ST_STEERED) begin
      fail($sformatf("rank 1 left STEERED while REFRESH_RELEASE waits at the output: %h", value));
    end
    sch_cmd_allow = -1;
    wait_sequence_done(1, 6000);
    wait_until_copied(1, 30000);
    wait_state(1, ST_IN_SERVICE, 400);
    strict_timing = 1'b1;

    // one more with the shadows and codes rewritten
    program_codes();
    fault(4'b0001);
    wait_sequence_done(0, 6000);
    wait_until_copied(0, 30000);
    wait_state(0, ST_IN_SERVICE, 400);

    drain();
    apb_read(R_STATUS, value);
    if (value[6:0] != 7'b000_0011) fail($sformatf("STATUS %h when idle", value));
    expect_states(16'h0000);
    check_discards();

    case_abandon_at_hold();
    case_abandon_at_release();
  endtask

  // ----------------------------------------------------------------------------
  // copyback
  // ----------------------------------------------------------------------------

  task automatic run_copyback();
    longint start;
    longint count;
    longint length;
    longint reads;
    longint stalled;
    longint reference;
    int     completed;
    bring_up();
    set_copy_limit(3, 7);
    set_timer(T_CB_TIMEOUT, 3000);

    // saturating live traffic
    gen_on        = 1'b1;
    gen_write_pct = 70;
    tap_noise_pct = 10;
    wait_cycles(200);
    fault(4'b0001);
    wait_walk(0, 4, 8000);
    wait_cycles(16);

    // share of the command slots over a window of whole groups of four
    spacing_check = 1'b1;
    start = cycle;
    count = cb_command_count;
    while (cycle - start < 1024 && walk_rank == 0 && !walk_issued_all) wait_cycles(1);
    length = ((cycle - start) / 4) * 4;
    count  = cb_command_count - count;
    print_percent("copyback_slot_share_pct", count, length);
    if (count == 0 || length < 256) fail($sformatf("copy-back window of %0d cycles with %0d commands", length, count));

    // the rest of the copy on a quiet channel, where only the one-in-four limit holds it back
    gen_on = 1'b0;
    wait_until_copied(0, 60000);
    gen_on = 1'b1;
    spacing_check = 1'b0;
    wait_state(0, ST_IN_SERVICE, 400);

    // Every live buffer taken: writes pile up while the quiet window holds the arbiter, and
    // the burst link is stopped as the window closes. Tap returns are held back, so no
    // copy-back write can be waiting, and copy-back reads must go on.
    gen_write_pct   = 100;
    gen_round_robin = 1'b1;
    set_timer(T_QUIET, 300);
    tap_delay_min = 700;
    tap_delay_max = 800;
    fault(4'b1000);
    completed = seq_completed[3];
    start     = cycle;
    while (seq_completed[3] == completed && cycle - start < 8000) wait_cycles(1);
    sch_wdata_ready_pct = 0;
    while ((walk_rank != 3 || walk_aborted) && cycle - start < 8000) wait_cycles(1);
    if (walk_rank != 3 || walk_aborted) fail("copy-back of rank 3 did not start");
    reads     = cb_read_count;
    start     = cycle;
    reference = cycle;
    stalled   = 0;
    while (cycle - start < 200) begin
      wait_cycles(1);
      if (last_cb_read_t > reference) reference = last_cb_read_t;
      if (!fe_cmd_ready && cmd_presenting) begin
        stalled++;
        if (cb_outstanding() < TABLE_MIN && !walk_issued_all && cycle + 1 - reference > 12) begin
          fail($sformatf("no copy-back read for %0d cycles with %0d entries in flight and the front end held",
                         cycle + 1 - reference, cb_outstanding()));
          reference = cycle;
        end
      end
    end
    note($sformatf("live buffers taken: front end held %0d of 200 cycles, %0d copy-back reads, %0d in flight",
                   stalled, cb_read_count - reads, cb_outstanding()));
    if (stalled < 150) fail($sformatf("front end held for only %0d of 200 cycles", stalled));
    if (cb_outstanding() < TABLE_MIN && !walk_issued_all) begin
      fail($sformatf("only %0d copy-back reads in flight with the live buffers taken", cb_outstanding()));
    end
    set_timer(T_QUIET, 20);
    sch_wdata_ready_pct = 100;
    tap_delay_min       = 4;
    tap_delay_max       = 30;
    gen_round_robin     = 1'b0;
    gen_write_pct       = 60;
    wait_until_copied(3, 60000);
    wait_state(3, ST_IN_SERVICE, 400);
    drain();
    clear_all_irq();

    case_last_copy_read();
    case_unexpected_returns();
    case_copyback_rate();
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // hazard
  // ----------------------------------------------------------------------------

  task automatic hazard_traffic();
    longint seen;
    seen = cb_read_count;
    while (hazard_on) begin
      wait_cycles(1);
      if (cb_read_count != seen) begin
        int draw;
        int pair;
        seen = cb_read_count;
        pair = walk_rank >> 1;
        draw = $urandom_range(99, 0);
        if (walk_rank >= 0 && draw < 40) begin
          push_item(make_item(1'b1, 2 * pair + $urandom_range(1, 0), last_cb_bank, last_cb_row, last_cb_col));
        end else if (walk_rank >= 0 && draw < 80) begin
          push_item(make_item(1'b1, 2 * (pair ^ 1) + $urandom_range(1, 0), last_cb_bank, last_cb_row,
                              last_cb_col));
        end
      end
      if (fe_cmd_queue.size() == 0 && $urandom_range(99, 0) < 50) begin
        push_item(make_item($urandom_range(99, 0) < 60, $urandom_range(3, 0), $urandom_range(7, 0),
                            $urandom_range(1, 0), $urandom_range(3, 0)));
      end
    end
  endtask

  task automatic run_hazard();
    bring_up();
    set_copy_limit(1, 3);
    tap_delay_min = 8;
    tap_delay_max = 40;
    hazard_on     = 1'b1;
    spacing_check = 1'b1;
    fork
      hazard_traffic();
    join_none
    wait_cycles(300);
    fault(4'b0001);
    wait_until_copied(0, 40000);
    wait_state(0, ST_IN_SERVICE, 400);
    wait_cycles(200);
    fault(4'b1000);
    wait_until_copied(3, 40000);
    wait_state(3, ST_IN_SERVICE, 400);
    hazard_on = 1'b0;
    wait_cycles(4);
    note($sformatf("stale entries %0d, dropped %0d, same address on the other pair %0d",
                   stale_marks, stale_drops, other_pair_hits));
    if (stale_marks < 4 || stale_drops < 2 || other_pair_hits < 4) fail("hazard cases not reached");
    clear_all_irq();

    case_stale_at_e3();
    case_pair_order();
    case_abort_with_next_copy();
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // Reset helpers
  // ----------------------------------------------------------------------------

  // length of a write transfer in pclk and clk_core cycles
  task automatic transfer_length(output int pclk_cycles, output int core_cycles);
    logic [31:0] result;
    bit          error;
    bit          aborted;
    longint      start_p;
    longint      start_c;
    @(negedge pclk);
    start_p = pcycle;
    start_c = cycle;
    apb_access(1'b1, timer_addr(T_QUIET), timer_value[T_QUIET], result, error, aborted);
    pclk_cycles = int'(pcycle - start_p);
    core_cycles = int'(cycle - start_c);
    note($sformatf("APB write takes %0d pclk and %0d clk_core cycles", pclk_cycles, core_cycles));
  endtask

  // the register under test takes either value, and every other timer keeps its own
  task automatic check_whole_outcome(int index, int old_value, int new_value, int others [TIMER_COUNT]);
    logic [31:0] value;
    apb_read(timer_addr(index), value);
    if (value != old_value && value != new_value) begin
      fail($sformatf("%s reads %h after an interrupted write of %h (old %h)", TIMER_NAME[index],
                     value, new_value, old_value));
    end
    timer_value[index] = value;
    for (int i = 0; i < TIMER_COUNT; i++) begin
      if (i != index) begin
        apb_read(timer_addr(i), value);
        if (value != others[i]) fail($sformatf("%s changed to %h by a write to %s", TIMER_NAME[i],
                                               value, TIMER_NAME[index]));
      end
    end
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] result;
    bit          error;
    bit          aborted;
    apb_access(1'b0, R_RANK_STATE, 32'h0, result, error, aborted);
    if (!error && result[15:0] != 16'h4444) fail($sformatf("RANK_STATE %h right after core reset", result));
    check_after_core_reset();
  endtask

  task automatic reinit_after_core_reset(bit codes = 1'b1);
    for (int i = 0; i < TIMER_COUNT; i++) timer_value[i] = TIMER_RESET[i];
    cb_last_row = 15'h7FFF;
    cb_last_col = 7'h7F;
    program_timers();
    set_copy_limit(1, 3);
    if (codes) program_codes();
    ranks_valid_and_start();
  endtask

  // an item offered in the first cycle after the reset ends must wait for the links
  task automatic core_reset_with_offer(int length = 10);
    core_reset_left = length;
    wait_cycles(2);
    push_item(random_item());
    do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
    wait_cycles(1);
    if (!fe_cmd_valid) fail("no command offered in the first cycle after core reset");
  endtask

  // ----------------------------------------------------------------------------
  // reset_core
  // ----------------------------------------------------------------------------

  task automatic run_reset_core();
    int          lengths [2];
    int          defaults [TIMER_COUNT];
    logic [31:0] result;
    bit          error;
    bit          aborted;
    bring_up();
    gen_on              = 1'b1;
    sch_cmd_ready_pct   = 80;
    sch_wdata_ready_pct = 80;

    // minimum-length core reset in mid-traffic and at random points of a recovery
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(800, 200));
      if (i == 2) begin
        fault(4'b0100);
        wait_cycles($urandom_range(500, 50));
      end
      core_reset_with_offer();
      first_access_after_core_reset();
      wait_cycles(20);
      reinit_after_core_reset(i == 0);
      wait_cycles(300);
      drain();
      check_discards();
      gen_on = 1'b1;
    end

    // accesses while the core is held in reset complete with pslverr and no effect
    gen_on = 1'b0;
    drain();
    core_reset_left = 60;
    wait_cycles(4);
    apb_access(1'b1, timer_addr(T_MRS_GAP), 32'h77, result, error, aborted);
    if (!error) fail("APB write completed without pslverr during core reset");
    apb_access(1'b0, R_ID, 32'h0, result, error, aborted);
    if (!error) fail("APB read completed without pslverr during core reset");
    do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
    wait_cycles(12);
    apb_expect(timer_addr(T_MRS_GAP), TIMER_RESET[T_MRS_GAP]);
    for (int i = 0; i < TIMER_COUNT; i++) timer_value[i] = TIMER_RESET[i];

    // a core reset in each clk_core cycle of an APB write
    transfer_length(lengths[0], lengths[1]);
    defaults = TIMER_RESET;
    for (int offset = 0; offset <= lengths[1] + 3; offset++) begin
      int new_value;
      new_value = $urandom_range(5000, 100);
      @(negedge pclk);
      apb_start(1'b1, timer_addr(T_QUIET), new_value);
      repeat (offset) @(negedge clk_core);
      core_reset_left = 10;
      apb_finish(result, error, aborted);
      do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
      wait_cycles(12);
      check_whole_outcome(T_QUIET, TIMER_RESET[T_QUIET], new_value, defaults);
      timer_value[T_QUIET] = TIMER_RESET[T_QUIET];
    end

    // traffic again after the last reset
    reinit_after_core_reset(1'b0);
    gen_on = 1'b1;
    wait_cycles(600);

    // Test mode passes both reset ports straight through: the core keeps running while
    // rst_core_n is high and is held at once while it is low.
    test_mode = 1'b1;
    wait_cycles(200);
    expect_states(16'h0000);
    core_reset_with_offer();
    first_access_after_core_reset();
    apb_expect(R_ID, ID_VALUE);
    apb_reset();
    apb_expect(R_ID, ID_VALUE);
    test_mode = 1'b0;
    wait_cycles(4);
    reinit_after_core_reset(1'b0);
    gen_on = 1'b1;
    wait_cycles(300);
    drain();
    check_discards();

    case_reset_in_answer();
  endtask

  // ----------------------------------------------------------------------------
  // reset_apb
  // ----------------------------------------------------------------------------

  task automatic run_reset_apb();
    int          lengths [2];
    int          current [TIMER_COUNT];
    logic [31:0] result;
    bit          error;
    bit          aborted;
    bring_up();
    gen_on              = 1'b1;
    sch_cmd_ready_pct   = 80;
    sch_wdata_ready_pct = 80;
    tap_noise_pct       = 10;

    // APB reset alone in mid-traffic, the core keeps running
    for (int i = 0; i < 4; i++) begin
      wait_cycles($urandom_range(500, 100));
      apb_reset_left = 3;
      apb_start(1'b0, R_ID, 32'h0);
      do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
      apb_finish(result, error, aborted);
      if (error || result != ID_VALUE) fail($sformatf("first read after APB reset: %h, pslverr %0d", result, error));
      expect_states(16'h0000);
    end

    // an APB reset in each pclk cycle of a write
    transfer_length(lengths[0], lengths[1]);
    for (int offset = 0; offset <= lengths[0] + 2; offset++) begin
      int old_value;
      int new_value;
      current   = timer_value;
      old_value = timer_value[T_QUIET];
      new_value = $urandom_range(5000, 100);
      @(negedge pclk);
      apb_start(1'b1, timer_addr(T_QUIET), new_value);
      repeat (offset) @(negedge pclk);
      apb_reset_left = 3;
      apb_finish(result, error, aborted);
      do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
      check_whole_outcome(T_QUIET, old_value, new_value, current);
    end

    // and in each cycle of a read
    for (int offset = 0; offset <= lengths[0] + 2; offset++) begin
      @(negedge pclk);
      apb_start(1'b0, R_CB_LIMIT, 32'h0);
      repeat (offset) @(negedge pclk);
      apb_reset_left = 3;
      apb_finish(result, error, aborted);
      do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
      apb_expect(R_CB_LIMIT, {9'h0, 7'(cb_last_col), 1'b0, 15'(cb_last_row)});
    end

    wait_cycles(200);
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // reset_both
  // ----------------------------------------------------------------------------

  task automatic both_resets();
    core_reset_left = 10;
    apb_reset_left  = 3;
    do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
    do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
  endtask

  task automatic run_reset_both();
    int          lengths [2];
    int          defaults [TIMER_COUNT];
    logic [31:0] result;
    bit          error;
    bit          aborted;
    bring_up();

    // both resets from random states: traffic, recovery steps, APB writes in flight
    for (int i = 0; i < 4; i++) begin
      gen_on              = 1'b1;
      gen_write_pct       = $urandom_range(90, 10);
      sch_cmd_ready_pct   = $urandom_range(100, 50);
      sch_wdata_ready_pct = $urandom_range(100, 50);
      wait_cycles($urandom_range(600, 100));
      if (i % 2 == 1) begin
        fault(4'(1 << $urandom_range(3, 0)));
        wait_cycles($urandom_range(700, 20));
      end
      apb_start(1'b1, mr_addr($urandom_range(3, 0), $urandom_range(3, 0)), $urandom);
      wait_cycles($urandom_range(6, 0));
      both_resets();
      apb_finish(result, error, aborted);
      first_access_after_core_reset();
      reinit_after_core_reset();
      wait_cycles(400);
      drain();
      check_discards();
    end

    // both resets in each pclk cycle of a write
    core_reset_left = 10;
    do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
    wait_cycles(12);
    for (int i = 0; i < TIMER_COUNT; i++) timer_value[i] = TIMER_RESET[i];
    defaults = TIMER_RESET;
    transfer_length(lengths[0], lengths[1]);
    for (int offset = 0; offset <= lengths[0] + 2; offset++) begin
      int new_value;
      new_value = $urandom_range(5000, 100);
      @(negedge pclk);
      apb_start(1'b1, timer_addr(T_QUIET), new_value);
      repeat (offset) @(negedge pclk);
      core_reset_left = 10;
      apb_reset_left  = 3;
      apb_finish(result, error, aborted);
      do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
      do @(negedge pclk); while (apb_reset_left > 0 || !presetn);
      wait_cycles(12);
      check_whole_outcome(T_QUIET, TIMER_RESET[T_QUIET], new_value, defaults);
      timer_value[T_QUIET] = TIMER_RESET[T_QUIET];
    end

    reinit_after_core_reset(1'b0);
    gen_on = 1'b1;
    wait_cycles(600);
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // apb
  // ----------------------------------------------------------------------------

  task automatic run_apb();
    logic [31:0] result;
    logic [31:0] values [$];
    bit          error;
    bit          aborted;
    int          unmapped [16] = '{12'h02C, 12'h030, 12'h03C, 12'h07C, 12'h080, 12'h0FC, 12'h140,
                                 12'h1FC, 12'h224, 12'h23C, 12'h264, 12'h2A4, 12'h2E4, 12'h300,
                                 12'h7FC, 12'hFFC};
    reset_at_start();

    // reset values
    apb_expect(R_ID, ID_VALUE);
    apb_expect(R_CTRL, 32'h0);
    apb_expect(R_STATUS, 32'h2, 32'h77);
    apb_expect(R_RANK_STATE, 32'h4444);
    apb_expect(R_IRQ_STATUS, 32'h0);
    apb_expect(R_IRQ_ENABLE, 32'hFF);
    apb_expect(R_ERR_QUEUE, 32'h0);
    apb_expect(R_DISCARD_COUNT, 32'h0);
    apb_expect(R_CB_LIMIT, CB_LIMIT_RESET);
    for (int i = 0; i < TIMER_COUNT; i++) apb_expect(timer_addr(i), TIMER_RESET[i]);
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 4; n++) apb_expect(mr_addr(r, n), 32'h0);
      for (int lane = 0; lane < 9; lane++) apb_expect(train_addr(r, lane), 32'h0);
    end
    if (irq !== 1'b0) fail("irq high after reset");

    // read and write
    apb_write(R_IRQ_ENABLE, 32'hFFFF_FF5A);
    apb_expect(R_IRQ_ENABLE, 32'h5A);
    apb_write(R_IRQ_ENABLE, 32'hFF);
    apb_write(R_CB_LIMIT, 32'hFFFF_FFFF);
    apb_expect(R_CB_LIMIT, 32'h007F_7FFF);
    apb_write(R_CB_LIMIT, 32'h0015_1234);
    apb_expect(R_CB_LIMIT, 32'h0015_1234);
    values.delete();
    for (int i = 0; i < TIMER_COUNT; i++) begin
      values.push_back($urandom);
      apb_write(timer_addr(i), values[i]);
    end
    for (int i = 0; i < TIMER_COUNT; i++) apb_expect(timer_addr(i), values[i] & 32'h00FF_FFFF);
    values.delete();
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 4; n++) begin
        values.push_back($urandom);
        apb_write(mr_addr(r, n), values[$]);
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 4; n++) apb_expect(mr_addr(r, n), values[4 * r + n] & 32'hFFFF);
    end
    values.delete();
    for (int r = 0; r < 4; r++) begin
      for (int lane = 0; lane < 9; lane++) begin
        values.push_back($urandom);
        apb_write(train_addr(r, lane), values[$]);
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int lane = 0; lane < 9; lane++) apb_expect(train_addr(r, lane), values[9 * r + lane]);
    end

    // read-only registers keep their values when written
    apb_access(1'b1, R_ID, 32'h1234_5678, result, error, aborted);
    apb_expect(R_ID, ID_VALUE);
    apb_access(1'b1, R_RANK_STATE, 32'h0, result, error, aborted);
    apb_expect(R_RANK_STATE, 32'h4444);
    apb_access(1'b1, R_ERR_QUEUE, 32'h1F, result, error, aborted);
    apb_expect(R_ERR_QUEUE, 32'h0);
    apb_access(1'b1, R_DISCARD_COUNT, 32'hFF, result, error, aborted);
    apb_expect(R_DISCARD_COUNT, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, 12'(unmapped[i]), 32'h0, result, error, aborted);
      if (!error) fail($sformatf("read of unmapped %h without pslverr", unmapped[i]));
      apb_access(1'b1, 12'(unmapped[i]), $urandom, result, error, aborted);
      if (!error) fail($sformatf("write of unmapped %h without pslverr", unmapped[i]));
    end

    // refused writes while every rank is LOST and the links are stopped
    apb_write_refused(R_RESTART, 32'h1);
    apb_write_refused(R_RESTART, 32'h2);
    apb_expect(R_RANK_STATE, 32'h4444);
    apb_write(R_RANK_VALID, 32'h3);
    apb_expect(R_RANK_STATE, 32'h4400);
    apb_write_refused(R_RANK_VALID, 32'h1);
    apb_write_refused(R_RESTART, 32'h10);
    apb_write_refused(R_RESTART, 32'h0);
    apb_write(R_RANK_VALID, 32'hC);
    apb_expect(R_RANK_STATE, 32'h0000);
    tl_set(0, ST_IN_SERVICE, 0, cycle);
    tl_set(1, ST_IN_SERVICE, 0, cycle);
    tl_set(2, ST_IN_SERVICE, 0, cycle);
    tl_set(3, ST_IN_SERVICE, 0, cycle);

    // short timers, then the links
    program_timers();
    set_copy_limit(0, 3);
    program_codes();
    apb_expect(R_STATUS, 32'h2, 32'h77);
    start_links();
    apb_expect(R_CTRL, 32'h0);
    apb_expect(R_STATUS, 32'h3, 32'h77);
    apb_write_refused(R_RANK_VALID, 32'h0);
    apb_write_refused(R_RANK_VALID, 32'h4);
    apb_write_refused(R_RESTART, 32'h3);
    apb_write_refused(R_RESTART, 32'h12);
    gen_on = 1'b1;
    wait_cycles(300);
    apb_read(R_STATUS, result);
    if (result[0] != 1'b1) fail($sformatf("STATUS %h with the links running", result));

    // command error: W1C and enable masking
    gen_on = 1'b0;
    wait_front_end_empty();
    wait_cycles(20);
    begin
      item_t bad;
      bad      = make_item(1'b0, 1, 2, 100, 5);
      bad.word[37] = ~bad.word[37];
      bad.bad  = 1'b1;
      push_item(bad);
    end
    wait_cycles(8);
    links_must_stop = 1'b1;
    wait_irq_status(8'h01, 200);
    expect_irq(1'b1);
    apb_write(R_IRQ_STATUS, 32'h0);
    expect_irq_status(8'h01, 8'h01);
    apb_write(R_IRQ_ENABLE, 32'hFE);
    expect_irq(1'b0);
    apb_write(R_IRQ_ENABLE, 32'h01);
    expect_irq(1'b1);
    apb_write(R_IRQ_STATUS, 32'h01);
    expect_irq_status(8'h00, 8'hFF);
    expect_irq(1'b0);
    apb_write(R_IRQ_ENABLE, 32'hFF);
    drain();
    flush_front_end();
    link_error_sent = 1'b0;
    wait_status_idle(2000);
    start_links();

    // pair lost: LOST bits and DISCARD, cleared one at a time
    gen_on          = 1'b1;
    gen_rank_weight = '{1, 1, 3, 3};
    wait_cycles(200);
    fault(4'b1100);
    wait_cycles(300);
    gen_rank_weight = '{1, 1, 1, 1};
    drain();
    expect_states(16'h4400);
    wait_irq_status(8'hC4, 400);
    apb_write(R_IRQ_STATUS, 32'h40);
    expect_irq_status(8'h84, 8'hFF);
    apb_write(R_IRQ_STATUS, 32'h04);
    expect_irq_status(8'h80, 8'hFF);
    expect_irq(1'b1);
    apb_write(R_IRQ_STATUS, 32'h80);
    expect_irq_status(8'h00, 8'hFF);
    expect_irq(1'b0);
    check_discards();

    // pair restart raises DONE
    gen_on = 1'b1;
    restart_pair(2);
    wait_pair_restart(8000);
    wait_state(2, ST_IN_SERVICE, 200);
    expect_states(16'h0000);
    wait_irq_status(8'h08, 200);
    clear_irq(8'h0C);
    expect_irq_status(8'h00, 8'hFF);
    expect_irq(1'b0);
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // errors
  // ----------------------------------------------------------------------------

  task automatic command_error(bit reserved_op);
    item_t bad;
    gen_on = 1'b0;
    wait_front_end_empty();
    wait_cycles(12);
    bad = make_item(1'b1, $urandom_range(3, 0), $urandom_range(7, 0), $urandom_range(32767, 0), 7);
    if (reserved_op) begin
      bad.word = fe_command(3, bad.rank, bad.bank, bad.row, bad.col, bad.tag, 26'h0);
    end else begin
      bad.word[0] = 1'b0;
    end
    bad.bad = 1'b1;
    push_item(bad);
    for (int i = 0; i < 4; i++) push_item(random_item());
    wait_cycles(8);
    links_must_stop = 1'b1;
    wait_irq_status(8'(1 << IRQ_CMD_ERR), 300);
    expect_irq(1'b1);
  endtask

  task automatic resume_links(logic [7:0] irq_bits);
    flush_front_end();
    drain();
    wait_status_idle(2000);
    link_error_sent = 1'b0;
    start_links();
    wait_cycles(10);
    if (!fe_cmd_ready) fail("front-end links not running after LINK_START");
    clear_irq(irq_bits);
  endtask

  task automatic queue_upset(bit write);
    item_t target;
    int    q;
    gen_on = 1'b0;
    drain();
    sch_cmd_ready_pct = 0;
    for (int i = 0; i < 24; i++) begin
      push_item(make_item(1'b0, 2 + $urandom_range(1, 0), $urandom_range(7, 0), $urandom_range(32767, 0),
                          $urandom_range(127, 0)));
    end
    wait_front_end_empty();
    wait_cycles(20);

    // The entry is upset as it is written, behind another entry of its queue, so that it
    // can only reach the ordering stage through a macro read.
    q = {2'd1, 3'd6};
    push_item(make_item(1'b0, 1, 6, 15'h1111, 7'h2A));
    target = make_item(write, 1, 6, write ? 15'h2345 : 15'h7ABC, 7'h15);
    ris_tb_pkg::upset_queue = 5'(q);
    ris_tb_pkg::upset_value = queue_entry(target.row, target.col, write ? 0 : target.tag, write);
    ris_tb_pkg::upset_care  = write ? 32'h403F_FFFF : 32'h7FFF_FFFF;
    ris_tb_pkg::upset_bit   = write ? 0 : 3;
    ris_tb_pkg::upset_done  = 1'b0;
    ris_tb_pkg::upset_armed = 1'b1;
    push_item(target);
    wait_front_end_empty();
    wait_cycles(12);
    if (!ris_tb_pkg::upset_done) begin
      fail("queue entry to upset not found in the queue macro");
      ris_tb_pkg::upset_armed = 1'b0;
    end
    if (!mark_vanish(target.id)) fail("upset target not in the scoreboard");
    sch_cmd_ready_pct = 100;
    wait_irq_status(8'(1 << IRQ_QPAR), 600);
    links_must_stop = 1'b1;
    apb_expect(R_ERR_QUEUE, 32'(q), 32'h1F);
    expect_irq(1'b1);
    resume_links(8'(1 << IRQ_QPAR));
  endtask

  // A rebuilt free map hands buffers out in order. Every live buffer is filled while ranks 0
  // and 2 are PARKED, and every write waits behind a parked rank except the two that took
  // buffers 84 and 85, so those two buffers alone must take the writes that wait.
  task automatic free_map_fill();
    int     live;
    int     filled [4][8];
    longint bursts;
    longint commands;
    longint start;
    longint quiet_since;
    longint previous;
    live = 256 - cb_table_seen;
    if (cb_table_seen < TABLE_MIN || cb_table_seen > TABLE_MAX) begin
      fail($sformatf("copy-back table of %0d entries seen", cb_table_seen));
    end

    // links stopped and started again when idle, which rebuilds the map
    command_error(1'b0);
    resume_links(8'(1 << IRQ_CMD_ERR));
    set_timer(T_DRAIN, 3000);
    fault(4'b0101);
    wait_cycles(20);
    expect_states(16'h0101);

    // reads hold the command output queue full, so nothing is granted
    sch_cmd_allow = 0;
    for (int i = 0; i < 8; i++) begin
      push_item(make_item(1'b0, 1 + 2 * (i % 2), 7, $urandom_range(32767, 0), $urandom_range(127, 0)));
    end
    wait_front_end_empty();
    wait_cycles(20);

    // parked queues first, bank 7 only after buffers 84 and 85, then the queues behind them
    bursts   = fe_burst_count;
    commands = fe_cmd_count;
    foreach (filled[r, b]) filled[r][b] = 0;
    for (int k = 0; k < live + 6; k++) begin
      int rank;
      int bank;
      rank = -1;
      if (k == 84 || k == 85 || k >= live) begin
        rank = k % 2 == 0 ? 1 : 3;
        bank = 7;
      end else begin
        for (int b = 0; b < 8 && rank < 0; b++) begin
          for (int p = 0; p < 2 && rank < 0; p++) begin
            if (filled[2 * p][b] < 8 && (b < 7 || k > 85)) begin
              rank = 2 * p;
              bank = b;
            end
          end
        end
        for (int b = 0; b < 7 && rank < 0; b++) begin
          for (int p = 0; p < 2 && rank < 0; p++) begin
            if (filled[2 * p + 1][b] < 8) begin
              rank = 2 * p + 1;
              bank = b;
            end
          end
        end
      end
      if (rank < 0) begin
        fail("no queue left for the free-map fill");
        break;
      end
      filled[rank][bank]++;
      push_item(make_item(1'b1, rank, bank, $urandom_range(32767, 0), $urandom_range(127, 0)));
    end

    // the front end holds with the map empty and its input registers and skids full
    start       = cycle;
    quiet_since = cycle;
    previous    = fe_burst_count + fe_cmd_count;
    while (cycle - quiet_since < 100 && cycle - start < live + 400) begin
      wait_cycles(1);
      if (fe_burst_count + fe_cmd_count != previous) begin
        previous    = fe_burst_count + fe_cmd_count;
        quiet_since = cycle;
      end
    end
    note($sformatf("free map of %0d buffers filled: %0d writes and %0d bursts taken", live,
                   fe_cmd_count - commands, fe_burst_count - bursts));
    if (fe_burst_count - bursts != live + 3 || fe_cmd_count - commands != live + 3) begin
      fail($sformatf("front end took %0d writes and %0d bursts for %0d live buffers, input registers and two-entry skids",
                     fe_cmd_count - commands, fe_burst_count - bursts, live));
    end

    // buffers 84 and 85 freed, and taken again by the waiting writes
    bursts        = fe_burst_count;
    sch_cmd_allow = -1;
    wait_cycles(200);
    if (fe_burst_count - bursts < 1) begin
      fail($sformatf("writes still held after buffers 84 and 85 were freed (%0d bursts taken)",
                     fe_burst_count - bursts));
    end
    expect_states(16'h0101);

    // ranks 0 and 2 recover and the parked writes leave
    wait_until_copied(0, 30000);
    wait_until_copied(2, 30000);
    wait_state(2, ST_IN_SERVICE, 400);
    set_timer(T_DRAIN, 40);
    drain();
    check_discards();
  endtask

  task automatic run_errors();
    logic [31:0] value;
    bit          aborted_bit;
    bring_up();
    set_copy_limit(0, 3);
    gen_on              = 1'b1;
    sch_cmd_ready_pct   = 90;
    sch_wdata_ready_pct = 90;
    wait_cycles(300);

    // command parity error; LINK_START is refused while the block is busy
    sch_cmd_ready_pct = 0;
    command_error(1'b0);
    apb_access(1'b1, R_CTRL, 32'h1, value, aborted_bit, aborted_bit);
    wait_cycles(30);
    sch_cmd_ready_pct = 90;
    resume_links(8'(1 << IRQ_CMD_ERR));
    gen_on = 1'b1;
    wait_cycles(200);

    // reserved op
    command_error(1'b1);
    resume_links(8'(1 << IRQ_CMD_ERR));

    // queue entry upsets
    queue_upset(1'b0);
    queue_upset(1'b1);
    gen_on = 1'b1;
    wait_cycles(200);

    // simultaneous faults on a pair, then the pair restart
    fault(4'b0011);
    wait_cycles(200);
    expect_states(16'h0044);
    wait_irq_status(8'h34, 200);
    if (seq_started[0] + seq_started[1] != 0) fail("recovery started on a pair with both ranks lost");
    clear_all_irq();
    drain();
    check_discards();
    gen_on = 1'b1;
    restart_pair(0);
    wait_pair_restart(8000);
    wait_state(0, ST_IN_SERVICE, 200);
    expect_states(16'h0000);
    wait_irq_status(8'h08, 200);
    clear_all_irq();

    // faults on a pair one cycle apart
    near_fault_request = 1'b1;
    wait (!near_fault_request);
    wait_cycles(200);
    expect_states(16'h4400);
    clear_all_irq();
    restart_pair(2);
    wait_pair_restart(8000);
    clear_all_irq();

    // partner fault while the supply of the rank is off: recovery abandoned
    fault(4'b0001);
    wait_step(Q_POWER_OFF, 3000);
    seq_abort_ok = 1'b1;
    fault(4'b0010);
    wait_cycles(100);
    if (pwr_en[0] !== 1'b1) fail("pwr_en[0] not back high after the recovery was abandoned");
    seq_forget();
    expect_states(16'h0044);
    clear_all_irq();
    restart_pair(0);
    wait_pair_restart(8000);
    clear_all_irq();

    // partner fault inside the quiet window: the window closes with REFRESH_RELEASE
    fault(4'b0100);
    wait_step(Q_INIT, 4000);
    seq_abort_ok = 1'b1;
    fault(4'b1000);
    wait_cycles(100);
    if (window_open) fail("quiet window not closed after the pair was lost");
    if (dfi_init_start || pwr_en[2] !== 1'b1) fail("outputs not idle after the pair was lost");
    seq_forget();
    expect_states(16'h4400);
    clear_all_irq();
    restart_pair(2);
    wait_pair_restart(8000);
    clear_all_irq();
    drain();
    check_discards();
    gen_on = 1'b1;

    // supply stuck on: power-good time-out
    supply_mode[2] = SUPPLY_STUCK_HIGH;
    fault(4'b0100);
    wait_step(Q_POWER_OFF, 3000);
    seq_abort_ok = 1'b1;
    expect_lost(2, 3000);
    seq_forget();
    supply_mode[2] = SUPPLY_FOLLOW;
    wait_cycles(40);
    restart_rank(2);
    wait_sequence_done(2, 6000);
    wait_until_copied(2, 20000);
    wait_state(2, ST_IN_SERVICE, 400);

    // power-good fall during COPYING is a new fault
    fault(4'b1000);
    wait_walk(3, 6, 8000);
    abort_copy(3);
    glitch_request = 1'b1;
    wait (!glitch_request);
    wait_cycles(20);
    read_states(value);
    if (state_of(value, 3) != ST_STEERED) fail($sformatf("rank 3 not STEERED after power-good fell: %h", value));
    wait_sequence_done(3, 8000);
    wait_until_copied(3, 20000);
    wait_state(3, ST_IN_SERVICE, 400);

    // supply that never comes back: time-out with pwr_en left high
    supply_mode[1] = SUPPLY_NO_RETURN;
    fault(4'b0010);
    wait_step(Q_POWER_ON, 4000);
    seq_abort_ok = 1'b1;
    expect_lost(1, 3000);
    seq_forget();
    if (pwr_en[1] !== 1'b1) fail("pwr_en[1] lowered by the power-good time-out");
    supply_mode[1] = SUPPLY_FOLLOW;
    wait_cycles(40);
    restart_rank(1);
    wait_sequence_done(1, 6000);
    wait_until_copied(1, 20000);

    // silent PHY: dfi_init_complete never falls
    phy_init_mode = INIT_SILENT;
    fault(4'b0001);
    wait_step(Q_INIT, 4000);
    seq_abort_ok = 1'b1;
    expect_lost(0, 3000);
    if (dfi_init_start || window_open || pwr_en[0] !== 1'b1) fail("outputs not idle after the DFI time-out");
    seq_forget();

    // dfi_init_complete falls and never rises
    phy_init_mode = INIT_NO_RISE;
    restart_rank(0);
    wait_step(Q_INIT, 4000);
    seq_abort_ok = 1'b1;
    expect_lost(0, 3000);
    seq_forget();

    // training port never ready
    phy_init_mode = INIT_NORMAL;
    trn_stuck     = 1'b1;
    restart_rank(0);
    wait_step(Q_TRAIN, 4000);
    seq_abort_ok = 1'b1;
    expect_lost(0, 3000);
    if (phy_trn_valid || window_open) fail("training not stopped after its time-out");
    seq_forget();
    trn_stuck = 1'b0;

    // quiet window longer than WINDOW_LIMIT
    phy_init_mode = INIT_SLOW;
    set_timer(T_INIT_TIMEOUT, 1000);
    set_timer(T_WINDOW_LIMIT, 150);
    restart_rank(0);
    wait_step(Q_INIT, 4000);
    seq_abort_ok = 1'b1;
    expect_lost(0, 3000);
    if (window_open) fail("quiet window open after WINDOW_LIMIT");
    seq_forget();
    phy_init_mode = INIT_NORMAL;
    set_timer(T_INIT_TIMEOUT, 200);
    set_timer(T_WINDOW_LIMIT, 1200);
    wait_cycles(100);
    restart_rank(0);
    wait_sequence_done(0, 6000);
    wait_until_copied(0, 20000);

    // copy-back read time-out
    fault(4'b0100);
    wait_walk(2, 4, 8000);
    tap_hold = 1'b1;
    expect_lost(2, 3000);
    abort_copy(2);
    tap_pending.delete();
    tap_hold = 1'b0;
    restart_rank(2);
    wait_sequence_done(2, 6000);
    wait_until_copied(2, 20000);
    wait_state(2, ST_IN_SERVICE, 400);
    clear_all_irq();

    case_pair_restart_behind_writes();
    case_restart_after_read_timeout();
    case_fault_in_pair_restart();

    clear_all_irq();
    drain();
    check_discards();
    expect_states(16'h0000);

    free_map_fill();
    clear_all_irq();
    expect_states(16'h0000);

    case_fault_at_take();
    case_fault_at_pair_end();
  endtask

  // ----------------------------------------------------------------------------
  // Protocol model cases
  // ----------------------------------------------------------------------------

  task automatic wait_copy_read(int max_cycles);
    longint previous;
    longint start;
    previous = cb_read_count;
    start    = cycle;
    while (cb_read_count == previous && cycle - start < max_cycles) wait_cycles(1);
    if (cb_read_count == previous) fail($sformatf("no copy-back read within %0d cycles", max_cycles));
  endtask

  task automatic wait_copy_write(int max_cycles);
    longint previous;
    longint start;
    previous = cb_write_count;
    start    = cycle;
    while (cb_write_count == previous && cycle - start < max_cycles) wait_cycles(1);
    if (cb_write_count == previous) fail($sformatf("no copy-back write within %0d cycles", max_cycles));
  endtask

  task automatic wait_offline(int r, int previous, int max_cycles);
    longint start;
    start = cycle;
    while (seq_started[r] == previous && cycle - start < max_cycles) wait_cycles(1);
    if (seq_started[r] == previous) fail($sformatf("no RANK_OFFLINE for rank %0d within %0d cycles", r, max_cycles));
  endtask

  task automatic expect_two_states(int a, int state_a, int b, int state_b, string label);
    logic [31:0] value;
    read_states(value);
    if (state_of(value, a) != state_a || state_of(value, b) != state_b) begin
      fail($sformatf("%s: RANK_STATE %h, rank %0d should be %0d and rank %0d %0d", label, value[15:0],
                     a, state_a, b, state_b));
    end
  endtask

  // Each command to the rank is held at the scheduler for longer than DRAIN_TIME, so a
  // command that the drain did not count is still queued when RANK_OFFLINE is issued and
  // leaves just ahead of it, which the RANK_OFFLINE check reports.
  function automatic void hold_commands_to(int r);
    hold_ranks  = 4'(1 << r);
    hold_cycles = timer_value[T_DRAIN] + 24;
    hold_age    = 0;
  endfunction

  // every copy-back tag that a table of up to 48 entries can use
  task automatic inject_copy_tags();
    for (int e = 0; e < TABLE_MAX; e++) tap_inject.push_back(CB_TAG_BASE + e);
    while (tap_inject.size() > 0) wait_cycles(1);
    wait_cycles(4);
  endtask

  // M1, M2, M4: the copying rank faults while the next rank waits for the engine. The
  // fault is swept over eight cycles after a copy-back read, so that it lands once in
  // every phase of the one-in-four copy-back grant. The first eight trials return every
  // read in the cycle after it leaves, so that only the reads between the arbiter and E3
  // are in flight (M4). The last eight hold the tap returns over the fault, so reads of
  // the aborted copy are still owed when the next copy may start (M1).
  task automatic case_abort_with_next_copy();
    int copying;
    int waiting;
    int swap;
    gen_on        = 1'b0;
    drain();
    tap_noise_pct = 0;
    set_copy_limit(7, 7);
    fault(4'b0001);
    wait_walk(0, 2, 8000);
    fault(4'b0100);
    wait_sequence_done(2, 8000);
    copying = 0;
    waiting = 2;
    tap_delay_min = 1;
    tap_delay_max = 1;
    for (int trial = 0; trial < 16; trial++) begin
      bit owed;
      owed = trial >= 8;
      if (trial == 8) begin
        tap_delay_min = 4;
        tap_delay_max = 30;
      end
      wait_cycles(40);
      expect_two_states(copying, ST_COPYING, waiting, ST_STEERED, "M2");

      if (owed) tap_hold = 1'b1;
      wait_copy_read(200);
      wait_cycles(trial % 8);
      abort_copy(copying);
      fault(4'(1 << copying));
      if (owed) begin
        wait_cycles(40);
        tap_hold = 1'b0;
      end
      wait_walk(waiting, 2, 4000);
      wait_sequence_done(copying, 8000);
      swap    = copying;
      copying = waiting;
      waiting = swap;
    end
    wait_until_copied(copying, 20000);
    wait_until_copied(waiting, 20000);
    wait_state(waiting, ST_IN_SERVICE, 400);
    wait_irq_status(8'(1 << IRQ_DONE), 200);
    clear_all_irq();
    tap_noise_pct = 10;
    set_copy_limit(1, 3);
  endtask

  // M5: copies of 8, 16 and 24 addresses under a stream of reads of the rank, with long
  // tap delays so that the last read is still owed when it is granted. RANK_STATE must
  // show the rank in service only once the last copy-back write has left.
  task automatic case_last_copy_read();
    int          ranks [3] = '{1, 2, 3};
    logic [31:0] value;
    gen_on = 1'b0;
    drain();
    sch_cmd_ready_pct = 100;
    tap_delay_min     = 30;
    tap_delay_max     = 60;
    for (int trial = 0; trial < 3; trial++) begin
      int     r;
      int     previous;
      longint start;
      r = ranks[trial];
      set_copy_limit(0, trial);
      gen_rank_weight    = '{0, 0, 0, 0};
      gen_rank_weight[r] = 1;
      gen_write_pct      = 0;
      gen_on             = 1'b1;
      previous           = copy_done_count[r];
      fault(4'(1 << r));
      wait_walk(r, 1, 8000);
      start = cycle;
      forever begin
        read_states(value);
        if (state_of(value, r) == ST_IN_SERVICE) begin
          if (copy_done_count[r] == previous) begin
            fail($sformatf("M5: rank %0d in service before its copy-back of %0d addresses ended",
                           r, 8 * (trial + 1)));
          end
          break;
        end
        if (cycle - start > 6000) begin
          fail($sformatf("M5: rank %0d not back in service (RANK_STATE %h)", r, value[15:0]));
          break;
        end
      end
      wait_irq_status(8'(1 << IRQ_DONE), 200);
      clear_irq(8'(1 << IRQ_DONE));
    end
    gen_on          = 1'b0;
    gen_rank_weight = '{1, 1, 1, 1};
    gen_write_pct   = 50;
    tap_delay_min   = 4;
    tap_delay_max   = 30;
    drain();
    set_copy_limit(1, 3);
  endtask

  // M9: every copy-back tag arrives on the tap while no entry waits for it, first with the
  // engine idle, then with every entry returned and its write held by a full burst queue,
  // and last just after the copy was aborted. No copy-back command may follow from them,
  // and every copy-back write must carry the data of its own read.
  task automatic case_unexpected_returns();
    longint start;
    longint quiet_since;
    longint previous;
    gen_on = 1'b0;
    drain();
    sch_cmd_ready_pct = 100;
    inject_copy_tags();
    wait_cycles(40);

    set_copy_limit(3, 7);
    fault(4'b0010);
    wait_walk(1, 2, 8000);
    sch_wdata_ready_pct = 0;
    for (int i = 0; i < 12; i++) begin
      push_item(make_item(1'b1, 2 + i % 2, i % 8, $urandom_range(32767, 0), $urandom_range(127, 0)));
    end
    start       = cycle;
    quiet_since = cycle;
    previous    = cb_read_count;
    while (cycle - quiet_since < 80 && cycle - start < 2000) begin
      wait_cycles(1);
      if (cb_read_count != previous || tap_pending.size() != 0) begin
        previous    = cb_read_count;
        quiet_since = cycle;
      end
    end
    if (tap_pending.size() != 0) fail("M9: copy-back reads still owed with the burst link stopped");
    inject_copy_tags();
    sch_wdata_ready_pct = 100;
    wait_copy_write(400);

    wait_copy_read(400);
    abort_copy(1);
    fault(4'b0010);
    inject_copy_tags();
    wait_until_copied(1, 30000);
    wait_state(1, ST_IN_SERVICE, 400);
    wait_irq_status(8'(1 << IRQ_DONE), 200);
    clear_all_irq();
    drain();
    set_copy_limit(1, 3);
  endtask

  // P1: a live write to the address of a copy-back read, accepted 0 to 27 cycles after the
  // read, so that its ordering stage moves one cycle at a time across that of the
  // copy-back write of the same address. Either outcome is allowed, and both must occur.
  task automatic case_stale_at_e3();
    int stale_count;
    int copied_count;
    gen_on        = 1'b0;
    drain();
    tap_noise_pct = 0;
    tap_delay_min = 12;
    tap_delay_max = 12;
    set_copy_limit(7, 7);
    fault(4'b0001);
    wait_walk(0, 2, 8000);
    stale_count  = 0;
    copied_count = 0;
    for (int offset = 0; offset < 28; offset++) begin
      int     bank;
      int     row;
      int     col;
      longint marks;
      wait_copy_read(200);
      bank  = last_cb_bank;
      row   = last_cb_row;
      col   = last_cb_col;
      marks = stale_marks;
      wait_cycles(offset);
      push_item(make_item(1'b1, offset % 2, bank, row, col));
      wait_cycles(60);
      if (stale_marks != marks) stale_count++;
      else copied_count++;
    end
    note($sformatf("P1: live write ahead of the copy-back write in %0d of 28 offsets", stale_count));
    if (stale_count == 0 || copied_count == 0) fail("P1: the offsets did not cross the copy-back write");
    wait_until_copied(0, 20000);
    wait_state(0, ST_IN_SERVICE, 400);
    clear_all_irq();
    tap_noise_pct = 10;
    tap_delay_min = 4;
    tap_delay_max = 30;
    set_copy_limit(1, 3);
  endtask

  // P5: a write through rank 2 waits behind a backlog of its queue while a later write to
  // the same location through rank 3 finds its own queue empty.
  task automatic case_pair_order();
    gen_on = 1'b0;
    drain();
    for (int trial = 0; trial < 6; trial++) begin
      item_t first;
      item_t second;
      int    bank;
      int    row;
      int    col;
      bank = trial;
      row  = $urandom_range(32767, 0);
      col  = $urandom_range(127, 0);
      sch_cmd_allow = 0;
      for (int i = 0; i < 10; i++) push_item(make_item(1'b0, i % 2, i % 8, $urandom_range(32767, 0), 0));
      for (int i = 0; i < 1 + trial; i++) push_item(make_item(1'b0, 2, bank, $urandom_range(32767, 0), 1));
      first  = make_item(1'b1, 2, bank, row, col);
      second = make_item(1'b1, 3, bank, row, col);
      push_item(first);
      push_item(second);
      push_item(make_item(1'b0, 2, bank, row, col));
      wait_front_end_empty();
      wait_cycles(20);
      sch_cmd_allow = -1;
      wait_cycles(80);
      if (mem_read(2, bank, row, col) != second.burst || mem_read(3, bank, row, col) != second.burst) begin
        fail($sformatf("P5: bank %0d row %h col %h does not hold the later write in both ranks", bank, row, col));
      end
    end
    drain();
  endtask

  // P2: each rank faults while its writes pass the ordering stage in every cycle
  task automatic case_fault_in_write_stream();
    gen_on = 1'b0;
    drain();
    sch_cmd_ready_pct   = 100;
    sch_wdata_ready_pct = 100;
    for (int trial = 0; trial < 4; trial++) begin
      int     r;
      int     started;
      longint t_fault;
      r = (trial + 1) % 4;
      gen_rank_weight    = '{0, 0, 0, 0};
      gen_rank_weight[r] = 1;
      gen_write_pct      = 100;
      gen_on             = 1'b1;
      wait_cycles(60 + trial);
      started = seq_started[r];
      hold_commands_to(r);
      fault(4'(1 << r));
      t_fault = cycle;
      gen_on  = 1'b0;
      wait_offline(r, started, 4000);
      hold_ranks = 4'h0;
      if (last_target_t[r] <= t_fault) fail($sformatf("P2: no write to rank %0d left after its fault", r));
      wait_until_copied(r, 30000);
      wait_state(r, ST_IN_SERVICE, 400);
    end
    gen_rank_weight = '{1, 1, 1, 1};
    gen_write_pct   = 50;
    clear_all_irq();
    drain();
  endtask

  // M3: the copying rank faults in each of eight cycles after a copy-back write, so that
  // one fault finds the next copy-back write between the arbiter and E3
  task automatic case_fault_in_copy_write();
    gen_on = 1'b0;
    drain();
    sch_cmd_ready_pct = 100;
    tap_noise_pct     = 0;
    tap_delay_min     = 6;
    tap_delay_max     = 6;
    set_copy_limit(7, 7);
    fault(4'b0100);
    for (int phase = 0; phase < 8; phase++) begin
      int started;
      wait_walk(2, 3, 8000);
      wait_copy_write(200);
      wait_cycles(phase);
      started = seq_started[2];
      hold_commands_to(2);
      abort_copy(2);
      fault(4'b0100);
      wait_offline(2, started, 4000);
      hold_ranks = 4'h0;
      wait_sequence_done(2, 8000);
    end
    wait_until_copied(2, 40000);
    wait_state(2, ST_IN_SERVICE, 400);
    clear_all_irq();
    tap_noise_pct = 10;
    tap_delay_min = 4;
    tap_delay_max = 30;
    set_copy_limit(1, 3);
  endtask

  // P3, P4: the scheduler readies fall during a run of grants, both in the first eight
  // trials and only the burst ready in the last eight
  task automatic case_readies_fall();
    gen_on              = 1'b1;
    gen_write_pct       = 70;
    cmd_offer_pct       = 100;
    data_offer_pct      = 100;
    sch_cmd_ready_pct   = 100;
    sch_wdata_ready_pct = 100;
    for (int trial = 0; trial < 16; trial++) begin
      bit burst_only;
      burst_only = trial >= 8;
      wait_cycles(40 + trial % 8);
      sch_wdata_ready_pct = 0;
      if (!burst_only) sch_cmd_ready_pct = 0;
      wait_cycles(80);
      sch_cmd_ready_pct   = 100;
      sch_wdata_ready_pct = 100;
    end
    drain();
    check_discards();
  endtask

  // M6: RESTART with PAIR at once after the pair died, with its writes still queued
  task automatic case_pair_restart_behind_writes();
    longint t_restart;
    gen_on = 1'b0;
    drain();
    sch_cmd_allow = 0;
    for (int i = 0; i < 6; i++) begin
      push_item(make_item(1'b1, i % 2, i, $urandom_range(32767, 0), $urandom_range(127, 0)));
    end
    wait_front_end_empty();
    wait_cycles(20);
    fault(4'b0011);
    restart_pair(0);
    t_restart     = cycle;
    sch_cmd_allow = -1;
    wait_pair_restart(8000);
    if (last_target_t[0] <= t_restart) fail("M6: no write to the pair left after its restart was accepted");
    wait_state(0, ST_IN_SERVICE, 200);
    expect_states(16'h0000);
    clear_all_irq();

    // the pair dies again with the sequencer idle: a new pair restart is accepted
    fault(4'b0011);
    wait_state(0, ST_LOST, 200);
    wait_state(1, ST_LOST, 200);
    restart_pair(0);
    wait_pair_restart(8000);
    wait_state(0, ST_IN_SERVICE, 200);
    expect_states(16'h0000);
    clear_all_irq();
    drain();
    check_discards();
  endtask

  // M7: RESTART at once after a copy-back read time-out, with writes for the rank queued
  task automatic case_restart_after_read_timeout();
    longint t_restart;
    gen_on = 1'b0;
    drain();
    fault(4'b0100);
    wait_walk(2, 4, 8000);
    tap_hold      = 1'b1;
    sch_cmd_allow = 0;
    for (int i = 0; i < 6; i++) begin
      push_item(make_item(1'b1, 2 + i % 2, i, $urandom_range(32767, 0), $urandom_range(127, 0)));
    end
    expect_lost(2, 3000);
    restart_rank(2);
    t_restart = cycle;
    abort_copy(2);
    tap_pending.delete();
    tap_hold      = 1'b0;
    sch_cmd_allow = -1;
    wait_sequence_done(2, 6000);
    if (last_target_t[2] <= t_restart) fail("M7: no write to rank 2 left after its restart was accepted");
    wait_until_copied(2, 20000);
    wait_state(2, ST_IN_SERVICE, 400);
    clear_all_irq();
    drain();
    check_discards();
  endtask

  task automatic expect_pair_run_ended(string label);
    wait_cycles(100);
    seq_forget();
    pair_restart    = 1'b0;
    pair_first_done = 1'b0;
    copy_forbidden  = 1'b0;
    expect_states(16'h4400);
    if (pwr_en != 4'hF) fail($sformatf("%s: pwr_en %b after the pair run ended", label, pwr_en));
    wait_irq_status(8'hC0, 200);
    if (irq !== 1'b1) expect_irq(1'b1);
    clear_all_irq();
  endtask

  // M8: faults during a pair restart, on the rank being run and on the rank that waits
  task automatic case_fault_in_pair_restart();
    longint start;
    gen_on = 1'b0;
    drain();
    fault(4'b1100);
    wait_cycles(50);
    expect_states(16'h4400);
    clear_all_irq();

    // first rank, supply off
    restart_pair(2);
    wait_step(Q_POWER_OFF, 3000);
    seq_abort_ok = 1'b1;
    fault(4'b0100);
    expect_pair_run_ended("M8 first rank");

    // partner of the first rank, during the mode registers
    restart_pair(2);
    wait_step(Q_MRS, 3000);
    seq_abort_ok = 1'b1;
    fault(4'b1000);
    expect_pair_run_ended("M8 partner");

    // first rank again, recovered and waiting while the second is run
    restart_pair(2);
    start = cycle;
    while (!(pair_first_done && seq_step == Q_POWER_OFF && seq_rank == 3) && cycle - start < 8000) begin
      wait_cycles(1);
    end
    if (!pair_first_done) fail("M8: first rank of the pair restart not done");
    seq_abort_ok = 1'b1;
    fault(4'b0100);
    expect_pair_run_ended("M8 waiting rank");

    restart_pair(2);
    wait_pair_restart(8000);
    wait_state(2, ST_IN_SERVICE, 200);
    expect_states(16'h0000);
    clear_all_irq();
  endtask

  // ----------------------------------------------------------------------------
  // Copy-back walk rate
  // ----------------------------------------------------------------------------

  // Every copy-back read returns 8D - 24 cycles after the scheduler takes it, which leaves
  // 24 cycles of the 8D round trip to the block's own paths. From one round trip after the
  // start of the walk until its last read, copy-back must then take one egress slot in four.
  // D is first counted as the reads that a copy issues while the tap is held.
  task automatic case_copyback_rate();
    int     depth;
    int     round_trip;
    longint reads;
    longint start;
    longint quiet_since;
    longint count;
    longint length;
    longint scaled;
    note("case: copy-back walk rate");
    gen_on = 1'b0;
    drain();
    sch_cmd_ready_pct   = 100;
    sch_wdata_ready_pct = 100;
    tap_noise_pct       = 0;
    set_timer(T_CB_TIMEOUT, 3000);

    // table depth
    set_copy_limit(1, 7);
    tap_hold = 1'b1;
    reads    = cb_read_count;
    fault(4'b0010);
    wait_walk(1, 1, 8000);
    start       = cycle;
    quiet_since = cycle;
    count       = cb_read_count;
    while (cycle - quiet_since < 40 && cycle - start < 1000) begin
      wait_cycles(1);
      if (cb_read_count != count) begin
        count       = cb_read_count;
        quiet_since = cycle;
      end
    end
    depth    = int'(cb_read_count - reads);
    tap_hold = 1'b0;
    note($sformatf("copy-back table of %0d entries", depth));
    if (depth < TABLE_MIN || depth > TABLE_MAX) begin
      fail($sformatf("copy-back walk stopped after %0d reads with the tap held", depth));
      depth = TABLE_MIN;
    end
    wait_until_copied(1, 20000);
    wait_state(1, ST_IN_SERVICE, 400);

    // walk of 256 addresses at a fixed round trip
    round_trip    = 8 * depth - 24;
    tap_delay_min = round_trip;
    tap_delay_max = round_trip;
    spacing_check = 1'b1;
    set_copy_limit(3, 7);
    fault(4'b0010);
    wait_walk(1, 1, 8000);
    start = last_cb_read_t + round_trip;
    while (cycle < start) wait_cycles(1);
    count = cb_command_count;
    while (!walk_issued_all && walk_rank == 1 && cycle - start < 8000) wait_cycles(1);
    length = last_cb_read_t - start;
    count  = cb_command_count - count;
    scaled = length > 0 ? (10000 * count) / length : 0;
    note($sformatf("copy-back walk at D = %0d, round trip %0d: %0d commands in %0d cycles, %0d.%02d%% of the egress slots",
                   depth, round_trip, count, length, scaled / 100, scaled % 100));
    // half a percent covers the slots at the two ends of the window
    if (!walk_issued_all) begin
      fail("copy-back walk of 256 addresses did not reach its last read");
    end else if (scaled < 2450) begin
      fail($sformatf("copy-back walk at %0d.%02d%% of the egress slots with D = %0d and a round trip of %0d cycles, 25%% expected",
                     scaled / 100, scaled % 100, depth, round_trip));
    end
    wait_until_copied(1, 20000);
    wait_state(1, ST_IN_SERVICE, 400);
    spacing_check = 1'b0;
    tap_delay_min = 4;
    tap_delay_max = 30;
    tap_noise_pct = 10;
    clear_all_irq();
    set_copy_limit(1, 3);
  endtask

  // ----------------------------------------------------------------------------
  // Sequencer hand-over cases
  // ----------------------------------------------------------------------------

  // Each trial of a sweep starts from a core reset, with short timers and a copy of eight
  // addresses, so that no trial inherits the state of the one before.
  task automatic trial_start();
    core_reset();
    wait_cycles(12);
    reinit_after_core_reset(1'b0);
    set_copy_limit(0, 0);
  endtask

  // fault pulse driven in cycle target
  task automatic fault_at(logic [3:0] ranks, longint target);
    while (cycle < target - 1) wait_cycles(1);
    @(posedge clk_core);
    #1;
    fault_request = ranks;
    wait (fault_request == '0);
    wait_cycles(3);
  endtask

  task automatic wait_mrs(int count, int max_cycles);
    longint start;
    start = cycle;
    while (!(seq_step == Q_MRS && seq_mrs_count >= count) && cycle - start < max_cycles) wait_cycles(1);
    if (!(seq_step == Q_MRS && seq_mrs_count >= count)) fail($sformatf("MRS %0d of the sequence not seen", count));
  endtask

  // the control update of the running sequence has started
  task automatic wait_ctrlupd(int max_cycles);
    longint start;
    start = cycle;
    while (t_ctrlupd_rise < start && cycle - start < max_cycles) wait_cycles(1);
    if (t_ctrlupd_rise < start) fail("dfi_ctrlupd_req did not rise");
  endtask

  function automatic string offset_text(int rank, longint rise, longint reference, string event_name);
    longint delta;
    string  cycles;
    string  side;
    delta  = rise - reference;
    cycles = "cycles";
    side   = "after";
    if (delta == 1 || delta == -1) cycles = "cycle";
    if (delta < 0) side = "before";
    if (delta == 0) return $sformatf("fault on rank %0d rising as %s", rank, event_name);
    return $sformatf("fault on rank %0d rising %0d %s %s %s", rank, delta < 0 ? -delta : delta, cycles, side, event_name);
  endfunction

  // An abandon while REFRESH_HOLD is on its way out must stop the WINDOW_LIMIT count, so
  // that the next recovery runs in full. The fault is swept over the cycles around the one
  // in which REFRESH_HOLD passes E3, timed from MR1 on sch_cmd. It falls on the partner of
  // the rank in recovery, and rank 3 of the other pair faults 400 cycles later, or on the
  // rank itself, whose restarted recovery powers the rank off for longer than WINDOW_LIMIT.
  task automatic case_abandon_at_hold();
    longint hold_delay;
    note("case: abandon while REFRESH_HOLD leaves");
    trial_start();
    set_timer(T_WINDOW_LIMIT, 300);
    fault(4'b0010);
    wait_mrs(3, 4000);
    hold_delay = -t_last_mrs;
    wait_step(Q_WINDOW, 400);
    hold_delay += t_hold;
    note($sformatf("REFRESH_HOLD leaves %0d cycles after MR1", hold_delay));

    for (int own = 0; own < 2; own++) begin
      for (longint offset = hold_delay - 12; offset <= hold_delay + 1; offset++) begin
        int          rank;
        int          started;
        int          completed;
        longint      base;
        longint      start;
        string       label;
        logic [31:0] value;
        trial_start();
        set_timer(T_WINDOW_LIMIT, 300);
        if (own) begin
          set_timer(T_OFF, 350);
          set_timer(T_PGOOD_TIMEOUT, 600);
        end
        fault(4'b0010);
        wait_mrs(3, 4000);
        base         = t_last_mrs;
        seq_abort_ok = 1'b1;
        fault_at(own ? 4'b0010 : 4'b0001, base + offset);
        label = offset_text(own ? 1 : 0, fault_rise_t, base + hold_delay, "REFRESH_HOLD leaves");

        if (own) begin
          rank = 1;
        end else begin
          // pair 0 lost, then a fault on rank 3 with the other pair in service
          rank = 3;
          wait_cycles(100);
          seq_forget();
          expect_two_states(0, ST_LOST, 1, ST_LOST, label);
          wait_irq_status(8'h30, 200);
          while (cycle < fault_rise_t + 400) wait_cycles(1);
          fault(4'b1000);
        end
        started   = seq_started[rank];
        completed = seq_completed[rank];
        start     = cycle;
        while (seq_completed[rank] == completed && cycle - start < 3000) wait_cycles(1);
        if (seq_completed[rank] == completed) begin
          read_states(value);
          fail($sformatf("%s: recovery of rank %0d did not run to its end (%0d RANK_OFFLINE, RANK_STATE %h, pwr_en %b)",
                         label, rank, seq_started[rank] - started, value[15:0], pwr_en));
          continue;
        end
        wait_until_copied(rank, 4000);
        wait_state(rank, ST_IN_SERVICE, 400);
      end
    end
    clear_all_irq();
  endtask

  // The sequencer's abandon falls in the cycle in which REFRESH_RELEASE passes E3, through a
  // fault on the partner (pair rule) or on the rank itself (restart). The window must close
  // with one REFRESH_RELEASE, and a fault on the rank itself must restart its recovery. The
  // PHY never acknowledges the control update, so REFRESH_RELEASE follows the rise of
  // dfi_ctrlupd_req by CTRLUPD_MIN and a fixed delay.
  task automatic case_abandon_at_release();
    longint release_delay;
    note("case: abandon as REFRESH_RELEASE passes E3");
    phy_ack_mode = ACK_NEVER;
    trial_start();
    set_timer(T_CTRLUPD_MIN, 20);
    fault(4'b0001);
    wait_ctrlupd(4000);
    wait_sequence_done(0, 400);
    release_delay = t_release - t_ctrlupd_rise;
    note($sformatf("REFRESH_RELEASE leaves %0d cycles after dfi_ctrlupd_req rises", release_delay));

    for (int own = 0; own < 2; own++) begin
      for (longint offset = release_delay - 8; offset <= release_delay + 2; offset++) begin
        int     releases;
        int     started;
        longint base;
        longint start;
        string  label;
        trial_start();
        set_timer(T_CTRLUPD_MIN, 20);
        fault(4'b0001);
        wait_ctrlupd(4000);
        base         = t_ctrlupd_rise;
        releases     = release_count;
        started      = seq_started[0];
        seq_abort_ok = 1'b1;
        fault_at(own ? 4'b0001 : 4'b0010, base + offset);
        label = offset_text(own ? 0 : 1, fault_rise_t, base + release_delay, "REFRESH_RELEASE leaves");
        wait_cycles(20);
        abort_copy(0);
        wait_cycles(80);
        if (release_count - releases != 1) begin
          fail($sformatf("%s: %0d REFRESH_RELEASE commands closed one REFRESH_HOLD", label, release_count - releases));
        end
        if (own) begin
          start = cycle;
          while (seq_started[0] == started && cycle - start < timer_value[T_DRAIN] + 300) wait_cycles(1);
          if (seq_started[0] == started) fail($sformatf("%s: no recovery of rank 0 followed its fault", label));
        end else begin
          expect_two_states(0, ST_LOST, 1, ST_LOST, label);
          if (pwr_en[0] !== 1'b1) fail($sformatf("%s: pwr_en[0] low after the pair was lost", label));
          seq_forget();
        end
      end
    end
    phy_ack_mode = ACK_NORMAL;
    trial_start();
    clear_all_irq();
  endtask

  // A fault taken in the cycle in which the sequencer takes a waiting rank must act on that
  // run. The fault on the partner is swept over the cycles before RANK_OFFLINE, timed from the
  // rank's own fault with the sequencer free, and the run must be abandoned before the supply
  // is touched. A new fault on the rank itself, while it waits behind the recovery of rank 2,
  // is swept over the cycles around the end of that recovery, and the restarted recovery must
  // take its step 0 drain before the supply goes off.
  task automatic case_fault_at_take();
    longint take_delay;
    note("case: fault as the sequencer takes a rank");

    // partner fault, sequencer free
    trial_start();
    begin
      int started;
      started = seq_started[0];
      fault_at(4'b0001, cycle + 2);
      wait_offline(0, started, 400);
      take_delay = t_offline - fault_rise_t;
      note($sformatf("RANK_OFFLINE leaves %0d cycles after the fault", take_delay));
    end
    for (longint offset = take_delay - 12; offset <= take_delay + 1; offset++) begin
      int     holds;
      longint base;
      longint fell;
      string  label;
      trial_start();
      fault_at(4'b0001, cycle + 2);
      base         = fault_rise_t;
      holds        = hold_count;
      seq_abort_ok = 1'b1;
      fault_at(4'b0010, base + offset);
      label = offset_text(1, fault_rise_t, base + take_delay, "RANK_OFFLINE leaves");
      fell  = 0;
      repeat (200) begin
        wait_cycles(1);
        if (fell == 0 && (pwr_en[0] !== 1'b1 || dfi_reset_n[0] !== 1'b1)) fell = cycle;
      end
      if (fell != 0) begin
        fail($sformatf("%s: recovery of rank 0 not abandoned, pwr_en[0] and dfi_reset_n[0] low %0d cycles after the fault",
                       label, fell - fault_rise_t));
      end
      if (hold_count != holds) fail($sformatf("%s: REFRESH_HOLD after the pair was lost", label));
      expect_two_states(0, ST_LOST, 1, ST_LOST, label);
      wait_irq_status(8'h30, 200);
      seq_forget();
    end

    // own fault, rank 0 waiting while rank 2 is recovered
    phy_ack_mode = ACK_NEVER;
    trial_start();
    set_timer(T_CTRLUPD_MIN, 20);
    fault(4'b0100);
    wait_step(Q_MRS, 4000);
    fault(4'b0001);
    wait_ctrlupd(4000);
    begin
      int started;
      started = seq_started[0];
      wait_offline(0, started, 400);
      take_delay = t_offline - t_ctrlupd_rise;
      note($sformatf("RANK_OFFLINE of the waiting rank leaves %0d cycles after dfi_ctrlupd_req rises", take_delay));
    end
    for (longint offset = take_delay - 10; offset <= take_delay + 2; offset++) begin
      int     started;
      longint base;
      longint fell;
      longint start;
      string  label;
      trial_start();
      set_timer(T_CTRLUPD_MIN, 20);
      fault(4'b0100);
      wait_step(Q_MRS, 4000);
      fault(4'b0001);
      wait_ctrlupd(4000);
      base         = t_ctrlupd_rise;
      started      = seq_started[0];
      seq_abort_ok = 1'b1;
      fault_at(4'b0001, base + offset);
      label = offset_text(0, fault_rise_t, base + take_delay, "RANK_OFFLINE leaves");
      fell  = 0;
      start   = cycle;
      while (fell == 0 && cycle - start < timer_value[T_DRAIN] + 300) begin
        wait_cycles(1);
        if (pwr_en[0] !== 1'b1) fell = cycle;

        // the RANK_OFFLINE of the abandoned run may still leave
        if (seq_started[0] != started && cycle - fault_rise_t < 12) begin
          started      = seq_started[0];
          seq_abort_ok = 1'b1;
        end
      end
      if (fell == 0) begin
        fail($sformatf("%s: rank 0 not powered off after its new fault", label));
      end else if (fell - fault_rise_t < timer_value[T_DRAIN] + timer_value[T_OFFLINE_WAIT]) begin
        fail($sformatf("%s: pwr_en[0] fell %0d cycles after the fault, within DRAIN_TIME + OFFLINE_WAIT (%0d)",
                       label, fell - fault_rise_t, timer_value[T_DRAIN] + timer_value[T_OFFLINE_WAIT]));
      end
    end
    phy_ack_mode = ACK_NORMAL;
    trial_start();
    clear_all_irq();
  endtask

  // A fault on the partner taken in the cycle in which a pair restart ends must act: either
  // the pair run ends with both ranks LOST, or rank 1 is parked and recovered. The fault is
  // swept over the cycles around the one in which the second rank's REFRESH_RELEASE leaves.
  task automatic case_fault_at_pair_end();
    longint end_delay;
    note("case: fault as a pair restart ends");
    phy_ack_mode = ACK_NEVER;
    trial_start();
    set_timer(T_CTRLUPD_MIN, 20);
    fault(4'b0011);
    wait_cycles(50);
    clear_all_irq();
    restart_pair(0);
    while (!pair_first_done && pair_restart) wait_cycles(1);
    wait_ctrlupd(4000);
    end_delay = -t_ctrlupd_rise;
    wait_pair_restart(400);
    end_delay += t_release;
    note($sformatf("the pair restart's last REFRESH_RELEASE leaves %0d cycles after dfi_ctrlupd_req rises", end_delay));

    for (longint offset = end_delay - 6; offset <= end_delay + 3; offset++) begin
      int          started;
      longint      base;
      longint      start;
      string       label;
      logic [31:0] value;
      logic [31:0] status;
      trial_start();
      set_timer(T_CTRLUPD_MIN, 20);
      fault(4'b0011);
      wait_cycles(50);
      clear_all_irq();
      restart_pair(0);
      start = cycle;
      while (!pair_first_done && pair_restart && cycle - start < 4000) wait_cycles(1);
      wait_ctrlupd(4000);
      base         = t_ctrlupd_rise;
      started      = seq_started[1];
      seq_abort_ok = 1'b1;
      fault_at(4'b0010, base + offset);
      label = offset_text(1, fault_rise_t, base + end_delay, "the pair restart's last REFRESH_RELEASE leaves");
      wait_cycles(timer_value[T_DRAIN] + 100);
      seq_abort_ok   = 1'b0;
      copy_forbidden = 1'b0;
      read_states(value);
      apb_read(R_IRQ_STATUS, status);
      if (state_of(value, 0) == ST_LOST && state_of(value, 1) == ST_LOST) begin
        if (status[5:4] != 2'b11) fail($sformatf("%s: pair run ended with IRQ_STATUS %h", label, status[7:0]));
      end else if (seq_started[1] != started || state_of(value, 1) != ST_IN_SERVICE) begin
        wait_offline(1, started, 400);
        wait_until_copied(1, 4000);
        wait_state(1, ST_IN_SERVICE, 400);
      end else begin
        fail($sformatf("%s: pair in service with no recovery of rank 1 (RANK_STATE %h, IRQ_STATUS %h)",
                       label, value[15:0], status[7:0]));
      end
    end
    phy_ack_mode = ACK_NORMAL;
    trial_start();
    clear_all_irq();
  endtask

  // ----------------------------------------------------------------------------
  // Core reset against an APB answer
  // ----------------------------------------------------------------------------

  // A core reset is swept over every clk_core cycle of three accesses with the links
  // running: a read of ID, a read of an unmapped offset and a write of RANK_VALID, which the
  // register refuses while the links run. An answer without pslverr must carry the read data
  // or the write's effect.
  task automatic case_reset_in_answer();
    int          lengths [2];
    logic [31:0] result;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    string       names [3] = '{"read of ID", "read of unmapped 0x300", "RANK_VALID write"};
    note("case: core reset against an APB answer");
    gen_on = 1'b0;
    drain();
    transfer_length(lengths[0], lengths[1]);
    for (int kind = 0; kind < 3; kind++) begin
      int refused;
      refused = 0;
      for (int offset = 0; offset <= lengths[1] + 3; offset++) begin
        string label;
        @(negedge pclk);
        case (kind)
          0:       apb_start(1'b0, R_ID, 32'h0);
          1:       apb_start(1'b0, 12'h300, 32'h0);
          default: apb_start(1'b1, R_RANK_VALID, 32'hF);
        endcase
        repeat (offset) @(negedge clk_core);
        core_reset_left = 10;
        apb_finish(result, error, aborted);
        do @(negedge clk_core); while (core_reset_left > 0 || !rst_core_n);
        wait_cycles(12);
        for (int i = 0; i < TIMER_COUNT; i++) timer_value[i] = TIMER_RESET[i];
        cb_last_row = 15'h7FFF;
        cb_last_col = 7'h7F;
        read_states(value);
        label = $sformatf("%s with a core reset %0d clk_core cycles into the access", names[kind], offset);
        if (error) refused++;
        case (kind)
          0: if (!error && result != ID_VALUE) fail($sformatf("%s: %h without pslverr", label, result));
          1: if (!error) fail($sformatf("%s: %h without pslverr", label, result));
          default: begin
            if (!error && value[15:0] != 16'h0000) begin
              fail($sformatf("%s: no pslverr and no effect (RANK_STATE %h)", label, value[15:0]));
            end
            if (error && value[15:0] != 16'h4444) begin
              fail($sformatf("%s: pslverr, but RANK_STATE %h", label, value[15:0]));
            end
          end
        endcase

        // links running again for the next access
        if (value[15:0] == 16'h4444) begin
          ranks_valid_and_start();
        end else begin
          for (int r = 0; r < 4; r++) tl_set(r, ST_IN_SERVICE, cycle, cycle);
          start_links();
        end
      end
      note($sformatf("%s: %0d of %0d accesses answered with pslverr", names[kind], refused, lengths[1] + 4));
    end
    program_timers();
    set_copy_limit(1, 3);
    drain();
    check_discards();
  endtask

  // ----------------------------------------------------------------------------
  // Start and watchdog
  // ----------------------------------------------------------------------------

  initial begin
    rst_core_n        = 1'b1;
    presetn           = 1'b1;
    fe_cmd_valid      = 1'b0;
    fe_cmd            = '0;
    fe_wdata_valid    = 1'b0;
    fe_wdata          = '0;
    fe_rank_fault     = '0;
    sch_cmd_ready     = 1'b0;
    sch_wdata_ready   = 1'b0;
    rtap_valid        = 1'b0;
    rtap_tag          = '0;
    rtap_data         = '0;
    dfi_init_complete = 1'b1;
    dfi_ctrlupd_ack   = 1'b0;
    phy_trn_ready     = 1'b0;
    pwr_good          = 4'hF;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    bench_live        = 1'b0;
    error_count       = 0;
    next_item_id      = 1;
    apb_request       = 1'b0;
    apb_check         = APB_ANY;
    apb_care          = '0;
    apb_phase         = 0;
    apb_reset_left    = 0;
    drain_active        = 1'b0;
    drain_empty         = 1'b0;
    drain_flush_request = 1'b0;
    fault_request       = '0;
    fault_hold          = 0;
    near_fault_request  = 1'b0;
    near_fault_step     = 0;
    glitch_request      = 1'b0;
    hazard_on           = 1'b0;
    core_reset_left   = 0;
    core_reset_age    = 0;
    latency_probe     = 1'b0;
    last_sch_burst_t  = 0;
    cmd_held          = 1'b0;
    wdata_held        = 1'b0;
    trn_held          = 1'b0;
    trn_stuck         = 1'b0;
    links_must_stop   = 1'b1;
    phy_init_mode     = INIT_NORMAL;
    phy_ack_mode      = ACK_NORMAL;
    copy_forbidden    = 1'b0;
    last_cb_t         = -100;
    last_cb_read_t    = 0;
    prev_pwr_en       = 4'hF;
    prev_dfi_reset_n  = 4'hF;
    prev_init_start   = 1'b0;
    prev_ctrlupd_req  = 1'b0;
    for (int r = 0; r < 4; r++) begin
      supply_mode[r]      = SUPPLY_FOLLOW;
      supply_countdown[r] = -1;
      supply_glitch[r]    = 0;
      rank_epoch[r]       = 0;
      t_pgood_fall[r]     = 0;
      t_pgood_rise[r]     = 0;
      copy_done_count[r]  = 0;
      seq_started[r]      = 0;
      seq_completed[r]    = 0;
    end
    fe_cmd_count      = 0;
    fe_burst_count    = 0;
    sch_cmd_count     = 0;
    sch_burst_count   = 0;
    live_out_count    = 0;
    cb_command_count  = 0;
    cb_read_count     = 0;
    cb_write_count    = 0;
    cb_table_seen     = 0;
    stale_marks       = 0;
    stale_drops       = 0;
    other_pair_hits   = 0;
    seq_aborted       = 0;
    latency_probe_t   = 0;
    latency_probe_value = 0;
    t_offline         = 0;
    t_power_off       = 0;
    t_power_on        = 0;
    t_reset_high      = 0;
    t_last_mrs        = 0;
    t_hold            = 0;
    t_init_rise       = 0;
    t_zqcl            = 0;
    t_ctrlupd_rise    = 0;
    t_release         = 0;
    hold_count        = 0;
    release_count     = 0;
    fault_rise_t      = 0;
    seq_rank          = 0;
    seq_mrs_count     = 0;
    seq_lane          = 0;
    pair_first        = 0;
    apb_complete      = 1'b0;
    apb_aborted       = 1'b0;
    apb_result        = '0;
    apb_error         = 1'b0;
    apb_length        = 0;
    for (int i = 0; i < TIMER_COUNT; i++) timer_value[i] = TIMER_RESET[i];
    cb_last_row       = 0;
    cb_last_col       = 0;
    ris_tb_pkg::upset_armed  = 1'b0;
    ris_tb_pkg::upset_done   = 1'b0;
    ris_tb_pkg::model_errors = 0;
    ris_tb_pkg::model_checks = 1'b0;
    default_knobs();
    flush_front_end();
    scoreboard_reset();
    seq_reset();
    phy_reset();
    #0;
    $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "backpressure": run_backpressure();
      "failover":     run_failover();
      "recovery":     run_recovery();
      "copyback":     run_copyback();
      "hazard":       run_hazard();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "reset_both":   run_reset_both();
      "apb":          run_apb();
      "errors":       run_errors();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(2_000_000.0);
    fail("watchdog: run did not finish within 2 ms of simulated time");
    finish_run();
  end

endmodule
