009: top placed on the current RTL
==================================

The top was synthesized and placed again after the tiles' registered advance, the inverter-free delay
lines and the macro enables held in core reset. Its own logic fell from 41,226 to 32,568 placed
cells, mostly from the delay lines, and the slow corner's worst path is still a scan input into
tile 7 in the far corner::

    WNS -6.7 ps, TNS -6.7 ps, failing endpoints 1, worst hold 28.6 ps
    32568 standard cells, 6557 um2; threshold voltages: L 47.5%, R 28.2%, SL 24.3%
        -6.7      5  scan_in[15] -> gen_stage[7].u_tile/scan_in[1]
        84.2     13  u_sched/advance_tile_early[7]$_DFF_P_/QN -> u_sched/advance_tile_early[3]$_DFF_P_/D

Sign-off's functional mode holds the scan enable low and times no shift path there, so the first
register-to-register path, with 84.2 ps to spare, is the one that counts in function. The figures
rest on the tile's views and on placement parasitics, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 009
   * - WNS (ps)
     - -0.2
     - -6.7
   * - Placed cells
     - 41,226
     - 32,568
   * - SLVT share
     - 19.5%
     - 24.3%
