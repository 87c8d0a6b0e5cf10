033: the top's clock tree balanced where it is built (clock tree stage trials)
==============================================================================

Release 1.0 (run 032) met the clock targets with no margin: 99.98 ps of spread at SS on flat timing against
100 ps. Its tree was balanced after the tree builder had run. The register files were taken off the clock,
hung on taps of the ungated tree afterwards, the tile clock-pin buffers were put in afterwards, and a loop
took delay buffers off the ungated root until its latest register was no later than the latest gated one.
Run 033 rebuilt the clock tree stage so that the builder balances every group of sinks and what follows it is
a bounded trim. Every variant ran the clock tree stage alone, at 4 threads, on the placed database of a clean
rebuild of release 1.0 (commit a885c01, 8 threads), which reproduced run 032 up to placement. Each took about
3 min.

Figures are the ``clock budget`` lines that the stage now prints (``flow/scripts/clock_budget.tcl``). They are
late arrivals at each corner on the placed wires, a tile's flops counted as its clock pin plus the view's
earliest and latest flop with the 5% derate, as the own clock tree check counts them on flat timing.

Cause
-----

The release 1.0 flow at this stage, read with the same script::

    clock budget: 4_1_cts.odb slow ungated          2330    552.3   583.6   613.4
    clock budget: 4_1_cts.odb slow register_files     18    519.9   534.0   555.5
    clock budget: 4_1_cts.odb slow tile_flops         16    530.5   570.2   602.2
    clock budget: 4_1_cts.odb slow gated            9917    548.8   578.8   613.0
    clock budget: 4_1_cts.odb slow flops 530.5 to 613.4, register files 49.6 ps ahead of the ungated registers, spread 93.5 ps

It reached 99.98 ps on the routed layout (run 032). Three things set it.

- The builder matches a tile by the ``max_clock_tree_path`` of its view, averaged over rise and fall (199.2 and
  215.8 ps at SS), which is the tile's latest flop on a falling edge. It matches the register trees by their
  mean. So the tiles' earliest flops came about 30 ps early against the top's registers.
- The builder balances with whole BUFx24 delay buffers (26 to 30 ps each at SS) on its own estimate, and the
  long-wire repair that follows adds buffers on some branches. With the tile pin buffers and the register
  files on the tree (variant A below), the tile pins still came 354 to 400 ps apart and the register files 518
  to 560 ps.
- The ungated register tree spans the whole field. Its upper levels leave its leaves 552 to 612 ps apart at SS,
  with the latest leaves beside estimate buffer 0 and estimate buffer 4, at the ends of the longest legs.

Trials
------

.. list-table::
   :header-rows: 1

   * - Variant
     - Spread SS
     - Spread FF
     - Register files ahead of ungated, SS and FF
     - Hold buffers at the stage
     - After the stage's repair, setup and hold
   * - release 1.0 flow (as run 032)
     - 93.5 ps
     - 83.2 ps
     - 49.6, 38.2 ps
     - 7,382
     - -22.66, +8.54 ps
   * - A: tile pin buffers before the builder, register files on the tree with a 50 ps insertion delay, tiles at
       the midpoint of their view, no trim
     - 118.6 ps
     - 84.0 ps
     - 68.0, 37.0 ps
     - 8,221
     - -4.77, +7.85 ps
   * - B: A with the ungated registers split into eight regions, each behind a root buffer of its own
     - 426.2 ps
     - 266.7 ps
     - not read
     - stopped
     - stopped
   * - C: A with the unit trim
     - 93.6 ps
     - 68.8 ps
     - 46.3, 23.7 ps
     - 9,603
     - -22.60, +5.18 ps
   * - D: C with the leaf trim of the ungated tree
     - 86.7 ps
     - 65.3 ps
     - 46.3, 23.9 ps
     - not read
     - not read
   * - E: D with a lead of 45 ps (commit 6669d84)
     - 80.8 ps
     - 62.3 ps
     - 40.7, 20.1 ps
     - 10,495
     - -22.44, +3.20 ps
   * - F: E with the leaf trim applied to the gated trees as well
     - 80.8 ps
     - 62.3 ps
     - 39.7, 19.7 ps
     - not read
     - not read
   * - G: F with a BUFx12f put on for units 8 to 14 ps early
     - 83.7 ps
     - 61.6 ps
     - 32.6, 13.5 ps
     - not read
     - not read

Variant B failed. The builder's latency balancing handled the eight region buffers as branches of no known
delay and spread the tree from 340 to 933 ps, so it was stopped and dropped. Variant F narrowed the gated trees
from 552.8 to 600.8 ps to 561.5 to 592.1 ps, but the spread stayed at 80.8 ps, set by a register file at one
end and tile 6 and the ungated tree at the other, so it was not adopted for this release. In variant G the
BUFx12f put on a register file overshot by up to 55 ps, so small steps were dropped as well.

Variant E is what commit 6669d84 builds::

    clock budget: trimmed slow ungated          2330    559.3   580.0   601.6
    clock budget: trimmed slow register_files     18    524.1   539.3   565.5
    clock budget: trimmed slow tile_flops         16    558.9   580.2   604.9
    clock budget: trimmed slow gated            9917    553.1   573.5   601.2
    clock budget: trimmed slow flops 553.1 to 604.9, register files 40.7 ps ahead of the ungated registers, spread 80.8 ps
    clock budget: trimmed fast flops 358.5 to 411.7, register files 20.1 ps ahead of the ungated registers, spread 62.3 ps

It made 25 unit changes and 74 leaf swaps. A unit that shares its last buffer with a neighbour (for example the
even register file of estimate buffer 3 with the odd one of estimate buffer 2) can't be moved alone, which
left that register file 12 ps early. Tile 6 stayed 10 ps late after its clock buffer was made SLVT, since no
other buffer clocks it alone.

Open points
-----------

- The smaller lead costs hold buffers: 10,495 at the stage against 7,382, most of them on register file inputs,
  where the lead at FF fell from about 30 ps to about 20 ps.
- The setup miss after the stage's repair is a scan input port (``scan_in[15]`` to a write register of estimate
  buffer 5), 22.6 ps short on the placed wires, as in the release 1.0 flow (22.66 ps). Routing and the port
  budgets on the routed tree settle it, as in run 032.
- Figures here are on placed wires. Run 032's flow went from 93.5 ps at this stage to 99.98 ps on flat routed
  timing, so about 6.5 ps are allowed for routing in the specification's budget.
