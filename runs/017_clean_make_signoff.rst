017: make signoff from a clean checkout
=======================================

Run 017 is ``make signoff`` in a fresh clone of commit ``ee1c74c`` with an empty build folder, the first run
to build both levels from nothing in one command. It was the first top built on the tile views with their
wires (record 016). It ran at 8 threads beside run 016's sign-off and own checks. The tile's sign-off ended
40 min after the start, and the top's GDS was written 2 h 50 min after it.

The tile
--------

The tile's flow, views and sign-off gave SIGNOFF PASS (26 checks), as in run 013::

    SIGNOFF PASS tvsr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top
-------

With the tiles' clock tree now stated at 197 ps at SS, the tree builder's latency balancing delayed the
ungated register tree by five buffers at its root to meet the tiles' flops. The gated trees, which hang on the
macro tree behind their clock gates, were not delayed with it. At FF, when the tree was built:

.. list-table::
   :header-rows: 1

   * - Sinks (FF, after the tree)
     - Run 015, old views
     - Run 017, views with wires
   * - gated registers (network, feeder)
     - 285.7 to 345.7 ps
     - 326.9 to 369.5 ps
   * - ungated registers
     - 322.0 to 393.3 ps
     - 395.7 to 483.0 ps
   * - register files (plan: mean less 40 ps)
     - 272.1 to 313.4 ps
     - 313.4 to 391.9 ps
   * - tiles' clock pins
     - 210.9 to 239.4 ps
     - 230.4 to 258.1 ps

Repair after the tree stopped at -112.6 ps of hold with 721 buffers, on scan hops from the network's gated
registers to the scheduler's ungated ones (``u_sched/input_fill[10]`` clocked at 491.1 ps, its driver at
317.8 ps). Repair after global routing cleared it with 1,890 more buffers (+2.6 ps). Detailed routing ended
clean in 43 min at 23 GB. The ECO found no slope over 300 ps, made 76 cells RVT and needed no new route::

    eco: round 1, 78 endpoints short of the margin, 75 cells made RVT
    worst slack max -14.59
    worst slack min 0.08

The top's sign-off in the run read commit ``ee1c74c``'s pending list, which still held run 015's rows for
routing, DRC and LVS. Those checks now pass, so their rows failed as rows with nothing under them. Beside them,
two real misses::

    fail setup/func/SS: -0.012336 ns (at least 0), scan_in[6] to gen_stage[4].u_est_buf/write_odd_q[50]$_DFF_P_/SI; 3 of 29150 endpoints miss
    fail port_skew/func/SS/clk: 0.090187 ns (at most 0.05), gen_stage[4].u_est_buf/write_address_q[1]$_DFF_P_/CLK at 0.5781, mean 0.488

The run's verdict::

    SIGNOFF FAIL tvsr_top (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: clocks, record

The same database was judged again with the sign-off configuration of commit ``bbdca0c``, whose pending list
names these two misses and no longer holds the cleared rows (017b, ``--record``, 43 min at ``-j 8``)::

    SIGNOFF OPEN tvsr_top (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures replaced run 016's in ``runs/signoff.csv``, since they are what the flow now rebuilds: setup
-12.3 ps, hold +0.1 ps, cell area 8,122 um2 (7,816 in run 016), power 165.2 mW.

Own checks
----------

``make own-checks`` in the run failed its clock tree and flat timing checks on missing files: they looked for
``slow.spef`` and ``fast.spef`` where sign-off writes ``SS.spef`` and ``FF.spef`` (fixed in ``d8565e0``). The
two checks were run again with the fixed scripts on the run's outputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 016
     - Run 017
   * - own-clock-tree, latest arrival at SS (limit 600 ps)
     - 543.5 ps
     - 630.3 ps (``u_sched/advance_seq``)
   * - own-clock-tree, spread at SS and FF (limit 100 ps)
     - 173.8 and 121.6 ps
     - 226.0 and 163.0 ps
   * - own-flat-timing, views against flat, setup into and out of the tiles (limit 10 ps)
     - 61.2 to 70.5 ps, 3.4 to 4.1 ps
     - 32.8 to 35.4 ps, 4.4 to 4.7 ps
   * - own-flat-timing, hold into and out of the tiles
     - 10.3 to 21.0 ps, 14.7 to 27.2 ps
     - 8.2 to 15.3 ps, 14.9 to 22.4 ps
   * - flat hold at FF, worst
     - -7.6 ps
     - -1.9 ps

The reset, scan, threshold and floorplan checks passed in the run, and ``make handoff`` wrote the views of
both levels. The whole command took 3 h 46 min and ended::

    FAIL make signoff: signoff-top own-checks

Against run 016, the correct views cost the top 65 ps of mean clock latency at SS, 30 ps of insertion delay
over the limit, and 52 ps more spread. The next top needs the tiles' clock pins, and the gated trees, placed
on the tree by the flow rather than by the tree builder's balancing.
