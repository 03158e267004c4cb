include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"
patience = 4

[vars]
variant = "base"

# axil_clk is divided from clk at the chip level, rising edges aligned with every second clk edge
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/results/asap7/cluster/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/cluster/$variant/6_final.odb"
gds = "build/flow/results/asap7/cluster/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous outside the cluster; each passes a two-flop synchronizer in its own domain"

# The engine's views come from its placed database until it is routed
[[macro]]
name = "bc_engine"
lef = "build/flow/results/asap7/engine/$variant/bc_engine.lef"
gds = "build/flow/results/asap7/engine/$variant/6_final.gds"
lib = { slow = "build/flow/results/asap7/engine/$variant/bc_engine_slow.lib", fast = "build/flow/results/asap7/engine/$variant/bc_engine_fast.lib", typical = "build/flow/results/asap7/engine/$variant/bc_engine_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
