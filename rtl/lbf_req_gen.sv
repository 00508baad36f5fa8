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
  input  logic                ending,          // at most 256 points of the read acquisition remain to be taken

  input  logic [2:0]          head_chan,       // beat at the head of the store's return buffer
  input  logic [7:0]          head_block,
  output logic [2:0]          head_slot,

  input  logic                beat_done,
  input  logic [2:0]          beat_chan,
  input  logic [7:0]          beat_block,
  input  logic [2:0]          beat_slot,
  input  logic                beat_half,

  output logic                freq_valid,
  input  logic                freq_ready,
  output logic                freq_buf,
  output logic [7:0]          freq_block,
  output logic [7:0]          freq_mask,
  output logic [7:0]          freq_deadline,

  output logic [7:0][7:0][7:0] store_tag,
  output logic [7:0][7:0][1:0] store_half,
  output logic [2:0]          store_base,      // slot of block 0 of the read acquisition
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
  // last one left the check stage, and the clear stops a refill under way before it writes and
  // drops a request that stands for a half of the old acquisition.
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

  // STORE SLOTS
  // Block b of acquisition a takes slot (b + a N) mod 8, with N blocks an acquisition, so the
  // blocks of consecutive acquisitions take the slots in turn and the first blocks of the next
  // acquisition never share a slot with the last blocks of the read one.
  logic [2:0] read_base;
  logic [2:0] next_base;

  assign next_base  = read_base + last_block[2:0] + 3'd1;
  assign store_base = read_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_done <= 1'b0;
      read_acq  <= '0;
      read_base <= '0;
    end else if (clear) begin
      last_done <= 1'b0;
      read_acq  <= read_acq + 2'd1;
      read_base <= next_base;
    end else if (last_passed) begin
      last_done <= 1'b1;
    end
  end

  logic [7:0][2:0] read_low;        // block number mod 8 that each slot takes in the read acquisition
  logic [7:0][2:0] next_low;

  for (genvar s = 0; s < 8; s++) begin : g_low_bits
    assign read_low[s] = 3'(s) - read_base;
    assign next_low[s] = 3'(s) - next_base;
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

  // Per channel, the blocks of [window, window + 7] that are readable, in the acquisition and
  // that the channel lacks. Beyond the block after the window, a block must also lie within
  // seven blocks of the group's lowest window, so that the channels of a group ask for it
  // together. A channel whose slot for a block waits for another block is blocked on it, and so
  // is one whose next acquisition waits for the same block number, since a returned beat names
  // only its block. The store terms are kept per slot, and the range and readable limits as a
  // count of blocks from the window, so both are one compare per channel. The scan registers
  // them, and the pick rotates the slots into block order and finds the first one in the next
  // cycle.
  logic [8:0]      bound;           // first block that is unreadable or past the acquisition
  logic [7:0][7:0] lacking;
  logic [7:0][7:0] blocked;
  logic [7:0][7:0] lacking_q;
  logic [7:0][7:0] blocked_q;
  logic [7:0][7:0] allowed_q;       // offsets from the window block that may be requested
  logic [7:0][7:0] base_q;
  logic [7:0][2:0] turn_q;          // slot of the window block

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
    logic [7:0] spread;         // blocks above the group's lowest window
    logic       near;
    logic [4:0] row;
    logic [4:0] row_after;
    logic [7:0] next_waiting;
    logic [7:0] twin_waiting;   // the next acquisition waits for a block in the slot after N more

    assign blocks    = {1'b0, bound} - {2'b0, window_block[c]};
    assign spread    = window_block[c] - group_low;
    assign near      = spread[7:3] == 5'd0;
    assign row       = window_block[c][7:3];
    assign row_after = row + 5'd1;

    assign next_waiting = pending[c] & ~current[c];
    assign twin_waiting = 8'({next_waiting, next_waiting} >> (4'(last_block[2:0]) + 4'd1));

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
      logic       held;
      logic       coming;

      assign expected = {(read_low[s] < window_block[c][2:0]) ? row_after : row, read_low[s]};
      assign held     = (&store_half[c][s]) & (store_tag[c][s] == expected);
      assign coming   = pending[c][s] & current[c][s] & (store_tag[c][s] == expected);

      assign lacking[c][s] = !held & !coming;
      assign blocked[c][s] = (pending[c][s] & !coming) | (twin_waiting[s] & (expected[7:3] == 5'd0));
    end

    always_ff @(posedge clk) begin
      if (phase == Scan) begin
        lacking_q[c] <= lacking[c];
        blocked_q[c] <= blocked[c];
        allowed_q[c] <= allowed;
        base_q[c]    <= window_block[c];
        turn_q[c]    <= window_block[c][2:0] + read_base;
      end
    end
  end

  // NEXT ACQUISITION
  // Blocks of the next acquisition are fetched ahead, from block 0 on, into the slots that the
  // blocks of the read acquisition which the store keeps leave free. The store keeps the blocks
  // from the group's lowest window to the last block, and the whole acquisition while it has at
  // most eight blocks and more than 256 of its points remain to be taken. Block j of the next
  // acquisition then fits while kept blocks + j <= 7. Once the last point has passed, every slot
  // is free. A channel's request for block j of the next acquisition waits while its slot for
  // block j of the read acquisition waits, since a returned beat names only its block.
  logic [3:0] next_count;       // readable blocks of the next acquisition, at most eight
  logic [3:0] next_count_q;
  logic [7:0] next_allowed;
  logic [7:0] keep_from;        // lowest kept block of the read acquisition
  logic [8:0] kept;             // kept blocks minus one
  logic       trim;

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

  assign trim      = (last_block[7:3] != 5'd0) | ending;
  assign keep_from = trim ? group_low : 8'd0;
  assign kept      = {1'b0, last_block} - {1'b0, keep_from};

  for (genvar s = 0; s < 8; s++) begin : g_free
    logic fits;

    assign fits = !kept[8] & (kept[7:3] == 5'd0) & ({1'b0, kept[2:0]} + {1'b0, next_low[s]} <= 4'd6);
    assign next_allowed[s] = (finished | fits) & (next_count_q > {1'b0, next_low[s]});
  end

  logic [7:0][7:0] next_lacking_q;
  logic [7:0][7:0] next_blocked_q;
  logic            scan_buffer_q;
  logic [2:0]      scan_read_base_q;
  logic [2:0]      scan_next_base_q;

  for (genvar c = 0; c < 8; c++) begin : g_next
    logic [7:0] next_lacking;
    logic [7:0] next_blocked;
    logic [7:0] read_waiting;   // the read acquisition's slot waits for a block below 8
    logic [7:0] twin_read;      // ... for the block number that the slot takes in the next one

    for (genvar s = 0; s < 8; s++) begin : g_read_low
      assign read_waiting[s] = pending[c][s] & current[c][s] & (store_tag[c][s][7:3] == 5'd0);
    end

    // The read acquisition's slot for block j lies N slots before the next acquisition's.
    assign twin_read = 8'({read_waiting, read_waiting} >> (~last_block[2:0]));

    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic match;
      logic coming;

      assign match  = !current[c][s] & (store_tag[c][s] == {5'b0, next_low[s]});
      assign coming = pending[c][s] & match;

      assign next_lacking[s] = next_allowed[s] & !coming & !((&slot_written[c][s]) & match);
      assign next_blocked[s] = (pending[c][s] & !coming) | twin_read[s];
    end

    always_ff @(posedge clk) begin
      if (phase == Scan) begin
        next_lacking_q[c] <= next_lacking;
        next_blocked_q[c] <= next_blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == Scan) begin
      scan_buffer_q    <= read_acq[0];
      scan_read_base_q <= read_base;
      scan_next_base_q <= next_base;
    end
  end

  // A channel asks for a block of the read acquisition first, and for one of the next acquisition
  // only when it lacks none of the read acquisition.
  logic [7:0]      candidate_valid;
  logic [7:0]      candidate_next;
  logic [7:0]      candidate_blocked;
  logic [7:0][8:0] candidate_key;   // next acquisition, then block

  for (genvar c = 0; c < 8; c++) begin : g_candidate
    logic [7:0] rotated;
    logic [7:0] rotated_blocked;
    logic [7:0] next_rotated;
    logic [7:0] next_rotated_blocked;
    logic [2:0] offset;
    logic       found;
    logic [2:0] next_block;
    logic       next_found;

    assign rotated         = 8'({lacking_q[c], lacking_q[c]} >> turn_q[c]) & allowed_q[c];
    assign rotated_blocked = 8'({blocked_q[c], blocked_q[c]} >> turn_q[c]);
    assign next_rotated         = 8'({next_lacking_q[c], next_lacking_q[c]} >> scan_next_base_q);
    assign next_rotated_blocked = 8'({next_blocked_q[c], next_blocked_q[c]} >> scan_next_base_q);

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
      next_block = '0;
      next_found = 1'b0;
      for (int k = 7; k >= 0; k--) begin
        if (next_rotated[k]) begin
          next_block = 3'(k);
          next_found = 1'b1;
        end
      end
    end

    assign candidate_valid[c]   = found | next_found;
    assign candidate_next[c]    = !found;
    assign candidate_blocked[c] = found ? rotated_blocked[offset] : next_rotated_blocked[next_block];
    assign candidate_key[c]     = found ? {1'b0, base_q[c] + {5'b0, offset}} : {1'b1, 5'b0, next_block};
  end

  // REQUEST
  // Scan registers the wanted blocks, Pick the per-channel candidates, Choose the lowest block,
  // Mask the channels that want it, and Offer holds the request until it is taken. The slots
  // are marked in the cycle after the take, which keeps freq_ready off the slot registers, and
  // the next scan starts after that, so a block is never requested twice. The scan stays in Scan
  // in the cycle of a switch and the one after, until the registered bounds and the lowest window
  // have settled on the new acquisition. While a channel that wants the chosen block is blocked
  // on it, Mask drops the request and scans again, so the channels that lack a block ask for it
  // in one request once their slots are free.
  logic [7:0]      scan_valid;
  logic [7:0]      scan_blocked;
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

  logic [7:0] chosen;
  logic       wait_blocked;

  for (genvar c = 0; c < 8; c++) begin : g_chosen
    assign chosen[c] = scan_valid[c] & (scan_key[c] == lowest_q);
  end

  assign wait_blocked = |(chosen & scan_blocked);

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
          freq_valid <= !wait_blocked;
          phase      <= wait_blocked ? Scan : Offer;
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
  logic [2:0] freq_slot;

  always_ff @(posedge clk) begin
    if (phase == Pick) begin
      scan_key     <= candidate_key;
      scan_blocked <= candidate_blocked;
    end
    if (phase == Choose) begin
      lowest_q <= lowest;
    end
    if (phase == Mask) begin
      freq_block    <= lowest_q[7:0];
      freq_deadline <= lowest_q[8] ? 8'hFF : lowest_q[7:0];
      freq_buf      <= scan_buffer_q ^ lowest_q[8];
      freq_slot     <= lowest_q[2:0] + (lowest_q[8] ? scan_next_base_q : scan_read_base_q);
      freq_mask     <= chosen;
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

      assign load = issue & freq_mask[c] & (freq_slot == 3'(s));
      assign fill = beat_done & (beat_chan == 3'(c)) & (beat_slot == 3'(s));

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

  // BEAT SLOT
  // A returned beat names only its block. Its slot is the read acquisition's slot for that block
  // when that slot waits for it, and else the next acquisition's, because two waiting slots of a
  // channel never wait for the same block number.
  logic [2:0] head_read_slot;
  logic [7:0] head_pending;
  logic [7:0] head_current;
  logic [7:0][7:0] head_tags;
  logic [7:0]      head_tag;
  logic            head_read;

  assign head_read_slot = head_block[2:0] + read_base;
  assign head_pending   = pending[head_chan];
  assign head_current   = current[head_chan];
  assign head_tags      = store_tag[head_chan];
  assign head_tag       = head_tags[head_read_slot];
  assign head_read      = head_pending[head_read_slot] & head_current[head_read_slot] & (head_tag == head_block);
  assign head_slot      = head_read ? head_read_slot : head_block[2:0] + next_base;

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
  logic [7:0]      twin_tags;

  assign beat_pending = pending[beat_chan];
  assign beat_tags    = store_tag[beat_chan];

  for (genvar c = 0; c < 8; c++) begin : g_twin_check
    logic [7:0] twin;

    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [7:0] same;

      for (genvar t = 0; t < 8; t++) begin : g_other
        assign same[t] = (t != s) & pending[c][t] & (store_tag[c][t] == store_tag[c][s]);
      end

      assign twin[s] = pending[c][s] & (|same);
    end

    assign twin_tags[c] = |twin;
  end

  always @(posedge clk) if (checks_on) begin
    beat_for_pending_block : assert ((beat_done & !(beat_pending[beat_slot]
                                     & (beat_tags[beat_slot] == beat_block))) !== 1'b1);
    one_slot_per_block : assert ((|twin_tags) !== 1'b1);
    request_held : assert ((held_q & !(freq_valid & (freq_block == held_block_q)
                           & (freq_mask == held_mask_q))) !== 1'b1);
  end

endmodule
