# Saltator-MXS port slice sign-off after the egress drain ECO
include = "signoff/mxs_slice.limits.toml"
name = "mxs_slice_eco"

# The patched copy's design description, which make eco-slice writes with
# the copy's paths, since sign-off reads them from the project's root
design = "$eco/slice/mxs_slice.json"

# The ECO's work folder; -D eco=... judges another run of the stage
[vars]
eco = "build/eco"

[files]
synth = "$eco/slice/results/asap7/mxs_slice/base/1_2_yosys.v"
odb = "$eco/slice/results/asap7/mxs_slice/base/6_final.odb"
gds = "$eco/slice/results/asap7/mxs_slice/base/6_final.gds"

# The frozen routed slice. Its outline, pins and macros stay where they are.
# The patch removes the gates of the cones that it replaces and the buffers
# that only they fed, all of which carry Yosys's or the repair's numbered
# names, and places the fanout counter registers again with their new
# cones, while every other cell is locked in place. The repair after the
# route sizes a few registers up, and legalization moves each beside its
# place (run 14, runs/eco_slice_6.rst).
[frozen]
start = "build/flow/slice_eco/results/asap7/mxs_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_*_", "place*", "hold*", "u_fanout.count_q*",
          "g_voq*0*.u_voq.head_valid$_SDFF_PP0_", "g_voq*1*.u_voq.head_valid$_SDFF_PP0_",
          "g_voq*3*.u_voq.head_valid$_SDFF_PP0_", "g_voq*4*.u_voq.head_valid$_SDFF_PP0_",
          "g_voq*5*.u_voq.head_valid$_SDFF_PP0_", "u_buffer.held_data_q*116*$_DFF_P_",
          "u_buffer.held_data_q*118*$_DFF_P_", "u_buffer.held_data_q*126*$_DFF_P_",
          "u_scheduler.match_outputs_q*7*$_SDFFE_PP0N_"]
reason = "the patch replaces the logic cones of the registers that the drain changes and sweeps the gates and buffers left without loads; the drain changes the input of every fanout counter, so the 512 counter registers are placed again with their new cones and the numbered gates around them (ECO_SPREAD_WINDOW), since the cones kept beside the counters' frozen places packed the rows past routing (runs/eco_slice_1.rst); the repair after the route sized nine registers up, the head_valid registers of VOQs 0, 1, 3, 4 and 5 and match_outputs_q[7] (SDFHx1 to SDFHx4) and held_data_q[116], [118] and [126] (SDFHx1 to SDFHx2), and legalization put each larger register one to three sites west, or, for head_valid of VOQ 0, 3.9 um east and 2.7 um south, of VOQ 5, 6.0 um west and 3.0 um north, and match_outputs_q[7] 3.1 um west and one row north"

[[goal]]
figure = "bench_drain_left_cells"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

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

# Port budgets as in the frozen slice's sign-off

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

# Grant half: grants and the free vector arrive late. Grants go straight to
# flip-flops, and the free vector through the drain's one gate.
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
