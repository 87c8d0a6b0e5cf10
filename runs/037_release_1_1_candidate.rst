037: release 1.1, make signoff of the three attempts together
=============================================================

Run 037 is ``make signoff`` in a fresh clone of commit c2336ee with an empty build folder, at 8 threads
(``FLOW_THREADS=8 JOBS=8``; sign-off at its default of 6 jobs), started at 20:08. It carries the three attempts at
release 1.1's margins: the clock tree balanced at build (record 033, run 034), the ECO's trim on the extracted
wires with 30 ps of setup kept in its first hold pass (record 035), and the register files trimmed by clock net
(record 036). The ECO's second pass buffers every endpoint below 8 ps of hold, against 6 ps in run 034. The top's
recorded cell area was renewed from run 034's sign-off before the run, and the rest of ``runs/signoff.csv`` was
release 1.0's.

Tile
----

The tile's flow is release 1.0's. Its sign-off with ``--release`` ran beside the top's flow::

    PASS  faults       1 of 1 items passed, 80 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tvsr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels

Clock tree stage and routing
----------------------------

The top's clock tree stage reproduced record 036's trial exactly at 8 threads (3 min 53 s)::

    cts: 3 read clocks joined to their write clock
    cts: trimmed register_file   14 units from 582.0 to 601.9 ps at SS
    cts: 40 trim changes
    clock budget: final slow flops 552.9 to 609.3, register files 43.7 ps ahead of the ungated registers, spread 73.1 ps
    clock budget: final fast flops 360.0 to 414.0, register files 19.2 ps ahead of the ungated registers, spread 58.2 ps

Its repair added 10,219 hold buffers, and the tile clock pins saw 18.5 to 24.4 ps of slew at SS. Global routing
ended without overflow (``Total 8456062 556427 6.58% 0 / 0 / 0``, 1,737 hold buffers, 19 min 49 s), and detailed
routing with no violation after 43 min 34 s (peak 23.5 GB).

Routed tree before and after the ECO's trim
-------------------------------------------

The clock budget on the routed database with the ECO's extracted wires, before the ECO (the same report as
record 034's, run by hand on ``5_3_fillcell.odb`` with ``5_4_eco_before.spef``)::

    clock budget: 5_3_fillcell.odb slow ungated          2330    504.8   529.3   563.2
    clock budget: 5_3_fillcell.odb slow register_files     18    463.5   476.1   489.4
    clock budget: 5_3_fillcell.odb slow tile_flops         16    488.3   521.0   544.8
    clock budget: 5_3_fillcell.odb slow gated            9917    466.7   499.6   534.9
    clock budget: 5_3_fillcell.odb slow flops 466.7 to 563.2, register files 53.3 ps ahead of the ungated registers, spread 99.7 ps
    clock budget: 5_3_fillcell.odb fast flops 291.8 to 372.9, register files 24.7 ps ahead of the ungated registers, spread 81.2 ps

The register files now span 26 ps at SS on the extracted wires, against 42 ps in run 034, but the ungated tree
spans 58 ps and its latest registers came 16 ps later than in run 034 (563.2 against 546.9 ps). The clock tree
stage's trim had set the ungated tree 7.7 ps later than in run 034 on the placed wires, and the extracted wires
moved it less than the other groups, as in run 034. The spread before the ECO was therefore 99.7 ps at SS,
against 94.5 ps in run 034.

The ECO's register file guard made ten register files RVT and kept six that share their buffer, its leaf guard
made 83 leaves RVT, and the trim then made 306 leaf swaps and no unit swap::

    eco: latest clock arrival 563.2 ps at the slow corner
    eco: 10 register files clocked later
    eco: 83 leaf buffers clocked later
    eco: clock trim round 1, units from 489.0 to 548.8 ps at SS, target 522.1 ps
    eco: 0 unit swaps and 306 leaf swaps in the clock trim
    clock budget: trimmed slow flops 475.2 to 563.2, register files 38.9 ps ahead of the ungated registers, spread 88.1 ps
    clock budget: trimmed fast flops 307.6 to 389.4, register files 22.5 ps ahead of the ungated registers, spread 81.8 ps

