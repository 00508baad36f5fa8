// Register slice for one AXI channel with registered valid and ready.
module lbf_axi_slice #(
  parameter int WIDTH   = 8,
  parameter bit CAPTURE = 1'b0        // s side is a chip pin: plain capture flops first
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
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

  if (!CAPTURE) begin : g_pair

    // TWO ENTRIES
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             s_fire;
    logic             main_free;
    logic             skid_next;

    assign s_fire = s_valid & s_ready;
    assign main_free = ~m_valid | m_ready;
    assign skid_next = main_free ? 1'b0 : (skid_valid | s_fire);

    // OUTPUT ENTRY
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        m_valid <= 1'b0;
        m_data  <= '0;
      end else if (main_free) begin
        m_valid <= skid_valid | s_fire;
        if (skid_valid) begin
          m_data <= skid_data;
        end else if (s_fire) begin
          m_data <= s_data;
        end
      end
    end

    // SKID ENTRY
    // The skid copies every accepted beat while it is empty, also when the beat goes straight to
    // the output entry, so that m_ready only drives the output entry's enables.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
        skid_data  <= '0;
        s_ready    <= 1'b0;
      end else begin
        skid_valid <= skid_next;
        s_ready    <= ~skid_next;
        if (s_fire & ~skid_valid) begin
          skid_data <= s_data;
        end
      end
    end

  end else begin : g_capture

    // PIN CAPTURE
    // Valid and data are captured every cycle with nothing ahead of the flops, and the beat is
    // qualified one cycle later with the ready that the pin saw.
    logic             cap_valid_q;
    logic             cap_ready_q;
    logic [WIDTH-1:0] cap_data_q;
    logic             push;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cap_valid_q <= 1'b0;
        cap_ready_q <= 1'b0;
        cap_data_q  <= '0;
      end else begin
        cap_valid_q <= s_valid;
        cap_ready_q <= s_ready;
        cap_data_q  <= s_data;
      end
    end

    assign push = cap_valid_q & cap_ready_q;

    // THREE ENTRIES
    // Entry 0 is the output. When the output stalls, the beat in the capture stage and the beat
    // at the pin still arrive after the registered ready falls, so three entries keep full rate.
    logic [2:0]             valid_q;
    logic [2:0][WIDTH-1:0]  entry_q;
    logic                   pop;
    logic [1:0]             count;
    logic [1:0]             kept;
    logic [1:0]             count_next;

    assign pop = valid_q[0] & m_ready;
    assign count = {1'b0, valid_q[0]} + {1'b0, valid_q[1]} + {1'b0, valid_q[2]};
    assign kept = count - {1'b0, pop};
    assign count_next = kept + {1'b0, push};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 3'b000;
        entry_q <= '0;
        s_ready <= 1'b0;
      end else begin
        valid_q <= {count_next == 2'd3, count_next >= 2'd2, count_next != 2'd0};
        if (pop & valid_q[1]) begin
          entry_q[0] <= entry_q[1];
        end else if (push & (kept == 2'd0)) begin
          entry_q[0] <= cap_data_q;
        end
        if (pop & valid_q[2]) begin
          entry_q[1] <= entry_q[2];
        end else if (push & (kept == 2'd1)) begin
          entry_q[1] <= cap_data_q;
        end
        if (push & (kept == 2'd2)) begin
          entry_q[2] <= cap_data_q;
        end
        // Room for the beat that may sit in the capture stage and for one more.
        s_ready <= s_ready ? (count_next <= 2'd1) : (count_next <= 2'd2);
      end
    end

    assign m_valid = valid_q[0];
    assign m_data = entry_q[0];

    // CHECKS
    // Each check fails only on a known 1, so unknown values before the first reset edge pass.
    always @(posedge clk) if (checks_on) begin
      assert ((push & (kept == 2'd3)) !== 1'b1);
    end

  end

endmodule
