019: the top's clock tree balanced by branch (clock tree stage and global route)
==============================================================================

Run 017, the first top built on tile views with their wires, came out with a clock tree 630.3 ps deep at SS
and 226.0 ps of spread, port skew of 90.2 ps and a scan input 12.3 ps short of setup. Run 019 measured the tree
branch by branch on run 017's database and tried the fixes at the clock tree stage alone, on run 017's placement,
in a scratch work folder, with the tile views of run 017. ``flow/scripts/clock_groups.tcl`` (``make
top-clock-groups``) gives the arrival of each branch, midway between early and late as the port budgets count it.

Cause
-----

On run 017's clock tree stage, at SS, every gated branch lay between 513 and 555 ps and the tiles' flops
between 492 and 555 ps (pin and the view's insertion delay), but the ungated register tree lay between 602 and
696 ps. Two things made it late.

- The tree builder's latency balancing put five delay buffers (``delaybuf_21_clk`` to ``delaybuf_25_clk``,
  136 ps) ahead of the ungated tree, to meet the tiles' flops by its own estimate.
- The post-tree script hung each register file's clock buffer on a tap of the ungated tree with the wire from
  the tap to the macro, 51 to 199 um of it, and the taps that arrived early enough were the tree's root and
  first two levels. Those wires slowed the whole tree by about 90 ps at SS after the balancing had been done.

The scan input miss follows from it. ``scan_in[6]``'s first flop is on the late ungated tree, so hold at FF
needed ten hold buffers on the input, and those left it 12.3 ps short of setup at SS.

::

    wire4356/Y (BUFx16f_ASAP7_75t_SL)        127.4
    delaybuf_21_clk ... delaybuf_25_clk       263.2
    clkbuf_regs_0_clk/Y                       288.3
    clkbuf_0_clk_regs/Y                       316.3
    clkbuf_1_1_0_clk_regs/Y                   397.8    (two register files hung here, 187 and 199 um away)
    ...
    gen_stage[4].u_est_buf/write_address_q[1]/CLK   695.8

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - Variant
     - Ungated tree at SS (ps)
     - Gated trees at SS (ps)
     - Register files at FF (ps)
     - After repair at the tree
   * - run 017 (stock tree, register files hung on taps)
     - 602.3 to 695.8
     - 513.3 to 555.1
     - 313.4 to 391.9 (plan 305.1)
     - setup +1.3, hold -112.6 (721 hold buffers)
   * - A: stock tree alone, register files not hung
     - 514.3 to 588.0
     - 510.1 to 552.4
     - not hung
     - not repaired
   * - A with one delay buffer taken off
     - 490.9 to 564.6
     - 510.1 to 552.4
     - not hung
     - not repaired
   * - B: leaf clusters of 20 um instead of 50 um
     - 492.2 to 599.3
     - 481.9 to 562.4
     - not hung
     - not repaired
   * - C: delay buffers off while the ungated tree ends later, launch buffers at the taps, lead 40 ps
     - 477.3 to 546.8
     - 513.3 to 555.1
     - 297.8 to 333.9 (plan 299.8)
     - setup +4.3, hold +6.9 (6,622 hold buffers)
   * - D: as C with a lead of 30 ps
     - 473.8 to 548.3
     - 513.3 to 555.1
     - 307.0 to 331.3 (plan 309.8)
     - setup +4.7, hold +6.9 (7,465 hold buffers)

The smaller leaf clusters of variant B widened the ungated tree, and were dropped. Variant C takes the tree
builder's delay buffers off the ungated tree one at a time while its latest register is later than the
latest gated one (two came off), and gives each register file a launch buffer that stands beside its tap and
drives the long wire, so that the tap sees one more input. Its stage took 12 minutes instead of 33, and global
route after it had no overflow, setup +19.0 ps at SS and hold -5.3 ps at FF before the ECO (triage script, one
corner loaded), with 42,130 cells.

With 40 ps of lead the register files were the earliest sinks, at 458.2 ps at SS, 97 ps ahead of the latest
gated register. Variant D gives them 30 ps, which still covers their 50 ps of hold and 10 ps of uncertainty
behind an RVT driver, and brings the spread of the branches' arrivals to 81 ps at SS. It cost 843 more hold
buffers, all on delay-line hops like the rest: no hold buffer drives a register file input in C or D. The port
registers stayed within 38 ps of the registers' mean at SS and FF in both.

Variant D is adopted (commits f68c12b and b6ca1c1). The figures above are the branches' arrivals on placement
parasitics, without the 5% derate that the project's clock tree check applies, so the routed figures of the
full run (record 020) decide insertion delay, spread and port skew.