ECO
---

Before the ECO the top read +42.45 ps of setup and -19.55 ps of hold. The data swaps left +36.90 and -16.40 ps,
and the first pass, with 30 ps of setup kept, reached its 8 ps margin with 13 hold buffers, against 48 in run
034::

    eco: pass 1, hold slack -16.40 ps, inserting buffers
        final |       0 |      13 |            0 |    +0.0% |   8.002 |   0.000 | u_network/gen_line[5].line[493]$_DFF_P_/D
    worst slack min 3.16
    eco: pass 2, hold slack 3.16 ps, inserting buffers
    eco: 45 delay buffers added

The reroute took hold back to +3.16 ps, and the second pass put a delay buffer on each of the 45 endpoints below
the new 8 ps floor. Its own reroute took 1.5 ps of that back, and the ECO ended at 23:47::

    eco: after repair
    worst slack max 36.79
    worst slack min 6.50
    u_network/gen_line[6].line[165]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  313.04  319.54    6.50 (MET)

No driver was left over the slope limits, and the final database was written at 00:04. Its picture is
``runs/tvsr_top_layout.png`` (``make picture`` with ``PICTURE_DB`` set to run 037's ``6_final.odb``).

Sign-off
--------

The top's sign-off with ``--release`` started at 00:08, with ``runs/signoff.csv`` as committed before the run::

    PASS  slack        42 of 42 items passed, 2379 s
    PASS  ir           2 of 2 items passed, 2596 s
    PASS  drc          3 of 3 items passed, 3291 s
    PASS  routing      6 of 6 items passed, 3599 s
    PASS  faults       6 of 6 items passed, 1448 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tvsr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Sign-off read +38.2 ps of setup at SS and +6.5 ps of hold at FF, 1.22% of IR drop on VDD and 1.24% on VSS, and
165.78 mW at the workload, of which 17.32 mW is the top's own clock network. The same figures were then recorded
into ``runs/signoff.csv`` by ``signoff run signoff/tvsr_top.toml --record --only slack,power,placement,routing``
on the run's build, in a second clone, beside the sign-off (and likewise for the tile, whose figures came out as
recorded).

Flat timing
-----------

