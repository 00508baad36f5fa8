// Fetched-burst store: read-return buffer, two 256x64 macros and the window refill port.
module lbf_fetch_store #(
  parameter  int DEPTH     = 16,
  localparam int HALF      = DEPTH / 2,
  localparam int SHIFT     = $clog2(HALF),
  localparam int HALF_BITS = 13 - SHIFT
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic                             rret_valid,
  output logic                             rret_ready,
  input  logic [2:0]                       rret_chan,
  input  logic                             rret_half,
  input  logic [7:0]                       rret_block,
  input  logic [255:0]                     rret_data,

  output logic [2:0]                       head_chan,      // beat at the head of the return buffer
  output logic [7:0]                       head_block,
  input  logic [2:0]                       head_slot,      // its store slot, from the slot state
  input  logic [2:0]                       store_base,     // slot of block 0 of the read acquisition

  output logic                             beat_written,   // a beat was fully written in the last cycle
  output logic [2:0]                       beat_chan,
  output logic [7:0]                       beat_block,
  output logic [2:0]                       beat_slot,
  output logic                             beat_half,

  input  logic [7:0][1:0]                  refill_claim,
  input  logic [7:0][1:0]                  refill_demand,
  input  logic [7:0][1:0][HALF_BITS-1:0]   refill_half,
  output logic [7:0][1:0]                  refill_grant,
  output logic [127:0]                     refill_data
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

  // RETURN BUFFER
  logic                 take;
  logic                 beat_done;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0][2:0]      entry_chan;
  logic [1:0]           entry_half;
  logic [1:0][7:0]      entry_block;
  logic [1:0][255:0]    entry_data;

  assign take = rret_valid & rret_ready;
  assign count_next = count + {1'b0, take} - {1'b0, beat_done};

  // Registered ready: at most one beat every two cycles, and only with a free entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rret_ready    <= 1'b0;
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      rret_ready    <= !take & (count_next < 2'd2);
      count         <= count_next;
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ beat_done;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = take & (write_pointer == 1'(e));

    lbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(test_enable),
      .gclk       (gated_clk)
    );

    logic [2:0]   chan;
    logic         half;
    logic [7:0]   block;
    logic [255:0] data;

    always_ff @(posedge gated_clk) begin
      chan  <= rret_chan;
      half  <= rret_half;
      block <= rret_block;
      data  <= rret_data;
    end

    assign entry_chan[e]  = chan;
    assign entry_half[e]  = half;
    assign entry_block[e] = block;
    assign entry_data[e]  = data;
  end


  assign head_chan  = entry_chan[read_pointer];
  assign head_block = entry_block[read_pointer];

  // REFILL ARBITRATION
  // Refill reads win over beat writes. With eight-sample halves a refill reads one quarter from
  // both macros; with four-sample halves a slot of parity m only ever reads macro m, so two
  // refills of different parity share a cycle. Halves that a point waits for go before prefetches.
  // Only registered requests take part, so the grant and the macro address come from flops. A
  // window may refuse its grant, and the read is then wasted.
  logic [1:0]       refill_read;
  logic [1:0][7:0]  refill_addr;

  if (HALF == 8) begin : g_quarter
    logic [15:0] request;
    logic [15:0] urgent;
    logic [15:0] grant;
    logic [7:0]  address;

    logic [15:0] urgent_first;
    logic [15:0] request_first;

    assign request = refill_claim;
    assign urgent = refill_claim & refill_demand;

    // Lowest request by prefix OR, which keeps the pick out of a carry chain.
    for (genvar i = 0; i < 16; i++) begin : g_first
      if (i == 0) begin : g_lowest
        assign urgent_first[i]  = urgent[i];
        assign request_first[i] = request[i];
      end else begin : g_above
        assign urgent_first[i]  = urgent[i] & !(|urgent[i-1:0]);
        assign request_first[i] = request[i] & !(|request[i-1:0]);
      end
    end

    assign grant = (|urgent) ? urgent_first : request_first;
    assign refill_grant = grant;

    logic [15:0][7:0] choice;

    for (genvar i = 0; i < 16; i++) begin : g_choice
      assign choice[i] = {3'(i / 2), refill_half[i / 2][i % 2][4:2], refill_half[i / 2][i % 2][1:0]};
    end

    always_comb begin
      address = '0;
      for (int i = 0; i < 16; i++) begin
        address = address | (choice[i] & {8{grant[i]}});
      end
    end

    assign refill_read[0] = |request;
    assign refill_read[1] = |request;
    assign refill_addr[0] = {address[7:5], address[4:2] + store_base, address[1:0]};
    assign refill_addr[1] = {address[7:5], address[4:2] + store_base, address[1:0]};
  end else begin : g_word
    logic [1:0][7:0] request;
    logic [1:0][7:0] urgent;
    logic [1:0][7:0] grant;

    for (genvar m = 0; m < 2; m++) begin : g_macro
      for (genvar c = 0; c < 8; c++) begin : g_chan
        assign request[m][c] = refill_claim[c][m];
        assign urgent[m][c] = refill_claim[c][m] & refill_demand[c][m];
        assign refill_grant[c][m] = grant[m][c];
      end

      logic [7:0] urgent_first;
      logic [7:0] request_first;

      for (genvar i = 0; i < 8; i++) begin : g_first
        if (i == 0) begin : g_lowest
          assign urgent_first[i]  = urgent[m][i];
          assign request_first[i] = request[m][i];
        end else begin : g_above
          assign urgent_first[i]  = urgent[m][i] & !(|urgent[m][i-1:0]);
          assign request_first[i] = request[m][i] & !(|request[m][i-1:0]);
        end
      end

      assign grant[m] = (|urgent[m]) ? urgent_first : request_first;
      assign refill_read[m] = |request[m];

      logic [7:0][7:0] address;

      for (genvar c = 0; c < 8; c++) begin : g_address
        assign address[c] = {3'(c), refill_half[c][m][5:3], refill_half[c][m][2:1]};
      end

      // The grant is one-hot, so the address is an AND-OR of the channels.
      logic [7:0] granted;

      always_comb begin
        granted = '0;
        for (int c = 0; c < 8; c++) begin
          granted = granted | (address[c] & {8{grant[m][c]}});
        end
      end

      assign refill_addr[m] = {granted[7:5], granted[4:2] + store_base, granted[1:0]};
    end
  end

  // BEAT WRITES
  // Each macro writes its two words of the head beat (quarters 2h and 2h+1) whenever it has no
  // refill; the beat retires when both macros have written both words.
  logic [1:0][1:0] progress;
  logic [1:0]      write_word;
  logic [1:0][1:0] progress_next;

  for (genvar m = 0; m < 2; m++) begin : g_progress
    assign write_word[m] = (count != 2'd0) & !refill_read[m] & (progress[m] != 2'd2);
    assign progress_next[m] = progress[m] + {1'b0, write_word[m]};
  end

  assign beat_done = (progress_next[0] == 2'd2) & (progress_next[1] == 2'd2);

  // The notice is registered to keep the refill arbitration out of the slot state paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_written <= 1'b0;
    end else begin
      beat_written <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done) begin
      beat_chan  <= entry_chan[read_pointer];
      beat_block <= entry_block[read_pointer];
      beat_slot  <= head_slot;
      beat_half  <= entry_half[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= '0;
    end else if (beat_done) begin
      progress <= '0;
    end else begin
      progress <= progress_next;
    end
  end

  // MACRO PORTS
  // Every macro input comes from a flop and every output goes straight into one.
  logic [1:0]       mem_enable;
  logic [1:0]       mem_write;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][63:0] mem_wdata;
  logic [1:0][63:0] mem_rdata;
  logic [1:0][63:0] rdata_q;

  for (genvar m = 0; m < 2; m++) begin : g_macro_port
    logic [7:0]   write_addr;

    assign write_addr = {entry_chan[read_pointer], head_slot, entry_half[read_pointer], progress[m][0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable[m] <= 1'b0;
        mem_write[m]  <= 1'b0;
        mem_addr[m]   <= '0;
      end else begin
        mem_enable[m] <= refill_read[m] | write_word[m];
        mem_write[m]  <= write_word[m];
        mem_addr[m]   <= refill_read[m] ? refill_addr[m] : write_addr;
      end
    end

    // The write data loads in every cycle, since the macro ignores it without a write, and so
    // the write decision stays off the 64 data enables. Each 16 bits select the head entry and
    // word with their own copy of the read pointer and word bit, kept through synthesis.
    for (genvar k = 0; k < 4; k++) begin : g_word_pick
      logic [1:0] pick;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pick <= '0;
        end else begin
          pick <= {read_pointer ^ beat_done, !beat_done & progress_next[m][0]};
        end
      end

      logic [3:0][15:0] choice;

      for (genvar w = 0; w < 4; w++) begin : g_choice
        assign choice[w] = entry_data[w / 2][128*(w % 2) + 64*m + 16*k +: 16];
      end

      always_ff @(posedge clk) begin
        mem_wdata[m][16*k +: 16] <= choice[pick];
      end

      always @(posedge clk) if (checks_on) begin
        word_pick_state : assert ((pick != {read_pointer, progress[m][0]}) !== 1'b1);
      end
    end

    lbf_sram_1p_256x64 u_sram (
      .clk   (clk),
      .enable(mem_enable[m]),
      .write (mem_write[m]),
      .addr  (mem_addr[m]),
      .wdata (mem_wdata[m]),
      .rdata (mem_rdata[m])
    );

    always_ff @(posedge clk) begin
      rdata_q[m] <= mem_rdata[m];
    end
  end

  assign refill_data = {rdata_q[1], rdata_q[0]};

  // CHECKS
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  logic take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take;
    end
  end

  always @(posedge clk) if (checks_on) begin
    one_beat_per_two_cycles : assert ((take_q & take) !== 1'b1);
    no_overflow : assert ((take & (count == 2'd2) & !beat_done) !== 1'b1);
  end

endmodule
