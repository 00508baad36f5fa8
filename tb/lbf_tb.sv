`timescale 1ns/1ps

module lbf_tb;

  import lbf_ref_model_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period;
  real  reg_period;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // DUT PORTS
  logic [3:0]   smp_valid;
  logic [3:0]   smp_ready;
  logic [95:0]  smp_data [4];
  logic [3:0]   fidx_valid;
  logic [3:0]   fidx_ready;
  logic [135:0] fidx_delay [4];
  logic         fout_valid;
  logic [447:0] fout_data;

  logic [7:0]   awid;
  logic [31:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awlock;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic [3:0]   awqos;
  logic         awvalid;
  logic         awready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [7:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [7:0]   arid;
  logic [31:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arlock;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   arqos;
  logic         arvalid;
  logic         arready;
  logic [7:0]   rid;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lbf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .smp0_valid   (smp_valid[0]),
    .smp0_ready   (smp_ready[0]),
    .smp0_data    (smp_data[0]),
    .smp1_valid   (smp_valid[1]),
    .smp1_ready   (smp_ready[1]),
    .smp1_data    (smp_data[1]),
    .smp2_valid   (smp_valid[2]),
    .smp2_ready   (smp_ready[2]),
    .smp2_data    (smp_data[2]),
    .smp3_valid   (smp_valid[3]),
    .smp3_ready   (smp_ready[3]),
    .smp3_data    (smp_data[3]),
    .fidx0_valid  (fidx_valid[0]),
    .fidx0_ready  (fidx_ready[0]),
    .fidx0_delay  (fidx_delay[0]),
    .fidx1_valid  (fidx_valid[1]),
    .fidx1_ready  (fidx_ready[1]),
    .fidx1_delay  (fidx_delay[1]),
    .fidx2_valid  (fidx_valid[2]),
    .fidx2_ready  (fidx_ready[2]),
    .fidx2_delay  (fidx_delay[2]),
    .fidx3_valid  (fidx_valid[3]),
    .fidx3_ready  (fidx_ready[3]),
    .fidx3_delay  (fidx_delay[3]),
    .fout_valid   (fout_valid),
    .fout_data    (fout_data),
    .m_axi_awid   (awid),
    .m_axi_awaddr (awaddr),
    .m_axi_awlen  (awlen),
    .m_axi_awsize (awsize),
    .m_axi_awburst(awburst),
    .m_axi_awlock (awlock),
    .m_axi_awcache(awcache),
    .m_axi_awprot (awprot),
    .m_axi_awqos  (awqos),
    .m_axi_awvalid(awvalid),
    .m_axi_awready(awready),
    .m_axi_wdata  (wdata),
    .m_axi_wstrb  (wstrb),
    .m_axi_wlast  (wlast),
    .m_axi_wvalid (wvalid),
    .m_axi_wready (wready),
    .m_axi_bid    (bid),
    .m_axi_bresp  (bresp),
    .m_axi_bvalid (bvalid),
    .m_axi_bready (bready),
    .m_axi_arid   (arid),
    .m_axi_araddr (araddr),
    .m_axi_arlen  (arlen),
    .m_axi_arsize (arsize),
    .m_axi_arburst(arburst),
    .m_axi_arlock (arlock),
    .m_axi_arcache(arcache),
    .m_axi_arprot (arprot),
    .m_axi_arqos  (arqos),
    .m_axi_arvalid(arvalid),
    .m_axi_arready(arready),
    .m_axi_rid    (rid),
    .m_axi_rdata  (rdata),
    .m_axi_rresp  (rresp),
    .m_axi_rlast  (rlast),
    .m_axi_rvalid (rvalid),
    .m_axi_rready (rready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // MEMORY CONTROLLER
  logic [31:0]  mem_seed;
  int           aw_ready_pct;
  int           w_ready_pct;
  int           ar_ready_pct;
  int           b_valid_pct;
  int           r_valid_pct;
  logic         hold_aw;
  logic         hold_w;
  logic         hold_ar;
  logic         hold_b;
  logic         hold_r;
  int           write_latency;
  int           read_latency;
  int           read_gap;
  int           latency_jitter;
  int           write_jitter = -1;
  logic [31:0]  slow_base = '0;
  int           slow_bytes = 0;
  int           slow_extra = 0;
  logic         out_of_order;
  int           burst_batch;
  int           bresp_error_pct;
  int           rresp_error_pct;
  int           bresp_inject_count;
  logic [1:0]   bresp_inject_code;
  int           rresp_inject_count;
  logic [1:0]   rresp_inject_code;
  logic         wr_done;
  logic [31:0]  wr_addr;
  logic [511:0] wr_data;
  logic         b_done;
  logic [31:0]  b_addr;
  int           bresp_errors;
  int           rresp_errors;
  int           r_bursts;
  int           mem_protocol_errors;

  lbf_axi_mem u_mem (
    .clk               (clk),
    .rst_n             (rst_n),
    .awid              (awid),
    .awaddr            (awaddr),
    .awlen             (awlen),
    .awsize            (awsize),
    .awburst           (awburst),
    .awlock            (awlock),
    .awcache           (awcache),
    .awprot            (awprot),
    .awqos             (awqos),
    .awvalid           (awvalid),
    .awready           (awready),
    .wdata             (wdata),
    .wstrb             (wstrb),
    .wlast             (wlast),
    .wvalid            (wvalid),
    .wready            (wready),
    .bid               (bid),
    .bresp             (bresp),
    .bvalid            (bvalid),
    .bready            (bready),
    .arid              (arid),
    .araddr            (araddr),
    .arlen             (arlen),
    .arsize            (arsize),
    .arburst           (arburst),
    .arlock            (arlock),
    .arcache           (arcache),
    .arprot            (arprot),
    .arqos             (arqos),
    .arvalid           (arvalid),
    .arready           (arready),
    .rid               (rid),
    .rdata             (rdata),
    .rresp             (rresp),
    .rlast             (rlast),
    .rvalid            (rvalid),
    .rready            (rready),
    .seed              (mem_seed),
    .aw_ready_pct      (aw_ready_pct),
    .w_ready_pct       (w_ready_pct),
    .ar_ready_pct      (ar_ready_pct),
    .b_valid_pct       (b_valid_pct),
    .r_valid_pct       (r_valid_pct),
    .hold_aw           (hold_aw),
    .hold_w            (hold_w),
    .hold_ar           (hold_ar),
    .hold_b            (hold_b),
    .hold_r            (hold_r),
    .write_latency     (write_latency),
    .read_latency      (read_latency),
    .read_gap          (read_gap),
    .latency_jitter    (latency_jitter),
    .write_jitter      (write_jitter),
    .slow_base         (slow_base),
    .slow_bytes        (slow_bytes),
    .slow_extra        (slow_extra),
    .out_of_order      (out_of_order),
    .burst_batch       (burst_batch),
    .bresp_error_pct   (bresp_error_pct),
    .rresp_error_pct   (rresp_error_pct),
    .bresp_inject_count(bresp_inject_count),
    .bresp_inject_code (bresp_inject_code),
    .rresp_inject_count(rresp_inject_count),
    .rresp_inject_code (rresp_inject_code),
    .wr_done           (wr_done),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .b_done            (b_done),
    .b_addr            (b_addr),
    .bresp_errors      (bresp_errors),
    .rresp_errors      (rresp_errors),
    .r_bursts          (r_bursts),
    .protocol_errors   (mem_protocol_errors)
  );

  // TEST STATE
  string        test_name;
  int unsigned  seed;
  logic [31:0]  rng;
  lbf_ref_model model;
  longint       cycle;
  longint       max_cycles;
  int           errors;
  bit           finished;

  bit           core_armed;
  bit           reg_armed;
  bit           reg_core_armed;
  int           enable_state;         // 0, 1, or 2 while a CTRL write is in flight

  // register view of the configuration
  logic [31:0]  cfg_base;
  int           cfg_samples_m1;
  int           cfg_points_m1;

  // sample sources
  int           smp_mode;             // 0 idle, 1 periodic, 2 every cycle, 3 random gaps
  int           smp_period;
  longint       smp_start;
  int unsigned  smp_limit;
  bit           smp_must_be_ready;
  bit           smp_v [4];
  longint       smp_due [4];
  int           smp_skew_mode;

  // focal index sources
  bit           pt_enable;
  int unsigned  pt_limit;
  bit           pt_active;
  longint       pt_raise [4];
  logic [16:0]  pt_delay [CHANNELS];
  int           pattern;
  int           join_late_max;
  bit           strict_latency;
  longint       pt_all_valid_edge;
  longint       last_take_edge;
  int           slot_parity;           // -1 until the first take after a core reset
  longint       slot_origin;
  longint       room_slot [$];
  int unsigned  room_point [$];
  bit           room_full [$];
  int           trail_rise;            // sixteenths per point
  int           trail_lag;             // samples between the front and the deepest index
  int           trail_offset;          // sixteenths added to every index of the trail
  int           lead_offset;           // sixteenths added to the indices of group 0 alone
  bit           acq_hold_points;
  int           pt_tag;
  bit           prev_point_valid;
  int           prev_point_acq;
  logic [16:0]  prev_delay [CHANNELS];

  // output statistics
  longint       first_out_edge;
  longint       last_out_edge;
  longint       outputs_total;
  longint       measure_points;
  longint       missed_slots;
  longint       last_output_edge;
  longint       stall_window_max;
  longint       stall_window_sum;
  longint       late_points;
  longint       strict_points;
  longint       follow_points;
  int           prev_out_number;
  longint       prev_out_edge;
  longint       sweep_stall_cycles;
  bit           fout_prev;
  bit           figures_shown;
  bit           lead_check;
  longint       lead_least;

  // AXI bookkeeping
  int           writes_outstanding;
  bit           id_busy [256];
  logic [31:0]  id_addr [256];
  logic [7:0]   id_len  [256];
  int           id_beats [256];
  int           ar_count;
  int           merged_bursts;
  int           repeat_bursts;
  int           id_acq  [256];
  int           last_arid;
  longint       block_read_edge [2][BLOCKS];
  int           return_acq  [2][BLOCKS][GROUPS];
  int           reads_out   [2][BLOCKS][GROUPS];
  longint       return_edge [2][BLOCKS][GROUPS];
  int           buffer_checks_needed [$];
  longint       buffer_checks_deadline [$];

  // write order and buffer reuse
  int           aw_blocks [CHANNELS];
  int           bursts_granted [GROUPS];
  longint       block_done_edges [GROUPS][$];
  int           blocks_done_old [GROUPS];
  int           passed_over [GROUPS];
  int           passed_over_max;
  int           rr_checks;
  bit           rr_lockstep;           // sets of all groups are taken in the same cycles
  bit           rr_backed_up;          // a set has waited since, so the groups may have left lockstep
  int           last_aw_group;         // -1 before the first write burst after a core reset
  int           lockstep_bursts;
  int           ar_order_watch;        // 0 off, else read bursts seen since the release plus one
  int           ar_order_block;
  localparam int AR_CHOSEN_EARLY = 5;   // AR slice entries plus the issue register
  int           spanned_overlaps;
  localparam int RR_MARGIN = 48;        // cycles from a block's last set to its first burst

  // held read
  int           held_id;               // -1 while no read is held
  int           free_latency;
  bit           held_taken;
  longint       held_edge;
  int           held_ar_count;
  longint       held_return_edge;
  int           held_return_count;
  longint       last_ar_edge;
  longint       held_idle;

  // read-return pace
  localparam int PACE_IDLE = 36;        // cycles with no beat at the pins before a measured burst
  bit           pace_check;
  longint       pace_first_edge;       // -1 between bursts
  longint       pace_last_end;
  bit           pace_gapless;
  bit           pace_quiet;
  bit           pace_idle;
  int           pace_bursts [GROUPS];  // bursts checked, by number of groups less one

  // refills after a jump
  logic [16:0]  jump_delay [CHANNELS];
  int           jump_held [CHANNELS][2];
  int           point_refills [int unsigned];
  int           jump_points;
  int           jump_worst [9];        // slowest latency by the channels of a group that refill
  int           jump_stalls;           // STALL_CYCLES due for the point on offer
  int           jump_stall_points;

  // acquisitions back to back
  bit           line_check;
  int           line_changes;
  longint       line_change_worst;
  longint       line_missed;
  longint       line_read_parts;
  longint       line_read_beats;
  int           line_reads [int];        // bursts that read each group's part of a block, by acquisition, block and group
  int           line_asked [int];        // the same, counting only the lowest and highest group of each burst
  int           line_reads_worst;
  bit           line_spread;             // local channels lead the line by LINE_LEAD blocks
  bit           line_flat;               // the channels start 0 to 2 samples in, not on the profile
  localparam int LINE_LEAD [8] = '{3, 0, 1, 2, 0, 1, 2, 0};

  bit           count_reads;             // line_reads and line_asked count every read burst
  bit           line_figures;
  bit           line_in_order;   // the memory answers due reads in the order of their addresses

  // waits for a fetch
  localparam int FETCH_WAIT = 18;       // cycles from the last beat of a fetch at the pins to its use
  longint       block_fetch_edge [2][BLOCKS];  // last beat of the newest read of each block
  bit           wait_check;
  int           wait_points;
  int           wait_fetched;            // points whose bound ran from a fetch
  longint       wait_worst [2];          // leave - t - 2 ceil((n + 2) / 2), other points and first points
  int           acqlen_length;
  int           ahead_start;
  int           ahead_read [2];   // first and last cycle after its address at which a read is due
  int           ahead_write [2];  // ... and a write response
  int           ahead_slow;       // extra cycles before a read of buffer 0's last block is due

  // wrong outputs and requests standing at a change of acquisition
  longint       wrong_samples;           // output samples, of any channel, that differ from the model's
  bit           claim_watch;
  int           claim_clears;            // clears of the read side seen in a group
  int           claim_clears_held;       // ... with a window's refill request standing in that cycle
  int           claim_windows;           // windows with a request standing at a clear, over all clears

  // merge evidence
  int           group_ack_acq  [2][BLOCKS][GROUPS];
  longint       group_ack_edge [2][BLOCKS][GROUPS];
  int           close_ack_pairs;
  longint       ar_hold_cycles;
  int           back_to_back;
  longint       last_return_edge;

  // sample handshake history
  bit           smp_took_prev [4];

  // register port bookkeeping
  bit           reg_req_prev;
  bit           reg_ack_prev;
  logic [31:0]  reg_rdata_prev;
  bit           reg_reset_recent;
  bit           reg_rdata_known;
  int           reg_transfer_cycles;
  bit           debug;

  // DIAGNOSTICS
  // Up to five lines are printed for each kind of error, the kind being the
  // message text before its first digit.
  int           error_kinds [string];

  function automatic void fail(string message);
    string kind;
    kind = message;
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] >= "0" && message[i] <= "9") begin
        kind = message.substr(0, i);
        break;
      end
    end
    errors = errors + 1;
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind] = error_kinds[kind] + 1;
    if (error_kinds[kind] <= 5) $display("%0t ns ERROR [%s] cycle %0d: %s", $time, test_name, cycle, message);
  endfunction

  function automatic logic [31:0] random();
    return next_random(rng);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random() % (high - low + 1));
  endfunction

  task automatic finish_test();
    if (finished) return;
    finished = 1;
    errors = errors + mem_protocol_errors;
    if (test_name == "workload") show_workload_figures();
    $display("SUMMARY test=%s cycles=%0d points_out=%0d late_points=%0d strict_points=%0d follow_points=%0d ar_bursts=%0d merged_bursts=%0d repeated_block_bursts=%0d",
             test_name, cycle, outputs_total, late_points, strict_points, follow_points, ar_count, merged_bursts, repeat_bursts);
    $display("SUMMARY round_robin_checks=%0d most_bursts_passing_a_group=%0d spanned_overlaps=%0d",
             rr_checks, passed_over_max, spanned_overlaps);
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    clk = 0;
    reg_clk = 0;
    clk_period = 7.52;
    reg_period = 30.3;
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #4.1;
        forever begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  end

  // SAMPLE SKEW PATTERNS
  function automatic int sample_skew(int g, int unsigned n);
    int unsigned b;
    b = n / 32;
    if (smp_skew_mode == 1) begin
      case (g)
        0: return 0;
        1: return int'(b % 12);
        2: return 9 + int'((b * 5) % 13);
        default: return int'((b * 3) % 16);
      endcase
    end

    // lockstep
    if (smp_skew_mode == 3) return 0;

    // Three groups finish each block within 4 cycles of each other and the
    // fourth 12 to 18 cycles later, so their requests meet near the issue.
    if (smp_skew_mode == 2) begin
      if (unsigned'(g) == b % 4) return 12 + int'((b * 3) % 7);
      return int'(((b + 1) * unsigned'(g + 3) * 7) % 5);
    end
    return 2 * g;
  endfunction

  function automatic longint sample_due(int g, int unsigned n);
    case (smp_mode)
      1: return smp_start + longint'(smp_period) * longint'(n) + sample_skew(g, n);
      3: return cycle + random_range(0, smp_period);
      default: return 0;
    endcase
  endfunction

  // FOCAL INDEX PATTERNS
  localparam int PATTERN_TRAIL   = 0;
  localparam int PATTERN_RETURNS = 1;
  localparam int PATTERN_ACQ     = 2;
  localparam int PATTERN_STREAM  = 3;
  localparam int PATTERN_DITHER  = 4;
  localparam int PATTERN_SWAP    = 5;
  localparam int PATTERN_JUMP    = 6;
  localparam int PATTERN_LINES   = 7;
  localparam int PATTERN_REVISIT = 8;

  // The window depth is a design parameter that the ports do not show. A build of the group at
  // depth 16 sets this parameter to match.
  parameter  int WINDOW_DEPTH  = 8;
  localparam int LARGEST_STEP  = WINDOW_DEPTH / 4 - 1;
  localparam int FETCH_MARGIN  = 24;    // cycles from a burst's last beat at the pins to its use

  localparam int RETURNS_HOLD  = 0;
  localparam int RETURNS_TRAIL = 1;
  localparam int RETURNS_SWEEP = 2;
  localparam int TAG_SWEEP     = 2;
  localparam int TAG_ALIGNED   = 3;

  int           returns_phase;
  int           returns_base;
  int           returns_left;
  int           returns_step;
  int           returns_fraction [8];
  int           stream_index [CHANNELS];
  int           backward_every;
  bit           acq_reverse;           // odd acquisitions run from the last sample down
  int           dither_base;           // sixteenths
  int           dither_reach;          // samples either side of the centre
  int           dither_rise;           // sixteenths per point
  bit           returns_aligned;
  int           returns_spacing;       // sixteenths between the channels of group 0
  int           aligned_run;
  int           aligned_points;
  int           aligned_waits;
  int           aligned_long_waits;
  bit           swap_side [GROUPS];
  int           anchor_block;          // block of channel 0 in the swap pattern

  // focusing curvature and a small steering slope, in sixteenths of a sample
  function automatic int profile(int ch);
    real x;
    x = real'(ch) - 15.5;
    return int'(16.0 * (0.045 * x * x + 0.1 * real'(ch)));
  endfunction

  function automatic int min_sets();
    int unsigned least;
    least = model.sets_taken[0];
    for (int g = 1; g < GROUPS; g++)
      if (model.sets_taken[g] < least) least = model.sets_taken[g];
    return int'(least);
  endfunction

  function automatic void restart_points();
    returns_phase = RETURNS_HOLD;
    returns_base = 3 * 16;
    returns_left = 0;
    returns_step = 16 * LARGEST_STEP;
    for (int ch = 0; ch < CHANNELS; ch++) stream_index[ch] = random_range(0, 40) * 16;
    for (int c = 0; c < 8; c++) returns_fraction[c] = 0;
  endfunction

  // FETCHED BLOCKS
  // The channel mask of a burst is not visible, so a block counts as in the
  // store only when no read of it that spans the group is out, and the last
  // one that names the group as lowest or highest returned FETCH_MARGIN
  // cycles before. Groups inside a span may not have asked.
  function automatic bit sample_fetched(int acq, int ch, int f);
    int first;
    int last;
    int k;
    int g;
    if (f >= model.samples - 1) begin
      first = model.samples - 1;
      last = first;
    end else begin
      first = f;
      last = f + 1;
    end
    k = acq % 2;
    g = ch / 8;
    for (int b = first / 32; b <= last / 32; b++)
      if (b >= BLOCKS || reads_out[k][b][g] != 0 || return_acq[k][b][g] != acq || cycle - return_edge[k][b][g] < FETCH_MARGIN)
        return 0;
    return 1;
  endfunction

  function automatic bit point_fetched(int acq, logic [16:0] delay [CHANNELS]);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (!sample_fetched(acq, ch, int'(delay[ch][16:4]))) return 0;
    return 1;
  endfunction

  // WORKLOAD LEAD
  // Read latency up to 56 cycles plus a 16-beat return at one beat per two cycles, with margin.
  localparam int WORKLOAD_LEAD = 200;

  // Cycles since the last block that a point needs became readable in its
  // group, or -1 when one is not readable yet.
  function automatic longint point_lead(int acq, logic [16:0] delay [CHANNELS]);
    longint least;
    least = cycle;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int s;
      int b;
      int g;
      longint lead;
      s = int'(delay[ch][16:4]) + 1;
      if (s > model.samples - 1) s = model.samples - 1;
      b = s / 32;
      g = ch / 8;
      if (b >= BLOCKS || group_ack_acq[acq % 2][b][g] != acq) return -1;
      lead = cycle - group_ack_edge[acq % 2][b][g];
      if (lead < least) least = lead;
    end
    return least;
  endfunction

  function automatic void check_lead(int acq, logic [16:0] delay [CHANNELS]);
    longint lead;
    lead = point_lead(acq, delay);
    if (lead < lead_least) lead_least = lead;
    if (lead < WORKLOAD_LEAD)
      fail($sformatf("point %0d taken %0d cycles after its blocks were readable, the workload needs %0d",
                     model.points_taken, lead, WORKLOAD_LEAD));
  endfunction

  // Group 0 channel c sits c times the spacing above the base (3 samples unless a trail sets
  // it), with a fixed fraction.
  function automatic int returns_index(int c, int base);
    if (returns_aligned) return base + returns_fraction[0];
    return base + returns_spacing * c + returns_fraction[c];
  endfunction

  function automatic bit returns_fetched(int base);
    for (int c = 0; c < 8; c++)
      if (!sample_fetched(model.acq_of_point(model.points_taken), c, returns_index(c, base) / 16)) return 0;
    return 1;
  endfunction

  function automatic int clamp_index(int value);
    if (value < 0) return 0;
    if (value > 17'h1FFFF) return 17'h1FFFF;
    return value;
  endfunction

  // Fills pt_delay for point p, or returns 0 when the source holds it back.
  function automatic bit make_point(int unsigned p);
    int deepest;
    int samples;
    int points;
    int q;
    samples = cfg_samples_m1 + 1;
    points = cfg_points_m1 + 1;
    pt_tag = 0;
    case (pattern)
      PATTERN_TRAIL: begin
        deepest = 0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          pt_delay[ch] = 17'(clamp_index(profile(ch) + trail_rise * int'(p) + trail_offset + (ch < 8 ? lead_offset : 0)));
          if (backward_every > 0 && p % backward_every == backward_every - 1) pt_delay[ch] = 17'(ch);
          if (int'(pt_delay[ch][16:4]) > deepest) deepest = int'(pt_delay[ch][16:4]);
        end
        if (min_sets() < deepest + 1 + trail_lag) return 0;
      end
      PATTERN_RETURNS: begin
        // the trail moves one step whenever the blocks of the next point are in
        pt_tag = returns_phase;
        if (returns_aligned && returns_phase == RETURNS_TRAIL) pt_tag = TAG_ALIGNED;
        if (returns_phase == RETURNS_TRAIL && returns_fetched(returns_base + returns_step))
          returns_base = returns_base + returns_step;
        if (returns_phase == RETURNS_SWEEP) begin
          returns_base = returns_base + returns_step;
          returns_left = returns_left - 1;
          if (returns_left == 0) returns_phase = RETURNS_HOLD;
        end
        for (int c = 0; c < 8; c++) pt_delay[c] = 17'(returns_index(c, returns_base));
        for (int ch = 8; ch < CHANNELS; ch++) pt_delay[ch] = 17'(48 + 5 * (ch % 8) + ch / 8);
      end
      PATTERN_ACQ: begin
        if (acq_hold_points) return 0;
        q = int'(p % unsigned'(points));
        if (acq_reverse && (p / unsigned'(points)) % 2 == 1) q = points - 1 - q;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (q < points - 4) pt_delay[ch] = 17'(16 * ((q * (samples - 2)) / (points - 5)) + (ch * 5 + q) % 16);
          else if (q == points - 4) pt_delay[ch] = 17'(16 * (samples - 1));
          else if (q == points - 3) pt_delay[ch] = 17'(16 * (samples - 1) + 8);
          else if (q == points - 2) pt_delay[ch] = 17'(16 * (samples + 3) + 4);
          else pt_delay[ch] = 17'h1FFFF;
          if (int'(pt_delay[ch][16:4]) > samples + 8 && q < points - 1) pt_delay[ch] = 17'(16 * (samples - 2) + 15);
        end
      end
      PATTERN_DITHER: begin
        // Every index jumps about its centre, often across a half and back, so that points wait
        // for refills in every phase of the slot cycle. The high four channels of a group sit
        // one block above the low four.
        deepest = 0;
        dither_base = dither_base + dither_rise;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          int roll;
          int low;
          int high;
          roll = random_range(0, 99);
          if (roll < 35) stream_index[ch] = stream_index[ch] - 16 * random_range(1, 6);
          else if (roll < 70) stream_index[ch] = stream_index[ch] + 16 * random_range(1, 6);
          else if (roll < 85) stream_index[ch] = stream_index[ch] + 16;
          low = dither_base + (ch % 8 >= 4 ? 16 * 32 : 0) - 16 * dither_reach;
          high = low + 32 * dither_reach;
          if (stream_index[ch] < low) stream_index[ch] = low;
          if (stream_index[ch] > high) stream_index[ch] = high;
          stream_index[ch] = {stream_index[ch][31:4], 4'(random())};
          pt_delay[ch] = 17'(clamp_index(stream_index[ch]));
          if (int'(pt_delay[ch][16:4]) > deepest) deepest = int'(pt_delay[ch][16:4]);
        end
        if (min_sets() < deepest + 1 + trail_lag) return 0;
      end
      PATTERN_SWAP: begin
        // group g swaps between blocks 16g and 16g + 8, which share their store slots
        for (int ch = 0; ch < CHANNELS; ch++) begin
          int block;
          block = ch == 0 ? anchor_block : 16 * (ch / 8) + (swap_side[ch / 8] ? 8 : 0);
          pt_delay[ch] = 17'(16 * (32 * block + 4 + 3 * (ch % 8)) + (5 * ch) % 16);
        end
      end
      PATTERN_JUMP: pt_delay = jump_delay;
      PATTERN_LINES: begin
        // one line per acquisition, a quarter sample a point from the aperture profile
        q = int'(p % unsigned'(points));
        for (int ch = 0; ch < CHANNELS; ch++) pt_delay[ch] = 17'(clamp_index((line_flat ? (3 * ch) % 33 : profile(ch)) + 4 * q + (line_spread ? 512 * LINE_LEAD[ch % 8] : 0)));
      end
      PATTERN_REVISIT: begin
        // block 3 half 0, then block 0, then block 3 half 0 again, one acquisition each
        q = int'(p % unsigned'(points));
        for (int ch = 0; ch < CHANNELS; ch++)
          pt_delay[ch] = 17'(16 * ((p / unsigned'(points)) % 3 == 1 ? 2 : 96) + 16 * (q % 6) + (5 * ch + q) % 16);
      end
      default: begin
        q = int'(p % unsigned'(points));
        for (int ch = 0; ch < CHANNELS; ch++) begin
          int roll;
          roll = random_range(0, 99);
          if (q == 0) stream_index[ch] = random_range(0, 24) * 16 + random_range(0, 15);
          else if (roll < 80) stream_index[ch] = stream_index[ch] + random_range(0, 7 * 16);
          else if (roll < 92) stream_index[ch] = stream_index[ch];
          else if (roll < 96) stream_index[ch] = stream_index[ch] - random_range(0, 40 * 16);
          else if (roll < 99) stream_index[ch] = 16 * (samples - 1) + random_range(-20, 60);
          else stream_index[ch] = random_range(0, 17'h1FFFF);
          stream_index[ch] = clamp_index(stream_index[ch]);
          pt_delay[ch] = 17'(stream_index[ch]);
        end
      end
    endcase
    return 1;
  endfunction

  function automatic int join_delay(int g, int unsigned p);
    if (join_late_max == 0) return 0;
    if (g == int'(p % 4)) return 1 + int'((p / 4) % unsigned'(join_late_max));
    return 0;
  endfunction

  // RESET OF THE REFERENCE
  // The sources are not reset with the block: they keep valid high through
  // the reset and switch to the new epoch's first set and point.
  function automatic void core_restart();
    model.restart();
    model.configure(32'h0, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    cfg_base = 0;
    cfg_samples_m1 = int'(SAMPLES_M1_RESET);
    cfg_points_m1 = int'(POINTS_M1_RESET);
    enable_state = 0;
    writes_outstanding = 0;
    for (int i = 0; i < 256; i++) id_busy[i] = 0;
    for (int k = 0; k < 2; k++)
      for (int b = 0; b < BLOCKS; b++) begin
        block_read_edge[k][b] = -1000;
        block_fetch_edge[k][b] = -1000;
        for (int g = 0; g < GROUPS; g++) begin
          return_acq[k][b][g] = -1;
          reads_out[k][b][g] = 0;
          return_edge[k][b][g] = 0;
          group_ack_acq[k][b][g] = -1;
          group_ack_edge[k][b][g] = 0;
        end
      end
    last_arid = -1;
    last_aw_group = -1;
    pace_first_edge = -1;
    point_refills.delete();
    ar_order_watch = 0;
    for (int ch = 0; ch < CHANNELS; ch++) aw_blocks[ch] = 0;
    for (int g = 0; g < GROUPS; g++) begin
      bursts_granted[g] = 0;
      block_done_edges[g].delete();
      blocks_done_old[g] = 0;
      smp_took_prev[g] = 0;
      passed_over[g] = 0;
    end
    prev_point_valid = 0;
    prev_out_number = -1;
    prev_out_edge = -100;
    fout_prev = 0;
    slot_parity = -1;
    slot_origin = -1;
    room_slot.delete();
    room_point.delete();
    room_full.delete();
    buffer_checks_needed.delete();
    buffer_checks_deadline.delete();
    for (int g = 0; g < GROUPS; g++) smp_due[g] = 0;
    restart_points();
    pt_active = 0;
    last_take_edge = -100;
    pt_all_valid_edge = -1;
    last_output_edge = cycle;
  endfunction

  always @(negedge rst_n) begin
    if (model != null) begin
      // At power-on the core-side block arms itself at the first clock edge in reset and checks from
      // the next one: simulation models clear a register on the falling edge of its clear input, and
      // after a random start that input may already be low, so nothing is cleared before that edge.
      if (cycle > 0) core_armed = 1;
      reg_core_armed = 1;
      core_restart();
    end
  end

  always @(negedge reg_rst_n) begin
    reg_armed = 1;
  end

  // CORE-SIDE MONITORS AND SOURCES
  always @(posedge clk) begin : core_side
    bit           take;
    bit           all_valid;
    int           queued;
    longint       expected_edge;
    bit           behind;
    point_t       point;
    logic [447:0] got;
    longint       latency;
    string        message;
    cycle = cycle + 1;

    if (!finished && cycle > max_cycles) begin
      fail($sformatf("watchdog after %0d cycles", max_cycles));
      finish_test();
    end

    if (!rst_n) begin
      if (core_armed && reg_armed && reg_core_armed) begin
        if (smp_ready != 0) fail($sformatf("smp_ready %b during rst_n", smp_ready));
        if (fidx_ready != 0) fail($sformatf("fidx_ready %b during rst_n", fidx_ready));
        if (fout_valid) fail("fout_valid during rst_n");
        if (awvalid || wvalid || arvalid || bready || rready) fail("AXI valid or ready during rst_n");
      end
      core_armed = 1;
      fout_prev = 0;
      for (int g = 0; g < GROUPS; g++) smp_took_prev[g] = 0;
    end else if (core_armed && reg_armed && reg_core_armed) begin

      // UNKNOWN VALUES
      if ($isunknown({smp_ready, fidx_ready, fout_valid, awvalid, wvalid, arvalid, bready, rready, scan_out}))
        fail("X or Z on a control output");

      // SAMPLE TRANSFERS
      for (int g = 0; g < GROUPS; g++) begin
        bit took;
        took = smp_v[g] && smp_ready[g];
        if (smp_ready[g] && smp_took_prev[g]) fail($sformatf("smp%0d_ready high in the cycle after a take", g));
        if (smp_mode != 0 && smp_must_be_ready && smp_v[g] && !smp_ready[g] && !smp_took_prev[g] && enable_state == 1)
          fail($sformatf("smp%0d_ready low with a set offered in sustained traffic", g));
        if (rr_lockstep && smp_v[g] && !smp_ready[g] && !smp_took_prev[g]) rr_backed_up = 1;
        smp_took_prev[g] = took;
        if (took) begin
          int unsigned n;
          int acq;
          n = model.sets_taken[g];
          if (enable_state == 0) fail($sformatf("group %0d took a sample set with ENABLE 0", g));
          acq = int'(n / unsigned'(model.samples));
          if (acq >= 2 && n % unsigned'(model.samples) == 0) begin
            if (model.points_taken < unsigned'(model.points * (acq - 1)))
              fail($sformatf("group %0d started acquisition %0d while points of acquisition %0d were not all taken (%0d of %0d)",
                             g, acq, acq - 2, model.points_taken, model.points * (acq - 1)));
            buffer_checks_needed.push_back(model.points * (acq - 1));
            buffer_checks_deadline.push_back(cycle + 4);
            for (int i = 0; i < 256; i++)
              if (id_busy[i] && (id_addr[i] - model.base) / BUFFER_BYTES == unsigned'(acq % 2)
                  && (((id_addr[i] - model.base) % 2048) / 512 == unsigned'(g)
                      || ((id_addr[i] - model.base) % 2048) / 512 + unsigned'(id_len[i] / 16) == unsigned'(g)))
                fail($sformatf("group %0d started acquisition %0d with read ID %0d of its buffer outstanding", g, acq, i));
          end
          if (debug) $display("%0d smp%0d take set %0d", cycle, g, n);
          if (n % unsigned'(model.samples) % 32 == 31 || n % unsigned'(model.samples) == unsigned'(model.samples - 1))
            block_done_edges[g].push_back(cycle);
          model.sets_taken[g] = n + 1;
          smp_v[g] = 0;
          smp_due[g] = sample_due(g, n + 1);
        end else if (debug && smp_v[g] && !smp_ready[g]) begin
          $display("%0d smp%0d waits with set %0d", cycle, g, model.sets_taken[g]);
        end
        if (enable_state == 0 && smp_ready[g]) fail($sformatf("smp%0d_ready high with ENABLE 0", g));
        while (block_done_edges[g].size() > 0 && block_done_edges[g][0] <= cycle - RR_MARGIN) begin
          void'(block_done_edges[g].pop_front());
          blocks_done_old[g] = blocks_done_old[g] + 1;
        end
      end
      while (buffer_checks_needed.size() > 0 && model.points_out >= unsigned'(buffer_checks_needed[0])) begin
        void'(buffer_checks_needed.pop_front());
        void'(buffer_checks_deadline.pop_front());
      end
      if (buffer_checks_deadline.size() > 0 && cycle > buffer_checks_deadline[0]) begin
        fail($sformatf("a sample set of a new acquisition was taken before %0d points had passed selection", buffer_checks_needed[0]));
        void'(buffer_checks_needed.pop_front());
        void'(buffer_checks_deadline.pop_front());
      end

      // FOCAL INDEX JOIN
      all_valid = &fidx_valid;
      take = 0;
      queued = model.in_flight.size();
      if (fidx_ready != 4'b0000 && fidx_ready != 4'b1111) fail($sformatf("fidx ready differ between groups: %b", fidx_ready));
      if (fidx_ready[0]) begin
        if (last_take_edge == cycle - 1) fail("fidx ready high in two consecutive cycles");
        if (slot_parity < 0) begin
          slot_parity = int'(cycle % 2);
          slot_origin = cycle;
        end else if (int'(cycle % 2) != slot_parity) begin
          fail($sformatf("fidx ready high at cycle %0d, off the slot cycles of the first take after reset (cycle %0d)", cycle, slot_origin));
        end
        if (!all_valid || pt_all_valid_edge < 0 || pt_all_valid_edge >= cycle)
          fail("fidx ready rose without all four valids in the cycle before");
        if (enable_state == 0) fail("point taken with ENABLE 0");
        if (queued >= 2) begin
          room_slot.push_back(cycle);
          room_point.push_back(model.in_flight[queued - 2].number);
          room_full.push_back(0);
        end
        take = all_valid;
      end

      // Ready is due in the first slot cycle after all four valids. Ready is
      // registered, so the room of slot S is judged in cycle S - 1, and the
      // older of the two newest points shows whether it waited then only
      // when it leaves. The claim is queued until that output.
      if (!fidx_ready[0] && enable_state == 1 && pt_all_valid_edge >= 0 && pt_all_valid_edge < cycle) begin
        if (slot_parity < 0) begin
          if (cycle - pt_all_valid_edge >= 2)
            fail($sformatf("point %0d not taken at cycle %0d, first after reset, all valid at %0d", model.points_taken, cycle, pt_all_valid_edge));
        end else if (int'(cycle % 2) == slot_parity) begin
          if (queued < 2) begin
            fail($sformatf("point %0d not taken in slot cycle %0d with %0d points in flight (all valid at %0d)",
                           model.points_taken, cycle, queued, pt_all_valid_edge));
          end else begin
            room_slot.push_back(cycle);
            room_point.push_back(model.in_flight[queued - 2].number);
            room_full.push_back(1);
          end
        end
      end
      if (all_valid && pt_all_valid_edge < 0) pt_all_valid_edge = cycle;
      if (take) begin
        bit strict;
        bit eligible;
        int acq;

        // Only a point whose indices rose by at most one sample since the
        // previous point, with its blocks fetched, must leave without a miss.
        acq = model.acq_of_point(model.points_taken);
        eligible = prev_point_valid && prev_point_acq == acq && point_fetched(acq, pt_delay);
        for (int ch = 0; ch < CHANNELS; ch++)
          if (int'(pt_delay[ch]) < int'(prev_delay[ch]) || int'(pt_delay[ch]) > int'(prev_delay[ch]) + 16) eligible = 0;
        strict = strict_latency && pt_tag != TAG_SWEEP && eligible;
        if (strict) strict_points = strict_points + 1;

        // aligned points count once the trail has settled for eight points
        aligned_run = eligible ? aligned_run + 1 : 0;
        if (pt_tag == TAG_ALIGNED && aligned_run <= 8) pt_tag = 0;
        prev_point_valid = 1;
        prev_point_acq = acq;
        prev_delay = pt_delay;

        if (debug) $display("%0d take point %0d delay ch0 %0d+%0d/16 ch8 %0d ch31 %0d%s", cycle, model.points_taken,
                            pt_delay[0][16:4], pt_delay[0][3:0], pt_delay[8][16:4], pt_delay[31][16:4], strict ? " strict" : "");
        if (lead_check) check_lead(acq, pt_delay);
        if (pattern == PATTERN_JUMP) begin
          if (model.points_taken % unsigned'(model.points) == 0)
            for (int ch = 0; ch < CHANNELS; ch++) jump_held[ch] = '{-1, -1};
          point_refills[model.points_taken] = jump_refills(pt_delay);
        end
        model.take_point(pt_delay, cycle, strict, pt_tag);
        last_take_edge = cycle;
        pt_active = 0;
        pt_all_valid_edge = -1;
      end

      // FOCAL OUTPUTS
      if (fout_valid && fout_prev) fail("fout_valid high in two consecutive cycles");
      fout_prev = fout_valid;
      if (fout_valid) begin
        if (model.in_flight.size() == 0) begin
          fail("fout_valid with no point in flight");
        end else begin
          point = model.in_flight.pop_front();
          got = fout_data;
          latency = cycle - point.take_cycle;
          if (debug) $display("%0d output point %0d latency %0d", cycle, point.number, latency);
          if (got !== point.expected) begin
            int shown;
            shown = 0;
            for (int ch = 0; ch < CHANNELS; ch++)
              if (got[14 * ch +: 14] !== point.expected[14 * ch +: 14]) wrong_samples = wrong_samples + 1;
            for (int ch = 0; ch < CHANNELS && shown < 3; ch++) begin
              if (got[14 * ch +: 14] !== point.expected[14 * ch +: 14]) begin
                fail($sformatf("point %0d channel %0d delay %0d+%0d/16: output %h, expected %h",
                               point.number, ch, point.delay[ch][16:4], point.delay[ch][3:0],
                               got[14 * ch +: 14], point.expected[14 * ch +: 14]));
                shown = shown + 1;
              end
            end
          end
          if (latency != 5) late_points = late_points + 1;

          // no-miss output time
          behind = prev_out_number >= 0 && prev_out_number == int'(point.number) - 1 && prev_out_edge > point.take_cycle + 1;
          expected_edge = behind ? prev_out_edge + 2 : point.take_cycle + 5;
          if (behind && prev_out_edge > point.take_cycle + 3) follow_points = follow_points + 1;
          if (slot_parity >= 0 && int'(cycle % 2) == slot_parity)
            fail($sformatf("point %0d output at cycle %0d, a slot cycle of the takes (first take at cycle %0d)", point.number, cycle, slot_origin));
          if (cycle < expected_edge)
            fail($sformatf("point %0d output at cycle %0d, taken at %0d, earlier than cycle %0d", point.number, cycle, point.take_cycle, expected_edge));
          if (point.strict && cycle != expected_edge && behind)
            fail($sformatf("point %0d missed: output at cycle %0d, expected %0d, one slot after point %0d (output at %0d, this point taken at %0d)",
                           point.number, cycle, expected_edge, prev_out_number, prev_out_edge, point.take_cycle));
          if (point.strict && cycle != expected_edge && !behind)
            fail($sformatf("point %0d missed: output %0d cycles after its take at cycle %0d, expected 5 (point %0d left at cycle %0d)",
                           point.number, latency, point.take_cycle, prev_out_number, prev_out_edge));

          // pipeline room in the slots that named this point
          while (room_point.size() > 0 && room_point[0] <= point.number) begin
            bit waited;
            waited = cycle >= room_slot[0] + 3 && expected_edge <= room_slot[0] + 1;
            if (room_point[0] == point.number && room_full[0] && !waited)
              fail($sformatf("fidx ready low in slot cycle %0d, but point %0d did not wait in the check stage at cycle %0d (left at %0d, could leave at %0d)",
                             room_slot[0], point.number, room_slot[0] - 1, cycle - 3, expected_edge - 3));
            if (room_point[0] == point.number && !room_full[0] && waited)
              fail($sformatf("point taken at cycle %0d while point %0d waited in the check stage with another queued (left at %0d, could leave at %0d)",
                             room_slot[0], point.number, cycle - 3, expected_edge - 3));
            void'(room_slot.pop_front());
            void'(room_point.pop_front());
            void'(room_full.pop_front());
          end
          prev_out_number = int'(point.number);
          prev_out_edge = cycle;
          if (point_refills.exists(point.number)) begin
            int refills;
            refills = point_refills[point.number];
            point_refills.delete(point.number);
            jump_points = jump_points + 1;
            if (latency > jump_worst[refills]) jump_worst[refills] = int'(latency);
            if (debug) $display("%0d jump point %0d latency %0d, %0d refills in a group", cycle, point.number, latency, refills);
            if (wait_check) note_wait_output(point.number, point.delay, point.take_cycle, refills, cycle, expected_edge);
            else if (latency > refill_latency(refills))
              fail($sformatf("point %0d left %0d cycles after its take, with at most %0d channels of a group refilling one parity (bound %0d)",
                             point.number, latency, refills, refill_latency(refills)));
          end
          if (line_check) note_line_output(point.number, point.delay, cycle, expected_edge);
          if (point.tag == TAG_SWEEP) sweep_stall_cycles = sweep_stall_cycles + (latency - 5);
          if (point.tag == TAG_ALIGNED) begin
            aligned_points = aligned_points + 1;
            if (cycle > expected_edge) aligned_waits = aligned_waits + 1;
            if (cycle > expected_edge + 2) aligned_long_waits = aligned_long_waits + 1;
            if (cycle > expected_edge + 4)
              fail($sformatf("point %0d of the aligned trail waited more than two slots", point.number));
          end
          // A waiting point already lacks a sample in the cycle it enters the
          // check stage, so that cycle may count as well.
          if (cycle - expected_edge > stall_window_max) stall_window_max = cycle - expected_edge;
          if (cycle > expected_edge) stall_window_sum = stall_window_sum + (cycle - expected_edge) + 1;
          if (first_out_edge < 0) first_out_edge = cycle;
          else if (cycle - last_out_edge > 2) missed_slots = missed_slots + (cycle - last_out_edge - 1) / 2;
          last_out_edge = cycle;
          model.points_out = model.points_out + 1;
          outputs_total = outputs_total + 1;
          measure_points = measure_points + 1;
        end
        last_output_edge = cycle;
      end
      if (model.in_flight.size() > 0 && cycle - model.in_flight[0].take_cycle > 6000 && cycle - last_output_edge > 6000) begin
        fail($sformatf("point %0d taken at cycle %0d never left", model.in_flight[0].number, model.in_flight[0].take_cycle));
        finish_test();
      end

      // WRITE CHANNEL
      if (awvalid && awready) begin
        logic [31:0] offset;
        if (awlen != 1 || awsize != 5 || awburst != 1 || awid != 0 || awlock != 0 || awcache != 4'b0011 || awprot != 0 || awqos != 0)
          fail($sformatf("AW fields id %h len %0d size %0d burst %0d lock %0d cache %b prot %b qos %h",
                         awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos));
        writes_outstanding = writes_outstanding + 1;
        if (writes_outstanding > 16) fail($sformatf("%0d writes outstanding", writes_outstanding));
        offset = awaddr - model.base;
        if (awaddr >= model.base && offset < 2 * BUFFER_BYTES) begin
          int ch;
          int g;
          int k;
          int b;
          int acq;
          ch = int'(offset[10:6]);
          g = ch / 8;
          k = int'(offset[19]);
          b = int'(offset[18:11]);
          acq = aw_blocks[ch] / model.blocks_per_acq();
          aw_blocks[ch] = aw_blocks[ch] + 1;
          if (debug) $display("%0d AW group %0d channel %0d block %0d, finished %0d %0d %0d %0d, granted %0d %0d %0d %0d", cycle, g, ch, b,
                              blocks_done_old[0], blocks_done_old[1], blocks_done_old[2], blocks_done_old[3],
                              bursts_granted[0], bursts_granted[1], bursts_granted[2], bursts_granted[3]);

          // buffer reuse against reads still out
          for (int i = 0; i < 256; i++) begin
            logic [31:0] read_offset;
            int glo;
            int ghi;
            read_offset = id_addr[i] - model.base;
            glo = int'(read_offset[10:9]);
            ghi = glo + int'(id_len[i]) / 16;
            if (id_busy[i] && int'(read_offset[19]) == k && id_acq[i] != acq && g >= glo && g <= ghi) begin
              if (g == glo || g == ghi)
                fail($sformatf("group %0d writes channel %0d block %0d of acquisition %0d while its read ID %0d of acquisition %0d is out",
                               g, ch, b, acq, i, id_acq[i]));
              else if (int'(read_offset[18:11]) == b)
                spanned_overlaps = spanned_overlaps + 1;
            end
          end

          // Round robin between groups. When a group's next burst is ready
          // at the arbiter is not visible, so this only bounds how many
          // bursts of other groups can pass a group with a finished burst.
          for (int h = 0; h < GROUPS; h++) begin
            if (h == g || 8 * blocks_done_old[h] <= bursts_granted[h]) begin
              passed_over[h] = 0;
            end else begin
              rr_checks = rr_checks + 1;
              passed_over[h] = passed_over[h] + 1;
              if (passed_over[h] > passed_over_max) passed_over_max = passed_over[h];
              if (passed_over[h] == 16)
                fail($sformatf("16 write bursts of other groups passed group %0d, which had a burst finished %0d cycles before",
                               h, RR_MARGIN));
            end
          end
          bursts_granted[g] = bursts_granted[g] + 1;

          // Groups in lockstep finish their bursts in the same cycle, so each burst goes to the
          // group after the one before, also across an idle arbiter between blocks. Once a set has
          // waited for staging room, each group drains its staging at its own pace, so the turn
          // is judged only before that.
          if (rr_lockstep && last_aw_group >= 0 && !rr_backed_up) begin
            lockstep_bursts = lockstep_bursts + 1;
            if (g != (last_aw_group + 1) % GROUPS)
              fail($sformatf("write burst of group %0d after one of group %0d, with every group's burst ready in the same cycle",
                             g, last_aw_group));
          end
          last_aw_group = g;
        end
      end
      if (wvalid && wready && wstrb != '1) fail($sformatf("wstrb %h", wstrb));
      if (bvalid && bready) writes_outstanding = writes_outstanding - 1;
      if (wr_done) begin
        if (debug) $display("%0d W addr %h", cycle, wr_addr);
        message = model.check_write(wr_addr, wr_data);
        if (message != "") fail(message);
      end
      if (b_done) begin
        logic [31:0] offset;
        model.ack_write(b_addr);
        offset = b_addr - model.base;
        if (b_addr >= model.base && offset < 2 * BUFFER_BYTES) begin
          int k;
          int b;
          int g;
          int acq;
          k = int'(offset[19]);
          b = int'(offset[18:11]);
          g = int'(offset[10:9]);
          acq = model.acked_acq[k][b][8 * g];
          if (acq >= 0 && group_ack_acq[k][b][g] != acq && model.group_readable(k, b, g, acq)) begin
            group_ack_acq[k][b][g] = acq;
            group_ack_edge[k][b][g] = cycle;
            for (int h = 0; h < GROUPS; h++)
              if (h != g && group_ack_acq[k][b][h] == acq && cycle - group_ack_edge[k][b][h] <= 4)
                close_ack_pairs = close_ack_pairs + 1;
          end
        end
      end

      // READ CHANNEL
      if (arvalid && arready) begin
        int acq_low;
        int acq_high;
        logic [31:0] offset;
        int k;
        int b;
        ar_count = ar_count + 1;
        if (arsize != 5 || arburst != 1 || arlock != 0 || arcache != 4'b0011 || arprot != 0 || arqos != 0)
          fail($sformatf("AR fields size %0d burst %0d lock %0d cache %b prot %b qos %h", arsize, arburst, arlock, arcache, arprot, arqos));
        if (id_busy[arid]) fail($sformatf("read ID %0d reused while outstanding", arid));
        if (last_arid >= 0 && int'(arid) != (last_arid + 1) % 256)
          fail($sformatf("read ID %0d issued after ID %0d", arid, last_arid));
        last_arid = int'(arid);
        acq_high = model.acq_of_point(model.points_taken);
        acq_low = model.in_flight.size() > 0 ? model.acq_of_point(model.in_flight[0].number) : acq_high;
        message = model.check_read(araddr, arlen, acq_low, acq_high);
        if (message != "") fail(message);
        offset = araddr - model.base;
        k = int'(offset[19]);
        b = int'(offset[18:11]);
        if (debug) $display("%0d AR id %0d addr %h buffer %0d block %0d group %0d len %0d", cycle, arid, araddr, k, b, offset[10:9], arlen);
        if (arlen > 15) merged_bursts = merged_bursts + 1;
        if (count_reads) note_line_read(araddr, arlen);

        // The first five bursts after the release left the issue register before the others were
        // open, since the two AR slices hold two bursts each.
        if (ar_order_watch > 0) begin
          if (ar_order_watch > AR_CHOSEN_EARLY + 1 && b < ar_order_block)
            fail($sformatf("read of block %0d issued after block %0d while both were open", b, ar_order_block));
          if (ar_order_watch >= AR_CHOSEN_EARLY + 1) ar_order_block = b;
          ar_order_watch = ar_order_watch + 1;
        end
        if (held_id >= 0 && !held_taken && int'(arid) == held_id) begin
          held_taken = 1;
          held_edge = cycle;
          held_ar_count = ar_count;
          if (araddr != model.base + 32'(anchor_block + 7) * 2048 || arlen != 15)
            fail($sformatf("held read ID %0d is at %h length %0d, not the newest block of channel 0", arid, araddr, arlen));
        end
        last_ar_edge = cycle;
        if (cycle - block_read_edge[k][b] < 40) repeat_bursts = repeat_bursts + 1;
        block_read_edge[k][b] = cycle;
        id_busy[arid] = 1;
        id_addr[arid] = araddr;
        id_len[arid] = arlen;
        id_beats[arid] = 0;
        id_acq[arid] = model.acked_acq[k][b][8 * int'(offset[10:9])];
        if (offset < 2 * BUFFER_BYTES)
          for (int g = int'(offset[10:9]); g <= int'(offset[10:9]) + int'(arlen) / 16 && g < GROUPS; g++)
            reads_out[k][b][g] = reads_out[k][b][g] + 1;
      end
      if (pace_first_edge >= 0) begin
        if (!rvalid) pace_gapless = 0;
        if (model.in_flight.size() != 0) pace_quiet = 0;
      end
      if (rvalid && rready) begin
        if (!id_busy[rid]) begin
          fail($sformatf("read data for idle ID %0d", rid));
        end else begin
          if (rlast != (id_beats[rid] == int'(id_len[rid]))) fail($sformatf("RLAST %0d on beat %0d of ID %0d", rlast, id_beats[rid], rid));
          if (id_beats[rid] == 0) begin
            pace_first_edge = cycle;
            pace_gapless = 1;
            pace_quiet = model.in_flight.size() == 0 && cycle - last_output_edge >= 4;
            pace_idle = cycle - pace_last_end >= PACE_IDLE;
          end
          id_beats[rid] = id_beats[rid] + 1;
          if (count_reads) line_read_beats = line_read_beats + 1;
          if (debug && (rlast || id_beats[rid] == 1)) $display("%0d R id %0d beat %0d%s", cycle, rid, id_beats[rid] - 1, rlast ? " last" : "");
          if (rlast) begin
            logic [31:0] offset;
            int glo;
            int ghi;
            offset = id_addr[rid] - model.base;
            glo = int'(offset[10:9]);
            ghi = glo + int'(id_len[rid]) / 16;
            if (offset < 2 * BUFFER_BYTES) begin
              for (int g = glo; g <= ghi && g < GROUPS; g++)
                reads_out[offset[19]][offset[18:11]][g] = reads_out[offset[19]][offset[18:11]][g] - 1;
              block_fetch_edge[offset[19]][offset[18:11]] = cycle;
            end
            if (ghi < GROUPS && offset < 2 * BUFFER_BYTES) begin
              return_acq[offset[19]][offset[18:11]][glo] = id_acq[rid];
              return_edge[offset[19]][offset[18:11]][glo] = cycle;
              return_acq[offset[19]][offset[18:11]][ghi] = id_acq[rid];
              return_edge[offset[19]][offset[18:11]][ghi] = cycle;
            end
            if (id_len[rid] == 15 && glo == 0 && pace_first_edge - last_return_edge <= 6) back_to_back = back_to_back + 1;
            last_return_edge = cycle;
            if (held_taken && int'(rid) == held_id && held_return_edge < 0) begin
              held_return_edge = cycle;
              held_return_count = ar_count - held_ar_count;
              held_idle = cycle - last_ar_edge;
            end
            if (pace_check && pace_first_edge >= 0 && pace_gapless && pace_quiet && pace_idle)
              check_pace(int'(id_len[rid]) / 16 + 1, cycle - pace_first_edge);
            pace_first_edge = -1;
            pace_last_end = cycle;
            id_busy[rid] = 0;
          end
        end
      end
    end

    // SOURCES
    for (int g = 0; g < GROUPS; g++) begin
      if (!smp_v[g] && smp_mode != 0 && model.sets_taken[g] < smp_limit && cycle >= smp_due[g]) smp_v[g] = 1;
      smp_data[g] <= model.sample_set(g, model.sets_taken[g]);
      smp_valid[g] <= smp_v[g];
    end
    if (!pt_active && pt_enable && model.points_taken < pt_limit) begin
      if (make_point(model.points_taken)) begin
        pt_active = 1;
        for (int g = 0; g < GROUPS; g++) begin
          pt_raise[g] = cycle + join_delay(g, model.points_taken);
          for (int c = 0; c < 8; c++) fidx_delay[g][17 * c +: 17] <= pt_delay[8 * g + c];
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) fidx_valid[g] <= pt_active && cycle >= pt_raise[g];
  end

  // HELD READ
  // The memory takes the latency of a read at its AR handshake, so the latency is set at the
  // falling edge before it, from the AR that is on offer.
  always @(negedge clk) begin : read_hold
    if (held_id >= 0) read_latency = (!held_taken && arvalid && int'(arid) == held_id) ? HELD_LATENCY : free_latency;
  end

  // REGISTER-SIDE MONITOR
  always @(posedge reg_clk) begin : register_side
    bit in_reset;
    in_reset = !reg_rst_n || !rst_n;
    if (core_armed && reg_armed && reg_core_armed) begin
      if (in_reset && reg_ack) fail("reg_ack high during a reset");
      if ($isunknown(reg_ack)) fail("X or Z on reg_ack");
      if (!in_reset && !reg_reset_recent) begin
        if (reg_ack && !reg_ack_prev && !reg_req_prev) fail("reg_ack rose without a request");
        if (!reg_ack && reg_ack_prev && reg_req_prev) fail("reg_ack fell while the request was high");
        if (reg_ack && reg_ack_prev && !reg_we && reg_rdata != reg_rdata_prev) fail("reg_rdata changed while reg_ack was high");
      end

      // read data moves only with an acknowledge, and reg_rst_n clears it
      if (!reg_rst_n && reg_rdata != 0) fail($sformatf("reg_rdata %h during the register reset", reg_rdata));
      if (reg_rst_n && reg_rdata_known && reg_rdata != reg_rdata_prev && !(reg_ack && !reg_ack_prev))
        fail($sformatf("reg_rdata changed from %h to %h with no acknowledge", reg_rdata_prev, reg_rdata));
    end
    if (!reg_rst_n) reg_armed = 1;
    if (!rst_n) reg_core_armed = 1;
    reg_reset_recent = in_reset;
    reg_req_prev = reg_req;
    reg_ack_prev = reg_ack;
    reg_rdata_prev = reg_rdata;
    reg_rdata_known = reg_armed;
  end

  // REGISTER MASTER
  // The master acts on the values sampled just before each reg_clk edge, as a flop would. A task
  // that reads a port after @(posedge reg_clk) may see the value that the same edge has just
  // written, depending on the simulator's order of processes.
  clocking reg_cb @(posedge reg_clk);
    input reg_ack, reg_rdata, reg_req, reg_rst_n;
  endclocking

  // When hold is 0 the master is reset with reg_rst_n: it drops the request
  // and reports the transfer as not done, so the caller repeats it.
  task automatic reg_transfer(input bit we, input logic [15:0] addr, input logic [31:0] data,
                              output logic [31:0] result, output bit done, input bit hold = 0);
    int waited;
    done = 0;
    result = 0;
    @(reg_cb);
    while (!reg_cb.reg_rst_n && !hold) @(reg_cb);
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data;
    @(reg_cb);
    reg_req <= 1;
    if (we && addr == ADDR_CTRL) enable_state = 2;
    waited = 0;
    forever begin
      @(reg_cb);
      waited = waited + 1;
      if (!reg_cb.reg_rst_n && !hold) begin
        reg_req <= 0;
        if (we && addr == ADDR_CTRL) enable_state = 2;
        return;
      end
      if (reg_cb.reg_ack) begin
        result = reg_cb.reg_rdata;
        break;
      end
      if (waited > 300) begin
        fail($sformatf("no reg_ack for %s of %h", we ? "write" : "read", addr));
        reg_req <= 0;
        return;
      end
    end
    reg_req <= 0;
    done = 1;
    reg_transfer_cycles = waited;
    if (we) begin
      if (addr == ADDR_CTRL) enable_state = data[0];
      if (enable_state == 0) begin
        if (addr == ADDR_BASE) cfg_base = {data[31:20], 20'h0};
        if (addr == ADDR_ACQ_SAMPLES) cfg_samples_m1 = int'(data[12:0]);
        if (addr == ADDR_ACQ_POINTS) cfg_points_m1 = int'(data[19:0]);
        model.configure(cfg_base, cfg_samples_m1, cfg_points_m1);
      end
    end
    waited = 0;
    forever begin
      @(reg_cb);
      if (!reg_cb.reg_ack || !reg_cb.reg_rst_n) break;
      waited = waited + 1;
      if (waited > 300) begin
        fail("reg_ack stayed high after the request fell");
        break;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    do reg_transfer(1, addr, data, unused, done); while (!done && !finished);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    do reg_transfer(0, addr, 0, data, done); while (!done && !finished);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s (%h) read %h, expected %h", name, addr, value, expected));
  endtask

  task automatic expect_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 0, "CTRL");
    reg_expect(ADDR_BASE, 0, "BASE_ADDR");
    reg_expect(ADDR_ACQ_SAMPLES, SAMPLES_M1_RESET, "ACQ_SAMPLES");
    reg_expect(ADDR_ACQ_POINTS, POINTS_M1_RESET, "ACQ_POINTS");
    reg_expect(ADDR_STATUS, 0, "STATUS");
    reg_expect(ADDR_STALL_CYCLES, 0, "STALL_CYCLES");
    reg_expect(ADDR_POINTS_OUT, 0, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
  endtask

  task automatic configure(input logic [31:0] base, input int samples_m1, input int points_m1);
    reg_write(ADDR_BASE, base);
    reg_write(ADDR_ACQ_SAMPLES, samples_m1);
    reg_write(ADDR_ACQ_POINTS, points_m1);
    reg_expect(ADDR_BASE, {base[31:20], 20'h0}, "BASE_ADDR");
    reg_expect(ADDR_ACQ_SAMPLES, samples_m1, "ACQ_SAMPLES");
    reg_expect(ADDR_ACQ_POINTS, points_m1, "ACQ_POINTS");
  endtask

  // SEQUENCING HELPERS
  // Ports that a task judges are sampled before the edge, as for the register master.
  clocking core_cb @(posedge clk);
    input smp_ready, arvalid;
  endclocking

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic start_samples(input int mode, input int period);
    smp_period = period;
    smp_start = cycle + 2;
    for (int g = 0; g < GROUPS; g++) smp_due[g] = sample_due(g, model.sets_taken[g]);
    smp_mode = mode;
  endtask

  task automatic drain_points(input int limit);
    int waited;
    pt_enable = 0;
    waited = 0;
    while ((pt_active || model.in_flight.size() > 0) && waited < limit && !finished) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (pt_active || model.in_flight.size() > 0)
      fail($sformatf("points did not drain in %0d cycles (%0d in flight, source active %0d)", limit, model.in_flight.size(), pt_active));
  endtask

  function automatic bit writes_done();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model.blocks_written[ch] != model.blocks_expected(ch)) return 0;
    return 1;
  endfunction

  // The packer may hold a backlog when sets came faster than the sustained
  // rate, so this waits for the writes to stop before judging them.
  task automatic check_writes_complete(input int settle);
    int waited;
    smp_mode = 0;
    wait_cycles(settle);
    waited = 0;
    while (!writes_done() && waited < 4000 && !finished) begin
      @(posedge clk);
      waited = waited + 1;
    end
    wait_cycles(50);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model.blocks_written[ch] != model.blocks_expected(ch))
        fail($sformatf("channel %0d has %0d blocks in memory, expected %0d", ch, model.blocks_written[ch], model.blocks_expected(ch)));
  endtask

  task automatic mem_quiet();
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    b_valid_pct = 100;
    r_valid_pct = 100;
    write_latency = 16;
    read_latency = 40;
    read_gap = 0;
    latency_jitter = 8;
    write_jitter = -1;
    slow_bytes = 0;
    out_of_order = 1;
    burst_batch = 0;
    bresp_error_pct = 0;
    rresp_error_pct = 0;
  endtask

  task automatic mem_random(input int ready_pct, input int jitter);
    aw_ready_pct = ready_pct;
    w_ready_pct = ready_pct;
    ar_ready_pct = ready_pct;
    b_valid_pct = ready_pct;
    r_valid_pct = ready_pct;
    write_latency = 8;
    read_latency = 20;
    read_gap = 0;
    latency_jitter = jitter;
    write_jitter = -1;
    slow_bytes = 0;
    out_of_order = 1;
  endtask

  task automatic release_resets();
    #(200.0);
    rst_n = 1;
    #(3.3);
    reg_rst_n = 1;
    wait_cycles(4);
  endtask

  task automatic pulse_core_reset(input real length);
    #(random_range(0, 70) / 10.0);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input real length);
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  task automatic enable(input bit on);
    reg_write(ADDR_CTRL, {31'h0, on});
  endtask

  task automatic start_trail(input int rise, input int lag);
    pattern = PATTERN_TRAIL;
    trail_rise = rise;
    trail_lag = lag;
    pt_limit = 32'hFFFF_FFFF;
    pt_enable = 1;
  endtask

  // Core traffic used by several runs: samples every four cycles and points
  // trailing them by three blocks.
  // A negative lag leaves the index source ungated, so points are on offer
  // from the first cycle and wait in the block for their samples.
  task automatic standard_traffic(input logic [31:0] base, input int lag, input bit light);
    if (light) reg_write(ADDR_BASE, base);
    else configure(base, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(1, 4);
    start_trail(8, lag);
  endtask

  // READ-RETURN PACE
  function automatic int pace_bound(int groups);
    return 46 * groups - 9;
  endfunction

  function automatic void check_pace(int groups, longint duration);
    pace_bursts[groups - 1] = pace_bursts[groups - 1] + 1;
    if (debug) $display("%0d pace: burst of %0d groups, last beat %0d cycles after the first", cycle, groups, duration);
    if (duration > pace_bound(groups))
      fail($sformatf("read burst of %0d groups took %0d cycles at the pins from its first beat to its last, bound %0d",
                     groups, duration, pace_bound(groups)));
  endfunction

  // REFILLS AFTER A JUMP
  localparam int HALF_SAMPLES = WINDOW_DEPTH / 2;

  function automatic int refill_latency(int refills);
    if (refills == 0) return 5;
    return 5 + 2 * ((refills + 3) / 2);
  endfunction

  // Counts, for the point on offer, the halves that its window lacks in each group and parity, and
  // moves the window as the point will: the halves of both taps, and the next half as a prefetch
  // when both taps lie in one half below the last.
  function automatic int jump_refills(logic [16:0] delay [CHANNELS]);
    int need [GROUPS][2];
    int most;
    int last;
    last = model.samples - 1;
    for (int g = 0; g < GROUPS; g++) need[g] = '{0, 0};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int f;
      int low;
      int high;
      f = int'(delay[ch][16:4]);
      low = (f < last ? f : last) / HALF_SAMPLES;
      high = (f < last ? f + 1 : last) / HALF_SAMPLES;
      if (jump_held[ch][low % 2] != low) need[ch / 8][low % 2] = need[ch / 8][low % 2] + 1;
      if (high != low && jump_held[ch][high % 2] != high) need[ch / 8][high % 2] = need[ch / 8][high % 2] + 1;
      jump_held[ch][low % 2] = low;
      jump_held[ch][high % 2] = high;
      if (high == low && low < last / HALF_SAMPLES) jump_held[ch][(low + 1) % 2] = low + 1;
    end
    most = 0;
    jump_stalls = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int halves;
      for (int parity = 0; parity < 2; parity++)
        if (need[g][parity] > most) most = need[g][parity];
      halves = WINDOW_DEPTH == 16 ? need[g][0] + need[g][1] : (need[g][0] > need[g][1] ? need[g][0] : need[g][1]);
      if (halves > 0 && halves + 2 > jump_stalls) jump_stalls = halves + 2;
    end
    return most;
  endfunction

  // Offers the point in jump_delay alone, and checks the stall cycles that its refills cost. A
  // point that may wait for a fetch has no exact count, so its check is left out.
  task automatic offer_jump(input int settle = 24, input bit count_stalls = 1);
    logic [31:0] stalls;
    reg_write(ADDR_STALL_CYCLES, 0);
    pt_limit = model.points_taken + 1;
    pt_enable = 1;
    while (!(model.points_out >= pt_limit || finished)) @(posedge clk);
    wait_cycles(settle);
    if (!count_stalls) return;
    reg_read(ADDR_STALL_CYCLES, stalls);
    jump_stall_points = jump_stall_points + 1;
    if (debug) $display("%0d jump point %0d: STALL_CYCLES %0d, due %0d", cycle, model.points_out - 1, stalls, jump_stalls);
    if (stalls != jump_stalls)
      fail($sformatf("point %0d added %0d to STALL_CYCLES, expected %0d from the halves that its window lacked",
                     model.points_out - 1, stalls, jump_stalls));
  endtask

  // WAIT FOR A FETCH
  // t is the last beat at the pins of the newest read of any block that the point needs, in
  // either tap of any channel after the clamp. A point whose bound runs from t + 18 rather than
  // from its take (or its slot, for the first point of an acquisition) waited for a fetch. A
  // burst for several groups may still be out when the point leaves, with its t to come.
  function automatic void note_wait_output(int unsigned number, logic [16:0] delay [CHANNELS], longint take_edge,
                                           int refills, longint out_edge, longint expected);
    longint fetched;
    longint start;
    longint limit;
    int     k;
    int     last;
    bit     first;
    bit     pending;
    k = model.acq_of_point(number) % 2;
    last = model.samples - 1;
    fetched = -1000;
    pending = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int f;
      int low;
      int high;
      f = int'(delay[ch][16:4]);
      low = (f < last ? f : last) / 32;
      high = (f < last ? f + 1 : last) / 32;
      if (block_fetch_edge[k][low] > fetched) fetched = block_fetch_edge[k][low];
      if (block_fetch_edge[k][high] > fetched) fetched = block_fetch_edge[k][high];
      for (int g = 0; g < GROUPS; g++)
        if (reads_out[k][low][g] != 0 || reads_out[k][high][g] != 0) pending = 1;
    end
    first = number > 0 && number % unsigned'(model.points) == 0;
    start = first ? expected : take_edge;
    wait_points = wait_points + 1;
    if (pending) begin
      wait_fetched = wait_fetched + 1;
      limit = out_edge;
    end else if (fetched + FETCH_WAIT > start) begin
      wait_fetched = wait_fetched + 1;
      start = fetched + FETCH_WAIT;
      limit = start + (first ? 2 : 5) + 2 * ((refills + 3) / 2);
      if (out_edge - fetched - 2 * ((refills + 3) / 2) > wait_worst[first])
        wait_worst[first] = out_edge - fetched - 2 * ((refills + 3) / 2);
    end else begin
      limit = first ? expected + 2 + 2 * ((refills + 3) / 2) : take_edge + refill_latency(refills);
    end
    if (debug) $display("%0d wait point %0d taken %0d, slot %0d, last fetch %0d%s, %0d refills, left %0d", cycle, number, take_edge,
                        expected, fetched, pending ? " and one out" : "", refills, out_edge);
    if (out_edge > limit)
      fail($sformatf("%s %0d left at cycle %0d, taken at %0d, slot %0d, last beat of its newest fetch at %0d, %0d channels of a group refilling one parity (bound %0d)",
                     first ? "first point" : "point", number, out_edge, take_edge, expected, fetched, refills, limit));
  endfunction

  // TESTS
  function automatic void show_workload_figures();
    real interval;
    if (figures_shown) return;
    figures_shown = 1;
    interval = 0.0;
    if (outputs_total > 1) interval = real'(last_out_edge - first_out_edge) / real'(outputs_total - 1);
    $display("FIGURE point_interval_cycles %0.3f", interval);
    $display("FIGURE missed_slots %0d", missed_slots);
  endfunction

  function automatic int reads_outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) if (id_busy[i]) count = count + 1;
    return count;
  endfunction

  // Blocks 0 to last of acquisition 0 are readable in every group.
  function automatic bit blocks_readable(int last);
    for (int b = 0; b <= last; b++)
      for (int g = 0; g < GROUPS; g++)
        if (group_ack_acq[0][b][g] != 0) return 0;
    return 1;
  endfunction

  task automatic test_workload();
    int points_goal;
    int deepest;
    int last_block;
    longint readable_edge;
    points_goal = 1200;
    mem_quiet();
    aw_ready_pct = 95;
    w_ready_pct = 95;
    ar_ready_pct = 95;
    read_latency = 40;
    latency_jitter = 16;
    configure(32'h4560_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(1, 8);
    smp_must_be_ready = 1;
    strict_latency = 1;

    // The index source starts once the blocks of every point that it offers
    // within the lead are readable, and then runs free at the sample rate.
    deepest = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (profile(ch) + 4 * (WORKLOAD_LEAD / 2) > deepest) deepest = profile(ch) + 4 * (WORKLOAD_LEAD / 2);
    last_block = (deepest / 16 + 1) / 32;
    while (!(blocks_readable(last_block) || finished)) @(posedge clk);
    readable_edge = cycle;
    wait_cycles(WORKLOAD_LEAD);
    $display("workload: blocks 0 to %0d readable at cycle %0d, indices start at cycle %0d with %0d sets taken",
             last_block, readable_edge, cycle, min_sets());
    lead_check = 1;
    start_trail(4, -1000);

    while (!(outputs_total >= points_goal || finished)) @(posedge clk);
    drain_points(2000);
    lead_check = 0;
    smp_must_be_ready = 0;
    strict_latency = 0;
    show_workload_figures();
    $display("workload: %0d points, least lead %0d cycles, %0d points followed a waiting point", outputs_total, lead_least, follow_points);
    if (missed_slots != 0) fail($sformatf("%0d output slots missed between cycles %0d and %0d", missed_slots, first_out_edge, last_out_edge));
    if (strict_points < 1000) fail($sformatf("only %0d points were held to the no-miss latency", strict_points));
    reg_expect(ADDR_POINTS_OUT, outputs_total, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
    check_writes_complete(300);
  endtask

  task automatic test_samples();
    mem_quiet();
    aw_ready_pct = 60;
    w_ready_pct = 60;
    b_valid_pct = 70;
    write_latency = 30;
    configure(32'h8000_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));

    // With no point in the block, every channel fetches blocks 0 to 7 as they become readable.
    // AR is held meanwhile, so that the four groups' requests for a block merge, and the bursts
    // then return one at a time with no gap between their beats.
    hold_ar = 1;
    read_gap = 40;
    pace_check = 1;
    enable(1);
    smp_skew_mode = 3;
    rr_lockstep = 1;
    start_samples(1, 8);
    smp_must_be_ready = 1;
    wait_cycles(2600);
    smp_must_be_ready = 0;
    hold_ar = 0;

    // W is held for 1200 cycles, so that every group has bursts waiting at the arbiter when it is
    // released
    hold_w = 1;
    wait_cycles(1200);
    hold_w = 0;
    wait_cycles(800);
    $display("samples: at most %0d write bursts of other groups passed a group with a finished burst", passed_over_max);
    check_writes_complete(400);
    rr_lockstep = 0;
    $display("samples: %0d write bursts checked for the round-robin turn", lockstep_bursts);
    if (model.blocks_written[0] < 9) fail($sformatf("only %0d blocks written", model.blocks_written[0]));
    if (lockstep_bursts < 250) fail($sformatf("only %0d write bursts were checked for the round-robin turn", lockstep_bursts));
    pace_check = 0;
    $display("samples: read bursts checked for their pace, by groups spanned: %0d %0d %0d %0d",
             pace_bursts[0], pace_bursts[1], pace_bursts[2], pace_bursts[3]);
    if (pace_bursts[3] < 4) fail($sformatf("only %0d read bursts of four groups were checked for their pace", pace_bursts[3]));
  endtask

  task automatic returns_trail_strict(input int step, input bit aligned, input int length, input string name);
    longint checked;
    returns_phase = RETURNS_HOLD;
    returns_aligned = aligned;
    returns_spacing = 32;
    returns_step = step;
    strict_latency = 0;
    pt_enable = 1;
    while (!(returns_fetched(returns_base + 40 * returns_step) || finished)) @(posedge clk);
    wait_cycles(60);
    strict_points = 0;
    strict_latency = 1;
    returns_phase = RETURNS_TRAIL;
    wait_cycles(length);
    returns_phase = RETURNS_HOLD;
    checked = strict_points;
    wait_cycles(40);
    strict_latency = 0;
    drain_points(2000);
    $display("returns: %0d points of the trail with %s held to the no-miss latency", checked, name);
    if (checked < length / 4) fail($sformatf("only %0d points of the trail with %s were checked", checked, name));
  endtask

  task automatic test_returns();
    logic [31:0] value;
    longint      trail_end;
    int          trail_strict;
    int          trail_pairs;
    mem_quiet();
    read_latency = 20;
    latency_jitter = 0;
    burst_batch = 3;
    configure(32'h0120_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(2, 1);
    pattern = PATTERN_RETURNS;
    restart_points();
    for (int c = 0; c < 8; c++) returns_fraction[c] = random_range(0, 15);
    pt_limit = 32'hFFFF_FFFF;
    pt_enable = 1;
    while (!(first_out_edge >= 0 || finished)) @(posedge clk);
    wait_cycles(40);

    // Trail at the largest step that never misses. Returns are held back in
    // spells so that several 16-beat bursts of group 0 arrive back to back
    // while the trail moves.
    strict_latency = 1;
    strict_points = 0;
    back_to_back = 0;
    returns_phase = RETURNS_TRAIL;
    trail_end = cycle + 5000;
    fork
      while (!finished && cycle < trail_end) begin
        wait_cycles(150);
        hold_r = 1;
        wait_cycles(200);
        hold_r = 0;
      end
    join_none
    while (!(cycle >= trail_end || finished)) @(posedge clk);
    hold_r = 0;
    trail_strict = int'(strict_points);
    trail_pairs = back_to_back;
    $display("FIGURE returns_step1_points %0d", trail_strict);
    $display("FIGURE returns_back_to_back_bursts %0d", trail_pairs);
    if (trail_strict < 1500) fail($sformatf("only %0d points of the step-%0d trail were checked", trail_strict, LARGEST_STEP));
    if (trail_pairs < 5) fail($sformatf("only %0d back-to-back returns to group 0 during the trail", trail_pairs));

    // One step beyond the limit: misses are expected and only counted.
    returns_phase = RETURNS_HOLD;
    returns_step = 16 * (LARGEST_STEP + 1);
    while (!(returns_fetched(returns_base + 24 * returns_step) || finished)) @(posedge clk);
    wait_cycles(20);
    reg_write(ADDR_STALL_CYCLES, 0);
    stall_window_max = 0;
    stall_window_sum = 0;
    sweep_stall_cycles = 0;
    returns_left = 24;
    returns_phase = RETURNS_SWEEP;
    while (!(returns_phase == RETURNS_HOLD || finished)) @(posedge clk);
    wait_cycles(40);
    drain_points(2000);
    strict_latency = 0;
    reg_read(ADDR_STALL_CYCLES, value);
    $display("FIGURE returns_step2_stall_cycles %0d", value);
    $display("FIGURE returns_step2_extra_latency %0d", sweep_stall_cycles);
    if (value < stall_window_max || value > stall_window_sum)
      fail($sformatf("STALL_CYCLES %0d after the step-%0d sweep, outputs show %0d..%0d",
                     value, LARGEST_STEP + 1, stall_window_max, stall_window_sum));

    // All eight channels of group 0 at one index, one sample per point. At
    // most one point in four may wait, by at most two slots.
    returns_aligned = 1;
    returns_step = 16 * LARGEST_STEP;
    aligned_points = 0;
    aligned_waits = 0;
    aligned_long_waits = 0;
    returns_phase = RETURNS_TRAIL;
    pt_enable = 1;
    wait_cycles(2000);
    returns_phase = RETURNS_HOLD;
    wait_cycles(40);
    drain_points(2000);
    $display("returns: %0d aligned points, %0d waited, %0d of them more than one slot", aligned_points, aligned_waits, aligned_long_waits);
    if (aligned_points < 300) fail($sformatf("only %0d points of the aligned trail were checked", aligned_points));
    if (4 * aligned_waits > aligned_points + 8)
      fail($sformatf("%0d of %0d points of the aligned trail waited", aligned_waits, aligned_points));

    // Half a sample per point with all eight channels aligned, then one sample per point with
    // channels two samples apart, so that four of them cross a half together. Neither trail may
    // miss. Each starts after the points have stood still long enough for the window to settle.
    returns_trail_strict(8, 1, 1500, "eight aligned channels at half a sample per point");
    returns_trail_strict(16 * LARGEST_STEP, 0, 1500, "four channels crossing together at one sample per point");
    check_writes_complete(400);
    run_far_jump();

    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    run_jumps(44, 32'h0130_0000);
    run_window_jumps(44);
  endtask

  // A 44-sample acquisition fits the store whole, so once its two blocks are fetched a point that
  // jumps waits only for the window halves that it lacks. Points are offered one at a time and
  // jump between sample 5 and the clamp, whose half (10) is even. Either one channel of every
  // group jumps, or all eight.
  task automatic set_jump(input int chosen, input bit clamped, input int samples);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (clamped && (chosen == 8 || ch % 8 == chosen)) jump_delay[ch] = 17'(16 * (samples + 2) + ch % 16);
      else jump_delay[ch] = 17'(16 * 5 + ch % 16);
    end
    offer_jump();
  endtask

  task automatic run_jumps(input int samples, input logic [31:0] base);
    configure(base, samples - 1, 1023);
    enable(1);
    pattern = PATTERN_JUMP;
    smp_limit = samples;
    start_samples(2, 1);
    while (!(blocks_readable(model.blocks_per_acq() - 1) || finished)) @(posedge clk);
    wait_reads_settled(0);
    for (int ch = 0; ch < CHANNELS; ch++) jump_held[ch] = '{-1, -1};
    jump_points = 0;
    jump_stall_points = 0;
    for (int round = 0; round < 2; round++)
      for (int chosen = 0; chosen <= 8; chosen++) begin
        set_jump(chosen, 0, samples);
        set_jump(chosen, 1, samples);
      end
    $display("returns: %0d points jumped; slowest by the channels of a group that refill: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             jump_points, jump_worst[0], jump_worst[1], jump_worst[2], jump_worst[3], jump_worst[4],
             jump_worst[5], jump_worst[6], jump_worst[7], jump_worst[8]);
    if (jump_points < 36) fail($sformatf("only %0d points of the jumps were checked", jump_points));
    pattern = PATTERN_TRAIL;
  endtask

  // One point, at sixteenths on the first moved channels of each group and at rest on the others.
  // The next point is offered no earlier than 24 cycles after its output.
  task automatic jump_channels(input int moved, input int sixteenths, input int rest);
    for (int ch = 0; ch < CHANNELS; ch++) jump_delay[ch] = 17'(ch % 8 < moved ? sixteenths : rest);
    offer_jump();
  endtask

  // Channels 0 to 3 fetch a half ahead in the parity that channel 4 lacks, and channel 4 fetches
  // ahead in the parity that channel 5 lacks. The two lacking halves must be granted first.
  task automatic jump_demands(input int rest, input int ahead, input int lacking, input int other);
    jump_channels(8, 16 * rest, 0);
    for (int ch = 0; ch < CHANNELS; ch++)
      case (ch % 8)
        0, 1, 2, 3: jump_delay[ch] = 17'(16 * ahead + 2);
        4:          jump_delay[ch] = 17'(16 * lacking + 9);
        5:          jump_delay[ch] = 17'(16 * other + 5);
        default:    jump_delay[ch] = 17'(16 * rest);
      endcase
    offer_jump();
  endtask

  // All channels first move together, so that the half fetched ahead must be kept both after a
  // point that waits and after one that hits. Then 1 to 8 channels of each group step down by one
  // half from the last two halves, and the slot that holds the last half takes the refill.
  task automatic run_window_jumps(input int samples);
    int last_half;
    int straddle;
    int below;
    int first_point;
    first_point = jump_points;
    last_half = (samples - 1) / HALF_SAMPLES;
    straddle = 16 * (last_half * HALF_SAMPLES - 1) + 7;
    below = 16 * ((last_half - 1) * HALF_SAMPLES - 1) + 5;
    pattern = PATTERN_JUMP;

    // prefetch after a wait and after a hit
    jump_channels(8, 16 * (2 * HALF_SAMPLES + 2), 0);
    jump_channels(8, 16 * (2 * HALF_SAMPLES + 2), 0);
    jump_channels(8, 16 * 3 * HALF_SAMPLES, 0);
    jump_channels(8, 16 * 4 * HALF_SAMPLES, 0);
    jump_channels(8, 16 * (last_half - 1) * HALF_SAMPLES, 0);

    // refills beside the last half
    for (int moved = 1; moved <= 8; moved++) begin
      jump_channels(8, straddle, 0);
      jump_channels(moved, below, straddle);
    end

    // one channel of each group down by two halves
    jump_channels(1, 16 * ((last_half - 3) * HALF_SAMPLES + 1) + 3, below);

    // refills that come before the halves fetched ahead, by parity
    if (WINDOW_DEPTH == 8) begin
      jump_demands(3 * HALF_SAMPLES - 1, 3 * HALF_SAMPLES + 1, 4 * HALF_SAMPLES + 1, 5 * HALF_SAMPLES + 1);
      jump_demands(4 * HALF_SAMPLES - 1, 4 * HALF_SAMPLES + 1, 5 * HALF_SAMPLES + 1, 6 * HALF_SAMPLES + 1);
    end
    pt_enable = 0;
    $display("returns: %0d points jumped at the last half; slowest by the channels of a group that refill: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             jump_points - first_point, jump_worst[0], jump_worst[1], jump_worst[2], jump_worst[3], jump_worst[4],
             jump_worst[5], jump_worst[6], jump_worst[7], jump_worst[8]);
    if (jump_points - first_point < (WINDOW_DEPTH == 8 ? 26 : 22)) fail($sformatf("only %0d points of the jumps at the last half were checked", jump_points - first_point));
    if (jump_stall_points != jump_points) fail($sformatf("%0d of %0d jump points were checked for their stall cycles", jump_stall_points, jump_points));
    pattern = PATTERN_TRAIL;
  endtask

  // Every channel jumps from sample 200 to sample 1,224, whose half number differs in one bit only.
  // Both points wait for a fetch, which the refill bound leaves out.
  task automatic run_far_jump();
    pattern = PATTERN_JUMP;
    for (int step = 0; step < 2; step++) begin
      for (int ch = 0; ch < CHANNELS; ch++) jump_delay[ch] = 17'(16 * (200 + 1024 * step) + ch % 16);
      pt_limit = model.points_taken + 1;
      pt_enable = 1;
      while (!(model.points_taken >= pt_limit || finished)) @(posedge clk);
      point_refills.delete(pt_limit - 1);
      while (!(model.points_out >= pt_limit || finished)) @(posedge clk);
      wait_cycles(24);
    end
    $display("returns: far jump from sample 200 to sample 1224 left at cycle %0d", last_out_edge);
    pattern = PATTERN_TRAIL;
  endtask

  // The same jumps alone, for a build at either window depth.
  task automatic test_window_jumps();
    mem_quiet();
    configure(32'h0130_0000, 43, 1023);
    enable(1);
    pattern = PATTERN_JUMP;
    smp_limit = 44;
    start_samples(2, 1);
    while (!(blocks_readable(model.blocks_per_acq() - 1) || finished)) @(posedge clk);
    wait_reads_settled(0);
    for (int ch = 0; ch < CHANNELS; ch++) jump_held[ch] = '{-1, -1};
    jump_stall_points = 0;
    run_window_jumps(44);
  endtask

  task automatic test_merge();
    int last_block;
    int first_block;
    mem_quiet();
    latency_jitter = 2;
    ar_ready_pct = 70;
    smp_skew_mode = 2;
    configure(32'h0FF0_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(1, 8);
    start_trail(4, 100);

    // AR ready held low in short spells, so that bursts are chosen while
    // the late group's request arrives
    fork
      while (!finished && cycle < 19000) begin
        int spell;
        wait_cycles(random_range(20, 120));
        spell = random_range(3, 40);
        hold_ar = 1;
        wait_cycles(spell);
        hold_ar = 0;
        ar_hold_cycles = ar_hold_cycles + spell;
      end
    join_none
    wait_cycles(18800);
    hold_ar = 0;
    drain_points(3000);
    $display("FIGURE merge_close_ack_pairs %0d", close_ack_pairs);
    $display("FIGURE merge_ar_hold_cycles %0d", ar_hold_cycles);
    $display("FIGURE merge_merged_bursts %0d", merged_bursts);
    $display("FIGURE merge_repeated_bursts %0d", repeat_bursts);
    if (merged_bursts == 0) fail("no read burst merged the requests of two groups");
    if (ar_count <= 256) fail($sformatf("only %0d read bursts, the IDs did not wrap", ar_count));
    if (close_ack_pairs < 20) fail($sformatf("only %0d pairs of groups had one block readable within 4 cycles", close_ack_pairs));
    check_writes_complete(300);

    // DEADLINE ORDER
    // Samples have stopped and every complete block is readable. The points stand still until
    // every read has returned. Then a single point is offered that takes group 0 eight blocks
    // ahead while AR is held, so that the open bursts fill with the blocks of its new window and
    // none arrive after the release. Its first five blocks are issued in request order, and the
    // window starts two blocks above a multiple of sixteen, so that the deadlines of the three
    // bursts still open cross from bit 3 clear to bit 3 set.
    // The point waits in the check stage with no point behind it.
    wait_cycles(200);
    last_block = min_sets() / 32 - 1;
    first_block = (last_block - 20) / 16 * 16 + 2;
    trail_rise = 0;
    trail_lag = 0;
    trail_offset = 16 * 32 * (first_block - 8);
    pt_limit = 32'hFFFF_FFFF;
    pt_enable = 1;
    wait_cycles(600);
    drain_points(2000);
    while (!(reads_outstanding() == 0 || finished)) @(posedge clk);
    wait_cycles(50);
    hold_ar = 1;
    wait_cycles(20);
    lead_offset = 16 * 32 * 8;
    pt_limit = model.points_taken + 1;
    pt_enable = 1;
    wait_cycles(300);
    ar_order_watch = 1;
    hold_ar = 0;
    wait_cycles(400);
    $display("merge: %0d read bursts after the release of AR", ar_order_watch - 1);
    if (ar_order_watch < AR_CHOSEN_EARLY + 4) fail($sformatf("only %0d read bursts after the release of AR", ar_order_watch - 1));
    ar_order_watch = 0;
    lead_offset = 0;
    drain_points(2000);
    test_id_hold();
  endtask

  // ID HOLD
  localparam int HELD_ID      = 206;
  localparam int HELD_LATENCY = 16000;

  // reads to issue before the held ID is next
  function automatic int reads_before_held();
    return (HELD_ID - 1 - last_arid + 512) % 256;
  endfunction

  task automatic wait_reads_settled(input int outstanding);
    longint settled;
    wait_cycles(20);
    settled = cycle;
    while (!finished && cycle - settled < 120) begin
      @(core_cb);
      if (reads_outstanding() != outstanding || core_cb.arvalid) settled = cycle;
    end
  endtask

  task automatic swap_ranges(input int first, input int last, input int outstanding);
    for (int g = first; g <= last; g++) swap_side[g] = !swap_side[g];
    wait_reads_settled(outstanding);
  endtask

  // Read ID 206 is held in memory while 255 more reads are issued and returned, and one more swap
  // then needs a read while the next ID is still busy. A swap of a group's points refetches all
  // eight store slots, so it costs exactly eight reads. Channel 0 of group 0 steps alone, one
  // read a step, to bring the count to the held ID, and the held read is the newest block of its
  // window, which its points never use.
  task automatic test_id_hold();
    int group;
    longint due;
    int before_return;
    longint swap_edge;
    if (min_sets() < 64 * 32) fail($sformatf("only %0d sets written before the ID hold", min_sets()));
    pattern = PATTERN_SWAP;
    anchor_block = 0;
    for (int g = 0; g < GROUPS; g++) swap_side[g] = 0;
    pt_limit = 32'hFFFF_FFFF;
    pt_enable = 1;
    wait_reads_settled(0);

    // IDS UP TO THE HELD ONE
    group = 0;
    while (!finished && reads_before_held() >= 32) swap_ranges(0, GROUPS - 1, 0);
    while (!finished && reads_before_held() >= 8) begin
      swap_ranges(group, group, 0);
      group = (group + 1) % GROUPS;
    end
    while (!finished && reads_before_held() > 0) begin
      anchor_block = anchor_block + 1;
      wait_reads_settled(0);
    end

    // HOLD
    free_latency = read_latency;
    held_taken = 0;
    held_return_edge = -1;
    held_id = HELD_ID;
    anchor_block = anchor_block + 1;
    wait_reads_settled(1);
    if (!held_taken) fail($sformatf("read ID %0d was not issued for channel 0", HELD_ID));
    due = held_edge + HELD_LATENCY;
    while (!finished && held_taken && ar_count - held_ar_count + 32 <= 255 && cycle < due - 2000)
      swap_ranges(0, GROUPS - 1, 1);
    while (!finished && held_taken && ar_count - held_ar_count + 8 <= 255 && cycle < due - 2000) begin
      swap_ranges(group, group, 1);
      group = (group + 1) % GROUPS;
    end
    before_return = ar_count - held_ar_count;
    while (!finished && cycle < due - 1500) @(posedge clk);

    // this swap waits for the held ID
    swap_edge = cycle;
    for (int g = 0; g < GROUPS; g++) swap_side[g] = !swap_side[g];
    while (!finished && held_return_edge < 0 && cycle < due + 1000) @(posedge clk);
    wait_reads_settled(0);
    $display("merge: read ID %0d held from cycle %0d to %0d, %0d reads issued meanwhile, %0d before the last swap at cycle %0d, AR idle for %0d cycles before the return",
             HELD_ID, held_edge, held_return_edge, held_return_count, before_return, swap_edge, held_idle);
    if (held_return_edge < 0) fail($sformatf("held read ID %0d never returned", HELD_ID));
    else if (held_return_count != 255 || held_return_edge - swap_edge < 200 || ar_count - held_ar_count < 255 + 8)
      fail($sformatf("no read waited for the held ID %0d: %0d reads issued while it was out, %0d after, last swap %0d cycles before its return",
                     HELD_ID, held_return_count, ar_count - held_ar_count - held_return_count, held_return_edge - swap_edge));
    held_id = -1;
    read_latency = free_latency;
    drain_points(2000);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    mem_random(55, 60);
    configure(32'h2220_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(1, 4);
    start_trail(8, 96);
    wait_cycles(700);
    reg_expect(ADDR_ERR, 0, "ERR");

    bresp_inject_code = 2'b10;
    bresp_inject_count = bresp_inject_count + 1;
    while (!(bresp_errors >= 1 || finished)) @(posedge clk);
    wait_cycles(8);
    reg_expect(ADDR_ERR, 32'h1, "ERR after SLVERR write response");
    reg_write(ADDR_ERR, 32'h0);
    reg_expect(ADDR_ERR, 32'h0, "ERR after clear");

    rresp_inject_code = 2'b11;
    rresp_inject_count = rresp_inject_count + 1;
    while (!(rresp_errors >= 1 || finished)) @(posedge clk);
    wait_cycles(10);
    reg_expect(ADDR_ERR, 32'h2, "ERR after DECERR read response");
    reg_write(ADDR_ERR, random());
    reg_expect(ADDR_ERR, 32'h0, "ERR after clear");

    bresp_inject_code = 2'b11;
    bresp_inject_count = bresp_inject_count + 1;
    rresp_inject_code = 2'b10;
    rresp_inject_count = rresp_inject_count + 1;
    while (!((bresp_errors >= 2 && rresp_errors >= 2) || finished)) @(posedge clk);
    wait_cycles(10);
    reg_expect(ADDR_ERR, 32'h3, "ERR after both errors");
    reg_write(ADDR_ERR, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERR, 32'h0, "ERR after clear");

    mem_random(40, 90);
    bresp_error_pct = 3;
    rresp_error_pct = 3;
    wait_cycles(1200);
    bresp_error_pct = 0;
    rresp_error_pct = 0;
    drain_points(4000);
    mem_random(100, 0);
    check_writes_complete(400);
    reg_read(ADDR_ERR, value);
    if (value[0] != (bresp_errors > 2) || value[1] != (rresp_errors > 2))
      fail($sformatf("ERR %h after %0d write and %0d read error responses", value, bresp_errors - 2, rresp_errors - 2));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [15:0] unmapped [9];
    unmapped = '{16'h0024, 16'h0028, 16'h003C, 16'h0100, 16'h1004, 16'h8008, 16'hFFFC, 16'h0006, 16'h0021};
    mem_quiet();
    expect_reset_values();
    foreach (unmapped[i]) reg_expect(unmapped[i], 0, "unmapped address");

    // field widths
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 0, "CTRL");
    reg_write(ADDR_BASE, 32'hFFFF_FFFF);
    reg_expect(ADDR_BASE, 32'hFFF0_0000, "BASE_ADDR");
    reg_write(ADDR_BASE, 32'h1234_5678);
    reg_expect(ADDR_BASE, 32'h1230_0000, "BASE_ADDR");
    reg_write(ADDR_ACQ_SAMPLES, 32'hFFFF_FFFF);
    reg_expect(ADDR_ACQ_SAMPLES, 32'h1FFF, "ACQ_SAMPLES");
    reg_write(ADDR_ACQ_SAMPLES, 32'h0000_ABCD);
    reg_expect(ADDR_ACQ_SAMPLES, 32'h0BCD, "ACQ_SAMPLES");
    reg_write(ADDR_ACQ_POINTS, 32'h1234_5678);
    reg_expect(ADDR_ACQ_POINTS, 32'h4_5678, "ACQ_POINTS");
    reg_write(ADDR_ACQ_POINTS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ACQ_POINTS, 32'hF_FFFF, "ACQ_POINTS");

    // read-only and unmapped writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 0, "STATUS");
    reg_expect(ADDR_CTRL, 0, "CTRL");
    reg_expect(ADDR_BASE, 32'h1230_0000, "BASE_ADDR");
    reg_expect(ADDR_ACQ_SAMPLES, 32'h0BCD, "ACQ_SAMPLES");
    reg_expect(ADDR_ACQ_POINTS, 32'hF_FFFF, "ACQ_POINTS");
    reg_expect(ADDR_STALL_CYCLES, 0, "STALL_CYCLES");
    reg_expect(ADDR_POINTS_OUT, 0, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");

    // traffic with a backward jump every 40 points
    backward_every = 40;
    standard_traffic(32'h5550_0000, 96, 0);
    reg_write(ADDR_BASE, 32'h7770_0000);
    reg_write(ADDR_ACQ_SAMPLES, 32'h0000_0100);
    reg_write(ADDR_ACQ_POINTS, 32'h0000_0010);
    reg_expect(ADDR_BASE, 32'h5550_0000, "BASE_ADDR written while enabled");
    reg_expect(ADDR_ACQ_SAMPLES, SAMPLES_M1_RESET, "ACQ_SAMPLES written while enabled");
    reg_expect(ADDR_ACQ_POINTS, POINTS_M1_RESET, "ACQ_POINTS written while enabled");
    reg_expect(ADDR_CTRL, 1, "CTRL");
    wait_cycles(600);
    repeat (4) begin
      count_before = outputs_total;
      reg_read(ADDR_POINTS_OUT, value);
      count_after = outputs_total;
      if (value < count_before || value > count_after) fail($sformatf("POINTS_OUT read %0d during traffic, outputs %0d..%0d", value, count_before, count_after));
      wait_cycles(random_range(10, 60));
    end

    // disable in mid-traffic
    enable(0);
    count_before = model.points_taken;
    value = min_sets();
    wait_cycles(200);
    if (model.points_taken != count_before) fail("points taken after ENABLE was cleared");
    if (min_sets() != int'(value)) fail("samples taken after ENABLE was cleared");
    enable(1);
    wait_cycles(500);

    // counters clear on write
    drain_points(3000);
    reg_read(ADDR_STALL_CYCLES, value);
    if (value < stall_window_max || value > stall_window_sum)
      fail($sformatf("STALL_CYCLES %0d, outputs show %0d..%0d", value, stall_window_max, stall_window_sum));
    if (value == 0) fail("STALL_CYCLES 0 after backward index jumps");
    reg_expect(ADDR_POINTS_OUT, outputs_total, "POINTS_OUT");
    reg_write(ADDR_STALL_CYCLES, 32'h0);
    reg_write(ADDR_POINTS_OUT, 32'h1234);
    reg_expect(ADDR_STALL_CYCLES, 0, "STALL_CYCLES after clear");
    reg_expect(ADDR_POINTS_OUT, 0, "POINTS_OUT after clear");
    stall_window_max = 0;
    stall_window_sum = 0;
    count_before = outputs_total;
    backward_every = 0;
    pt_enable = 1;
    wait_cycles(300);
    drain_points(2000);
    reg_expect(ADDR_POINTS_OUT, outputs_total - count_before, "POINTS_OUT since clear");
    reg_read(ADDR_STALL_CYCLES, value);
    if (value < stall_window_max || value > stall_window_sum)
      fail($sformatf("STALL_CYCLES %0d since clear, outputs show %0d..%0d", value, stall_window_max, stall_window_sum));
    bresp_inject_code = 2'b10;
    bresp_inject_count = bresp_inject_count + 1;
    while (!(bresp_errors >= 1 || finished)) @(posedge clk);
    wait_cycles(8);
    reg_expect(ADDR_ERR, 1, "ERR after a write error");
    reg_write(ADDR_ERR, 0);
    reg_expect(ADDR_ERR, 0, "ERR after clear");
    reg_read(ADDR_STATUS, value);
    if (value[8] != 0 || value[1:0] != 0 || value[5:4] != 0) fail($sformatf("STATUS %h in the first acquisition", value));
    check_writes_complete(300);
  endtask

  // Asserts the register reset at a chosen register cycle of an open transfer.
  task automatic reg_reset_during(input int offset, input real length);
    do @(reg_cb); while (!reg_cb.reg_req);
    repeat (offset) @(reg_cb);
    #(random_range(10, 140) / 10.0);
    pulse_reg_reset(length);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    mem_quiet();
    aw_ready_pct = 80;
    ar_ready_pct = 80;
    for (int round = 0; round < 2; round++) begin
      standard_traffic(32'h3000_0000 + 32'h0100_0000 * round, -1000, 0);
      wait_cycles(800 + 97 * round);

      // a register read is open when the reset starts
      fork
        reg_read(ADDR_POINTS_OUT, value);
        begin
          do @(reg_cb); while (!reg_cb.reg_req);
          pulse_core_reset(200.0);
        end
      join
      if (value > outputs_total) fail($sformatf("POINTS_OUT read %0d across the reset", value));

      // first cycle after the reset: every source is already valid, the
      // memory accepts everything, and a register write starts at once
      reg_write(ADDR_BASE, 32'h6660_0000);
      reg_expect(ADDR_BASE, 32'h6660_0000, "BASE_ADDR after rst_n");
      reg_expect(ADDR_CTRL, 0, "CTRL after rst_n");
      reg_expect(ADDR_ACQ_SAMPLES, SAMPLES_M1_RESET, "ACQ_SAMPLES after rst_n");
      reg_expect(ADDR_ACQ_POINTS, POINTS_M1_RESET, "ACQ_POINTS after rst_n");
      reg_expect(ADDR_POINTS_OUT, 0, "POINTS_OUT after rst_n");
      reg_expect(ADDR_ERR, 0, "ERR after rst_n");
      reg_expect(ADDR_STATUS, 0, "STATUS after rst_n");
      if (model.sets_taken[0] != 0 || model.points_taken != 0) fail("transfers before ENABLE after rst_n");
    end
    standard_traffic(32'h3000_0000, -1000, 1);
    wait_cycles(900);
    drain_points(3000);
    if (outputs_total == 0) fail("no point output");
    reg_expect(ADDR_POINTS_OUT, model.points_out, "POINTS_OUT");
    check_writes_complete(300);
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [31:0] old_base;
    logic [31:0] new_base;
    bit done;
    mem_quiet();
    configure(32'h4440_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(1, 8);
    start_trail(4, 64);
    while (!(first_out_edge >= 0 || finished)) @(posedge clk);
    wait_cycles(40);
    smp_must_be_ready = 1;
    strict_latency = 1;

    // register reset in each cycle of a transfer, core traffic running
    reg_read(ADDR_ID, value);
    for (int offset = 0; offset <= 2 * reg_transfer_cycles + 2; offset++) begin
      bit hold;
      hold = offset % 2;
      fork
        reg_transfer(1, ADDR_ACQ_POINTS, random(), value, done, hold);
        reg_reset_during(offset, 212.0);
      join
      reg_expect(ADDR_ACQ_POINTS, POINTS_M1_RESET, "ACQ_POINTS written while enabled across reg_rst_n");
      if (offset % 4 == 3) begin
        fork
          reg_transfer(0, ADDR_ID, 0, value, done, hold);
          reg_reset_during(offset, 212.0);
        join
        if (done && value != ID_VALUE) fail($sformatf("ID read %h across reg_rst_n", value));
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after reg_rst_n");
    reg_expect(ADDR_CTRL, 1, "CTRL after reg_rst_n");
    reg_expect(ADDR_BASE, 32'h4440_0000, "BASE_ADDR after reg_rst_n");
    smp_must_be_ready = 0;
    strict_latency = 0;
    if (strict_points < 200) fail($sformatf("only %0d points were held to the no-miss latency", strict_points));
    drain_points(2000);
    enable(0);

    // Sets taken before ENABLE fell are still written, and a new BASE_ADDR would apply to their
    // bursts, so the base moves only after every write and read has finished.
    while (!((writes_done() && writes_outstanding == 0) || finished)) @(posedge clk);
    wait_reads_settled(0);

    // writes torn by reg_rst_n are done fully or not at all
    old_base = 32'h4440_0000;
    for (int offset = 0; offset <= 2 * reg_transfer_cycles + 2; offset++) begin
      bit hold;
      hold = offset % 2;
      new_base = random() & 32'hFFF0_0000;
      if (new_base == old_base) new_base = new_base ^ 32'h0010_0000;
      fork
        reg_transfer(1, ADDR_BASE, new_base, value, done, hold);
        reg_reset_during(offset, 212.0);
      join
      reg_read(ADDR_BASE, value);
      if (done && value != new_base) fail($sformatf("BASE_ADDR %h after an acknowledged write of %h", value, new_base));
      if (!done && value != new_base && value != old_base)
        fail($sformatf("BASE_ADDR %h after an interrupted write of %h over %h", value, new_base, old_base));
      reg_write(ADDR_BASE, new_base);
      reg_expect(ADDR_BASE, new_base, "BASE_ADDR after the repeated write");
      old_base = new_base;
    end
    reg_expect(ADDR_POINTS_OUT, outputs_total, "POINTS_OUT");
    check_writes_complete(200);
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit done;
    mem_quiet();
    reg_read(ADDR_ID, value);
    for (int trial = 0; trial <= reg_transfer_cycles + 3; trial++) begin
      int order;
      real lead;
      standard_traffic(32'h1110_0000 + 32'h0010_0000 * trial, -1000, 1);
      wait_cycles(random_range(100, 250));
      order = trial % 3;
      lead = random_range(0, 300) / 10.0;
      fork
        reg_transfer(trial % 2, ADDR_BASE, 32'h2220_0000, value, done, trial % 4 == 1);
        begin
          do @(reg_cb); while (!reg_cb.reg_req);
          repeat (trial) @(reg_cb);
          #(random_range(10, 140) / 10.0);
          case (order)
            0: begin
              rst_n = 0;
              reg_rst_n = 0;
              #(200.0);
              rst_n = 1;
              reg_rst_n = 1;
            end
            1: begin
              rst_n = 0;
              #(lead);
              reg_rst_n = 0;
              #(200.0);
              rst_n = 1;
              #(lead);
              reg_rst_n = 1;
            end
            default: begin
              reg_rst_n = 0;
              #(lead);
              rst_n = 0;
              #(200.0 - lead);
              reg_rst_n = 1;
              #(lead);
              rst_n = 1;
            end
          endcase
        end
      join
      reg_read(ADDR_BASE, value);
      if (value != 0 && value != 32'h2220_0000) fail($sformatf("BASE_ADDR %h after both resets", value));
      reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
      reg_expect(ADDR_CTRL, 0, "CTRL after both resets");
      reg_expect(ADDR_POINTS_OUT, 0, "POINTS_OUT after both resets");
      if (model.sets_taken[0] != 0) fail("samples taken before ENABLE after both resets");
    end
    standard_traffic(32'h1110_0000, -1000, 1);
    wait_cycles(900);
    drain_points(3000);
    if (outputs_total == 0) fail("no point output after the resets");
    reg_expect(ADDR_POINTS_OUT, model.points_out, "POINTS_OUT");
    check_writes_complete(300);
  endtask

  task automatic run_acquisitions(input int samples, input int points, input int count, input logic [31:0] base);
    logic [31:0] value;
    configure(base, samples - 1, points - 1);
    enable(1);
    pattern = PATTERN_ACQ;
    pt_limit = points * count;
    smp_limit = samples * count;
    acq_hold_points = 1;
    pt_enable = 1;
    start_samples(2, 1);

    // the third acquisition waits for the points of the first
    while (!(min_sets() >= 2 * samples || finished)) @(posedge clk);
    wait_cycles(100);
    while (!(writes_done() || finished)) @(posedge clk);
    wait_cycles(100);
    for (int g = 0; g < GROUPS; g++)
      if (model.sets_taken[g] != unsigned'(2 * samples)) fail($sformatf("group %0d took %0d sets past a busy buffer", g, model.sets_taken[g]));
    @(core_cb);
    if (core_cb.smp_ready != 0) fail($sformatf("smp_ready %b while both buffers are busy", core_cb.smp_ready));
    reg_read(ADDR_STATUS, value);
    if (value[8] != 1 || value[1:0] != 2'd2 || value[5:4] != 2'd0)
      fail($sformatf("STATUS %h while waiting for a buffer, expected written 2, read 0, waiting 1", value));
    acq_hold_points = 0;

    while (!((model.points_out >= unsigned'(points * count) && min_sets() >= samples * count) || finished)) @(posedge clk);
    while (!(writes_done() || finished)) @(posedge clk);
    wait_cycles(200);
    reg_read(ADDR_STATUS, value);
    if (value[8] != 0 || value[1:0] != 2'(count) || value[5:4] != 2'(count))
      fail($sformatf("STATUS %h after %0d acquisitions", value, count));
    reg_expect(ADDR_POINTS_OUT, points * count, "POINTS_OUT");
    check_writes_complete(100);
  endtask

  localparam int ACQ_CLAMP_LENGTHS [6] = '{102, 103, 104, 106, 107, 108};

  task automatic test_acq();
    mem_quiet();
    run_acquisitions(77, 24, 5, 32'h0A00_0000);
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    run_acquisitions(333, 16, 2, 32'h0B00_0000);

    // last sample at each place of an odd and an even half of the window
    foreach (ACQ_CLAMP_LENGTHS[i]) begin
      pt_enable = 0;
      pulse_core_reset(200.0);
      wait_cycles(4);
      run_acquisitions(ACQ_CLAMP_LENGTHS[i], 12, 2, 32'h0C00_0000 + 32'(i) * 32'h0010_0000);
    end

    // Every other acquisition runs from its last sample down, so that the first points after a
    // switch need the halves and blocks that the window and store still hold for the acquisition
    // before.
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    acq_reverse = 1;
    run_acquisitions(105, 12, 3, 32'h0D00_0000);
    acq_reverse = 0;

    // last sample above 2048, so that the clamp needs bit 11 of its number
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    run_acquisitions(2085, 70, 2, 32'h0E00_0000);

    // the full-aperture line of +test=lines, so that the mutants see its checks
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    run_lines("acq_lines", 256, 4, 1100, 32'h0F00_0000);

    // The channels of each group lead the line by up to three blocks, and the points start once
    // the first acquisition is in memory, so the group's low window alone limits its requests.
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    line_spread = 1;
    run_lines("acq_spread", 512, 2, 8 * 512 + 1000, 32'h0F80_0000);
    line_spread = 0;

    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    run_revisit(128, 12, 32'h0FA0_0000);

    // The sign-off bench takes twelve runs, so these four are repeated here.
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    test_acqlen();
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    test_whole();
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    test_refetch();
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    test_ahead();
  endtask

  // REVISITED STORE SLOT
  // The second acquisition stays in block 0 and ends before its block 3 is readable, so slot 3 of
  // every channel still holds block 3 of the first when the third, in the same buffer, asks for
  // that block before any of its samples arrive.
  task automatic run_revisit(input int samples, input int points, input logic [31:0] base);
    mem_quiet();
    configure(base, samples - 1, points - 1);
    enable(1);
    pattern = PATTERN_REVISIT;
    pt_limit = 3 * points;
    smp_limit = 3 * samples;
    pt_enable = 1;
    start_samples(1, 8);

    while (!(model.points_out >= unsigned'(2 * points) || finished)) @(posedge clk);
    for (int g = 0; g < GROUPS; g++)
      if (group_ack_acq[1][3][g] == 1) fail($sformatf("revisit: block 3 of acquisition 1 was readable in group %0d before its last point left", g));

    while (!(model.points_out >= unsigned'(3 * points) || finished)) @(posedge clk);
    drain_points(2000);
    reg_expect(ADDR_POINTS_OUT, 3 * points, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
    check_writes_complete(300);
  endtask

  // ACQUISITIONS BACK TO BACK
  // Points are offered at one every two cycles from a fixed cycle after the enable, one line of a
  // quarter sample a point per acquisition, with as many points as samples arrive (P = 4L), so a
  // wait at a change of acquisition is never made up.
  localparam int LINE_SWITCH_CYCLES = 2;

  // The first point of an acquisition finds every window empty, and waits for the most halves of
  // one parity that the channels of a group need.
  function automatic int change_refills(logic [16:0] delay [CHANNELS]);
    int need [GROUPS][2];
    int most;
    int last;
    last = model.samples - 1;
    for (int g = 0; g < GROUPS; g++) need[g] = '{0, 0};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int f;
      int low;
      int high;
      f = int'(delay[ch][16:4]);
      low = (f < last ? f : last) / HALF_SAMPLES;
      high = (f < last ? f + 1 : last) / HALF_SAMPLES;
      need[ch / 8][low % 2] = need[ch / 8][low % 2] + 1;
      if (high != low) need[ch / 8][high % 2] = need[ch / 8][high % 2] + 1;
    end
    most = 0;
    for (int g = 0; g < GROUPS; g++)
      for (int parity = 0; parity < 2; parity++)
        if (need[g][parity] > most) most = need[g][parity];
    return most;
  endfunction

  function automatic void note_line_output(int unsigned number, logic [16:0] delay [CHANNELS], longint out_edge, longint expected);
    int acq;
    int limit;
    acq = model.acq_of_point(number);
    if (number % unsigned'(model.points) == 0) begin
      if (number == 0) return;
      line_changes = line_changes + 1;
      limit = refill_latency(change_refills(delay)) - 5 + LINE_SWITCH_CYCLES;
      if (out_edge - expected > line_change_worst) line_change_worst = out_edge - expected;
      if (out_edge - expected > limit)
        fail($sformatf("first point %0d of acquisition %0d left %0d cycles after its slot, limit %0d",
                       number, acq, out_edge - expected, limit));
    end else if (out_edge > expected) begin
      line_missed = line_missed + (out_edge - expected) / 2;
      fail($sformatf("point %0d of acquisition %0d left %0d cycles after its slot", number, acq, out_edge - expected));
    end
  endfunction

  function automatic void note_line_read(logic [31:0] address, logic [7:0] length);
    logic [31:0] offset;
    int k;
    int b;
    int glo;
    int acq;
    offset = address - model.base;
    k = int'(offset[19]);
    b = int'(offset[18:11]);
    glo = int'(offset[10:9]);
    acq = model.acked_acq[k][b][8 * glo];
    // Only the lowest and highest group of a burst surely asked for it, so only they count
    // towards the worst.
    for (int g = glo; g <= glo + int'(length) / 16 && g < GROUPS; g++) begin
      int key;
      key = (acq * BLOCKS + b) * GROUPS + g;
      if (!line_reads.exists(key)) line_reads[key] = 0;
      if (!line_asked.exists(key)) line_asked[key] = 0;
      line_reads[key] = line_reads[key] + 1;
      if (g == glo || g == glo + int'(length) / 16) line_asked[key] = line_asked[key] + 1;
      if (line_asked[key] > line_reads_worst) line_reads_worst = line_asked[key];
      line_read_parts = line_read_parts + 1;
    end
  endfunction

  task automatic run_lines(input string name, input int samples, input int count, input int start, input logic [31:0] base);
    int     points;
    longint first_edge;
    longint span;
    real    bytes;
    real    reads;
    points = 4 * samples;
    line_changes = 0;
    line_change_worst = 0;
    line_missed = 0;
    line_read_parts = 0;
    line_read_beats = 0;
    line_reads.delete();
    line_asked.delete();
    line_reads_worst = 0;
    mem_quiet();
    out_of_order = !line_in_order;
    aw_ready_pct = 80;
    read_latency = 20;
    write_latency = 20;
    latency_jitter = 60;
    if (line_in_order) begin
      read_latency = ahead_read[0];
      latency_jitter = ahead_read[1] - ahead_read[0];
      write_latency = ahead_write[0];
      write_jitter = ahead_write[1] - ahead_write[0];
      slow_base = base + 32'(((samples + 31) / 32 - 1) * 2048);
      slow_bytes = 2048;
      slow_extra = ahead_slow;
    end
    configure(base, samples - 1, points - 1);
    enable(1);
    start_samples(1, 8);
    smp_limit = samples * count;
    smp_must_be_ready = 1;
    wait_cycles(start);

    first_edge = cycle;
    line_check = 1;
    count_reads = 1;
    pattern = PATTERN_LINES;
    pt_limit = points * count;
    pt_enable = 1;
    while (!(model.points_out >= unsigned'(points * count) || finished)) @(posedge clk);
    span = cycle - first_edge;
    line_check = 0;
    count_reads = 0;
    smp_must_be_ready = 0;
    drain_points(2000);

    bytes = 32.0 * real'(line_read_beats) / real'(span);
    reads = line_reads.size() > 0 ? real'(line_read_parts) / real'(line_reads.size()) : 0.0;
    $display("FIGURE %s_change_wait_cycles %0d", name, line_change_worst);
    if (line_figures) begin
      $display("FIGURE %s_missed_slots %0d", name, line_missed);
      $display("FIGURE %s_read_bytes_per_cycle %0.2f", name, bytes);
      $display("FIGURE %s_group_reads_per_block %0.3f", name, reads);
    end
    $display("%s: %0d acquisitions of %0d samples, points from cycle %0d after the enable, %0d changes, worst group block read %0d times",
             name, count, samples, start, line_changes, line_reads_worst);
    if (line_changes != count - 1) fail($sformatf("%0d changes of acquisition seen, expected %0d", line_changes, count - 1));
    if (line_reads_worst > 1) fail($sformatf("a group's part of a block was read %0d times by bursts that name the group lowest or highest", line_reads_worst));
    reg_expect(ADDR_POINTS_OUT, points * count, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
    check_writes_complete(300);
  endtask

  // The points follow the samples by about 1,100 cycles, as in the workload, over four
  // acquisitions of 256 samples.
  task automatic test_lines();
    run_lines("lines", 256, 4, 1100, 32'h0340_0000);
  endtask

  // The points follow the samples by a whole acquisition and 1,000 cycles, so every block of a
  // channel's eight is readable long before its window reaches it.
  task automatic test_lag();
    run_lines("lag", 1024, 2, 8 * 1024 + 1000, 32'h0350_0000);
  endtask

  // LENGTHS AT A CHANGE OF ACQUISITION
  // The line of +test=lines over two acquisitions, at lengths of 8k + 1 blocks, where the last
  // block of acquisition 0 is the only one of its row of eight, and at 8 and 7 blocks, where
  // acquisition 0 stays whole in the store while more than 256 of its points remain.
  localparam int ACQLEN_LENGTHS [6] = '{261, 281, 523, 535, 256, 200};

  task automatic test_acqlen();
    int lengths [$];
    if (acqlen_length > 0) lengths.push_back(acqlen_length);
    else foreach (ACQLEN_LENGTHS[i]) lengths.push_back(ACQLEN_LENGTHS[i]);
    line_figures = 0;
    foreach (lengths[i]) begin
      if (i > 0) begin
        pt_enable = 0;
        pulse_core_reset(200.0);
        wait_cycles(4);
      end
      run_lines($sformatf("acqlen%0d", lengths[i]), lengths[i], 2, 1100, 32'h0380_0000 + 32'(i) * 32'h0010_0000);
    end
    line_figures = 1;
  endtask

  // FETCH AHEAD WHILE THE LAST BLOCK RETURNS
  // Three acquisitions back to back, the 32 channels 0 to 2 samples apart, every index rising a
  // quarter sample a point, and the points 1,150 and 1,200 cycles behind the samples. A read is
  // due 20 to 80 cycles after its address and a write response 20 to 100 after its data, and due
  // reads are answered in the order of their addresses, except that reads of the last block of
  // acquisitions 0 and 2 are due 300 cycles later, still before the last points need them. A
  // channel's fetch ahead of block 0 of the next acquisition may not wait for those reads, since
  // its slot for block 0 of the read acquisition waits for nothing, so the first point of each new
  // acquisition leaves 12 cycles after its slot. Each pair is a length and the cycle after the
  // enable at which the points start; +len and +start run one pair, and +read_from, +read_to,
  // +write_from, +write_to and +slow change the memory.
  localparam int AHEAD_CASES [2][2] = '{'{523, 1150}, '{835, 1200}};

  task automatic test_ahead();
    int lengths [$];
    int starts [$];
    if (acqlen_length > 0) begin
      lengths.push_back(acqlen_length);
      starts.push_back(ahead_start > 0 ? ahead_start : 1008);
    end else begin
      foreach (AHEAD_CASES[i]) begin
        lengths.push_back(AHEAD_CASES[i][0]);
        starts.push_back(AHEAD_CASES[i][1]);
      end
    end
    line_figures = 0;
    line_in_order = 1;
    line_flat = 1;
    foreach (lengths[i]) begin
      if (i > 0) begin
        pt_enable = 0;
        pulse_core_reset(200.0);
        wait_cycles(4);
      end
      run_lines($sformatf("ahead%0d_%0d", lengths[i], starts[i]), lengths[i], 3, starts[i],
                32'h0390_0000 + 32'(i) * 32'h0010_0000);
    end
    line_in_order = 0;
    line_flat = 0;
    write_jitter = -1;
    slow_bytes = 0;
    line_figures = 1;
  endtask

  // Blocks 0 to last of an acquisition are readable in every group.
  function automatic bit acq_readable(int acq, int last);
    for (int b = 0; b <= last; b++)
      for (int g = 0; g < GROUPS; g++)
        if (group_ack_acq[acq % 2][b][g] != acq) return 0;
    return 1;
  endfunction

  // WHOLE ACQUISITION IN THE STORE
  // With 256 samples and more than 256 points to go, acquisition 0 must stay whole in the store
  // while acquisition 1 is written, so the points alternate between blocks 7 and 0 and then jump
  // at random with every block already fetched. No group may read a block twice.
  localparam int WHOLE_DELAYS [8] = '{229, 10, 229, 10, 229, 10, 229, 10};
  localparam int WHOLE_JUMPS = 48;

  task automatic test_whole();
    int reads_before;
    mem_quiet();
    read_latency = 8;
    write_latency = 3;
    latency_jitter = 52;
    configure(32'h0360_0000, 255, int'(POINTS_M1_RESET));
    enable(1);
    pattern = PATTERN_JUMP;
    count_reads = 1;
    line_reads.delete();
    line_asked.delete();
    line_reads_worst = 0;

    // acquisition 0 written and fetched
    smp_limit = 256;
    start_samples(1, 8);
    while (!((acq_readable(0, 7) && writes_done()) || finished)) @(posedge clk);
    wait_reads_settled(0);
    for (int b = 0; b < 8; b++)
      for (int g = 0; g < GROUPS; g++)
        if (!line_reads.exists(b * GROUPS + g))
          fail($sformatf("whole: block %0d of acquisition 0 was not fetched for group %0d before any point", b, g));

    // acquisition 1 written
    smp_limit = 512;
    start_samples(1, 8);
    while (!((min_sets() >= 512 && writes_done() && writes_outstanding == 0 && acq_readable(1, 7)) || finished)) @(posedge clk);
    wait_cycles(100);
    reads_before = ar_count;

    // blocks 7 and 0 in turn
    for (int ch = 0; ch < CHANNELS; ch++) jump_held[ch] = '{-1, -1};
    jump_points = 0;
    jump_stall_points = 0;
    foreach (WHOLE_DELAYS[i]) begin
      for (int ch = 0; ch < CHANNELS; ch++) jump_delay[ch] = 17'(16 * WHOLE_DELAYS[i]);
      offer_jump(224);
    end

    // random jumps, near and far
    for (int i = 0; i < WHOLE_JUMPS; i++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int f;
        int roll;
        f = int'(jump_delay[ch][16:4]);
        roll = random_range(0, 2);
        if (roll == 1) f = f + random_range(-12, 12);
        if (roll == 2) f = random_range(0, 262);
        if (f < 0) f = 0;
        jump_delay[ch] = 17'(16 * f + random_range(0, 15));
      end
      offer_jump();
    end
    pt_enable = 0;
    count_reads = 0;

    $display("whole: %0d points, %0d read bursts after acquisition 1 was written, worst group block read %0d times",
             jump_points, ar_count - reads_before, line_reads_worst);
    $display("whole: slowest by the channels of a group that refill: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             jump_worst[0], jump_worst[1], jump_worst[2], jump_worst[3], jump_worst[4],
             jump_worst[5], jump_worst[6], jump_worst[7], jump_worst[8]);
    $display("FIGURE whole_read_bursts %0d", ar_count - reads_before);
    if (line_reads_worst > 1) fail($sformatf("whole: a group's part of a block was read %0d times by bursts that name the group lowest or highest", line_reads_worst));
    if (jump_points != 8 + WHOLE_JUMPS) fail($sformatf("whole: only %0d points were checked against the refill bound", jump_points));
    if (jump_stall_points != jump_points) fail($sformatf("whole: %0d of %0d points were checked for their stall cycles", jump_stall_points, jump_points));
    reg_expect(ADDR_POINTS_OUT, 8 + WHOLE_JUMPS, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
    check_writes_complete(100);
    pattern = PATTERN_TRAIL;
  endtask

  // STORE SLOTS GIVEN UP
  // With 256 samples and 24 points an acquisition, a group fetches block j of acquisition 1 once
  // its lowest leading block is above j. Each round moves every channel into blocks 3 to 7, lets
  // those fetches finish, and then takes some channels of each group back below the lowest, so
  // the point waits for a fetch. The last point of acquisition 0 is followed at once by the first
  // of acquisition 1 at the same indices, whose blocks could not be fetched ahead.
  localparam int REFETCH_POINTS = 24;
  localparam int REFETCH_ROUNDS = 11;

  task automatic test_refetch();
    mem_quiet();
    read_latency = 20;
    write_latency = 10;
    latency_jitter = 40;
    configure(32'h0370_0000, 255, REFETCH_POINTS - 1);
    enable(1);
    pattern = PATTERN_JUMP;
    smp_limit = 512;
    start_samples(1, 8);
    while (!((acq_readable(0, 7) && acq_readable(1, 7) && writes_done()) || finished)) @(posedge clk);
    wait_reads_settled(0);
    for (int ch = 0; ch < CHANNELS; ch++) jump_held[ch] = '{-1, -1};
    jump_points = 0;
    wait_check = 1;

    for (int round = 0; round < REFETCH_ROUNDS + 1; round++) begin
      int lowest;
      int moved;

      // forward
      lowest = 7;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int f;
        f = random_range(96, 250);
        if (f / 32 < lowest) lowest = f / 32;
        jump_delay[ch] = 17'(16 * f + random_range(0, 15));
      end
      offer_jump(24, 0);
      wait_reads_settled(0);
      if (round == REFETCH_ROUNDS) break;

      // back below the lowest leading block
      moved = random_range(1, 8);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (ch % 8 < moved) jump_delay[ch] = 17'(16 * random_range(0, 32 * lowest - 2) + random_range(0, 15));
      offer_jump(24, 0);
    end

    // last point of acquisition 0 and first of acquisition 1
    if (model.points_taken != REFETCH_POINTS - 1)
      fail($sformatf("refetch: %0d points taken before the change, expected %0d", model.points_taken, REFETCH_POINTS - 1));
    pt_limit = model.points_taken + 2;
    pt_enable = 1;
    while (!(model.points_out >= pt_limit || finished)) @(posedge clk);
    wait_cycles(24);
    pt_enable = 0;
    wait_check = 0;

    $display("refetch: %0d points, %0d waited for a fetch", wait_points, wait_fetched);
    $display("FIGURE refetch_wait_after_fetch %0d", wait_worst[0]);
    $display("FIGURE refetch_first_wait_after_fetch %0d", wait_worst[1]);
    if (wait_points != REFETCH_POINTS + 1) fail($sformatf("refetch: only %0d points were checked against the bound after a fetch", wait_points));
    if (wait_fetched < REFETCH_ROUNDS + 1)
      fail($sformatf("refetch: only %0d points waited for a fetch, expected %0d that went back and the first of acquisition 1",
                     wait_fetched, REFETCH_ROUNDS));
    reg_expect(ADDR_POINTS_OUT, REFETCH_POINTS + 1, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
    check_writes_complete(100);
    pattern = PATTERN_TRAIL;
  endtask

  // REQUESTS AT THE CLEAR
  // A build of the RTL with LBF_RTL_PROBES defined (tb/run_bench.sh) looks into each group at the
  // read side's clear and at the windows' registered refill requests, in the cycle of the clear.
  // A gate-level build has no such nets, so there the observation is left out.
`ifdef LBF_RTL_PROBES
  localparam bit RTL_PROBES = 1;
  logic [GROUPS-1:0]      probe_clear;
  logic [GROUPS-1:0][7:0] probe_claim;

  assign probe_clear = {dut.u_group3.clear, dut.u_group2.clear, dut.u_group1.clear, dut.u_group0.clear};
  for (genvar c = 0; c < 8; c++) begin : g_probe
    assign probe_claim[0][c] = |dut.u_group0.refill_claim[c];
    assign probe_claim[1][c] = |dut.u_group1.refill_claim[c];
    assign probe_claim[2][c] = |dut.u_group2.refill_claim[c];
    assign probe_claim[3][c] = |dut.u_group3.refill_claim[c];
  end
