// ----------------------------------------------------------------------------
// ris_apb_regs.sv  APB register file in clk_core
// ----------------------------------------------------------------------------

module ris_apb_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // crossing from the bridge
  input  logic           access_req,
  input  logic [11:0]    access_addr,
  input  logic           access_write,
  input  logic [31:0]    access_wdata,
  output logic           access_ack,
  output logic [31:0]    response_data,
  output logic           response_error,
  output logic           irq_level,

  // datapath
  output logic           links_run,
  output logic           freemap_rebuild,
  output logic [14:0]    cb_last_row,
  output logic [6:0]     cb_last_col,
  output logic [23:0]    cb_timeout_limit,
  input  logic           idle,
  input  logic           cmd_err,
  input  logic           qpar_err,
  input  logic [4:0]     qpar_queue,
  input  logic           discard,

  // recovery settings
  output logic [23:0]    drain_time,
  output logic [23:0]    offline_wait,
  output logic [23:0]    pgood_timeout,
  output logic [23:0]    off_time,
  output logic [23:0]    reset_time,
  output logic [23:0]    cke_time,
  output logic [23:0]    mrs_gap,
  output logic [23:0]    quiet_time,
  output logic [23:0]    init_timeout,
  output logic [23:0]    zqinit_time,
  output logic [23:0]    ctrlupd_min,
  output logic [23:0]    ctrlupd_max,
  output logic [23:0]    trn_timeout,
  output logic [23:0]    window_limit,
  output logic [255:0]   mr_shadow,
  output logic [1151:0]  train_code,

  // recovery requests and status
  output logic [4:0]     control_data,
  input  logic           rank_valid_ok,
  output logic           rank_valid_apply,
  input  logic           restart_ok,
  output logic           restart_apply,
  input  logic [11:0]    rank_state,
  input  logic           seq_busy,
  input  logic [1:0]     seq_rank,
  input  logic           window_open,
  input  logic           done_event,
  input  logic [3:0]     lost_event
);

  // ----------------------------------------------------------------------------
  // Address map (word addresses)
  // ----------------------------------------------------------------------------

  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_CTRL          = 10'h001;
  localparam logic [9:0]  WORD_STATUS        = 10'h002;
  localparam logic [9:0]  WORD_RANK_STATE    = 10'h003;
  localparam logic [9:0]  WORD_IRQ_STATUS    = 10'h004;
  localparam logic [9:0]  WORD_IRQ_ENABLE    = 10'h005;
  localparam logic [9:0]  WORD_RANK_VALID    = 10'h006;
  localparam logic [9:0]  WORD_RESTART       = 10'h007;
  localparam logic [9:0]  WORD_ERR_QUEUE     = 10'h008;
  localparam logic [9:0]  WORD_DISCARD_COUNT = 10'h009;
  localparam logic [9:0]  WORD_CB_LIMIT      = 10'h00A;
  localparam logic [9:0]  WORD_TIMER_FIRST   = 10'h010;

  localparam logic [31:0] ID_VALUE           = 32'h5249_5301;
  localparam int          TIMERS             = 15;
  localparam int          CB_READ_TIMER      = 13;

  // timer reset values, DRAIN_TIME first
  function automatic logic [23:0] timer_reset(int index);
    case (index)
      0       : return 24'd64;
      1       : return 24'd16;
      2       : return 24'd750000;
      3       : return 24'd75000;
      4       : return 24'd15000;
      5       : return 24'd37500;
      6       : return 24'd12;
      7       : return 24'd64;
      8       : return 24'd7500;
      9       : return 24'd512;
      10      : return 24'd16;
      11      : return 24'd64;
      12      : return 24'd256;
      13      : return 24'd4096;
      default : return 24'd4500;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  logic                       request;
  logic                       capture;
  logic                       access;
  logic [11:0]                capture_addr;
  logic                       capture_write;
  logic [31:0]                capture_wdata;
  logic                       write_access;
  logic [9:0]                 word;
  logic                       aligned;
  logic                       timer_hit;
  logic [3:0]                 timer_index;
  logic                       mr_hit;
  logic                       train_hit;
  logic [1:0]                 train_rank;
  logic [3:0]                 train_lane;
  logic [127:0]               train_choice;
  logic                       mapped;
  logic                       refused;
  logic [31:0]                read_data;
  logic                       link_start;

  logic [TIMERS-1:0][23:0]    timer_value;
  logic [15:0][15:0]          mr_value;
  logic [3:0][8:0][31:0]      train_value;
  logic [21:0]                cb_limit;
  logic [7:0]                 irq_status;
  logic [7:0]                 irq_enable;
  logic [4:0]                 err_queue;
  logic [15:0]                discard_count;

  // ----------------------------------------------------------------------------
  // Request synchronizer and capture
  // ----------------------------------------------------------------------------

  ris_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (request)
  );

  // One access per request. The held access is copied into clk_core on the
  // synchronized request and decoded from the copy one cycle later, so that
  // the crossing ends on a register. The core raises ack by itself and drops
  // it when req falls.
  assign capture = request && !access_ack && !access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  // No reset, as on the bridge side. The decode reads them only while access is high.
  always_ff @(posedge clk) begin
    if (capture) begin
      capture_addr  <= access_addr;
      capture_write <= access_write;
      capture_wdata <= access_wdata;
    end
  end

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------

  assign write_access = access && capture_write;
  assign word         = capture_addr[11:2];
  assign aligned      = capture_addr[1:0] == 2'b00;
  assign control_data = capture_wdata[4:0];

  assign timer_index  = 4'(word - WORD_TIMER_FIRST);
  assign timer_hit    = word >= WORD_TIMER_FIRST && word < WORD_TIMER_FIRST + 10'(TIMERS);
  assign mr_hit       = word[9:4] == 6'h04;
  assign train_rank   = word[5:4];
  assign train_lane   = word[3:0];
  assign train_hit    = word[9:6] == 4'h2 && train_lane <= 4'd8;

  for (genvar r = 0; r < 4; r++) begin : train_read
    logic [287:0] codes;

    assign codes                   = train_code[r*288 +: 288];
    assign train_choice[r*32 +: 32] = codes[{train_lane, 5'd0} +: 32];
  end

  always_comb begin
    mapped = aligned && (word <= WORD_CB_LIMIT || timer_hit || mr_hit || train_hit);
  end

  always_comb begin
    refused = 1'b0;
    if (capture_write) begin
      case (word)
        WORD_CTRL       : refused = capture_wdata[0] && !idle;
        WORD_RANK_VALID : refused = links_run || !rank_valid_ok;
        WORD_RESTART    : refused = !restart_ok;
        default         : refused = 1'b0;
      endcase
    end
  end

  assign link_start       = write_access && aligned && word == WORD_CTRL && capture_wdata[0] && idle;
  assign rank_valid_apply = write_access && aligned && word == WORD_RANK_VALID && !links_run && rank_valid_ok;
  assign restart_apply    = write_access && aligned && word == WORD_RESTART && restart_ok;

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    if (timer_hit) begin
      read_data[23:0] = timer_value[timer_index];
    end else if (mr_hit) begin
      read_data[15:0] = mr_shadow[{word[3:0], 4'd0} +: 16];
    end else if (train_hit) begin
      read_data = train_choice[{train_rank, 5'd0} +: 32];
    end else begin
      case (word)
        WORD_ID            : read_data = ID_VALUE;
        WORD_STATUS        : read_data[6:0] = {window_open, seq_rank, 1'b0, seq_busy, idle, links_run};
        WORD_RANK_STATE    : read_data = {16'd0, 1'b0, rank_state[11:9], 1'b0, rank_state[8:6],
                                          1'b0, rank_state[5:3], 1'b0, rank_state[2:0]};
        WORD_IRQ_STATUS    : read_data[7:0] = irq_status;
        WORD_IRQ_ENABLE    : read_data[7:0] = irq_enable;
        WORD_ERR_QUEUE     : read_data[4:0] = err_queue;
        WORD_DISCARD_COUNT : read_data[15:0] = discard_count;
        WORD_CB_LIMIT      : read_data = {9'd0, cb_limit[21:15], 1'b0, cb_limit[14:0]};
        default            : read_data = '0;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Handshake and response
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (access) begin
      access_ack <= 1'b1;
    end else if (!request) begin
      access_ack <= 1'b0;
    end
  end

  // No reset. The bridge can take the response on an acknowledge seen just
  // before a core reset, so the response holds until the next access.
  always_ff @(posedge clk) begin
    if (access) begin
      response_error <= !mapped || refused;
      response_data  <= capture_write ? '0 : read_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Control, status and interrupts
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      links_run       <= 1'b0;
      freemap_rebuild <= 1'b0;
      irq_status      <= '0;
      irq_enable      <= 8'hFF;
      err_queue       <= '0;
      discard_count   <= '0;
      irq_level       <= 1'b0;
    end else begin

      // links
      freemap_rebuild <= link_start && !links_run;
      if (link_start) begin
        links_run <= 1'b1;
      end
      if (cmd_err || qpar_err) begin
        links_run <= 1'b0;
      end

      // irq_level status, a new event wins over a clear
      if (write_access && aligned && word == WORD_IRQ_STATUS) begin
        irq_status <= irq_status & ~capture_wdata[7:0];
      end
      if (cmd_err) begin
        irq_status[0] <= 1'b1;
      end
      if (qpar_err) begin
        irq_status[1] <= 1'b1;
      end
      if (discard) begin
        irq_status[2] <= 1'b1;
      end
      if (done_event) begin
        irq_status[3] <= 1'b1;
      end
      for (int r = 0; r < 4; r++) begin
        if (lost_event[r]) begin
          irq_status[4+r] <= 1'b1;
        end
      end

      if (write_access && aligned && word == WORD_IRQ_ENABLE) begin
        irq_enable <= capture_wdata[7:0];
      end
      irq_level <= |(irq_status & irq_enable);

      // error records
      if (qpar_err) begin
        err_queue <= qpar_queue;
      end
      if (discard && discard_count != 16'hFFFF) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Gated settings
  // ----------------------------------------------------------------------------

  // timers
  for (genvar i = 0; i < TIMERS; i++) begin : timer_word
    logic        gclk;
    logic [23:0] value;

    ris_clock_gate timer_gate (
      .clk     (clk),
      .enable  (write_access && aligned && word == WORD_TIMER_FIRST + 10'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= timer_reset(i);
      end else begin
        value <= capture_wdata[23:0];
      end
    end

    assign timer_value[i] = value;
  end

  // copy-back limit
  logic cb_limit_gclk;

  ris_clock_gate cb_limit_gate (
    .clk     (clk),
    .enable  (write_access && aligned && word == WORD_CB_LIMIT),
    .scan_en (scan_en),
    .gclk    (cb_limit_gclk)
  );

  always_ff @(posedge cb_limit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cb_limit <= {7'h7F, 15'h7FFF};
    end else begin
      cb_limit <= {capture_wdata[22:16], capture_wdata[14:0]};
    end
  end

  // mode-register shadows
  for (genvar i = 0; i < 16; i++) begin : mr_word
    logic        gclk;
    logic [15:0] value;

    ris_clock_gate mr_gate (
      .clk     (clk),
      .enable  (write_access && aligned && mr_hit && word[3:0] == 4'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= capture_wdata[15:0];
      end
    end

    assign mr_value[i] = value;
  end

  // training codes
  for (genvar r = 0; r < 4; r++) begin : train_rank_word
    for (genvar l = 0; l < 9; l++) begin : train_lane_word
      logic        gclk;
      logic [31:0] value;

      ris_clock_gate train_gate (
        .clk     (clk),
        .enable  (write_access && aligned && word[9:6] == 4'h2 && train_rank == 2'(r) && train_lane == 4'(l)),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= capture_wdata;
        end
      end

      assign train_value[r][l] = value;
    end
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  assign drain_time       = timer_value[0];
  assign offline_wait     = timer_value[1];
  assign pgood_timeout    = timer_value[2];
  assign off_time         = timer_value[3];
  assign reset_time       = timer_value[4];
  assign cke_time         = timer_value[5];
  assign mrs_gap          = timer_value[6];
  assign quiet_time       = timer_value[7];
  assign init_timeout     = timer_value[8];
  assign zqinit_time      = timer_value[9];
  assign ctrlupd_min      = timer_value[10];
  assign ctrlupd_max      = timer_value[11];
  assign trn_timeout      = timer_value[12];
  assign cb_timeout_limit = timer_value[CB_READ_TIMER];
  assign window_limit     = timer_value[14];
  assign cb_last_row      = cb_limit[14:0];
  assign cb_last_col      = cb_limit[21:15];
  assign mr_shadow        = mr_value;
  assign train_code       = train_value;

endmodule
