034: release 1.1 candidate, make signoff of the clock tree balanced at build
============================================================================

Run 034 is ``make signoff`` in a fresh clone of commit 6669d84 with an empty build folder, at 8 threads,
started at 13:14. It differs from release 1.0 (commit 142d4c8, run 032) in the top's clock tree stage
(record 033), in the ECO's hold margin and floor (8 and 6 ps, from 5 and 3 ps) and in the ECO's spread guard
(90 ps with a margin of 10 ps, from 100 and 20 ps). The RTL is that of the freeze (5f9fbdd). Release 1.0's
figures were reproduced first by a clean rebuild of commit a885c01 to its routed database (``make top-route``,
8 threads, started at 12:09), which is the "release 1.0" column below where run 032 kept no database.

Clock tree stage
----------------

The stage reproduced variant E of record 033 exactly at 8 threads (25 unit changes, 74 leaf swaps)::

    cts: trim round 1, units from 548.0 to 618.5 ps at SS, target 576.9 ps
    cts: trim gen_stage\[1\].u_est_buf/u_odd/u_macro at +29.7 ps, gen_stage\[1\].u_est_buf/u_odd/delaybuf_76_clk taken off
    cts: trim gen_stage\[0\].u_tile at -26.4 ps, trim_delaybuf_1 put on
    cts: trim ungated at +26.1 ps, delaybuf_99_clk taken off
    cts: trimmed register_file   18 units from 569.2 to 623.5 ps at SS
    cts: trimmed tile             8 units from 574.3 to 589.6 ps at SS
    cts: 74 leaves of the ungated tree trimmed
    clock budget: trimmed slow flops 552.8 to 604.9, register files 40.7 ps ahead of the ungated registers, spread 80.8 ps
    clock budget: trimmed fast flops 358.5 to 411.7, register files 20.1 ps ahead of the ungated registers, spread 62.3 ps
    cts: gen_stage\[0\].u_tile clock pin with 20.8 ps of slew

The tile clock pins saw 18.9 to 24.4 ps of slew at SS. Global routing had no overflow (``Total 8456063
557714 6.60% 0 / 0 / 0``) and detailed routing ended with no violation after about 50 min.

Routed tree against the placed estimate
---------------------------------------

The same report on the routed database, with the wires that the ECO extracts, before the ECO::

    clock budget: 5_3_fillcell.odb slow ungated          2330    496.4   519.7   546.9
    clock budget: 5_3_fillcell.odb slow register_files     18    452.4   468.3   494.2
    clock budget: 5_3_fillcell.odb slow tile_flops         16    486.8   513.0   542.7
    clock budget: 5_3_fillcell.odb slow gated            9917    465.1   491.5   528.4
    clock budget: 5_3_fillcell.odb slow flops 465.1 to 546.9, register files 51.3 ps ahead of the ungated registers, spread 94.5 ps
    clock budget: 5_3_fillcell.odb fast flops 290.5 to 362.8, register files 26.4 ps ahead of the ungated registers, spread 74.1 ps

Every group came 60 to 82 ps earlier than the placed estimate at SS, but not by the same amount: the gated
trees by 82 ps, the register files by 71 ps, the tiles by 67 ps and the ungated tree by 60 ps. That moved the
spread from 80.8 to 94.5 ps at SS. The estimate on global routing is no closer. The same report after a global
route of run 034's global routing database, with the router's parasitics, gave 80.6 ps at SS, with every
group 18 to 25 ps later than the placed estimate. The difference lies between the estimates and the extracted
wires, and only the routed database shows it. The trim at the clock tree stage therefore sets the groups to within about
25 ps of each other, and the rest can only be trimmed on the routed database.

