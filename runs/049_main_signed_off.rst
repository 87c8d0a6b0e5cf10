049: main signed off by a clean ``make signoff``
==============================================

Run 049 ran ``make signoff FLOW_THREADS=8 JOBS=8 SIGNOFF_JOBS=7 OWN_JOBS=4`` on commit 55e00f8 in a fresh clone
beside the locked limits, from an empty build folder (named ``r49``). The commit holds the rows of
``runs/signoff.csv`` that run 048 recorded from its layouts, and its design and flow are those of run 048. Both
levels gave SIGNOFF PASS with the release bars, every own check passed, the top's floorplan check among them,
and the target ended with ``PASS make signoff`` at 05:44, 5 h 46 min after it started.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - ``tile-final tile-views tile-export``
     - 23:58
     - 32 min
     - tile GDS, views and export; detailed route 0 violations
   * - tile sign-off with the release bars, beside the top's flow
     - 00:30
     - 11 min
     - SIGNOFF PASS, 29 passed, its planted fault caught, record 15 of 15
   * - ``top-final``
     - 00:30
     - 3 h 26 min
     - synthesis to the clock tree 12 min, global route 22 min, detailed route 50 min with 0 violations, the
       ECO 1 h 51 min, final stage 11 min
   * - ``top-export`` and top sign-off with the release bars (7 jobs)
     - 03:56
     - 1 h 15 min
     - SIGNOFF PASS, 31 passed, its seven planted faults caught, record 16 of 16
   * - ``own-checks``
     - 05:11
     - 28 min
     - PASS own checks, the top's floorplan check included
   * - ``handoff``
     - 05:39
     - 6 min
     - hand-off views of both levels written

The top's ``detailed_route`` command took 49 min against run 048's 42, because the CI script ran beside it on the spare
cores at the lowest priority. Its result is the same.

Both levels
-----------

Both builds equal run 048's. The tile's sign-off figures agree to the last digit. The top's clock tree stage
gave the same budget lines (spread 87.1 ps at SS and 76.3 ps at FF, latest sink 622.6 ps), detailed routing the
same result hash in its metrics, and the ECO the same readings (hold 6.03 ps after its first reroute, 62 delay
buffers, setup 48.18 ps and hold 7.04 ps after repair). The record check therefore compares sign-off's figures
with rows recorded from the same layouts, and every row holds::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_frame_cycles=1.4658e+07 synth_cells=24596 die_area_um2=6688.1 core_area_um2=6331.2 cell_area_um2=3634.6 wire_length_um=1.0508e+05 power_mw=10.614 period_ns=1 setup_slack_ns=0.038108 hold_slack_ns=0.011594 timed_endpoints=13082 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS tvsr_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  ir           2 of 2 items passed, 2848 s
    PASS  drc          3 of 3 items passed, 3071 s
    PASS  faults       7 of 7 items passed, 1002 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=1.4658e+07 synth_cells=34523 die_area_um2=1.1289e+05 core_area_um2=1.1144e+05 cell_area_um2=8517.3 wire_length_um=3.3932e+05 power_mw=139.44 period_ns=1 setup_slack_ns=0.055953 hold_slack_ns=0.005604 timed_endpoints=60764 exceptions=12 excepted_endpoints=2568 max_delays_ns=6
    SIGNOFF PASS tvsr_top: 31 passed; not applicable: frozen, antenna, rebuilt

At both levels the lock check found none of the 36 locked files changed, and ``--release`` planted the tile's
fault and the top's seven, each of which sign-off's own check caught. The top's static IR drop is 1.16% on VDD
and 1.40% on VSS against its 2%. The DRC deck ran on the sampled 230 of 1,147 windows and found no violation,
and 156,280 markers in 19 rules that stock blocks break too. The mutant check names the one feeder survivor of
run 048 (``last_delay[3]`` stuck at 0), which ``tb/README.rst`` discusses.

The own checks
--------------

``make own-checks`` passed every check on run 049's layouts (``PASS own checks``): the reset bench, scan shift
through the tile's 2 chains and the top's 17 (39,220 flops, none unchained), the clock tree at both corners,
flat timing, the threshold share, the floorplan figures and the top's floorplan check on the placed top::

    FIGURE clock_insertion_slow_ps 558.5
    FIGURE clock_spread_slow_ps 69.9
    FIGURE clock_spread_fast_ps 67.8
    FIGURE setup_boundary_slow_difference_ps 5.52
    FIGURE hold_boundary_slow_difference_ps -3.80
    FIGURE setup_boundary_fast_difference_ps 3.18
    FIGURE hold_boundary_fast_difference_ps -2.26
    FIGURE design_slvt_percent 22.36
    FIGURE tile_utilization_percent 57.41
    FIGURE tile_channel_max_um 9.72
    check: ports        PASS  apb: 84 ports on the west edge (M4, 10.5 to 138.2 um)
    check: ports        PASS  scan: 35 ports on the north edge (M5, 10.0 to 121.2 um)
    check: layers       PASS  MAX_ROUTING_LAYER M7, planned M7

The layout picture drawn from run 049's routed top is byte for byte the one drawn from run 048's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (by sign-off unless named)
     - Run 048 (599d382)
     - Run 049 (55e00f8)
   * - Top verdict
     - SIGNOFF FAIL, record 15 of 16
     - SIGNOFF PASS, record 16 of 16
   * - Top power at the workload
     - 139.4 mW
     - 139.4 mW
   * - Top setup at SS, hold at FF
     - +56.0, +5.6 ps
     - +56.0, +5.6 ps
   * - Top cell area, wire length
     - 8,517 um2, 339,320 um
     - 8,517 um2, 339,320 um
   * - Tile power, setup, hold
     - 10.61 mW, +38.1, +11.6 ps
     - 10.61 mW, +38.1, +11.6 ps
   * - Latest sink, spread at SS and FF (flat, own check)
     - 558.5, 69.9, 67.8 ps
     - 558.5, 69.9, 67.8 ps

Not run: every step of ``make signoff`` ran. The top's DRC deck covers only the windows that ``signoff``
samples by its seed, as in every run.
