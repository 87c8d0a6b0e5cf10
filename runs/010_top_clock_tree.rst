010: top clock tree with the register files on the register tree
=================================================================

The tree builder puts the tiles, the register files and the 18 pipeline clock gates on one macro
tree, and balances the register tree against it with delay buffers. Every arrival therefore
follows the latest macro sink, which is a tile's clock pin plus the insertion delay that its view
states. On run 005's placement with run 004's tile view (223 to 300 ps inside the tile), the stock
tree put the top's registers 630 to 698 ps from the corner at SS, with ten delay buffers ahead of
the register tree's root::

    [INFO CTS-0011]  Clock net "clk" for macros has 26 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2331 sinks.
    [INFO CTS-0036]  inserted 45 delay buffers

With the routed tile's view of run 007 (136 to 153 ps inside the tile), the same tree came to 445
to 578 ps, because the tile sets the balance. The tiles' own flops then lie at about 460 to 520 ps.

.. list-table::
   :header-rows: 1

   * - Sinks at SS, placement parasitics
     - Run 004's tile view
     - Run 007's tile view
   * - top registers (2,490)
     - 629 to 698 ps
     - 461 to 578 ps
   * - delay-line registers (8,650)
     - 616 to 672 ps
     - 445 to 533 ps
   * - tile clock pins (8)
     - 319 to 350 ps
     - 323 to 367 ps
   * - delay buffers
     - 45
     - 20

Register files
--------------

The hook ahead of the tree (``flow/scripts/top_pre_cts.tcl``) takes the register files' clock
pins off the clock net. The hook after it (``flow/scripts/top_post_cts.tcl``) makes every register
that drives a register file input RVT (1,131 of them), gives each register file a BUFx12f beside
its clock pins and hangs that buffer on a buffer of the register tree. The tap is chosen so that
the register file is clocked 40 ps ahead of the mean register arrival at FF.

The first try took taps among leaf buffers only. It counted the gated branches' leaves as register
tree and refused every upper buffer, because the tree's dummy loads have no output net. The register
files then came 9 to 74 ps after the registers at FF instead of ahead of them, and hold repair gave
up::

    cts: registers at 420.1 ps at the fast corner, register file clocks planned at 380.1 ps
    cts: gen_stage\[4\].u_est_buf/u_even/u_macro clocked at 493.6 ps at the fast corner
    [INFO RSZ-0032] Inserted 11495 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Taps are now the buffers that the clock port reaches through buffers alone, so no clock gate lies
behind them, and dummy loads count as part of the register tree. Each register file tries up to
six taps within 200 um in order of the estimated arrival, keeps the first that lands within 8 ps
of the plan once measured, and a second pass redoes those that later taps pushed away::

    cts: 212 taps on the register tree
    cts: registers at 331.3 ps at the fast corner, register file clocks planned at 291.3 ps
    cts: gen_stage\[6\].u_est_buf/u_even/u_macro clocked at 281.9 ps at the fast corner
    cts: gen_stage\[6\].u_est_buf/u_odd/u_macro clocked at 312.1 ps at the fast corner

All 18 register files landed between 281.9 and 312.1 ps, a lead of 19 to 49 ps. Repair after the
tree added 9,155 hold buffers (0.9% of the area), most of them on scan paths and the scan enable,
and 1,331 more at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Run 011
   * - Register file clocks at FF against the registers' mean
     - 9 to 74 ps late
     - 19 to 49 ps early
   * - Hold buffers after the tree
     - over 11,495 (stopped)
     - 9,155
   * - Clock tree stage time (6 threads)
     - 2 min 33 s to the stop
     - 23 min 9 s

Measuring each tap reads the timing again, which takes 15 of the stage's 23 minutes.

Not done: the trunk from the corner runs on the tree builder's own buffers and rules, not the
planned double-width M7 and M6 trunk, and no non-default rule is assigned beyond the builder's own
on the root nets.
