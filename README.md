# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

![Top level after routing and the ECO, run 032](runs/tvsr_top_layout.png)

The picture shows the routed top of run 032: the eight tiles in two columns, the estimate-buffer macros along
the field's edges, the input buffer and feeder at the south, and the network's delay lines running up the
middle to the tiles that they feed.

## Release 1.0

Release 1.0 is commit 142d4c8, the commit of run 032, a `make signoff` from a clean checkout at 8 threads with
the release bars. Both levels give SIGNOFF PASS with `--release`, each planted fault included (one at the tile,
six at the top), every own check passes, and `make handoff` of the same build wrote the hand-off views. Nothing
stands in `signoff/pending`. Record 032 gives the details, including the cause of run 031's IR drop and the
floorplan change that removed it. The targets table below gives release 1.0's figures.

## Release 1.1 (in progress)

Release 1.1 rebuilds the top's clock tree so that the tree builder balances it, and aims at margin on the clock
targets and on hold: at most 90 ps of spread at SS and FF and 580 ps of insertion delay at SS on flat timing,
and at least +5 ps of hold at FF, with the specification's 100 ps, 600 ps and 0 ps as the limits. The RTL is
unchanged. Between the two releases:

- The tile clock-pin buffers are placed before the tree builder runs, the register files stay on the tree with
  their 45 ps lead at SS stated as insertion delay in the clock tree stage's copy of their view, and each tile
  is balanced at the midpoint of its flops' insertion delays. A logged trim of at most one delay buffer and three
  threshold swaps a unit, and one swap a leaf of the ungated tree, follows the builder (specification, clock
  tree and power; record 033).
- The routed ECO aims at 8 ps of hold and keeps 30 ps of setup in its first pass, buffers what its reroute
  leaves below 8 ps, trims the clock units and leaves again by threshold swaps on the extracted wires, and its
  spread guard works to 90 ps (record 035).
- Register files that share a clock net are trimmed as one unit, and each read clock is put on its write
  clock's net before the trim (record 036).

Commit 6669d84 was the first attempt (run 034, `make signoff` from a clean clone at 8 threads). At its clock
tree stage the spread came to 80.8 ps at SS and 62.3 ps at FF on placed wires, against 93.5 and 83.2 ps for
release 1.0's flow, but the extracted wires moved the groups apart again (the gated trees 22 ps more than the
ungated tree), and flat timing of the final layout gives 94.8 ps at SS and 79.7 ps at FF, with 546.7 ps of
insertion delay. Before the ECO the top read +44.1 ps of setup at SS against release 1.0's +21.4 ps. The ECO's
hold repair, run with no setup margin, then buffered the input stream's `s_axis_tvalid` ahead of every load:
sign-off read +12.0 ps of setup and +5.77 ps of hold, and flat timing -2.76 ps of setup and +4.75 ps of hold.
The top's sign-off with `--release` failed on its fault check, whose clean run of the own checks failed on that
flat setup, and on the record check against release 1.0's figures (record 034). Run 034 is not released.
Release 1.0 stands, and the targets table gives its figures.

