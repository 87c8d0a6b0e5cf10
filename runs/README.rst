Runs
====

Every run of the physical flow that decided something has a record beside this file. Slack is the
triage script's figure at the slow corner (``flow/scripts/triage.py``), on placement parasitics and
with the slow corner loaded alone, and for a run with a sign-off result it is sign-off's worst over
every mode and corner. Cell counts leave out tap and end cells. Top-level figures rest
on the tile's timing views and on the register file's typical-only model, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Placement congestion
     - Global route overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `001 <001_tile_first_synthesis.rst>`_
     - tile
     - placement
     - +37.9
     - 0
     - +9.9
     - not recorded
     - not run
     - not run
     - 27,319 (synthesis)
     - 3,368 (synthesis)
   * - `002 <001_tile_first_synthesis.rst>`_
     - tile
     - placement
     - -15.8
     - -195.7
     - +9.9
     - not recorded
     - not run
     - not run
     - 27,274
     - 3,814
   * - `003 <003_top_first_placement.rst>`_
     - top
     - placement
     - -409.5
     - -2,958,729
     - +28.4
     - 1.025
     - not run
     - not run
     - 41,748
     - 6,949
   * - `004 <004_tile_clock_tree.rst>`_
     - tile
     - placement
     - +127.5
     - 0
     - +2.8
     - 0.796
     - not run
     - not run
     - 23,746
     - 3,336
   * - `004 <004_tile_clock_tree.rst>`_
     - tile
     - clock tree
     - -12.4
     - -12.4
     - +3.9
     - not run
     - not run
     - not run
     - 25,327
     - 3,540
   * - `005 <005_top_on_tile_views.rst>`_
     - top
     - placement
     - -0.2
     - -0.2
     - +28.9 (ideal clocks)
     - 1.026
     - not run
     - not run
     - 41,226
     - 6,929
   * - `007 <007_tile_first_signoff.rst>`_
     - tile
     - GDS, whole sign-off run
     - +54.8
     - 0
     - +10.0
     - routed
     - not recorded
     - 0 (router), deck: stock rules only
     - 23,251
     - 3,627
   * - `006 <006_tile_routed.rst>`_
     - tile
     - clock tree fed at the gate, routing
     - see 007
     - not recorded
     - not recorded
     - routed
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - `008 <008_tile_signoff.rst>`_
     - tile
     - GDS, whole sign-off run (every check passes)
     - +43.0
     - 0
     - +10.9
     - routed
     - not recorded
     - 0 (router), deck: stock rules only
     - 26,561
     - 3,633
   * - `009 <009_top_current_rtl.rst>`_
     - top
     - placement
     - -6.7
     - -6.7
     - +28.6 (ideal clocks)
     - not recorded
     - not run
     - not run
     - 32,568
     - 6,557
   * - `010 <010_top_clock_tree.rst>`_
     - top
     - clock tree
     - -152.3 (scan output)
     - -9,534
     - +8.5 (flow, both corners)
     - not run
     - not run
     - not run
     - 42,815 before repair
     - not recorded
   * - `011 <011_top_routed.rst>`_
     - top
     - GDS, whole sign-off run
     - -12.4 (scan output)
     - -12.4
     - -12.7 (FF)
     - 0 overflow
     - 0
     - 0 (router), deck: stock rules only
     - 44,572
     - 7,806
   * - `012 <012_top_hold_cap.rst>`_
     - top
     - clock tree, stopped by the hold buffer cap
     - not recorded
     - not recorded
     - 15,218 endpoints under the margin
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - `013 <013_tile_resized.rst>`_
     - tile
     - GDS, whole sign-off run
     - +75.5
     - 0
     - +11.3
     - not recorded
     - 0
     - 0 (router), deck: stock rules only
     - 26,625
     - 3,638
   * - `014 <014_top_on_resized_tile.rst>`_
     - top
     - GDS, whole sign-off run before the ECO
     - +46.9
     - 0
     - +0.5
     - not recorded
     - 0
     - 0 (router), deck: stock rules only
     - 44,275
     - 7,792
   * - `015 <015_top_eco_signoff.rst>`_
     - top
     - hold ECO, GDS, whole sign-off run (FAIL: the ECO dropped the router's patches)
     - +5.4
     - 0
     - +2.1
     - not recorded
     - not recorded
     - 0 (router); deck: 28,113 V1.M2.EN.2 and 1,563 other markers
     - 44,627
     - 7,816
   * - `016 <016_top_eco_views.rst>`_
     - top
     - run 015's route, fixed hold ECO, late slope swaps, GDS, whole sign-off run (OPEN: port skew)
     - +2.2
     - 0
     - +0.5
     - not recorded
     - not recorded (run 015's route)
     - 0 (router), deck: stock rules only
     - 44,627
     - 7,816
   * - `017 <017_clean_make_signoff.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run (PASS)
     - +75.5
     - 0
     - +11.3
     - not recorded
     - not recorded
     - 0 (router), deck: stock rules only
     - 26,625
     - 3,638
   * - `017 <017_clean_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout, ECO, GDS, whole sign-off run (OPEN with the current pending list: setup, port skew)
     - -12.3
     - -18.1
     - +0.1
     - not recorded
     - not recorded
     - 0 (router), deck: stock rules only
     - 48,836
     - 8,122
   * - `018 <018_port_register_groups.rst>`_
     - top
     - clock tree, four variants on run 015's placement (not adopted)
     - -24.1 to +25.7
     - not recorded
     - -48.5 to +9.6
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - `019 <019_top_clock_balance.rst>`_
     - top
     - clock tree, four variants on run 017's placement, and global route of one (variant D adopted)
     - +4.3 to +19.0
     - 0
     - +6.9 (clock tree), -5.3 (global route of C, FF)
     - not recorded
     - 0 (global route of C)
     - not run
     - 42,130 (global route of C)
     - 7,637 (global route of C)
   * - `020 <020_clean_make_signoff.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run (PASS)
     - +75.5
     - 0
     - +11.3
     - not recorded
     - 0 (the stage checksums equal run 022's)
     - 0 (router), deck: stock rules only
     - 26,625
     - 3,638
   * - `020 <020_clean_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout, ECO, GDS, whole sign-off run (FAIL: hold -1.8 ps, two stale pending rows, record)
     - +45.4
     - 0
     - -1.8
     - not recorded
     - 0 (the stage checksums equal run 022's)
     - 0 (router), deck: stock rules only
     - 42,862
     - 7,690
   * - `021 <021_top_eco_signoff_pass.rst>`_
     - top
     - ECO with input ports and later register file clocks on run 020's routed database, GDS, whole sign-off run (PASS)
     - +30.9
     - 0
     - +1.4
     - not recorded
     - 0 (run 020's route)
     - 0 (router), deck: stock rules only
     - 42,877
     - 7,691
   * - `022 <022_clean_make_signoff.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run (PASS)
     - +75.5
     - 0
     - +11.3
     - not recorded
     - 0
     - 0 (router), deck: stock rules only
     - 26,625
     - 3,638
   * - `022 <022_clean_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout, ECO, GDS, whole sign-off run (PASS; the clock tree and flat timing own checks fail)
     - +30.9
     - 0
     - +1.4
     - not recorded
     - 0
     - 0 (router), deck: stock rules only
     - 42,877
     - 7,691
   * - `023 <023_top_eco_leaf_buffers.rst>`_
     - top
     - ECO with slower early leaf buffers on the routed database of runs 020 to 022, GDS, whole sign-off run (PASS; clock spread met)
     - +30.9
     - 0
     - +1.5
     - not recorded
     - 0 (run 020's route)
     - 0 (router), deck: stock rules only
     - 42,888
     - 7,692
   * - `024 <024_tile_views_measured.rst>`_
     - top
     - flat timing on run 023's layouts with views measured on the routed tile (no layout change)
     - +14.8 (flat, SS)
     - 0
     - -1.5 (flat, FF, inside tile 3)
     - not run
     - not run
     - not run
     - 42,888 (run 023)
     - 7,692 (run 023)
   * - `025 <025_boundary_budgets_first_build.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run (FAIL: scan input port buffer, hold -7.1 ps at SS, record)
     - +11.4
     - 0
     - -7.1 (SS)
     - not recorded
     - 0
     - 0 (router), deck: stock rules only
     - not recorded
     - not recorded
   * - `025 <025_boundary_budgets_first_build.rst>`_
     - top
     - detailed routing, stopped before the ECO
     - -77.3 (flow's estimate after global routing, scan input hop)
     - not recorded
     - +10.0 (flow, after global routing)
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - `026 <026_clean_make_signoff.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run (PASS with the record renewed from this run)
     - +13.3
     - 0
     - +10.4
     - not recorded
     - 0
     - 0 (router), deck: stock rules only
     - 26,631
     - 3,636
   * - `026 <026_clean_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout, ECO, GDS, whole sign-off run (FAIL: hold -1.8 ps, clock slew at TT, one M3 spacing error, levels)
     - +41.2
     - 0
     - -1.8
     - not recorded
     - 0
     - 0 (router), 1 in sign-off's routing check; deck: stock rules only
     - 42,318
     - 7,658
   * - `027 <027_clean_make_signoff.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run (PASS)
     - +13.3
     - 0
     - +10.4
     - 0.811
     - 0
     - 0 (router), deck: stock rules only
     - 26,631
     - 3,636
   * - `027 <027_clean_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout, ECO, GDS, whole sign-off run (FAIL: setup -8.3 ps on the input stream, slew 363 ps at two APB buffers; own flat timing fails)
     - -8.3
     - -44.5
     - +0.38
     - 1.033
     - 0
     - 0 (router), 0 in sign-off's routing check; deck: stock rules only
     - 42,337
     - 7,660
   * - `028 <028_top_eco_port_offsets.rst>`_
     - top
     - ECO again on run 027's routed database (commit f632552), GDS, whole sign-off run (FAIL: setup -8.3 ps, slew 339.8 ps at two APB buffers)
     - -8.3
     - -44.5
     - +0.38 (ECO)
     - 1.033
     - 0
     - 0 (router), 0 in sign-off's routing check; deck: stock rules only
     - not recorded
     - not recorded
   * - `029 <029_top_eco_swap_undo.rst>`_
     - top
     - ECO again on run 027's routed database (commit e8be36f), two passes, stopped before the final stage
     - +26.6 (ECO)
     - 0 (ECO)
     - +0.41 (ECO)
     - 1.033
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - `030 <030_top_eco_delay_buffers.rst>`_
     - top
     - ECO again on run 027's routed database (commit 6d6ba8e), delay buffers in the second pass, final stage; flat timing (FAIL: run 027's 2 slew limits)
     - +35.2 (ECO), +24.7 (flat)
     - 0
     - +2.89 (ECO), +2.78 (flat)
     - 1.033
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - `031 <031_release_make_signoff.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run with ``--release`` (PASS)
     - +13.3
     - 0
     - +10.4
     - 0.811
     - 0
     - 0 (router), deck: stock rules only
     - 26,631
     - 3,636
   * - `031 <031_release_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout, ECO, GDS, whole sign-off run with ``--release`` (FAIL: IR drop 2.16% on VSS against 2%; faults not ended)
     - +48.9
     - 0
     - +3.4
     - 1.033
     - 0
     - 0 (router), 0 in sign-off's routing check; deck: stock rules only
     - 43,029
     - 7,713
   * - `032 <032_strap_aligned_macros.rst>`_
     - tile
     - ``make signoff`` from a clean checkout, whole sign-off run with ``--release`` (PASS)
     - +13.3
     - 0
     - +10.4
     - 0.811
     - 0
     - 0 (router), deck: stock rules only
     - 26,631
     - 3,636
   * - `032 <032_strap_aligned_macros.rst>`_
     - top
     - ``make signoff`` from a clean checkout, macros aligned to the M5 straps, ECO, GDS, whole sign-off run with ``--release`` (PASS, IR drop 1.13%)
     - +38.4
     - 0
     - +3.6
     - 1.026
     - 0
     - 0 (router), 0 in sign-off's routing check; deck: stock rules only
     - 43,536
     - 7,752
   * - `033 <033_clock_tree_balanced_at_build.rst>`_
     - top
     - clock tree stage alone on a clean rebuild of release 1.0's placement, seven variants; variant E (commit 6669d84) builds the tree with the builder's balance and a bounded trim, 80.8 ps of spread at SS on placed wires
     - -22.4 (stage's repair, placed wires)
     - not read
     - +3.2
     - 1.026
     - not run
     - not run
     - not read
     - not read
   * - `034 <034_release_1_1_make_signoff.rst>`_
     - top
     - ``make signoff`` from a clean checkout of 6669d84, clock tree balanced at build; ECO in two passes; tile SIGNOFF PASS, top SIGNOFF FAIL with ``--release`` (faults: own flat timing -2.76 ps setup at SS on the clean copy; record against release 1.0's figures); spread 94.8 ps at SS (flat)
     - +12.0
     - 0
     - +5.8
     - 1.026
     - 0
     - 0 (router), 0 in sign-off's routing check; deck: stock rules only
     - not read
     - 8,020
   * - `035 <035_eco_clock_trim.rst>`_
     - top
     - ECO of the second attempt (clock trim on extracted wires, hold repair with 30 ps of setup room) on a copy of run 034's routed database; stopped in its first reroute by the out-of-memory killer
     - +36.4 (before the first hold pass)
     - 0
     - +8.0 (first hold pass, before its reroute)
     - 1.026
     - 0
     - not run
     - not read
     - not read
   * - `036 <036_register_file_units.rst>`_
     - top
     - clock tree stage alone on a copy of run 034's placement, third attempt (register files trimmed by clock net, read clocks joined to their write clock's net): 73.1 ps of spread at SS on placed wires against 80.8 ps; global route without overflow, 1,737 hold buffers there against 1,902
     - -22.8 (stage's repair, placed wires)
     - not read
     - +10.0 (stage's repair, placed wires)
     - 1.026
     - 0
     - not run
     - not read
     - not read
   * - `037 <037_release_1_1_candidate.rst>`_
     - top
     - ``make signoff`` from a clean checkout of c2336ee (the three attempts together), release 1.1; SIGNOFF PASS with ``--release`` at both levels, every own check passes (PASS make signoff); spread 84.7 ps at SS and 78.9 ps at FF (flat), hold +6.5 ps at FF
     - +38.2
     - 0
     - +6.5
     - 1.026
     - 0
     - 0 (router), 0 in sign-off's routing check; deck: stock rules only
     - 46,361
     - 7,990
   * - `038 <038_power_breakdown_1_1.rst>`_
     - top, tile
     - power breakdown of run 037's sign-off (no flow stage run): delay lines 20.88 of the top's own 39.97 mW, configuration registers about 6.4 mW, 12,043 hold buffers of which 4,984 serve the delay lines
     - as run 037
     - as run 037
     - as run 037
     - as run 037
     - as run 037
     - as run 037
     - as run 037
     - as run 037
   * - `039 <039_eco_trim_trace.rst>`_
     - top
     - ECO's first script with the per-net register file guard and the trim's new buffer walk on a copy of run 037's routed database, stopped before its reroute: 10 unit swaps against 0, spread after the trim 80.5 ps at SS against 88.1
     - +36.1 (after its swaps)
     - not read
     - -14.3 (before the hold passes)
     - as run 037
     - as run 037
     - not run
     - not read
     - not read
   * - `040 <040_views_against_flat.rst>`_
     - top
     - flat timing check like for like on run 037's exported layouts: worst slacks and port paths agree to 0.00 ps, one scan path out of tile 6 differs by 11.73 ps at FF
     - +38.18 (flat and views)
     - not read
     - +6.5 (flat and views)
     - as run 037
     - as run 037
     - as run 037
     - as run 037
     - as run 037
   * - `041 <041_delay_line_words_first_build.rst>`_
     - top
     - delay lines as words (d0432b1) on release 1.1's tile, through the clock tree stage; stopped in global route's hold repair: three line gates 40 ps late with no buffer of their own, 85.3 ps of spread at SS placed
     - not read
     - not read
     - +9.6 (global route's repair, when stopped)
     - 1.023
     - not read
     - not run
     - 34,509 synthesized
     - not read
   * - `042 <042_delay_line_words_routed.rst>`_
     - top
     - delay lines as words and the core copy's gate (79a389b) with the late-gate move (8c3a228) on release 1.1's tile, routed; ECO's second pass killed by memory, final stage run on its first pass; 146.91 mW at the workload (sign-off's power check alone), delay lines 3.61 mW
     - +33.3 (ECO's first pass, views)
     - not read
     - -3.2 (ECO's first pass, before its second)
     - 1.030
     - 0
     - 0 (router)
     - 50,941
     - 8,525
   * - `043 <043_tile_configuration_gate.rst>`_
     - tile
     - tile with its configuration gate (ced9650) and the gate feed fix (27b513f), 4 threads; sign-off's slack, power, placement and routing: 10.67 mW, +11.7 ps of setup and hold
     - +11.7
     - 0
     - +11.7
     - not read
     - 0
     - 0 (router)
     - 26,787
     - 3,651
   * - `044 <044_release_1_2_first_whole_build.rst>`_
     - top, tile
     - both levels of 27b513f at 8 threads from an empty build; the tile's two gates left its flops 158 to 228 ps apart, so the ECO was stopped after its analysis and the final stage run before the ECO; top by sign-off's power check 54.55 mW without the tiles, about 139.9 mW with their own 10.67 mW
     - +45.0 (before the ECO, views)
     - not read
     - -20.3 (before the ECO, views)
     - 1.024
     - 0
     - 0 (router)
     - not read
     - not read
   * - `045 <045_tile_gates_balanced.rst>`_
     - tile
     - tile clock tree stage with both gates on the clock port and balanced (0cbfdbb), from run 044's placement; then setup repair at 15 ps (7d1cd9c): flops 169.7 to 201.0 ps after the pin at SS, 10.66 mW
     - +36.4
     - 0
     - +11.8
     - as run 044
     - 0
     - 0 (router)
     - 26,681
     - 3,643
   * - `046 <046_main_whole_build.rst>`_
     - tile
     - main (8508bdb) from an empty build at 8 threads, full sign-off with ``--record``: SIGNOFF PASS, 10.66 mW
     - +36.4
     - 0
     - +11.8
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - 3,643
   * - `046 <046_main_whole_build.rst>`_
     - top
     - ECO's second reroute (stopped there); trim on the extracted wires: latest sink 570.1 ps, spread 74.0/59.6 ps
     - not recorded
     - not recorded
     - +3.81 (ECO's pass 2, before its buffers)
     - not recorded
     - 0
     - 0 (router, before the ECO)
     - not recorded
     - not recorded
   * - `047 <047_main_top_recorded.rst>`_
     - tile
     - main (d9eeece) from an empty build at 8 threads, full sign-off with the release bars: SIGNOFF PASS
     - +36.4
     - 0
     - +11.8
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - 3,643
   * - `047 <047_main_top_recorded.rst>`_
     - top
     - GDS after the ECO, full sign-off with ``--record``: SIGNOFF FAIL on gate simulation alone (the tile's checks), 139.8 mW
     - +12.2
     - 0
     - +6.0
     - not recorded
     - 0
     - 0 (router); deck: sampled, stock rules only
     - not recorded
     - 8,437
   * - `048 <048_main_make_signoff.rst>`_
     - tile
     - main (599d382), clean ``make signoff`` at 8 threads, sign-off with the release bars: SIGNOFF PASS
     - +38.1
     - 0
     - +11.6
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - 3,635
   * - `048 <048_main_make_signoff.rst>`_
     - top
     - GDS after the ECO, sign-off with the release bars: SIGNOFF FAIL on the record check alone (setup 43.7 ps better than recorded), 139.4 mW
     - +56.0
     - 0
     - +5.6
     - 1.0229
     - 0
     - 0 (router); deck: sampled, stock rules only
     - not recorded
     - 8,517
   * - `049 <049_main_signed_off.rst>`_
     - tile
     - main (55e00f8), clean ``make signoff`` at 8 threads, sign-off with the release bars: SIGNOFF PASS, record 15 of 15
     - +38.1
     - 0
     - +11.6
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - 3,635
   * - `049 <049_main_signed_off.rst>`_
     - top
     - GDS after the ECO, sign-off with the release bars: SIGNOFF PASS, record 16 of 16, 139.4 mW; every own check passes; main signed off
     - +56.0
     - 0
     - +5.6
     - 1.0229
     - 0
     - 0 (router); deck: sampled, stock rules only
     - not recorded
     - 8,517

Placement congestion is the placer's final weighted routing congestion (``GPL-1005``), and global route
overflow the total in the router's final congestion report (``GRT-0096``). Run 007 is
the first routed tile and run 011 the first routed top. Run 015 was built in a second checkout
of the same commits, beside the main build folder, and run 016 repaired its database in the main one. For routed runs the DRC column gives the
router's checker and the kit deck, which found markers only in rules that stock blocks also break, except in
run 015.
