046: main built as a whole, with the top's floorplan check
==========================================================

Run 046 built both levels of commit 8508bdb at 8 threads from an empty build folder, in a clone placed beside
the locked limits so that sign-off's lock comparison applies (its build folder was named ``b28``). The commit
carries release 1.2's RTL (frozen at 79cc542), the balanced tile of run 045, the scan output buffers and the
ECO of record 039, and adds the top's floorplan check to the own checks of ``make signoff``. The run was made to
sign off main at both levels without the release bars and to record ``runs/signoff.csv`` from it, since the
record check holds a clean ``make signoff`` within 2% of that file and main's power, cells and slack have moved
well past 2% of release 1.1's figures.

Steps: ``make tile-final tile-views tile-export``, then ``make top-final`` beside the tile's full sign-off run
with ``--record`` (``-j 6``).

The top's floorplan check
-------------------------

``make top-check`` (``scripts/check_floorplan.py`` on the top's placed database against its plan) ran in no
target before. It now runs among the own checks. It passed on the placed top of this run and, before that, on a
top placed on views of the placed tile (the path that CI takes through synthesis)::

    check: ports        PASS  clock: 2 ports on the south edge (M5, 3.0 to 10.0 um)
    check: ports        PASS  input stream: 44 ports on the south edge (M5, 151.1 to 180.0 um)
    check: ports        PASS  output stream: 44 ports on the south edge (M5, 188.0 to 236.0 um)
    check: ports        PASS  apb: 84 ports on the west edge (M4, 10.5 to 138.2 um)
    check: ports        PASS  scan: 35 ports on the north edge (M5, 10.0 to 121.2 um)
    check: chains       PASS  13268 of 13268 scan flops on a chain
    check: PASS

Every tile and register file stands in its planned orientation (west tiles R0, east tiles R180, west-side
register files R0 and east-side ones MY) with its 2 um halo and no row or cell inside it. Nothing needed
mending. Its planted fault (``tests/cases/faults/turn_tile.py``, tile 4 turned to R0) was run by hand on a copy
of the placed database and failed the check::

    check: orientation  FAIL  gen_stage\[4\].u_tile is R0, planned R180
    check: region       FAIL  gen_stage\[4\].u_tile at (362.02, 299.16) LOCKED, planned in (259.50, 232.28) to (363.02, 300.16)
    check: keep-outs    FAIL  gen_stage\[4\].u_tile halo 2.00 um (planned 2.00), 32 rows and 48 cells inside it
    check: FAIL (3: keep-outs, orientation, region)

A release run plants it as the ``[[fault]]`` ``east_tile_turned``.

The tile
--------

The tile's full sign-off run gave SIGNOFF PASS (27 checks passed, no release bars) and wrote the tile's rows of
``runs/signoff.csv``::

    figures: bench_frame_cycles=1.4658e+07 synth_cells=24597 die_area_um2=6688.1 core_area_um2=6331.2 cell_area_um2=3643 wire_length_um=1.0461e+05 power_mw=10.662 period_ns=1 setup_slack_ns=0.036447 hold_slack_ns=0.011847 timed_endpoints=13082 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS tvsr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures equal run 045's, which built the same tile at other thread counts.

The top
-------

The balanced tile took the latest sink back under 600 ps on placed wires, and the ECO's trim on the extracted
wires brought it to 570.1 ps at SS with a spread of 74.0 ps::

    clock budget: final slow flops 566.7 to 619.8, register files 45.9 ps ahead of the ungated registers, spread 79.6 ps
    clock budget: final fast flops 373.7 to 434.0, register files 19.4 ps ahead of the ungated registers, spread 65.6 ps
    eco: latest clock arrival 571.8 ps at the slow corner
    eco: 33 unit swaps and 44 leaf swaps in the clock trim, 3 leaves more than 12 ps off kept
    clock budget: trimmed slow flops 526.9 to 570.1, register files 39.2 ps ahead of the ungated registers, spread 74.0 ps
    clock budget: trimmed fast flops 345.3 to 393.3, register files 20.5 ps ahead of the ungated registers, spread 59.6 ps
    eco: pass 1, hold slack -7.43 ps, inserting buffers
    eco: pass 2, hold slack 3.81 ps, inserting buffers
    eco: 49 delay buffers added

The clock tree stage added 11,764 hold buffers and global route 2,126, with 0 overflow. Detailed route ended
with 0 violations after 1 h 18 min. The ECO's first reroute took about as long again, because the router's
first iteration met 6,954 violations after the nets were rerouted, and its second reroute (6,719 after the first
iteration) was still running when the run was stopped at the end of the session, so the top has no final
database from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037 (release 1.1)
     - Run 044
     - Run 046
   * - Spread at SS, FF at the clock tree stage (placed wires)
     - 73.1, 58.2 ps
     - 89.2, 68.6 ps
     - 79.6, 65.6 ps
   * - Latest sink at SS after the ECO's trim (views)
     - 563.2 ps
     - 603.5 ps
     - 570.1 ps
   * - Spread at SS, FF after the ECO's trim (views)
     - 88.1, 81.8 ps
     - 89.9, 68.3 ps
     - 74.0, 59.6 ps
   * - Hold buffers at the clock tree stage, global route
     - 10,219, 1,737
     - 9,836, 2,223
     - 11,764, 2,126
   * - Tile power, setup at SS, hold at FF (sign-off)
     - 11.23 mW, +13.3, +10.4 ps
     - 10.67 mW, +11.7, +11.7 ps
     - 10.66 mW, +36.4, +11.8 ps

Not run: the rest of the top's ECO, its final stage, its sign-off and ``--record``, the own checks on the routed
layouts and the hand-off views. The clean ``make signoff`` of main with the release bars has not been run. The
top's ECO with its two reroutes makes the top's flow longer than 4.5 h at 8 threads, so recording the top and a
clean ``make signoff`` after it need about 12 hours in all.
