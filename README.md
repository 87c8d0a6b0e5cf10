# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros.

![Top level after routing and the ECO, run 049](runs/tvsr_top_layout.png)

The picture shows the routed top of run 049 (main at commit 55e00f8): the eight tiles in two columns, the top's
own logic and its register files in the field between them, the input and output streams at the south, APB on
the west edge over the lower two tiles and scan on the north edge.

## Release 1.2, in progress

Main carries the design of release 1.2, which cuts the top's own power at its cause. It is signed off (run
049) but not released yet. Release 1.1 (commit c2336ee) stays the released version and stays buildable from
its commit. Record 038 split release 1.1's 165.8 mW: the network's delay lines drew 20.9 mW of the top's own
40.0 mW, because each of their 8,720 flops was clocked on every tick, and the configuration registers drew
about 6.4 mW on clocks that ran on every cycle. The specification's Power section gives each saving with its estimate and cost.

| Figure | Limit | Release 1.2 aim | Release 1.1 (run 037) | Main (run 049) |
|---|---|---|---|---|
| Top power at the workload | none | 152 mW | 165.8 mW | 139.4 mW by sign-off |
| Top setup at SS, hold at FF (sign-off) | 0 ps | none set | +38.2, +6.5 ps | +56.0, +5.6 ps |
| Delay lines' own power | none | a third of 1.1's | 20.9 mW | 3.6 mW (run 042) |
| Tile power | none | 11.23 mW | 11.23 mW | 10.61 mW |
| Tile setup at SS, hold at FF | 0 ps | +10 ps each | +13.3, +10.4 ps | +38.1, +11.6 ps |
| Clock spread at SS, FF (ECO's reading on the views) | 100 ps | 90 ps | 88.1, 81.8 ps | 72.5, 70.9 ps (69.9, 67.8 ps flat) |
| Latest sink at SS (ECO's reading on the views) | 600 ps | 580 ps flat | 563.2 ps (559.3 ps flat) | 559.1 ps (558.5 ps flat) |
| Hold buffers at the clock tree stage | none | none | 10,219 | 12,256 |

What changed, each change with its reason in its commit:

- The delay lines move words of eight samples once every eight ticks, behind one clock gate a line and seven
  collect gates shared by the lines, so a line clocks about an eighth of its registers on a tick. Each sample
  still reaches its tile 24 (k+1) + 1 ticks after the macro read (commit d0432b1, records 041 and 042).
- The core copy's staging and geometry registers (commit 79a389b) and each tile's configuration registers
  (commit ced9650, record 043) sit behind clock gates that open only when they load.
- The register file's power view drops its leakage as well as its clock-pin energy, so each register file
  counts the specified 2.0 mW (commit 3cd93e0). Release 1.1 counted 2.15 mW, 2.3 mW more in all.
- The clock tree stage moves a late gate with no delay buffer of its own up one level, sees every buffer of a
  unit's private chain, and buffers each tile scan output beside its pin. The tile's stage joins both its
  gates to the clock port and balances them, and its setup repair aims at 15 ps (records 041, 040, 044 and
  045).
- The ECO's register file guard works per clock net and the trim finds each unit's own buffers, on either side
  of its gate (record 039).
- Flat timing counts port budgets from sign-off's reference register and compares every tile pin and port
  path (record 040). Release 1.1's 10.4 ps between the views and flat timing came from the reference alone.

Main is signed off at commit 55e00f8 by run 049, a clean `make signoff` at 8 threads in a clone beside the
locked limits (record 049). Both levels gave SIGNOFF PASS with the release bars, every planted fault caught
and every recorded figure held, and every own check passed, the top's floorplan check among them (PASS make
signoff, 5 h 46 min). The delay lines' own power comes from the breakdown of run 042 and was not measured again.

## Release 1.1

Release 1.1 is commit c2336ee, the commit of run 037, a `make signoff` from a clean clone at 8 threads with the
release bars. Both levels give SIGNOFF PASS with `--release`, each planted fault caught (one at the tile, six at
the top), every own check passes, and `make handoff` of the same build wrote the hand-off views (PASS make
signoff, 6 h 4 min). `runs/signoff.csv` holds that run's figures. The RTL is
release 1.0's (frozen at 5f9fbdd), and so is the tile's flow.

Release 1.1 rebuilds the top's clock tree so that the stage that builds it also balances it, with margin on the
clock targets and on hold:

| Figure (flat timing unless named) | Limit | Release 1.1 aim | Release 1.0 (run 032) | Release 1.1 (run 037) |
|---|---|---|---|---|
| Clock spread at SS, FF | 100 ps | 90 ps | 99.98, 79.0 ps | 84.7, 78.9 ps |
| Insertion delay at SS | 600 ps | 580 ps | 562.0 ps | 559.3 ps |
| Hold at FF: sign-off, flat | 0 ps | +5 ps | +3.6, +2.9 ps | +6.5, +6.5 ps |
| Setup at SS: sign-off, flat | 0 ps | +30 ps by sign-off | +38.4, +37.5 ps | +38.2, +27.9 ps |
| Top power at the workload (of which the top's clock network) | none | as release 1.0 | 164.5 mW (not kept) | 165.8 mW (17.3 mW) |

What changed between the two releases, all in the top's clock tree stage and ECO:

- The tile clock-pin buffers are placed before the tree builder runs, the register files stay on the tree with
  their 45 ps lead at SS stated as insertion delay in the clock tree stage's copy of their view, and each tile
  is balanced at the midpoint of its flops' insertion delays (record 033).
- Each register file's read clock is put on its write clock's net, and a logged trim of at most one delay
  buffer and three threshold swaps a unit (a tile, the register files on one net, a gated tree or the ungated
  tree), and one swap a leaf of the ungated tree, follows the builder (records 033 and 036).
- The routed ECO trims the clock units and leaves again by threshold swaps on the extracted wires, keeps 30 ps
  of setup in its first hold pass, aims at 8 ps of hold, buffers what its reroute leaves below 8 ps, and its
  spread guard works to 90 ps (records 035 and 037).

Three attempts led there. The first (commit 6669d84, run 034) balanced the tree at build but gave 94.8 ps of
spread at SS on flat timing, and its ECO's hold repair cost 41 ps of setup on the input stream (record 034).
The second re-trims the tree on the routed database and keeps setup room in the hold repair (record 035). The
third trims the register files by clock net (record 036). Run 037 carries all three. Release 1.0's setup loss
before its ECO (+21.4 ps against run 031's +53.7 ps) came from the input stream's registers, clocked 34.6 ps
before the port budgets' reference register at SS (record 034); release 1.1 reads +42.5 ps there.

## Release 1.0

Release 1.0 is commit 142d4c8, the commit of run 032, a `make signoff` from a clean checkout at 8 threads with
the release bars. Both levels gave SIGNOFF PASS with `--release`, and record 032 gives the details, including
the cause of run 031's IR drop and the floorplan change that removed it. It stays buildable from its commit.

## Targets and results

Top-level figures rest on the tile's timing views and on the macro's typical-only model, so `signoff` marks
paths through the macros as estimates. Every figure comes from run 037 (commit c2336ee, release 1.1).

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +13.3 ps; top +38.2 ps (sign-off); flat +27.9 ps | sign-off, own-flat-timing |
| Hold, at FF as well | 0 ps, and the macros' 50 ps | tile +10.4 ps; top +6.5 ps (sign-off); flat +6.5 ps | sign-off, own-flat-timing |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints; sign-off's sdc check passes | sign-off |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; sign-off's port and constrained checks pass | sign-off |
| Insertion delay from the corner, skew | 600 ps, 100 ps | 559.3 ps; spread 84.7 ps at SS and 78.9 ps at FF (flat) | own-clock-tree |
| Clock slew at clock pins | sign-off's 60 ps | every clock pin within 60 ps (sign-off's clocks check); tile clock pins 17.5 to 23.9 ps at SS | sign-off |
| SLVT share of cells | 28% | tile 23.9%, top 17.2%, whole design 22.7% | own-threshold |
| Tile utilization | 58% final | 57.4% after routing | own-floorplan |
| Outline | tile 6,700 um2, top 118,000 um2 | tile 6,688.1 um2, top 112,892.6 um2 (sign-off's goals check) | sign-off |
| Channels between tiles | 12 um | 9.72 um (die 368.1 x 306.7 um, 1.200:1; tile 101.5 x 65.9 um, 1.541:1) | own-floorplan |
| Static IR drop | 3% a rail (tile 1%, top 2%) | tile 0.19%; top 1.22% on VDD and 1.24% on VSS | sign-off |
| Top on tile models against flat timing | 10 ps | within 4.40 ps on every boundary path at SS and FF; flat timing breaks no slew or capacitance limit | own-flat-timing |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | sign-off's bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 16 of 16 items at the top and 9 of 9 at the tile; tile lines and branches 100%; mutant checks pass at both levels | sign-off |
| Gate simulation | every run on both netlists | top 24 of 24 items | sign-off |
| DRC, LVS | no class of error beyond a stock block's | both levels pass the deck, LVS and sign-off's routing check | sign-off |
| Scan shift | every chain of the final netlists | 2 tile chains of 1,622 flops; 17 top chains, 38,652 flops, none unchained | own-scan-tile, own-scan-top |
| Four-state reset | no control output unknown | passes | own-reset |

## Size

Synthesis gives 24,596 cells a tile (3,280 flops) and about 33,000 of the top's own, about 230,000 in all
against the planned 206,000. After routing, run 037 holds 26,631 cells in each tile and 46,361 in the top,
259,409 in all (own-threshold's count, tap and end cells left out). `ITERATIONS` stays at 8, because
the requirements fix eight tiles and 18 macros, and seven iterations would drop a tile and two macros. The top's
own logic is the main excess over the plan: the feeder's exact filters take about 7,300 cells and the two
418-bit copies of the configuration about 5,400.

## RTL freeze

Release 1.2's RTL is frozen at commit `79cc542`, after the power changes (delay lines as words, the core copy's
and the tile configuration's clock gates) and the tile's assertions. After the freeze, commit e6f5f60 made the
tile's checks wait for their `$past` history, because sign-off's gate simulation failed on them (record 047);
only the checks read its two counters. Releases 1.0 and 1.1 were frozen at
`5f9fbdd`, whose last changes packed the two copies of the iteration registers into plain vectors, because
synthesis named the unpacked arrays differently from the RTL and `signoff`'s register comparison failed on them
(runs 011 and 014). After the freeze an RTL change needs a reason from a report, a review or a failing test.

## What is open

`signoff/pending` is empty. These weaknesses remain:

- Run 047's top setup of +12.2 ps was a scan input port path, from `scan_in[15]` on the north edge to the scan
  input of a write flop of estimate buffer 5 in the field, through four buffers and a last wire with a 197 ps
  slope. In runs 048 and 049 the worst setup path is the input stream (+56.0 ps). The stitch takes a strip's
  northernmost flop as its chain's first, so that port path's margin depends on where placement puts it.
- With the delay lines as words the tree builder puts the clock groups later than in release 1.1 on placed
  wires (latest sink 622.6 ps at SS at the clock tree stage in runs 048 and 049, 609.3 ps in run 037). The
  ECO's trim on the extracted wires brought both to 559.1 ps. The cause in the builder was not found.
- The extracted clock wires carry half to four fifths of the capacitance that the clock tree stage's estimate
  takes for M5, so the spread on the extracted wires differs from the stage's figure (73.1 against 99.7 ps at SS
  in run 037, record 039). The stage's wire model was not changed.
- Flat timing against the views agrees within 5.52 ps on every boundary pin of run 049's layouts, where
  release 1.1 had 11.73 ps on one scan path out of tile 6 (record 040).
- Sign-off's mutant check reads the RTL without assertions. It names two tile survivors that only the tile's
  assertions catch (the valid-bit reset and a knot bit behind the configuration gate), and one feeder survivor
  at the top; `tb/README.rst` gives why no port shows them.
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
routed database, runs `signoff` at each level and the project's own checks (`make own-checks`, the top's
floorplan check `make top-check` on its placed database among them), and writes the hand-off views into
`build/handoff` (`make handoff`: GDS, LEF and netlist of both levels, parasitics at SS, TT
and FF, constraints of `func` and `shift` at each corner with every port budget resolved, and the tile's
Liberty view of each corner). The tile's sign-off runs beside the top's flow. With `signoff/pending` empty,
`signoff` runs with `--release`, which also plants each of the faults below and checks that its own check
fails. Before the top's sign-off, `make top-export` and `make tile-export` write each level's netlist and
parasitics into `build/flow_*/export`, which the faults damage. From a clean clone run 037 took 3 h 56 min
to the top's final database at 8 threads (run 032: 2 h 44 min), and 1 h 27 min more for the top's sign-off with
its faults at sign-off's default of 6 jobs.
`doc/integration.rst` describes the hand-off views. `make help` lists the other targets.

Each of the project's own checks has a bad input that makes it fail, kept in `tests/cases/faults` and listed
as a `[[fault]]` in the sign-off configurations: a scan chain cut in each level's netlist, a tile's clock pin
cut, the core period halved in the constraints, every cell made SLVT, a tile moved to widen a channel, an east
tile turned to R0 in the top's placed database, and the reset taken off the output framing registers.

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
