024: tile views from measured arcs, against flat timing on run 023's layouts
============================================================================

Run 024 wrote the tile's views with the new view script of commit 9555f92 from run 023's routed tile, and ran
the flat timing check (``make -f scripts/own/own.mk own-flat-timing``) on run 023's sign-off layouts with
those views in place of the ones that ``write_timing_model`` had written. It changed no layout, so it judges
the views alone. It was run again on the probe of record 023 that adds a BUFx12f beside each tile's clock pin
to the top's netlist and SPEFs.

Cause
-----

Record 023 traced the 13.2 to 52.5 ps between the top on the views and flat timing to the views themselves.
``write_timing_model`` writes each setup and hold arc as one value at zero input slew, without the 5% derate on
the tile's own clock and data paths, and one clock-to-output arc, the latest, which hold at the top also used.
The top's slow data edges (up to 752.6 ps at SS) and slow clock edges (150 to 190 ps) at the tile's pins then
found no term in the views.

Fix
---

``flow/scripts/tile_views.tcl`` now measures the arcs on the routed tile, one corner a session, with its
extracted wires read back, from zero port delays and no clock uncertainty:

- setup and hold of each data input as the period less the setup slack and as the negated hold slack, with the
  constraints' derates in place, at 10, 50, 150 and 300 ps of data slew and 10, 25, 50 and 100 ps of clock slew;
- late and early clock-to-output of each output as its latest and earliest arrival, without derates, at the
  same clock slews and the stock model's seven loads, with the output slew at each point.

``flow/scripts/tile_liberty.py`` puts these tables into the stock model in place of its check and
clock-to-output arcs, and adds a ``max_transition`` of 150 ps on each data pin and 50 ps on ``clk`` (the
boundary budgets of the specification's timing split). The top applies no derate to a check arc, and flat
timing derates every cell and wire of a clock-to-output path by the same factor as the top derates the arc.

Two things in the timer shaped the script. The first load that is set on an output port came out a few fF high
and then acted as a floor for every later one, so the script sets a zero load first. The timer also kept only
one of two clock-to-output arcs that agree in their pins and type, so the early arc was lost until each arc got
an SDF condition of its own (``late``, ``early``). A two-line test cell showed both: with the conditions, the
minimum path takes 270.3 ps and the maximum 293.5 ps from ``clk`` to ``scan_out[1]``, and without them both took
291.5 ps.

Results
-------

::

    FIGURE setup_into_tiles_slow_difference_ps 5.76
    FIGURE setup_out_of_tiles_slow_difference_ps 0.47
    FIGURE hold_into_tiles_slow_difference_ps 0.84
    FIGURE hold_out_of_tiles_slow_difference_ps 2.47
    FIGURE setup_into_tiles_fast_difference_ps 4.43
    FIGURE setup_out_of_tiles_fast_difference_ps 8.29
    FIGURE hold_into_tiles_fast_difference_ps 0.78
    FIGURE hold_out_of_tiles_fast_difference_ps 1.38

.. list-table::
   :header-rows: 1

   * - Views against flat timing (worst boundary path)
     - Stock views (record 023)
     - Measured views, run 023's layout
     - Measured views, with a buffer at each tile clock pin
     - Limit
   * - Setup into the tiles, SS and FF
     - 52.5 and 13.2 ps
     - 5.8 and 4.4 ps
     - 3.1 and 2.2 ps
     - 10 ps
   * - Setup out of the tiles, SS and FF
     - up to 5.4 ps
     - 0.5 and 8.3 ps
     - -1.9 and 7.7 ps
     - 10 ps
   * - Hold into the tiles, SS and FF
     - 25.6 and 15.3 ps
     - 0.8 and 0.8 ps
     - -2.1 and -1.2 ps
     - 10 ps
   * - Hold out of the tiles, SS and FF
     - 21.6 and 13.7 ps
     - 2.5 and 1.4 ps
     - 2.4 and 1.3 ps
     - 10 ps

The views now agree with flat timing within 10 ps on every boundary path of both layouts. The check still
fails on these layouts for what the views do not change: flat hold of -1.52 ps at FF inside tile 3 on run 023's
layout (+0.94 ps with the clock pin buffers), and 38 slew limits at SS and 14 at FF broken behind tile pins. On
the views, the same layout now breaks 176 slew limits at SS, because the top was repaired without the tile
pins' 150 ps and 50 ps limits. Both wait for a top built with the clock pin buffers and the new limits, which
is run 025.

What was not checked: the typical view was written but no flat timing runs at TT. The largest remaining
difference, 8.3 ps on setup out of the tiles at FF, was not traced.
