042: delay lines as words and the core copy behind a gate, routed, power measured
==================================================================================

Run 042 built the top of commit 79a389b (delay lines as words of eight samples, and the core copy's staging and
geometry registers behind their own gate) with the clock tree stage of commit 8c3a228 (a late gate moved up one
level), on release 1.1's tile (a copy of run 037's tile build) and release 1.1's register file view, which still
counts the view's leakage. Synthesis to the clock tree stage ran at 4 threads, the rest at 8. It ran release
1.1's ECO scripts. The ECO's second hold pass was killed when the machine ran out of memory, with another top
build and a tile build beside it::

    eco: pass 1, hold slack -3.17 ps, inserting buffers
    eco: pass 2, hold slack 0.00 ps, inserting buffers
    Out of memory: Killed process 13223 (openroad.bin) total-vm:27515372kB, anon-rss:26672496kB

The first pass had written its rerouted database, so the final stage was run on it, and sign-off's power check
alone (``--only power``) on the result. The database lacks the second hold pass and the slope repair, so its
timing was not signed off, and the figures below other than power are the flow's own.

Power
-----

::

    PASS  power        3 of 3 items passed
    figures: power_mw=146.91

``make power-breakdown`` on the build (``flow/scripts/power_breakdown.py``) splits it as below. The tiles count
89.81 mW and the register files 38.68 mW as in run 037, so the whole change is in the top's own cells, 39.97 mW
to 21.10 mW.

.. list-table::
   :header-rows: 1

   * - Top, at the workload
     - Run 037 (release 1.1)
     - Run 042
   * - Total
     - 165.78 mW
     - 146.91 mW
   * - Top's own cells and wires (with the register files' view leakage and read nets)
     - 39.97 mW
     - 21.10 mW
   * - Clock, sequential, combinational groups
     - 17.32, 16.23, 3.74 mW
     - 8.86, 5.90, 3.66 mW
   * - Delay lines: registers and logic, clock, hold buffers
     - 11.71, 8.60, 0.57 mW
     - 1.99, 1.48, 0.13 mW
   * - Delay lines, total
     - 20.88 mW
     - 3.61 mW (17% of 1.1's)
   * - Core copy, staging registers
     - 1.11 mW
     - 0.01 mW
   * - Ungated register tree, trunk and root
     - 5.07, 0.77 mW
     - 3.61, 0.86 mW
   * - Cells of the top after routing
     - 46,387
     - 50,967

The delay lines' figure counts each line's word registers and gate (0.09 mW for line 0 to 0.63 mW for line 7)
and the shared entry, collect and phase registers with their eight gates (0.72 mW). The tap selects sit in the
network's other logic (0.54 mW against 0.47 mW in 1.1).

Clock tree and hold
-------------------

::

    clock budget: final slow flops 565.8 to 634.2, register files 31.2 ps ahead of the ungated registers, spread 75.3 ps
    clock budget: final fast flops 380.8 to 429.4, register files 9.9 ps ahead of the ungated registers, spread 51.1 ps
    eco: latest clock arrival 586.9 ps at the slow corner
    clock budget: trimmed slow flops 520.6 to 586.9, register files 36.6 ps ahead of the ungated registers, spread 78.1 ps
    clock budget: trimmed fast flops 347.2 to 395.4, register files 15.9 ps ahead of the ungated registers, spread 51.4 ps

The spread after the ECO's trim on the extracted wires is 78.1 ps at SS and 51.4 ps at FF (run 037: 88.1 and
81.8 ps), but the latest sink comes 23.7 ps later (586.9 against 563.2 ps), a tile flop behind a tile clock pin
that the whole tree reaches later. The tree builder put every group about 25 ps later than in run 037, and the
cause was not found. On flat timing release 1.1 read 3.9 ps below the ECO's figure, so this build would land
near 583 ps, inside the specification's 600 ps but past release 1.1's 580 ps.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Run 037
     - Run 042
   * - Clock tree stage, of them the delay lines
     - 10,219, 4,001
     - 12,732, 4,392
   * - Global route, of them the delay lines
     - 1,737, 963
     - 2,071, 1,120
   * - Estimate buffers, final
     - 4,218
     - 5,588
   * - In the final database
     - 12,043
     - 14,815

The register files lead the ungated registers by 9.9 ps at FF at the clock tree stage (run 037: 19.2 ps), so
their inputs took 1,370 more hold buffers than in run 037. The delay lines took about as many as before, since
every word still hops flop to flop.

Global route ended with 0 overflow and detailed route with 0 violations. Before the ECO the worst setup was
+42.87 ps and the worst hold -8.11 ps on the views.

Not run: sign-off other than power, the own checks, the ECO's second pass and slope repair.