The second attempt (ECO only) took the spread from 94.5 to 90.0 ps at SS on a copy of run 034's routed database
and kept 30 ps of setup through its first hold pass, but its reroute was stopped by the out-of-memory killer
(record 035). The third attempt trims the register files by clock net at the clock tree stage, which gave 73.1 ps
at SS and 58.2 ps at FF on run 034's placement against 80.8 and 62.3 ps (record 036). Commit c2336ee carries all
three, and run 037 is its `make signoff` from a clean clone at 8 threads. The top's recorded cell area was renewed
from run 034 before it (8,019.7 um2), since the clock tree stage's hold buffers add 3.4% to release 1.0's; the
other recorded figures are release 1.0's until that run.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates. Every figure comes from run 032 (commit 142d4c8).

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +13.3 ps; top +38.4 ps (sign-off); flat +37.5 ps | sign-off, own-flat-timing |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +10.4 ps; top +3.6 ps (sign-off); flat +2.9 ps | sign-off, own-flat-timing |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | sign-off |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's port and constrained checks pass | sign-off |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 562.0 ps; spread 99.98 ps at SS (no margin), 79.0 ps at FF (flat) | own-clock-tree |
| Clock slew at clock pins | sign-off's 60 ps | every clock pin within 60 ps (sign-off's clocks check); tile clock pins 20.3 to 22.8 ps at SS | sign-off |
| SLVT share of cells | 28% | tile 23.9%, top 18.2%, whole design 22.9% | own-threshold |
| Tile utilization | 58% final | 57.4% after routing | own-floorplan |
| Outline | tile 6,700 um2, top 118,000 um2 | tile 6,688.1 um2, top 112,892.6 um2 (sign-off's goals check) | sign-off |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um, 1.541:1) | own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.19%; top 1.13% on VSS and on VDD | sign-off |
| Top on tile models against flat timing | 10 ps | within 4.14 ps on every boundary path at SS and FF; flat timing breaks no slew or capacitance limit | own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | sign-off's bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; tile lines and branches 100%; mutant checks pass at both levels | sign-off |
| Gate simulation | every run on both netlists | top 24 of 24 items | sign-off |
| DRC, LVS | no class of error beyond a stock block's | both levels pass the deck, LVS and sign-off's routing check | sign-off |
| Scan shift | every chain of the final netlists | 2 tile chains of 1,622 flops; 17 top chains, 38,652 flops, none unchained | own-scan-tile, own-scan-top |
| Four-state reset | no control output unknown | passes | own-reset |

## Size

Synthesis gives 24,596 cells a tile (3,280 flops) and about 33,000 of the top's own, about 230,000 in all
against the planned 206,000. After routing, run 032 holds 26,631 cells in each tile and 43,536 in the top,
256,584 in all (own-threshold's count, tap and end cells left out). `ITERATIONS` stays at 8, because
the requirements fix eight tiles and 18 macros, and seven iterations would drop a tile and two macros. The top's
own logic is the main excess over the plan: the feeder's exact filters take about 7,300 cells and the two
418-bit copies of the configuration about 5,400.

## RTL freeze

The RTL is frozen at commit `5f9fbdd`. Its last changes packed the two copies of the iteration registers
into plain vectors, because synthesis named the unpacked arrays differently from the RTL and `signoff`'s
register comparison failed on them (runs 011 and 014). After the freeze an RTL change needs a reason from a
report, a review or a failing test.

## What is open

`signoff/pending` is empty. These weaknesses remain:

- Release 1.0's clock spread at SS is 99.98 ps against 100 ps on flat timing (run 032). The first attempt at
  release 1.1 gives 94.8 ps (run 034), against the 90 ps aim. The clock tree stage trims on placed wires, and the
  extracted wires move the groups by different amounts. A trim by threshold swaps on the routed database,
  tried on a copy of run 034's database, reached 90.0 ps at SS and 75.5 ps at FF on the views (record 035). The
  third attempt's routed figures come from run 037.
- Setup on release 1.0's routed database fell from +53.7 ps (run 031) to +21.4 ps (run 032) before the ECO.
  The worst path is the input stream's `s_axis_tvalid` into `u_unpack/row[3]`, whose register was clocked
  34.6 ps before the port budgets' reference register at SS (record 034). Run 034 brings it to 20.0 ps and
  +44.1 ps of setup.
- Release 1.1's tree gives the register files about 20 ps of lead at FF instead of 30 ps, so more of their
  inputs take hold buffers: 10,495 at the clock tree stage against 7,382, and 291 endpoints under 5 ps of hold
  before the ECO against 174.
- Run 034's ECO ran its first hold pass with no setup margin, which cost 41 ps of setup on the input stream.
  The flow on main now keeps 30 ps of setup in that pass and trims the clock again on the extracted wires (the
  second attempt, record 035). On a copy of run 034's routed database it reached 90.0 ps of spread at SS and
  +8.0 ps of hold with +36.4 ps of setup before its reroute, which the out-of-memory killer stopped. Main's
  clock tree stage and ECO differ from release 1.0's and are signed off only once run 037 passes.
- Flat timing reads hold on the paths out of the tiles about 1 ps below the views (run 034: +4.75 against
  +5.77 ps), so the ECO's second pass now buffers every endpoint below 8 ps instead of 6 ps.
- The ECO's register file guard prints a register file as slowed even where its clock buffers were already RVT
  and nothing was swapped (run 034, estimate buffer 7's odd register file, the earliest sink at 451.9 ps).
- The DRC deck runs on a sample of 230 of the top's 1,147 windows, which `signoff` draws by its seed.

## Using the repository

You need the tools installed on this machine: Yosys, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, sby, KLayout and the `signoff` command, which is the project's sign-off
and is not part of this repository. The test command is:

    make ci

It runs the lock comparison, the reference model's self-test, the vector check, the configuration copy's
proof, the four-state reset simulation, `signoff`'s lock, design, bench, coverage and mutant checks at both
levels, the tile's flow through placement with the floorplan and supply checks, and `signoff --early` at both
levels. The top's early check reads views of the placed tile, since the top's synthesis takes the tile as a
black box. A clean clone took 11 to 20 min.

`make signoff` builds every level from the checkout to GDS, including the top's hold and slope ECO on its
routed database, runs `signoff` at each level and the project's own checks (`make own-checks`), and writes the
hand-off views into `build/handoff` (`make handoff`: GDS, LEF and netlist of both levels, parasitics at SS, TT
and FF, constraints of `func` and `shift` at each corner with every port budget resolved, and the tile's
Liberty view of each corner). The tile's sign-off runs beside the top's flow. With `signoff/pending` empty,
`signoff` runs with `--release`, which also plants each of the faults below and checks that its own check
fails. Before the top's sign-off, `make top-export` and `make tile-export` write each level's netlist and
parasitics into `build/flow_*/export`, which the faults damage. From a clean checkout run 032 took 2 h 44 min
to the top's final database at 8 threads, and about 1 h 25 min more for the top's sign-off with its faults.
`doc/integration.rst` describes the hand-off views. `make help` lists the other targets.

Each of the project's own checks has a bad input that makes it fail, kept in `tests/cases/faults` and listed
as a `[[fault]]` in the sign-off configurations: a scan chain cut in each level's netlist, a tile's clock pin
cut, the core period halved in the constraints, every cell made SLVT, a tile moved to widen a channel, and
the reset taken off the output framing registers.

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
