# Irvine-TVSR

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It refines a 2x
bicubic upscale of 4K 4:2:0 video to 8K, plane by plane, in vertical stripes of 256 output columns, and moves
one 2x2 output quad per cycle of its 1.0 GHz core clock. It is built on ASAP7 as the top level `tvsr_top`,
which holds eight instances of the hardened refinement tile `tvsr_tile` (`ITERATIONS` = 8) and 18
`fakeregfile_128x64` macros. The design is not signed off.

![Top level after placement, run 005](runs/tvsr_top_layout.png)

The picture shows the top after global and detailed placement on the tile's views (run 005): the eight tiles
in two columns, the estimate-buffer macros along the field's edges, the input buffer and feeder at the south,
and the network's delay lines running up the middle to the tiles that they feed.

## Targets and results

Figures come from commit `c02fbef` and the runs named. Nothing is routed yet, so every timing figure is from
placement (or the tile's clock tree) at the slow corner, and the top's figures rest on the tile's timing views
and the macro's typical-only model, which makes them estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | tile +127.5 ps after placement, -12.4 ps after its clock tree; top -0.2 ps after placement | runs 004, 005 |
| Hold at FF | 0 ps | not measured at FF yet (flow's own repair only) | |
| Setup and hold uncertainty | 30 and 10 ps core, 150 ps APB | in the constraints | `constraints/` |
| Port budgets | 450 ps in, 400 ps out, APB 2.0 ns | in the constraints; `signoff --early` passes | CI |
| Insertion delay from the corner, skew | 600 ps, 100 ps | not measured; the tile's own tree spans 242 to 346 ps | run 004 |
| SLVT share of cells | 28% | tile 24.6% after its clock tree, top 19.5% after placement | runs 004, 005 |
| Tile utilization | 58% final | 48.7% after placement (tile 102.8 x 70.2 um) | run 004 |
| Channels between tiles | 12 um | 9.72 um (die 388.8 x 324.0 um) | run 005 |
| Static IR drop | 3% a rail (tile 1%, top 2%) | not run | |
| Top timing on tile models against flat timing | 10 ps | not run | |
| 8K60 frame | 14.8 M cycles | 14,657,944 cycles (`FIGURE frame_cycles`, workload run) | bench |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs pass; coverage and mutants pass at both levels | `make bench` |

## Size

The first synthesis and placement give about 23,700 cells a tile (3,279 flops) and 41,200 of the top's own
(run 005), about 231,000 in all against the planned 206,000. `ITERATIONS` stays at 8, because the requirements
fix eight tiles and 18 macros. Seven iterations would come nearer the count but would drop a tile and two macros.
The top's own logic is the main excess: the network's 8,720 delay-line flops each carry an inverter, since
ASAP7's flops have only an inverted output, and the feeder needs about 5,700 cells for its exact filters.

## What is open

- Scan chains are stitched but not yet simulated, and the top's clock tree, routing, GDS and every layout
  and deck check of `signoff` have not been run at either level.
- RTL freeze has not been declared.
- The tile's advance path into its clock gate misses by 12.4 ps after the tree.

## Using the repository

You need the tools installed on this machine: Yosys, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, sby, and the `signoff` command, which is the project's sign-off and is
not part of this repository. The test command is:

    make ci

It runs the lock comparison, the reference model's self-test, the vector check, the copy proof, `signoff`'s
lock, design, bench, coverage and mutant checks at both levels, the tile's flow through global and detailed
placement with the floorplan check, and `signoff --early` at both levels. `make help` lists the other targets.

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
