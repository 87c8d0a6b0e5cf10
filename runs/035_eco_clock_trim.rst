035: the second attempt, a clock trim on the extracted wires and hold repair with setup room
============================================================================================

Run 034 missed release 1.1's margins in two places (record 034). The spread grew from 80.8 ps on placed wires to
94.5 ps at SS on the extracted ones, because the groups of the tree did not move alike, and the ECO's first hold
pass, run with no setup margin, took the worst setup from +44.1 to +3.05 ps. The second attempt changes the
ECO alone:

- After the ECO's own register file and leaf guards, the clock is trimmed again on the extracted wires with the
  clock tree stage's units (tiles, register files, gated trees, the ungated tree): up to three threshold swaps
  a unit on the buffers that clock it alone, toward the median of all units, and one swap for each leaf of a
  register tree more than 12 ps off that median. A swap keeps every wire. A slower twin is used only where the
  registers or macro inputs behind it keep 5 ps of hold at FF, and a faster one only where they keep 20 ps of
  setup at SS. The procedures that name the units moved from the clock tree stage's script into
  ``flow/scripts/clock_budget.tcl``, which both stages read.
- The first hold pass keeps 30 ps of setup (``ECO_HOLD_SETUP_MARGIN``).

It was judged on a copy of run 034's routed database before its ECO (``5_3_fillcell.odb``), with the ECO
script run through the flow's ``run`` target at 4 threads, beside run 034's sign-off.

Result
------

The clock trim made 12 unit swaps and 373 leaf swaps::

    eco: clock trim round 1, units from 481.2 to 560.1 ps at SS, target 511.2 ps
    eco: clock trim gen_stage\[3\].u_est_buf/u_even/u_macro at +46.5 ps, trim_delaybuf_21 made BUFx24_ASAP7_75t_SL
    eco: clock trim ungated at +10.4 ps, delaybuf_102_clk made BUFx24_ASAP7_75t_SL
    eco: 12 unit swaps and 373 leaf swaps in the clock trim
    clock budget: trimmed slow flops 473.6 to 542.7, register files 39.3 ps ahead of the ungated registers, spread 90.0 ps
    clock budget: trimmed fast flops 306.1 to 377.4, register files 25.6 ps ahead of the ungated registers, spread 75.5 ps

The data swaps that follow left setup at +36.40 ps and hold at -14.69 ps, against +32.29 and -15.92 ps in run
034. The first hold pass then brought hold to its 8 ps margin while keeping 30 ps of setup::

    eco: pass 1, hold slack -14.69 ps, inserting buffers
    [INFO RSZ-0046] Found 38 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   8.002 |   0.000 | u_sched/buffer_read_address[20]$_DFFE_PP_/SI

The reroute that follows was killed by the kernel's out-of-memory killer at 28.7 GB, with run 034's sign-off
running beside it::

    Out of memory: Killed process 884 (openroad.bin) total-vm:29212264kB, anon-rss:28747196kB

So the figures after the reroute, the second pass, sign-off and flat timing were not read. Run 034's sign-off
went on.

What is left
------------

- The spread after the trim, 90.0 ps at SS on the views, is at the target with no margin. It is set by a register
  file 39 to 51 ps ahead of the ungated registers at one end and the tiles' latest flops at the other. Units
  that share their last clock buffer with a neighbour can't be moved alone. A smaller lead costs more hold
  buffers at the register file inputs.
- The attempt needs a whole ``make signoff`` to be judged. An ECO beside another run's sign-off needs more
  memory than this machine's 47 GB.
