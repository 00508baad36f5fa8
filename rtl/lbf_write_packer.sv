// Sample ingress and write packer: collects channel words and drains 64-byte bursts from the staging macro.
module lbf_write_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cfg_enable,
  input  logic [12:0]  last_sample,
  input  logic [1:0]   read_acq,
  input  logic         read_switch,     // read_acq steps at the next edge

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,

  output logic         wbst_valid,
  input  logic         wbst_ready,
  output logic         wbst_last,
  output logic         wbst_buf,
  output logic [7:0]   wbst_block,
  output logic [2:0]   wbst_chan,
  output logic [255:0] wbst_data,
  input  logic         wdone_valid,

  output logic [1:0]   written_acq,
  output logic [7:0]   written_blocks,
  output logic         buffer_wait
);

  // CHECK ENABLE
  // The checks below hold from the first reset on. A gate-level run may start with every register
  // at a random known value, so each check waits until reset has been low at a clock edge. The flag
  // feeds the checks only, and synthesis removes it with them.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // INGRESS
  // The set on the port is registered first. Ready drops for the cycle after a take, so the
  // ready flop sees every take before it decides again. For the same reason the next sample
  // number and its end flag are registered in that cycle, and the take only selects them.
  logic        take;
  logic [12:0] port_sample;     // sample number of the next set in its acquisition
  logic [12:0] port_next;
  logic [1:0]  port_acq;
  logic        port_last;
  logic        in_full;
  logic        in_last;
  logic [95:0] in_data;
  logic        collect;
  logic [2:0]  queued;          // complete blocks in the staging macro
  logic        ready_next;

  assign take        = smp_valid & smp_ready;
  assign ready_next  = cfg_enable & !buffer_wait & (queued < 3'd3) & !take & !(in_full & !collect);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready   <= 1'b0;
      port_sample <= '0;
      port_acq    <= '0;
      in_full     <= 1'b0;
      in_last     <= 1'b0;
    end else begin
      smp_ready <= ready_next;
      in_full   <= take | (in_full & !collect);
      if (take) begin
        in_last     <= port_last;
        port_sample <= port_next;
        port_acq    <= port_acq + 2'(port_last);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_next <= 13'd1;
      port_last <= 1'b0;
    end else begin
      port_next <= (port_sample == last_sample) ? 13'd0 : port_sample + 13'd1;
      port_last <= port_sample == last_sample;
    end
  end

  // Buffer rule, registered from the next values of the counters, so that the status output
  // and the ready come from a flop and still see the counters of their own cycle.
  logic       zero_next;
  logic [1:0] acq_next;
  logic [1:0] read_next;

  assign zero_next = take ? port_last : (port_sample == 13'd0);
  assign acq_next  = take ? port_acq + 2'(port_last) : port_acq;
  assign read_next = read_acq + 2'(read_switch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_wait <= 1'b0;
    end else begin
      buffer_wait <= zero_next & ((acq_next - read_next) == 2'd2);
    end
  end

  logic in_clk;

  lbf_clock_gate u_in_gate (
    .clk        (clk),
    .enable     (smp_ready),
    .test_enable(test_enable),
    .gclk       (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= smp_data;
  end

  // COLLECTOR
  // Four sets make one 64-bit word per channel. A new set may enter only when the flush has
  // read the channel words, which it does in its last cycle at the latest.
  logic [3:0][7:0][15:0] collector;
  logic [7:0][15:0]      extended;
  logic [1:0]            position;
  logic [2:0]            word;
  logic [7:0]            block;
  logic                  buffer;
  logic [1:0]            slot;
  logic                  word_done;
  logic                  block_done;
  logic                  flush_busy;
  logic                  flush_wait;      // a new set must stay out of the collector
  logic [2:0]            flush_chan;
  logic [1:0]            flush_top;
  logic [2:0]            flush_word;
  logic [1:0]            flush_slot;
  logic                  flush_block_end;

  assign collect    = in_full & !flush_wait;
  assign word_done  = collect & ((position == 2'd3) | in_last);
  assign block_done = word_done & ((word == 3'd7) | in_last);

  for (genvar c = 0; c < 8; c++) begin : g_extend
    assign extended[c] = {{4{in_data[12*c+11]}}, in_data[12*c +: 12]};
  end

  for (genvar p = 0; p < 4; p++) begin : g_position
    logic gated_clk;

    lbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (collect & (position == 2'(p))),
      .test_enable(test_enable),
      .gclk       (gated_clk)
    );

    logic [7:0][15:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= extended;
    end

    assign collector[p] = stored;
  end

  // STAGING SLOTS
  logic [3:0][7:0] slot_block;
  logic [3:0]      slot_buffer;
  logic [3:0][2:0] slot_last_word;   // words after it are padding

  always_ff @(posedge clk) begin
    if (block_done) begin
      slot_block[slot]     <= block;
      slot_buffer[slot]    <= buffer;
      slot_last_word[slot] <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position        <= '0;
      word            <= '0;
      block           <= '0;
      buffer          <= 1'b0;
      slot            <= '0;
      flush_busy      <= 1'b0;
      flush_wait      <= 1'b0;
      flush_chan      <= '0;
      flush_top       <= '0;
      flush_word      <= '0;
      flush_slot      <= '0;
      flush_block_end <= 1'b0;
    end else begin
      if (collect) begin
        position <= word_done ? 2'd0 : position + 2'd1;
      end
      flush_wait <= word_done | (flush_busy & (flush_chan[2:1] != 2'b11));
      if (word_done) begin
        flush_busy      <= 1'b1;
        flush_chan      <= '0;
        flush_top       <= position;
        flush_word      <= word;
        flush_slot      <= slot;
        flush_block_end <= block_done;
        word            <= block_done ? 3'd0 : word + 3'd1;
      end else if (flush_busy) begin
        flush_chan <= flush_chan + 3'd1;
        flush_busy <= flush_chan != 3'd7;
      end
      if (block_done) begin
        slot <= slot + 2'd1;
        if (in_last) begin
          block  <= '0;
          buffer <= !buffer;
        end else begin
          block <= block + 8'd1;
        end
      end
    end
  end

  // Positions after the last sample of an acquisition are written as zero. The channel word is
  // picked by a one-hot copy of the flush channel for each position, kept through synthesis,
  // which keeps the select fanout near 16.
  logic [63:0]     flush_data;
  logic [3:0]      flush_keep;
  logic [3:0][7:0] flush_select;

  assign flush_keep = {flush_top == 2'd3, flush_top[1], flush_top != 2'd0, 1'b1};

  for (genvar p = 0; p < 4; p++) begin : g_flush
    logic [7:0]  select;
    logic [15:0] channel_word;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
      end else if (word_done) begin
        select <= 8'd1;
      end else if (flush_busy) begin
        select <= select << 1;
      end
    end

    always_comb begin
      channel_word = '0;
      for (int c = 0; c < 8; c++) begin
        channel_word = channel_word | (collector[p][c] & {16{select[c]}});
      end
    end

    assign flush_select[p] = select;
    assign flush_data[16*p +: 16] = flush_keep[p] ? channel_word : 16'd0;
  end

  // DRAIN
  localparam logic [1:0] Idle = 2'd0;
  localparam logic [1:0] Read = 2'd1;
  localparam logic [1:0] Fill = 2'd2;
  localparam logic [1:0] Send = 2'd3;

  logic [1:0]  drain_state;
  logic [2:0]  drain_chan;
  logic [1:0]  drain_slot;
  logic [2:0]  read_word;
  logic        read_issue;
  logic        flush_end;
  logic        drain_end;
  logic [2:0]  pipe_word [3];
  logic [2:0]  pipe_valid;
  logic [3:0]  shifts;
  logic        accept;

  assign read_issue = (drain_state == Read) & !flush_busy;
  assign flush_end  = flush_busy & (flush_chan == 3'd7) & flush_block_end;
  assign accept     = wbst_valid & wbst_ready;
  assign drain_end  = accept & wbst_last & (drain_chan == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + {2'b0, flush_end} - {2'b0, drain_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= Idle;
      drain_chan  <= '0;
      drain_slot  <= '0;
      read_word   <= '0;
      pipe_valid  <= '0;
      shifts      <= '0;
      wbst_valid  <= 1'b0;
      wbst_last   <= 1'b0;
    end else begin
      pipe_valid[0] <= read_issue;
      pipe_valid[1] <= pipe_valid[0];
      pipe_valid[2] <= pipe_valid[1];
      if (pipe_valid[2]) begin
        shifts <= shifts + 4'd1;
      end
      case (drain_state)
        Idle: begin
          if (queued != 3'd0) begin
            drain_state <= Read;
            read_word   <= '0;
            shifts      <= '0;
          end
        end
        Read: begin
          if (read_issue) begin
            read_word <= read_word + 3'd1;
            if (read_word == 3'd7) begin
              drain_state <= Fill;
            end
          end
        end
        Fill: begin
          if (pipe_valid[2] & (shifts == 4'd7)) begin
            drain_state <= Send;
            wbst_valid  <= 1'b1;
            wbst_last   <= 1'b0;
          end
        end
        default: begin
          if (accept) begin
            if (wbst_last) begin
              wbst_valid  <= 1'b0;
              drain_state <= Idle;
              drain_chan  <= drain_chan + 3'd1;
              if (drain_chan == 3'd7) begin
                drain_slot <= drain_slot + 2'd1;
              end
            end else begin
              wbst_last <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    pipe_word[0] <= read_word;
    pipe_word[1] <= pipe_word[0];
    pipe_word[2] <= pipe_word[1];
    if ((drain_state == Fill) & pipe_valid[2] & (shifts == 4'd7)) begin
      wbst_buf   <= slot_buffer[drain_slot];
      wbst_block <= slot_block[drain_slot];
      wbst_chan  <= drain_chan;
    end
  end

  // STAGING PORT
  logic        stage_enable;
  logic        stage_write;
  logic [7:0]  stage_addr;
  logic [63:0] stage_wdata;
  logic [63:0] stage_rdata;
  logic [63:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_enable <= 1'b0;
      stage_write  <= 1'b0;
      stage_addr   <= '0;
    end else begin
      stage_enable <= flush_busy | read_issue;
      stage_write  <= flush_busy;
      stage_addr   <= flush_busy ? {flush_chan, flush_slot, flush_word}
                                 : {drain_chan, drain_slot, read_word};
    end
  end

  // The write data loads in every cycle, since the macro ignores it without a write.
  always_ff @(posedge clk) begin
    stage_wdata <= flush_data;
  end

  lbf_sram_1p_256x64 u_staging (
    .clk   (clk),
    .enable(stage_enable),
    .write (stage_write),
    .addr  (stage_addr),
    .wdata (stage_wdata),
    .rdata (stage_rdata)
  );

  always_ff @(posedge clk) begin
    stage_q <= stage_rdata;
  end

  // BEAT ASSEMBLY
  // Eight words shift in from the top, so word 4h+i ends at bits 64i+63:64i of beat h.
  logic [511:0] beats;
  logic         beats_enable;
  logic         beats_clk;
  logic [63:0]  shift_word;

  assign shift_word   = (pipe_word[2] <= slot_last_word[drain_slot]) ? stage_q : 64'd0;
  assign beats_enable = pipe_valid[2] | (accept & !wbst_last);

  lbf_clock_gate u_beats_gate (
    .clk        (clk),
    .enable     (beats_enable),
    .test_enable(test_enable),
    .gclk       (beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    if (pipe_valid[2]) begin
      beats <= {shift_word, beats[511:64]};
    end else begin
      beats[255:0] <= beats[511:256];
    end
  end

  assign wbst_data = beats[255:0];

  // WRITE RESPONSES
  logic [2:0] responses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responses      <= '0;
      written_blocks <= '0;
      written_acq    <= '0;
    end else if (wdone_valid) begin
      responses <= responses + 3'd1;
      if (responses == 3'd7) begin
        if (written_blocks == last_sample[12:5]) begin
          written_blocks <= '0;
          written_acq    <= written_acq + 2'd1;
        end else begin
          written_blocks <= written_blocks + 8'd1;
        end
      end
    end
  end

  // CHECKS
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  logic         held_q;
  logic         held_last_q;
  logic [255:0] held_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= wbst_valid & !wbst_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_last_q <= wbst_last;
    held_data_q <= wbst_data;
  end

  always @(posedge clk) if (checks_on) begin
    staging_slot_free : assert ((flush_end & (queued == 3'd4)) !== 1'b1);
    flush_select_state : assert ((flush_busy & (flush_select != {4{8'd1 << flush_chan}})) !== 1'b1);
    flush_wait_state : assert ((flush_wait != (flush_busy & (flush_chan != 3'd7))) !== 1'b1);
    beat_held : assert ((held_q & !(wbst_valid & (wbst_data == held_data_q)
                        & (wbst_last == held_last_q))) !== 1'b1);
  end

endmodule
