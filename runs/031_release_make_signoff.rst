031: make signoff from a clean checkout with the release bars
=============================================================

Run 031 is ``make signoff`` in a fresh clone of commit e972254 with an empty build folder, at 8 threads,
started at 18:05. With ``signoff/pending`` empty, ``make signoff`` ran ``signoff run --release`` at both
levels, so each level's run also planted every ``[[fault]]`` marked for release. The flow itself ran through
unchanged: the tile to its sign-off and views, and the top to its final database at 21:43 (3 h 38 min).

The top's sign-off then stopped at 22:13, when the disk filled. Old run folders held most of it, and a second
sign-off of the same top, started by hand beside it from another checkout to record the figures, had added
its own outputs::

    ERROR grid         6 of 7 items passed, 1336 s
            error connected/VSS: openroad stopped early: no output; see build/flow_top/signoff_full/grid/VSS.log
    OSError: [Errno 28] No space left on device: '/var/cache/tvsr/ms030/build/flow_top/signoff_full/macros'
    make[1]: *** [flow/flow.mk:272: signoff-top] Error 1

Up to then slack, electrical, corners, parasitics, power, lvs, mutants, gatesim and the earlier checks had
passed. Space was freed from old run folders, and the rest of ``make signoff`` was run again by hand in the
same build: ``make signoff-top`` (the top's whole sign-off with ``--release``), and beside it ``make
own-checks`` of the same commit, on a copy of the layout netlist and parasitics that the first sign-off had
written, and ``make handoff`` of commit 16e30fc, whose constraints are written for each mode at each corner.
Nothing of the design was rebuilt, and no stage's stamp changed.

Changes against run 027
-----------------------

- Each top input's port buffer becomes a BUFx4f when it is moved beside its pin (``ports: 200 port buffers
  moved beside their pins, 81 input buffers made BUFx4f``).
- The ECO moves the maximum port budgets by the slow corner's reference offset, takes one cell a path a round,
  gives back swaps that take a path below zero setup and reads slopes at every load pin (records 028 and 029).
- The ECO's second pass puts a BUFx2 on the pin of each endpoint below 3 ps in place of a second
  ``repair_timing`` (record 030).
- ``make tile-export`` and ``make top-export`` write each level's netlist and parasitics for the faults.

Tile
----

``SIGNOFF PASS tvsr_tile: 28 passed`` with ``--release``, the fault included (``PASS faults 1 of 1 items
passed, 59 s``), and the same figures as runs 026 and 027 (+13.3 ps setup at SS, +10.4 ps hold at FF, IR drop
0.19%). Its record check passed.

Top flow
--------

Global routing had no overflow (``Total 8463351 553254 6.54% 0 / 0 / 0``), and detailed routing ended with no
violation in 42 min 47 s at a peak of 23.5 GB. The tile clock pins saw 20.5 to 22.9 ps of slew at SS after the
clock tree stage. The ECO read setup +53.7 ps and hold -18.96 ps on the routed database, made 5 drivers and 3
register files' clock buffers faster or slower by their twins, swapped 172 cells to RVT and buffered the
rest. The reroute left a path out of tile 3 at -1.24 ps, and the second pass buffered it and three more::

    eco: pass 1, hold slack -16.31 ps, inserting buffers
    worst slack min -1.24
    eco: pass 2, hold slack -1.24 ps, inserting buffers
    eco: gen_stage[4].u_est_buf/write_even_q[23]$_DFF_P_/D at -1.24 ps of hold and 525.3 ps of setup, buffer added
    eco: 4 delay buffers added
    eco: after repair
    worst slack max 52.44
    worst slack min 3.37

Top sign-off
------------

The second ``make signoff-top`` gave, before the release was made::

    PASS  slack        42 of 42 items passed, 1283 s
    PASS  electrical   13 of 13 items passed, 1282 s
    FAIL  ir           1 of 2 items passed, 1896 s
            fail drop/VSS: 2.1607 % (at most 2), 15.1 mV at clkbuf_4_4_0_clk_regs (136.944, 32.94)
    PASS  lvs          7 of 7 items passed, 2037 s
    PASS  clocks       16 of 16 items passed, 2038 s
    PASS  macros       11 of 11 items passed, 2067 s
    PASS  routing      6 of 6 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 3861 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

Every other check that had ended passed as well (design, structure, equiv, bench, coverage, crossings,
placement, gatesim, rtl, mutants, power, grid, parasitics, corners, exceptions, constrained, sdc). The planted
faults were still running when the release was made, and the verdict is FAIL on the IR drop.
Setup at SS is +48.9 ps and hold at FF +3.4 ps (``--record --only bench,design,size,placement,slack,power`` of
the same build, which wrote these figures into ``runs/signoff.csv``).

The IR drop is new. Run 027 read 1.72% on VSS with the same floorplan, grid and bump points, and the top's own
cells draw the same power in both runs (38.47 and 38.62 mW in the power check's instance list), with
``clkbuf_4_4_0_clk_regs`` at 0.041 mW in both. So the drop comes from the grid's connection near that buffer
rather than from the current, and the cause was not found in this session. The two reroutes of the ECO are
one candidate, since run 027 routed once. It stands in ``signoff/pending``.

Own checks
----------

Every own check passed (``PASS own checks``): the reset bench, both scan simulations (2 tile chains of 1,622
flops, 17 top chains of up to 2,388 flops, 38,652 flops, none unchained), the clock tree (insertion 543.4 ps,
spread 87.3 ps at SS and 71.4 ps at FF), the SLVT share (tile 23.9%, top 18.2%, design 22.9%), the floorplan
(tile utilization 57.4%, channels of 9.72 um, 1.200:1 and 1.541:1) and flat timing::

    FIGURE flat_setup_slack_slow_ps 43.31
    FIGURE model_setup_slack_slow_ps 48.87
    FIGURE setup_into_tiles_slow_difference_ps 4.61
    FIGURE flat_hold_slack_fast_ps 2.07
    FIGURE model_hold_slack_fast_ps 3.37
    FIGURE flat_slew_violations_slow 0
    PASS flat timing

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 031
     - Limit
   * - Top setup at SS (sign-off)
     - -8.3 ps
     - +48.9 ps
     - 0
   * - Top hold at FF (sign-off)
     - +0.38 ps
     - +3.4 ps
     - 0
   * - Slew at data pins at SS (sign-off)
     - 363.2 ps on two pins
     - within 320 ps
     - 320 ps
   * - Flat setup at SS, hold at FF
     - -12.3 ps, -0.58 ps
     - +43.3 ps, +2.07 ps
     - 0
   * - Views against flat timing, worst boundary path
     - 4.0 ps
     - 4.61 ps
     - 10 ps
   * - Insertion delay, spread at SS and FF (flat)
     - 534.0, 87.6 and 58.3 ps
     - 543.4, 87.3 and 71.4 ps
     - 600 and 100 ps
