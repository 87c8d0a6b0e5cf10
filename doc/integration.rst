Irvine-TVSR integration notes
=============================

``tvsr_top`` is delivered as a hardened block with eight instances of the hardened tile ``tvsr_tile`` and 18
``fakeregfile_128x64`` macros inside it. You place it as one macro, connect its ports as *Irvine-TVSR interface*
describes, feed its supplies at the bumps above it, and bring ``clk`` to its southwest corner. This note says
what the hand-off views contain and what they leave out. The design is not signed off yet. The README lists what
stands open.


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
     - ``tvsr_top.spef``
     - ``tvsr_tile.spef``
   * - constraints
     - ``tvsr_top.sdc``
     - ``tvsr_tile.sdc``
   * - timing model
     - none
     - ``tvsr_tile_slow.lib``, ``tvsr_tile_typical.lib``, ``tvsr_tile_fast.lib``

The constraints are those that the flow wrote out, with every port budget resolved to a number. The sources in
``constraints/`` compute the budgets from the registers' mean clock arrival with a procedure of the sign-off
tool, which you may not have.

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

On run 023's layouts the top timed on these views agreed with flat timing (both netlists and parasitics)
within 8.3 ps on every path into and out of the tiles at SS and FF, where the earlier views differed by up to
52.5 ps (record 024).

Clock
-----

``clk`` must enter at the southwest corner of the block, where its pin is. Every flop and macro is specified at
no more than 600 ps of insertion delay from that pin and within 100 ps of each other, so that the block lines up
with its neighbours in the display pipeline. ``pclk`` enters on the west edge with the APB ports and is asynchronous to ``clk``.
The register files are clocked ahead of the registers on purpose, to cover their 50 ps of hold. Record 023 gives
the measured insertion and spread, and the README says which of these figures are met.

The port budgets of the constraints count from the registers' mean clock arrival at each corner (450 ps of input
delay on the input stream, 400 ps of output delay on the output stream, 2.0 ns on APB). Give the block its
clock with the same latency as the neighbours that the budgets assume, or shift the budgets by the difference.


Supplies
--------

The top carries ``VDD`` and ``VSS`` on M8 and M9 straps, and the tiles' grids reach up to M6. The static IR
drop limit of 3% a rail is shared: 1% for the tile and 2% for the top. The top's figure assumes that each rail
is fed by bumps on a 50 um grid, with 16 um pads over the M9 straps, as ``power.sources`` in
``signoff/tvsr_top.toml`` lists them. A coarser bump pattern raises the drop.

Signals use M1 to M7 inside the top and M1 to M6 inside each tile, so M8 and M9 over the block hold only the
block's own supply straps.


Scan
----

The flow swaps every flop for a scan flop and stitches 17 chains at the top. Chains 0 to 15 run on ``clk``:
each starts at its ``scan_in`` port on the north edge, passes top registers down to one chain of a tile
(chain k through chain k mod 2 of tile k/2), and comes back up through top registers to its ``scan_out``.
Chain 16 holds the APB registers on ``pclk``. ASAP7's scan flop has only an inverted output, so a chain's data
inverts at each flop. ``make own-checks`` shifts a pattern through every chain of the final netlists
(``scripts/own/scan_chains.py``) and reports each chain's length. In shift mode both clocks run at 100 MHz with
``scan_en`` at 1, and the register file wrapper holds both macro enables low.
