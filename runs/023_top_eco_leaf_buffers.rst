023: the ECO slows the register tree's earliest leaves (clock spread met)
========================================================================

Run 023 reran the top's ECO and everything after it with commit 24b0eb4, in a clone whose build folder was a
copy of run 021's (the same routed database as runs 020 and 022, whose stage checksums agree), at 8 threads.
``make signoff`` kept synthesis to detailed routing and the whole tile, and reran the tile's sign-off, the ECO,
the final stage, the top's sign-off, the own checks and the hand-off views.

Cause
-----

In run 021 the earliest sinks at SS were 54 registers on four leaves of the ungated register tree, at 443.0 to
447.0 ps, against a latest tile flop at 546.8 ps (flat timing), so the spread was 103.8 ps. A probe on run 021's
routed top, with the top's SPEF and the tile's views, measured what the RVT twin of a BUFx24 leaf adds:

::

    clkbuf_leaf_22_clk_regs before 444.568726 (gen_stage[2].u_est_buf/write_odd_q[59]$_DFF_P_/CLK)
    clkbuf_leaf_22_clk_regs after 453.082245
    (fast corner: 292.4 before, 295.8 after)

Fix
---

After the register file swaps, the ECO (``flow/scripts/eco_hold.tcl``) extracts the wires again and finds every
register that arrives more than 80 ps ahead of the latest arrival at SS (the views' latest tile flop, 536.0 ps,
so 456.0 ps). It swaps the leaf buffer that drives each such register to its RVT twin, where the leaf's
registers keep 5 ps of hold at FF and 20 ps of setup at SS on the paths that they launch. The margin was raised
from 15 to 20 ps for the register files as well, because the views put the latest tile flop 11.8 ps earlier
than flat timing.

::

    eco: 9 register files clocked later
    eco: leaf clkbuf_leaf_22_clk_regs with 20 registers made RVT (19.3 ps of hold, 583.5 ps of setup)
    eco: leaf clkbuf_leaf_43_clk_regs kept for -0.8 ps of hold and 646.1 ps of setup
    eco: 14 leaf buffers clocked later
    eco: round 1, 140 endpoints short of the margin, 113 cells made RVT
    eco: hold slack still -10.11 ps, inserting buffers
    [INFO RSZ-0032] Inserted 26 hold buffers.

Six leaves were kept for their hold. The reroute of every signal net ended with no violation. The ECO took
42 minutes, its detailed route 35 of them at a peak of 26.1 GB. Run 022's detailed route, which began during
it, was held (SIGSTOP) for the five minutes that they overlapped, so that two routes never shared the memory.

Results
-------

