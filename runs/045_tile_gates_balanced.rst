045: the tile's two clock gates balanced
========================================

Run 044's tile drove each clock gate from the clock port only where the gate's feed held buffers of its own, so
with two gates its flops spread from 158.3 to 227.7 ps at SS (record 044). Commit 0cbfdbb rewrites the tile's
clock tree stage: every gate's clock pin joins the port's net and the buffers left driving nothing are taken
out, a smaller gate gets delay buffers ahead of its clock pin until its registers' mean arrival lies within
10 ps of the pipeline gate's, and the free branch loses delay buffers only while its registers come more than
10 ps late. Run 045 built the tile of that commit from run 044's placed tile, the clock tree stage at 2 threads
and the rest at 4, and ran sign-off's slack, power, placement and routing checks on it.

The first version of the rewrite edited the database directly and then called the resizer's
``remove_buffers``, which stopped with ``[ERROR EST-0104] inconsistent parasitics state``. The free branch's
delay buffers are now taken out the same way as the feeds. A version that took off as many free-branch delay
buffers as the longest feed held left the free registers 68 ps early (194 against 263 ps on the placed wires),
so the branch is now trimmed by its arrival::

    cts: 2 clock gates on the clock port, 5 feed buffers removed: clkbuf_1_0__f_clk clkbuf_1_1__f_clk delaybuf_1_clk delaybuf_0_clk clkbuf_0_clk
    cts: u_config_gate/u_cell at -52.4 ps against u_pipe_gate/u_cell, gate_delaybuf_0 put on
    cts: u_config_gate/u_cell registers at -6.3 ps against u_pipe_gate/u_cell
    cts: 2 delay buffers taken off the free branch (delaybuf_2_clk delaybuf_3_clk), its registers at +0.5 ps against u_pipe_gate/u_cell

A separate OpenSTA session on the clock tree database (slow corner alone, placed wires) read the pipeline
registers at 256 to 272 ps, the configuration registers at 249 to 263 ps and the free registers at 244 ps.

Sign-off then read +9.3 ps of setup at SS, on ``rst_n`` into ``valid_delay[2]``, below the 10 ps that a changed
tile keeps. The tile's repair aimed at no setup margin. With ``SETUP_SLACK_MARGIN`` at 15 ps (commit of this
record) global route's repair found 16 endpoints under 15 ps and resized one gate, and the rebuilt tile read
+36.4 ps.

.. list-table::
   :header-rows: 1

   * - Tile
     - Run 037 (release 1.1)
     - Run 044
     - Run 045, no setup margin
     - Run 045, 15 ps setup margin
   * - Flops after the clock pin at SS (view)
     - 170.0 to 199.2 ps
     - 158.3 to 227.7 ps
     - 169.6 to 203.3 ps
     - 169.7 to 201.0 ps
   * - Setup at SS, hold at FF (sign-off)
     - +13.3, +10.4 ps
     - +11.7, +11.7 ps
     - +9.3, +11.2 ps
     - +36.4, +11.8 ps
   * - Power at the workload
     - 11.23 mW
     - 10.67 mW
     - 10.66 mW
     - 10.66 mW
   * - Cell area
     - 3,635.7 um2
     - 3,650.5 um2
     - 3,643.0 um2
     - 3,643.0 um2

Not run on this tile: the other sign-off checks, the own checks and the top on its views.
