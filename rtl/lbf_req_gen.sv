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
  logic [7:0][7:0] slot_buffer;     // buffer of the block that each slot holds or waits for
  logic [7:0][7:0][1:0] slot_written;
  logic [7:0][7:0] current;
  logic            outstanding;

  assign current     = ~(slot_buffer ^ {64{read_acq[0]}});
  assign outstanding = |(pending & current);

  // READABLE BLOCKS
  logic [1:0] lead;
  logic       all_readable;
  logic       part_readable;

  assign lead          = written_acq - read_acq;
  assign all_readable  = (lead == 2'd1) | (lead == 2'd2);
  assign part_readable = lead == 2'd0;

  // ACQUISITION SWITCH
  // The read side moves on once the last point has left the select stage and no fetch of the
  // acquisition is out. Fetches of the next acquisition may still be out and keep their slots.
  // The windows need no wait, because no point of the acquisition leads from the cycle after the
  // last one left the check stage, and the clear stops a refill under way before it writes.
  // Once the last point has passed, Pick and Choose drop the blocks of the old acquisition that
  // an earlier scan found. The switch may then be made in any scan stage, and in a request stage
  // only while the request is of the next acquisition, which carries its own buffer. The switch
  // is registered, and its condition cannot fall before it, since no block of the old
  // acquisition is asked for after the last point passed.
  logic       last_done;
  logic       finished;         // the last point of the read acquisition has passed
  logic [2:0] phase;
  logic [8:0] lowest_q;         // request under way: next acquisition, then block
  logic       switched;

  localparam logic [2:0] Scan   = 3'd0;
  localparam logic [2:0] Pick   = 3'd1;
  localparam logic [2:0] Choose = 3'd2;
  localparam logic [2:0] Mask   = 3'd3;
  localparam logic [2:0] Offer  = 3'd4;
  localparam logic [2:0] Mark   = 3'd5;

  assign finished = last_done | last_passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= finished & !outstanding & !clear
             & ((phase == Scan) | (phase == Pick) | (phase == Choose) | lowest_q[8]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switched <= 1'b0;
    end else begin
      switched <= clear;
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

  // GROUP LOW WINDOW
  // A block lies in the range of every channel of the group once it is within seven blocks of
  // the lowest window. It is registered, and a low window one cycle old only holds a request back.
  logic [7:0] group_low;
  logic [7:0] lowest_window;
  logic [7:0] low_winner;

  for (genvar c = 0; c < 8; c++) begin : g_low
    logic [7:0] beats;

    for (genvar d = 0; d < 8; d++) begin : g_other
      if (d == c) begin : g_self
        assign beats[d] = 1'b1;
      end else if (d < c) begin : g_before
        assign beats[d] = window_block[c] < window_block[d];
      end else begin : g_after
        assign beats[d] = window_block[c] <= window_block[d];
      end
    end

    assign low_winner[c] = &beats;
  end

  always_comb begin
    lowest_window = '0;
    for (int c = 0; c < 8; c++) begin
      lowest_window = lowest_window | (window_block[c] & {8{low_winner[c]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_low <= '0;
    end else begin
      group_low <= lowest_window;
    end
  end

  // Per channel, the blocks of [window, window + 7] that are readable, in the acquisition,
  // missing from the store and whose slot is not waiting for another block. Beyond the block after
  // the window, a block must also lie within seven blocks of the group's lowest window, so that
  // the channels of a group ask for it together. The store terms are kept per slot, and the range
  // and readable limits as a count of blocks from the window, so both are one compare per
  // channel. The scan registers them, and the pick rotates the slots into block order and finds
  // the first one in the next cycle.
  logic [8:0]      bound;           // first block that is unreadable or past the acquisition
  logic [7:0][7:0] missing;
  logic [7:0][7:0] missing_q;
  logic [7:0][7:0] allowed_q;       // offsets from the window block that may be requested
  logic [7:0][7:0] base_q;

  // The bound is registered. It only grows within an acquisition, so a bound one cycle old
  // holds back a request at most.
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
    logic [7:0] spread;         // blocks above the group's lowest window
    logic       near;

    assign blocks = {1'b0, bound} - {2'b0, window_block[c]};
    assign below  = ~(8'hFF << window_block[c][2:0]);
    assign spread = window_block[c] - group_low;
    assign near   = spread[7:3] == 5'd0;

    for (genvar k = 0; k < 8; k++) begin : g_offset
      logic in_range;

      assign in_range = !blocks[9] & (blocks[8:0] > 9'(k)) & !finished;

      if (k < 2) begin : g_own
        assign allowed[k] = in_range;
      end else begin : g_shared
        assign allowed[k] = in_range & near & (spread[2:0] <= 3'(7 - k));
      end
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

  // NEXT ACQUISITION
  // Blocks 0 to 7 of the next acquisition are fetched ahead into the slots whose block of the read
  // acquisition, from the group's lowest window on, lies past its last block. Block b goes to slot
  // b, so a slot is free when its block of the read acquisition, one or two eight-block rows above
  // the lowest window, is past the last block. Once the last point has passed, every slot is free.
  logic [3:0] next_count;       // readable blocks of the next acquisition, at most eight
  logic [3:0] next_count_q;
  logic [7:0] free;
  logic [7:0] next_allowed;
  logic [7:0] past_last;        // slots above the last block's slot
  logic [7:0] low_below;        // slots below the lowest window's slot
  logic       same_row;
  logic       next_row;

  always_comb begin
    next_count = '0;
    if (lead == 2'd2) begin
      next_count = (last_block > 8'd6) ? 4'd8 : {1'b0, last_block[2:0]} + 4'd1;
    end else if (lead == 2'd1) begin
      next_count = (written_blocks > 8'd7) ? 4'd8 : {1'b0, written_blocks[2:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count_q <= '0;
    end else begin
      next_count_q <= next_count;
    end
  end

  assign same_row  = group_low[7:3] == last_block[7:3];
  assign next_row  = {1'b0, group_low[7:3]} + 6'd1 == {1'b0, last_block[7:3]};
  assign past_last = 8'hFE << last_block[2:0];
  assign low_below = ~(8'hFF << group_low[2:0]);

  for (genvar s = 0; s < 8; s++) begin : g_free
    assign free[s] = finished | (low_below[s] ? (same_row | (next_row & past_last[s])) : (same_row & past_last[s]));
    assign next_allowed[s] = free[s] & (next_count_q > 4'(s));
  end

  logic [7:0][7:0] next_missing_q;
  logic            scan_buffer_q;

  for (genvar c = 0; c < 8; c++) begin : g_next
    logic [7:0] next_missing;

    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign next_missing[s] = !pending[c][s]
                             & !((&slot_written[c][s]) & !current[c][s] & (store_tag[c][s] == 8'(s)));
    end

    always_ff @(posedge clk) begin
      if (phase == Scan) begin
        next_missing_q[c] <= next_missing & next_allowed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == Scan) begin
      scan_buffer_q <= read_acq[0];
    end
  end

  // A channel asks for a block of the read acquisition first, and for one of the next acquisition
  // only when it wants none of the read acquisition.
  logic [7:0]      candidate_valid;
  logic [7:0]      candidate_next;
  logic [7:0][8:0] candidate_key;   // next acquisition, then block

  for (genvar c = 0; c < 8; c++) begin : g_candidate
    logic [7:0] rotated;
    logic [2:0] offset;
    logic       found;
    logic [2:0] next_slot;
    logic       next_found;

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

    always_comb begin
      next_slot  = '0;
      next_found = 1'b0;
      for (int k = 7; k >= 0; k--) begin
        if (next_missing_q[c][k]) begin
          next_slot  = 3'(k);
          next_found = 1'b1;
        end
      end
    end

    assign candidate_valid[c] = found | next_found;
    assign candidate_next[c]  = !found;
    assign candidate_key[c]   = found ? {1'b0, base_q[c] + {5'b0, offset}} : {1'b1, 5'b0, next_slot};
  end

  // REQUEST
  // Scan registers the wanted blocks, Pick the per-channel candidates, Choose the lowest block,
  // Mask the channels that want it, and Offer holds the request until it is taken. The slots
  // are marked in the cycle after the take, which keeps freq_ready off the slot registers, and
  // the next scan starts after that, so a block is never requested twice. The scan stays in Scan
  // in the cycle of a switch and the one after, until the registered bounds and the lowest window
  // have settled on the new acquisition.
  logic [7:0]      scan_valid;
  logic [7:0][8:0] scan_key;
  logic [8:0]      lowest;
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
        assign beats[d] = !scan_valid[d] | (scan_key[c] < scan_key[d]);
      end else begin : g_after
        assign beats[d] = !scan_valid[d] | (scan_key[c] <= scan_key[d]);
      end
    end

    assign winner[c] = scan_valid[c] & (&beats);
  end

  always_comb begin
    lowest = '0;
    for (int c = 0; c < 8; c++) begin
      lowest = lowest | (scan_key[c] & {9{winner[c]}});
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
          if (!clear & !switched) begin
            phase <= Pick;
          end
        end
        Pick: begin
          scan_valid <= candidate_valid & (candidate_next | {8{!finished}});
          phase      <= Choose;
        end
        Choose: begin
          phase <= (any & (lowest[8] | !finished)) ? Mask : Scan;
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

  // A block of the next acquisition takes the latest deadline. Its buffer is taken from the scan,
  // since the switch may fall between the scan and the offer.
  always_ff @(posedge clk) begin
    if (phase == Pick) begin
      scan_key <= candidate_key;
    end
    if (phase == Choose) begin
      lowest_q <= lowest;
    end
    if (phase == Mask) begin
      freq_block    <= lowest_q[7:0];
      freq_deadline <= lowest_q[8] ? 8'hFF : lowest_q[7:0];
      freq_buf      <= scan_buffer_q ^ lowest_q[8];
      for (int c = 0; c < 8; c++) begin
        freq_mask[c] <= scan_valid[c] & (scan_key[c] == lowest_q);
      end
    end
  end

  // SLOT UPDATE
  // The request registers hold the taken request through the Mark cycle. A load wins over the
  // clear, since the switch may fall in the Mark cycle of a request of the next acquisition whose
  // slot still holds a block of the old one.
  logic issue;

  assign issue = phase == Mark;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic       load;
      logic       fill;
      logic       slot_pending;
      logic [1:0] slot_half;
      logic [7:0] slot_tag;
      logic       slot_buf;

      assign load = issue & freq_mask[c] & (freq_block[2:0] == 3'(s));
      assign fill = beat_done & (beat_chan == 3'(c)) & (beat_block[2:0] == 3'(s));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_pending <= 1'b0;
          slot_half    <= '0;
          slot_tag     <= '0;
          slot_buf     <= 1'b0;
        end else if (load) begin
          slot_pending <= 1'b1;
          slot_half    <= 2'b00;
          slot_tag     <= freq_block;
          slot_buf     <= freq_buf;
        end else if (clear & current[c][s]) begin
          slot_half <= '0;
        end else if (fill) begin
          slot_half[beat_half] <= 1'b1;
          if (slot_half[!beat_half]) begin
            slot_pending <= 1'b0;
          end
        end
      end

      assign pending[c][s]        = slot_pending;
      assign slot_buffer[c][s]    = slot_buf;
      assign slot_written[c][s] = slot_half;
      assign store_half[c][s]     = slot_half & {2{current[c][s]}};
      assign store_tag[c][s]      = slot_tag;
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
