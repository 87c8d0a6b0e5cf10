036: the third attempt, register files trimmed by clock net
===========================================================

The register files set the early end of the spread in every run of the release 1.1 work. At run 034's clock tree
stage they spanned 41 ps at SS (524.1 to 565.5 ps on the placed wires) while the tiles spanned 15 ps, and on the
routed database the earliest sink was a register file that the ECO could not move::

    cts: trimmed register_file   18 units from 569.2 to 623.5 ps at SS
    cts: trimmed tile             8 units from 574.3 to 589.6 ps at SS
    eco: gen_stage[2].u_est_buf/u_odd/u_macro clocked at 455.4 ps shares its clock buffer, kept

Cause
-----

The trim took each register file as a unit of its own, and walked up from its ``wclk`` pin to the buffers that
clock it alone. Where the even and odd register files of one estimate buffer hang on one net, no buffer clocks
either of them alone, so neither could be moved by a swap. A read of the nets of run 034's clock tree database
also showed that ``rclk`` and ``wclk`` of one macro were not always on one net:

- The tree builder takes the two pins as separate sinks. It put the read clock of ``gen_stage[0]`` even on the
  net of ``gen_stage[1]`` even.
- Where a unit's chain was empty, the trim's delay buffer was put ahead of the ``wclk`` pin alone, and the read
  clock stayed behind (``trim_delaybuf_21`` at ``gen_stage[3]`` even, ``trim_delaybuf_22`` at ``gen_stage[5]``
  odd, each a whole BUFx24 apart).

Fix
---

The clock tree stage first moves each read clock to its write clock's net. Register files that share a net then
form one unit, whose arrival is the mean of their ``wclk`` pins plus the lead, and whose private chain ignores
the unit's own pins. Where a unit's chain is empty, a delay buffer is put ahead of every clock pin of the unit. The
routed ECO's trim reads the same units. The procedures are in ``flow/scripts/clock_budget.tcl`` and
``flow/scripts/top_post_cts.tcl``.

Trial
-----

The clock tree stage was run on copies of run 034's placed database (``3_place.odb``, the same as a clean build
of the present flow gives up to that stage) with the flow's ``do-cts`` target at 4 threads, once with the
committed scripts of c12166a and once with the change. The first reproduced run 034's stage exactly at 4
threads. The change's log::

    cts: 3 read clocks joined to their write clock
    cts: trim round 1, units from 548.0 to 618.5 ps at SS, target 581.5 ps
    cts: trim gen_stage\[5\].u_est_buf/u_even/u_macro + gen_stage\[5\].u_est_buf/u_odd/u_macro at -4.3 ps, gen_stage\[5\].u_est_buf/delaybuf_19_clk made BUFx24_ASAP7_75t_R
    cts: trimmed register_file   14 units from 582.0 to 601.9 ps at SS
    clock budget: trimmed slow register_files     18    536.2   543.9   558.5
    clock budget: trimmed slow flops 552.9 to 609.3, register files 43.8 ps ahead of the ungated registers, spread 73.1 ps
    clock budget: trimmed fast flops 360.0 to 414.1, register files 19.2 ps ahead of the ungated registers, spread 58.2 ps

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placed wires
     - Run 034 (c12166a, 4 threads)
     - Register files by clock net
   * - Spread at SS, FF
     - 80.8, 62.3 ps
     - 73.1, 58.2 ps
   * - Register files at SS
     - 524.1 to 565.5 ps
     - 536.2 to 558.5 ps
   * - Register files ahead of the ungated registers at SS, FF
     - 40.7, 20.1 ps
     - 43.8, 19.2 ps
   * - Trim changes (units), leaves trimmed
     - 25, 74
     - 40, 74
   * - Hold buffers of the stage
     - 10,495
     - 10,219
   * - Worst setup at the stage (``scan_in`` port path)
     - -22.44 ps
     - -22.82 ps
   * - Tile clock pin slew at SS
     - 18.9 to 24.4 ps
     - 18.5 to 24.4 ps

The median of the units moved up by 4.6 ps, because the register files now count as 14 units instead of 18, so
more tiles received a delay buffer in the first round. Every unit stays within its bound of one delay buffer and
three swaps.

Global routing of the change's database (the flow's ``do-grt`` target, 4 threads) ended without overflow
(``Total 8456062 556427 6.58% 0 / 0 / 0``). Its hold repair added 1,737 buffers against run 034's 1,902, and the
worst setup on the router's parasitics stayed on the same scan hop (-81.3 against -81.7 ps, into
``gen_stage[5].u_est_buf/write_even_q[52]``), as in every top run before the routed extraction.

What is open
------------

The extracted wires moved the groups 60 to 82 ps apart from the placed estimate in run 034 (record 034), so the
placed figure alone does not decide the routed spread. The change went into the release run that followed it
(record 037), which is where its routed and flat figures are read.
