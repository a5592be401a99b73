# Saltator-MXS port slice sign-off
include = "signoff/mxs_slice.limits.toml"
design = "designs/mxs_slice.json"

# The routed slice after its post-route ECO stage; -D flow=build/flow/slice
# judges the routed slice before that stage
[vars]
flow = "build/flow/slice_eco"

[files]
synth = "$flow/results/asap7/mxs_slice/base/1_2_yosys.v"
odb = "$flow/results/asap7/mxs_slice/base/6_final.odb"
gds = "$flow/results/asap7/mxs_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxs_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mxs_slice.scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis, and scan_en low is functional mode"

# Port budgets outside the slice, derived from the cluster floorplan in the
# functional SDC: the cluster's ingress and egress budgets plus the port buffer
# and skew, and the wire to the spine's centre or south end for the rest.

# Scan shift at 100 MHz: the cluster's 4 ns plus the wire from the south end
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clock: its driver only
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Request half: the slice keeps 451 ps of the cycle
[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [0.0, 0.63]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Grant half: grants and the free vector arrive late, straight to flip-flops
[[timing.port]]
name = "grant"
modes = ["func"]
input_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sched_free"
modes = ["func"]
input_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sched_slot_start"
modes = ["func"]
input_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Configuration, register bus, status, reset and the idle scan ports
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
