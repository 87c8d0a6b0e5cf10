014: top on the resized tile
============================

Run 014 built the top from synthesis on run 013's tile, with the fixes of record 011 and the 10 ps hold
margin and 30% buffer cap of record 012. The die shrank with the tile to 368.1 x 306.7 um. The clock tree
stage took 18 min and repair after it added 6,746 hold buffers for 5,820 endpoints, against 9,155 in run 011.
Global routing had no overflow at 6.65% of the resources, and detailed routing ended clean after 30 min at
8 threads with a peak of 23 GB::

    [INFO RSZ-0046] Found 5820 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6746 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

A whole ``signoff`` run on the streamed layout, before any ECO (``build/signoff_top_pre_eco``, 41 min at
``-j 6``), passed setup and hold in both modes at every corner, the power grid and the IR drop. The scan
strips removed run 011's output miss. What failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and fix
   * - rtl, registers
     - 56 of 12,939 registers differ
     - ``u_cfg.stage_iteration``, an unpacked array of eight 28-bit words, is named by synthesis as two
       halves. Packed into one vector in ``tvsr_cfg``, as ``tvsr_apb``'s copy already was.
   * - equiv and rtl, macros
     - 16 tile inputs differ
     - each chain now reaches its tile's ``scan_in`` through top flops, where the RTL wires the port. That
       input feeds only SI pins, so the functional comparison holds it at 0 (``[[inserted]]``).
   * - crossings
     - 224 crossings not listed
     - synthesis names ``tvsr_apb``'s packed iteration registers after the bundle port ``apb_cfg``. The
       entry now names it.
   * - electrical, slew
     - 320.2 ps at ``place3592/Y`` against 320 ps (SS)
     - a placement buffer's routed load. The ECO stage now swaps drivers above 300 ps to their faster twin.
   * - clocks, port skew
     - 56.7 ps against 50 ps (SS), 51.6 ps (TT)
     - the port registers of the streams, APB and scan lie on leaves 100 ps apart. Open.
   * - levels
     - tile report older than ``rtl/tvsr_cfg.sv``
     - the tile's bench runs the whole top, so its sign-off was run again (PASS).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 011
     - Run 014
   * - Setup slack, worst mode and corner
     - -12.4 ps
     - +46.9 ps
   * - Hold slack, worst mode and corner
     - -12.7 ps (FF)
     - +0.5 ps (SS)
   * - IR drop, VDD
     - 2.50%
     - 1.56% (limit 2%)
   * - Port skew
     - 71.3 ps
     - 56.7 ps
   * - Cells, cell area
     - 44,572, 7,806 um2
     - 44,275, 7,792 um2
   * - Power (workload)
     - 165.1 mW
     - 164.6 mW

The hold ECO stage was then run on this database as first written. Its analysis, with both corners in
one session, read -4.15 ps on a path from ``scan_in[8]``, which sign-off had met, so it inserted two buffers
and routed again. That route was killed by the kernel for memory after 10 min, with the sign-off run of the
same layout beside it. The stage now leaves paths from input ports to sign-off and buffers only register
paths below zero. The RTL change means a new top, so run 015 took over.
