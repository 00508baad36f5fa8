include = "signoff/lbf_group.limits.toml"
design = "designs/lbf_group.json"

# The flow run that is judged (make ... GROUP_RUN=NAME); signoff run ... -D group_run=NAME
[vars]
group_run = "flow"

[files]
synth = "build/lbf_group/$group_run/results/ihp-sg13g2/lbf_group/base/1_2_yosys.v"
odb = "build/lbf_group/$group_run/results/ihp-sg13g2/lbf_group/base/6_final.odb"
gds = "build/lbf_group/$group_run/results/ihp-sg13g2/lbf_group/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbf_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbf_group_shift.sdc"]
vars = { PERIOD = "50" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the pending-burst table of the top, which the bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in at the floorplan and stitches the chains after placement"

# Partition budgets: the top's budget plus its wire to the west or east pins, or half of the
# period after the wire to top logic.
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fidx_delay*"
modes = ["func", "shift"]
input_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fidx_hit"
modes = ["func", "shift"]
output_ns = [0.0, 5.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fidx_adv"
modes = ["func", "shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fout_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
