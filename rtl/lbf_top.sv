// Top of the line-buffer front end: four channel groups, memory scheduling, AXI4 master and registers.
module lbf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         smp0_valid,
  output logic         smp0_ready,
  input  logic [95:0]  smp0_data,
  input  logic         smp1_valid,
  output logic         smp1_ready,
  input  logic [95:0]  smp1_data,
  input  logic         smp2_valid,
  output logic         smp2_ready,
  input  logic [95:0]  smp2_data,
  input  logic         smp3_valid,
  output logic         smp3_ready,
  input  logic [95:0]  smp3_data,

  input  logic         fidx0_valid,
  output logic         fidx0_ready,
  input  logic [135:0] fidx0_delay,
  input  logic         fidx1_valid,
  output logic         fidx1_ready,
  input  logic [135:0] fidx1_delay,
  input  logic         fidx2_valid,
  output logic         fidx2_ready,
  input  logic [135:0] fidx2_delay,
  input  logic         fidx3_valid,
  output logic         fidx3_ready,
  input  logic [135:0] fidx3_delay,

  output logic         fout_valid,
  output logic [447:0] fout_data,

  output logic [7:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [7:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [7:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_sync_n;
  logic core_up_reg;
  logic reg_up_core;

  // GROUP INTERFACES
  logic [3:0]        smp_valid;
  logic [3:0]        smp_ready;
  logic [3:0][95:0]  smp_data;
  logic [3:0][135:0] fidx_delay;
  logic [3:0]        fidx_valid;
  logic [3:0]        fidx_hit;
  logic              fidx_take;
  logic              fidx_adv;
  logic [3:0]        group_fout_valid;
  logic [3:0][111:0] group_fout_data;
  logic [3:0]        freq_valid;
  logic [3:0]        freq_ready;
  logic [3:0]        freq_buf;
  logic [3:0][7:0]   freq_block;
  logic [3:0][7:0]   freq_mask;
  logic [3:0][7:0]   freq_deadline;
  logic [3:0]        rret_valid;
  logic [3:0]        rret_ready;
  logic [2:0]        rret_chan;
  logic              rret_half;
  logic [7:0]        rret_block;
  logic [255:0]      rret_data;
  logic [3:0]        wbst_valid;
  logic [3:0]        wbst_ready;
  logic [3:0]        wbst_last;
  logic [3:0]        wbst_buf;
  logic [3:0][7:0]   wbst_block;
  logic [3:0][2:0]   wbst_chan;
  logic [3:0][255:0] wbst_data;
  logic [3:0]        wdone_valid;
  logic [3:0][1:0]   sts_wr_acq;
  logic [3:0][1:0]   sts_rd_acq;
  logic [3:0]        sts_smp_wait;
  logic [3:0][7:0]   group_scan_out;

  // CONFIGURATION AND EVENTS
  logic        cfg_enable;
  logic        cfg_enable_next;
  logic [11:0] cfg_base;
  logic [12:0] cfg_samples_m1;
  logic [19:0] cfg_points_m1;
  logic        stall;
  logic        point_out;
  logic        err_write;
  logic        err_read;

  // AXI SLICE SIDES
  logic         aw_valid;
  logic         aw_ready;
  logic [25:0]  aw_addr;
  logic [25:0]  m_aw_addr;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic         b_error;
  logic         ar_valid;
  logic         ar_ready;
  logic [7:0]   ar_id;
  logic [22:0]  ar_addr;
  logic [1:0]   ar_span;
  logic [32:0]  m_ar_data;
  logic         r_valid;
  logic         r_ready;
  logic [265:0] r_slice_data;
  logic         aw_pipe_valid;
  logic         aw_pipe_ready;
  logic [25:0]  aw_pipe_addr;
  logic         w_pipe_valid;
  logic         w_pipe_ready;
  logic [256:0] w_pipe_data;
  logic         ar_pipe_valid;
  logic         ar_pipe_ready;
  logic [32:0]  ar_pipe_data;
  logic         r_edge_valid;
  logic         r_edge_ready;
  logic [265:0] r_edge_data;

  // PENDING TABLE
  logic        pt_write;
  logic [7:0]  pt_waddr;
  logic [63:0] pt_wdata;
  logic        pt_read;
  logic [7:0]  pt_raddr;
  logic [63:0] pt_rdata;
  logic        free_valid;
  logic [7:0]  free_id;

  // REGISTER HANDSHAKE
  logic        xfer_req;
  logic        xfer_we;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  logic [64:0] unused_top;

  // RESET SYNCHRONIZERS
  lbf_rst_sync u_rst_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  lbf_rst_sync u_rst_reg (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_sync_n)
  );

  // Core reset as seen by the register domain, asserted at once and released on reg_clk.
  lbf_rst_sync u_rst_core_reg (
    .clk      (reg_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_up_reg)
  );

  // Register reset as seen by the core domain.
  lbf_rst_sync u_rst_reg_core (
    .clk      (clk),
    .rst_in_n (reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_up_core)
  );

  // GROUP PORT BUNDLES
  assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
  assign smp_data = {smp3_data, smp2_data, smp1_data, smp0_data};
  assign smp0_ready = smp_ready[0];
  assign smp1_ready = smp_ready[1];
  assign smp2_ready = smp_ready[2];
  assign smp3_ready = smp_ready[3];
  assign fidx_valid = {fidx3_valid, fidx2_valid, fidx1_valid, fidx0_valid};
  assign fidx_delay = {fidx3_delay, fidx2_delay, fidx1_delay, fidx0_delay};
  assign fidx0_ready = fidx_take;
  assign fidx1_ready = fidx_take;
  assign fidx2_ready = fidx_take;
  assign fidx3_ready = fidx_take;

  // FOCAL SAMPLES
  // Group 0 stands for all four, since the groups advance their points together.
  assign fout_valid = group_fout_valid[0];
  assign fout_data = group_fout_data;
  assign point_out = group_fout_valid[0];

  // CHANNEL GROUPS
  lbf_group u_group0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid[0]),
    .smp_ready     (smp_ready[0]),
    .smp_data      (smp_data[0]),
    .fidx_delay    (fidx_delay[0]),
    .fidx_take     (fidx_take),
    .fidx_hit      (fidx_hit[0]),
    .fidx_adv      (fidx_adv),
    .fout_valid    (group_fout_valid[0]),
    .fout_data     (group_fout_data[0]),
    .freq_valid    (freq_valid[0]),
    .freq_ready    (freq_ready[0]),
    .freq_buf      (freq_buf[0]),
    .freq_block    (freq_block[0]),
    .freq_mask     (freq_mask[0]),
    .freq_deadline (freq_deadline[0]),
    .rret_valid    (rret_valid[0]),
    .rret_ready    (rret_ready[0]),
    .rret_chan     (rret_chan),
    .rret_half     (rret_half),
    .rret_block    (rret_block),
    .rret_data     (rret_data),
    .wbst_valid    (wbst_valid[0]),
    .wbst_ready    (wbst_ready[0]),
    .wbst_last     (wbst_last[0]),
    .wbst_buf      (wbst_buf[0]),
    .wbst_block    (wbst_block[0]),
    .wbst_chan     (wbst_chan[0]),
    .wbst_data     (wbst_data[0]),
    .wdone_valid   (wdone_valid[0]),
    .cfg_enable    (cfg_enable),
    .cfg_samples_m1(cfg_samples_m1),
    .cfg_points_m1 (cfg_points_m1),
    .sts_wr_acq    (sts_wr_acq[0]),
    .sts_rd_acq    (sts_rd_acq[0]),
    .sts_smp_wait  (sts_smp_wait[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (group_scan_out[0])
  );

  lbf_group u_group1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid[1]),
    .smp_ready     (smp_ready[1]),
    .smp_data      (smp_data[1]),
    .fidx_delay    (fidx_delay[1]),
    .fidx_take     (fidx_take),
    .fidx_hit      (fidx_hit[1]),
    .fidx_adv      (fidx_adv),
    .fout_valid    (group_fout_valid[1]),
    .fout_data     (group_fout_data[1]),
    .freq_valid    (freq_valid[1]),
    .freq_ready    (freq_ready[1]),
    .freq_buf      (freq_buf[1]),
    .freq_block    (freq_block[1]),
    .freq_mask     (freq_mask[1]),
    .freq_deadline (freq_deadline[1]),
    .rret_valid    (rret_valid[1]),
    .rret_ready    (rret_ready[1]),
    .rret_chan     (rret_chan),
    .rret_half     (rret_half),
    .rret_block    (rret_block),
    .rret_data     (rret_data),
    .wbst_valid    (wbst_valid[1]),
    .wbst_ready    (wbst_ready[1]),
    .wbst_last     (wbst_last[1]),
    .wbst_buf      (wbst_buf[1]),
    .wbst_block    (wbst_block[1]),
    .wbst_chan     (wbst_chan[1]),
    .wbst_data     (wbst_data[1]),
    .wdone_valid   (wdone_valid[1]),
    .cfg_enable    (cfg_enable),
    .cfg_samples_m1(cfg_samples_m1),
    .cfg_points_m1 (cfg_points_m1),
    .sts_wr_acq    (sts_wr_acq[1]),
    .sts_rd_acq    (sts_rd_acq[1]),
    .sts_smp_wait  (sts_smp_wait[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (group_scan_out[1])
  );

  lbf_group u_group2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid[2]),
    .smp_ready     (smp_ready[2]),
    .smp_data      (smp_data[2]),
    .fidx_delay    (fidx_delay[2]),
    .fidx_take     (fidx_take),
    .fidx_hit      (fidx_hit[2]),
    .fidx_adv      (fidx_adv),
    .fout_valid    (group_fout_valid[2]),
    .fout_data     (group_fout_data[2]),
    .freq_valid    (freq_valid[2]),
    .freq_ready    (freq_ready[2]),
    .freq_buf      (freq_buf[2]),
    .freq_block    (freq_block[2]),
    .freq_mask     (freq_mask[2]),
    .freq_deadline (freq_deadline[2]),
    .rret_valid    (rret_valid[2]),
    .rret_ready    (rret_ready[2]),
    .rret_chan     (rret_chan),
    .rret_half     (rret_half),
    .rret_block    (rret_block),
    .rret_data     (rret_data),
    .wbst_valid    (wbst_valid[2]),
    .wbst_ready    (wbst_ready[2]),
    .wbst_last     (wbst_last[2]),
    .wbst_buf      (wbst_buf[2]),
    .wbst_block    (wbst_block[2]),
    .wbst_chan     (wbst_chan[2]),
    .wbst_data     (wbst_data[2]),
    .wdone_valid   (wdone_valid[2]),
    .cfg_enable    (cfg_enable),
    .cfg_samples_m1(cfg_samples_m1),
    .cfg_points_m1 (cfg_points_m1),
    .sts_wr_acq    (sts_wr_acq[2]),
    .sts_rd_acq    (sts_rd_acq[2]),
    .sts_smp_wait  (sts_smp_wait[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (group_scan_out[2])
  );

  lbf_group u_group3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid[3]),
    .smp_ready     (smp_ready[3]),
    .smp_data      (smp_data[3]),
    .fidx_delay    (fidx_delay[3]),
    .fidx_take     (fidx_take),
    .fidx_hit      (fidx_hit[3]),
    .fidx_adv      (fidx_adv),
    .fout_valid    (group_fout_valid[3]),
    .fout_data     (group_fout_data[3]),
    .freq_valid    (freq_valid[3]),
    .freq_ready    (freq_ready[3]),
    .freq_buf      (freq_buf[3]),
    .freq_block    (freq_block[3]),
    .freq_mask     (freq_mask[3]),
    .freq_deadline (freq_deadline[3]),
    .rret_valid    (rret_valid[3]),
    .rret_ready    (rret_ready[3]),
    .rret_chan     (rret_chan),
    .rret_half     (rret_half),
    .rret_block    (rret_block),
    .rret_data     (rret_data),
    .wbst_valid    (wbst_valid[3]),
    .wbst_ready    (wbst_ready[3]),
    .wbst_last     (wbst_last[3]),
    .wbst_buf      (wbst_buf[3]),
    .wbst_block    (wbst_block[3]),
    .wbst_chan     (wbst_chan[3]),
    .wbst_data     (wbst_data[3]),
    .wdone_valid   (wdone_valid[3]),
    .cfg_enable    (cfg_enable),
    .cfg_samples_m1(cfg_samples_m1),
    .cfg_points_m1 (cfg_points_m1),
    .sts_wr_acq    (sts_wr_acq[3]),
    .sts_rd_acq    (sts_rd_acq[3]),
    .sts_smp_wait  (sts_smp_wait[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (group_scan_out[3])
  );
  // WRITE PATH
  lbf_write_arb u_write_arb (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_base   (cfg_base),
    .wbst_valid (wbst_valid),
    .wbst_ready (wbst_ready),
    .wbst_last  (wbst_last),
    .wbst_buf   (wbst_buf),
    .wbst_block (wbst_block),
    .wbst_chan  (wbst_chan),
    .wbst_data  (wbst_data),
    .aw_valid   (aw_valid),
    .aw_ready   (aw_ready),
    .aw_addr    (aw_addr),
    .w_valid    (w_valid),
    .w_ready    (w_ready),
    .w_data     (w_data),
    .w_last     (w_last),
    .b_valid    (b_valid),
    .b_ready    (b_ready),
    .b_error    (b_error),
    .wdone_valid(wdone_valid),
    .err_write  (err_write)
  );

  // SPINE STAGES
  // Each AXI channel that crosses the north arm has one register slice beside its unit in the
  // spine and one at the north edge, so that no path runs the arm's length through logic (run t6:
  // -2.03 ns from the arbiter's multiplexer and the W slice's enables, -1.63 ns from the
  // scheduler into the AR slice).
  lbf_axi_slice #(.WIDTH(26)) u_pipe_aw (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(aw_valid),
    .s_ready(aw_ready),
    .s_data (aw_addr),
    .m_valid(aw_pipe_valid),
    .m_ready(aw_pipe_ready),
    .m_data (aw_pipe_addr)
  );

  lbf_axi_slice #(.WIDTH(257)) u_pipe_w (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(w_valid),
    .s_ready(w_ready),
    .s_data ({w_last, w_data}),
    .m_valid(w_pipe_valid),
    .m_ready(w_pipe_ready),
    .m_data (w_pipe_data)
  );

  lbf_axi_slice #(.WIDTH(26)) u_axi_aw (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(aw_pipe_valid),
    .s_ready(aw_pipe_ready),
    .s_data (aw_pipe_addr),
    .m_valid(m_axi_awvalid),
    .m_ready(m_axi_awready),
    .m_data (m_aw_addr)
  );

  lbf_axi_slice #(.WIDTH(257)) u_axi_w (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(w_pipe_valid),
    .s_ready(w_pipe_ready),
    .s_data (w_pipe_data),
    .m_valid(m_axi_wvalid),
    .m_ready(m_axi_wready),
    .m_data ({m_axi_wlast, m_axi_wdata})
  );

  // Writes use ID 0 only, and only the error bit of the response is kept.
  lbf_axi_slice #(.WIDTH(1), .CAPTURE(1'b1)) u_axi_b (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(m_axi_bvalid),
    .s_ready(m_axi_bready),
    .s_data (m_axi_bresp[1]),
    .m_valid(b_valid),
    .m_ready(b_ready),
    .m_data (b_error)
  );

  assign m_axi_awid = 8'd0;
  assign m_axi_awaddr = {m_aw_addr, 6'd0};
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'd0;
  assign m_axi_wstrb = {32{1'b1}};

  // READ REQUEST PATH
  lbf_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_base     (cfg_base),
    .freq_valid   (freq_valid),
    .freq_ready   (freq_ready),
    .freq_buf     (freq_buf),
    .freq_block   (freq_block),
    .freq_mask    (freq_mask),
    .freq_deadline(freq_deadline),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_id        (ar_id),
    .ar_addr      (ar_addr),
    .ar_span      (ar_span),
    .pt_write     (pt_write),
    .pt_addr      (pt_waddr),
    .pt_data      (pt_wdata),
    .free_valid   (free_valid),
    .free_id      (free_id)
  );

  lbf_axi_slice #(.WIDTH(33)) u_pipe_ar (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(ar_valid),
    .s_ready(ar_ready),
    .s_data ({ar_span, ar_id, ar_addr}),
    .m_valid(ar_pipe_valid),
    .m_ready(ar_pipe_ready),
    .m_data (ar_pipe_data)
  );

  lbf_axi_slice #(.WIDTH(33)) u_axi_ar (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(ar_pipe_valid),
    .s_ready(ar_pipe_ready),
    .s_data (ar_pipe_data),
    .m_valid(m_axi_arvalid),
    .m_ready(m_axi_arready),
    .m_data (m_ar_data)
  );

  assign m_axi_arid = m_ar_data[30:23];
  assign m_axi_araddr = {m_ar_data[22:0], 9'd0};
  assign m_axi_arlen = {2'b00, m_ar_data[32:31], 4'hF};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_arqos = 4'd0;

  lbf_pending_table u_pending_table (
    .clk  (clk),
    .write(pt_write),
    .waddr(pt_waddr),
    .wdata(pt_wdata),
    .read (pt_read),
    .raddr(pt_raddr),
    .rdata(pt_rdata)
  );

  // READ RETURN PATH
  lbf_axi_slice #(.WIDTH(266), .CAPTURE(1'b1)) u_axi_r (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(m_axi_rvalid),
    .s_ready(m_axi_rready),
    .s_data ({m_axi_rid, m_axi_rresp[1], m_axi_rlast, m_axi_rdata}),
    .m_valid(r_edge_valid),
    .m_ready(r_edge_ready),
    .m_data (r_edge_data)
  );

  lbf_axi_slice #(.WIDTH(266)) u_pipe_r (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .s_valid(r_edge_valid),
    .s_ready(r_edge_ready),
    .s_data (r_edge_data),
    .m_valid(r_valid),
    .m_ready(r_ready),
    .m_data (r_slice_data)
  );

  lbf_read_steer u_read_steer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .r_valid   (r_valid),
    .r_ready   (r_ready),
    .r_id      (r_slice_data[265:258]),
    .r_error   (r_slice_data[257]),
    .r_last    (r_slice_data[256]),
    .r_data    (r_slice_data[255:0]),
    .pt_read   (pt_read),
    .pt_raddr  (pt_raddr),
    .pt_rdata  (pt_rdata),
    .rret_valid(rret_valid),
    .rret_ready(rret_ready),
    .rret_chan (rret_chan),
    .rret_half (rret_half),
    .rret_block(rret_block),
    .rret_data (rret_data),
    .free_valid(free_valid),
    .free_id   (free_id),
    .err_read  (err_read)
  );

  // FOCAL-POINT JOIN
  lbf_focal_join u_focal_join (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable_next(cfg_enable_next),
    .fidx_valid (fidx_valid),
    .fidx_hit   (fidx_hit),
    .fidx_take  (fidx_take),
    .fidx_adv   (fidx_adv),
    .stall      (stall)
  );

  // REGISTERS
  lbf_reg_block u_reg_block (
    .reg_clk      (reg_clk),
    .rst_n        (reg_rst_sync_n),
    .core_up_async(core_up_reg),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .xfer_req     (xfer_req),
    .xfer_we      (xfer_we),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata)
  );

  lbf_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_up_async   (reg_up_core),
    .xfer_req       (xfer_req),
    .xfer_we        (xfer_we),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_enable_next(cfg_enable_next),
    .cfg_base       (cfg_base),
    .cfg_samples_m1 (cfg_samples_m1),
    .cfg_points_m1  (cfg_points_m1),
    .sts_wr_acq     (sts_wr_acq[0]),
    .sts_rd_acq     (sts_rd_acq[0]),
    .sts_smp_wait   (|sts_smp_wait),
    .stall          (stall),
    .point_out      (point_out),
    .err_write      (err_write),
    .err_read       (err_read)
  );

  // SCAN
  // Chains are stitched by the flow, so the RTL leaves the top scan output at 0.
  assign scan_out = 8'd0;

  assign unused_top = {m_axi_bid, m_axi_bresp[0], m_axi_rresp[0], scan_in, group_fout_valid[3:1], group_scan_out, sts_wr_acq[3:1], sts_rd_acq[3:1]};

endmodule
