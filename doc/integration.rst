Irvine-TVSR integration notes
=============================

``tvsr_top`` is delivered as a hardened block with eight instances of the hardened tile ``tvsr_tile`` and 18
``fakeregfile_128x64`` macros inside it. You place it as one macro, connect its ports as *Irvine-TVSR interface*
describes, feed its supplies at the bumps above it, and bring ``clk`` to its southwest corner. This note says
where the pins are, what the block expects of its clock, resets and supplies, what the hand-off views contain,
and what was not checked. The README says which targets are met and which stand open, each with its run.


Pins
----

The die is 368.1 x 306.7 um (1.2:1). Every pin of the top lies on the edge that faces the logic that drives it.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Layer
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south, at the west corner (within 10 um of it)
     - M5
   * - input stream
     - ``s_axis_*``
     - south, west of the centre
     - M5
   * - output stream
     - ``m_axis_*``
     - south, east of the centre
     - M5
   * - APB, its clock and reset, ``irq``
     - ``pclk``, ``presetn``, ``psel`` to ``pslverr``, ``irq``
     - west, over the lower two tiles
     - M4
   * - scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - north, over the west column
     - M5

The tile's ports all lie on its east edge on M4, read words at the south end, write words at the north end and
control, configuration, clock and scan between them. The west column of tiles is placed R0 and the east column
R180, so each tile's port edge faces the macro field.


Clock
-----

``clk`` must enter at the southwest corner, where its pin is. Every flop and macro is specified at no more than
600 ps of insertion delay from that pin and within 100 ps of each other, so that the block lines up with its
neighbours in the display pipeline. Flat timing of run 037 (release 1.1, both netlists and their parasitics)
gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latest arrival
     - Earliest arrival
     - Spread
   * - SS
     - 559.3 ps
     - 474.5 ps
     - 84.7 ps
   * - FF
     - 385.8 ps
     - 306.9 ps
     - 78.9 ps

The latest sink at both corners is a register of estimate buffer 0's write path and the earliest a register of
the network's delay line 2. Release 1.0 (run 032) gave 562.0 ps and 99.98 ps at SS and 79.0 ps of spread at FF.

The register files are clocked ahead of the registers on purpose, to cover their 50 ps of hold (38.9 ps ahead of
the ungated registers' mean at SS and 22.5 ps at FF on the ECO's reading after its clock trim, run 037). Each tile's ``clk`` pin is driven by a BUFx12f beside it, which gave 17.5 to 23.9
ps of slew at SS on run 037's final database, and the tile views state the tile's insertion delay at 22 ps of
clock slew. The tile is timed at up to 60 ps at its clock pin, the budget of the specification's timing split.
``pclk`` enters on the west edge with the APB ports and is asynchronous to ``clk``.

The port budgets count from the registers' mean clock arrival at each corner. Give the block its clock with the
same latency as the neighbours that the budgets assume, or shift the budgets by the difference.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (input, output delay)
     - ``shift``
   * - input stream
     - 450 ps, 450 ps on ``s_axis_tready``
     - 2.5 ns
   * - output stream
     - 400 ps, 400 ps on ``m_axis_tready``
     - 2.5 ns
   * - APB (on ``pclk``)
     - 2.0 ns both ways
     - 2.5 ns
   * - scan ports (``scan_in``, ``scan_out``)
     - 500 ps
     - 2.5 ns

Every minimum delay is 0 against the same reference. In ``shift`` both clocks run at 100 MHz with ``scan_en``
at 1.


Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and released
through two flops of its own domain. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. A reset of one domain alone leaves the other running. A core reset loses the quads in
flight and keeps the registers, and an APB reset restores the registers' defaults while the planes in flight
finish on the values already applied. *Irvine-TVSR interface*, section Resets, gives every outcome and what an
access in the first cycle after each reset does.


Scan
----

The flow swaps every flop for a scan flop and stitches 17 chains at the top. Chains 0 to 15 run on ``clk``:
each starts at its ``scan_in`` port on the north edge, passes top registers down to one chain of a tile
(chain k through chain k mod 2 of tile k/2), and comes back up through top registers to its ``scan_out``.
Chain 16 holds the APB registers on ``pclk``. ASAP7's scan flop has only an inverted output, so a chain's data
inverts at each flop. ``make own-checks`` shifts a pattern through every chain of the final netlists
(``scripts/own/scan_chains.py``) and reports each chain's length. To shift, hold ``scan_en`` at 1, run both
clocks at up to 100 MHz, and keep both resets high. The register file wrapper holds both macro enables low
while ``scan_en`` is 1, so shifting never reads or writes a macro.

``scan_en`` is static and timed in neither mode. Change it only while both clocks are stopped.


Supplies and power
------------------

The top carries ``VDD`` and ``VSS`` on M8 and M9 straps, reaches the tiles' M6 grids through M7 and the macros'
M4 straps through M5 to M7. Signals use M1 to M7 inside the top and M1 to M6 inside each tile, so M8 and M9 over
the block hold only its own supply straps.

