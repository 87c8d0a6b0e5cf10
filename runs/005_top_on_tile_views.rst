005: top on the tile's clock-tree views
=======================================

The top was synthesized with the tile as a black box, timed by views written from run 004's tile
after its clock tree, one corner a session. The die came to 388.8 x 324.0 um from the tile's
102.816 x 70.200 um, with 9.72 um channels between the tiles. Synthesis took 1 min, and floorplan
and placement 4 min 35 s at 6 threads.

::

    WNS -0.2 ps, TNS -0.2 ps, failing endpoints 1, worst hold 28.9 ps
    41226 standard cells, 6929 um2; threshold voltages: L 37.5%, R 43.0%, SL 19.5%
        -0.2      5  scan_in[15] -> gen_stage[7].u_tile/scan_in[1]
       213.8     13  u_sched/position_tick$_DFF_P_/QN -> u_sched/input_margin[4]$_SDFFE_PP1P_/D

The one failing path runs from a scan input on the north edge to tile 7 in the southeast corner.
Sign-off's functional mode holds the scan enable low and does not time it. Between registers the
worst path is the schedule's input margin count in ``tvsr_sched``, 13 cells deep from
``position_tick``, with 214 ps to spare.

The top's own logic is 41,971 cells after synthesis (``tvsr_network`` 19,884 of them), against
about 15,000 in the specification's estimate, and the placer's weighted congestion ended at 1.026. Routing will show whether
the macro field's edges hold.

Clock groups
------------

With ``set_clock_groups -asynchronous`` between ``clk`` and ``pclk``, the early sign-off run failed::

    fail crossings/func: clk to pclk: no bound on the paths to
      u_apb/g_error_sync[0].u_error_sync/first_stage$_DFF_PN0_/D ...
    note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups
      without -allow_paths override it

The groups now carry ``-allow_paths``, and the early runs pass on the tile's placed database and on
the top's netlist and placed database (lock, sdc, constrained, exceptions and, where placed, taps).

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on this placement (26 blocks in their regions and
orientations, halos with no rows or cells inside, 257 ports on their edges, layers, 17 closed
chains through 12,599 flops). On a scratch copy with one register file moved by about 60 um and another
turned from MY to R0 it failed as it should::

    check: region       FAIL  gen_stage\[3\].u_est_buf/u_odd/u_macro at (160.00, 200.00) PLACED, ...
    check: orientation  FAIL  gen_stage\[6\].u_est_buf/u_even/u_macro is R0, planned MY
    check: keep-outs    FAIL  gen_stage\[3\].u_est_buf/u_odd/u_macro halo 2.00 um (planned 2.00), 140 rows and 74 cells inside it
    check: FAIL (5: keep-outs, orientation, region)

On a copy of the tile with ``clk`` moved to the west edge it failed on the port check alone.

Not run: the top's clock tree, routing, and timing at the fast corner.
