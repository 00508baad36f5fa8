`timescale 1ns/1ps

module lbf_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  // WRITE ADDRESS
  input  logic [7:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,

  // WRITE DATA AND RESPONSE
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  // READ ADDRESS
  input  logic [7:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  // READ DATA
  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // BEHAVIOUR
  input  logic [31:0]  seed,
  input  int           aw_ready_pct,
  input  int           w_ready_pct,
  input  int           ar_ready_pct,
  input  int           b_valid_pct,
  input  int           r_valid_pct,
  input  logic         hold_aw,
  input  logic         hold_w,
  input  logic         hold_ar,
  input  logic         hold_b,
  input  logic         hold_r,
  input  int           write_latency,
  input  int           read_latency,
  input  int           read_gap,             // idle cycles at the pins between read bursts
  input  int           latency_jitter,
  input  int           write_jitter,         // for write responses; below 0: latency_jitter
  input  logic [31:0]  slow_base,            // reads from slow_base on, for slow_bytes, are due
  input  int           slow_bytes,           // slow_extra cycles later
  input  int           slow_extra,
  input  logic         out_of_order,
  input  int           burst_batch,
  input  int           bresp_error_pct,
  input  int           rresp_error_pct,
  input  int           bresp_inject_count,   // one error per increment
  input  logic [1:0]   bresp_inject_code,
  input  int           rresp_inject_count,
  input  logic [1:0]   rresp_inject_code,

  // OBSERVATION
  output logic         wr_done,
  output logic [31:0]  wr_addr,
  output logic [511:0] wr_data,
  output logic         b_done,
  output logic [31:0]  b_addr,
  output int           bresp_errors,
  output int           rresp_errors,
  output int           r_bursts,
  output int           protocol_errors
);

  typedef struct {
    logic [7:0]  id;
    logic [31:0] addr;
    int          len;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  logic [255:0] memory [logic [26:0]];

  burst_t aw_queue [$];
  beat_t  w_queue [$];
  burst_t b_queue [$];
  burst_t r_queue [$];
  burst_t r_burst;
  bit     r_active;
  int     r_beat;
  longint r_end;

  logic [31:0] rng;
  longint      now;
  int          bresp_injected;
  int          rresp_injected;

  // previous-cycle copies for the stability rule
  logic         aw_pending;
  logic [68:0]  aw_copy;
  logic         w_pending;
  logic [288:0] w_copy;
  logic         ar_pending;
  logic [68:0]  ar_copy;

  function automatic logic [31:0] random();
    return lbf_ref_model_pkg::next_random(rng);
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1;
    if (pct <= 0) return 0;
    return (random() % 100) < pct;
  endfunction

  function automatic int jitter();
    if (latency_jitter <= 0) return 0;
    return int'(random() % (latency_jitter + 1));
  endfunction

  function automatic int write_jitter_cycles();
    if (write_jitter < 0) return jitter();
    if (write_jitter == 0) return 0;
    return int'(random() % (write_jitter + 1));
  endfunction

  function automatic logic [1:0] error_code();
    return random() % 2 == 0 ? 2'b10 : 2'b11;
  endfunction

  task automatic protocol_error(string message);
    protocol_errors = protocol_errors + 1;
    $display("%0t ns ERROR memory model: %s", $time, message);
  endtask

  function automatic logic [255:0] read_beat(logic [31:0] addr);
    if (memory.exists(addr[31:5])) return memory[addr[31:5]];
    return {8{32'hDEAD_BEEF}};
  endfunction

  // The model acts from its first reset on. A gate-level run may start the block at random and let
  // it run unreset for a while (the reset-both run), and what it drives then is no transfer.
  bit reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      r_active = 0;
      r_beat = 0;
      r_end = 0;
      rng = seed ^ 32'hA5A5_0F0F;
      now = 0;
      bresp_injected = bresp_inject_count;
      rresp_injected = rresp_inject_count;
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      bid <= 0;
      bresp <= 0;
      rvalid <= 0;
      rid <= 0;
      rdata <= 0;
      rresp <= 0;
      rlast <= 0;
      wr_done <= 0;
      b_done <= 0;
    end else if (reset_seen) begin
      now = now + 1;
      wr_done <= 0;
      b_done <= 0;

      // STABILITY OF MASTER OUTPUTS
      if (aw_pending && (!awvalid || aw_copy != {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, 4'h0}))
        protocol_error("AW changed or dropped before its handshake");
      if (w_pending && (!wvalid || w_copy != {wdata, wstrb, wlast}))
        protocol_error("W changed or dropped before its handshake");
      if (ar_pending && (!arvalid || ar_copy != {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, 4'h0}))
        protocol_error("AR changed or dropped before its handshake");
      aw_pending = awvalid && !awready;
      aw_copy = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, 4'h0};
      w_pending = wvalid && !wready;
      w_copy = {wdata, wstrb, wlast};
      ar_pending = arvalid && !arready;
      ar_copy = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, 4'h0};

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        burst_t burst;
        burst.id = awid;
        burst.addr = awaddr;
        burst.len = int'(awlen);
        burst.due = 0;
        burst.resp = 0;
        aw_queue.push_back(burst);
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.last = wlast;
        w_queue.push_back(beat);
      end

      // one burst is committed a cycle at most
      if (aw_queue.size() > 0 && w_queue.size() > aw_queue[0].len) begin
        burst_t burst;
        logic [511:0] data;
        burst = aw_queue.pop_front();
        data = 0;
        for (int i = 0; i <= burst.len; i++) begin
          beat_t beat;
          beat = w_queue.pop_front();
          if (beat.last != (i == burst.len)) protocol_error($sformatf("WLAST %0d on beat %0d of a burst of %0d", beat.last, i, burst.len + 1));
          memory[burst.addr[31:5] + 27'(i)] = beat.data;
          if (i < 2) data[256 * i +: 256] = beat.data;
        end
        wr_done <= 1;
        wr_addr <= burst.addr;
        wr_data <= data;
        burst.due = now + write_latency + write_jitter_cycles();
        if (bresp_injected != bresp_inject_count) begin
          burst.resp = bresp_inject_code;
          bresp_injected = bresp_injected + 1;
        end else if (chance(bresp_error_pct)) begin
          burst.resp = error_code();
        end
        b_queue.push_back(burst);
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        burst_t burst;
        burst = b_queue.pop_front();
        b_done <= 1;
        b_addr <= burst.addr;
        if (burst.resp != 0) bresp_errors = bresp_errors + 1;
      end
      if (bvalid && !bready) begin
        // hold the response
      end else if (b_queue.size() > 0 && b_queue[0].due <= now && !hold_b && chance(b_valid_pct)) begin
        bvalid <= 1;
        bid <= b_queue[0].id;
        bresp <= b_queue[0].resp;
      end else begin
        bvalid <= 0;
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        burst_t burst;
        burst.id = arid;
        burst.addr = araddr;
        burst.len = int'(arlen);
        burst.due = now + read_latency + jitter();
        if (araddr >= slow_base && araddr - slow_base < 32'(slow_bytes)) burst.due = burst.due + slow_extra;
        burst.resp = 0;
        r_queue.push_back(burst);
      end

      // READ DATA
      if (rvalid && rready) begin
        if (r_beat == r_burst.len) begin
          r_active = 0;
          r_end = now;
          r_bursts = r_bursts + 1;
          if (r_burst.resp != 0) rresp_errors = rresp_errors + 1;
        end
        r_beat = r_beat + 1;
      end
      if (!r_active) begin
        int eligible [$];
        int oldest_wait;
        bit start;
        logic [255:0] seen;
        eligible.delete();
        seen = 0;
        oldest_wait = 0;
        // only the oldest burst of each ID may go, to keep per-ID order
        foreach (r_queue[i]) begin
          if (!seen[r_queue[i].id]) begin
            if (r_queue[i].due <= now) begin
              eligible.push_back(i);
              if (int'(now - r_queue[i].due) > oldest_wait) oldest_wait = int'(now - r_queue[i].due);
            end
          end
          seen[r_queue[i].id] = 1;
        end
        start = eligible.size() > 0 && now - r_end >= longint'(read_gap);
        if (burst_batch > 0 && eligible.size() < burst_batch && oldest_wait < 96) start = 0;
        if (start) begin
          int pick;
          pick = out_of_order ? eligible[random() % eligible.size()] : eligible[0];
          r_burst = r_queue[pick];
          r_queue.delete(pick);
          if (rresp_injected != rresp_inject_count) begin
            r_burst.resp = rresp_inject_code;
            rresp_injected = rresp_injected + 1;
          end else if (chance(rresp_error_pct)) begin
            r_burst.resp = error_code();
          end
          r_active = 1;
          r_beat = 0;
        end
      end
      if (rvalid && !rready) begin
        // hold the beat
      end else if (r_active && !hold_r && (burst_batch > 0 || chance(r_valid_pct))) begin
        rvalid <= 1;
        rid <= r_burst.id;
        rdata <= read_beat(r_burst.addr + 32 * r_beat);
        rresp <= r_burst.resp;
        rlast <= r_beat == r_burst.len;
      end else begin
        rvalid <= 0;
        rlast <= 0;
      end

      // READY OUTPUTS
      awready <= !hold_aw && chance(aw_ready_pct);
      wready <= !hold_w && chance(w_ready_pct);
      arready <= !hold_ar && chance(ar_ready_pct);
    end
  end

  initial begin
    bresp_errors = 0;
    rresp_errors = 0;
    r_bursts = 0;
    protocol_errors = 0;
    r_active = 0;
    r_beat = 0;
    r_end = 0;
    rng = 32'h1;
    now = 0;
    bresp_injected = 0;
    rresp_injected = 0;
    aw_pending = 0;
    w_pending = 0;
    ar_pending = 0;
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    wr_done = 0;
    wr_addr = 0;
    wr_data = 0;
    b_done = 0;
    b_addr = 0;
  end

endmodule
