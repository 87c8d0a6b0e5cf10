018: port registers on clock buffers of their own (clock tree stage only)
=========================================================================

Sign-off holds every register on a port path within 50 ps of the registers' mean clock arrival, and run 015
missed it by 22.5 ps at SS: 156 of the 200 port registers were over, the stream registers on the south edge
up to 72.5 ps late. Run 018 tried to give the port registers a clock of their own. After the tree is built,
the post-tree script gathered the 183 port registers on the free register tree (the other 17 sit behind a
clock gate) into 23 groups of neighbors, gave each group a ``BUFx12f`` at its center, and hung that buffer on
a tap of the register tree at the mean arrival, the way the register files are hung.

Hanging the register files one candidate at a time, with a timing update for each, takes 17 of the stage's
33 minutes, so the groups were hung all at once: every buffer tried one tap a round and kept the best
measured. Each variant ran the clock tree stage alone on run 015's placement, in the second checkout, at 4
threads, with the tile views of run 015.

.. list-table::
   :header-rows: 1

   * - Variant
     - Port registers at FF (mean 313.1 ps)
     - Register files at FF (plan 273.1 ps)
     - After repair
   * - run 015, no groups
     - not measured at this stage (sign-off at SS: up to 72.5 ps from the mean)
     - 272.1 to 313.4 ps
     - setup +2.5 ps, hold +9.6 ps
   * - register files and groups hung at once, 6 rounds, each buffer's six best estimates
     - 332.3 to 369.9 ps
     - 278.0 to 314.4 ps
     - setup +25.7 ps, hold +9.6 ps
   * - as above, each estimate corrected by the buffer's mean error so far
     - 287.2 to 324.9 ps
     - 210.8 to 331.2 ps
     - setup -9.0 ps, hold +9.6 ps
   * - register files one at a time, groups at once
     - 285.8 to 362.8 ps
     - 272.1 to 313.4 ps
     - setup -24.1 ps, hold +9.6 ps
   * - as above, 8 rounds, taps that clock a tile left out
     - 265.5 to 357.7 ps
     - 272.1 to 313.4 ps
     - setup -17.7 ps, hold -48.5 ps

Two groups of the third variant hung on ``delaybuf_1_clk``, a balancing buffer that also clocks tiles: its
long net took 40 ps more once loaded. Leaving such taps out did not help, because buffers that move together
in one round load the same taps, so a round's measure does not hold once the others move. The only variant
that kept the groups within 26 ps of the mean at FF also spread the register files over 120 ps.

None of the variants is adopted, and the script on the main line is run 015's. Port skew stays open. A
group's buffer hung one at a time, like the register files, would take about 20 more minutes a run; a
measured search of that kind, or groups built by the tree builder itself, is the next step.
