021: the ECO with input ports and later register file clocks (top SIGNOFF PASS)
==============================================================================

Run 021 reran the top's ECO and everything after it on run 020's routed database, with commit 204cbc8. It ran
in a clone of that commit whose build folder was a copy of run 020's, so the content stamps left synthesis to
detailed routing and the whole tile as they were, and ``make`` reran the ECO, the final stage, the top's sign-off,
the own checks and the hand-off views. A second sign-off run with ``--record`` on the same database wrote the
moved figures into ``runs/signoff.csv``.

Changes to the ECO
------------------

Run 020 missed hold by 1.8 ps at FF on ``scan_in[3]``, a path that the ECO had left to sign-off, and its clock
spread was 117.2 ps at SS with a register file earliest. The ECO (``flow/scripts/eco_hold.tcl``) now does two
more things.

- Before the hold repair it finds the latest clock arrival at SS, the tiles' flops included (tile clock pin and
  the view's longest clock tree path), and swaps both clock buffers of each register file that comes more than
  85 ps ahead of it to their RVT twins, where the register file's inputs keep 5 ps of hold at FF. On run 020's
  database that moved a register file 16 to 22 ps later at SS and 6 to 8 ps at FF. A first try with a 95 ps
  threshold slowed one register file only, because the views put the latest tile flop at 536.0 ps where flat
  timing puts it at 547.8 ps, and was stopped.
- Paths from input ports are repaired like the rest. The ECO's two-corner session reads them a few ps worse
  than sign-off (-10.2 ps against -1.8 ps), so they get some hold to spare.

::

    eco: latest clock arrival 536.0 ps at the slow corner
    eco: gen_stage[5].u_est_buf/u_even/u_macro clocked at 430.5 ps with 14.8 ps of hold, clock buffers made RVT
    ...
    eco: 6 register files clocked later
    eco: round 1, 124 endpoints short of the margin, 109 cells made RVT
    eco: hold slack still -10.11 ps, inserting buffers
    [INFO RSZ-0032] Inserted 15 hold buffers.

The 15 hold buffers took a new detailed route of every signal net (31 minutes, 26 GB at 8 threads), which
ended with no violation. The ECO took 42 minutes.

Results
-------

Both sign-off runs of the top gave SIGNOFF PASS, the one that ``make`` started (29 checks passed) and the one
with ``--record`` (28 passed, record not compared). Every check passed at every corner and in both modes.

::

    PASS  slack        42 of 42 items passed, 1109 s
    PASS  clocks       16 of 16 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 2555 s
    SIGNOFF PASS tvsr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
     - Limit
   * - Setup at SS
     - +45.4 ps
     - +30.9 ps
     - 0
   * - Hold at FF
     - -1.8 ps
     - +1.4 ps
     - 0
   * - Port skew
     - 33.0 ps
     - 33.4 ps
     - 50 ps
   * - Static IR drop
     - 1.68%
     - 1.68%
     - 2%
   * - Cells, cell area
     - 42,862, 7,690 um2
     - 42,877, 7,691 um2
     -
   * - Power
     - 164.5 mW
     - 164.5 mW
     -

Own checks
----------

The reset, scan (38,652 flops in 19 chains, none unchained), threshold share (23.0% SLVT over the design) and
floorplan checks passed, and the hand-off views were written. The clock tree and flat timing checks failed.

::

    clock: latest gen_stage[7].u_tile/g_pixel[0].u_pixel/gradient_horizontal[6]$_DFF_P_/CLK at 546.8 ps
    clock: earliest gen_stage[2].u_est_buf/write_odd_q[50]$_DFF_P_/CLK at 443.0 ps
    FIGURE clock_spread_slow_ps 103.8
    FIGURE clock_spread_fast_ps 73.0
    timing: worst min path -1.52 ps: gen_stage[3].u_tile/g_pixel[2].u_pixel/u_weighted/pair[52]$_DFF_P_/QN -> gen_stage[3].u_tile/knot[62]$_DFFE_PP_/SI

The slowed register files left the spread at SS 13.4 ps smaller, and the earliest sink is now an ungated
register of an estimate buffer, 3.8 ps beyond the limit. The flat hold miss lies inside tile 3, on a scan hop
that the tile's own sign-off finds no worse than +11.3 ps, so the tile meets hold alone but not under the
top's clock. The views differ from flat timing by 13.3 to 60.2 ps on setup into the tiles and 13.7 to 25.6 ps
on hold, as before.

Left open: the spread at SS, the tile's hold margin under the top's clock, and the views' missing derate. A
clean ``make signoff`` of commit 204cbc8 or later has not been run.
