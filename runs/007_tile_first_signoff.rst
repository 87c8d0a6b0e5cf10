007: first whole sign-off run of the tile
=========================================

The tile was taken through its clock tree, routing on M1 to M6, fill and GDS from the RTL of commit
``84e792c`` (the registered advance and the inverter-free delay lines), and ``signoff run
signoff/tvsr_tile.toml -j 6`` then ran every check on it in 8 min 49 s. 23 checks passed and four
failed::

    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 19182 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    fail unread_input: cfg_wdata[12], cfg_wdata[13], cfg_wdata[14], cfg_wdata[15]
    FAIL  electrical   fail slew/func/SS: worst u_pipe_gate/u_cell/SE 0.3222 ns (at most 0.32)
                       fail port_buffers: scan_out[0]
    FAIL  gatesim      fails from seed2, ones: fakeregfile_128x64: read and write of word 22 on one edge
    ERROR record       runs/signoff.csv has no row for tvsr_tile
    figures: setup_slack_ns=0.054827 hold_slack_ns=0.010023 power_mw=11.237 synth_cells=24596

Gate simulation failed at the first clock edge, before reset had acted. From random and all-ones
starts the macro enables of the top, in which the tile is simulated, were random, and the reset
synchronizers kept their power-up values, because an asynchronous clear acts on an edge in
simulation and the testbench held the resets low from time 0. The macro enables are now ANDed with
the synchronized core reset, and the testbench drops both resets 1 ps after time 0. With both,
``--only bench,gatesim`` passed 12 of 12 gate runs.

The four configuration data bits that no tile register uses are listed under ``[[allow]]`` with their
reason, and ``structure`` then passed. The slew at the clock gate's test enable and the missing
buffer on ``scan_out[0]`` come from the scan stitching, which adds no buffering after it. Both stand
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - After the fixes
   * - structure
     - 5 of 6
     - 7 of 7 (``--only structure``)
   * - gatesim
     - 0 of 12
     - 12 of 12 (``--only bench,gatesim``)
   * - electrical
     - 10 of 13
     - not rerun
