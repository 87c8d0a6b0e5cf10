001 and 002: tile outline from the first syntheses
===================================================

The tile's outline is derived from its scan netlist, so the first syntheses set it. The floorplan
generator (``flow/floorplan/tvsr_floorplan.py tile``) reads Yosys's area report, adds the area that
the swap from DFFHQN to SDFH costs every flop (0.073 um2), and sizes a 1.5:1 core for 58% final
utilization after 16% of growth from the tree and repair. The height then goes to the nearest
multiple of the row height that keeps the pins on the top's M4 tracks in both R0 and R180.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Flops
     - Synthesis area (um2)
     - Scan area (um2)
     - Outline (um)
     - Utilization after placement
   * - 001
     - 27,319
     - 2,910
     - 3,368
     - 3,580
     - 107.568 x 70.200
     - 0.490
   * - 002
     - not recorded
     - 3,761
     - 3,614
     - 3,888
     - 109.728 x 74.520
     - 0.500
   * - 004
     - 24,597
     - 3,279
     - 3,179
     - 3,418
     - 102.816 x 70.200
     - 0.487

The RTL changed between the runs, so the outline moved with it. Each outline lies above the
specification's 94 x 63 um, because the tile holds 3,279 flops and about 24,600 cells against the
3,000 and 24,000 estimated there. The top follows the tile, so its die grew from 360 x 300 um to
388.8 x 324.0 um (run 005).

Run 002 met timing between registers with 99.6 ps to spare, at a depth of 20 cells from the slot
register to the horizontal gradient of ``tvsr_tile_pixel``. All 13 failing endpoints were scan
enable paths to the SDFH SE pins::

    WNS -15.8 ps, TNS -195.7 ps, failing endpoints 13, worst hold 9.9 ps
    27274 standard cells, 3814 um2; threshold voltages: L 19.6%, R 61.3%, SL 19.1%
       -15.8      4  scan_en -> slope[115]$_DFF_P_/SE

Record 003 gives the cause and the fix. Synthesis, floorplan, placement and the three timing views
took 3 min 55 s at 6 threads in run 002.
