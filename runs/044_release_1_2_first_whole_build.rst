044: first build of release 1.2 as a whole
==========================================

Run 044 built both levels of commit 27b513f at 8 threads from an empty build folder (``make tile-views
top-final``): the delay lines as words, the core copy's and the tile configuration's clock gates, the register
file view at 2.0 mW, the clock tree stage's late-gate move and full private chains, the tile scan output buffers
and the ECO of record 039. It was meant as the release candidate, from which ``runs/signoff.csv`` would be
recorded. The tile's clock tree ruled that out, so the ECO was stopped after its first analysis, the final stage
was run on the routed database before the ECO, and sign-off's power check alone was run on it.

The tile
--------

The tile of this commit drives each gate from the clock port only where a gate's feed held buffers of its own.
With two gates the feeds shared their upper buffers, the pipeline gate kept one level and the configuration
registers came a level early. The tile's view states its flops from 158.3 to 227.7 ps at SS, against 170.0 to
199.2 ps in release 1.1::

    timing_type : min_clock_tree_path;  values("158.32129");
    timing_type : max_clock_tree_path;  values("227.74947");

Sign-off's slack, power, placement and routing checks of the tile (``--record``) read 10.67 mW, +11.7 ps of
setup at SS and +11.7 ps of hold at FF, as run 043 did at 4 threads.

The top
-------

::

    cts: trim u_network/gen_line\[3\].u_gate/u_cell at +46.4 ps, moved from u_network/delaybuf_88_clk to clknet_leaf_15_clk
    clock budget: final slow flops 561.7 to 650.8, register files 40.1 ps ahead of the ungated registers, spread 89.2 ps
    clock budget: final fast flops 374.8 to 443.4, register files 20.3 ps ahead of the ungated registers, spread 68.6 ps
    eco: latest clock arrival 607.5 ps at the slow corner
    eco: 8 register file units clocked later by 11 swaps, floor 527.5 ps
    clock budget: trimmed slow flops 513.6 to 603.5, register files 35.4 ps ahead of the ungated registers, spread 89.9 ps
    clock budget: trimmed fast flops 342.4 to 410.7, register files 22.3 ps ahead of the ungated registers, spread 68.3 ps

The tile's 69 ps span carries straight into the top: its latest flops set the latest sink (607.5 ps at SS on
the ECO's reading, past the specification's 600 ps) and its earliest ones much of the spread. With the full
private chains the register files lead the ungated registers by 20.3 ps at FF at the clock tree stage (run 042:
9.9 ps), and the stage's hold buffers fell to 9,836 (run 042: 12,732). Global route added 2,223 and ended with 0
overflow, and detailed route with 0 violations. The ECO's new guard slowed 8 register file units by 11 swaps,
and its trim logged each unit that it left with the reason (tiles and gated units on RVT buffers already, or
register files near the guard's floor).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037 (release 1.1)
     - Run 042
     - Run 044
   * - Synthesized cells of the top
     - 32,976
     - 34,509
     - 34,570
   * - Spread at SS, FF at the clock tree stage (placed wires)
     - 73.1, 58.2 ps
     - 75.3, 51.1 ps
     - 89.2, 68.6 ps
   * - Register files ahead of the ungated registers at FF (clock tree stage)
     - 19.2 ps
     - 9.9 ps
     - 20.3 ps
   * - Hold buffers at the clock tree stage, global route
     - 10,219, 1,737
     - 12,732, 2,071
     - 9,836, 2,223
   * - Latest sink, spread at SS after the ECO's trim (views)
     - 563.2, 88.1 ps
     - 586.9, 78.1 ps
     - 603.5, 89.9 ps
   * - Worst setup, hold before the ECO (views)
     - +42.5, -19.6 ps
     - +42.9, -8.1 ps
     - +45.0, -20.3 ps

Power
-----

Sign-off's power check on the final stage's database (routed, before the ECO)::

    total 54.55 mW on the run test=workload, mode func, corner TT
    note: the power of fakeregfile_128x64, tvsr_tile is only what Liberty and power.macro_mw state, if anything
    figures: power_mw=54.552 ... leakage_power_mw=0.137 clock_power_mw=8.767 macro_power_mw=36.361

The check did not count the tiles with their own run's figure here, as it did in runs 037 and 042. The tile's
report beside it came from a run of four checks (``--record --only``), not from a whole sign-off, and that is
the likely reason, which was not confirmed. The figure therefore holds the top's own cells and the register
files at 2.0 mW each. With the tile's own power check (10.67 mW, above) the eight tiles add 85.35 mW, which
gives 139.9 mW for the top. The top's own cells read 18.19 mW (run 042: 21.10 mW with the register file view's
2.32 mW of leakage, which this build no longer counts). The breakdown script stops on this build, because
its macro group no longer matches the report, so no split by unit was made.

Fix
---

The tile's clock tree stage now joins every gate to the clock port, takes out the buffers left driving nothing,
delays the configuration gate to the pipeline gate's registers and takes delay buffers off the free branch only
while its registers come late (commit 0cbfdbb, run 045).

Not run: the ECO's hold passes, the slope repair, sign-off other than power, the own checks.
