# Top level sign-off
include = "signoff/tvsr_top.limits.toml"
design = "design.json"
patience = 4

# Results of the flow, or a copy of them given with -D results=FOLDER
[vars]
results = "build/flow_top/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tvsr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tvsr_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = "build/flow_top/lib/fakeregfile_128x64.lib"

[[macro]]
name = "tvsr_tile"
lef = "build/flow_tile/views/tvsr_tile.lef"
gds = "build/flow_tile/results/6_final.gds"
lib = { slow = "build/flow_tile/views/tvsr_tile_slow.lib", typical = "build/flow_tile/views/tvsr_tile_typical.lib", fast = "build/flow_tile/views/tvsr_tile_fast.lib" }
report = "build/flow_tile/signoff_full/report.json"

# Scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0, "tvsr_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis; the RTL ties scan_out low. Each chain reaches its tile's scan input through the top's own scan flops, where the RTL wires the scan port, and that input feeds only the tile's SI pins, which scan_en = 0 deselects"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"


[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.commit", "u_cfg.copy_req", "u_cfg.error_count"]
reason = "the acknowledge and COMMIT enter the core, and the copy request and the error toggles enter the APB domain, each through a tvsr_sync2 pair"

[[crossing]]
scheme = "qualified"
from = ["u_apb.y_width", "u_apb.y_height", "u_apb.c_width", "u_apb.c_height", "u_apb.weight_shift", "u_apb.knot", "u_apb.apb_cfg"]
to = ["u_cfg.stage_*"]
reason = "synthesis names the iteration registers after the bundle port apb_cfg. The register bundle holds still while the acknowledge stands; the core loads its staging registers only in the state that the synchronized acknowledge starts, and applies them only if the acknowledge stood unbroken for 12 cycles after"

# Register bits that no register holds
[[allow]]
what = "constant_output"
names = ["prdata[29]", "prdata[31]"]
reason = "no register has bit 29 or 31, and the ID value 0x54565352 holds 0 in both, so these read bits are always 0"

[[allow]]
what = "unread_input"
names = ["pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register has a bit above 27 (ITER_k ends at CLIP in bits 27:16), so these write bits are ignored"

# Own checks seen to fail, in release runs
[[fault]]
name = "framing_reset_removed"
patch = "tests/cases/faults/framing_reset_removed.patch"
command = "make own-reset"
says = "FAIL reset bench"
release = true

[[fault]]
name = "top_scan_chain_cut"
build = "python3 tests/cases/faults/plant.py cut-scan build/flow_top/export/layout/final.v"
command = "make own-scan-top OWN_TILE_LAYOUT=build/flow_tile/export OWN_TOP_LAYOUT=build/flow_top/export"
says = "FAIL scan"
needs = ["build/flow_tile/export/layout/final.v", "build/flow_top/export/layout/final.v"]
release = true

[[fault]]
name = "tile_clock_cut"
build = "python3 tests/cases/faults/plant.py cut-tile-clock build/flow_top/export/layout/final.v"
command = "make own-clock-tree OWN_TILE_LAYOUT=build/flow_tile/export OWN_TOP_LAYOUT=build/flow_top/export"
says = "FAIL clock tree"
needs = ["build/flow_tile/export/layout/final.v", "build/flow_top/export/layout/final.v",
  "build/flow_tile/export/parasitics/SS.spef", "build/flow_tile/export/parasitics/FF.spef",
  "build/flow_top/export/parasitics/SS.spef", "build/flow_top/export/parasitics/FF.spef"]
release = true

[[fault]]
name = "core_period_halved"
build = "python3 tests/cases/faults/plant.py halve-period constraints/tvsr_top.sdc"
command = "make own-flat-timing OWN_TILE_LAYOUT=build/flow_tile/export OWN_TOP_LAYOUT=build/flow_top/export"
says = "FAIL flat timing"
needs = ["build/flow_tile/export/layout/final.v", "build/flow_top/export/layout/final.v",
  "build/flow_tile/export/parasitics/SS.spef", "build/flow_tile/export/parasitics/FF.spef",
  "build/flow_top/export/parasitics/SS.spef", "build/flow_top/export/parasitics/FF.spef",
  "build/flow_tile/views/tvsr_tile_slow.lib", "build/flow_tile/views/tvsr_tile_fast.lib"]
release = true

[[fault]]
name = "all_cells_slvt"
build = "python3 tests/cases/faults/plant.py all-slvt build/flow_top/export/layout/final.v"
command = "make own-threshold OWN_TILE_LAYOUT=build/flow_tile/export OWN_TOP_LAYOUT=build/flow_top/export"
says = "FAIL threshold share"
needs = ["build/flow_tile/export/layout/final.v", "build/flow_top/export/layout/final.v"]
release = true

[[fault]]
name = "east_tile_turned"
build = "openroad -python -exit tests/cases/faults/turn_tile.py build/flow_top/results/3_place.odb"
command = "make top-check"
says = "check: FAIL"
needs = ["build/flow_top/results/3_place.odb"]
release = true

[[fault]]
name = "tile_channel_widened"
build = "openroad -python -exit tests/cases/faults/move_tile.py build/flow_top/results/6_final.odb"
command = "make own-floorplan"
says = "FAIL floorplan figures"
needs = ["build/flow_tile/results/6_final.odb", "build/flow_top/results/6_final.odb"]
release = true

# Supply feed points
# Points along the M9 straps under each 16 um bump pad of the SoC's 50 um bump grid, written by
# flow/scripts/power_sources.py from the top's grid.
[power]
sources.VDD = [["M9", 13.330, 3.500], ["M9", 13.330, 6.500], ["M9", 13.330, 9.500], ["M9", 13.330, 12.500], ["M9", 13.330, 15.500], ["M9", 13.330, 50.500], ["M9", 13.330, 53.500], ["M9", 13.330, 56.500], ["M9", 13.330, 59.500], ["M9", 13.330, 62.500], ["M9", 13.330, 65.500], ["M9", 13.330, 100.500], ["M9", 13.330, 103.500], ["M9", 13.330, 106.500], ["M9", 13.330, 109.500], ["M9", 13.330, 112.500], ["M9", 13.330, 115.500], ["M9", 13.330, 150.500], ["M9", 13.330, 153.500], ["M9", 13.330, 156.500], ["M9", 13.330, 159.500], ["M9", 13.330, 162.500], ["M9", 13.330, 165.500], ["M9", 13.330, 200.500], ["M9", 13.330, 203.500], ["M9", 13.330, 206.500], ["M9", 13.330, 209.500], ["M9", 13.330, 212.500], ["M9", 13.330, 215.500], ["M9", 13.330, 250.500], ["M9", 13.330, 253.500], ["M9", 13.330, 256.500], ["M9", 13.330, 259.500], ["M9", 13.330, 262.500], ["M9", 13.330, 265.500], ["M9", 63.330, 3.500], ["M9", 63.330, 6.500], ["M9", 63.330, 9.500], ["M9", 63.330, 12.500], ["M9", 63.330, 15.500], ["M9", 63.330, 50.500], ["M9", 63.330, 53.500], ["M9", 63.330, 56.500], ["M9", 63.330, 59.500], ["M9", 63.330, 62.500], ["M9", 63.330, 65.500], ["M9", 63.330, 100.500], ["M9", 63.330, 103.500], ["M9", 63.330, 106.500], ["M9", 63.330, 109.500], ["M9", 63.330, 112.500], ["M9", 63.330, 115.500], ["M9", 63.330, 150.500], ["M9", 63.330, 153.500], ["M9", 63.330, 156.500], ["M9", 63.330, 159.500], ["M9", 63.330, 162.500], ["M9", 63.330, 165.500], ["M9", 63.330, 200.500], ["M9", 63.330, 203.500], ["M9", 63.330, 206.500], ["M9", 63.330, 209.500], ["M9", 63.330, 212.500], ["M9", 63.330, 215.500], ["M9", 63.330, 250.500], ["M9", 63.330, 253.500], ["M9", 63.330, 256.500], ["M9", 63.330, 259.500], ["M9", 63.330, 262.500], ["M9", 63.330, 265.500], ["M9", 113.330, 3.500], ["M9", 113.330, 6.500], ["M9", 113.330, 9.500], ["M9", 113.330, 12.500], ["M9", 113.330, 15.500], ["M9", 113.330, 50.500], ["M9", 113.330, 53.500], ["M9", 113.330, 56.500], ["M9", 113.330, 59.500], ["M9", 113.330, 62.500], ["M9", 113.330, 65.500], ["M9", 113.330, 100.500], ["M9", 113.330, 103.500], ["M9", 113.330, 106.500], ["M9", 113.330, 109.500], ["M9", 113.330, 112.500], ["M9", 113.330, 115.500], ["M9", 113.330, 150.500], ["M9", 113.330, 153.500], ["M9", 113.330, 156.500], ["M9", 113.330, 159.500], ["M9", 113.330, 162.500], ["M9", 113.330, 165.500], ["M9", 113.330, 200.500], ["M9", 113.330, 203.500], ["M9", 113.330, 206.500], ["M9", 113.330, 209.500], ["M9", 113.330, 212.500], ["M9", 113.330, 215.500], ["M9", 113.330, 250.500], ["M9", 113.330, 253.500], ["M9", 113.330, 256.500], ["M9", 113.330, 259.500], ["M9", 113.330, 262.500], ["M9", 113.330, 265.500], ["M9", 163.330, 3.500], ["M9", 163.330, 6.500], ["M9", 163.330, 9.500], ["M9", 163.330, 12.500], ["M9", 163.330, 15.500], ["M9", 163.330, 50.500], ["M9", 163.330, 53.500], ["M9", 163.330, 56.500], ["M9", 163.330, 59.500], ["M9", 163.330, 62.500], ["M9", 163.330, 65.500], ["M9", 163.330, 100.500], ["M9", 163.330, 103.500], ["M9", 163.330, 106.500], ["M9", 163.330, 109.500], ["M9", 163.330, 112.500], ["M9", 163.330, 115.500], ["M9", 163.330, 150.500], ["M9", 163.330, 153.500], ["M9", 163.330, 156.500], ["M9", 163.330, 159.500], ["M9", 163.330, 162.500], ["M9", 163.330, 165.500], ["M9", 163.330, 200.500], ["M9", 163.330, 203.500], ["M9", 163.330, 206.500], ["M9", 163.330, 209.500], ["M9", 163.330, 212.500], ["M9", 163.330, 215.500], ["M9", 163.330, 250.500], ["M9", 163.330, 253.500], ["M9", 163.330, 256.500], ["M9", 163.330, 259.500], ["M9", 163.330, 262.500], ["M9", 163.330, 265.500], ["M9", 213.330, 3.500], ["M9", 213.330, 6.500], ["M9", 213.330, 9.500], ["M9", 213.330, 12.500], ["M9", 213.330, 15.500], ["M9", 213.330, 50.500], ["M9", 213.330, 53.500], ["M9", 213.330, 56.500], ["M9", 213.330, 59.500], ["M9", 213.330, 62.500], ["M9", 213.330, 65.500], ["M9", 213.330, 100.500], ["M9", 213.330, 103.500], ["M9", 213.330, 106.500], ["M9", 213.330, 109.500], ["M9", 213.330, 112.500], ["M9", 213.330, 115.500], ["M9", 213.330, 150.500], ["M9", 213.330, 153.500], ["M9", 213.330, 156.500], ["M9", 213.330, 159.500], ["M9", 213.330, 162.500], ["M9", 213.330, 165.500], ["M9", 213.330, 200.500], ["M9", 213.330, 203.500], ["M9", 213.330, 206.500], ["M9", 213.330, 209.500], ["M9", 213.330, 212.500], ["M9", 213.330, 215.500], ["M9", 213.330, 250.500], ["M9", 213.330, 253.500], ["M9", 213.330, 256.500], ["M9", 213.330, 259.500], ["M9", 213.330, 262.500], ["M9", 213.330, 265.500], ["M9", 263.330, 3.500], ["M9", 263.330, 6.500], ["M9", 263.330, 9.500], ["M9", 263.330, 12.500], ["M9", 263.330, 15.500], ["M9", 263.330, 50.500], ["M9", 263.330, 53.500], ["M9", 263.330, 56.500], ["M9", 263.330, 59.500], ["M9", 263.330, 62.500], ["M9", 263.330, 65.500], ["M9", 263.330, 100.500], ["M9", 263.330, 103.500], ["M9", 263.330, 106.500], ["M9", 263.330, 109.500], ["M9", 263.330, 112.500], ["M9", 263.330, 115.500], ["M9", 263.330, 150.500], ["M9", 263.330, 153.500], ["M9", 263.330, 156.500], ["M9", 263.330, 159.500], ["M9", 263.330, 162.500], ["M9", 263.330, 165.500], ["M9", 263.330, 200.500], ["M9", 263.330, 203.500], ["M9", 263.330, 206.500], ["M9", 263.330, 209.500], ["M9", 263.330, 212.500], ["M9", 263.330, 215.500], ["M9", 263.330, 250.500], ["M9", 263.330, 253.500], ["M9", 263.330, 256.500], ["M9", 263.330, 259.500], ["M9", 263.330, 262.500], ["M9", 263.330, 265.500], ["M9", 313.330, 3.500], ["M9", 313.330, 6.500], ["M9", 313.330, 9.500], ["M9", 313.330, 12.500], ["M9", 313.330, 15.500], ["M9", 313.330, 50.500], ["M9", 313.330, 53.500], ["M9", 313.330, 56.500], ["M9", 313.330, 59.500], ["M9", 313.330, 62.500], ["M9", 313.330, 65.500], ["M9", 313.330, 100.500], ["M9", 313.330, 103.500], ["M9", 313.330, 106.500], ["M9", 313.330, 109.500], ["M9", 313.330, 112.500], ["M9", 313.330, 115.500], ["M9", 313.330, 150.500], ["M9", 313.330, 153.500], ["M9", 313.330, 156.500], ["M9", 313.330, 159.500], ["M9", 313.330, 162.500], ["M9", 313.330, 165.500], ["M9", 313.330, 200.500], ["M9", 313.330, 203.500], ["M9", 313.330, 206.500], ["M9", 313.330, 209.500], ["M9", 313.330, 212.500], ["M9", 313.330, 215.500], ["M9", 313.330, 250.500], ["M9", 313.330, 253.500], ["M9", 313.330, 256.500], ["M9", 313.330, 259.500], ["M9", 313.330, 262.500], ["M9", 313.330, 265.500]]
sources.VSS = [["M9", 7.080, 25.500], ["M9", 7.080, 28.500], ["M9", 7.080, 31.500], ["M9", 7.080, 34.500], ["M9", 7.080, 37.500], ["M9", 7.080, 40.500], ["M9", 7.080, 75.500], ["M9", 7.080, 78.500], ["M9", 7.080, 81.500], ["M9", 7.080, 84.500], ["M9", 7.080, 87.500], ["M9", 7.080, 90.500], ["M9", 7.080, 125.500], ["M9", 7.080, 128.500], ["M9", 7.080, 131.500], ["M9", 7.080, 134.500], ["M9", 7.080, 137.500], ["M9", 7.080, 140.500], ["M9", 7.080, 175.500], ["M9", 7.080, 178.500], ["M9", 7.080, 181.500], ["M9", 7.080, 184.500], ["M9", 7.080, 187.500], ["M9", 7.080, 190.500], ["M9", 7.080, 225.500], ["M9", 7.080, 228.500], ["M9", 7.080, 231.500], ["M9", 7.080, 234.500], ["M9", 7.080, 237.500], ["M9", 7.080, 240.500], ["M9", 7.080, 275.500], ["M9", 7.080, 278.500], ["M9", 7.080, 281.500], ["M9", 7.080, 284.500], ["M9", 7.080, 287.500], ["M9", 7.080, 290.500], ["M9", 57.080, 25.500], ["M9", 57.080, 28.500], ["M9", 57.080, 31.500], ["M9", 57.080, 34.500], ["M9", 57.080, 37.500], ["M9", 57.080, 40.500], ["M9", 57.080, 75.500], ["M9", 57.080, 78.500], ["M9", 57.080, 81.500], ["M9", 57.080, 84.500], ["M9", 57.080, 87.500], ["M9", 57.080, 90.500], ["M9", 57.080, 125.500], ["M9", 57.080, 128.500], ["M9", 57.080, 131.500], ["M9", 57.080, 134.500], ["M9", 57.080, 137.500], ["M9", 57.080, 140.500], ["M9", 57.080, 175.500], ["M9", 57.080, 178.500], ["M9", 57.080, 181.500], ["M9", 57.080, 184.500], ["M9", 57.080, 187.500], ["M9", 57.080, 190.500], ["M9", 57.080, 225.500], ["M9", 57.080, 228.500], ["M9", 57.080, 231.500], ["M9", 57.080, 234.500], ["M9", 57.080, 237.500], ["M9", 57.080, 240.500], ["M9", 57.080, 275.500], ["M9", 57.080, 278.500], ["M9", 57.080, 281.500], ["M9", 57.080, 284.500], ["M9", 57.080, 287.500], ["M9", 57.080, 290.500], ["M9", 107.080, 25.500], ["M9", 107.080, 28.500], ["M9", 107.080, 31.500], ["M9", 107.080, 34.500], ["M9", 107.080, 37.500], ["M9", 107.080, 40.500], ["M9", 107.080, 75.500], ["M9", 107.080, 78.500], ["M9", 107.080, 81.500], ["M9", 107.080, 84.500], ["M9", 107.080, 87.500], ["M9", 107.080, 90.500], ["M9", 107.080, 125.500], ["M9", 107.080, 128.500], ["M9", 107.080, 131.500], ["M9", 107.080, 134.500], ["M9", 107.080, 137.500], ["M9", 107.080, 140.500], ["M9", 107.080, 175.500], ["M9", 107.080, 178.500], ["M9", 107.080, 181.500], ["M9", 107.080, 184.500], ["M9", 107.080, 187.500], ["M9", 107.080, 190.500], ["M9", 107.080, 225.500], ["M9", 107.080, 228.500], ["M9", 107.080, 231.500], ["M9", 107.080, 234.500], ["M9", 107.080, 237.500], ["M9", 107.080, 240.500], ["M9", 107.080, 275.500], ["M9", 107.080, 278.500], ["M9", 107.080, 281.500], ["M9", 107.080, 284.500], ["M9", 107.080, 287.500], ["M9", 107.080, 290.500], ["M9", 157.080, 25.500], ["M9", 157.080, 28.500], ["M9", 157.080, 31.500], ["M9", 157.080, 34.500], ["M9", 157.080, 37.500], ["M9", 157.080, 40.500], ["M9", 157.080, 75.500], ["M9", 157.080, 78.500], ["M9", 157.080, 81.500], ["M9", 157.080, 84.500], ["M9", 157.080, 87.500], ["M9", 157.080, 90.500], ["M9", 157.080, 125.500], ["M9", 157.080, 128.500], ["M9", 157.080, 131.500], ["M9", 157.080, 134.500], ["M9", 157.080, 137.500], ["M9", 157.080, 140.500], ["M9", 157.080, 175.500], ["M9", 157.080, 178.500], ["M9", 157.080, 181.500], ["M9", 157.080, 184.500], ["M9", 157.080, 187.500], ["M9", 157.080, 190.500], ["M9", 157.080, 225.500], ["M9", 157.080, 228.500], ["M9", 157.080, 231.500], ["M9", 157.080, 234.500], ["M9", 157.080, 237.500], ["M9", 157.080, 240.500], ["M9", 157.080, 275.500], ["M9", 157.080, 278.500], ["M9", 157.080, 281.500], ["M9", 157.080, 284.500], ["M9", 157.080, 287.500], ["M9", 157.080, 290.500], ["M9", 207.080, 25.500], ["M9", 207.080, 28.500], ["M9", 207.080, 31.500], ["M9", 207.080, 34.500], ["M9", 207.080, 37.500], ["M9", 207.080, 40.500], ["M9", 207.080, 75.500], ["M9", 207.080, 78.500], ["M9", 207.080, 81.500], ["M9", 207.080, 84.500], ["M9", 207.080, 87.500], ["M9", 207.080, 90.500], ["M9", 207.080, 125.500], ["M9", 207.080, 128.500], ["M9", 207.080, 131.500], ["M9", 207.080, 134.500], ["M9", 207.080, 137.500], ["M9", 207.080, 140.500], ["M9", 207.080, 175.500], ["M9", 207.080, 178.500], ["M9", 207.080, 181.500], ["M9", 207.080, 184.500], ["M9", 207.080, 187.500], ["M9", 207.080, 190.500], ["M9", 207.080, 225.500], ["M9", 207.080, 228.500], ["M9", 207.080, 231.500], ["M9", 207.080, 234.500], ["M9", 207.080, 237.500], ["M9", 207.080, 240.500], ["M9", 207.080, 275.500], ["M9", 207.080, 278.500], ["M9", 207.080, 281.500], ["M9", 207.080, 284.500], ["M9", 207.080, 287.500], ["M9", 207.080, 290.500], ["M9", 257.080, 25.500], ["M9", 257.080, 28.500], ["M9", 257.080, 31.500], ["M9", 257.080, 34.500], ["M9", 257.080, 37.500], ["M9", 257.080, 40.500], ["M9", 257.080, 75.500], ["M9", 257.080, 78.500], ["M9", 257.080, 81.500], ["M9", 257.080, 84.500], ["M9", 257.080, 87.500], ["M9", 257.080, 90.500], ["M9", 257.080, 125.500], ["M9", 257.080, 128.500], ["M9", 257.080, 131.500], ["M9", 257.080, 134.500], ["M9", 257.080, 137.500], ["M9", 257.080, 140.500], ["M9", 257.080, 175.500], ["M9", 257.080, 178.500], ["M9", 257.080, 181.500], ["M9", 257.080, 184.500], ["M9", 257.080, 187.500], ["M9", 257.080, 190.500], ["M9", 257.080, 225.500], ["M9", 257.080, 228.500], ["M9", 257.080, 231.500], ["M9", 257.080, 234.500], ["M9", 257.080, 237.500], ["M9", 257.080, 240.500], ["M9", 257.080, 275.500], ["M9", 257.080, 278.500], ["M9", 257.080, 281.500], ["M9", 257.080, 284.500], ["M9", 257.080, 287.500], ["M9", 257.080, 290.500], ["M9", 307.080, 25.500], ["M9", 307.080, 28.500], ["M9", 307.080, 31.500], ["M9", 307.080, 34.500], ["M9", 307.080, 37.500], ["M9", 307.080, 40.500], ["M9", 307.080, 75.500], ["M9", 307.080, 78.500], ["M9", 307.080, 81.500], ["M9", 307.080, 84.500], ["M9", 307.080, 87.500], ["M9", 307.080, 90.500], ["M9", 307.080, 125.500], ["M9", 307.080, 128.500], ["M9", 307.080, 131.500], ["M9", 307.080, 134.500], ["M9", 307.080, 137.500], ["M9", 307.080, 140.500], ["M9", 307.080, 175.500], ["M9", 307.080, 178.500], ["M9", 307.080, 181.500], ["M9", 307.080, 184.500], ["M9", 307.080, 187.500], ["M9", 307.080, 190.500], ["M9", 307.080, 225.500], ["M9", 307.080, 228.500], ["M9", 307.080, 231.500], ["M9", 307.080, 234.500], ["M9", 307.080, 237.500], ["M9", 307.080, 240.500], ["M9", 307.080, 275.500], ["M9", 307.080, 278.500], ["M9", 307.080, 281.500], ["M9", 307.080, 284.500], ["M9", 307.080, 287.500], ["M9", 307.080, 290.500]]
