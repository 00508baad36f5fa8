// Write arbiter: channel bursts from the four groups to the AXI write channels.
module lbf_write_arb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       cfg_base,

  // write-burst beats from the groups
  input  logic [3:0]        wbst_valid,
  output logic [3:0]        wbst_ready,
  input  logic [3:0]        wbst_last,
  input  logic [3:0]        wbst_buf,
  input  logic [3:0][7:0]   wbst_block,
  input  logic [3:0][2:0]   wbst_chan,
  input  logic [3:0][255:0] wbst_data,

  // AW slice, address bits 31:6
  output logic              aw_valid,
  input  logic              aw_ready,
  output logic [25:0]       aw_addr,

  // W slice
  output logic              w_valid,
  input  logic              w_ready,
  output logic [255:0]      w_data,
  output logic              w_last,

  // B slice
  input  logic              b_valid,
  output logic              b_ready,
  input  logic              b_error,       // SLVERR or DECERR

  output logic [3:0]        wdone_valid,
  output logic              err_write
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

  logic [1:0]       grant_q;
  logic             grant_v_q;
  logic             second_q;        // next beat is the second of the burst
  logic [4:0]       outstanding_q;
  logic             credit_q;
  logic [15:0][1:0] order_q;         // group of each outstanding write
  logic [3:0]       order_wr_q;
  logic [3:0]       order_rd_q;
  logic [3:0]       grant_oh;
  logic             sel_valid;
  logic             sel_last;
  logic             accept;
  logic             fire;
  logic             first_fire;
  logic             last_fire;
  logic             rearbitrate;
  logic [1:0]       pick;
  logic             pick_v;
  logic [1:0]       candidate;
  logic             b_fire;
  logic [1:0]       b_group;
  logic [4:0]       outstanding_next;

  // GRANT AND ACCEPT
  always_comb begin
    grant_oh = 4'd0;
    grant_oh[grant_q] = grant_v_q;
  end

  assign sel_valid = |(wbst_valid & grant_oh);
  assign sel_last = |(wbst_last & grant_oh);
  assign accept = w_ready & (second_q | (aw_ready & credit_q));
  assign wbst_ready = grant_oh & {4{accept}};
  assign fire = sel_valid & accept;
  assign first_fire = fire & ~second_q;
  assign last_fire = fire & second_q;
  assign rearbitrate = (~second_q & ~sel_valid) | last_fire;

  // ROUND ROBIN AT BURST BOUNDARIES
  always_comb begin
    pick = grant_q;
    pick_v = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      candidate = grant_q + k[1:0];
      if (wbst_valid[candidate]) begin
        pick = candidate;
        pick_v = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q   <= 2'd0;
      grant_v_q <= 1'b0;
      second_q  <= 1'b0;
    end else begin
      if (rearbitrate) begin
        grant_q   <= pick;
        grant_v_q <= pick_v;
      end
      if (fire) begin
        second_q <= ~second_q;
      end
    end
  end

  // ADDRESS AND DATA
  assign aw_valid = first_fire;
  assign aw_addr = {cfg_base, wbst_buf[grant_q], wbst_block[grant_q], grant_q, wbst_chan[grant_q]};
  assign w_valid = fire;
  assign w_data = wbst_data[grant_q];
  assign w_last = second_q;

  // OUTSTANDING WRITES
  assign b_ready = 1'b1;
  assign b_fire = b_valid;
  assign b_group = order_q[order_rd_q];
  assign outstanding_next = outstanding_q + {4'd0, first_fire} - {4'd0, b_fire};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding_q <= 5'd0;
      credit_q      <= 1'b0;
      order_q       <= '0;
      order_wr_q    <= 4'd0;
      order_rd_q    <= 4'd0;
      wdone_valid   <= 4'd0;
      err_write     <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      credit_q      <= ~outstanding_next[4];
      if (first_fire) begin
        order_q[order_wr_q] <= grant_q;
        order_wr_q <= order_wr_q + 4'd1;
      end
      if (b_fire) begin
        order_rd_q <= order_rd_q + 4'd1;
      end
      wdone_valid <= 4'd0;
      wdone_valid[b_group] <= b_fire;
      err_write <= b_fire & b_error;
    end
  end

  // CHECKS
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  always @(posedge clk) if (checks_on) begin
    assert ((fire & (sel_last ^ second_q)) !== 1'b1);
    assert ((b_fire & (outstanding_q == 5'd0)) !== 1'b1);
  end

endmodule