The own clock tree and flat timing checks were run by hand on the exported layout as soon as the export was
written (``make own-clock-tree own-flat-timing`` with ``OWN_TOP_LAYOUT`` and ``OWN_TILE_LAYOUT`` set to the export
folders and ``OWN_BUILD`` outside the run's build folder), beside the top's sign-off::

    clock: 38217 flop clock pins and 36 register file clock pins on clk
    clock: latest gen_stage[0].u_est_buf/write_even_q[45]$_DFF_P_/CLK at 559.3 ps
    clock: earliest u_network/gen_line[2].line[503]$_DFF_P_/CLK at 474.5 ps
    FIGURE clock_spread_slow_ps 84.7
    FIGURE clock_spread_fast_ps 78.9
    FIGURE clock_insertion_slow_ps 559.3
    FIGURE flat_setup_slack_slow_ps 27.9
    FIGURE model_setup_slack_slow_ps 38.33
    FIGURE flat_hold_slack_fast_ps 6.5
    FIGURE model_hold_slack_fast_ps 6.5
    PASS flat timing

The spread is 84.7 ps at SS and 78.9 ps at FF, and the insertion delay 559.3 ps, inside release 1.1's aims of 90 ps
and 580 ps. The ends are now a register of estimate buffer 0's write path and a register of the
network's delay line 2, behind its clock gate. No register file is at either end. Hold is +6.5 ps at FF on flat timing and on the views
alike, on the same delay line register.

The boundary paths agree within 4.40 ps (setup into the tiles at SS). The worst setup path differs by 10.4 ps,
but it is no boundary path: it is the input stream's ``s_axis_tvalid`` into ``u_unpack/row[3]``, as in runs 032
and 034, and its budget counts from the register nearest the mean clock arrival (``at_mean_arrival`` in the
constraints). On flat timing the tiles' flops are registers of the design and join that mean, and on the views
they do not. The reference registers of the two sessions were not printed, so how much of the 10.4 ps this
explains was not measured.

Own checks and hand-off
-----------------------

The own checks of ``make signoff`` followed the top's sign-off and gave the figures of the hand runs above::

    PASS reset bench
    PASS scan tvsr_tile
    PASS scan tvsr_top
    PASS clock tree at slow
    PASS clock tree at fast
    PASS flat timing
    FIGURE top_slvt_percent 17.23
    FIGURE design_slvt_percent 22.68
    PASS threshold share
    PASS floorplan figures
    PASS own checks
    handoff: views of both levels in /var/cache/tvsr/ms036/build/handoff
    PASS make signoff

The build folder of the run's clone was named ``ms036`` when it was made. ``make signoff`` ended at 02:12, 6 h 4 min
after it started, so commit c2336ee is release 1.1.

Attempts
--------

Of the three attempts, the first (balance at build, run 034) brought the placed spread to 80.8 ps but lost it
again on the extracted wires (94.8 ps flat). The second (the ECO's trim on the extracted wires and setup room in
its hold repair, record 035) is what brings the routed spread under the aim: in run 037 the guards and the trim
took it from 99.7 to 88.1 ps on the views, and flat timing reads 84.7 ps. The third (register files by clock net,
record 036) narrowed the register files from 42 to 26 ps at SS on the extracted wires and moved them off the
early end, but the ungated tree's late end grew by 16 ps before the ECO, so it did not narrow the routed spread
by itself. After the ECO's trim the views read 88.1 ps, against 90.0 ps for the second attempt alone on run 034's
database (record 035).

Before and after
----------------

The "release 1.0" column takes the figures before the ECO from the clean rebuild of a885c01 (record 034), since
run 032 kept no database, and the rest from run 032.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 032)
     - Run 034
     - Run 037
     - Release 1.1 aim, limit
   * - Spread at SS, FF (flat)
     - 99.98, 79.0 ps
     - 94.8, 79.7 ps
     - 84.7, 78.9 ps
     - 90 ps, 100 ps
   * - Insertion delay at SS (flat)
     - 562.0 ps
     - 546.7 ps
     - 559.3 ps
     - 580 ps, 600 ps
   * - Setup at SS: sign-off, flat
     - +38.4, +37.5 ps
     - +12.0, -2.76 ps
     - +38.2, +27.9 ps
     - +30 ps by sign-off, 0
   * - Hold at FF: sign-off, flat
     - +3.6, +2.9 ps
     - +5.77, +4.75 ps
     - +6.5, +6.5 ps
     - +5 ps, 0
   * - Before the ECO: setup, hold, endpoints under 5 ps of hold
     - +21.41, -21.84 ps, 174
     - +44.09, -18.48 ps, 291
     - +42.45, -19.55 ps, 246
     -
   * - Hold buffers: clock tree stage, global routing, ECO
     - 7,382, 1,839, not read
     - 10,495, 1,902, 62
     - 10,219, 1,737, 58
     -
   * - Cells made RVT by the ECO's data swaps
     - 133
     - 517
     - 484
     -
   * - Top power at the workload (clock network)
     - 164.5 mW (not kept)
     - 166.07 mW (17.55 mW)
     - 165.78 mW (17.32 mW)
     - none
   * - Top IR drop, VDD and VSS
     - 1.13%, 1.13%
     - 1.22%, 1.22%
     - 1.22%, 1.24%
     - 2% at the top
   * - Top cell area
     - 7,752.3 um2
     - 8,019.7 um2
     - 7,990.3 um2
     -

The endpoints under 5 ps were counted on the routed database before the ECO, with the ECO's own budgets and
extracted wires (``find_timing_paths -path_delay min -slack_max 5``, one path an endpoint).