`else
  localparam bit RTL_PROBES = 0;
  logic [GROUPS-1:0]      probe_clear = '0;
  logic [GROUPS-1:0][7:0] probe_claim = '0;
`endif

  always @(posedge clk) begin : claim_probe
    if (claim_watch && rst_n)
      for (int g = 0; g < GROUPS; g++)
        if (probe_clear[g]) begin
          claim_clears = claim_clears + 1;
          if (probe_claim[g] != 0) claim_clears_held = claim_clears_held + 1;
          claim_windows = claim_windows + $countones(probe_claim[g]);
          if (debug) $display("%0d clear in group %0d, requests standing %b", cycle, g, probe_claim[g]);
        end
  end

  // STANDING REQUEST AT A CHANGE OF ACQUISITION
  // Acquisitions of 323 samples (11 blocks) and 40 points, each written in full before the read
  // side switches to it, with every point offered alone 8 to 60 cycles after the one before left,
  // all 32 channels at one index, and reads due 8 to 60 cycles after their address. The last point of an
  // acquisition steps up one half, so every window asks ahead for the half above while the read
  // side switches, and the first point of the next acquisition lies in that half, in a block whose
  // new store slot still holds a block of the old acquisition. A request that outlives the clear
  // is granted with the new slots and loads old samples, which the output check sees. Two rounds
  // of three acquisitions; the indices follow the window depth.
  localparam int STALE_SAMPLES = 323;
  localparam int STALE_POINTS  = 40;
  localparam int STALE_ACQS    = 3;
  localparam int STALE_ROUNDS  = 2;
  localparam int STALE_ROUND_POINTS = (STALE_ACQS - 1) * STALE_POINTS + 1;   // the last acquisition stops at its first
  localparam int STALE_BEFORE  = WINDOW_DEPTH == 8 ? 16 * 84 + 8 : 16 * 80 + 8;   // points 0 to 38
  localparam int STALE_LAST    = 16 * 88;                                         // point 39
  localparam int STALE_AFTER   = WINDOW_DEPTH == 8 ? 16 * 94 + 8 : 16 * 100 + 8;  // first of the next

  // Offers the point in jump_delay alone, gap cycles after the one before left, and waits until it
  // leaves.
  task automatic offer_alone(input int gap);
    wait_cycles(gap);
    pt_limit = model.points_taken + 1;
    pt_enable = 1;
    while (!(model.points_out >= pt_limit || finished)) @(posedge clk);
  endtask

  task automatic run_stale(input logic [31:0] base, inout int changes);
    int last_block;
    int count;
    int clears_before;
    int held_before;
    mem_quiet();
    read_latency = 8;
    latency_jitter = 52;
    configure(base, STALE_SAMPLES - 1, STALE_POINTS - 1);
    enable(1);
    pattern = PATTERN_JUMP;
    smp_limit = STALE_ACQS * STALE_SAMPLES;
    start_samples(2, 1);
    last_block = model.blocks_per_acq() - 1;
    count = 0;
    for (int a = 0; a < STALE_ACQS; a++) begin
      for (int q = 0; q < STALE_POINTS; q++) begin
        longint wrong_before;
        int index;

        // The acquisition and the next one are written in full, and no read is out. The next one is
        // written once the points of the one before are taken, so from acquisition 1 on this waits
        // after the first point.
        if (q == (a == 0 ? 0 : 1) && a + 1 < STALE_ACQS) begin
          while (!((acq_readable(a, last_block) && acq_readable(a + 1, last_block) && writes_done()) || finished)) @(posedge clk);
          wait_reads_settled(0);
        end
        index = q == STALE_POINTS - 1 ? STALE_LAST : (q == 0 && a > 0 ? STALE_AFTER : STALE_BEFORE);
        for (int ch = 0; ch < CHANNELS; ch++) jump_delay[ch] = 17'(index);
        wrong_before = wrong_samples;
        if (q == STALE_POINTS - 1) begin
          clears_before = claim_clears;
          held_before = claim_clears_held;
        end
        offer_alone(random_range(8, 60));
        count = count + 1;
        if (q == 0 && a > 0) begin
          changes = changes + 1;
          if (wrong_samples != wrong_before)
            fail($sformatf("stale: wrong samples in first point %0d of acquisition %0d (%0d channels), index %0d+%0d/16",
                           model.points_out - 1, a, wrong_samples - wrong_before, index / 16, index % 16));
          if (RTL_PROBES && claim_clears - clears_before != GROUPS)
            fail($sformatf("stale: %0d clears of the read side seen before acquisition %0d, expected %0d",
                           claim_clears - clears_before, a, GROUPS));
          if (RTL_PROBES && claim_clears_held == held_before)
            fail($sformatf("stale: no window held a refill request at the clear before acquisition %0d", a));
        end

        // the last acquisition ends after its first point
        if (a == STALE_ACQS - 1) break;
      end
    end
    pt_enable = 0;
    if (count != STALE_ROUND_POINTS) fail($sformatf("stale: %0d points offered, expected %0d", count, STALE_ROUND_POINTS));
    reg_expect(ADDR_POINTS_OUT, count, "POINTS_OUT");
    reg_expect(ADDR_ERR, 0, "ERR");
    check_writes_complete(100);
  endtask

  task automatic test_stale();
    int changes;
    changes = 0;
    claim_watch = 1;
    wait_check = 1;
    for (int round = 0; round < STALE_ROUNDS; round++) begin
      if (round > 0) begin
        pt_enable = 0;
        pulse_core_reset(200.0);
        wait_cycles(4);
      end
      run_stale(32'h03A0_0000 + 32'(round) * 32'h0010_0000, changes);
    end
    wait_check = 0;
    claim_watch = 0;
    $display("stale: %0d points checked, %0d first points after a change of acquisition at %0d+%0d/16 (the last points at %0d+%0d/16)",
             outputs_total, changes, STALE_AFTER / 16, STALE_AFTER % 16, STALE_LAST / 16, STALE_LAST % 16);
    if (RTL_PROBES)
      $display("stale: %0d of %0d clears with a window's refill request standing, %0d windows in all",
               claim_clears_held, claim_clears, claim_windows);
    else
      $display("stale: requests at the clear not observed, the build has no RTL probes");
    $display("stale: %0d points checked against the bound after a fetch, %0d waited for one", wait_points, wait_fetched);
    if (outputs_total != longint'(STALE_ROUNDS * STALE_ROUND_POINTS))
      fail($sformatf("stale: %0d points output, expected %0d", outputs_total, STALE_ROUNDS * STALE_ROUND_POINTS));
    if (changes != STALE_ROUNDS * (STALE_ACQS - 1))
      fail($sformatf("stale: %0d changes of acquisition checked, expected %0d", changes, STALE_ROUNDS * (STALE_ACQS - 1)));
    if (longint'(wait_points) != outputs_total)
      fail($sformatf("stale: %0d of %0d points were checked against the bound after a fetch", wait_points, outputs_total));
    pattern = PATTERN_TRAIL;
  endtask

  task automatic test_join();
    mem_quiet();
    join_late_max = 3;
    configure(32'h0770_0000, int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(1, 8);
    start_trail(4, 96);
    while (!(first_out_edge >= 0 || finished)) @(posedge clk);
    wait_cycles(40);
    strict_latency = 1;
    wait_cycles(1600);
    strict_latency = 0;
    if (strict_points < 300) fail($sformatf("only %0d points were held to the no-miss latency", strict_points));
    drain_points(2000);
    if (outputs_total < 200) fail($sformatf("only %0d points output", outputs_total));
    check_writes_complete(300);
  endtask

  task automatic test_stream();
    int samples;
    int points;
    int count;
    logic [31:0] value;
    samples = random_range(40, 300);
    points = random_range(10, 40);
    count = 3;
    $display("stream: seed %0d, %0d samples and %0d points per acquisition", seed, samples, points);
    mem_random(60, 80);
    bresp_error_pct = 2;
    rresp_error_pct = 2;
    join_late_max = 3;
    configure(32'h5000_0000 + (random() & 32'h0FF0_0000), samples - 1, points - 1);
    enable(1);
    pattern = PATTERN_STREAM;
    restart_points();
    pt_limit = points * count;
    smp_limit = samples * count;
    pt_enable = 1;
    start_samples(3, 6);
    fork
      begin
        while (!finished && model.points_out < unsigned'(points * count)) begin
          logic [31:0] count_before;
          logic [31:0] count_after;
          wait_cycles(random_range(20, 200));
          count_before = outputs_total;
          reg_read(ADDR_POINTS_OUT, value);
          count_after = outputs_total;
          if (value < count_before || value > count_after) fail($sformatf("POINTS_OUT read %0d, outputs %0d..%0d", value, count_before, count_after));
          reg_expect(ADDR_ID, ID_VALUE, "ID");
        end
      end
    join_none
    while (!(model.points_out >= unsigned'(points * count) || finished)) @(posedge clk);
    bresp_error_pct = 0;
    rresp_error_pct = 0;
    mem_quiet();
    check_writes_complete(600);
    reg_read(ADDR_ERR, value);
    if (value[0] != (bresp_errors > 0) || value[1] != (rresp_errors > 0))
      fail($sformatf("ERR %h after %0d write and %0d read error responses", value, bresp_errors, rresp_errors));

    // DITHER
    // The low four channels of a group dither inside block 12 and the high four inside block 13,
    // so that the high channels ask for block 20 only once the low channels reach block 13. With
    // the centres at rest only the window refills after the first fetches. Then the centres rise,
    // so that fetches and refills meet.
    pt_enable = 0;
    pulse_core_reset(200.0);
    wait_cycles(4);
    mem_quiet();
    configure(32'h6000_0000 + (random() & 32'h0FF0_0000), int'(SAMPLES_M1_RESET), int'(POINTS_M1_RESET));
    enable(1);
    start_samples(2, 1);
    smp_limit = 32'hFFFF_FFFF;
    trail_lag = 48;
    dither_base = 16 * (32 * 12 + 16);
    for (int ch = 0; ch < CHANNELS; ch++) stream_index[ch] = dither_base + (ch % 8 >= 4 ? 16 * 32 : 0);
    run_dither(2500, 0);
    run_dither(2500, 2);
    check_writes_complete(300);
  endtask

  task automatic run_dither(input int count, input int rise);
    logic [31:0] value;

    // stand still until the blocks of both centres and eight above are fetched
    pattern = PATTERN_DITHER;
    dither_rise = 0;
    dither_reach = 0;
    pt_limit = 32'hFFFF_FFFF;
    pt_enable = 1;
    while (!(min_sets() >= dither_base / 16 + 32 * 10 || finished)) @(posedge clk);
    wait_cycles(600);
    drain_points(2000);
    reg_write(ADDR_STALL_CYCLES, 0);
    reg_write(ADDR_POINTS_OUT, 0);

    dither_reach = 8;
    dither_rise = rise;
    stall_window_max = 0;
    stall_window_sum = 0;
    pt_limit = model.points_taken + count;
    pt_enable = 1;
    while (!(model.points_out >= pt_limit || finished)) @(posedge clk);
    drain_points(2000);
    $display("dither: %0d points with the centres rising %0d/16 sample per point, at cycle %0d", count, rise, cycle);
    reg_read(ADDR_STALL_CYCLES, value);
    if (value < stall_window_max || value > stall_window_sum)
      fail($sformatf("STALL_CYCLES %0d after the dither, outputs show %0d..%0d", value, stall_window_max, stall_window_sum));
    reg_expect(ADDR_POINTS_OUT, count, "POINTS_OUT after the dither");
  endtask

  // MAIN
  initial begin : main
    int start_cycles;
    // Both resets start high and fall 1 ns later, ahead of the first clock edge. A gate-level run
    // from a random start gives every net a random first value, so a reset that is low from time 0
    // may never fall at a register's clear pin; a real falling edge reaches every one. The
    // reset-both run keeps them high, since it lets the block run unreset first.
    rst_n = 1;
    reg_rst_n = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name != "reset_both") begin
      #1;
      rst_n = 0;
      reg_rst_n = 0;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    acqlen_length = 0;
    if ($value$plusargs("len=%d", acqlen_length)) begin end
    ahead_start = 0;
    if ($value$plusargs("start=%d", ahead_start)) begin end
    ahead_read = '{20, 80};
    ahead_write = '{20, 100};
    if ($value$plusargs("read_from=%d", ahead_read[0])) begin end
    if ($value$plusargs("read_to=%d", ahead_read[1])) begin end
    if ($value$plusargs("write_from=%d", ahead_write[0])) begin end
    if ($value$plusargs("write_to=%d", ahead_write[1])) begin end
    ahead_slow = 300;
    if ($value$plusargs("slow=%d", ahead_slow)) begin end
    debug = $test$plusargs("debug");
    rng = seed * 32'h9E37_79B9 + 32'h1;
    errors = 0;
    finished = 0;
    cycle = 0;
    max_cycles = 40000;
    core_armed = 0;
    reg_armed = 0;
    reg_core_armed = 0;
    enable_state = 0;
    smp_mode = 0;
    smp_period = 8;
    smp_start = 0;
    smp_limit = 32'hFFFF_FFFF;
    smp_must_be_ready = 0;
    smp_skew_mode = 0;
    pt_enable = 0;
    pt_limit = 0;
    pt_active = 0;
    pattern = PATTERN_TRAIL;
    join_late_max = 0;
    strict_latency = 0;
    trail_rise = 4;
    trail_lag = 64;
    trail_offset = 0;
    lead_offset = 0;
    acq_hold_points = 0;
    backward_every = 0;
    first_out_edge = -1;
    last_out_edge = 0;
    outputs_total = 0;
    measure_points = 0;
    missed_slots = 0;
    last_output_edge = 0;
    stall_window_max = 0;
    stall_window_sum = 0;
    late_points = 0;
    strict_points = 0;
    follow_points = 0;
    prev_out_number = -1;
    prev_out_edge = -100;
    figures_shown = 0;
    lead_check = 0;
    lead_least = 64'd1_000_000_000;
    pace_check = 0;
    pace_first_edge = -1;
    pace_last_end = -1000;
    for (int g = 0; g < GROUPS; g++) pace_bursts[g] = 0;
    jump_points = 0;
    for (int n = 0; n <= 8; n++) jump_worst[n] = 0;
    sweep_stall_cycles = 0;
    pt_tag = 0;
    returns_aligned = 0;
    returns_spacing = 48;
    acq_reverse = 0;
    dither_base = 0;
    dither_reach = 8;
    dither_rise = 0;
    aligned_run = 0;
    aligned_points = 0;
    aligned_waits = 0;
    aligned_long_waits = 0;
    rr_checks = 0;
    rr_lockstep = 0;
    rr_backed_up = 0;
    lockstep_bursts = 0;
    passed_over_max = 0;
    spanned_overlaps = 0;
    held_id = -1;
    free_latency = 40;
    held_taken = 0;
    held_edge = 0;
    held_ar_count = 0;
    held_return_edge = -1;
    held_return_count = 0;
    last_ar_edge = 0;
    held_idle = 0;
    anchor_block = 0;
    for (int g = 0; g < GROUPS; g++) swap_side[g] = 0;
    line_check = 0;
    count_reads = 0;
    line_figures = 1;
    wait_check = 0;
    wait_points = 0;
    wait_fetched = 0;
    wait_worst = '{-1000, -1000};
    wrong_samples = 0;
    claim_watch = 0;
    claim_clears = 0;
    claim_clears_held = 0;
    claim_windows = 0;
    line_changes = 0;
    line_change_worst = 0;
    line_missed = 0;
    line_read_parts = 0;
    line_read_beats = 0;
    line_reads_worst = 0;
    close_ack_pairs = 0;
    ar_hold_cycles = 0;
    back_to_back = 0;
    last_return_edge = -1000;
    ar_count = 0;
    merged_bursts = 0;
    repeat_bursts = 0;
    reg_req_prev = 0;
    reg_ack_prev = 0;
    reg_rdata_prev = 0;
    reg_rdata_known = 0;
    reg_reset_recent = 1;
    reg_transfer_cycles = 8;
    for (int g = 0; g < GROUPS; g++) begin
      smp_v[g] = 0;
      smp_due[g] = 0;
      pt_raise[g] = 0;
    end
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    mem_seed = seed;
    hold_aw = 0;
    hold_w = 0;
    hold_ar = 0;
    hold_b = 0;
    hold_r = 0;
    bresp_inject_count = 0;
    bresp_inject_code = 0;
    rresp_inject_count = 0;
    rresp_inject_code = 0;
    mem_quiet();
    model = new(seed);
    core_restart();

    // Gate-level runs start from a random state, so the reset-both run
    // first lets the block run unreset for a while.
    if (test_name == "reset_both") begin
      rst_n = 1;
      reg_rst_n = 1;
      start_cycles = random_range(5, 30);
      repeat (start_cycles) @(posedge clk);
      #(random_range(0, 50) / 10.0);
      rst_n = 0;
      #(random_range(0, 40) / 10.0);
      reg_rst_n = 0;
    end
    release_resets();

    case (test_name)
      "workload":   begin max_cycles = 9000;  test_workload();   end
      "samples":    begin max_cycles = 8000;  test_samples();    end
      "returns":    begin max_cycles = 28000; test_returns();    end
      "merge":      begin max_cycles = 60000; test_merge();      end
      "axi":        begin max_cycles = 12000; test_axi();        end
      "regs":       begin max_cycles = 14000; test_regs();       end
      "reset_core": begin max_cycles = 9000;  test_reset_core(); end
      "reset_reg":  begin max_cycles = 14000; test_reset_reg();  end
      "reset_both": begin max_cycles = 14000; test_reset_both(); end
      "acq":        begin max_cycles = 300000; test_acq();       end
      "join":       begin max_cycles = 9000;  test_join();       end
      "window_jumps": begin max_cycles = 9000; test_window_jumps(); end
      "lines":      begin max_cycles = 16000; test_lines();      end
      "lag":        begin max_cycles = 60000; test_lag();        end
      "acqlen":     begin max_cycles = 60000; test_acqlen();     end
      "whole":      begin max_cycles = 30000; test_whole();      end
      "refetch":    begin max_cycles = 20000; test_refetch();    end
      "stale":      begin max_cycles = 40000; test_stale();      end
      "ahead":      begin max_cycles = 60000; test_ahead();      end
      // The dither misses on nearly every point (about 64 cycles a point at rest), so the
      // stream run needs a far later watchdog than the others.
      "stream":     begin max_cycles = 250000; test_stream();    end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
