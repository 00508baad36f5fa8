// Read-return steering: looks up each burst by ID and sends its beats to the groups.
module lbf_read_steer (
  input  logic         clk,
  input  logic         rst_n,

  // R slice
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [7:0]   r_id,
  input  logic [255:0] r_data,
  input  logic         r_error,       // SLVERR or DECERR
  input  logic         r_last,

  // pending table read port, data one cycle after the read
  output logic         pt_read,
  output logic [7:0]   pt_raddr,
  input  logic [63:0]  pt_rdata,

  // read-return beats to the groups
  output logic [3:0]   rret_valid,
  input  logic [3:0]   rret_ready,
  output logic [2:0]   rret_chan,
  output logic         rret_half,
  output logic [7:0]   rret_block,
  output logic [255:0] rret_data,

  output logic         free_valid,
  output logic [7:0]   free_id,
  output logic         err_read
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

  logic [41:0] table_q;             // macro output register
  logic        lookup_q;
  logic        entry_v_q;
  logic [5:0]  beat_q;
  logic [31:0] mask;
  logic [7:0]  block;
  logic [1:0]  glo;
  logic [1:0]  target;
  logic [4:0]  mask_index;
  logic        wanted;
  logic [3:0]  transfer;
  logic [3:0]  transfer_q;
  logic        out_free;
  logic        load_ok;
  logic        consume;
  logic        load;
  logic [21:0] unused_rdata;

  // TABLE LOOKUP
  // The read runs while the beat waits in the slice; the ID is constant within a burst,
  // so the macro output stays valid for the rest of the burst.
  assign pt_read = r_valid;
  assign pt_raddr = r_id;
  assign unused_rdata = pt_rdata[63:42];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_q <= 42'd0;
    end else begin
      table_q <= pt_rdata[41:0];
    end
  end

  assign mask = table_q[31:0];
  assign block = table_q[39:32];
  assign glo = table_q[41:40];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q  <= 1'b0;
      entry_v_q <= 1'b0;
    end else begin
      lookup_q <= r_valid & ~entry_v_q;
      if (consume & r_last) begin
        entry_v_q <= 1'b0;
      end else if (lookup_q & r_valid) begin
        entry_v_q <= 1'b1;
      end
    end
  end

  // BEAT DECODE
  assign target = glo + beat_q[5:4];
  assign mask_index = {target, beat_q[3:1]};
  assign wanted = mask[mask_index];

  // DELIVERY
  // A group that takes a beat in this cycle gets none in the next one.
  assign transfer = rret_valid & rret_ready;
  assign out_free = ~|rret_valid | |transfer;
  assign load_ok = out_free & rret_ready[target] & ~transfer[target];
  assign consume = r_valid & entry_v_q & (~wanted | load_ok);
  assign load = consume & wanted;
  assign r_ready = consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q     <= 6'd0;
      rret_valid <= 4'd0;
      rret_chan  <= 3'd0;
      rret_half  <= 1'b0;
      rret_block <= 8'd0;
      rret_data  <= 256'd0;
      free_valid <= 1'b0;
      free_id    <= 8'd0;
      err_read   <= 1'b0;
      transfer_q <= 4'd0;
    end else begin
      if (consume) begin
        beat_q <= r_last ? 6'd0 : beat_q + 6'd1;
      end
      if (load) begin
        rret_valid <= 4'd0;
        rret_valid[target] <= 1'b1;
        rret_chan  <= beat_q[3:1];
        rret_half  <= beat_q[0];
        rret_block <= block;
        rret_data  <= r_data;
      end else begin
        rret_valid <= rret_valid & ~transfer;
      end
      free_valid <= consume & r_last;
      free_id    <= r_id;
      err_read   <= consume & r_error;
      transfer_q <= transfer;
    end
  end

  // CHECKS
  // Each check fails only on a known 1, so unknown values before the first reset edge pass.
  always @(posedge clk) if (checks_on) begin
    assert (((transfer & transfer_q) != 4'd0) !== 1'b1);
    assert (((rret_valid & (rret_valid - 4'd1)) != 4'd0) !== 1'b1);
  end

endmodule
