041: delay lines as words, first build of the top
==================================================

Run 041 built the top of commit d0432b1 (the delay lines as words of eight samples, section Positions and ticks
of the specification) through the clock tree stage and into global route, on release 1.1's tile (a copy of run
037's tile build, whose inputs the change leaves as they were), at 8 threads. It was stopped in global route's
hold repair once the clock tree stage had shown what it decided. Nothing was signed off.

Synthesis gave 34,509 cells for the top (release 1.1: 32,976) and 39,934 um2 of cell area. The network holds
8,640 word flops, 560 collect flops, 80 entry flops and an 8-bit phase, behind 8 line gates and 7 collect gates.

Clock tree stage
----------------

The tree builder put the whole tree about 30 ps later than in run 037, and three delay-line gates 40 ps later
than their neighbours. None of the three had a buffer that clocked it alone, so the trim had nothing to take off::

    cts: trim round 1, units from 556.1 to 670.1 ps at SS, target 610.4 ps
    cts: trimmed gated           25 units from 605.6 to 647.0 ps at SS
    clock budget: trimmed slow flops 573.2 to 648.5, register files 28.1 ps ahead of the ungated registers, spread 85.3 ps
    clock budget: trimmed fast flops 377.7 to 444.1, register files 13.9 ps ahead of the ungated registers, spread 76.5 ps
    [INFO RSZ-0032] Inserted 12863 hold buffers.

A read of the units on the clock tree database (each gate's clock pin and the registers behind it, at SS on the
placed wires) showed the cause. In run 037 the builder hung the line gates early in the tree (clock pins at 370
to 420 ps) over deep trees of their own (153 to 211 ps). In run 041 it hung them later (454 to 495 ps) over
shallower trees (134 to 160 ps), and the gates of lines 1, 2 and 4 sat on leaves 40 ps later than the others::

    run 037  u_network/gen_line[4].u_gate  pin 369.6  registers 560.7 to 600.8  chain 0
    run 041  u_network/gen_line[4].u_gate  pin 494.7  registers 645.6 to 648.5  chain 0
    run 041  u_network/gen_line[7].u_gate  pin 454.0  registers 613.2 to 618.9  chain 1

Fix
---

The clock tree stage now moves a late gate or tile with no delay buffer of its own up one level, onto the input
net of the buffer that drives it (commit 8c3a228). Run 042 took that change.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placed wires
     - Run 037 (release 1.1)
     - Run 041
   * - Spread at SS, FF
     - 73.1, 58.2 ps
     - 85.3, 76.5 ps
   * - Latest flop at SS
     - 609.3 ps
     - 648.5 ps
   * - Register files ahead of the ungated registers at SS, FF
     - 43.8, 19.2 ps
     - 28.1, 13.9 ps
   * - Hold buffers of the stage
     - 10,219
     - 12,863
   * - Synthesized cells of the top
     - 32,976
     - 34,509

Not checked: routing, the ECO, power and sign-off. Global route had reached +9.6 ps of its 10 ps hold margin
with 1,992 buffers when it was stopped.
