006: tile clock gate feed and first routing
===========================================

The tile's tree came out at 242 to 346 ps in run 004, above the 250 ps that the tile may take. The
tree builder takes the pipeline's clock gate for a macro and gives it a tree of its own, two BUFx24
deep, ahead of the gated branch, and then delays the free branch with four buffers to match::

    [INFO CTS-0011]  Clock net "clk" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 199 sinks.
    [INFO CTS-0010]  Clock net "pipe_clk" has 3044 sinks.
    [INFO CTS-0036]  inserted 4 delay buffers

Larger sink clusters (30 sinks, 60 um) and ``-balance_levels`` changed nothing. The tile's
post-tree hook (``flow/scripts/tile_post_cts.tcl``) now removes the buffers that feed the clock
gate and as many of the free branch's delay buffers, so the port drives the gate directly. On the
same placement, at the slow corner with the port's BUFx4 driver included:

.. list-table::
   :header-rows: 1

   * - Tree
     - Earliest flop (ps)
     - Latest flop (ps)
     - Spread (ps)
   * - stock (run 004)
     - 242.9
     - 310.9
     - 68.0
   * - gate fed from the port, no free-branch buffer removed
     - 202.6
     - 286.8
     - 84.2
   * - gate fed from the port, two delay buffers removed
     - 198.1
     - 255.2
     - 57.1

The hold margin of the tile went from 10 to 15 ps, because hold inside a block reads 4 to 6 ps
worse in flat timing. That doubled the hold buffers after the tree (1,202 to 2,376), almost all of
them on scan paths from a flop's QN to the next SI.

Run 006 routed the tile of run 004's RTL with that tree, to try the route settings. Global
routing had no overflow (M2 at 46.8%) and detailed routing ended with no violation after 985 s at 6
threads. Filling stopped on the first try::

    [ERROR DPL-0050] No fillers found for RVTN.

A gap takes the filler of its neighbors' implant, so the list now holds FILLER and FILLERxp5 of
all three flavors. The override in the configs keeps the platform from appending its decap cells,
whose M1 shapes can run beside a routed wire.

Run 007 rebuilt the tile from synthesis on the RTL that registers the advance before the clock
gate, in 37 min 38 s at 4 threads. The advance port's path (-5.9 ps at global route in run 006)
is gone, and the worst path is the slot select into the horizontal gradient, 16 cells deep.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (old RTL)
     - Run 007
   * - WNS at SS, global route
     - -5.9 ps (``ctl_advance`` to the gate)
     - +33.4 ps
   * - WNS / hold at SS, routed
     - not extracted
     - +54.8 / +37.6 ps
   * - WNS / hold at FF, routed
     - not extracted
     - +215.6 / +10.0 ps
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Utilization after fill
     - 54%
     - 53%

The first sign-off run on run 007 (``build/flow_tile/signoff_run007``, record 007) failed two electrical
items among others::

    fail slew/func/SS: 1 pins over; worst u_pipe_gate/u_cell/SE 0.3222 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Record 008 gives their fix, and record 007 the run's other failures.
