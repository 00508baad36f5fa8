// Focal-point pipeline of eight channels: index, check, select, interpolate and output stages.
module lbf_point_pipe (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][12:0]    channel_last,    // last sample, one copy per channel
  input  logic [19:0]         last_point,
  input  logic [1:0]          read_acq,

  input  logic                fidx_take,
  input  logic [135:0]        fidx_delay,
  output logic                fidx_hit,
  input  logic                fidx_adv,
  output logic                fout_valid,
  output logic [111:0]        fout_data,

  output logic [7:0]          s1_valid_local,  // index stage occupied, one copy per channel window
  output logic                s1_current,      // point belongs to the read acquisition
  output logic [7:0][12:0]    s1_whole,        // sample of x0 before the clamp
  output logic [7:0]          s2_valid_local,  // check stage occupied, one copy per channel window
  output logic                s2_current,
  output logic                s2_selectable,   // check stage holds a point that may leave now
  output logic [7:0][12:0]    s2_first,
  output logic [7:0][12:0]    s2_second,
  input  logic [7:0]          s1_hit,
  input  logic [7:0]          s2_hit,
  input  logic [7:0][15:0]    select_first,
  input  logic [7:0][15:0]    select_second,
  output logic                last_passed,     // last point of an acquisition left the select stage
  output logic                ending           // at most 256 points of the read acquisition remain to be taken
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

  // POINT COUNT
  // Takes are at least two cycles apart, so the next count and its end flag are registered in
  // the cycle after a take and the take itself only selects them.
  logic [19:0] point_count;
  logic [19:0] point_next;
  logic [1:0]  point_acq;
  logic        point_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= '0;
      point_acq   <= '0;
    end else if (fidx_take) begin
      point_count <= point_next;
      point_acq   <= point_acq + 2'(point_last);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_next <= 20'd1;
      point_last <= 1'b0;
    end else begin
      point_next <= (point_count == last_point) ? 20'd0 : point_count + 20'd1;
      point_last <= point_count == last_point;
    end
  end

  // END OF THE READ ACQUISITION
  logic [19:0] points_left;

  assign points_left = last_point - point_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else begin
      ending <= (point_acq != read_acq) | (points_left[19:8] == 12'd0);
    end
  end

  // INDEX STAGE
  logic         s1_valid;
  logic         s2_valid;
  logic [135:0] s1_delay;
  logic [1:0]   s1_acq;
  logic         s1_last;
  logic         s1_waited;
  logic         s1_move;

  assign s1_move = s1_valid & (!s2_valid | fidx_adv);

  // Every copy of a valid bit, this one included, is kept, so that synthesis merges none of
  // them into another.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_waited <= 1'b0;
    end else begin
      s1_valid  <= fidx_take | (s1_valid & !s1_move);
      s1_waited <= !fidx_take & s1_valid & !s1_move;
    end
  end

  // A take only ever finds the stage empty, so the index registers load in every cycle that the
  // stage is empty and the take reaches the valid bits alone. The data enables of this stage and
  // the next have their own copies of the valid bits, kept through synthesis, so that the
  // hundreds of enables stay off the nets of the hit and valid logic.
  logic s1_held;
  logic s2_held;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_held <= 1'b0;
      s2_held <= 1'b0;
    end else begin
      s1_held <= fidx_take | (s1_valid & !s1_move);
      s2_held <= s1_move | (s2_valid & !fidx_adv);
    end
  end

  always_ff @(posedge clk) begin
    if (!s1_held) begin
      s1_delay <= fidx_delay;
      s1_acq   <= point_acq;
      s1_last  <= point_last;
    end
  end

  assign s1_current = s1_acq == read_acq;

  // End clamp: from sample L-1 on, both taps use sample L-1.
  logic [7:0][3:0]  s1_fraction;
  logic [7:0][12:0] s1_first;
  logic [7:0][12:0] s1_second;
  logic [7:0]       s1_beyond;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [12:0] whole;
      whole = s1_delay[17*c+4 +: 13];
      s1_whole[c] = whole;
      s1_beyond[c] = whole >= channel_last[c];
      s1_fraction[c] = s1_delay[17*c +: 4];
      if (s1_beyond[c]) begin
        s1_first[c]  = channel_last[c];
        s1_second[c] = channel_last[c];
      end else begin
        s1_first[c]  = whole;
        s1_second[c] = whole + 13'd1;
      end
    end
  end

  // CHECK STAGE
  logic [7:0][3:0] s2_fraction;
  logic [1:0]      s2_acq;
  logic            s2_last;
  logic            s2_waited;
  logic            hold;
  logic            s1_all_hit;
  logic            s2_all_hit;

  logic            held_hit;

  // The advance selects the hit last, after both candidates have settled.
  assign hold = s2_valid & !fidx_adv;
  assign held_hit = s2_valid ? s2_all_hit : s1_all_hit;
  assign s1_all_hit = s1_valid & s1_current & (&s1_hit);
  assign s2_all_hit = s2_current & (&s2_hit);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_waited <= 1'b0;
      fidx_hit  <= 1'b0;
    end else begin
      s2_valid <= s1_move | hold;
      fidx_hit <= fidx_adv ? s1_all_hit : held_hit;
      if (s1_move) begin
        s2_waited <= s1_waited;
      end else if (hold) begin
        s2_waited <= 1'b1;
      end
    end
  end

  // The check-stage data loads whenever the stage is free or advancing, whether or not a point
  // arrives, which keeps the index-stage valid bit out of the enables.
  always_ff @(posedge clk) begin
    if (!s2_held | fidx_adv) begin
      s2_first    <= s1_first;
      s2_second   <= s1_second;
      s2_fraction <= s1_fraction;
      s2_acq      <= s1_acq;
      s2_last     <= s1_last;
    end
  end

  // Each window selects its leading point with its own copies of the valid bits, which keeps
  // that select off one net with hundreds of loads. The copies are kept through synthesis.
  for (genvar c = 0; c < 8; c++) begin : g_valid_copy
    logic copy;
    logic index_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= s1_move | hold;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_copy <= 1'b0;
      end else begin
        index_copy <= fidx_take | (s1_valid & !s1_move);
      end
    end

    assign s2_valid_local[c] = copy;
    assign s1_valid_local[c] = index_copy;
  end

  assign s2_current = s2_acq == read_acq;
  assign s2_selectable = s2_valid & fidx_hit;

  // SELECT STAGE
  // Data registers load every cycle so that fidx_adv only reaches the valid bits. The stage
  // holds the two taps as selected, and all arithmetic is left to the interpolator.
  logic [7:0][15:0] s3_first;
  logic [7:0][15:0] s3_second;
  logic [7:0][3:0]  s3_fraction;
  logic             s3_valid;
  logic             s3_last;

  always_ff @(posedge clk) begin
    s3_first    <= select_first;
    s3_second   <= select_second;
    s3_fraction <= s2_fraction;
    s3_last     <= s2_last;
  end

  // INTERPOLATE AND OUTPUT STAGES
  logic s4_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      fout_valid <= 1'b0;
    end else begin
      s3_valid   <= s2_valid & fidx_adv;
      s4_valid   <= s3_valid;
      fout_valid <= s4_valid;
    end
  end

  assign last_passed = s3_valid & s3_last;

  for (genvar c = 0; c < 8; c++) begin : g_interp
    lbf_interp u_interp (
      .clk       (clk),
      .first     (s3_first[c]),
      .second    (s3_second[c]),
      .fraction  (s3_fraction[c]),
      .result    (fout_data[14*c +: 14])
    );
  end

  // CHECKS
  // A point that never waited leaves three cycles after its advance and five after its take.
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  logic       fresh_advance;
  logic [2:0] fresh_history;
  logic [1:0] take_history;
  logic [2:0] advance_history;

  assign fresh_advance = s2_valid & fidx_adv & !s2_waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_history   <= '0;
      take_history    <= '0;
      advance_history <= '0;
    end else begin
      fresh_history   <= {fresh_history[1:0], fresh_advance};
      take_history    <= {take_history[0], fidx_take};
      advance_history <= {advance_history[1:0], s2_valid & fidx_adv};
    end
  end

  always @(posedge clk) if (checks_on) begin
    hit_path_latency : assert ((fresh_history[2] & !fout_valid) !== 1'b1);
    hit_path_take : assert ((fresh_advance & !take_history[1]) !== 1'b1);
    output_from_advance : assert ((fout_valid & !advance_history[2]) !== 1'b1);
    take_into_empty : assert ((fidx_take & s1_valid) !== 1'b1);
    held_copies : assert (((s1_held != s1_valid) | (s2_held != s2_valid)
                           | (s1_valid_local != {8{s1_valid}}) | (s2_valid_local != {8{s2_valid}})) !== 1'b1);
    advance_on_hit : assert ((fidx_adv & !(s2_valid & fidx_hit)) !== 1'b1);
  end

endmodule
