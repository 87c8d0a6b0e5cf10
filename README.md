# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

The design is not signed off. The tile gives SIGNOFF PASS (run 013, again on the frozen RTL in run 015 and
from a clean checkout in run 017). The top's routed database of run 016, after its hold and slope ECO, gives
SIGNOFF OPEN: every check passes but port skew, which stands in the pending list. Clock spread and flat timing
at the tile boundary, which the project's own checks measure, stand open as well. `make signoff` from a clean
checkout (run 017) built both levels to GDS, and its top gives SIGNOFF OPEN with the current pending list, but
the top, the first on correct tile views, has a worse clock tree: insertion delay 630.3 ps against 600 ps,
port skew 90.2 ps and a 12.3 ps setup miss on a scan input.

![Top level after routing and the ECO, run 016](runs/tvsr_top_layout.png)

The picture shows the routed top of run 016: the eight tiles in two columns, the estimate-buffer macros along
the field's edges, the input buffer and feeder at the south, and the network's delay lines running up the
middle to the tiles that they feed.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +75.5 ps; top +2.2 ps (sign-off, on the tile's views with their wires); -12.3 ps from a clean checkout (open) | 013, 016, 017 |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +11.3 ps; top +0.5 ps | 013, 016 |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | 016 |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's constrained check passes; port skew 71.4 ps (016) and 90.2 ps (017) against 50 ps (open) | 016, 017 |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 543.5 ps; spread 173.8 ps at SS, 121.6 ps at FF (016); 630.3 ps and 226.0 ps from a clean checkout (017) (open) | 016, 017, own-clock-tree |
| SLVT share of cells | 28% | tile 23.9%, top 17.7%, whole design 22.9% | 016, own-threshold |
| Tile utilization | 58% final | 57.5% after routing | 013, own-floorplan |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um) | 016, own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.17%; top 1.54% | 013, 016 |
| Top on tile models against flat timing | 10 ps | setup out of the tiles within 4.1 ps; into the tiles 61.2 to 70.5 ps, hold 10.3 to 27.2 ps apart; flat hold -7.6 ps into tile 6 (016); 32.8 to 35.4 ps and 8.2 to 22.4 ps apart, flat hold -1.9 ps (017) (open) | 016, 017, own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; lines 99.2%, branches 99.5%; mutant checks pass | 016, 013 |
| Gate simulation | every run on both netlists | top 24 of 24 items, tile passes | 016, 013 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass; the top's 150,667 markers lie in 18 rules that stock blocks also break | 013, 016 |
| Scan shift | every chain of the final netlists | 2 tile chains and 17 top chains, 38,652 flops, none unchained | 016, own-scan-tile, own-scan-top |
| Four-state reset | no control output unknown | passes, in CI | own-reset |

## Size

The first synthesis gives about 24,600 cells a tile (3,280 flops, 26,625 placed in the routed tile) and
32,800 of the top's own, about 230,000 in all against the planned 206,000. `ITERATIONS` stays at 8, because
the requirements fix eight tiles and 18 macros, and seven iterations would drop a tile and two macros. The top's
own logic is the main excess over the plan: the feeder's exact filters take about 7,300 cells and the two
418-bit copies of the configuration about 5,400.

## RTL freeze

The RTL is frozen at commit `5f9fbdd`. Its last changes packed the two copies of the iteration registers
into plain vectors, because synthesis named the unpacked arrays differently from the RTL and `signoff`'s
register comparison failed on them (runs 011 and 014). After the freeze an RTL change needs a reason from a
report, a review or a failing test.

## What is open

Every open item stands in `signoff/pending` with its figure.

- The top's port registers are clocked up to 71.4 ps (run 016) and 90.2 ps (run 017) from their mean at SS,
  against 50 ps, because the tree builder spreads them over leaves about 100 ps apart. Buffers of their own, hung at the mean arrival all at
  once, did not hold them (record 018).
- The clock spread is 173.8 ps at SS against 100 ps. The register files are clocked ahead on purpose, the
  ungated register tree comes after the gated ones, and the tiles' flops come last, because run 015's top
  was balanced on tile views that stated the tile's clock tree 45 ps short. Insertion delay met 600 ps in run
  016 and missed it in run 017 (630.3 ps).
- Run 017's top misses setup by 12.3 ps at SS on three scan input paths (`scan_in[6]` to the first flop of its
  chain), which run 016's top met. The path has not yet been analysed further.
- The tile views left out the tile's wires until run 016 (`flow/scripts/tile_views.tcl` extracted and never
  read the result). With the wires, setup out of the tiles agrees with flat timing within 4.1 ps, but the model
  writer ignores timing derates, so setup into the tiles and hold stay 10 to 71 ps kinder on the views than in
  flat timing, and flat timing finds -7.6 ps of hold at FF into tile 6. Sign-off of the top reads the views,
  so that miss is not in its verdict.
- With the correct views, the tree builder pushes the ungated register tree later to match the tiles' longer
  clock tree (record 017), so the next top needs the tiles' clock pins balanced by the flow itself.
- `make signoff` from a clean checkout (run 017) built both levels, and its top gives SIGNOFF OPEN when judged
  with the current pending list (run 017b), with the setup miss and port skew open. The command itself ended
  in FAIL, because the pending list of its commit still held rows that the run had cleared, and the own clock
  tree and flat timing checks looked for parasitics under names that sign-off does not write (both fixed
  since). Its insertion delay is 630.3 ps at SS against 600 ps and its spread 226.0 ps, so the figures in the
  table above that come from run 016 are not what the current flow rebuilds. `make signoff` has not been run
  again on the current commit.

## Using the repository

You need the tools installed on this machine: Yosys, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, sby, KLayout and the `signoff` command, which is the project's sign-off
and is not part of this repository. The test command is:

    make ci

It runs the lock comparison, the reference model's self-test, the vector check, the configuration copy's
proof, the four-state reset simulation, `signoff`'s lock, design, bench, coverage and mutant checks at both
levels, the tile's flow through placement with the floorplan and supply checks, and `signoff --early` at both
levels. The top's early check reads views of the placed tile, since the top's synthesis takes the tile as a
black box. A clean clone took 11 to 15 min.

`make signoff` builds every level from the checkout to GDS, including the top's hold and slope ECO on its
routed database, runs `signoff` at each level and the project's own checks (`make own-checks`), and writes the
hand-off views (`make handoff`: GDS, LEF, netlist, SPEF and the flow's written SDC of both levels, and the
tile's Liberty view of each corner) into `build/handoff`. From a clean checkout it took 3 h 46 min at 8
threads (run 017). `doc/integration.rst` describes the hand-off views. `make help` lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors |
| `doc/` | specification, interface, integration notes and design review |
| `constraints/`, `flow/`, `scripts/` | constraints by mode, the flow and its hooks, the project's own checks |
| `formal/` | the configuration copy's proof |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and records |
