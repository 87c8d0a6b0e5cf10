016: the fixed hold ECO on run 015's routed top, and tile views with their wires
=================================================================================

Run 016 ran the fixed ECO stage (``flow/scripts/eco_hold.tcl`` and ``eco_apply.tcl``, commit ``9c6161b``) on
run 015's routed database, in the main build folder at 8 threads. The stage made the same repairs as in run
015, buffered the same register path and routed every signal net again, in 50 min::

    eco: place3570 (BUFx2_ASAP7_75t_L) drives a 342.7 ps slope, now BUFx2_ASAP7_75t_SL
    eco: 81 cells made RVT
    eco: hold slack still -0.29 ps, inserting buffers
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    eco: wrote .../results/5_route.odb
    worst slack max 25.47
    worst slack min 2.07

This time the database was written before extraction, and the final DEF holds 66,233 router patches,
against none in run 015.

Tile views without wires
------------------------

Flat timing of run 015 had put the tiles' flops about 45 ps later than the top expected. The tile's own
sign-off gives a mean clock arrival of 210 ps at SS, but its timing view stated a clock tree of 136 to 152 ps.
``flow/scripts/tile_views.tcl`` extracted the routed tile and never read the result back, so the timer saw no
wire at all when it wrote the views. With the SPEF read back, the views give what a timer with sign-off's
parasitics gives:

.. list-table::
   :header-rows: 1

   * - Clock tree path (ps, rise)
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - ``min_clock_tree_path``
     - 135.8
     - 163.3
     - 80.4
     - 106.0
   * - ``max_clock_tree_path``
     - 152.0
     - 196.8
     - 92.1
     - 126.6

Pin by pin on tile 6 (run 015's netlists), the views with wires came within 6.3 ps of flat timing on every
setup path out of the tile, where the old views were 46.9 to 97.4 ps optimistic. Paths into the tile and hold
paths out of it still differ by up to 66.8 ps, because the model writer ignores timing derates: the 5% inside
the tile is lost on setup and hold arcs (the same views were written with and without the derates, and came
out identical). Sign-off of the top reads the views, so from this run on it times the tiles with their wires.
Run 015's top was balanced on the old views.

Sign-off
--------

The first whole run on the ECO's database, with the new views, was stopped after two failures: the pending
row for the GDS's missing shapes had nothing left under it, and one driver broke the slope limit::

    fail pending/gds/wires: nothing fails under the pending row tvsr_top:lvs:gds/wires: remove the row
    fail slew/func/SS: 1 pins over; worst place3545/Y 0.3205 ns (at most 0.32)

The ECO checks slopes before its new route, which moved ``place3545``'s wires. A new session now reads the
slopes on the repaired database (``flow/scripts/eco_slopes.tcl``) and a second apply session swaps the
drivers over 300 ps. Run on a copy of the database (016b), it swapped seven placement buffers of 300.1 to
320.5 ps to SLVT (``place3545`` at 320.5 ps, the figure that sign-off had read). The final stage and the GDS
were then made again from that database.

The whole run on 016b passed routing, DRC (no marker outside the 18 rules that stock blocks break), LVS,
electrical, slack and IR. It failed only ``record``, because the pending row for the missing top figures was
still in the list while ``--record`` wrote them. Without that row, the same database gave (016c, ``build/flow_top/signoff_016c``, 40 min at ``-j 8``)::

    OPEN  clocks       13 of 16 items passed, 1617 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN tvsr_top (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults

The open item is port skew, 71.4 ps at SS against 50 ps, as in run 015.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 015
     - Run 016b
   * - Setup slack, worst mode and corner
     - +5.4 ps (old views)
     - +2.2 ps
   * - Hold slack
     - +2.1 ps
     - +0.5 ps (FF)
   * - Worst slope
     - within the limit
     - within the limit
   * - Port skew at SS
     - 72.5 ps
     - 71.4 ps
   * - Routing, DRC, LVS
     - fail (patches dropped)
     - pass
   * - IR drop
     - 1.54%
     - 1.54%
   * - Cell area, power
     - 7,816 um2, 164.7 mW
     - 7,816 um2, 164.7 mW

Own checks
----------

``make own-checks`` ran on sign-off's netlist and parasitics of 016b, one flat session at a time beside the
clean run's routing (``OWN_JOBS=1``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - own-reset
     - no control output unknown after reset, 1,440 output beats matched
     - pass
   * - own-scan-tile, own-scan-top
     - 2 tile chains of 1,622 flops; 17 top chains (longest 2,388), 38,652 flops, none unchained
     - pass
   * - own-threshold
     - SLVT 23.9% of the tile, 17.7% of the top, 22.9% of the design (limit 28%)
     - pass
   * - own-floorplan
     - tile 57.5%, channels 9.72 um, die 1.200:1
     - pass
   * - own-clock-tree
     - latest 543.5 ps at SS (limit 600); spread 173.8 ps at SS and 121.6 ps at FF (limit 100), as run 015
     - fail
   * - own-flat-timing
     - setup out of the tiles within 4.1 ps; setup into the tiles 61.2 to 70.5 ps and hold 10.3 to 27.2 ps
       apart (limit 10); flat hold -7.6 ps at FF into tile 6
     - fail

Against run 015's own checks, only the flat comparison moved: setup out of the tiles came from 66.6 and 70.5 ps
apart to 4.1 and 3.4 ps. Flat timing's worst setup (-38.6 ps at SS) is an input port path whose budget, timed
flat, counts from a tile flop near the mean of all flops, tiles included; the top on views counts it from a top
register, and sign-off meets it there.
