008: tile sign-off
==================

Run 007 failed sign-off on two electrical items. The scan enable reached the clock gate's test
pin with a 322 ps slope against the 320 ps that Liberty allows at the slow corner, because repair
sized the enable's tree to the limit with nothing in hand. The flow now repairs slope and load with
10% of margin (``SLEW_MARGIN`` and ``CAP_MARGIN`` in ``flow/common.mk``). The last flop of chain 0
also drove its own logic and the ``scan_out[0]`` port on one net. The stitching hook now puts a
BUFx2 between the last flop and each scan output, at the top as well.

Both changes are in the placement stage, so run 008 reran the tile from placement to its views
in 29 min 31 s at 4 threads. Sign-off (``build/flow_tile/signoff_full``, 9 min 24 s at ``-j 6``)
passed every check. The run only failed on three rows of ``signoff/pending`` that no longer have
anything under them::

    fail pending/slew/*: nothing fails under the pending row tvsr_tile:electrical:slew/*: remove the row
    fail pending/port_buffers: nothing fails under the pending row tvsr_tile:electrical:port_buffers: remove the row
    fail pending/*: nothing fails under the pending row tvsr_tile:record: remove the row
    note: 13 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Setup slack (sign-off, worst mode and corner)
     - +54.8 ps
     - +43.0 ps
   * - Hold slack (sign-off)
     - +10.0 ps
     - +10.9 ps
   * - Electrical items failing
     - 2
     - 0
   * - Clock latency at SS, skew
     - 209 ps, 20 ps
     - 213 ps, 28 ps
   * - Cells, cell area
     - 26,486, 3,627 um2
     - 26,561, 3,633 um2
   * - SLVT share
     - 25.6%
     - 24.0%
   * - Utilization
     - 53.4%
     - 53.5%
   * - IR drop
     - 0.18%
     - 0.21% (limit 1%)
   * - drc
     - 0 (19,182 stock markers)
     - 0 (19,107 stock markers)

The clock latency counts the port's BUFx4 driver. The slow view that the top reads states 136 to
153 ps from the clock pin to the flops, against 223 to 300 ps in run 004's view.

Not checked: drc ran on 36 of the die's 88 windows. Hold inside the tile is 10.9 ps at the fast
corner alone, of which flat timing at the top may take 4 to 6 ps. Utilization stays 4.5 points
below the 58% planned, because the tree and repair added less than the 16% allowed for.
