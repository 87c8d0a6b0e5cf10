026: make signoff with the boundary budgets, from a clean checkout
==================================================================

Run 026 is ``make signoff`` in a fresh clone with an empty build folder, at 8 threads. The clone was made at
commit 9553807 and fast-forwarded to commit e51c08f while the tile was routing, before its view stage. The
two commits differ only in ``flow/scripts/tile_views.tcl``, so every stage ran from e51c08f's scripts. A kill
meant for run 025's top also ended this run's make at the start of the top's detailed routing. Make was started
again in the same folder with the rest of ``make signoff``'s steps (``signoff-top``, ``own-checks``,
``handoff``) and, beside it, ``signoff-tile``. The content stamps kept every stage up to global routing.

Tile
----

The tile was built with the driving cells and loads of commit 96949c9 and the scan input buffers of commit
9553807. Its sign-off failed only the record check, whose figures were run 021's::

    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.013253, recorded as 0.075465 (within 0.02)

``signoff run signoff/tvsr_tile.toml --record`` on the same build then gave ``SIGNOFF PASS tvsr_tile: 26
passed``, and its figures are in ``runs/signoff.csv``. Setup is +13.3 ps at SS, hold +10.4 ps at FF and +38.5
ps at SS, IR drop 0.19%, 26,631 cells at 57.8% of the core, and the outline 6,688.1 um2 against the goal of
6,700 um2. Setup fell from +75.5 ps because the BUFx4 with 36 fF on each data input adds about 75 ps to the
tile's input paths.

Top
---

Global routing had no overflow (6.53% of the resources), and detailed routing ended with no violation in
33 min at a peak of 23.1 GB. The clock tree stage put a BUFx12f beside each tile's clock pin (20.6 to 23.1 ps of
slew at SS on placement parasitics). The ECO found the latest clock arrival at 535.5 ps at SS on the views
(run 025: 563.9 ps, with the insertion delay stated at 60 ps of slew), clocked six register files and one
leaf later, made 86 cells RVT, and inserted three hold buffers. Its slope step sped up four drivers of tile
pins at 143 to 156 ps, and one of them, already SLVT, still drives 145.3 ps against the pins' 150 ps.

Sign-off of the top failed on two items and the record::

    FAIL  slack        40 of 42 items passed, 1681 s
            fail hold/func/FF: -0.001785 ns (at least 0), scan_in[6] to gen_stage[4].u_est_buf/write_slots_q[3]$_DFF_P_/SI; 1 of 29144 endpoints miss, by 0.001785 ns in all
    FAIL  clocks       14 of 16 items passed, 2276 s
            fail slew/func/TT: 64.264 ps (at most 60), u_apb/apb_cfg[288]$_SDFFE_PN0P_/CLK; 2 of 12716 pins over

The electrical check passed, so every tile pin met its 150 ps and 60 ps limits, and the constraint, crossing,
IR and macro checks passed.

The hold miss is an input port path. The input delay of 0 ps counts from the reference register
(``u_network/gen_line[5].line[622]``, 274.8 ps at FF), and the capturing register sits on a leaf of the
register tree at 339.9 ps, so the data, through four buffers in 77 ps, arrives 1.8 ps short. The ECO read
-7.1 ps before it inserted its three hold buffers and routed again, and it does not time the database again
after that route. The fix is an ECO that repeats its hold step on the rerouted database until nothing is left
below its margin.

The clock slew is on a pclk leaf of the APB register bank at TT. It was not traced in this session.

Own checks
----------

The own checks ran on this run's sign-off layouts. The reset bench, both scan shift simulations (2 tile chains,
17 top chains, 38,652 flops, none unchained), the SLVT share (23.0% of the design), the floorplan figures
(channels of 9.72 um, tile 1.541:1, top 1.200:1) and the clock tree passed::

    FIGURE clock_insertion_slow_ps 534.4
    FIGURE clock_spread_slow_ps 87.5
    FIGURE clock_spread_fast_ps 56.5
    FIGURE setup_into_tiles_slow_difference_ps 3.94
    FIGURE setup_out_of_tiles_fast_difference_ps 3.92
    FIGURE flat_slew_violations_slow 0
    FIGURE flat_hold_slack_fast_ps -0.38
    timing: worst min path -0.38 ps: gen_stage[3].u_tile/g_pixel[0].u_pixel/estimate[1]$_SDFF_PP0_/QN -> gen_stage[4].u_est_buf/write_even_q[13]$_DFF_P_/D

The clock check and the flat timing check were run a second time by hand, beside ``make own-checks``, into a
folder of their own, and those are the figures above. Flat timing fails only on hold, by 0.38 ps on a path out
of tile 3 that the views give +0.58 ps, and by 1.37 ps on sign-off's scan input hop. Every boundary path agrees
with the views within 3.9 ps, and no slew or capacitance limit is broken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 026
     - Limit
   * - Top setup at SS (sign-off)
     - +30.9 ps
     - +41.2 ps
     - 0
   * - Top hold at FF (sign-off)
     - +1.5 ps
     - -1.8 ps
     - 0
   * - Insertion delay, spread at SS and FF (flat)
     - 547.8, 95.9 and 73.0 ps
     - 534.4, 87.5 and 56.5 ps
     - 600 and 100 ps
   * - Slew at tile clock pins
     - 150 to 190 ps
     - within the views' 60 ps (sign-off's electrical check)
     - 60 ps
   * - Slew limits broken in flat timing, SS and FF
     - 38 and 14
     - 0 and 0
     - 0
   * - Views against flat timing, worst boundary path
     - 52.5 ps
     - 3.9 ps
     - 10 ps
   * - Flat hold at FF
     - -1.52 ps (inside tile 3)
     - -0.38 ps (out of tile 3)
     - 0
   * - Tile setup and hold (sign-off)
     - +75.5 and +11.3 ps
     - +13.3 and +10.4 ps
     - 0

What was not run: a second ECO pass, and the record of the top's figures (``--record``), which waits for a top
that passes.
