029: the top's ECO with the swap undo and the second hold pass, on run 027's routed database
============================================================================================

Run 029 copies run 027's build (without its sign-off outputs), checks out commit e8be36f and runs ``make
top-eco`` at 8 threads, so that only the ECO stage runs again on run 027's routed database. It was stopped
there: neither the final stage nor sign-off ran, so every figure below is the ECO's own, timed on both corners
with the tile views and with the port budgets moved to sign-off's reference registers (record 028 showed that
the ECO then reads setup within 1.7 ps of sign-off).

The ECO's lines::

    eco: clk budgets count from u_sched/buffer_write_slot[15]$_DFFE_PP_/CLK, -3.4 ps from the fast mean and -10.0 ps from the slow mean
    worst slack max 58.66
    worst slack min -17.83
    eco: round 1, 165 endpoints short of the margin, 139 cells made RVT
    eco: 145 cells made RVT
    worst slack max -2.96
    eco: round 1, 3 endpoints below zero setup, 2 swaps undone
    worst slack max 58.59
    eco: pass 1, hold slack -14.94 ps, inserting buffers
    [INFO RSZ-0032] Inserted 6 hold buffers.
    worst slack min 0.37
    eco: pass 2, hold slack 0.37 ps, inserting buffers
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: after repair
    worst slack max 26.59
    worst slack min 0.41

The undo step keeps the input stream paths out of the swaps, and setup after both reroutes is +26.6 ps, where
run 028 ended at -6.6 ps on the same database. Each reroute took about 35 min and ended with no violation.

Hold did not improve. Both passes left the same path worst, from tile 3's ``wr_even[1]`` to tile 4's estimate
buffer register ``write_even_q[13]``. The second pass's repair read it at +0.37 ps, inserted buffers until it read
+5.0 ps, and after the reroute it read +0.41 ps again, close to its value before the buffers. The repair times
its new nets on the incremental global route's estimate, and the routed wires evidently give the inserted
delay back on this path, so a second pass with the same margin cannot mend it. Flat timing reads this path
about 1 ps below the views (record 027), so it would still miss by about 0.5 ps. The next step is to find
where that delay goes on the routed net, rather than to run more passes.

.. list-table::
   :header-rows: 1

   * - Figure (the ECO's own timing)
     - Run 027
     - Run 028
     - Run 029
   * - Setup after the ECO
     - +3.4 ps (reference 10 ps early)
     - -6.6 ps
     - +26.6 ps
   * - Hold after the ECO
     - +0.38 ps
     - +0.38 ps
     - +0.41 ps
   * - Reroutes
     - 1
     - 1
     - 2

Not run: the final stage, sign-off and the own checks on this database. The slew of the two APB buffers behind
``input261`` is the same as in run 028 (the ECO made the same swap), since commit 1fffac2's larger port buffer
needs a new placement.
