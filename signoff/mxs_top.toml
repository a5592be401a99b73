# Saltator-MXS cluster top sign-off
include = "signoff/mxs_top.limits.toml"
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
