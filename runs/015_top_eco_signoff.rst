015: top on the frozen RTL, with the hold ECO
=============================================

Run 015 built the top from synthesis on the frozen RTL (commit ``5f9fbdd``) and run 013's tile, in
116 min 35 s at 8 threads. The clock tree stage added 8,943 hold buffers for 5,562 endpoints and global
routing 1,651 more. Detailed routing ended clean after 33 min 31 s with a peak of 23 GB.

The hold ECO stage (``flow/scripts/eco_hold.tcl``) then read the routed database with extracted wires at
both corners::

    worst slack max 44.25
    worst slack min -10.40
    eco: place3570 (BUFx2_ASAP7_75t_L) drives a 342.7 ps slope, now BUFx2_ASAP7_75t_SL
    eco: 4 drivers over 300 ps of slope, 4 made faster
    eco: round 1, 79 endpoints short of the margin, 79 cells made RVT
    eco: round 2, 3 endpoints short of the margin, 2 cells made RVT
    eco: hold slack still -0.29 ps, inserting buffers
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 25.47
    worst slack min 2.07

The worst -10.4 ps came from input ports, whose budgets follow one corner's mean clock arrival and
which sign-off met. The swaps left a register path at -0.29 ps, so the stage buffered 15 endpoints and
routed every signal net again, which took 40 min and cost 19 ps of setup in the flow's view.

Sign-off
--------

The first whole run (``build_alt/flow_top/signoff_full``, stopped before drc to rerun with the pending
list brought up to date) passed every check that it reached but two::

    fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 5.823 um, ...
    fail port_skew/func/SS/clk: 0.072518 ns (at most 0.05), u_seq/m_axis_tdata[33]$_DFFE_PP_/CLK at 0.494, mean 0.4215

The register comparison, the functional comparison and the crossings, which failed in run 014, passed,
and so did every slope. Port skew grew from 56.7 to 72.5 ps.

The second whole run (39 min at ``-j 8``, ``--record``) gave SIGNOFF FAIL, with routing and drc failing
besides the two items above::

    fail rules/Min_Area/M2: 24257 in .../routing/violations.txt: _00_ at 257.409 23.805 um, ...
    fail rules/Corner_Spacing/M3: 1704 in .../routing/violations.txt: ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 28113 of 'enclosure of V1 by M2 on one side : 5nm' ...
    figures: ... cell_area_um2=7815.8 ... power_mw=164.67 period_ns=1 setup_slack_ns=0.005358 hold_slack_ns=0.002073

The ECO stage had extracted parasitics before it wrote the rerouted database, and extraction drops the
router's patches. Run 015's final DEF holds no patch, against 66,359 in run 014's. The same loss is the
likely cause of the 14 shapes that the GDS lacks. The stage now writes a rerouted database before it extracts, and applies
its swaps in a session of their own (``flow/scripts/eco_apply.tcl``) to the routed database as read. On
run 014's database that session kept all 66,359 patches and made ``place3592`` SLVT. The fixed stage has
not been run on the top yet. The figures that this run recorded were left out of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 014, before the ECO
     - Run 015, after the ECO
   * - Setup slack, worst mode and corner
     - +46.9 ps
     - +5.4 ps
   * - Hold slack, worst mode and corner
     - +0.5 ps
     - +2.1 ps
   * - Worst slope
     - 320.2 ps (limit 320)
     - within the limit
   * - Port skew at SS
     - 56.7 ps
     - 72.5 ps
   * - Cell area
     - 7,792 um2
     - 7,816 um2
   * - Power (workload)
     - 164.6 mW
     - 164.7 mW
   * - Router patches in the final DEF
     - 66,359
     - 0

Own checks
----------

``make own-checks`` ran on netlists and parasitics exported from the routed databases (``make
own-export``), beside the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - own-reset
     - no control output unknown after reset, 1,440 output beats matched
     - pass
   * - own-scan-tile, own-scan-top
     - 2 tile chains of 1,622 flops; 17 top chains, 38,652 flops with the tiles, none unchained
     - pass
   * - own-threshold
     - SLVT 23.9% of the tile, 17.7% of the top, 22.8% of the design (limit 28%)
     - pass
   * - own-floorplan
     - tile 57.5% (55 to 61%), channels 9.72 um (limit 12), die 1.200:1
     - pass
   * - own-clock-tree
     - latest 543.5 ps at SS (limit 600); spread 173.8 ps at SS and 121.6 ps at FF (limit 100)
     - fail
   * - own-flat-timing
     - views differ from flat timing by 30.6 to 70.5 ps at the tile boundary (limit 10); flat setup -38.6 ps
       at SS and hold -7.6 ps at FF into the tiles
     - fail

The spread comes from the register files, clocked ahead of the registers on purpose (earliest ``rclk``
at 369.7 ps at SS), and the tiles' own flops, which come last (543.5 ps). Flat timing finds setup and
hold misses across the tile boundary that the top's timing on the tile's views does not show. The views'
arcs differ from the flat paths by roughly the same 40 ps in opposite directions into and out of the
tiles, which points at the clock latency that the views carry. Neither is resolved.

``make handoff`` wrote the views of both levels from this database. Not run: a clean ``make signoff``
from a checkout.
