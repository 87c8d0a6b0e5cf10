# Refinement tile sign-off
include = "signoff/tvsr_tile.limits.toml"
design = "designs/tvsr_tile.json"

[files]
synth = "build/flow_tile/results/1_2_yosys.v"
odb = "build/flow_tile/results/6_final.odb"
gds = "build/flow_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tvsr_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvsr_tile.sdc"]

# Port budgets from the timing split across the tile's edge
# Every tile port has a register right behind it, so the tile keeps 400 ps of the
# period and the top gets 600 ps for its wires to and from the macro field.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The testbench runs the tile in place, beside the register files
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# The configuration bus is 16 bits wide, and the widest tile field (CLIP) takes 12 of them
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the configuration bus carries 16 bits, and no tile register is wider than 12"

# Own checks seen to fail, in release runs
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/faults/plant.py cut-scan build/flow_tile/export/layout/final.v"
command = "make own-scan-tile OWN_TILE_LAYOUT=build/flow_tile/export"
says = "FAIL scan"
needs = ["build/flow_tile/export/layout/final.v"]
release = true
