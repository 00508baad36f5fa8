// Channel group partition: eight channels of packing, fetch, window and interpolation.
module lbf_group #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          smp_valid,
  output logic          smp_ready,
  input  logic [95:0]   smp_data,

  input  logic          fidx_take,
  input  logic [135:0]  fidx_delay,
  output logic          fidx_hit,
  input  logic          fidx_adv,
  output logic          fout_valid,
  output logic [111:0]  fout_data,

  output logic          freq_valid,
  input  logic          freq_ready,
  output logic          freq_buf,
  output logic [7:0]    freq_block,
  output logic [7:0]    freq_mask,
  output logic [7:0]    freq_deadline,

  input  logic          rret_valid,
  output logic          rret_ready,
  input  logic [2:0]    rret_chan,
  input  logic          rret_half,
  input  logic [7:0]    rret_block,
  input  logic [255:0]  rret_data,

  output logic          wbst_valid,
  input  logic          wbst_ready,
  output logic          wbst_last,
  output logic          wbst_buf,
  output logic [7:0]    wbst_block,
  output logic [2:0]    wbst_chan,
  output logic [255:0]  wbst_data,
  input  logic          wdone_valid,

  input  logic          cfg_enable,
  input  logic [12:0]   cfg_samples_m1,
  input  logic [19:0]   cfg_points_m1,
  output logic [1:0]    sts_wr_acq,
  output logic [1:0]    sts_rd_acq,
  output logic          sts_smp_wait,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int HalfBits = 13 - $clog2(WINDOW_DEPTH / 2);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // DERIVED CONFIGURATION
  // The settings only change while the block is disabled, so they are registered here and
  // reach the datapath two cycles after the register write. Every channel has one copy of the
  // last sample for its clamp and another for its window, so the two end compares stay apart,
  // and the copies are kept through synthesis.
  logic [12:0]      last_sample;
  logic [7:0]       last_block;
  logic [19:0]      last_point;
  logic [7:0][12:0] channel_last;
  logic [7:0][12:0] window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sample <= 13'h1FFF;
      last_point  <= 20'hFFFFF;
    end else begin
      last_sample <= cfg_samples_m1;
      last_point  <= cfg_points_m1;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_last
    logic [12:0] copy;
    logic [12:0] window_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 13'h1FFF;
      end else begin
        copy <= last_sample;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_copy <= 13'h1FFF;
      end else begin
        window_copy <= last_sample;
      end
    end

    assign channel_last[c] = copy;
    assign window_last[c]  = window_copy;
  end

  assign last_block = last_sample[12:5];

  // WRITE SIDE
  logic [1:0] read_acq;
  logic       clear;
  logic [1:0] written_acq;
  logic [7:0] written_blocks;

  lbf_write_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .cfg_enable    (cfg_enable),
    .last_sample   (last_sample),
    .read_acq      (read_acq),
    .read_switch   (clear),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .wbst_valid    (wbst_valid),
    .wbst_ready    (wbst_ready),
    .wbst_last     (wbst_last),
    .wbst_buf      (wbst_buf),
    .wbst_block    (wbst_block),
    .wbst_chan     (wbst_chan),
    .wbst_data     (wbst_data),
    .wdone_valid   (wdone_valid),
    .written_acq   (written_acq),
    .written_blocks(written_blocks),
    .buffer_wait   (sts_smp_wait)
  );

  assign sts_wr_acq = written_acq;
  assign sts_rd_acq = read_acq;

  // POINT PIPELINE
  logic [7:0]            s1_valid_local;
  logic                  s1_current;
  logic [7:0][12:0]      s1_whole;
  logic [7:0]            s2_valid_local;
  logic                  s2_current;
  logic                  s2_selectable;
  logic [7:0][12:0]      s2_first;
  logic [7:0][12:0]      s2_second;
  logic [7:0]            s1_hit;
  logic [7:0]            s2_hit;
  logic [7:0][15:0]      select_first;
  logic [7:0][15:0]      select_second;
  logic                  last_passed;
  logic                  ending;

  lbf_point_pipe u_points (
    .clk           (clk),
    .rst_n         (rst_n),
    .channel_last  (channel_last),
    .last_point    (last_point),
    .read_acq      (read_acq),
    .fidx_take     (fidx_take),
    .fidx_delay    (fidx_delay),
    .fidx_hit      (fidx_hit),
    .fidx_adv      (fidx_adv),
    .fout_valid    (fout_valid),
    .fout_data     (fout_data),
    .s1_valid_local(s1_valid_local),
    .s1_current    (s1_current),
    .s1_whole      (s1_whole),
    .s2_valid_local(s2_valid_local),
    .s2_current    (s2_current),
    .s2_selectable (s2_selectable),
    .s2_first      (s2_first),
    .s2_second     (s2_second),
    .s1_hit        (s1_hit),
    .s2_hit        (s2_hit),
    .select_first  (select_first),
    .select_second (select_second),
    .last_passed   (last_passed),
    .ending        (ending)
  );

  // WINDOWS
  logic [7:0]                     target_valid;
  logic [7:0][7:0]                target_block;
  logic [7:0][7:0][7:0]           store_tag;
  logic [7:0][7:0][1:0]           store_half;
  logic [7:0][1:0]                refill_claim;
  logic [7:0][1:0]                refill_demand;
  logic [7:0][1:0][HalfBits-1:0]  refill_half;
  logic [7:0][1:0]                refill_grant;
  logic [127:0]                   refill_data;
  logic [2:0]                     store_base;

  for (genvar c = 0; c < 8; c++) begin : g_window
    lbf_window #(
      .DEPTH(WINDOW_DEPTH)
    ) u_window (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .clear        (clear),
      .last_sample  (window_last[c]),
      .s1_valid     (s1_valid_local[c]),
      .s1_current   (s1_current),
      .s1_whole     (s1_whole[c]),
      .s2_valid     (s2_valid_local[c]),
      .s2_current   (s2_current),
      .s2_selectable(s2_selectable),
      .s2_first     (s2_first[c]),
      .s2_second    (s2_second[c]),
      .s1_hit       (s1_hit[c]),
      .s2_hit       (s2_hit[c]),
      .select_first (select_first[c]),
      .select_second(select_second[c]),
      .target_valid (target_valid[c]),
      .target_block (target_block[c]),
      .store_tag    (store_tag[c]),
      .store_half   (store_half[c]),
      .store_base   (store_base),
      .refill_claim (refill_claim[c]),
      .refill_demand(refill_demand[c]),
      .refill_half  (refill_half[c]),
      .refill_grant (refill_grant[c]),
      .refill_data  (refill_data),
      .busy         ()
    );
  end

  // FETCHED-BURST STORE
  logic       beat_done;
  logic [2:0] beat_chan;
  logic [7:0] beat_block;
  logic [2:0] beat_slot;
  logic       beat_half;
  logic [2:0] head_chan;
  logic [7:0] head_block;
  logic [2:0] head_slot;

  lbf_fetch_store #(
    .DEPTH(WINDOW_DEPTH)
  ) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .rret_valid  (rret_valid),
    .rret_ready  (rret_ready),
    .rret_chan   (rret_chan),
    .rret_half   (rret_half),
    .rret_block  (rret_block),
    .rret_data   (rret_data),
    .head_chan   (head_chan),
    .head_block  (head_block),
    .head_slot   (head_slot),
    .store_base  (store_base),
    .beat_written(beat_done),
    .beat_chan   (beat_chan),
    .beat_block  (beat_block),
    .beat_slot   (beat_slot),
    .beat_half   (beat_half),
    .refill_claim(refill_claim),
    .refill_demand(refill_demand),
    .refill_half (refill_half),
    .refill_grant(refill_grant),
    .refill_data (refill_data)
  );

  // FETCH REQUESTS
  lbf_req_gen u_requests (
    .clk           (clk),
    .rst_n         (rst_n),
    .last_block    (last_block),
    .written_acq   (written_acq),
    .written_blocks(written_blocks),
    .target_valid  (target_valid),
    .target_block  (target_block),
    .last_passed   (last_passed),
    .ending        (ending),
    .head_chan     (head_chan),
    .head_block    (head_block),
    .head_slot     (head_slot),
    .beat_done     (beat_done),
    .beat_chan     (beat_chan),
    .beat_block    (beat_block),
    .beat_slot     (beat_slot),
    .beat_half     (beat_half),
    .freq_valid    (freq_valid),
    .freq_ready    (freq_ready),
    .freq_buf      (freq_buf),
    .freq_block    (freq_block),
    .freq_mask     (freq_mask),
    .freq_deadline (freq_deadline),
    .store_tag     (store_tag),
    .store_half    (store_half),
    .store_base    (store_base),
    .read_acq      (read_acq),
    .clear         (clear)
  );

endmodule
