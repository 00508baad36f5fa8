// Active window of one channel: two aligned halves in flops, refilled from the fetched-burst store.
module lbf_window #(
  parameter  int DEPTH     = 16,
  localparam int HALF      = DEPTH / 2,
  localparam int SHIFT     = $clog2(HALF),
  localparam int HALF_BITS = 13 - SHIFT
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          clear,
  input  logic [12:0]                   last_sample,

  input  logic                          s1_valid,
  input  logic                          s1_current,
  input  logic [12:0]                   s1_whole,        // index before the end clamp
  input  logic                          s2_valid,
  input  logic                          s2_current,
  input  logic                          s2_selectable,
  input  logic [12:0]                   s2_first,
  input  logic [12:0]                   s2_second,
  output logic                          s1_hit,
  output logic                          s2_hit,
  output logic [15:0]                   select_first,
  output logic [15:0]                   select_second,

  output logic                          target_valid,    // the leading point belongs to the read acquisition
  output logic [7:0]                    target_block,    // block of its first tap
  input  logic [7:0][7:0]               store_tag,       // block held in each store slot
  input  logic [7:0][1:0]               store_half,      // halves of that block written
  input  logic [2:0]                    store_base,      // slot of block 0 of the read acquisition

  output logic [1:0]                    refill_claim,    // registered request
  output logic [1:0]                    refill_demand,   // the leading point needs this half
  output logic [1:0][HALF_BITS-1:0]     refill_half,
  input  logic [1:0]                    refill_grant,    // store read granted, before the in-use check
  input  logic [127:0]                  refill_data,
  output logic                          busy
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

  // HALF STATE
  // A slot holds halves of its own parity. The countdown runs 3, 2, 1 after a grant and the data
  // is written at 1, so a slot counts as present for a hit from 2 on through the write bypass.
  logic [1:0][HALF_BITS-1:0] tag;
  logic [1:0]                valid;
  logic [1:0][1:0]           countdown;
  logic [1:0]                present;
  logic [1:0]                writing;

  for (genvar s = 0; s < 2; s++) begin : g_state
    assign writing[s] = countdown[s] == 2'd1;
    assign present[s] = valid[s] | writing[s] | (countdown[s] == 2'd2);
  end

  // HIT CHECK
  // The index stage works on the unclamped halves and on the last half side by side, and the
  // clamp only selects at the end. Valid halves never lie beyond the last half, so a clamped
  // point matches a tag through its unclamped halves only where the clamp gives the same half.
  logic [HALF_BITS-1:0] last_half;
  logic [HALF_BITS-1:0] raw_low;
  logic [HALF_BITS-1:0] raw_high;
  logic [HALF_BITS-1:0] s2_low;
  logic [HALF_BITS-1:0] s2_high;
  logic                 raw_hit;
  logic                 last_hit;
  logic                 s1_beyond;

  // The window has its own end compare, apart from the clamp of the point pipeline, to keep
  // the fanout of each compare low.
  assign s1_beyond  = s1_whole >= last_sample;
  assign last_half  = last_sample[12:SHIFT];
  assign raw_low    = s1_whole[12:SHIFT];
  assign raw_high   = raw_low + HALF_BITS'(&s1_whole[SHIFT-1:0]);
  assign s2_low     = s2_first[12:SHIFT];
  assign s2_high    = s2_second[12:SHIFT];

  assign raw_hit  = present[raw_low[0]] & (tag[raw_low[0]] == raw_low)
                  & present[raw_high[0]] & (tag[raw_high[0]] == raw_high);
  assign last_hit = present[last_half[0]] & (tag[last_half[0]] == last_half);
  assign s1_hit   = s1_beyond ? last_hit : raw_hit;
  assign s2_hit   = present[s2_low[0]] & (tag[s2_low[0]] == s2_low)
                  & present[s2_high[0]] & (tag[s2_high[0]] == s2_high);

  // REFILL TARGET
  // The leading point (check stage if occupied, else index stage) wants halves H and H+1 with H
  // the half of its first tap. The second slot is a prefetch unless the point spans both halves.
  // The even slot takes H rounded up to even, the odd slot H with its low bit set, and the
  // index-stage terms are formed before the clamp selects them.
  logic                      lead_valid;
  logic                      lead_current;
  logic [HALF_BITS-1:0]      lead_low;
  logic                      spans;
  logic                      before_last;
  logic [1:0]                desire;
  logic [1:0][HALF_BITS-1:0] desired;
  logic [1:0]                available;
  logic [1:0]                want_next;
  logic [1:0]                want_q;
  logic [1:0]                demand_next;
  logic [1:0]                demand_q;
  logic [1:0][HALF_BITS-1:0] half_q;
  logic [HALF_BITS-1:0]      raw_even;
  logic [HALF_BITS-1:0]      last_even;
  logic [HALF_BITS-1:0]      s2_even;
  logic [HALF_BITS-1:0]      s1_low;

  assign raw_even  = {raw_low[HALF_BITS-1:1] + (HALF_BITS-1)'(raw_low[0]), 1'b0};
  assign last_even = {last_half[HALF_BITS-1:1] + (HALF_BITS-1)'(last_half[0]), 1'b0};
  assign s2_even   = {s2_low[HALF_BITS-1:1] + (HALF_BITS-1)'(s2_low[0]), 1'b0};
  assign s1_low    = s1_beyond ? last_half : raw_low;

  assign lead_valid   = s2_valid | s1_valid;
  assign lead_current = s2_valid ? s2_current : (s1_valid & s1_current);
  assign lead_low     = s2_valid ? s2_low : s1_low;
  assign spans        = s2_valid ? (s2_high != s2_low) : (!s1_beyond & (&s1_whole[SHIFT-1:0]));
  assign before_last  = s2_valid ? (s2_low < last_half) : (!s1_beyond & (raw_low < last_half));
  assign desired[0]   = s2_valid ? s2_even : (s1_beyond ? last_even : raw_even);
  assign desired[1]   = {lead_low[HALF_BITS-1:1], 1'b1};

  assign target_valid = lead_current;
  assign target_block = s2_valid ? s2_first[12:5] : (s1_beyond ? last_sample[12:5] : s1_whole[12:5]);

  for (genvar s = 0; s < 2; s++) begin : g_target
    logic [8:0]  sixteenth;      // sample number divided by 16
    logic [7:0]  block;
    logic [2:0]  slot;
    logic [7:0]  slot_tag;
    logic [1:0]  slot_half;

    assign desire[s]  = demand_next[s] | before_last;
    assign demand_next[s] = (lead_low[0] == 1'(s)) | spans;
    assign sixteenth = 9'(desired[s] >> (4 - SHIFT));
    assign block = sixteenth[8:1];
    assign slot         = block[2:0] + store_base;
    assign slot_tag     = store_tag[slot];
    assign slot_half    = store_half[slot];
    assign available[s] = (slot_tag == block) & slot_half[sixteenth[0]];

    assign want_next[s] = lead_current & desire[s] & (countdown[s] == 2'd0)
                        & !(valid[s] & (tag[s] == desired[s])) & available[s];
  end

  // The request is registered and the store arbitrates the registered requests alone, so the
  // grant comes from flops. The window then refuses a grant for a valid half that a point
  // selectable in the next cycle uses: the check-stage point, and the index-stage point too when
  // the check stage is empty or hits. A refused grant only costs the read. The request drops
  // while its half is in use, because beat writes wait for every request, and the point that
  // holds the half can wait for data in the very beat that a standing request holds off. An
  // accepted request is not repeated because the countdown has started. A request stands with
  // its half while no point is in the index or check stage, because a point that hits passes
  // those stages in two cycles and the store grants at most two requests of a group a cycle.
  // The clear drops a standing request, since the store would grant it with the slots of the
  // next acquisition.
  logic [1:0] in_use;
  logic [1:0] accept;

  // Slot s only holds halves of parity s, so the index-stage match needs no increment: the odd
  // slot compares pair numbers, and the even slot also compares against its pair number minus
  // one, which is registered with the tag.
  logic [HALF_BITS-2:0] raw_pair;
  logic [HALF_BITS-2:0] even_before;
  logic                 raw_step;
  logic [1:0]           raw_match;

  assign raw_pair = raw_low[HALF_BITS-1:1];
  assign raw_step = &s1_whole[SHIFT-1:0];
  assign raw_match[0] = (!raw_low[0] & (tag[0][HALF_BITS-1:1] == raw_pair))
                      | (raw_low[0] & raw_step & (even_before == raw_pair));
  assign raw_match[1] = (tag[1][HALF_BITS-1:1] == raw_pair) & (raw_low[0] | raw_step);

  // A clamped index-stage point uses the last half alone. The last half counts only for such a
  // point, since a slot that holds it must take a refill for an unclamped point without delay.
  for (genvar s = 0; s < 2; s++) begin : g_in_use
    logic s1_uses;
    logic s2_uses;

    assign s1_uses   = s1_valid & (!s2_valid | s2_selectable)
                     & (raw_match[s] | (s1_beyond & (tag[s] == last_half)));
    assign s2_uses   = s2_valid & ((tag[s] == s2_low) | (tag[s] == s2_high));
    assign in_use[s] = valid[s] & (s1_uses | s2_uses);
  end

  assign accept = refill_grant & ~in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_q <= '0;
    end else begin
      want_q <= (lead_valid ? want_next : want_q) & ~accept & ~in_use & ~{2{clear}};
    end
  end

  always_ff @(posedge clk) begin
    if (lead_valid) begin
      half_q   <= desired;
      demand_q <= demand_next;
    end
  end

  // A request is only ever raised with the countdown at zero, and the countdown stays there
  // until a grant is accepted, so the claim needs no countdown term.
  assign refill_claim  = want_q;
  assign refill_demand = demand_q;
  assign refill_half   = half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_before <= '1;
    end else if (accept[0] & !clear) begin
      even_before <= half_q[0][HALF_BITS-1:1] - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag       <= '0;
      valid     <= '0;
      countdown <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (clear) begin
          valid[s]     <= 1'b0;
          countdown[s] <= 2'd0;
        end else if (accept[s]) begin
          tag[s]       <= half_q[s];
          valid[s]     <= 1'b0;
          countdown[s] <= 2'd3;
        end else if (countdown[s] != 2'd0) begin
          countdown[s] <= countdown[s] - 2'd1;
          valid[s]     <= writing[s];
        end
      end
    end
  end

  assign busy = (|countdown) | (|want_q);

  // SAMPLE STORAGE
  // The write bypass selects with its own flop, set one cycle ahead of the write, which keeps
  // the countdown decode off the sample select.
  logic [1:0] bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        bypass[s] <= !clear & (countdown[s] == 2'd2);
      end
    end
  end

  logic [1:0][HALF-1:0][15:0] samples;
  logic [1:0][HALF-1:0][15:0] incoming;
  logic [2*HALF-1:0][15:0]    view;

  for (genvar s = 0; s < 2; s++) begin : g_half
    logic gated_clk;

    if (HALF == 8) begin : g_quarter
      assign incoming[s] = refill_data;
    end else begin : g_word
      assign incoming[s] = refill_data[64*s +: 64];
    end

    lbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (writing[s]),
      .test_enable(test_enable),
      .gclk       (gated_clk)
    );

    logic [HALF-1:0][15:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= incoming[s];
    end

    assign samples[s] = stored;

    // Write bypass, so that a point checked against an arriving half reads it in the next cycle.
    assign view[s*HALF +: HALF] = bypass[s] ? incoming[s] : samples[s];
  end

  // SELECT
  assign select_first  = view[s2_first[SHIFT:0]];
  assign select_second = view[s2_second[SHIFT:0]];

  // CHECKS
  // Refill data only lands in a half that no hit check can see as valid, and a point that may
  // leave the check stage reads halves that hold its own samples. Each check fails only on a
  // known 1, so unknown values before the first reset edge pass.
  logic low_intact;
  logic high_intact;

  assign low_intact  = (tag[s2_low[0]] == s2_low) & (valid[s2_low[0]] | writing[s2_low[0]]);
  assign high_intact = (tag[s2_high[0]] == s2_high) & (valid[s2_high[0]] | writing[s2_high[0]]);

  always @(posedge clk) if (checks_on) begin
    refill_into_invalid : assert ((|(writing & valid)) !== 1'b1);
    bypass_at_write : assert ((bypass != writing) !== 1'b1);
    claim_while_idle : assert ((|(want_q & {countdown[1] != 2'd0, countdown[0] != 2'd0})) !== 1'b1);
    selected_halves_intact : assert ((s2_selectable & !(low_intact & high_intact)) !== 1'b1);
  end

endmodule
