028: the top's ECO again on run 027's routed database, with both port offsets and load slopes
=============================================================================================

Run 028 copies run 027's build (without its sign-off outputs), checks out commit f632552 and runs ``make
top-final``. The content stamps rerun only the ECO and the final stage, on run 027's routed database, and
``signoff run signoff/tvsr_top.toml -j 8`` then judges the result. It tests three changes to the ECO:

- the maximum port budgets are moved by the offset of the constraints' reference register from the slow
  corner's mean, as the minimum ones were from the fast corner's;
- a round of RVT swaps takes at most one cell of each hold path;
- the slope check reads every load pin, so a driver whose far loads see a long wire's slope is found.

The ECO's lines::

    eco: clk budgets count from u_sched/buffer_write_slot[15]$_DFFE_PP_/CLK, -3.4 ps from the fast mean and -10.0 ps from the slow mean
    eco: pclk budgets count from u_apb/apb_cfg[194]$_SDFFE_PN0P_/CLK, 9.6 ps from the fast mean and 11.3 ps from the slow mean
    worst slack max 58.66
    eco: input261 (BUFx2_ASAP7_75t_L) drives a 359.3 ps slope, now BUFx2_ASAP7_75t_SL
    eco: round 1, 165 endpoints short of the margin, 139 cells made RVT
    eco: pass 1, hold slack -14.94 ps, inserting buffers
    eco: after repair
    worst slack max -6.60
    worst slack min 0.38

With the offsets in place the ECO read setup as sign-off does (+58.7 ps before its repair, -6.6 ps after it,
against sign-off's -8.3 ps), but one swap a path was not enough. ``input312`` and ``u_unpack/_0805_`` were again
both made RVT: the slack of a cell is read through every path that passes it, and those paths run through
cells that were swapped earlier in the round and whose nets have lost their parasitics. The slope check also
swapped four tie cells of ``u_cfg``, whose loads sign-off's slew check does not flag, and left ``input261`` at 339.8 ps on
its loads, since its SLVT twin has little more drive for 130 um of wire.

Sign-off::

    FAIL  electrical   11 of 13 items passed, 1324 s
            fail slew/func/SS: 2 pins over; worst u_apb/place4553/A 0.3398 ns (at most 0.32), u_apb/place4554/A 0.3398 ns (at most 0.32)
    FAIL  slack        41 of 43 items passed, 1327 s
            fail setup/func/SS: -0.008334 ns (at least 0), s_axis_tvalid to u_unpack/beat_store[26]$_DFFE_PP_/D; 12 of 29150 endpoints miss, by 0.04448 ns in all

Fixes that followed:

- Commit e8be36f gives back, after the swap rounds, every swap on a path below zero setup, in up to three
  rounds with the wires extracted again after each. Run on run 027's database as far as its hold buffers (the
  run was stopped before the reroute), it found 3 endpoints below zero, undid 2 swaps and read +58.6 ps of
  setup, and the hold buffers then brought hold to +5.0 ps::

      worst slack max -2.96
      eco: round 1, 3 endpoints below zero setup, 2 swaps undone
      worst slack max 58.59

  The same commit leaves tie cells out of the slope check and runs a second hold pass where the rerouted
  database holds less than 2 ps on the views.
- Commit 1fffac2 makes each input's port buffer a BUFx4f when it is moved beside its pin, before repair, so
  that the buffer can drive the wire that it starts. That changes placement and needs a whole build of the
  top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 028
     - Limit
   * - Setup at SS (sign-off)
     - -8.3 ps
     - -8.3 ps
     - 0
   * - Setup read by the ECO after its repair
     - +3.4 ps
     - -6.6 ps
     - 0
   * - Slew at the two APB buffers at SS (sign-off)
     - 363.2 ps
     - 339.8 ps
     - 320 ps
   * - Hold at FF read by the ECO after its reroute
     - +0.38 ps
     - +0.38 ps
     - 0