A trial on the same routed database (a copy, outside the flow, with ``runs/034_clock_trim_trial.tcl`` run
through the flow's ``run`` target with ``TRIAL_DB=5_3_fillcell.odb``) applied the stage's unit trim with threshold
swaps alone, which keep every wire, and the leaf trim to the gated trees as well, on the extracted wires: 14
unit swaps and 392 leaf swaps took the spread from 94.5 to 90.0 ps at SS and from 81.5 to 74.8 ps at FF
(setup +44.1 to +35.2 ps, hold before repair -11.4 to -8.4 ps on that session's budgets). The register
files, 40 to 51 ps ahead of the ungated registers, and the tiles' latest flops then set both ends.

Setup and hold before the ECO
-----------------------------

.. list-table::
   :header-rows: 1

   * - Before the ECO (the ECO's own reading)
     - Release 1.0 (a885c01 rebuilt)
     - Run 034
   * - Worst setup at SS
     - +21.41 ps
     - +44.09 ps
   * - Worst hold at FF
     - -21.84 ps
     - -18.48 ps
   * - Endpoints under 5 ps of hold
     - 174
     - 291
   * - Hold buffers of the clock tree stage, of global routing
     - 7,382, 1,839
     - 10,495, 1,902

The worst setup path is the same in both, the input stream's ``s_axis_tvalid`` into ``u_unpack/row[3]``::

    release 1.0   clock network delay (propagated)  527.4  (reference register)   capture 468.2   slack 21.41
    run 034       clock network delay (propagated)  505.9  (reference register)   capture 461.5   slack 44.09

The port budgets count from the register nearest the registers' mean (``u_network/feeder_slot[10]`` in both).
In release 1.0 the ungated tree spanned 552 to 613 ps at the clock tree stage, and the input stream's
registers sat on one of its early leaves, 34.6 ps before the reference at SS (capture 468.2 ps with the 5%
early derate against 527.4 ps). In run 034 they come 20.0 ps before it, and the data path is 8 ps shorter. That
is the setup that release 1.0 lost against run 031: its input stream registers were clocked early against the
reference, which the flow did not balance. The same two hold buffers on ``s_axis_tvalid`` (about 83 ps) are
in both, from the minimum input budget at FF.

The hold figures rise with the smaller lead. The register files come about 20 ps ahead of their drivers at FF
instead of about 30 ps, so the clock tree stage buffered more of their inputs, and more endpoints sit just
above zero before the ECO.

ECO
---

The ECO slowed five register files that came more than 80 ps ahead of the latest flop at SS and kept five
others that share their last clock buffer with a neighbour, and made eight early leaves RVT::

    eco: latest clock arrival 546.9 ps at the slow corner
    eco: gen_stage[0].u_est_buf/u_even/u_macro clocked at 462.8 ps with 15.0 ps of hold, clock buffers made RVT
    eco: gen_stage[0].u_est_buf/u_odd/u_macro clocked at 460.7 ps shares its clock buffer, kept
    eco: 5 register files clocked later
    eco: 8 leaf buffers clocked later
    eco: 517 cells made RVT
    eco: pass 1, hold slack -15.92 ps, inserting buffers
    worst slack min 2.95
    eco: pass 2, hold slack 2.95 ps, inserting buffers

With the floor at 6 ps the reroute left 2.95 ps, so a second pass buffered the endpoints below the floor and
routed again, where run 032 needed one pass. The first pass added 48 hold buffers and the second 14, and 517
cells were made RVT against run 032's 133. Its end::

    eco: after repair
    worst slack max 3.05
    worst slack min 5.77

Hold met the ECO's floor, but setup fell from +44.09 to +3.05 ps. The worst path is still ``s_axis_tvalid``
into ``u_unpack/row[3]``, now with a third hold buffer at the port, ahead of every load::

       0.6   13.2    1.3  957.4 ^ s_axis_tvalid (in)
       0.6   10.7   25.5  982.8 ^ hold17245/Y (BUFx2_ASAP7_75t_R)
       1.0   13.6   26.3 1009.1 ^ hold5813/Y (BUFx2_ASAP7_75t_R)
       9.5   44.0   36.4 1045.5 ^ input312/Y (BUFx4f_ASAP7_75t_R)

The first pass's hold repair runs with no setup margin, so for the 8 ps margin on one register behind
``s_axis_tvalid`` it buffered the port net and made its input buffer RVT, and every path from the port paid
for it. With the 5 ps margin of run 032 that register needed nothing. The repair must keep setup room, as the
second pass and the cell swaps already do (``ECO_SETUP_ROOM``).

The final database's picture is ``runs/034_tvsr_top_layout.png`` (``make picture`` with
``PICTURE_DB`` set to run 034's ``6_final.odb``). The README keeps release 1.0's picture.

Sign-off
--------

The tile passed sign-off with ``--release`` (28 passed, its fault caught), with the figures of runs 026 to 032.
The top did not::

    PASS  slack        42 of 42 items passed, 1786 s
    PASS  ir           2 of 2 items passed, 3402 s
    PASS  drc          3 of 3 items passed, 4670 s
    ERROR faults       5 of 6 items passed, 1718 s
            error core_period_halved: the command fails without the fault: make[2]: *** [scripts/own/own.mk:120: own-flat-timing] Error 1
    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 8019.7, recorded as 7752.3 (within 155)
            fail setup_slack_ns: 0.012029, recorded as 0.038384 (within 0.02)
    SIGNOFF FAIL tvsr_top (not signed off): 28 passed; failed: faults, record; not applicable: lock, frozen, antenna, rebuilt

Sign-off read +12.0 ps of setup at SS and +5.77 ps of hold at FF on the tile views, IR drop 1.22% on each rail
and 166.07 mW at the workload (release 1.0: 164.5 mW). The record check compares with release 1.0's
``runs/signoff.csv``, which was not renewed, since run 034 is not released. The fault check runs the own checks
on a clean copy first, and there the flat timing check failed::

    FIGURE flat_setup_slack_slow_ps -2.76
    FIGURE model_setup_slack_slow_ps 11.28
    FIGURE setup_into_tiles_slow_difference_ps 4.50
    FIGURE flat_hold_slack_fast_ps 4.75
    FIGURE model_hold_slack_fast_ps 5.77

Flat timing finds 2.76 ps of negative setup at SS where the views give +11.3 ps, and 4.75 ps of hold at FF.
The own clock tree check, run by hand on the same exported layout (``make own-clock-tree`` with
``OWN_TOP_LAYOUT`` and ``OWN_TILE_LAYOUT`` set to the export folders), gives::

    clock: latest gen_stage[0].u_est_buf/write_even_q[2]$_DFF_P_/CLK at 546.7 ps
    clock: earliest gen_stage[7].u_est_buf/u_odd/u_macro/wclk at 451.9 ps
    FIGURE clock_spread_slow_ps 94.8
    FIGURE clock_spread_fast_ps 79.7
    FIGURE clock_insertion_slow_ps 546.7

The earliest sink is a register file that the ECO reported as slowed. Its clock buffers had already been made
RVT by the clock tree stage's trim, so there was no slower twin, and the ECO's guard printed the register file as
slowed without a swap. ``make signoff`` had not finished its own checks when this record was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 032)
     - Run 034
     - Release 1.1 aim, limit
   * - Spread at SS, FF (flat)
     - 99.98, 79.0 ps
     - 94.8, 79.7 ps
     - 90 ps, 100 ps
   * - Insertion delay at SS (flat)
     - 562.0 ps
     - 546.7 ps
     - 580 ps, 600 ps
   * - Setup at SS: sign-off, flat
     - +38.4, +37.5 ps
     - +12.0, -2.76 ps
     - +30 ps, 0
   * - Hold at FF: sign-off, flat
     - +3.6, +2.9 ps
     - +5.77, +4.75 ps
     - +5 ps, 0
   * - Before the ECO: setup, hold, endpoints under 5 ps
     - +21.41, -21.84 ps, 174
     - +44.09, -18.48 ps, 291
     -
   * - Hold buffers: clock tree stage, global routing, ECO
     - 7,382, 1,839, not read
     - 10,495, 1,902, 62
     -
   * - Top IR drop, power at the workload
     - 1.13%, 164.5 mW
     - 1.22%, 166.07 mW
     - 2%
   * - Views against flat timing, worst boundary path
     - 4.14 ps
     - 4.50 ps
     - 10 ps

Run 034 is the first attempt. It met the insertion delay aim and, on sign-off's views, the hold aim, and it is
not released: the ECO's hold repair cost the setup, the spread is 94.8 ps, and flat timing misses setup.
