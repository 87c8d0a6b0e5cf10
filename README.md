# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

The design is not signed off. Run 026 is `make signoff` from a fresh clone of commit e51c08f, the first build
with the boundary budgets of the specification's timing split: a BUFx12f beside each tile's clock pin, tile
views measured on the routed tile with slew limits on their pins, and the top repaired against those limits. The
tile gives SIGNOFF PASS with its figures recorded from that run. The top fails two items by small margins, a
hold miss of 1.8 ps at FF on one scan input path and 64.3 ps of clock slew at TT on two APB register clock pins
against 60 ps, and its record check, whose figures come from run 021. Record 026 gives the own checks' results.
On run 023's layout the new views agree with flat timing within 8.3 ps on every boundary path, where the old
ones differed by up to 52.5 ps (record 024).

![Top level after routing and the ECO, run 026](runs/tvsr_top_layout.png)

The picture shows the routed top of run 026: the eight tiles in two columns, the estimate-buffer macros along
the field's edges, the input buffer and feeder at the south, and the network's delay lines running up the
middle to the tiles that they feed.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +13.3 ps; top +41.2 ps (sign-off, on the tile's measured views) | 026 |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +10.4 ps; top -1.8 ps on one scan input path (open) | 026 |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | 026 |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's constrained check passes; port skew 30.3 ps against 50 ps | 026 |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 534.4 ps; spread 87.5 ps at SS, 56.5 ps at FF (flat) | 026, own-clock-tree |
| Clock slew at clock pins | sign-off's 60 ps | 64.3 ps at TT on two APB register pins (open); tile clock pins within the views' 60 ps | 026 |
| SLVT share of cells | 28% | tile 23.9%, top 18.7%, whole design 23.0% | 026, own-threshold |
| Tile utilization | 58% final | 57.8% after routing | 026 |
| Outline | tile 6,700 um2, top 118,000 um2 | tile 6,688.1 um2, top 112,892.6 um2 (sign-off's goals check passes) | 026 |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um, 1.541:1) | 026, own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.19%; top 1.72% | 026 |
| Top on tile models against flat timing | 10 ps | within 3.9 ps on every boundary path at SS and FF; no slew or capacitance limit broken in flat timing; flat hold -0.38 ps at FF on one path out of tile 3 (open) | 026, own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; top lines 99.2%, branches 99.5%; tile 100% and 100%; mutant checks pass | 026 |
| Gate simulation | every run on both netlists | top 24 of 24 items | 026 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass the deck (the top's 150,241 markers lie in rules that stock blocks also break); sign-off's routing check finds one M3 corner spacing error at the top after the ECO's reroute (open) | 026 |
| Scan shift | every chain of the final netlists | 2 tile chains and 17 top chains, 38,652 flops, none unchained | 026, own-scan-tile, own-scan-top |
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

- Hold at FF misses by 1.8 ps on one path, from `scan_in[6]` to a scan input in tile 4's estimate buffer (run
  026). The routed ECO read -7.1 ps there before its hold buffers and reroute, and does not time the database
  again after that route. The planned fix is an ECO that repeats its hold step on the rerouted database.
- Sign-off's clock check finds 64.3 ps of slew at TT on two APB register clock pins against 60 ps (run 026).
  It has not been traced yet.
- Flat timing misses hold by 0.38 ps at FF from tile 3's `estimate[1]` to tile 4's estimate buffer (the views
  give +0.58 ps there), the same ECO margin as above. Every boundary path now agrees with the views within
  3.9 ps, and flat timing breaks no slew or capacitance limit (run 026).
- Sign-off's routing check finds one M3 corner spacing error at the top (`net4321` beside `u_network/_00123_`)
  after the ECO's reroute, which the router itself reported clean.
- The top's figures in `runs/signoff.csv` are still run 021's. Run 026's top passed the record check against
  them, and they are to be recorded from the first top that passes. The tile's figures come from run 026.
- A clean `make signoff` of one commit that passes everything has not been run. Run 026's make was restarted
  once in the same folder after a stray kill, and its tile's level check failed only because the tile's record
  predated that run (record 026).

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
threads alone on the machine (run 020), 3 h 59 min beside another run (run 022), and about 4 h 5 min for run
026, part of it beside run 025. `doc/integration.rst`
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
