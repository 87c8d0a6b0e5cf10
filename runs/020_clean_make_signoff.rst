020: make signoff from a clean checkout with the balanced tree
==============================================================

Run 020 is ``make signoff`` in a fresh clone of commit b6ca1c1, which carries the tree of record 019, with an
empty build folder, at 8 threads. It took 2 h 44 min (19:56 to 22:40), against 3 h 46 min for run 017: the top's
clock tree stage took 14 minutes (33 in run 017), global route 10 (38) and detailed route 34 (43).

The tile was rebuilt and gave SIGNOFF PASS again. The top's routed ECO made 103 cells RVT and found nothing to
buffer between registers, and left four paths from input ports to sign-off, as the ECO then did (its own
session read them at -10.2 ps).

Top sign-off
------------

Sign-off ended in FAIL. Setup and port skew, open since run 015, passed, so their rows in the pending list
failed as stale. Hold at FF missed by 1.8 ps on one path from a scan input. The record check failed because
the cell area and setup slack had moved from run 017's figures.

::

    FAIL  slack        40 of 43 items passed, 677 s
            fail hold/func/FF: -0.001807 ns (at least 0), scan_in[3] to gen_stage[4].u_est_buf/write_address_q[1]$_DFF_P_/SI; 1 of 29144 endpoints miss
            fail pending/setup/func/SS: nothing fails under the pending row tvsr_top:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 17 items passed, 967 s
            fail pending/port_skew/*: nothing fails under the pending row tvsr_top:clocks:port_skew/*: remove the row
    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 7690.1, recorded as 8122.2 (within 162)
            fail setup_slack_ns: 0.045379, recorded as -0.012336 (within 0.02)

Routing, DRC, LVS, IR drop (1.68%), the bench on the netlists and every other check passed.

Own checks
----------

The reset, scan (2 tile chains, 17 top chains, 38,652 flops), threshold share (23.0% SLVT over the design) and
floorplan checks passed. The clock tree and flat timing checks failed.

::

    clock: latest gen_stage[7].u_tile/g_pixel[0].u_pixel/gradient_horizontal[6]$_DFF_P_/CLK at 547.8 ps
    clock: earliest gen_stage[5].u_est_buf/u_even/u_macro/wclk at 430.6 ps
    FIGURE clock_spread_slow_ps 117.2
    FIGURE clock_spread_fast_ps 81.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017
     - Run 020
     - Limit
   * - Setup at SS (sign-off)
     - -12.3 ps
     - +45.4 ps
     - 0
   * - Hold at FF (sign-off)
     - +0.1 ps
     - -1.8 ps
     - 0
   * - Port skew at SS (sign-off)
     - 90.2 ps
     - 33.0 ps
     - 50 ps
   * - Insertion delay at SS (flat)
     - 630.3 ps
     - 547.8 ps
     - 600 ps
   * - Spread at SS and FF (flat)
     - 226.0 and 163.0 ps
     - 117.2 and 81.2 ps
     - 100 ps
   * - Views against flat timing, setup into the tiles
     - 32.8 to 35.4 ps
     - 12.7 to 54.8 ps
     - 10 ps
   * - Views against flat timing, hold into and out of the tiles
     - 8.2 to 22.4 ps
     - 13.9 to 25.6 ps
     - 10 ps
   * - Cell area of the top, cells
     - 8,122 um2, 48,836
     - 7,690 um2, 42,862
     -
   * - Power
     - 165.2 mW
     - 164.5 mW
     -

The register files are the earliest sinks. The tree places them 30 ps ahead of the registers' mean at FF, and
that lead grows at SS, where the earliest register file came 117 ps before the latest flop of tile 7. Flat
timing found -1.5 ps of hold at FF, against -2.8 ps on the views in the same session; the flat timing check of
this commit did not name the path (it does since commit 6651a45).

What followed
-------------

The ECO now repairs hold from input ports too, and clocks the register files that come too far ahead later by
the RVT twins of their two clock buffers (run 021, record 021). The pending list lost the setup and port skew
rows.
