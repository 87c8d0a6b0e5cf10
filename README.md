# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

The design is not signed off. Both levels give SIGNOFF PASS, and every own check but one passes. Run 023
reran the top's ECO, which now also clocks the register tree's earliest leaves later, and everything after it on
the routed database of runs 020 and 022, and met the clock spread (95.9 ps at SS against 100 ps). Flat timing
across both levels still fails: it finds 1.5 ps of hold missing at FF inside tile 3 and 38 slew limits broken
behind tile pins at SS, and the top timed on the tile's views differs from it by up to 52.5 ps.
`make signoff` from a clean checkout of commit 40c14ff (run 022) gave SIGNOFF PASS at both levels, with every
stage's database equal to runs 020 and 021, and failed on the clock tree and flat timing checks, which that
commit listed as pending. Run 023 reran only the ECO and what follows it, so a clean `make signoff` of the
current commit has not been run.

![Top level after routing and the ECO, run 023](runs/tvsr_top_layout.png)

The picture shows the routed top of run 023: the eight tiles in two columns, the estimate-buffer macros along
the field's edges, the input buffer and feeder at the south, and the network's delay lines running up the
middle to the tiles that they feed.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +75.5 ps; top +30.9 ps (sign-off, on the tile's views with their wires) | 022, 023 |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +11.3 ps; top +1.5 ps; flat timing -1.5 ps inside tile 3 (open) | 022, 023, own-flat-timing |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | 023 |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's constrained check passes; port skew 33.3 ps against 50 ps | 023 |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 547.8 ps; spread 95.9 ps at SS, 73.0 ps at FF | 023, own-clock-tree |
| SLVT share of cells | 28% | tile 23.9%, top 18.4%, whole design 23.0% | 023, own-threshold |
| Tile utilization | 58% final | 57.5% after routing | 023, own-floorplan |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um) | 023, own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.17%; top 1.68% | 022, 023 |
| Top on tile models against flat timing | 10 ps | setup out of the tiles within 5.4 ps; setup into the tiles 13.2 to 52.5 ps and hold 13.7 to 25.6 ps apart; flat timing breaks 38 slew limits at SS inside the tiles (open) | 023, own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; lines 99.2%, branches 99.5%; mutant checks pass | 023 |
| Gate simulation | every run on both netlists | top 24 of 24 items, tile 12 of 12 | 023 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass; the top's 151,477 markers lie in rules that stock blocks also break | 023 |
| Scan shift | every chain of the final netlists | 2 tile chains and 17 top chains, 38,652 flops, none unchained | 023, own-scan-tile, own-scan-top |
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

- Flat timing across both levels (run 023) misses hold by 1.5 ps at FF on a scan hop inside tile 3, which the
  tile timed alone meets at +13.8 ps, and breaks 38 slew limits at SS (14 at FF) on tile cells behind the
  tile's pins, the worst 466.7 ps against 320 ps. Sign-off of the top reads the tile's views, which carry no
  slew limit on their pins, so neither miss is in its verdict. The top's clock reaches each tile's clock pin
  with 150 to 190 ps of slew, where the tile alone sees 34 ps, and some tile inputs are driven over long wires
  from small buffers (record 023).
- The top on the tile's views differs from flat timing by up to 52.5 ps on setup into the tiles and 25.6 ps on
  hold, against 10 ps. Setup out of the tiles agrees within 5.4 ps. The views' setup and hold arcs are single
  values written at zero input slew without the tile's 5% derate, and one clock-to-output arc, from the latest
  path, serves both setup and hold.
- A probe on run 023's layout put a buffer beside each tile's clock pin: the hold miss inside tile 3 went away
  and the spread stayed within 100 ps (97.9 ps at SS). The planned fix is that buffer in the top's clock tree
  step, a slew limit on the views' input pins that the top's repair meets, and views written at that slew. It
  changes the views and the tree, so it needs a whole rebuild of the top.
- A clean `make signoff` of the current commit has not been run. Run 022 ran one of commit 40c14ff, and run 023
  reran the newer ECO and every step after it on that routed database, whose stages repeat exactly at 8 threads.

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
tile's Liberty view of each corner) into `build/handoff`. From a clean checkout it took 2 h 44 min at 8
threads alone on the machine (run 020), and 3 h 59 min beside another run (run 022). `doc/integration.rst`
describes the hand-off views. `make help` lists the other targets.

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
