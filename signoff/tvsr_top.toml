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
lib = "build/flow_top/lib/fakeregfile_128x64.lib"

[[macro]]
name = "tvsr_tile"
lef = "build/flow_tile/views/tvsr_tile.lef"
gds = "build/flow_tile/results/6_final.gds"
lib = { slow = "build/flow_tile/views/tvsr_tile_slow.lib", typical = "build/flow_tile/views/tvsr_tile_typical.lib", fast = "build/flow_tile/views/tvsr_tile_fast.lib" }
report = "build/flow_tile/signoff_full/report.json"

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

# Supply feed points
# Points along the M9 straps under each 16 um bump pad of the SoC's 50 um bump grid, written by
# flow/scripts/power_sources.py from the top's grid.
[power]
sources.VDD = [["M9", 19.580, 3.500], ["M9", 19.580, 6.500], ["M9", 19.580, 9.500], ["M9", 19.580, 12.500], ["M9", 19.580, 15.500], ["M9", 19.580, 50.500], ["M9", 19.580, 53.500], ["M9", 19.580, 56.500], ["M9", 19.580, 59.500], ["M9", 19.580, 62.500], ["M9", 19.580, 65.500], ["M9", 19.580, 100.500], ["M9", 19.580, 103.500], ["M9", 19.580, 106.500], ["M9", 19.580, 109.500], ["M9", 19.580, 112.500], ["M9", 19.580, 115.500], ["M9", 19.580, 150.500], ["M9", 19.580, 153.500], ["M9", 19.580, 156.500], ["M9", 19.580, 159.500], ["M9", 19.580, 162.500], ["M9", 19.580, 165.500], ["M9", 19.580, 200.500], ["M9", 19.580, 203.500], ["M9", 19.580, 206.500], ["M9", 19.580, 209.500], ["M9", 19.580, 212.500], ["M9", 19.580, 215.500], ["M9", 19.580, 250.500], ["M9", 19.580, 253.500], ["M9", 19.580, 256.500], ["M9", 19.580, 259.500], ["M9", 19.580, 262.500], ["M9", 19.580, 265.500], ["M9", 19.580, 300.500], ["M9", 19.580, 303.500], ["M9", 19.580, 306.500], ["M9", 19.580, 309.500], ["M9", 19.580, 312.500], ["M9", 19.580, 315.500], ["M9", 69.580, 3.500], ["M9", 69.580, 6.500], ["M9", 69.580, 9.500], ["M9", 69.580, 12.500], ["M9", 69.580, 15.500], ["M9", 69.580, 50.500], ["M9", 69.580, 53.500], ["M9", 69.580, 56.500], ["M9", 69.580, 59.500], ["M9", 69.580, 62.500], ["M9", 69.580, 65.500], ["M9", 69.580, 100.500], ["M9", 69.580, 103.500], ["M9", 69.580, 106.500], ["M9", 69.580, 109.500], ["M9", 69.580, 112.500], ["M9", 69.580, 115.500], ["M9", 69.580, 150.500], ["M9", 69.580, 153.500], ["M9", 69.580, 156.500], ["M9", 69.580, 159.500], ["M9", 69.580, 162.500], ["M9", 69.580, 165.500], ["M9", 69.580, 200.500], ["M9", 69.580, 203.500], ["M9", 69.580, 206.500], ["M9", 69.580, 209.500], ["M9", 69.580, 212.500], ["M9", 69.580, 215.500], ["M9", 69.580, 250.500], ["M9", 69.580, 253.500], ["M9", 69.580, 256.500], ["M9", 69.580, 259.500], ["M9", 69.580, 262.500], ["M9", 69.580, 265.500], ["M9", 69.580, 300.500], ["M9", 69.580, 303.500], ["M9", 69.580, 306.500], ["M9", 69.580, 309.500], ["M9", 69.580, 312.500], ["M9", 69.580, 315.500], ["M9", 119.580, 3.500], ["M9", 119.580, 6.500], ["M9", 119.580, 9.500], ["M9", 119.580, 12.500], ["M9", 119.580, 15.500], ["M9", 119.580, 50.500], ["M9", 119.580, 53.500], ["M9", 119.580, 56.500], ["M9", 119.580, 59.500], ["M9", 119.580, 62.500], ["M9", 119.580, 65.500], ["M9", 119.580, 100.500], ["M9", 119.580, 103.500], ["M9", 119.580, 106.500], ["M9", 119.580, 109.500], ["M9", 119.580, 112.500], ["M9", 119.580, 115.500], ["M9", 119.580, 150.500], ["M9", 119.580, 153.500], ["M9", 119.580, 156.500], ["M9", 119.580, 159.500], ["M9", 119.580, 162.500], ["M9", 119.580, 165.500], ["M9", 119.580, 200.500], ["M9", 119.580, 203.500], ["M9", 119.580, 206.500], ["M9", 119.580, 209.500], ["M9", 119.580, 212.500], ["M9", 119.580, 215.500], ["M9", 119.580, 250.500], ["M9", 119.580, 253.500], ["M9", 119.580, 256.500], ["M9", 119.580, 259.500], ["M9", 119.580, 262.500], ["M9", 119.580, 265.500], ["M9", 119.580, 300.500], ["M9", 119.580, 303.500], ["M9", 119.580, 306.500], ["M9", 119.580, 309.500], ["M9", 119.580, 312.500], ["M9", 119.580, 315.500], ["M9", 169.580, 3.500], ["M9", 169.580, 6.500], ["M9", 169.580, 9.500], ["M9", 169.580, 12.500], ["M9", 169.580, 15.500], ["M9", 169.580, 50.500], ["M9", 169.580, 53.500], ["M9", 169.580, 56.500], ["M9", 169.580, 59.500], ["M9", 169.580, 62.500], ["M9", 169.580, 65.500], ["M9", 169.580, 100.500], ["M9", 169.580, 103.500], ["M9", 169.580, 106.500], ["M9", 169.580, 109.500], ["M9", 169.580, 112.500], ["M9", 169.580, 115.500], ["M9", 169.580, 150.500], ["M9", 169.580, 153.500], ["M9", 169.580, 156.500], ["M9", 169.580, 159.500], ["M9", 169.580, 162.500], ["M9", 169.580, 165.500], ["M9", 169.580, 200.500], ["M9", 169.580, 203.500], ["M9", 169.580, 206.500], ["M9", 169.580, 209.500], ["M9", 169.580, 212.500], ["M9", 169.580, 215.500], ["M9", 169.580, 250.500], ["M9", 169.580, 253.500], ["M9", 169.580, 256.500], ["M9", 169.580, 259.500], ["M9", 169.580, 262.500], ["M9", 169.580, 265.500], ["M9", 169.580, 300.500], ["M9", 169.580, 303.500], ["M9", 169.580, 306.500], ["M9", 169.580, 309.500], ["M9", 169.580, 312.500], ["M9", 169.580, 315.500], ["M9", 219.580, 3.500], ["M9", 219.580, 6.500], ["M9", 219.580, 9.500], ["M9", 219.580, 12.500], ["M9", 219.580, 15.500], ["M9", 219.580, 50.500], ["M9", 219.580, 53.500], ["M9", 219.580, 56.500], ["M9", 219.580, 59.500], ["M9", 219.580, 62.500], ["M9", 219.580, 65.500], ["M9", 219.580, 100.500], ["M9", 219.580, 103.500], ["M9", 219.580, 106.500], ["M9", 219.580, 109.500], ["M9", 219.580, 112.500], ["M9", 219.580, 115.500], ["M9", 219.580, 150.500], ["M9", 219.580, 153.500], ["M9", 219.580, 156.500], ["M9", 219.580, 159.500], ["M9", 219.580, 162.500], ["M9", 219.580, 165.500], ["M9", 219.580, 200.500], ["M9", 219.580, 203.500], ["M9", 219.580, 206.500], ["M9", 219.580, 209.500], ["M9", 219.580, 212.500], ["M9", 219.580, 215.500], ["M9", 219.580, 250.500], ["M9", 219.580, 253.500], ["M9", 219.580, 256.500], ["M9", 219.580, 259.500], ["M9", 219.580, 262.500], ["M9", 219.580, 265.500], ["M9", 219.580, 300.500], ["M9", 219.580, 303.500], ["M9", 219.580, 306.500], ["M9", 219.580, 309.500], ["M9", 219.580, 312.500], ["M9", 219.580, 315.500], ["M9", 269.580, 3.500], ["M9", 269.580, 6.500], ["M9", 269.580, 9.500], ["M9", 269.580, 12.500], ["M9", 269.580, 15.500], ["M9", 269.580, 50.500], ["M9", 269.580, 53.500], ["M9", 269.580, 56.500], ["M9", 269.580, 59.500], ["M9", 269.580, 62.500], ["M9", 269.580, 65.500], ["M9", 269.580, 100.500], ["M9", 269.580, 103.500], ["M9", 269.580, 106.500], ["M9", 269.580, 109.500], ["M9", 269.580, 112.500], ["M9", 269.580, 115.500], ["M9", 269.580, 150.500], ["M9", 269.580, 153.500], ["M9", 269.580, 156.500], ["M9", 269.580, 159.500], ["M9", 269.580, 162.500], ["M9", 269.580, 165.500], ["M9", 269.580, 200.500], ["M9", 269.580, 203.500], ["M9", 269.580, 206.500], ["M9", 269.580, 209.500], ["M9", 269.580, 212.500], ["M9", 269.580, 215.500], ["M9", 269.580, 250.500], ["M9", 269.580, 253.500], ["M9", 269.580, 256.500], ["M9", 269.580, 259.500], ["M9", 269.580, 262.500], ["M9", 269.580, 265.500], ["M9", 269.580, 300.500], ["M9", 269.580, 303.500], ["M9", 269.580, 306.500], ["M9", 269.580, 309.500], ["M9", 269.580, 312.500], ["M9", 269.580, 315.500], ["M9", 319.580, 3.500], ["M9", 319.580, 6.500], ["M9", 319.580, 9.500], ["M9", 319.580, 12.500], ["M9", 319.580, 15.500], ["M9", 319.580, 50.500], ["M9", 319.580, 53.500], ["M9", 319.580, 56.500], ["M9", 319.580, 59.500], ["M9", 319.580, 62.500], ["M9", 319.580, 65.500], ["M9", 319.580, 100.500], ["M9", 319.580, 103.500], ["M9", 319.580, 106.500], ["M9", 319.580, 109.500], ["M9", 319.580, 112.500], ["M9", 319.580, 115.500], ["M9", 319.580, 150.500], ["M9", 319.580, 153.500], ["M9", 319.580, 156.500], ["M9", 319.580, 159.500], ["M9", 319.580, 162.500], ["M9", 319.580, 165.500], ["M9", 319.580, 200.500], ["M9", 319.580, 203.500], ["M9", 319.580, 206.500], ["M9", 319.580, 209.500], ["M9", 319.580, 212.500], ["M9", 319.580, 215.500], ["M9", 319.580, 250.500], ["M9", 319.580, 253.500], ["M9", 319.580, 256.500], ["M9", 319.580, 259.500], ["M9", 319.580, 262.500], ["M9", 319.580, 265.500], ["M9", 319.580, 300.500], ["M9", 319.580, 303.500], ["M9", 319.580, 306.500], ["M9", 319.580, 309.500], ["M9", 319.580, 312.500], ["M9", 319.580, 315.500], ["M9", 369.580, 3.500], ["M9", 369.580, 6.500], ["M9", 369.580, 9.500], ["M9", 369.580, 12.500], ["M9", 369.580, 15.500], ["M9", 369.580, 50.500], ["M9", 369.580, 53.500], ["M9", 369.580, 56.500], ["M9", 369.580, 59.500], ["M9", 369.580, 62.500], ["M9", 369.580, 65.500], ["M9", 369.580, 100.500], ["M9", 369.580, 103.500], ["M9", 369.580, 106.500], ["M9", 369.580, 109.500], ["M9", 369.580, 112.500], ["M9", 369.580, 115.500], ["M9", 369.580, 150.500], ["M9", 369.580, 153.500], ["M9", 369.580, 156.500], ["M9", 369.580, 159.500], ["M9", 369.580, 162.500], ["M9", 369.580, 165.500], ["M9", 369.580, 200.500], ["M9", 369.580, 203.500], ["M9", 369.580, 206.500], ["M9", 369.580, 209.500], ["M9", 369.580, 212.500], ["M9", 369.580, 215.500], ["M9", 369.580, 250.500], ["M9", 369.580, 253.500], ["M9", 369.580, 256.500], ["M9", 369.580, 259.500], ["M9", 369.580, 262.500], ["M9", 369.580, 265.500], ["M9", 369.580, 300.500], ["M9", 369.580, 303.500], ["M9", 369.580, 306.500], ["M9", 369.580, 309.500], ["M9", 369.580, 312.500], ["M9", 369.580, 315.500]]
sources.VSS = [["M9", 7.080, 25.500], ["M9", 7.080, 28.500], ["M9", 7.080, 31.500], ["M9", 7.080, 34.500], ["M9", 7.080, 37.500], ["M9", 7.080, 40.500], ["M9", 7.080, 75.500], ["M9", 7.080, 78.500], ["M9", 7.080, 81.500], ["M9", 7.080, 84.500], ["M9", 7.080, 87.500], ["M9", 7.080, 90.500], ["M9", 7.080, 125.500], ["M9", 7.080, 128.500], ["M9", 7.080, 131.500], ["M9", 7.080, 134.500], ["M9", 7.080, 137.500], ["M9", 7.080, 140.500], ["M9", 7.080, 175.500], ["M9", 7.080, 178.500], ["M9", 7.080, 181.500], ["M9", 7.080, 184.500], ["M9", 7.080, 187.500], ["M9", 7.080, 190.500], ["M9", 7.080, 225.500], ["M9", 7.080, 228.500], ["M9", 7.080, 231.500], ["M9", 7.080, 234.500], ["M9", 7.080, 237.500], ["M9", 7.080, 240.500], ["M9", 7.080, 275.500], ["M9", 7.080, 278.500], ["M9", 7.080, 281.500], ["M9", 7.080, 284.500], ["M9", 7.080, 287.500], ["M9", 7.080, 290.500], ["M9", 57.080, 25.500], ["M9", 57.080, 28.500], ["M9", 57.080, 31.500], ["M9", 57.080, 34.500], ["M9", 57.080, 37.500], ["M9", 57.080, 40.500], ["M9", 57.080, 75.500], ["M9", 57.080, 78.500], ["M9", 57.080, 81.500], ["M9", 57.080, 84.500], ["M9", 57.080, 87.500], ["M9", 57.080, 90.500], ["M9", 57.080, 125.500], ["M9", 57.080, 128.500], ["M9", 57.080, 131.500], ["M9", 57.080, 134.500], ["M9", 57.080, 137.500], ["M9", 57.080, 140.500], ["M9", 57.080, 175.500], ["M9", 57.080, 178.500], ["M9", 57.080, 181.500], ["M9", 57.080, 184.500], ["M9", 57.080, 187.500], ["M9", 57.080, 190.500], ["M9", 57.080, 225.500], ["M9", 57.080, 228.500], ["M9", 57.080, 231.500], ["M9", 57.080, 234.500], ["M9", 57.080, 237.500], ["M9", 57.080, 240.500], ["M9", 57.080, 275.500], ["M9", 57.080, 278.500], ["M9", 57.080, 281.500], ["M9", 57.080, 284.500], ["M9", 57.080, 287.500], ["M9", 57.080, 290.500], ["M9", 107.080, 25.500], ["M9", 107.080, 28.500], ["M9", 107.080, 31.500], ["M9", 107.080, 34.500], ["M9", 107.080, 37.500], ["M9", 107.080, 40.500], ["M9", 107.080, 75.500], ["M9", 107.080, 78.500], ["M9", 107.080, 81.500], ["M9", 107.080, 84.500], ["M9", 107.080, 87.500], ["M9", 107.080, 90.500], ["M9", 107.080, 125.500], ["M9", 107.080, 128.500], ["M9", 107.080, 131.500], ["M9", 107.080, 134.500], ["M9", 107.080, 137.500], ["M9", 107.080, 140.500], ["M9", 107.080, 175.500], ["M9", 107.080, 178.500], ["M9", 107.080, 181.500], ["M9", 107.080, 184.500], ["M9", 107.080, 187.500], ["M9", 107.080, 190.500], ["M9", 107.080, 225.500], ["M9", 107.080, 228.500], ["M9", 107.080, 231.500], ["M9", 107.080, 234.500], ["M9", 107.080, 237.500], ["M9", 107.080, 240.500], ["M9", 107.080, 275.500], ["M9", 107.080, 278.500], ["M9", 107.080, 281.500], ["M9", 107.080, 284.500], ["M9", 107.080, 287.500], ["M9", 107.080, 290.500], ["M9", 157.080, 25.500], ["M9", 157.080, 28.500], ["M9", 157.080, 31.500], ["M9", 157.080, 34.500], ["M9", 157.080, 37.500], ["M9", 157.080, 40.500], ["M9", 157.080, 75.500], ["M9", 157.080, 78.500], ["M9", 157.080, 81.500], ["M9", 157.080, 84.500], ["M9", 157.080, 87.500], ["M9", 157.080, 90.500], ["M9", 157.080, 125.500], ["M9", 157.080, 128.500], ["M9", 157.080, 131.500], ["M9", 157.080, 134.500], ["M9", 157.080, 137.500], ["M9", 157.080, 140.500], ["M9", 157.080, 175.500], ["M9", 157.080, 178.500], ["M9", 157.080, 181.500], ["M9", 157.080, 184.500], ["M9", 157.080, 187.500], ["M9", 157.080, 190.500], ["M9", 157.080, 225.500], ["M9", 157.080, 228.500], ["M9", 157.080, 231.500], ["M9", 157.080, 234.500], ["M9", 157.080, 237.500], ["M9", 157.080, 240.500], ["M9", 157.080, 275.500], ["M9", 157.080, 278.500], ["M9", 157.080, 281.500], ["M9", 157.080, 284.500], ["M9", 157.080, 287.500], ["M9", 157.080, 290.500], ["M9", 207.080, 25.500], ["M9", 207.080, 28.500], ["M9", 207.080, 31.500], ["M9", 207.080, 34.500], ["M9", 207.080, 37.500], ["M9", 207.080, 40.500], ["M9", 207.080, 75.500], ["M9", 207.080, 78.500], ["M9", 207.080, 81.500], ["M9", 207.080, 84.500], ["M9", 207.080, 87.500], ["M9", 207.080, 90.500], ["M9", 207.080, 125.500], ["M9", 207.080, 128.500], ["M9", 207.080, 131.500], ["M9", 207.080, 134.500], ["M9", 207.080, 137.500], ["M9", 207.080, 140.500], ["M9", 207.080, 175.500], ["M9", 207.080, 178.500], ["M9", 207.080, 181.500], ["M9", 207.080, 184.500], ["M9", 207.080, 187.500], ["M9", 207.080, 190.500], ["M9", 207.080, 225.500], ["M9", 207.080, 228.500], ["M9", 207.080, 231.500], ["M9", 207.080, 234.500], ["M9", 207.080, 237.500], ["M9", 207.080, 240.500], ["M9", 207.080, 275.500], ["M9", 207.080, 278.500], ["M9", 207.080, 281.500], ["M9", 207.080, 284.500], ["M9", 207.080, 287.500], ["M9", 207.080, 290.500], ["M9", 257.080, 25.500], ["M9", 257.080, 28.500], ["M9", 257.080, 31.500], ["M9", 257.080, 34.500], ["M9", 257.080, 37.500], ["M9", 257.080, 40.500], ["M9", 257.080, 75.500], ["M9", 257.080, 78.500], ["M9", 257.080, 81.500], ["M9", 257.080, 84.500], ["M9", 257.080, 87.500], ["M9", 257.080, 90.500], ["M9", 257.080, 125.500], ["M9", 257.080, 128.500], ["M9", 257.080, 131.500], ["M9", 257.080, 134.500], ["M9", 257.080, 137.500], ["M9", 257.080, 140.500], ["M9", 257.080, 175.500], ["M9", 257.080, 178.500], ["M9", 257.080, 181.500], ["M9", 257.080, 184.500], ["M9", 257.080, 187.500], ["M9", 257.080, 190.500], ["M9", 257.080, 225.500], ["M9", 257.080, 228.500], ["M9", 257.080, 231.500], ["M9", 257.080, 234.500], ["M9", 257.080, 237.500], ["M9", 257.080, 240.500], ["M9", 257.080, 275.500], ["M9", 257.080, 278.500], ["M9", 257.080, 281.500], ["M9", 257.080, 284.500], ["M9", 257.080, 287.500], ["M9", 257.080, 290.500], ["M9", 307.080, 25.500], ["M9", 307.080, 28.500], ["M9", 307.080, 31.500], ["M9", 307.080, 34.500], ["M9", 307.080, 37.500], ["M9", 307.080, 40.500], ["M9", 307.080, 75.500], ["M9", 307.080, 78.500], ["M9", 307.080, 81.500], ["M9", 307.080, 84.500], ["M9", 307.080, 87.500], ["M9", 307.080, 90.500], ["M9", 307.080, 125.500], ["M9", 307.080, 128.500], ["M9", 307.080, 131.500], ["M9", 307.080, 134.500], ["M9", 307.080, 137.500], ["M9", 307.080, 140.500], ["M9", 307.080, 175.500], ["M9", 307.080, 178.500], ["M9", 307.080, 181.500], ["M9", 307.080, 184.500], ["M9", 307.080, 187.500], ["M9", 307.080, 190.500], ["M9", 307.080, 225.500], ["M9", 307.080, 228.500], ["M9", 307.080, 231.500], ["M9", 307.080, 234.500], ["M9", 307.080, 237.500], ["M9", 307.080, 240.500], ["M9", 307.080, 275.500], ["M9", 307.080, 278.500], ["M9", 307.080, 281.500], ["M9", 307.080, 284.500], ["M9", 307.080, 287.500], ["M9", 307.080, 290.500], ["M9", 357.080, 25.500], ["M9", 357.080, 28.500], ["M9", 357.080, 31.500], ["M9", 357.080, 34.500], ["M9", 357.080, 37.500], ["M9", 357.080, 40.500], ["M9", 357.080, 75.500], ["M9", 357.080, 78.500], ["M9", 357.080, 81.500], ["M9", 357.080, 84.500], ["M9", 357.080, 87.500], ["M9", 357.080, 90.500], ["M9", 357.080, 125.500], ["M9", 357.080, 128.500], ["M9", 357.080, 131.500], ["M9", 357.080, 134.500], ["M9", 357.080, 137.500], ["M9", 357.080, 140.500], ["M9", 357.080, 175.500], ["M9", 357.080, 178.500], ["M9", 357.080, 181.500], ["M9", 357.080, 184.500], ["M9", 357.080, 187.500], ["M9", 357.080, 190.500], ["M9", 357.080, 225.500], ["M9", 357.080, 228.500], ["M9", 357.080, 231.500], ["M9", 357.080, 234.500], ["M9", 357.080, 237.500], ["M9", 357.080, 240.500], ["M9", 357.080, 275.500], ["M9", 357.080, 278.500], ["M9", 357.080, 281.500], ["M9", 357.080, 284.500], ["M9", 357.080, 287.500], ["M9", 357.080, 290.500]]
