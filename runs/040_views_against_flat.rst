040: the top on the tile views against flat timing, like for like
=================================================================

Run 040 is the flat timing check (``make -f scripts/own/own.mk own-flat-timing``) on copies of run 037's
exported netlists and parasitics and of its tile views, with ``OWN_TILE_LAYOUT``, ``OWN_TOP_LAYOUT`` and
``OWN_TILE_VIEWS`` pointing at the copies and two sessions at a time. It changed no layout. The check was run
once as committed, which gave run 037's figures again (flat +27.90 ps of setup at SS, views +38.33 ps), and
once after the change below. One extra session of each view at SS printed the register that
``at_mean_arrival`` chose, the mean clock arrival over every register and over the top's own registers, the
late clock arrival at each candidate register and the full path report of ``s_axis_tvalid`` into
``u_unpack/row[3]``. Sign-off's timing output of run 037 (mode ``func``, SS and FF) was read for the reference
registers and worst slacks that it used.

Cause
-----

The 10.4 ps between the views and flat timing on the input stream's path came entirely from the register
that its port budget counts from. The two path reports differ only there::

    views   0.81  510.31 ^ u_network/gen_line[3].line[911]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          450.00  960.31 ^ input external delay
    flat    1.49  520.75 ^ gen_stage[2].u_tile/g_pixel[1].u_pixel/above[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          450.00  970.75 ^ input external delay

From the port to ``row[3]/D`` both sessions read 408.81 ps. Both read the capture clock at 1461.72 ps, 30.00 ps
of uncertainty and 22.89 ps of setup time, so the path itself adds 0.00 ps.

``at_mean_arrival`` takes its mean over every register that the timer lists. In sign-off's layout the tiles
and register files are blocks, and it leaves them out. The check's sessions run in OpenSTA without a layout,
so the flat session took the 25,952 registers of the eight tiles and the 18 register file read clocks into the
mean. The session on the views took the eight tile clock pins and the 18 read clocks, which the views and the
register file's model list as registers.

.. list-table::
   :header-rows: 1

   * - Session
     - Registers in the mean
     - Mean arrival at SS
     - Reference register
     - Its late arrival
   * - Sign-off (run 037)
     - 12,247
     - 473.36 ps
     - ``u_network/gen_line[3].line[889]``
     - 510.47 ps
   * - Check on the views, before
     - 12,273
     - 473.23 ps
     - ``u_network/gen_line[3].line[911]``
     - 510.31 ps
   * - Check flat, before
     - 38,217
     - 482.86 ps
     - ``gen_stage[2].u_tile/g_pixel[1].u_pixel/above[3]``
     - 520.75 ps

Of the 10.43 ps, 10.28 ps is the tiles' flops in the flat mean (520.75 against 510.47 ps at sign-off's
register) and 0.15 ps the tile and register file clock pins in the mean on the views (510.47 against
510.31 ps). Sign-off's register has the same late arrival in both views, so the views do not move the top's
clock tree there.
Against sign-off's +38.18 ps, flat timing read 10.28 ps low. At FF the same cause put flat setup 10.65 ps below
the views (+157.48 against +168.13 ps, ``scan_in[15]``).

Change
------

``scripts/own/load_timing.tcl`` holds the register clock pins of the tiles and register files at 0 while the
constraints are read, and releases them afterwards, so that ``at_mean_arrival`` takes its mean over the top's
12,247 registers in both views, as sign-off does. ``scripts/own/flat_timing.tcl`` prints the reference
register of each clock and its arrival, the worst setup and hold slack, and the worst slack through each tile
pin and each data port. On flat timing a tile pin is a hierarchical pin, so its slack is that of the loads on
its side of the boundary. The timer's pin slack took the reconvergence credit of one path for every path
through a pin, and read 55.6 ps high on a hold path into a tile (307.40 against 251.80 ps by ``report_checks``),
so the pin slacks are read with the credit off in both views. With it off, pin and path slacks agreed on the
three pins that were tried.

``scripts/own/flat_timing.py`` fails where the two views count port budgets from different registers, where a
session leaves out a section, where a path is timed on one side only, and where the worst slacks, a port path or
a tile pin differ by more than the specification's 10 ps. Its earlier rules on negative flat slack and on slew
and capacitance limits are kept. The figures of the views are now named ``views_*`` in place of ``model_*``, and
``*_boundary_*``, ``*_port_*`` and ``*_worst_*`` differences replace those of the two groups into and out of the
tiles.

Results
-------

Both views now count from sign-off's registers at both corners, and their worst slacks are sign-off's::

    timing: clk port budgets at slow count from u_network/gen_line[3].line[889]$_DFF_P_/CLK at 510.47 ps on the views and from u_network/gen_line[3].line[889]$_DFF_P_/CLK at 510.47 ps flat
    FIGURE views_setup_slack_slow_ps 38.18
    FIGURE flat_setup_slack_slow_ps 38.18
    timing: setup at slow: 1692 boundary pins compared, widest through gen_stage[7].u_tile/cfg_wdata[1], views 447.92 ps, flat 442.00 ps
    timing: clk port budgets at fast count from u_network/gen_line[7].line[1549]$_DFF_P_/CLK at 335.59 ps on the views and from u_network/gen_line[7].line[1549]$_DFF_P_/CLK at 335.59 ps flat
    FIGURE views_hold_slack_fast_ps 6.5
    FIGURE flat_hold_slack_fast_ps 6.5
    timing: setup at fast: 1692 boundary pins compared, widest through gen_stage[6].u_tile/scan_out[0], views 787.81 ps, flat 776.08 ps
    FIGURE setup_boundary_fast_difference_ps 11.73
    timing: setup at fast: 1 boundary pins differ by over 10.0 ps
    FAIL flat timing

