011: top routed and first whole sign-off run
============================================

The top was rebuilt from synthesis on the routed tile's views (run 008) with the clock tree of
record 010, routed on M2 to M7 and streamed with the tile's GDS merged in, in 96 min 24 s at 6
threads. Global routing had no overflow, at 5.9% of the routing resources. Detailed routing ended
with no violation after 48 min 45 s and a peak of 20 GB::

    Total          9750420        573483            5.88%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Design area 71029 um^2 57% utilization.

``signoff run signoff/tvsr_top.toml -j 6`` took 57 min 38 s (drc on 258 of 1,287 windows). Most
checks passed and failed only on rows of ``signoff/pending`` that have nothing left under them.
Eight items still fail:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack, output setup (func, SS)
     - -12.4 ps, ``scan_out[0]``
     - the chain ends on a delay-line flop in the field, far from its port on the north edge
   * - slack, hold (func and shift)
     - -5.9 ps at SS, -12.7 ps at FF, 62 endpoints
     - scan hops between distant chain flops lost their 10 ps of flow margin in routing
   * - clocks, port skew
     - 71 ps against 50 ps at SS
     - the last flops of three chains sit on late leaves of the register tree
   * - electrical, slew
     - 326.5 ps at ``input260/A`` (``pwdata[8]``) against 320 ps
     - global placement pulled the port buffer away from its pin on the west edge
   * - ir, VDD
     - 2.50% (17.5 mV) against 2%
     - south of the field, near the input buffer's register files
   * - structure
     - ``prdata[29]``, ``prdata[31]`` constant, ``pwdata[31:28]`` unread
     - no register holds these bits
   * - crossings
     - 420 crossings with no entry
     - the synchronizers and the configuration bundle were not listed
   * - rtl
     - 112 of 12,939 registers differ, 56 unmatched
     - ``u_apb.iteration`` is an unpacked array, which synthesis names as two halves of 224 bits

Each VDD and VSS source is on the M9 straps under the bump pads, 328 and 288 points. The register
files count 2.0 mW each, their kit view's clock-pin energy removed, and each tile its own 11.28
mW, so the top draws 165.1 mW. Register-to-register setup has 61 ps in hand at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - -12.4 ps
     - +24.0 ps
     - +45.3 ps
   * - Hold slack, func
     - -5.9 ps
     - -4.4 ps
     - -12.7 ps
   * - Mean clock arrival of the top's registers
     - 435 ps
     - 340 ps
     - 289 ps

Clock skew among the top's own registers was 103 ps and the largest clock-pin slope 26.6 ps.

Run 012 takes the fixes that are in the flow: the chains run in strips from the north edge down to
their tile and back, so every scan port has a flop beside it (``flow/scripts/top_scan_stitch.tcl``);
port buffers are moved to their pins before repair (``flow/scripts/port_buffers.tcl``); the top
keeps 15 ps of hold margin; and the M8 and M9 straps are 2 um wide every 12.5 um. The ``[[allow]]`` and
``[[crossing]]`` entries are in ``signoff/tvsr_top.toml``. The iteration registers of ``tvsr_apb`` are
now one packed vector, whose bits synthesis names as the RTL does.

Not run: flat timing of the top with the tiles' netlists, and the top's own clock-latency and
skew script.
