// Fetch scheduler: merges group requests into open bursts and issues them by deadline.
module lbf_scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [11:0]     cfg_base,

  // fetch requests from the groups
  input  logic [3:0]      freq_valid,
  output logic [3:0]      freq_ready,
  input  logic [3:0]      freq_buf,
  input  logic [3:0][7:0] freq_block,
  input  logic [3:0][7:0] freq_mask,
  input  logic [3:0][7:0] freq_deadline,

  // AR slice: id, address bits 31:9, arlen bits 5:4
  output logic            ar_valid,
  input  logic            ar_ready,
  output logic [7:0]      ar_id,
  output logic [22:0]     ar_addr,
  output logic [1:0]      ar_span,

  // pending table write port, registered
  output logic            pt_write,
  output logic [7:0]      pt_addr,
  output logic [63:0]     pt_data,

  // ID release at the last read beat
  input  logic            free_valid,
  input  logic [7:0]      free_id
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

  // REQUEST HOLDING REGISTERS
  logic [3:0]       hold_v_q;
  logic [3:0]       hold_buf_q;
  logic [3:0][7:0]  hold_block_q;
  logic [3:0][7:0]  hold_mask_q;
  logic [3:0][7:0]  hold_deadline_q;
  logic [3:0]       capture;
  logic [3:0]       taken;
  logic [3:0]       hold_v_next;

  // OPEN BURSTS
  logic [15:0]       ent_v_q;
  logic [15:0]       ent_buf_q;
  logic [15:0][7:0]  ent_block_q;
  logic [15:0][7:0]  ent_deadline_q;
  logic [15:0][31:0] ent_mask_q;

  // ROUND ROBIN AND MERGE
  logic [1:0]   rr_q;
  logic [1:0]   rr_next;
  logic [3:0]   grant_q;             // request to merge in this cycle, one-hot
  logic [3:0]   grant_next;
  logic [1:0]   req_group;
  logic         req_v;
  logic         req_buf;
  logic [7:0]   req_block;
  logic [7:0]   req_deadline;
  logic [31:0]  req_mask;
  logic [15:0]  match;
  logic         any_match;
  logic         full;
  logic [15:0]  free_oh;
  logic [15:0]  alloc_oh;
  logic         take;
  logic [15:0]  changed;
  logic [15:0]  changed_minus;

  // DEADLINE SELECTION
  logic [15:0][8:0] key;
  logic [15:0]      quad_win;
  logic [3:0][8:0]  quad_key;
  logic [3:0]       top_win;
  logic [15:0]      sel_oh;
  logic             sel_en;
  logic             sel_v_q;
  logic [15:0]      sel_oh_q;            // entry moving to the issue register

  // ISSUE REGISTER
  logic         iss_v_q;
  logic         iss_buf_q;
  logic [7:0]   iss_block_q;
  logic [31:0]  iss_mask_q;
  logic [1:0]   iss_glo_q;
  logic [1:0]   iss_ghi_q;
  logic         move_buf;
  logic [7:0]   move_block;
  logic [31:0]  move_mask;
  logic [3:0]   move_groups;
  logic [1:0]   move_glo;
  logic [1:0]   move_ghi;
  logic [255:0] busy_q;
  logic [7:0]   next_id_q;
  logic         id_free;
  logic         iss_fire;

  // REQUEST CAPTURE
  assign capture = freq_valid & freq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_v_q        <= 4'd0;
      hold_buf_q      <= 4'd0;
      hold_block_q    <= '0;
      hold_mask_q     <= '0;
      hold_deadline_q <= '0;
      freq_ready      <= 4'd0;
    end else begin
      hold_v_q   <= hold_v_next;
      freq_ready <= ~hold_v_next;
      for (int g = 0; g < 4; g++) begin
        if (capture[g]) begin
          hold_buf_q[g]      <= freq_buf[g];
          hold_block_q[g]    <= freq_block[g];
          hold_mask_q[g]     <= freq_mask[g];
          hold_deadline_q[g] <= freq_deadline[g];
        end
      end
    end
  end

  assign hold_v_next = capture | (hold_v_q & ~taken);

  // ROUND ROBIN, ONE REQUEST A CYCLE
  // The grant for the next cycle is picked from the next holding state and registered, so the
  // merge loop starts from a one-hot select instead of the round-robin search.
  function automatic logic [3:0] pick_first(input logic [1:0] first, input logic [3:0] pending);
    logic [1:0] candidate;
    logic [1:0] winner;
    winner = first;
    for (int k = 3; k >= 0; k--) begin
      candidate = first + k[1:0];
      if (pending[candidate]) begin
        winner = candidate;
      end
    end
    for (int g = 0; g < 4; g++) begin
      pick_first[g] = (|pending) & (winner == g[1:0]);
    end
  endfunction

  assign req_v = |grant_q;
  assign req_group = {grant_q[3] | grant_q[2], grant_q[3] | grant_q[1]};
  assign rr_next = req_v ? req_group + 2'd1 : rr_q;
  assign grant_next = pick_first(rr_next, hold_v_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_q    <= 2'd0;
      grant_q <= 4'd0;
    end else begin
      rr_q    <= rr_next;
      grant_q <= grant_next;
    end
  end

  // REQUEST SELECT
  // Constant part-selects only: a variable select on the left becomes a negative-offset select in
  // Yosys's output, which Verilator reads wrongly in the mutation runs.
  always_comb begin
    req_buf = 1'b0;
    req_block = 8'd0;
    req_deadline = 8'd0;
    for (int g = 0; g < 4; g++) begin
      req_buf = req_buf | (hold_buf_q[g] & grant_q[g]);
      req_block = req_block | (hold_block_q[g] & {8{grant_q[g]}});
      req_deadline = req_deadline | (hold_deadline_q[g] & {8{grant_q[g]}});
      req_mask[8*g +: 8] = hold_mask_q[g] & {8{grant_q[g]}};
    end
  end

  // MERGE COMPARE
  // same_q holds, for every held request and open burst, whether both are valid for one buffer and
  // block. It is computed a cycle ahead from the next entry and holding state, so the merge loop
  // starts from flops. The entry in sel_oh_q leaves the table in this cycle, so a request for its
  // block must open a new entry.
  logic [3:0][15:0] same_q;
  logic [3:0][15:0] same_next;
  logic [3:0]       req_same_next;
  logic [3:0][15:0] group_match;
  logic [3:0]       group_hit;

  for (genvar g = 0; g < 4; g++) begin : g_group_match
    assign req_same_next[g] = capture[g] ? ({req_buf, req_block} == {freq_buf[g], freq_block[g]})
                                         : ({req_buf, req_block} == {hold_buf_q[g], hold_block_q[g]});
    for (genvar i = 0; i < 16; i++) begin : g_entry
      assign group_match[g][i] = same_q[g][i] & ~sel_oh_q[i];
      always_comb begin
        if (sel_oh_q[i]) begin
          same_next[g][i] = 1'b0;
        end else if (alloc_oh[i]) begin
          same_next[g][i] = req_same_next[g];
        end else if (capture[g]) begin
          same_next[g][i] = ent_v_q[i] & ({ent_buf_q[i], ent_block_q[i]} == {freq_buf[g], freq_block[g]});
        end else begin
          same_next[g][i] = same_q[g][i];
        end
      end
    end
    assign group_hit[g] = |group_match[g];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_q <= '0;
    end else begin
      same_q <= same_next;
    end
  end

  always_comb begin
    match = 16'd0;
    for (int g = 0; g < 4; g++) begin
      match = match | (group_match[g] & {16{grant_q[g]}});
    end
  end

  // MERGE OR ALLOCATE
  assign any_match = |(group_hit & grant_q);
  assign full = &ent_v_q;

  // Lowest free entry as a wide AND per entry rather than an increment, so no carry chain is in the loop.
  for (genvar i = 0; i < 16; i++) begin : g_free
    if (i == 0) begin : g_first
      assign free_oh[i] = ~ent_v_q[0];
    end else begin : g_rest
      assign free_oh[i] = ~ent_v_q[i] & (&ent_v_q[i-1:0]);
    end
  end

  assign take = req_v & (any_match | ~full);
  assign alloc_oh = (req_v & ~any_match) ? free_oh : 16'd0;
  assign changed = (req_v ? match : 16'd0) | alloc_oh;
  assign changed_minus = changed - 16'd1;
  assign taken = grant_q & {4{take}};

  // DEADLINE SELECTION
  // Minimum of {invalid, deadline} in two levels of four, the lower index winning a tie.
  for (genvar i = 0; i < 16; i++) begin : g_key
    assign key[i] = {~ent_v_q[i], ent_deadline_q[i]};
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad
    for (genvar a = 0; a < 4; a++) begin : g_member
      logic [3:0] beats;
      for (genvar b = 0; b < 4; b++) begin : g_rival
        if (b < a) begin : g_lower
          assign beats[b] = key[4*q+a] < key[4*q+b];
        end else if (b > a) begin : g_upper
          assign beats[b] = key[4*q+a] <= key[4*q+b];
        end else begin : g_self
          assign beats[b] = 1'b1;
        end
      end
      assign quad_win[4*q+a] = &beats;
    end
    assign quad_key[q] = (key[4*q] & {9{quad_win[4*q]}})
                       | (key[4*q+1] & {9{quad_win[4*q+1]}})
                       | (key[4*q+2] & {9{quad_win[4*q+2]}})
                       | (key[4*q+3] & {9{quad_win[4*q+3]}});
  end

  for (genvar a = 0; a < 4; a++) begin : g_top
    logic [3:0] beats;
    for (genvar b = 0; b < 4; b++) begin : g_rival
      if (b < a) begin : g_lower
        assign beats[b] = quad_key[a] < quad_key[b];
      end else if (b > a) begin : g_upper
        assign beats[b] = quad_key[a] <= quad_key[b];
      end else begin : g_self
        assign beats[b] = 1'b1;
      end
    end
    assign top_win[a] = &beats;
  end

  for (genvar i = 0; i < 16; i++) begin : g_select
    assign sel_oh[i] = top_win[i/4] & quad_win[i] & ent_v_q[i];
  end

  // One choice every second cycle at most, and only when the issue register is free for the move.
  assign sel_en = ~sel_v_q & (~iss_v_q | iss_fire);

  // OPEN BURST UPDATE
  // A freed entry clears its mask, so an allocation and a merge both OR the request's mask in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_v_q        <= 16'd0;
      ent_buf_q      <= 16'd0;
      ent_block_q    <= '0;
      ent_deadline_q <= '0;
      ent_mask_q     <= '0;
      sel_v_q        <= 1'b0;
      sel_oh_q       <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (sel_oh_q[i]) begin
          ent_v_q[i]    <= 1'b0;
          ent_mask_q[i] <= 32'd0;
        end else begin
          if (changed[i]) begin
            ent_mask_q[i] <= ent_mask_q[i] | req_mask;
          end
          if (alloc_oh[i]) begin
            ent_v_q[i]        <= 1'b1;
            ent_buf_q[i]      <= req_buf;
            ent_block_q[i]    <= req_block;
            ent_deadline_q[i] <= req_deadline;
          end
        end
      end
      sel_v_q  <= sel_en & (|ent_v_q);
      sel_oh_q <= sel_en ? sel_oh : 16'd0;
    end
  end

  // MOVE TO THE ISSUE REGISTER
  always_comb begin
    move_buf = 1'b0;
    move_block = 8'd0;
    move_mask = 32'd0;
    for (int i = 0; i < 16; i++) begin
      move_buf = move_buf | (ent_buf_q[i] & sel_oh_q[i]);
      move_block = move_block | (ent_block_q[i] & {8{sel_oh_q[i]}});
      move_mask = move_mask | (ent_mask_q[i] & {32{sel_oh_q[i]}});
    end
    for (int g = 0; g < 4; g++) begin
      move_groups[g] = |move_mask[8*g +: 8];
    end
    move_glo = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (move_groups[g]) begin
        move_glo = g[1:0];
      end
    end
    move_ghi = 2'd0;
    for (int g = 0; g < 4; g++) begin
      if (move_groups[g]) begin
        move_ghi = g[1:0];
      end
    end
  end

  // ISSUE AND ID ALLOCATION
  assign id_free = ~busy_q[next_id_q];
  assign iss_fire = iss_v_q & ar_ready & id_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_v_q     <= 1'b0;
      iss_buf_q   <= 1'b0;
      iss_block_q <= 8'd0;
      iss_mask_q  <= 32'd0;
      iss_glo_q   <= 2'd0;
      iss_ghi_q   <= 2'd0;
      busy_q      <= '0;
      next_id_q   <= 8'd0;
      pt_write    <= 1'b0;
      pt_addr     <= 8'd0;
      pt_data     <= 64'd0;
    end else begin
      if (sel_v_q) begin
        iss_v_q     <= 1'b1;
        iss_buf_q   <= move_buf;
        iss_block_q <= move_block;
        iss_mask_q  <= move_mask;
        iss_glo_q   <= move_glo;
        iss_ghi_q   <= move_ghi;
      end else if (iss_fire) begin
        iss_v_q <= 1'b0;
      end
      if (free_valid) begin
        busy_q[free_id] <= 1'b0;
      end
      if (iss_fire) begin
        busy_q[next_id_q] <= 1'b1;
        next_id_q <= next_id_q + 8'd1;
      end
      pt_write <= iss_fire;
      if (iss_fire) begin
        pt_addr <= next_id_q;
        pt_data <= {19'd0, iss_buf_q, iss_ghi_q, iss_glo_q, iss_block_q, iss_mask_q};
      end
    end
  end

  assign ar_valid = iss_fire;
  assign ar_id = next_id_q;
  assign ar_addr = {cfg_base, iss_buf_q, iss_block_q, iss_glo_q};
  assign ar_span = iss_ghi_q - iss_glo_q;

  // CHECKS
  // One merge decision a cycle, never on the entry that is moving to the issue register.
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  always @(posedge clk) if (checks_on) begin
    assert (((changed & changed_minus) != 16'd0) !== 1'b1);
    assert (((changed & sel_oh_q) != 16'd0) !== 1'b1);
    assert ((sel_v_q & iss_v_q) !== 1'b1);
  end

  // The registered compare agrees with a direct one for every held request.
  for (genvar g = 0; g < 4; g++) begin : g_same_check
    for (genvar i = 0; i < 16; i++) begin : g_entry
      always @(posedge clk) if (checks_on) begin
        assert ((hold_v_q[g] & (same_q[g][i] != (ent_v_q[i] & (ent_buf_q[i] == hold_buf_q[g])
                                                   & (ent_block_q[i] == hold_block_q[g])))) !== 1'b1);
      end
    end
  end

endmodule
