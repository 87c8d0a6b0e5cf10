030: the ECO's second pass with delay buffers on the endpoint pins, on run 027's routed database
================================================================================================

Run 030 copies run 029's build (run 027's routed database, without sign-off outputs), takes
``flow/scripts/eco_hold.tcl`` and ``flow/top/config.mk`` from commit 6d6ba8e and runs ``make top-final`` at 8
threads. Only the ECO and the final stage run again. The placement is run 027's, so commit 1fffac2's larger
port buffers are not in it. Sign-off was not run on this database.

Record 029 left the path from tile 3's ``wr_even[1]`` to tile 4's estimate buffer register
``write_even_q[13]`` at +0.41 ps after a second hold pass that had read it at +5.0 ps. Reading that routed
database showed why. None of the second pass's buffers lies on that path, which still runs straight from the
tile pin through ``_629_`` (AND3) and ``_630_`` (AO21) to the D pin::

    157.25  316.98 v gen_stage[3].u_tile/wr_even[1] (tvsr_tile)
     15.61  338.58 v gen_stage[4].u_est_buf/_629_/Y (AND3x1_ASAP7_75t_R)
     12.81  351.42 v gen_stage[4].u_est_buf/_630_/Y (AO21x1_ASAP7_75t_R)
      0.14  351.56 v gen_stage[4].u_est_buf/write_even_q[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
              0.41   slack (MET)

``repair_timing -hold`` reported the endpoint mended while inserting its two buffers elsewhere, so its own
timing of the path moved without any change to it. The second pass now skips the repair and puts a BUFx2
(RVT) on the pin of each endpoint below ``ECO_HOLD_FLOOR``, now 3 ps, where setup keeps ``ECO_SETUP_ROOM``.

The ECO's lines::

    eco: pass 1, hold slack -14.94 ps, inserting buffers
    worst slack min 0.37
    eco: pass 2, hold slack 0.37 ps, inserting buffers
    eco: gen_stage[4].u_est_buf/write_even_q[13]$_DFF_P_/D at 0.37 ps of hold and 529.7 ps of setup, buffer added
    eco: 1 delay buffers added
    eco: after repair
    worst slack max 35.15
    worst slack min 2.89

``write_even_q[13]`` left the worst twenty. The worst hold is now a scan hop inside the feeder
(``u_feeder/vertical[0][21]`` SI, +2.89 ps), which the second reroute took from +3.69 ps.

The own flat timing check was then run on this layout, on the netlist and parasitics that ``make
top-export``'s script writes from the final database, with run 027's tile (``make own-flat-timing
OWN_TILE_LAYOUT=build/flow_tile/export OWN_TOP_LAYOUT=build/flow_top/export``)::

    FIGURE flat_setup_slack_slow_ps 24.74
    FIGURE flat_hold_slack_fast_ps 2.78
    FIGURE model_hold_slack_fast_ps 2.89
    FIGURE flat_slew_violations_slow 2
    timing: flat timing at slow breaks 2 slew limits
    FAIL flat timing

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027 (sign-off and flat)
     - Run 029 (ECO)
     - Run 030 (ECO and flat)
   * - Setup at SS
     - -8.3 ps (sign-off), -12.3 ps (flat)
     - +26.6 ps
     - +35.2 ps (ECO), +24.7 ps (flat)
   * - Hold at FF
     - +0.38 ps (sign-off), -0.58 ps (flat)
     - +0.41 ps
     - +2.89 ps (ECO), +2.78 ps (flat)
   * - Slew limits broken at SS (flat)
     - 2
     - not run
     - 2
   * - Largest view against flat difference
     - 4.0 ps
     - not run
     - 3.96 ps

The two slew misses are run 027's, at the APB buffers behind ``pwdata[3]``'s BUFx2 port buffer, which only a
new placement with commit 1fffac2 changes. Not run: sign-off and the other own checks on this database.
