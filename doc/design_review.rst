Irvine-TVSR design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it. The review worked from the plan
and the requirements only. It worked concrete cases through the plan step by step, recomputed its budgets and
reported only the faults that it could show with a failing case. The plan was then fixed. A second review of the
fixed plan followed the same rules.

A serious fault gives wrong output, a hang or a missed target. A minor one costs margin or shows only in a corner
case. The column "Covered by" names the testbench run or the flow check that is meant to cover the fault. It
records what each check is for, not its result.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After the last Cr column of a frame, ``advance`` waited for the next input column, which belongs to the
       next frame about 2 million cycles later. The last 1,216 positions stayed in the pipeline until then, and
       for good if the stream paused. A drain for COMMIT deadlocked the same way.
     - serious
     - Past a plane's last column, ``advance`` waits only for output room, and the feeder issues empty positions
       until the next plane starts. The first beat of a plane with COMMIT waits until the copy has ended.
     - drain, commit
   * - 2
     - Every stripe sent 224 columns. An 8K luma plane needs 35 stripes for its 7,680 columns, so the last stripe
       sent 160 replicated columns, and the last chroma stripe 192.
     - serious
     - The geometry registers give each plane's width, and the last stripe sends only the columns that remain,
       with TLAST after them.
     - width
   * - 3
     - An estimate saturated at 4095 rounded to 1024 and wrapped to 0 in 10 bits, so full white left as black.
     - minor
     - The sequencer saturates at 1023 after rounding.
     - fullscale
   * - 4
     - The top's unit estimates added up to 14,700 cells against the 14,000 stated, before the estimate buffers'
       slot selects (about 120 two-input selects each).
     - minor
     - The top is planned at about 15,000 cells.
     - cell count of the first synthesis, recorded in ``runs/``
   * - 5
     - The unpacker stalled whenever its write address equalled the feeder's read address. After a reset or an
       input underrun, the stalled feeder waits on exactly the column that the unpacker must write next, so
       neither moves.
     - serious
     - The unpacker waits only where the feeder reads that address in the same cycle.
     - reset_core, reset_apb, reset_both, underrun
   * - 6
     - ``advance`` takes effect two cycles after it is decided, but the input test looked at the present read
       address. With the input starved, the feeder read a column that was not yet written and took an old row or
       X.
     - serious
     - The test looks at the column that the feeder will read when the decision lands.
     - underrun, stalls (with the macro model's X and collision checks)
   * - 7
     - The APB side clears COMMIT when it acknowledges a copy. A core reset during the tile loads left some tiles
       on old values, and no COMMIT remained to repeat the copy.
     - serious
     - The core requests a fresh copy after every core reset, before it raises ``s_axis_tready``.
     - reset_core
   * - 8
     - An APB reset during a copy changed the registers while the core's synchronized acknowledge still stood,
       so the core captured a mix of old and reset values.
     - serious
     - The core captures into staging registers and applies them only if the acknowledge still stands after the
       capture. The second review widened this check.
     - reset_apb
   * - 9
     - The ready outputs were registers with a synchronous reset, so a beat or an APB write could complete on the
       edge where a reset began.
     - minor
     - Each ready output is also forced low by its domain's asynchronously asserted reset.
     - reset_core, reset_apb, reset_both (the bench's check that no handshake completes in reset)
   * - 10
     - In scan shift the macros' enables and addresses carry chain data, so a macro can be read and written at one
       address and the macro model's X check fires.
     - minor
     - The SRAM wrapper holds both enables low while ``scan_en`` is 1.
     - scan shift simulation through every chain
   * - 11
     - At 85 x 57 um and 58% the tile left 0.117 um2 a cell. About 3,000 scan flops (SDFHx1, 0.36 um2) raised
       it to 62%, and clock tree and repair to 67 to 76%.
     - serious
     - The tile is sized from the scan netlist's area plus the flow's growth, to 101.5 x 65.9 um since run 013,
       and the die to 368.1 x 306.7 um.
     - utilization check of the placed tile, first synthesis and placement record in ``runs/``
   * - 12
     - With one feed point a bump on a 50 um grid, the top dropped about 2.3% against its 2% share. The kit's
       macro view also charges about 5.4 mW a macro at 1 GHz, to which the stated 2.0 mW is added.
     - serious
     - Feed points run along the M9 straps under each bump pad. The flow uses a copy of the macro view without
       the clock-pin energy, so each macro counts exactly 2.0 mW.
     - ``signoff`` IR drop at the top and the tile
   * - 13
     - The east column, placed MY, kept its read ports at the south end, but the east tiles read the buffer to
       their north, so 169 bits crossed the whole tile edge.
     - minor
     - The east column is placed R180.
     - floorplan check of orientations and pin sides, placed wire length
   * - 14
     - A 40 ps macro clock lead built at SS shrinks to about 22 ps at FF, where an SLVT driver misses the macros'
       50 ps hold by about 5 ps.
     - minor
     - The lead is set at FF, the registers that drive macros are RVT, and room is left for hold buffers.
     - hold at FF in the first full ``signoff`` run


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Cb followed Y, and Cr followed Cb, with no gap while the tiles still finished the previous plane's last row
       pairs. Those tiles then read slots and edge flags that the next plane's first rows had taken, with another
       height and stripe count, so rows at the plane boundary were corrupted.
     - serious
     - Every plane starts on a drained pipeline, and the row counts restart at every plane. This costs under
       5,000 cycles a frame.
     - workload, drain, underrun (pauses of 128 to 1,024 cycles before Cb and before Cr)
   * - 16
     - One set of geometry registers served all three planes, but the chroma planes of a 4:2:0 frame are half the
       luma size in each direction, so no setting described a whole frame.
     - serious
     - Separate Y and chroma geometry. The core steps through Y, Cb and Cr itself and takes COMMIT only before a
       Y plane.
     - commit, workload
   * - 17
     - The core applied a copy if the synchronized acknowledge stood three cycles after the capture. An APB reset
       changes the registers on a pclk edge, and its dropped acknowledge reaches the core up to one pclk period (5
       core cycles) plus the synchronizer's delay later, so a mixed copy could pass. One sample also misses an
       acknowledge that fell and rose again.
     - serious
     - The acknowledge must stand without a break from the capture until 12 core cycles after it.
     - reset_apb, reset_both, and the proof in ``formal/cfg``
   * - 18
     - A core reset during a stall found the tiles' pipeline clocks gated off by ``advance``, so their synchronous
       resets never acted, and the gated pipelines left reset with stale valid bits.
     - serious
     - Every pipeline clock gate is forced open during core reset, and each reset has a stated minimum length.
       The tiles register advance or reset into their gates' enables.
     - reset_core (a 16-cycle reset after a 400-cycle output stall), reset_both


Review of the release 1.1 clock tree
------------------------------------

The plan for release 1.1, a top-level clock tree that the tree builder balances with margin on spread and hold,
was reviewed against the requirements, the released scripts and runs 019 to 032, by the same rules. Nothing was
run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tree builder takes a sink's insertion delay only from a macro's timing view, never from a buffer's
       input, and balances by its own one-corner estimate, which was about 100 ps off in run 019. Handing it the
       tile and register file clock buffers as sinks cannot work.
     - serious
     - The tile clock buffers are placed before the builder runs, so it balances each tile through its buffer.
       The register files stay on the tree, and the clock tree stage's copy of their view states the lead as their
       insertion delay. What follows the builder is a trim with a stated bound: one delay buffer and three
       threshold swaps a unit, one swap a leaf, each change logged.
     - clock tree stage log (``clock budget`` and ``trim`` lines), record 033
   * - R2
     - A spread target of 85 ps at SS leaves no room, since the register files' lead is 45 to 60 ps at SS, a
       tile's own tree spans about 34 ps and the best routed spread so far was 87.3 ps (run 031).
     - serious
     - The target is 90 ps at SS and at FF, from a spread budget in the specification that adds the lead, the
       register files' trim tolerance, the top registers' band and an allowance for routing. The lead is set
       from it (45 ps at SS, about 20 ps at FF), with hold buffers at the macro inputs as the fallback. The
       ECO's own spread limit follows (90 ps with a margin of 10 ps).
     - own clock tree check at SS and FF (run 037: 84.7 and 78.9 ps)
   * - R3
     - Hold of +5 ps with the ECO aiming at 5 ps and a floor of 3 ps contradicts itself, since the reroute and
       the views take up to 3.4 ps.
     - serious
     - The ECO aims at 8 ps and buffers what the reroute leaves below 8 ps (6 ps in run 034, which then read
       +4.75 ps on flat timing). The record gives the worst hold and the endpoints under 5 ps before the ECO, and
       the hold buffers of the clock tree stage and the ECO, against run 032.
     - sign-off hold at FF, own flat timing (run 037: +6.5 ps on both)
   * - R4
     - The plan demanded the margins even after three recorded attempts, which its fallback allows to stand.
     - minor
     - A margin that three attempts miss is recorded with its best figure and cause.
     - README and run records


Review of the release 1.2 power plan
------------------------------------

The plan for release 1.2, the top's own power cut at its cause starting with the network's delay lines, with
the testbench locked, was reviewed against the requirements, the released RTL, scripts and configurations and
record 037, by the same rules. Nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - New tests were to go into a new bench file, such as a checker bound into a module. The bench may not
       reach inside ``dut``, a file that the locked bench does not instantiate is never built, and the top
       already has the twelve runs that ``signoff`` allows, so no such test could catch the two tile survivors,
       which change internal state only.
     - serious
     - A check on internal state is a further run at the tile or an assertion in the RTL module that it
       watches, stating a property of the specification. Where neither can show a mutant, the argument goes in
       ``tb/README.rst``.
     - sign-off's mutant check at the tile, the tile's assertions and a seventh tile run, ``tb/README.rst``
   * - P2
     - The release run's record check holds power, cells, area and wire within 2% of ``runs/signoff.csv``, and
       ``--record`` cannot run with ``--release``. Recording the file from the release run alone leaves 1.1's
       165.8 mW in it, and a power cut of 8% fails the release run.
     - serious
     - ``runs/signoff.csv`` is recorded from a full build of the candidate and committed before the clean
       release run of that commit.
     - record check of the release run
   * - P3
     - Per-entry clock gates (about 872 gates of ten flops) take most of the top's registers out of reach of
       the clock tree stage's and the ECO's trims, which act only through buffers that clock one unit alone,
       while 1.1 reached its 90 ps spread only through the ECO's trim. The spread budget counts 18 gates.
     - serious
     - The delay lines move words of eight samples once every eight ticks, with one gate a line and seven
       collect gates shared by the lines, so the top has 25 gates with buffered trees, each a trim unit as
       before. The clock structure counts them, the power figures count the trees behind them, and the spread
       counts their registers.
     - own clock tree check at SS and FF (not yet run on a build of 1.2), records 041 and 042 (25 gates trimmed
       at the clock tree stage, 78.1 and 51.4 ps of spread after the ECO's trim, delay lines at 3.61 mW)
   * - P4
     - ``flow/flow.mk`` passes ``--release`` only with an empty pending list, so a missed aim listed as a pending
       row would silently drop the release bars and the planted faults. Moving the list to ``tb/pending`` with
       the locked row copied in would do the same.
     - serious
     - The pending list stays in ``signoff/pending``. A missed aim of the release is a listed miss in the README
       and the record, never a pending row.
     - release run log showing ``--release`` and the faults
   * - P5
     - The release clone of run 037 had no lock beside it, so sign-off's lock check read "not applicable". With
       the testbench locked, a changed bench would then pass unseen.
     - minor
     - The release run is placed so that the lock comparison applies, and its log shows the lock check passed.
     - release run log
   * - P6
     - "Delayed by exactly 24(k+1) ticks" counted from the line's entry. From the macro read the lines hold 25 to
       193 registers. "88% of cycles" is the frame's share of the clock, not the power check's workload.
     - minor
     - The sample reaches the tile on the same tick as in 1.1, 24 (k+1) + 1 ticks after the macro read. The
       tick share is taken from the workload run.
     - the twelve bench runs against the model (``make bench-top`` on commit b9b3599)
