003: first placement of the top
===============================

The top was placed on the views of run 002's placed tile. Three faults came out of it.

Scan stitching stopped
----------------------

The first attempt stopped in the hook that stitches the chains after global placement::

    source /work/main/flow/scripts/top_scan_stitch.tcl
    Error: global_place.tcl, 78 invalid command name "NULL"

The hook looked up APB registers in the database by the names that OpenSTA printed, and names with
an escaped bus index were not found. It now converts each register with ``sta::sta_to_db_inst``,
and the 17 chains stitch (16 through a tile chain and about 760 core flops each, one through the
459 APB flops).

Crossing exceptions lost their endpoints
----------------------------------------

The floorplan stage wrote this into its constraints::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {pclk}] 1000.0000

The bound on the configuration bundle names the core's staging registers. The scan swap replaces
each flop by a new SDFH instance, OpenSTA dropped the replaced endpoints from the exception, and
an exception with no endpoint left bounds every path from ``pclk``. The swap hook now removes the
exceptions and reads the constraints again once the flops are replaced, and the constraints fail
when a crossing pattern matches no register.

Scan enable dominated timing
----------------------------

Every failing endpoint was an SE pin, reached from ``scan_en`` through a tree of 11 cells to
12,600 flops::

    WNS -409.5 ps, TNS -2958729.3 ps, failing endpoints 12386, worst hold 28.4 ps
       -409.5     11  scan_en -> u_network/gen_line[7].line[1800]$_DFF_P_/SE

In functional operation the enable is static, and in shift mode it is held high, so no mode that
sign-off times ever changes it at speed. Both SDCs now hold it by case analysis in sign-off's modes
(low in ``func``, high in ``shift``). The flow reads no mode: it leaves the enable free, so that
hold repair still sees the chains, and cuts only the setup paths that start at it.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run)
     - After (run)
   * - tile
     - -15.8 ps, 13 endpoints (002)
     - +127.5 ps (004)
   * - top
     - -409.5 ps, 12,386 endpoints (003)
     - -0.2 ps, 1 endpoint (005)

The tile's RTL also changed between runs 002 and 004, so the tile's gain is not the enable's alone.
Between registers the top had 131.9 ps to spare in this run, at a depth of 13 cells in ``u_sched``.