The static IR drop limit of 3% a rail is shared: 1% for the tile and 2% for the top, because their drops add.
The top's figure assumes that each rail is fed by bumps on a 50 um grid, with 16 um pads over the M9 straps, as
``power.sources`` in ``signoff/tvsr_top.toml`` lists them. A coarser bump pattern raises the drop. Run 037 gave
0.19% in the tile and 1.22% (VDD) and 1.24% (VSS) at the top, 1.43% in all (run 032: 1.13% at the top on each
rail). The macros are placed where their halo edges
lie about 1.8 um from the nearest pair of M5 straps, because the rows beside a macro reach a strap only along
their M1 and M2 rails. Run 031, with up to 5.3 um of rail between a row end and its strap, gave 2.16% at the top.

Sign-off's power check reads the activity of the bench's sustained workload at TT. Each register file should
count 2.0 mW, as the specification asks. Release 1.1's copy of the view dropped the clock-pin energy but kept
128.9 uW of leakage, so each counted 2.15 mW there (record 038). The present flow drops the leakage too. The
figures rest on the register file's typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Total
     - Of which
   * - tile (runs 032 and 037)
     - 11.2 mW
     - clock 3.8 mW, leakage 0.08 mW
   * - top (run 037)
     - 165.8 mW
     - eight tiles at 11.2 mW each, 18 register files at 2.0 mW each, and 17.3 mW in the top's own clock
       network (run 032: 164.5 mW, its clock network not kept)


Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Tile
   * - layout
     - ``tvsr_top.gds``, with the tiles' layout merged in
     - ``tvsr_tile.gds``
   * - abstract
     - ``tvsr_top.lef``
     - ``tvsr_tile.lef``
   * - netlist
     - ``tvsr_top.v``, with each tile as an instance of ``tvsr_tile``
     - ``tvsr_tile.v``
   * - parasitics
     - ``tvsr_top_SS.spef``, ``tvsr_top_TT.spef``, ``tvsr_top_FF.spef``
     - ``tvsr_tile_SS.spef``, ``tvsr_tile_TT.spef``, ``tvsr_tile_FF.spef``
   * - constraints
     - ``tvsr_top_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT and FF
     - ``tvsr_tile_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT and FF
   * - timing model
     - none
     - ``tvsr_tile_slow.lib``, ``tvsr_tile_typical.lib``, ``tvsr_tile_fast.lib``

The kit has one set of extraction rules for every corner, so the three parasitics files of a level are the
same extraction. The sources in ``constraints/`` compute each port budget from the register nearest the mean
clock arrival at the loaded corner, with a procedure of the sign-off tool that you may not have. ``make
handoff`` therefore loads each level at each corner alone, with its parasitics, reads the sources in each
mode and writes the constraints back out (``flow/scripts/handoff_sdc.tcl``), so each file gives every budget
as a number against a named reference register.

Each tile timing model is measured on the routed tile in a session that loads its corner alone, with the
tile's extracted wires read back (``flow/scripts/tile_views.tcl``). The script times the tile from zero port
delays and no clock uncertainty, and reads:

- setup and hold of each data input, with the 5% derates in place, at 10, 50, 150 and 300 ps of data slew and
  10, 25, 50 and 100 ps of clock slew;
- the latest and the earliest clock-to-output of each output, without derates, at the same clock slews and at
  seven loads from 1.44 to 92.16 fF, with the output slew at each point.

``flow/scripts/tile_liberty.py`` then writes these tables into the pins, area and clock tree delay
(``min_clock_tree_path`` and ``max_clock_tree_path``) that ``write_timing_model`` gives, in place of that
writer's own arcs, which were single values at zero slew without derates, and one clock-to-output arc. Your
timer applies its own derate to a clock-to-output arc as a whole, which is what flat timing does cell by cell,
and no derate to a check arc, which already holds the tile's. The early and the late clock-to-output arc carry
the SDF conditions ``early`` and ``late``, because OpenSTA keeps only one of two arcs that agree in pins and
type. Each data pin carries a ``max_transition`` of 150 ps and ``clk`` one of 60 ps, the budgets of the
specification's timing split, and the tile is signed off across those slews. Drive the pins within them.

On run 037's layouts the top timed on these views agreed with flat timing within 4.40 ps on every path into
and out of the tiles at SS and FF (run 032: 4.14 ps), where the views written by ``write_timing_model`` differed
by up to 52.5 ps (records 024, 032 and 037).


What was not checked
--------------------

- The register file has a typical-only timing model. Its paths are timed at SS and FF with a 10% derate on its
  delays, and every figure that passes through it is an estimate.
- Sign-off's deck reads the top's GDS with the tiles merged in. Its markers lie in rules that stock ASAP7 blocks
  also break, and no class of error beyond those was found.
- Dynamic IR drop, electromigration and crosstalk delay were not analysed. Power comes from one workload run at
  TT.
- Timing of ``shift`` mode uses the same layout and constraints file with ``scan_en`` held at 1. No ATPG was run,
  and the scan check shifts a pattern through each chain without capturing.
