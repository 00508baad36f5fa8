// Fetch request generator: store slot state, coalesced block requests and the read acquisition.
module lbf_req_gen (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          last_block,      // last block of an acquisition

  input  logic [1:0]          written_acq,     // acquisition whose write responses are counted
  input  logic [7:0]          written_blocks,  // blocks of it already acknowledged

  input  logic [7:0]          target_valid,
  input  logic [7:0][7:0]     target_block,
  input  logic                last_passed,
  input  logic                window_busy,

  input  logic                beat_done,
  input  logic [2:0]          beat_chan,
  input  logic [7:0]          beat_block,
  input  logic                beat_half,

  output logic                freq_valid,
  input  logic                freq_ready,
  output logic                freq_buf,
  output logic [7:0]          freq_block,
  output logic [7:0]          freq_mask,
  output logic [7:0]          freq_deadline,

  output logic [7:0][7:0][7:0] store_tag,
  output logic [7:0][7:0][1:0] store_half,
  output logic [1:0]          read_acq,
  output logic                clear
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

  // SLOT STATE
  logic [7:0][7:0] pending;
  logic            outstanding;

  assign outstanding = |pending;

  // READABLE BLOCKS
  logic [1:0] lead;
  logic       all_readable;
  logic       part_readable;

  assign lead          = written_acq - read_acq;
  assign all_readable  = (lead == 2'd1) | (lead == 2'd2);
  assign part_readable = lead == 2'd0;

  // ACQUISITION SWITCH
  // The read side moves on once the last point has left the select stage and nothing of the old
  // acquisition is in flight: no fetch, no request on the port and no window refill. The switch
  // is registered. Its condition cannot fall in the cycle after a scan saw it, because no slot or
  // window takes new work for an acquisition whose last point has passed.
  logic       last_done;
  logic [2:0] phase;

  localparam logic [2:0] Scan   = 3'd0;
  localparam logic [2:0] Pick   = 3'd1;
  localparam logic [2:0] Choose = 3'd2;
  localparam logic [2:0] Mask   = 3'd3;
  localparam logic [2:0] Offer  = 3'd4;
  localparam logic [2:0] Mark   = 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= last_done & !outstanding & !window_busy & (phase == Scan);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_done <= 1'b0;
      read_acq  <= '0;
    end else if (clear) begin
      last_done <= 1'b0;
      read_acq  <= read_acq + 2'd1;
    end else if (last_passed) begin
      last_done <= 1'b1;
    end
  end

  // WANTED BLOCKS
  logic [7:0][7:0] window_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_block <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (clear) begin
          window_block[c] <= '0;
        end else if (target_valid[c]) begin
          window_block[c] <= target_block[c];
        end
      end
    end
  end

  // Per channel, the blocks of [window, window + 7] that are readable, in the acquisition,
  // missing from the store and whose slot is not waiting for another block. The store terms are
  // kept per slot, and the range and readable limits as a count of blocks from the window, so
  // both are one compare per channel. The scan registers them, and the pick rotates the slots
  // into block order and finds the first one in the next cycle.
  logic [8:0]      bound;           // first block that is unreadable or past the acquisition
  logic [7:0][7:0] missing;
  logic [7:0][7:0] missing_q;
  logic [7:0][7:0] allowed_q;       // offsets from the window block that may be requested
  logic [7:0][7:0] base_q;

  // The bound is registered. It only grows within an acquisition, so a bound one cycle old
  // holds back a request at most, and it has settled on the new acquisition before the first
  // scan after a switch.
  logic [8:0] bound_next;

  always_comb begin
    bound_next = {1'b0, last_block} + 9'd1;
    if (part_readable & ({1'b0, written_blocks} < bound_next)) begin
      bound_next = {1'b0, written_blocks};
    end else if (!all_readable & !part_readable) begin
      bound_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= '0;
    end else begin
      bound <= bound_next;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_wanted
    logic [9:0] blocks;         // blocks from the window block up to the bound
    logic [7:0] allowed;
    logic [7:0] below;          // slots that hold the block after the next eight-block boundary

    assign blocks = {1'b0, bound} - {2'b0, window_block[c]};
    assign below  = ~(8'hFF << window_block[c][2:0]);

    for (genvar k = 0; k < 8; k++) begin : g_offset
      assign allowed[k] = !blocks[9] & (blocks[8:0] > 9'(k)) & !last_done;
    end

    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [7:0] expected;

      assign expected      = {window_block[c][7:3], 3'(s)} + (below[s] ? 8'd8 : 8'd0);
      assign missing[c][s] = !pending[c][s] & !((&store_half[c][s]) & (store_tag[c][s] == expected));
    end

    always_ff @(posedge clk) begin
      if (phase == Scan) begin
        missing_q[c] <= missing[c];
        allowed_q[c] <= allowed;
        base_q[c]    <= window_block[c];
      end
    end
  end

  logic [7:0]      candidate_valid;
  logic [7:0][7:0] candidate_block;

  for (genvar c = 0; c < 8; c++) begin : g_candidate
    logic [7:0] rotated;
    logic [2:0] offset;
    logic       found;

    assign rotated = 8'({missing_q[c], missing_q[c]} >> base_q[c][2:0]) & allowed_q[c];

    always_comb begin
      offset = '0;
      found  = 1'b0;
      for (int k = 7; k >= 0; k--) begin
        if (rotated[k]) begin
          offset = 3'(k);
          found  = 1'b1;
        end
      end
    end

    assign candidate_valid[c] = found;
    assign candidate_block[c] = base_q[c] + {5'b0, offset};
  end

  // REQUEST
  // Scan registers the wanted blocks, Pick the per-channel candidates, Choose the lowest block,
  // Mask the channels that want it, and Offer holds the request until it is taken. The slots
  // are marked in the cycle after the take, which keeps freq_ready off the slot registers, and
  // the next scan starts after that, so a block is never requested twice.
  logic [7:0]      scan_valid;
  logic [7:0][7:0] scan_block;
  logic [7:0]      lowest;
  logic [7:0]      lowest_q;
  logic            any;

  // Minimum by comparing every pair at once: a channel's candidate is the lowest when it is lower
  // than every valid candidate before it and no higher than every one after it, so exactly one
  // valid candidate wins and the result is a one-hot select.
  logic [7:0] winner;

  for (genvar c = 0; c < 8; c++) begin : g_winner
    logic [7:0] beats;

    for (genvar d = 0; d < 8; d++) begin : g_other
      if (d == c) begin : g_self
        assign beats[d] = 1'b1;
      end else if (d < c) begin : g_before
        assign beats[d] = !scan_valid[d] | (scan_block[c] < scan_block[d]);
      end else begin : g_after
        assign beats[d] = !scan_valid[d] | (scan_block[c] <= scan_block[d]);
      end
    end

    assign winner[c] = scan_valid[c] & (&beats);
  end

  always_comb begin
    lowest = '0;
    for (int c = 0; c < 8; c++) begin
      lowest = lowest | (scan_block[c] & {8{winner[c]}});
    end
  end

  assign any = |scan_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= Scan;
      scan_valid <= '0;
      freq_valid <= 1'b0;
    end else begin
      case (phase)
        Scan: begin
          phase <= Pick;
        end
        Pick: begin
          scan_valid <= candidate_valid;
          phase      <= Choose;
        end
        Choose: begin
          phase <= any ? Mask : Scan;
        end
        Mask: begin
          freq_valid <= 1'b1;
          phase      <= Offer;
        end
        Offer: begin
          if (freq_ready) begin
            freq_valid <= 1'b0;
            phase      <= Mark;
          end
        end
        default: begin
          phase <= Scan;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == Pick) begin
      scan_block <= candidate_block;
    end
    if (phase == Choose) begin
      lowest_q <= lowest;
    end
    if (phase == Mask) begin
      freq_block    <= lowest_q;
      freq_deadline <= lowest_q;
      freq_buf      <= read_acq[0];
      for (int c = 0; c < 8; c++) begin
        freq_mask[c] <= scan_valid[c] & (scan_block[c] == lowest_q);
      end
    end
  end

  // SLOT UPDATE
  // The request registers hold the taken request through the Mark cycle.
  logic issue;

  assign issue = phase == Mark;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic       load;
      logic       fill;
      logic       slot_pending;
      logic [1:0] slot_half;
      logic [7:0] slot_tag;

      assign load = issue & freq_mask[c] & (freq_block[2:0] == 3'(s));
      assign fill = beat_done & (beat_chan == 3'(c)) & (beat_block[2:0] == 3'(s));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_pending <= 1'b0;
          slot_half    <= '0;
          slot_tag     <= '0;
        end else if (clear) begin
          slot_half <= '0;
        end else if (load) begin
          slot_pending <= 1'b1;
          slot_half    <= 2'b00;
          slot_tag     <= freq_block;
        end else if (fill) begin
          slot_half[beat_half] <= 1'b1;
          if (slot_half[!beat_half]) begin
            slot_pending <= 1'b0;
          end
        end
      end

      assign pending[c][s]    = slot_pending;
      assign store_half[c][s] = slot_half;
      assign store_tag[c][s]  = slot_tag;
    end
  end

  // CHECKS
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  logic       held_q;
  logic [7:0] held_block_q;
  logic [7:0] held_mask_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= freq_valid & !freq_ready;
    end
  end

  always_ff @(posedge clk) begin
    held_block_q <= freq_block;
    held_mask_q  <= freq_mask;
  end

  logic [7:0]      beat_pending;
  logic [7:0][7:0] beat_tags;

  assign beat_pending = pending[beat_chan];
  assign beat_tags    = store_tag[beat_chan];

  always @(posedge clk) if (checks_on) begin
    beat_for_pending_block : assert ((beat_done & !(beat_pending[beat_block[2:0]]
                                     & (beat_tags[beat_block[2:0]] == beat_block))) !== 1'b1);
    request_held : assert ((held_q & !(freq_valid & (freq_block == held_block_q)
                           & (freq_mask == held_mask_q))) !== 1'b1);
  end

endmodule