Of the 1,736 tile pins, 1,692 carry timed paths. The other 44 (``scan_en``, which the constraints hold, and
unused bits of ``cfg_wdata``, ``wr_even`` and ``wr_odd``) are untimed on both sides. Every port path agrees to
0.00 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Sign-off (run 037)
     - Limit
   * - Setup at SS: views, flat
     - +38.33, +27.90 ps
     - +38.18, +38.18 ps
     - +38.18 ps
     - 0 ps
   * - Hold at SS: views, flat
     - +23.05, +23.05 ps
     - +23.05, +23.05 ps
     - +23.05 ps
     - 0 ps
   * - Setup at FF: views, flat
     - +168.13, +157.48 ps
     - +166.25, +166.25 ps
     - +166.25 ps
     - 0 ps
   * - Hold at FF: views, flat
     - +6.5, +6.5 ps
     - +6.5, +6.5 ps
     - +6.5 ps
     - 0 ps
   * - Worst setup, views less flat: SS, FF
     - 10.43, 10.65 ps
     - 0.00, 0.00 ps
     -
     - 10 ps
   * - Widest boundary difference: setup at SS, FF
     - 4.40, 3.40 ps (worst of each group)
     - 5.92, 11.73 ps (each pin)
     -
     - 10 ps
   * - Widest boundary difference: hold at SS, FF
     - 3.01, 0.81 ps (worst of each group)
     - -4.66, -7.60 ps (each pin)
     -
     - 10 ps
   * - Check verdict
     - PASS
     - FAIL
     -
     -

The "before" boundary figures compare the worst path of each group (into and out of the tiles) on each side,
which need not be one path. The new figures compare each tile pin.

Remaining miss
--------------

One boundary path is over the limit: setup at FF from tile 6's ``scan_out[0]`` to
``u_seq/gen_entry[1].entry[36]/SI``, with 776.08 ps of slack flat and 787.81 ps on the views (11.73 ps, with the
reconvergence credit 11.74 ps). The same pin's hold path at FF differs by -7.60 ps. The path reports show where::

    views  19.82   59.91  189.53  415.39 v gen_stage[6].u_tile/scan_out[0] (tvsr_tile)
                  113.79   34.86  450.25 v u_seq/gen_entry[1].entry[36]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                  -22.90 1254.35   library setup time
    flat   19.82   59.39   23.42  410.35 v gen_stage[6].u_tile/scan_out_buffer_0/Y (BUFx2_ASAP7_75t_R)
                  146.79   47.65  458.00 v u_seq/gen_entry[1].entry[36]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                  -26.89 1250.36   library setup time

The tile's BUFx2 drives 19.8 fF through the tile's own wire and a long top-level net. Flat timing gives that net
12.8 ps more delay than the view's drive does (47.65 against 34.86 ps, the tile's own wire included flat), and
33 ps more slew at the far end, which costs 4.0 ps of setup time. Against that, counted from the top's clock
buffer at the tile, the view reaches the pin 3.9 ps later than flat timing reaches the tile's buffer output, and
that clock buffer switches 1.1 ps earlier flat. The view is therefore optimistic on a path with 776 ps of slack.
Whether the view's drive or the flat session's joining of the tile's and the top's parasitics at the
hierarchical pin is nearer the true delay was not traced.

Bad inputs
----------

The check was run on a copy of the slow view whose setup tables for ``cfg_wdata[3]`` were raised by 20 ps. It
failed on the planted pins, and the rest of its output was as above::

    timing: setup at slow: 1692 boundary pins compared, widest through gen_stage[6].u_tile/cfg_wdata[3], views 454.71 ps, flat 471.44 ps
    FIGURE setup_boundary_slow_difference_ps -16.73
    timing: setup at slow: 8 boundary pins differ by over 10.0 ps
    FAIL flat timing

It was also run on a fast view cut off after 200,000 bytes. The session on the views stopped at the Liberty
reader's error, and the check failed on the missing sections::

    timing: views at fast ended with status 1, 0 pin slacks
    timing: a session at fast failed or left out views: a clean end, views: reference registers, ...
    FAIL flat timing

What was not checked
--------------------

The own clock tree check, which reads the same loading script, was run again on the copies and gave run 037's
figures (84.7 and 78.9 ps of spread, 559.3 ps of insertion). The check was not run inside ``make signoff`` or by
sign-off's fault test ``core_period_halved``. Mode ``shift`` is not part of the check. Pin slacks leave out the
reconvergence credit, which should be the same in both views except on a path that leaves a tile and enters the
same tile again. No such path was looked for.
