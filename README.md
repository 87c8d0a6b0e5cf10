# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

The design is not signed off. Run 027 is `make signoff` from a fresh clone of commit f7f6c45 with an empty
build folder, at 8 threads. The tile gives SIGNOFF PASS. The top closes the three misses of run 026 (hold at FF,
clock slew at TT and one M3 spacing marker) and fails sign-off on two new ones that its routed ECO made: setup
misses by 8.3 ps on the input stream, and two APB buffers behind one port buffer see 363 ps of slew at SS
against 320 ps. The project's flat timing check also fails, on those two and on a hold miss of 0.58 ps out of
tile 3. Every boundary path agrees with the tile views within 4.0 ps. Record 027 gives the causes, and commits
f632552, e8be36f and 1fffac2 hold the fixes, which no complete run has yet built.

![Top level after routing and the ECO, run 027](runs/tvsr_top_layout.png)

The picture shows the routed top of run 027: the eight tiles in two columns, the estimate-buffer macros along
the field's edges, the input buffer and feeder at the south, and the network's delay lines running up the
middle to the tiles that they feed.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +13.3 ps; top -8.3 ps on 12 input stream paths, made by the ECO (open) | 027 |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +10.4 ps; top +0.38 ps (sign-off, on the tile's measured views) | 027 |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | 027 |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's constrained check passes; port skew 30.8 ps against 50 ps | 027 |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 534.0 ps; spread 87.6 ps at SS, 58.3 ps at FF (flat) | 027, own-clock-tree |
| Clock slew at clock pins | sign-off's 60 ps | every clock pin within 60 ps at TT; tile clock pins 20.5 to 22.9 ps at SS | 027 |
| SLVT share of cells | 28% | tile 23.9%, top 18.6%, whole design 23.0% | 027, own-threshold |
| Tile utilization | 58% final | 57.4% after routing | 027, own-floorplan |
| Outline | tile 6,700 um2, top 118,000 um2 | tile 6,688.1 um2, top 112,892.6 um2 (sign-off's goals check passes) | 027 |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um, 1.541:1) | 027, own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.19%; top 1.72% | 027 |
| Top on tile models against flat timing | 10 ps | within 4.0 ps on every boundary path at SS and FF; flat timing fails on sign-off's setup and slew misses and on a hold miss of 0.58 ps out of tile 3 (open) | 027, own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; top lines 99.2%, branches 99.5%; tile 100% and 100%; mutant checks pass | 027 |
| Gate simulation | every run on both netlists | top 24 of 24 items | 027 |
| DRC, LVS | no class of error beyond a stock block's | both levels pass the deck and LVS (the top's 150,213 markers lie in rules that stock blocks also break); sign-off's routing check finds no marker | 027 |
| Scan shift | every chain of the final netlists | 2 tile chains and 17 top chains, 38,652 flops, none unchained | 027, own-scan-tile, own-scan-top |
| Four-state reset | no control output unknown | passes, in CI and in run 027 | own-reset |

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

- Setup at SS misses by 8.3 ps on 12 paths from `s_axis_tvalid` into the unpacker (run 027). The routed ECO
  read the input budgets from a register 10 ps before the slow corner's mean, where sign-off takes the mean,
  and swapped two cells of those paths to RVT against slack that it read through nets without parasitics.
  The ECO now moves the maximum budgets by that offset (commit f632552), which alone still left -8.3 ps on
  run 027's database (run 028), and gives back the swaps that break setup (commit e8be36f), after which the
  ECO read +26.6 ps on that database (run 029, not signed off).
- Two APB buffers behind the port buffer of `pwdata[3]` see 363 ps of slew at SS against 320 ps, at the end of
  130 um of wire from a BUFx2 (run 027), and 339.8 ps with its SLVT twin (run 028). The input port buffers
  are now BUFx4f (commit 1fffac2).
- Flat timing misses hold by 0.58 ps at FF from tile 3's `wr_even[1]` to tile 4's estimate buffer, where the
  views give +0.38 ps (run 027). The ECO's reroute takes about 5 ps from that path each time. A second ECO
  pass below 2 ps (commit e8be36f) buffered it to +5.0 ps and the reroute left +0.41 ps again (run 029), so
  the cause on the routed net is still to be found. Every boundary path agrees with the views within 4.0 ps.
- The top's figures in `runs/signoff.csv` are still run 021's. They are to be recorded from the first top that
  passes. The tile's figures come from run 026, and run 027's tile matched them.
- No clean `make signoff` of one commit has yet passed everything. The fixes above have not yet been built in
  a complete run.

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
tile's Liberty view of each corner) into `build/handoff`. The tile's sign-off runs beside the top's flow. From
a clean checkout run 027 took 3 h 50 min at 8 threads, with other runs beside it for part of the time.
`doc/integration.rst` describes the hand-off views. `make help` lists the other targets.

Each of the project's own checks has a bad input that makes it fail, kept in `tests/cases/faults` and listed
as a `[[fault]]` in the sign-off configurations. `signoff run --release` plants each in a copy of the project
and checks that the own check fails on it. Each fault was planted by hand on run 026's layout and made its
check fail, and the clock tree check was corrected on the way, since it first passed with a tile's clock pin
cut. No release run has been made yet.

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
