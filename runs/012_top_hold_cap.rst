012: top clock tree stopped by the hold buffer cap
==================================================

Run 012 took the fixes of record 011 on run 008's tile: chains in strips from the north edge, port
buffers beside their pins, the scan enable's hold paths dropped in the flow, and 15 ps of hold margin
in place of 10. Placement was clean, with 200 port buffers moved and 16 chains of about 766 core flops
each. The clock tree came out as in record 010, with every register file clocked 285 to 332 ps from
the port at FF against 329 ps for the registers. Repair after the tree then stopped::

    [INFO RSZ-0046] Found 15218 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9712 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Run 011 had 6,368 endpoints under its 10 ps margin and needed 9,155 buffers. The extra 5 ps brought
in most of the 8,640 delay-line flops, which feed each other directly, and the count ran into the
resizer's default cap of 20% of the instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Hold margin
     - 10 ps
     - 15 ps
   * - Endpoints under the margin after the tree
     - 6,368
     - 15,218
   * - Hold buffers
     - 9,155
     - 9,712, stopped at the cap

The top keeps the common 10 ps margin, and its repair after the tree allows 30% of the instances as
buffers (``flow/scripts/top_post_cts.tcl``), since 9,155 buffers already came close to the cap. What
routing takes from hold is left to repair on the routed database. The run stopped in the clock tree
stage, so nothing after it was run.
