# Top level sign-off
include = "signoff/tvsr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/results/1_2_yosys.v"
odb = "build/flow_top/results/6_final.odb"
gds = "build/flow_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tvsr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvsr_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "tvsr_tile"
lef = "build/flow_tile/views/tvsr_tile.lef"
gds = "build/flow_tile/results/6_final.gds"
lib = { slow = "build/flow_tile/views/tvsr_tile_slow.lib", typical = "build/flow_tile/views/tvsr_tile_typical.lib", fast = "build/flow_tile/views/tvsr_tile_fast.lib" }

# Scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"
