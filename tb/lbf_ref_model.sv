`timescale 1ns/1ps

package lbf_ref_model_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0004;
  localparam logic [15:0] ADDR_BASE         = 16'h0008;
  localparam logic [15:0] ADDR_ACQ_SAMPLES  = 16'h000C;
  localparam logic [15:0] ADDR_ACQ_POINTS   = 16'h0010;
  localparam logic [15:0] ADDR_STATUS       = 16'h0014;
  localparam logic [15:0] ADDR_STALL_CYCLES = 16'h0018;
  localparam logic [15:0] ADDR_POINTS_OUT   = 16'h001C;
  localparam logic [15:0] ADDR_ERR          = 16'h0020;

  localparam logic [31:0] ID_VALUE          = 32'h4C424601;
  localparam logic [31:0] SAMPLES_M1_RESET  = 32'h0000_1FFF;
  localparam logic [31:0] POINTS_M1_RESET   = 32'h000F_FFFF;

  localparam int GROUPS   = 4;
  localparam int CHANNELS = 32;
  localparam int BLOCKS   = 256;
  localparam logic [31:0] BUFFER_BYTES = 32'h0008_0000;

  // SAMPLE VALUES
  // Every sample is a hash of its channel, set number and reset epoch, so a
  // sample of another acquisition or of the time before a reset never matches.
  function automatic logic [11:0] sample_value(int unsigned seed, int unsigned epoch, int ch, int unsigned n);
    logic [31:0] h;
    h = n * 32'h9E3779B1;
    h = h ^ (ch * 32'h85EBCA77) ^ (epoch * 32'hC2B2AE3D) ^ (seed * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    if (h[31:28] == 4'h0) return 12'h800;
    if (h[31:28] == 4'h1) return 12'h7FF;
    return h[11:0];
  endfunction

  function automatic logic signed [15:0] extend(logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  // INTERPOLATION
  function automatic logic [13:0] interpolate(logic [11:0] x0, logic [11:0] x1, logic [3:0] q);
    int signed a;
    int signed b;
    int signed sum;
    a = int'(extend(x0));
    b = int'(extend(x1));
    sum = 16 * a + int'(q) * (b - a) + 2;
    sum = sum >>> 2;
    return sum[13:0];
  endfunction

  // PSEUDO-RANDOM NUMBERS
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state = x;
    return x;
  endfunction

  typedef struct {
    int unsigned        number;
    longint             take_cycle;
    logic [447:0]       expected;
    logic [16:0]        delay [CHANNELS];
    bit                 strict;
    int                 tag;
  } point_t;

  class lbf_ref_model;

    int unsigned seed;
    int unsigned epoch;
    logic [31:0] base;
    int          samples;      // L
    int          points;       // P

    int unsigned sets_taken [GROUPS];
    int          write_acq   [CHANNELS];
    int          write_block [CHANNELS];
    int          blocks_written [CHANNELS];
    int          acked_acq   [2][BLOCKS][CHANNELS];
    int          pending_acq [logic [31:0]];

    int unsigned points_taken;
    int unsigned points_out;
    point_t      in_flight [$];

    function new(int unsigned seed_value);
      seed = seed_value;
      epoch = 0;
      restart();
    endfunction

    // Core reset: counters restart, configuration returns to its reset values.
    function void restart();
      epoch = epoch + 1;
      base = 0;
      samples = int'(SAMPLES_M1_RESET) + 1;
      points = int'(POINTS_M1_RESET) + 1;
      for (int g = 0; g < GROUPS; g++) sets_taken[g] = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        write_acq[ch] = 0;
        write_block[ch] = 0;
        blocks_written[ch] = 0;
      end
      for (int k = 0; k < 2; k++)
        for (int b = 0; b < BLOCKS; b++)
          for (int ch = 0; ch < CHANNELS; ch++)
            acked_acq[k][b][ch] = -1;
      pending_acq.delete();
      points_taken = 0;
      points_out = 0;
      in_flight.delete();
    endfunction

    function void configure(logic [31:0] base_value, int samples_m1, int points_m1);
      base = {base_value[31:20], 20'h0};
      samples = samples_m1 + 1;
      points = points_m1 + 1;
    endfunction

    function int blocks_per_acq();
      return (samples + 31) / 32;
    endfunction

    function logic [11:0] sample(int ch, int acq, int s);
      return sample_value(seed, epoch, ch, acq * samples + s);
    endfunction

    function logic [95:0] sample_set(int g, int unsigned n);
      logic [95:0] data;
      for (int c = 0; c < 8; c++) data[12*c +: 12] = sample_value(seed, epoch, 8 * g + c, n);
      return data;
    endfunction

    // WRITE BURSTS
    // Returns an empty string when the burst is the next block of its channel
    // at the right address with the right contents.
    function string check_write(logic [31:0] addr, logic [511:0] data);
      logic [31:0] offset;
      int k;
      int b;
      int ch;
      int acq;
      int exp_block;
      int g;
      logic [15:0] word;
      logic [15:0] expected_word;
      int s;
      offset = addr - base;
      if (addr[5:0] != 0) return $sformatf("write address %h not 64-byte aligned", addr);
      if (addr < base || offset >= 2 * BUFFER_BYTES) return $sformatf("write address %h outside both buffers (base %h)", addr, base);
      k = int'(offset[19]);
      b = int'(offset[18:11]);
      ch = int'(offset[10:6]);
      acq = write_acq[ch];
      exp_block = write_block[ch];
      if (k != acq % 2 || b != exp_block)
        return $sformatf("write to %h is channel %0d block %0d buffer %0d, expected block %0d of acquisition %0d in buffer %0d",
                         addr, ch, b, k, exp_block, acq, acq % 2);
      g = ch / 8;

      // a group issues block n of every channel before block n + 1 of any
      for (int c = 8 * g; c < 8 * g + 8; c++)
        if (blocks_written[c] < blocks_written[ch])
          return $sformatf("write of channel %0d block %0d buffer %0d before channel %0d finished block %0d",
                           ch, b, k, c, write_block[c]);

      for (int j = 0; j < 32; j++) begin
        s = 32 * b + j;
        word = data[16 * j +: 16];
        if (s < samples) begin
          if (sets_taken[g] <= unsigned'(acq * samples + s))
            return $sformatf("write of channel %0d block %0d holds sample %0d before it was taken", ch, b, s);
          expected_word = extend(sample(ch, acq, s));
        end else begin
          expected_word = 16'h0;
        end
        if (word !== expected_word)
          return $sformatf("write of channel %0d block %0d acquisition %0d sample %0d: %h, expected %h",
                           ch, b, acq, j, word, expected_word);
      end
      pending_acq[addr] = acq;
      blocks_written[ch] = blocks_written[ch] + 1;
      write_block[ch] = write_block[ch] + 1;
      if (write_block[ch] == blocks_per_acq()) begin
        write_block[ch] = 0;
        write_acq[ch] = write_acq[ch] + 1;
      end
      return "";
    endfunction

    function void ack_write(logic [31:0] addr);
      logic [31:0] offset;
      offset = addr - base;
      if (!pending_acq.exists(addr)) return;
      acked_acq[offset[19]][offset[18:11]][offset[10:6]] = pending_acq[addr];
      pending_acq.delete(addr);
    endfunction

    // Blocks that must be in memory once every taken sample has been packed.
    function int blocks_expected(int ch);
      int unsigned n;
      int full_acqs;
      int rest;
      n = sets_taken[ch / 8];
      full_acqs = int'(n / samples);
      rest = int'(n % samples);
      return full_acqs * blocks_per_acq() + rest / 32;
    endfunction

    function bit group_readable(int k, int b, int g, int acq);
      for (int c = 0; c < 8; c++)
        if (acked_acq[k][b][8 * g + c] != acq) return 0;
      return 1;
    endfunction

    // READ BURSTS
    function string check_read(logic [31:0] addr, logic [7:0] len, int acq_low, int acq_high);
      logic [31:0] offset;
      int k;
      int b;
      int glo;
      int ghi;
      bit ok;
      longint remaining;
      offset = addr - base;
      if (addr < base || offset >= 2 * BUFFER_BYTES) return $sformatf("read address %h outside both buffers (base %h)", addr, base);
      if (offset[8:0] != 0) return $sformatf("read address %h not on a group boundary", addr);
      k = int'(offset[19]);
      b = int'(offset[18:11]);
      glo = int'(offset[10:9]);
      if (len != 15 && len != 31 && len != 47 && len != 63) return $sformatf("read arlen %0d", len);
      ghi = glo + (int'(len) + 1) / 16 - 1;
      if (ghi > 3) return $sformatf("read %h arlen %0d runs past group 3", addr, len);
      if (b >= blocks_per_acq()) return $sformatf("read of block %0d beyond the acquisition's %0d blocks", b, blocks_per_acq());
      // blocks 0 to 7 of the acquisition after the newest point's may be fetched ahead
      ok = 0;
      for (int a = acq_low; a <= acq_high + 1; a++)
        if (a % 2 == k && (a <= acq_high || b < 8) && group_readable(k, b, glo, a) && group_readable(k, b, ghi, a)) ok = 1;
      if (!ok) return $sformatf("read of block %0d buffer %0d groups %0d..%0d before its write responses (acquisitions %0d..%0d, and blocks 0 to 7 of the next)",
                                b, k, glo, ghi, acq_low, acq_high);

      // FETCH AHEAD
      // A read that only the next acquisition explains is a fetch ahead. The groups' lowest leading
      // blocks are not visible, so only the limit with lo at 0 is judged, which holds for eight
      // blocks or fewer while more than 256 points of the acquisition are still to be taken.
      for (int a = acq_low; a <= acq_high; a++)
        if (a % 2 == k && group_readable(k, b, glo, a) && group_readable(k, b, ghi, a)) return "";
      remaining = longint'(acq_high + 1) * longint'(points) - longint'(points_taken);
      if (blocks_per_acq() <= 8 && remaining > 256 && b > 7 - blocks_per_acq())
        return $sformatf("read of block %0d of acquisition %0d ahead while %0d points of acquisition %0d of %0d blocks remain to be taken (blocks up to %0d may be fetched ahead)",
                         b, acq_high + 1, remaining, acq_high, blocks_per_acq(), 7 - blocks_per_acq());
      return "";
    endfunction

    // FOCAL POINTS
    function logic [447:0] point_output(int unsigned p, logic [16:0] delay [CHANNELS]);
      logic [447:0] result;
      int acq;
      int f;
      logic [11:0] x0;
      logic [11:0] x1;
      acq = int'(p / points);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        f = int'(delay[ch][16:4]);
        if (f < samples - 1) begin
          x0 = sample(ch, acq, f);
          x1 = sample(ch, acq, f + 1);
        end else begin
          x0 = sample(ch, acq, samples - 1);
          x1 = x0;
        end
        result[14 * ch +: 14] = interpolate(x0, x1, delay[ch][3:0]);
      end
      return result;
    endfunction

    function void take_point(logic [16:0] delay [CHANNELS], longint cycle, bit strict, int tag = 0);
      point_t point;
      point.number = points_taken;
      point.take_cycle = cycle;
      point.delay = delay;
      point.strict = strict;
      point.tag = tag;
      point.expected = point_output(points_taken, delay);
      in_flight.push_back(point);
      points_taken = points_taken + 1;
    endfunction

    function int acq_of_point(int unsigned p);
      return int'(p / points);
    endfunction

  endclass

endpackage
