# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

The design is not signed off. The tile gives SIGNOFF PASS (run 013, checked again on the frozen RTL in run
015). The top is routed and streamed (run 015), and its whole `signoff` run gives SIGNOFF FAIL. Routing and DRC
fail on the router's patches, which the hold ECO stage dropped before it wrote the database. The stage is
fixed but has not been run on the top again. Port skew, clock spread and flat timing at the tile boundary
stand open.

![Top level after routing, run 015](runs/tvsr_top_layout.png)

The picture shows the routed top (run 015): the eight tiles in two columns, the estimate-buffer macros along
the field's edges, the input buffer and feeder at the south, and the network's delay lines running up the
middle to the tiles that they feed.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +75.5 ps; top +5.4 ps (sign-off, on the tile's views) | 013, 015 |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +11.3 ps; top +2.1 ps | 013, 015 |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | 015 |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's constrained check passes; port skew 72.5 ps against 50 ps (open) | 015 |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 543.5 ps; spread 173.8 ps at SS, 121.6 ps at FF (open) | 015, own-clock-tree |
| SLVT share of cells | 28% | tile 23.9%, top 17.7%, whole design 22.8% | 015, own-threshold |
| Tile utilization | 58% final | 57.5% after routing | 013, own-floorplan |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um) | 015, own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.17%; top 1.54% | 013, 015 |
| Top on tile models against flat timing | 10 ps | 30.6 to 70.5 ps apart; flat -38.6 ps setup and -7.6 ps hold into the tiles (open) | 015, own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; coverage and mutant checks pass | 015, 013 |
| Gate simulation | every run on both netlists | top 24 of 24 items, tile passes | 015, 013 |
| DRC, LVS | no class of error beyond a stock block's | tile passes; top fails on 28,113 V1 enclosure markers, and LVS on 14 shapes missing from the GDS, both from the patches that the ECO dropped (open) | 013, 015 |
| Scan shift | every chain of the final netlists | 2 tile chains and 17 top chains, 38,652 flops, none unchained | 015, own-scan-tile, own-scan-top |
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

- The top's port registers are clocked up to 72.5 ps from their mean at SS, against 50 ps, because the
  tree builder spreads them over leaves about 100 ps apart.
- The hold ECO stage extracted parasitics before it wrote its rerouted database, which drops the router's
  patches. Run 015 therefore fails routing (27,055 minimum-area markers) and DRC (28,113 V1 enclosure
  markers), and 14 shapes of the database are missing from its GDS. The stage now writes before it
  extracts and applies its swaps to the routed database as read, but has not been run on the top again.
- The clock spread is 173.8 ps at SS against 100 ps, between the register files that are clocked ahead on
  purpose and the tiles' flops that come last. Insertion delay meets 600 ps.
- Flat timing and the top timed on the tile's views differ by up to 70.5 ps at the tile boundary, and flat
  timing shows -38.6 ps of setup and -7.6 ps of hold into the tiles. The views' clock latency is the
  suspected cause. Sign-off of the top reads the views, so these misses are not in its verdict.
- A clean `make signoff` from a checkout has not been run. The results above come from the same targets,
  run stage by stage on one build folder (records 013 to 015).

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

`make signoff` builds every level from the checkout to GDS, including the top's hold ECO on its routed
database, runs `signoff` at each level and the project's own checks (`make own-checks`), and writes the
hand-off views (`make handoff`: GDS, LEF, netlist, SPEF and the flow's written SDC of both levels, and the
tile's Liberty view of each corner) into `build/handoff`. Its stages took about three and a half hours at 8
threads in runs 013 to 015. `make help` lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors |
| `doc/` | specification, interface and design review |
| `constraints/`, `flow/`, `scripts/` | constraints by mode, the flow and its hooks, the project's own checks |
| `formal/` | the configuration copy's proof |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and records |
