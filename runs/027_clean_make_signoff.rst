027: make signoff from a clean checkout, with the ECO's port reference and the clock leaf split
===============================================================================================

Run 027 is ``make signoff`` in a fresh clone of commit f7f6c45 with an empty build folder, at 8 threads, from
11:31 to 15:21. It is the first run in which the tile's sign-off runs beside the top's flow. Nothing was
restarted or changed during the run.

Changes against run 026
-----------------------

- The ECO times the ports' hold against sign-off's reference register. With both corners loaded, the port
  budgets of the constraints count from the register nearest the mean arrival at both corners, and in run 026
  that register clocked 7.2 ps after the fast corner's mean, where sign-off, one corner a session, takes the
  register at the mean. The ECO now moves the minimum budget of each port by that offset where it is
  optimistic. On run 026's layout ``scan_in[6]`` then read -2.8 ps in the ECO, against -1.8 ps at sign-off
  (it had read +4.4 ps).
- The ECO aims at 5 ps of hold (was 3) and times the database again after its reroute, with a second pass
  where anything is left below zero.
- The clock tree stage moves the registers of a leaf that lie more than 60 um from its buffer onto a copy of
  the buffer placed among them. It split two leaves (``clknet_leaf_25_pclk``, two registers 75 um away, and
  ``clknet_leaf_49_clk_regs``, one register).

Tile
----

``SIGNOFF PASS tvsr_tile: 27 passed``, with the same figures as run 026 (+13.3 ps setup at SS, +10.4 ps hold
at FF, IR drop 0.19%), since nothing of the tile changed. Its record check passed against run 026's figures.

Top
---

Global routing had no overflow, and detailed routing ended with no violation in 35 min at a peak of 22.8 GB.
Each tile clock pin saw 20.5 to 22.9 ps of slew at SS after the clock tree stage. The ECO read the clk
budgets' reference register 3.4 ps before the fast mean, so it moved the outputs' minimum budgets, swapped
160 cells to RVT in three rounds, inserted 6 hold buffers and routed once (0 violations). After the reroute it
read +0.38 ps of hold, so no second pass ran::

    eco: clk budgets count from u_sched/buffer_write_slot[15]$_DFFE_PP_/CLK, -3.4 ps from the fast mean
    eco: round 1, 165 endpoints short of the margin, 158 cells made RVT
    eco: pass 1, hold slack -14.94 ps, inserting buffers
    worst slack max 3.36
    worst slack min 0.38

Sign-off::

    FAIL  electrical   11 of 13 items passed, 1354 s
            fail slew/func/SS: 2 pins over; worst u_apb/place4553/A 0.3632 ns (at most 0.32), u_apb/place4554/A 0.3632 ns (at most 0.32)
    FAIL  slack        41 of 43 items passed, 1356 s
            fail setup/func/SS: -0.008334 ns (at least 0), s_axis_tvalid to u_unpack/beat_store[26]$_DFFE_PP_/D; 12 of 29150 endpoints miss, by 0.04448 ns in all
            fail pending/hold/*/FF: nothing fails under the pending row tvsr_top:slack:hold/*/FF: remove the row
    FAIL  clocks       16 of 17 items passed, 1916 s
            fail pending/slew/*/TT: nothing fails under the pending row tvsr_top:clocks:slew/*/TT: remove the row
    FAIL  routing      6 of 7 items passed, 2597 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row tvsr_top:routing:rules/Corner_Spacing/M3: remove the row
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: -0.008334, recorded as 0.030933 (within 0.02)

So the three items of run 026 are closed: hold at FF is +0.38 ps, no clock pin is over 60 ps at TT, and the
routing check finds no marker. Two new misses came up, both made by the ECO:

- **Setup on the input stream.** The ECO's reference register for the clk budgets clocks 10.0 ps before the
  slow corner's mean (run 028 read it on the same database), so input paths read about 10 ps better in the
  ECO than at sign-off. The ECO's setup fell from +68.6 to +3.4 ps through its repair. Its RVT swaps took
  several cells of one path in a round, and a swapped cell's nets lose their parasitics until the next
  extraction, so each further cell of that path read too much setup slack. ``s_axis_tvalid`` reaches 21
  registers of the unpacker through ``input312`` and ``u_unpack/_0805_``, which the ECO both made RVT (from LVT and SLVT).
- **Slew behind a port buffer.** ``input261`` (BUFx2, from ``pwdata[3]``) drives two buffers far away. Its own
  pin stayed under the ECO's 300 ps, and the ECO read only the drivers' pins, so the 363 ps at the loads went
  unseen.

Own checks
----------

The reset bench, both scan simulations (2 tile chains of 1,622 flops, 17 top chains, 38,652 flops, none
unchained), the clock tree (insertion 534.0 ps, spread 87.6 ps at SS and 58.3 ps at FF), the SLVT share
(23.0%) and the floorplan (channels of 9.72 um) passed. Flat timing failed::

    FIGURE flat_setup_slack_slow_ps -12.3
    FIGURE model_setup_slack_slow_ps -8.77
    FIGURE flat_slew_violations_slow 2
    FIGURE flat_hold_slack_fast_ps -0.58
    FIGURE model_hold_slack_fast_ps 0.38

The setup miss and the slew are sign-off's. The hold miss is the path from tile 3's ``wr_even[1]`` to tile 4's
estimate buffer register ``write_even_q[13]``, as in run 026 (-0.38 ps there): it stood at 5 ps or more before
the ECO's reroute and at +0.38 ps on the views after it, and flat timing reads it 0.96 ps lower. Every boundary
path agrees with the views within 4.0 ps. The hand-off views were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - Run 027
     - Limit
   * - Top setup at SS (sign-off)
     - +41.2 ps
     - -8.3 ps
     - 0
   * - Top hold at FF (sign-off)
     - -1.8 ps
     - +0.38 ps
     - 0
   * - Clock slew at TT (sign-off)
     - 64.3 ps on two pclk pins
     - within 60 ps
     - 60 ps
   * - Slew at data pins at SS (sign-off)
     - within 320 ps
     - 363.2 ps on two pins
     - 320 ps
   * - Routing check markers
     - 1 (M3 corner spacing)
     - 0
     - 0
   * - Flat hold at FF
     - -0.38 ps
     - -0.58 ps
     - 0
   * - Views against flat timing, worst boundary path
     - 3.9 ps
     - 4.0 ps
     - 10 ps
   * - Insertion delay, spread at SS and FF (flat)
     - 534.4, 87.5 and 56.5 ps
     - 534.0, 87.6 and 58.3 ps
     - 600 and 100 ps

The fixes are in commit f632552 and were run on this database as run 028. A record run of the top
(``--record``) was started beside the sign-off and stopped when setup failed.
