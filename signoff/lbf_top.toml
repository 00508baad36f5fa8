include = "signoff/lbf_top.limits.toml"
design = "designs/lbf_top.json"

# The top covers 15.6 mm2 with four partitions inside, so every tool gets three times its time.
patience = 3

# The partition's hand-off views and layout from its flow run (make views-final-group). Another
# run is judged with -D group_views=... -D group_results=...
[vars]
group_views = "build/lbf_group/flow/views"
group_results = "build/lbf_group/flow/results/ihp-sg13g2/lbf_group/base"
top_stage = "6_final"
# The top's work folder: an ECO of the top (make eco-top) writes into a folder of its own.
top_work = "build/lbf_top"

[files]
synth = "$top_work/results/ihp-sg13g2/lbf_top/base/1_2_yosys.v"
odb = "$top_work/results/ihp-sg13g2/lbf_top/base/$top_stage.odb"
gds = "$top_work/results/ihp-sg13g2/lbf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbf_top_shift.sdc"]

# HARDENED PARTITION AND SRAMS
[[macro]]
name = "lbf_group"
lef = "$group_views/lbf_group.lef"
gds = "$group_results/6_final.gds"
lib = { slow = "$group_views/lbf_group_slow.lib", typical = "$group_views/lbf_group_typ.lib", fast = "$group_views/lbf_group_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.xfer_req", "u_reg_core.xfer_ack"]
reason = "four-phase request and acknowledge levels between reg_clk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.xfer_addr", "u_reg_block.xfer_wdata", "u_reg_block.xfer_we", "u_reg_core.xfer_rdata"]
reason = "address, write data and read data are held stable while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers in each domain"

# AXI FIELDS FIXED BY THE INTERFACE
[[allow]]
what = "constant_output"
names = ["m_axi_awid*", "m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_awlock",
  "m_axi_awcache*", "m_axi_awprot*", "m_axi_awqos*", "m_axi_wstrb*", "m_axi_awaddr[0]",
  "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
  "m_axi_arsize*", "m_axi_arburst*", "m_axi_arlock", "m_axi_arcache*", "m_axi_arprot*",
  "m_axi_arqos*", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]",
  "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[6]",
  "m_axi_arlen[7]"]
reason = "the interface fixes these AXI fields: write bursts of two 32-byte beats at 64-byte aligned addresses with ID 0 and every strobe set, reads of 16 or more beats at 512-byte aligned addresses, INCR, cache 0011, no lock, protection or QoS"

[[allow]]
what = "unread_input"
names = ["m_axi_bid*", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "writes use ID 0 only, and of each response only bit 1 (SLVERR or DECERR) is kept"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan-chain joins, one at each partition entry and one between the reg_clk and clk segments of chain 7, each transparent while its launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_group*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's chains through the partitions after placement; the partitions' scan inputs, tied low in the RTL, then come from the lockup latches, and with scan_en at 0 each partition ignores them, which its own equiv and rtl checks prove"

# PORT DRIVERS, LOADS AND SHIFT BUDGETS
# The functional budgets are the specification's. While shifting, the scan ports have 10 ns of
# the 50 ns period outside, and the other ports keep at least their functional budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# LAYOUT DECKS
# The kit's extra rules are left out of the 15.6 mm2 top, as a release does above 10,000 cells;
# the partition runs them on its own layout.
[decks]
extra_rules = false