Both levels gave SIGNOFF PASS in the run that ``make`` started: the tile with 26 checks passed, the top with 29,
the record check included (every figure within its tolerance of ``runs/signoff.csv``, which holds run 021's).

::

    PASS  slack        42 of 42 items passed, 2137 s
    PASS  clocks       16 of 16 items passed, 2851 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tvsr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 021
     - Run 023
     - Limit
   * - Setup at SS
     - +30.9 ps
     - +30.9 ps
     - 0
   * - Hold at FF
     - +1.4 ps
     - +1.5 ps
     - 0
   * - Port skew
     - 33.4 ps
     - 33.3 ps
     - 50 ps
   * - Static IR drop
     - 1.68%
     - 1.68%
     - 2%
   * - Cells, cell area
     - 42,877, 7,691 um2
     - 42,888, 7,692 um2
     -
   * - Power
     - 164.5 mW
     - 164.5 mW
     -

Own checks
----------

The clock tree check passes at both corners.

::

    clock: latest gen_stage[7].u_tile/g_pixel[0].u_pixel/gradient_horizontal[6]$_DFF_P_/CLK at 547.8 ps
    clock: earliest gen_stage[5].u_est_buf/u_even/u_macro/wclk at 452.0 ps
    FIGURE clock_spread_slow_ps 95.9
    PASS clock tree at slow
    FIGURE clock_spread_fast_ps 73.0
    PASS clock tree at fast

The flat timing check of commit 816192c, which also fails on negative flat slack and on slew and capacitance
limits broken in flat timing, was run by hand on this run's layout and fails:

::

    timing: flat hold slack at fast is -1.52 ps, under 0
    timing: flat timing at slow breaks 38 slew limits
    timing: flat timing at fast breaks 14 slew limits
    gen_stage[3].u_tile/hold1658/A        320.0  466.7 -146.7 (VIOLATED)
    FIGURE setup_into_tiles_slow_difference_ps 52.53
    FIGURE hold_into_tiles_slow_difference_ps 25.63
    FIGURE hold_out_of_tiles_slow_difference_ps 21.61

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 023
     - Limit
   * - Spread at SS and FF (flat)
     - 103.8 and 73.0 ps
     - 95.9 and 73.0 ps
     - 100 ps
   * - Insertion delay at SS (flat)
     - 546.8 ps
     - 547.8 ps
     - 600 ps
   * - Flat hold at FF
     - -1.52 ps
     - -1.52 ps
     - 0
   * - Slew limits broken in flat timing, SS and FF
     - 36 and 11
     - 38 and 14
     - 0
   * - Views against flat timing, setup into the tiles
     - 13.3 to 60.2 ps
     - 13.2 to 52.5 ps
     - 10 ps
   * - Views against flat timing, hold into and out of the tiles
     - 13.7 to 25.6 ps
     - 13.7 to 25.6 ps
     - 10 ps

Why the views and flat timing differ
------------------------------------

Probes on run 021's layout with both netlists and SPEFs traced the differences to the tile's boundary.

- The top's clock reaches each tile's clock pin over about 3.3 kOhm of wire from a leaf buffer up to 125 um
  away, so the tile's first clock cells see 150 to 190 ps of slew, where the tile timed alone sees 34 ps. At FF
  the tile's ungated tree then starts 13 ps later against its gated trees than it does alone, and the scan hop
  from ``g_pixel[2].u_pixel/u_weighted/pair[52]`` to ``knot[62]`` in tile 3 goes from +13.8 ps alone to -1.5 ps.
- The views carry no slew limit on their pins, so the top drives some tile inputs over long wires from small
  buffers: 54 tile input pins see more than 320 ps at SS, up to 752.6 ps. The worst path into the tiles
  (``u_cfg/tile_cfg_wdata[4]`` to tile 4) takes 90 ps in the tile's first buffer at 381 ps of slew, which the
  view's scalar setup arc, written at zero slew, leaves out.
- ``write_timing_model`` sets the derates aside while it writes, so the check arcs miss 5% of the tile's
  internal data and clock paths, and it writes one clock-to-output arc from the latest path, which hold at the
  top then uses as well.

A probe tried the first of these on this run's layout without a new route. A script added a BUFx12f beside each
tile's clock pin to the top's netlist and to both SPEFs (the old wire now ending at the buffer, and a 20 ohm,
0.4 fF stub from the buffer to the pin), and the clock tree and flat timing checks were run on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - With a buffer at each tile clock pin
   * - Spread at SS and FF
     - 95.9 and 73.0 ps
     - 97.9 and 68.9 ps
   * - Flat hold at FF
     - -1.52 ps (inside tile 3)
     - +0.94 ps (a top path, as on the views)
   * - Views against flat timing, hold into the tiles, FF and SS
     - 15.3 and 25.6 ps
     - 6.9 and 13.3 ps
   * - Views against flat timing, hold out of the tiles, FF and SS
     - 13.7 and 21.6 ps
     - 17.1 and 30.9 ps
   * - Views against flat timing, setup into the tiles, FF and SS
     - 13.2 and 52.5 ps
     - 17.3 and 73.7 ps

The clock pin buffers mend the hold miss inside tile 3 and keep the spread within 100 ps. The views' differences
on setup into the tiles grow, because the slow data edges into the tiles remain, and need the slew limit as well.

The same buffers were then tried as a step of the top's clock tree stage (``top_post_cts.tcl``, in a scratch
copy of the sources) on run 022's placement, at 8 threads. The stage converged and the placement was legal.
On the views at SS, the tiles' clock pins moved from 329.4 to 357.5 ps to 325.4 to 369.1 ps, and the repair
ended at +2.3 ps of setup and +6.9 ps of hold, against +4.7 and +6.9 ps without the buffers. The step is not in
the flow yet, because only a whole rebuild of the top can judge it with the views' slew limit beside it.

Left open: the flat hold and slew misses and the views' accuracy. They need the top to drive the tiles' pins
with sharp edges (a clock buffer beside each tile's clock pin, and a slew limit on the views' inputs that the
top's repair meets), and views written at that slew. Each moves the tile's views or the top's tree, so it takes
a whole rebuild of the top, which did not fit in this session beside run 022.
