048: a clean ``make signoff`` of main
======================================

Run 048 ran ``make signoff FLOW_THREADS=8 JOBS=8 SIGNOFF_JOBS=7 OWN_JOBS=4`` on commit 599d382 (the design and
flow of commit e6f5f60, whose tile checks wait for their ``$past`` history; the commits after it change only
documents and run records) in a fresh clone beside the locked limits, from an empty build folder (named ``r48``).
The target ran every step to its verdict: the tile, its sign-off beside the top's flow, the top, its sign-off
with the release bars, the own checks and the hand-off views.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - ``tile-final tile-views tile-export``
     - 15:30
     - 29 min
     - tile GDS, views and export; detailed route 0 violations
   * - tile sign-off with the release bars, beside the top's flow
     - 15:59
     - 11 min
     - SIGNOFF PASS, 29 passed, its planted fault caught, record 15 of 15
   * - ``top-final``
     - 15:59
     - 3 h 20 min
     - synthesis to the clock tree 11 min, global route 22 min, detailed route 43 min with 0 violations, the
       ECO 1 h 54 min, final stage 10 min
   * - ``top-export`` and top sign-off with the release bars (7 jobs)
     - 19:19
     - 1 h 13 min
     - SIGNOFF FAIL on the record check alone (below); 30 checks passed, its seven planted faults caught
   * - ``own-checks``
     - 20:37
     - 25 min
     - PASS own checks, the top's floorplan check included
   * - ``handoff``
     - 21:01
     - 5 min
     - hand-off views of both levels written

The tile
--------

The tile gave the figures of run 047 within 1.3% (24,596 synthesis cells against 24,597)::

    figures: bench_frame_cycles=1.4658e+07 synth_cells=24596 die_area_um2=6688.1 core_area_um2=6331.2 cell_area_um2=3634.6 wire_length_um=1.0508e+05 power_mw=10.614 period_ns=1 setup_slack_ns=0.038108 hold_slack_ns=0.011594 timed_endpoints=13082 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS tvsr_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The top's flow
--------------

The new tile netlist moved the top's clock tree. The tree builder clocked the tile pins 317.3 to 395.4 ps at SS
on placed wires (run 047: 354.9 to 407.8 ps), tile 5's flops came 76.8 ps early, and the built spread was
151.0 ps at SS (run 047: 116.0 ps). The stage's trim brought it to 87.1 ps at SS and 76.3 ps at FF with the
latest sink at 622.6 ps (run 047: 79.6, 65.6 and 619.8 ps), and hold repair added 12,256 buffers at the clock
tree stage and 2,592 at global route (run 047: 11,764 and 2,126). Global route had no overflow. Its setup repair
stopped at -59.4 ps on the scan input path into estimate buffer 5's write flops (run 047: -63.7 ps), which the
extracted wires do not show.

The ECO made 537 cells RVT (784 swaps) against run 047's 221 (300 swaps), took hold from -7.30 ps to 6.03 ps
after its first reroute, added 62 delay buffers and read, after its second reroute::

    eco: after repair
    worst slack max 48.18
    worst slack min 7.04
    clock budget: trimmed slow flops 486.6 to 559.1, register files 38.5 ps ahead of the ungated registers, spread 72.5 ps
    clock budget: trimmed fast flops 318.5 to 389.4, register files 17.2 ps ahead of the ungated registers, spread 70.9 ps

The top's sign-off
------------------

::

    PASS  gatesim      24 of 24 items passed, 535 s
    PASS  faults       7 of 7 items passed, 980 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.055953, recorded as 0.012208 (within 0.02)
    figures: bench_frame_cycles=1.4658e+07 synth_cells=34523 die_area_um2=1.1289e+05 core_area_um2=1.1144e+05 cell_area_um2=8517.3 wire_length_um=3.3932e+05 power_mw=139.44 period_ns=1 setup_slack_ns=0.055953 hold_slack_ns=0.005604 timed_endpoints=60764 exceptions=12 excepted_endpoints=2568 max_delays_ns=6
    SIGNOFF FAIL tvsr_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

