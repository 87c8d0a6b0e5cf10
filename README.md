# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros. The design is not signed off. The tile passed every `signoff` check in run 008, and the top is placed but not yet routed.

![Top level after placement, run 005](runs/tvsr_top_layout.png)

The picture shows the top after global and detailed placement on the tile's views (run 005): the eight tiles
in two columns, the estimate-buffer macros along the field's edges, the input buffer and feeder at the south,
and the network's delay lines running up the middle to the tiles that they feed.

## Targets and results

The top is placed but not yet routed, so its figures come from placement at the slow corner, on the tile's
timing views and the macro's typical-only model, and are estimates. The tile is routed, and in its second whole
`signoff` run every check passed (run 008, tile RTL of commit `84e792c`). That run's verdict was still FAIL,
only because three rows of `signoff/pending` had nothing left under them. They are removed, and no whole run
has been made since. The project's own checks ran on the routed tile and on
the top's placement or trial clock tree (`scripts/own/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +43.0 ps routed (signoff); top -6.7 ps after placement, on a scan input | 008, 009 |
| Hold at FF | 0 ps | tile +10.9 ps routed (signoff); top not routed | 008 |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; signoff's sdc check passes | 008, CI |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; `signoff --early` passes at both levels | CI |
| Insertion delay from the corner, skew | 600 ps, 100 ps | top trial tree: 900 ps and 261.5 ps at SS (open) | own-clock-tree |
| SLVT share of cells | 28% | tile 23.3%, top 19.3%, whole design 22.7% | own-threshold |
| Tile utilization | 58% final | 53.1% after routing (open) | own-floorplan |
| Channels between tiles | 12 um | 9.72 um (die 388.8 x 324.0 um, 1.200:1; tile 102.8 x 70.2 um) | own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.21% (signoff); top not routed | 008 |
| Top on tile models against flat timing | 10 ps | 8.7 to 110 ps on placement parasitics (open) | own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs; lines 99.2%, branches 99.5%; mutants 28 of 30 and 19 of 20 at the top | CI |
| Gate simulation | every run on both netlists | tile 12 of 12 | 008 |

## Size

The first synthesis gives about 24,600 cells a tile (3,279 flops, 23,251 in the routed tile) and 32,900 of the
top's own, about 230,000 in all against the planned 206,000. `ITERATIONS` stays at 8, because the requirements
fix eight tiles and 18 macros, and seven iterations would drop a tile and two macros. The top's own logic is
the main excess over the plan: the feeder's exact filters take about 7,300 cells and the two 418-bit copies of
the configuration about 5,400.

## What is open

Every open item stands in `signoff/pending` with its figure.

- The top's clock tree, routing and GDS, and so every layout, deck and timing check of the top, have not
  been run. The top's tree does not yet meet 600 ps and 100 ps.
- The tile's utilization is 53.1% against 58%, and flat timing differs from the top timed on the tile's views
  by up to 110 ps.
- RTL freeze has not been declared.

## Using the repository

You need the tools installed on this machine: Yosys, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, sby, and the `signoff` command, which is the project's sign-off and is
not part of this repository. The test command is:

    make ci

It runs the lock comparison, the reference model's self-test, the vector check, the configuration copy's
proof, the four-state reset simulation, `signoff`'s lock, design, bench, coverage and mutant checks at both
levels, the tile's flow through placement with the floorplan and supply checks, and `signoff --early` at both
levels, in about 20 minutes. `make own-checks` runs the project's own checks on the built layouts, and `make help` lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors |
| `doc/` | specification, interface and design review |
| `constraints/`, `flow/`, `scripts/` | constraints by mode, the flow and its hooks, the project's own checks |
| `formal/` | the configuration copy's proof |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the run table and records |
