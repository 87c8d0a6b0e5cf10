004: tile through the clock tree
================================

The tile was synthesized, placed and given its clock tree with the scan enable handled as in record
003. The tree was built with clock wires estimated on M5, and the constraints were read again after
it, so that port delays count from the registers' mean clock arrival. Setup and hold were then
repaired with 10 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After the tree and repair
   * - WNS
     - +127.5 ps
     - -12.4 ps
   * - Failing endpoints
     - 0
     - 1
   * - Worst hold
     - +2.8 ps (ideal clock)
     - +3.9 ps
   * - Cells
     - 23,746
     - 25,327 (1,202 hold buffers)
   * - Cell area
     - 3,336 um2
     - 3,540 um2 (51.7% of the core)
   * - SLVT share
     - 25.9%
     - 24.6%

Synthesis through the tree and the three views took 4 min 46 s at 6 threads.

The one failing endpoint is the pipeline clock gate's enable, which ``ctl_advance`` reaches through
an input buffer and the OR with the reset (``pipe_enable`` in ``tvsr_tile``)::

     600.0  921.4 ^ input external delay
      33.6  996.8 ^ _1716_/Y (NAND2x2_ASAP7_75t_SL)
      10.0 1006.9 ^ u_pipe_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)
      23.6 1098.5 ^ clkbuf_1_0__f_clk/Y (BUFx24_ASAP7_75t_L)
     -74.1  994.5   library setup time
             -12.4   slack (VIOLATED)

The port delay counts from the registers' mean clock arrival (321 ps), but the gate is clocked near
the root (98 ps), so this port path has 223 ps less than any other. The clock gates were taken off
the list of cells that repair may not use, so that repair can size the gate, and the path stayed at
-12.4 ps. A lasting fix is in the RTL: let the tile register an advance that arrives one cycle
earlier and drive the gate from that register, so that no port reaches the gate.

The tree's insertion delay is 242 to 346 ps (104 ps of skew), 43 ps of it in the port's driving
cell. That is above the 250 ps the tile may take, so the tree still needs work (buffer choice,
clustering, and the gated branch's balance). The flow's own report after repair read +0.65 ps on
the same path, because with both corners loaded it picks another reference register.

A clean rebuild of the same RTL through placement and the floorplan check (``make tile-place
tile-check``) took 3 min 37 s at 6 threads, which is the tile's share of a CI run.
