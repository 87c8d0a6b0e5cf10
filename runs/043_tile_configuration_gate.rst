043: the tile with its configuration registers behind a clock gate
===================================================================

Record 038 found each tile's 199 configuration registers clocked on every cycle by the tile's free branch, with
28 BUFx24 of their own, at 0.61 mW of the tile's 11.23 mW, although they change only in a copy. Commit ced9650
puts the 181 registers that the configuration bus writes behind a second clock gate, ``u_config_gate``, which
opens on ``cfg_write``. Run 043 built the tile of that commit alone (``make tile-views`` at 4 threads) and ran
sign-off's slack, power, placement and routing checks on it.

First build
-----------

The tile's clock tree stage drives each clock gate straight from the clock port and takes as many delay buffers
off the free branch as it removed from the gates' feeds. With two gates, the feeds shared delay buffers with the
free branch's list, and the stage removed one twice::

    cts: 4 buffers feed the clock gates: clkbuf_1_1__f_clk delaybuf_1_clk delaybuf_0_clk clkbuf_1_0__f_clk
    cts: 4 delay buffers removed: delaybuf_0_clk delaybuf_1_clk delaybuf_2_clk delaybuf_3_clk
    rsz::UnbufferMove::canRemoveBuffer(sta::Instance*, bool) ... Assertion '__n < this->size()' failed.

The feeds run in parallel, so the free branch lost only the longest feed's delay. The stage now takes off as many
delay buffers as the longest feed held, and never a feed's own (commit 27b513f)::

    cts: 4 buffers feed the clock gates, at most 3 a gate: clkbuf_1_1__f_clk delaybuf_1_clk delaybuf_0_clk clkbuf_1_0__f_clk
    cts: 3 delay buffers removed: delaybuf_2_clk delaybuf_3_clk delaybuf_4_clk

Result
------

Detailed route ended with 0 violations. Sign-off (``--only slack,power,placement,routing``)::

    PASS  power        3 of 3 items passed, 676 s
    figures: ... cell_area_um2=3650.5 wire_length_um=1.0458e+05 power_mw=10.668 ... setup_slack_ns=0.011746 hold_slack_ns=0.011744

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.1 (run 037)
     - Run 043
   * - Power at the workload
     - 11.23 mW
     - 10.67 mW
   * - Clock, sequential, combinational
     - 3.84, 4.56, 2.83 mW
     - 3.51, 4.33, 2.83 mW
   * - Setup at SS, hold at FF (sign-off)
     - +13.3, +10.4 ps
     - +11.7, +11.7 ps
   * - Cell area, wire
     - 3,635.7 um2, 104,966 um
     - 3,650.5 um2, 104,582 um
   * - Hold buffers at the clock tree stage, global route
     - 2,370, 137
     - 2,549, 114

The tile saves 0.56 mW, and the eight save 4.5 mW at the top. Both margins stay above the 10 ps that the tile
keeps. Not run on this build: the tile's other sign-off checks, the views' comparison with flat timing, and the
top on these views (run 044 builds both).