Every other check passed with the release bars, gate simulation among them (24 of 24, against 0 of 24 in run
047 before commit e6f5f60), and every planted fault was caught. The lock check found none of the 36 locked files
changed. Static IR drop is 1.16% on VDD and 1.40% on VSS against the top's 2%, and the DRC deck, on the sampled
230 of 1,147 windows, found 0 violations and 156,280 markers in rules that stock blocks break too. The record check failed because setup is 43.7
ps better than the figure recorded from run 047's layouts, outside the record's 20 ps. Power, cells, area and
wire length are within 1% of the recorded rows. The worst setup at SS is now the input stream, from
``s_axis_tvalid`` to ``u_unpack/beat_store[36]`` (+56.0 ps), and the scan input path that set run 047's +12.2
ps is not among the report's 15 worst. In run 047 that path met its port budget of 500 ps from the budget
reference register's 551.2 ps clock arrival and ran through four buffers and a last wire with a 197 ps slope into
the scan input of ``gen_stage[5].u_est_buf/write_even_q[50]``, far from its pin on the north edge. The worst hold
at FF is the input stream too, from ``s_axis_tdata[13]`` to ``u_unpack/beat_store[13]`` (+5.6 ps).

The recorded rows
-----------------

``make signoff`` ended with ``FAIL make signoff: signoff-top`` at 21:06, 5 h 37 min after it started. Both
levels' rows of ``runs/signoff.csv`` were then written from run 048's layouts, each in a ``signoff run
--record`` of its own, so that the file holds main's figures and not those of commit d9eeece. The top's ran beside
the own checks (7 jobs, 66 min) and the tile's after them (12 jobs, 8 min)::

    SIGNOFF PASS tvsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tvsr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their figures equal those of the release runs above. A recording run plants no fault and compares no record, so
neither is a release verdict. Main is signed off only when a clean ``make signoff`` of the commit that holds
these rows gives SIGNOFF PASS at both levels.

The own checks
--------------

``make own-checks`` passed every check on run 048's layouts (``PASS own checks``): the reset bench, scan shift
through the tile's 2 chains and the top's 17 (39,220 flops, none unchained), the clock tree at both corners,
flat timing, the threshold share, the floorplan figures and the top's floorplan check on the placed top. Flat
timing on the extracted wires::

    clock: latest gen_stage[0].u_tile/g_pixel[0].u_pixel/u_weighted/pair[33]$_DFF_P_/CLK at 558.5 ps
    FIGURE clock_spread_slow_ps 69.9
    FIGURE clock_spread_fast_ps 67.8
    FIGURE flat_setup_slack_slow_ps 55.95
    FIGURE setup_boundary_slow_difference_ps 5.52
    FIGURE hold_boundary_slow_difference_ps -3.80
    FIGURE flat_hold_slack_fast_ps 5.6
    FIGURE setup_boundary_fast_difference_ps 3.18
    FIGURE hold_boundary_fast_difference_ps -2.26

The views and flat timing agree within 5.52 ps on every boundary pin, and exactly on the worst paths and the
port paths. SLVT is 23.80% of the tile's cells, 16.33% of the top's and 22.36% of the design's. The tile is
57.41% full after routing, and the channels between tiles are 9.72 um. The floorplan check found the west tiles
R0 and the east tiles R180, every port group on its planned edge and layer, routing to M7, and every scan flop on
a chain::

    check: ports        PASS  clock: 2 ports on the south edge (M5, 3.0 to 10.0 um)
    check: ports        PASS  input stream: 44 ports on the south edge (M5, 151.1 to 180.0 um)
    check: ports        PASS  output stream: 44 ports on the south edge (M5, 188.0 to 236.0 um)
    check: ports        PASS  apb: 84 ports on the west edge (M4, 10.5 to 138.2 um)
    check: ports        PASS  scan: 35 ports on the north edge (M5, 10.0 to 121.2 um)
    check: layers       PASS  MAX_ROUTING_LAYER M7, planned M7
    check: PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (by sign-off)
     - Run 047 (d9eeece)
     - Run 048 (599d382)
   * - Top power at the workload
     - 139.8 mW
     - 139.4 mW
   * - Top setup at SS, hold at FF
     - +12.2, +6.0 ps
     - +56.0, +5.6 ps
   * - Top cell area, synthesis cells
     - 8,437 um2, 34,523
     - 8,517 um2, 34,523
   * - Top wire length
     - 339,878 um
     - 339,320 um
   * - Tile power, setup, hold
     - 10.66 mW, +36.4, +11.8 ps
     - 10.61 mW, +38.1, +11.6 ps

Not run: a clean ``make signoff`` of the commit that holds run 048's rows.
