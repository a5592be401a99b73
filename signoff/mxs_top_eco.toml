# Saltator-MXS cluster top sign-off after the egress drain ECO
include = ["signoff/mxs_top.limits.toml", "signoff/mxs_top.power.toml"]
name = "mxs_top_eco"
patience = 4

# The patched copy's design description, which make eco-top writes with the
# copy's paths, since sign-off reads them from the project's root
design = "$eco/top/mxs_top.json"

# The ECO's work folder and the routed top that it starts from, the top
# after its own post-route stage
[vars]
eco = "build/eco"
frozen = "build/top_eco/results/asap7/mxs_top/base"

[files]
synth = "$eco/top/results/asap7/mxs_top/base/1_2_yosys.v"
odb = "$eco/top/results/asap7/mxs_top/base/6_final.odb"
gds = "$eco/top/results/asap7/mxs_top/base/6_final.gds"

# Outline, pins and the slices' places are kept. The patch replaces the
# cones of the spine's registers that the drain changes and sweeps the
# gates and buffers left without loads. The repair on the ECO'd slice's
# views then sizes gates, hold buffers and port input buffers on the paths
# that it mends, and a larger cell is legalized a few sites from where the
# smaller one stood (top ECO run 3: 59 hold buffers, 30 input buffers and 2
# numbered spine gates, each moved at most 1.4 um).
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hold*", "input*", "*/_*_"]
reason = "the repair sizes the hold buffers, port input buffers and numbered gates on the paths that it mends, and legalizes each larger cell a few sites from the smaller one's place; the patch's own cells are new"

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
sdc = ["constraints/mxs_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mxs_top.scan_shift.sdc"]

# The ECO'd slice's views, and its own sign-off
[[macro]]
name = "mxs_slice"
lef = "$eco/top_views/mxs_slice.lef"
gds = "$eco/top_views/mxs_slice.gds"
report = "$eco/signoff_slice/report.json"
lib = { slow = "$eco/top_views/mxs_slice_slow.lib", typical = "$eco/top_views/mxs_slice_typical.lib", fast = "$eco/top_views/mxs_slice_fast.lib" }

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

# APB inputs that no register takes. Addresses are word addresses, and
# every register is at most 8 bits wide on the write side.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits [1:0] are ignored, since every access is a word"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 7, so the bridge carries the low byte only"

# Crossings between pclk and clk: the APB bridge's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_slave.bridge_request", "u_spine.u_register_bridge.bridge_acknowledge",
        "u_spine.u_register_bridge.bridge_reset_status"]
reason = "request and acknowledge of the APB bridge's four-phase handshake, and the core reset's status for the APB side, each through a two-stage mxs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_slave.bridge_address", "u_spine.u_apb_slave.bridge_wdata", "u_spine.u_apb_slave.bridge_write"]
reason = "held by the APB slave from before the request until the acknowledge; the register bridge captures them through the gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_register_bridge.bridge_rdata", "u_spine.u_register_bridge.bridge_error"]
reason = "held by the register bridge from before the acknowledge until the request falls; the APB slave captures them through the gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset_control.u_core_reset_sync.stage1"]
reason = "the core reset is synchronized to clk before it reaches any register"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_spine.u_apb_slave.u_reset_sync.stage1", "u_spine.u_reset_control.u_apb_reset_sync.stage1"]
reason = "the APB reset is synchronized to pclk for the APB slave, and to clk for the core side of the bridge"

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

# The bump feed points of the frozen top's floorplan, which the ECO keeps.
# The floorplan stage of the frozen top writes them; its post-route stage,
# which the ECO starts from, keeps the floorplan and does not copy them.
[[rebuilt]]
committed = "signoff/mxs_top.power.toml"
built = "build/top/results/asap7/mxs_top/base/power_sources.toml"
