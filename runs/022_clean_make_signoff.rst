022: make signoff from a clean checkout of commit 40c14ff
=========================================================

Run 022 is ``make signoff`` in a fresh clone of commit 40c14ff, which holds the ECO of run 021, with an empty
build folder, at 8 threads. It started at 00:30 and ended at 04:29 (3 h 59 min). It shared the machine with run 023 for
most of that time, and its detailed route was held for the five minutes in which run 023's ECO routed, so the
stage times are longer than run 020's: the top's clock tree stage took 17 minutes, global route 13, detailed
route 50 and the ECO 42.

Reproduction
------------

Every stage gave the same database as run 020 up to the ECO, and the same as run 021 after it, by the
checksums that the flow prints:

::

    tile 5_2_route       f7043e2cc44613abfccc    runs 020 and 022
    top  5_2_route       54e354bb6bcb231c147c    runs 020 and 022
    top  5_3_fillcell    b64491939ac30ca903f1    runs 020 and 022
    top  6_1_fill        fe521cebef50b26b994f    runs 021 and 022 (after the ECO)

So run 021's figures, which came from a rerun of the ECO in a copy of run 020's build, are those of a clean
checkout. Since the stages before the ECO repeat exactly at 8 threads, run 023, which reran the newer ECO on the
same routed database, stands for a clean checkout of its commit. A clean ``make signoff`` of that commit was not
run.

Results
-------

Both levels gave SIGNOFF PASS, with every figure equal to run 021's (the record check passed against
``runs/signoff.csv``):

::

    SIGNOFF PASS tvsr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tvsr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Tile
     - Top
   * - Setup at SS
     - +75.5 ps
     - +30.9 ps
   * - Hold at FF
     - +11.3 ps
     - +1.4 ps
   * - Port skew
     - 9.8 ps
     - 33.4 ps
   * - Static IR drop
     - 0.17%
     - 1.68%
   * - Cells, cell area
     - 26,625, 3,638 um2
     - 42,877, 7,691 um2
   * - Power
     - 11.3 mW
     - 164.5 mW

Of the own checks, the reset, scan, threshold share and floorplan checks passed, the hand-off views were
written, and two failed as in run 021, both on the pending list of that commit: the clock tree (spread 103.8 ps
at SS, 73.0 ps at FF) and flat timing. So ``make signoff`` ended in FAIL on the own checks, with both levels at
SIGNOFF PASS.
