013: tile sized for 58%
=======================

Run 008 left the routed tile at 53.5% against the specification's 58%. The floorplan script had sized
the core for 16% of growth from the scan netlist, but clock tree and repair added only 6.2% (3,421.6 to
3,633.2 um2). The script now takes 7%, one point above the measure because a denser tile repairs a
little more, and the placer's density goes from 0.60 to 0.70, since the padded cells fill 68.4% of the
free area::

    floorplan: tile 101.520 x 65.880 um, core 6331.2 um2, aspect 1.541, placed utilization 0.540
    [INFO GPL-0019] Utilization:                    68.379 %

The tile ran from the floorplan to its views in 18 min 6 s at 8 threads. Global routing had no overflow
at 22.1% of the resources and detailed routing ended with no violation. The first sign-off run
(``build/signoff_tile_run013a``, 11 min at ``-j 3``) passed every check and failed only the record, whose
figures were those of run 008::

    fail core_area_um2: 6331.2, recorded as 6848.6 (within 137)
    fail die_area_um2: 6688.1, recorded as 7217.7 (within 144)
    fail setup_slack_ns: 0.075465, recorded as 0.042976 (within 0.02)

The second run wrote the new figures with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 013
   * - Outline
     - 102.8 x 70.2 um
     - 101.5 x 65.9 um
   * - Core
     - 6,848.6 um2
     - 6,331.2 um2
   * - Cells, cell area
     - 26,561, 3,633.2 um2
     - 26,625, 3,637.9 um2
   * - Utilization (sign-off, with taps)
     - 53.5%
     - 57.8%
   * - Utilization (own-floorplan, without taps)
     - 53.1%
     - 57.5%
   * - Setup slack (sign-off, worst mode and corner)
     - +43.0 ps
     - +75.5 ps
   * - Hold slack (sign-off)
     - +10.9 ps
     - +11.3 ps
   * - Clock latency at SS, skew
     - 213 ps, 28 ps
     - 210 ps, 18 ps
   * - IR drop
     - 0.21%
     - 0.17% (limit 1%)

Setup improved with the shorter wires. The top's die follows the tile and is now 368.1 x 306.7 um.
