# Saltator-MXS cluster top sign-off
include = ["signoff/mxs_top.limits.toml", "signoff/mxs_top.power.toml"]
design = "designs/mxs_top.json"
patience = 4

[files]
synth = "build/top/results/asap7/mxs_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/mxs_top/base/6_final.odb"
gds = "build/top/results/asap7/mxs_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxs_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mxs_top.scan_shift.sdc"]

[[macro]]
name = "mxs_slice"
lef = "build/top/slice/mxs_slice.lef"
gds = "build/top/slice/mxs_slice.gds"
report = "build/signoff_slice/report.json"
lib = { slow = "build/top/slice/mxs_slice_slow.lib", typical = "build/top/slice/mxs_slice_typical.lib", fast = "build/top/slice/mxs_slice_fast.lib" }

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

# Clocks and resets. The resets are asynchronous and bounded by
# set_max_delay into their synchronizers.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports, idle in functional mode: 350 ps outside, from the spine's
# south end (chain 18 on pclk has 4 ns)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The bump feed points are generated with the floorplan and committed
[[rebuilt]]
committed = "signoff/mxs_top.power.toml"
built = "build/top/results/asap7/mxs_top/base/power_sources.toml"
