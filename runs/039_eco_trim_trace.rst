039: the routed ECO's clock trim and register file guard on run 037's database
==============================================================================

In run 037 the ECO's clock trim made no unit swap, although its 41 units spanned 60 ps, and its register file
guard kept six register files that share a clock buffer::

    eco: gen_stage[5].u_est_buf/u_even/u_macro clocked at 480.5 ps shares its clock buffer, kept
    eco: 10 register files clocked later
    eco: 83 leaf buffers clocked later
    eco: clock trim round 1, units from 489.0 to 548.8 ps at SS, target 522.1 ps
    eco: 0 unit swaps and 306 leaf swaps in the clock trim

Run 039 traces both on copies of run 037's routed database (``5_3_fillcell.odb``) and of the SPEF that its ECO
extracted first (``5_4_eco_before.spef``), loaded as ``flow/scripts/eco_hold.tcl`` loads them, through the flow's
``run`` target at 4 threads. The ECO script was run up to the first pass's hold buffers and stopped before its
detailed route. With the committed scripts this reproduced run 037's log exactly, down to a byte-identical swap
list and the 13 hold buffers of the first pass.

Why the trim made no unit swap
------------------------------

A trace of the trim's first round listed each unit with its error and the buffers that the trim may swap. Of 41
units, 31 were more than 4 ps off the median. Three faults stopped every one of them:

- ``private_chain`` in ``flow/scripts/clock_budget.tcl`` counts the chain's own buffer as another load of the
  net above it, so it never returns more than one buffer. It returned one for 27 units and none for 14.
- The trim swapped LVT buffers alone. Every unit off by more than 4 ps that had a buffer had an RVT or SLVT one.
  Nine register file units had just been made RVT by the ECO's own guard, and the buffers of four tiles, three
  more register file units, one gated tree and the ungated tree had been swapped by the clock tree stage's own
  trim. A late unit on an RVT buffer could not be made faster, nor an early one on SLVT slower.
- The 13 clock gates whose clock pin shares a leaf net with other sinks had no buffer above them, and the buffers
  below the gate, which clock that unit alone, were not looked at.

::

    trace: unit tile       -18.4 ps  gen_stage\[7\].u_tile  chain {tile_clkbuf_7(BUFx12f_ASAP7_75t_R)}
    trace: unit gated      -33.1 ps  u_network/gen_line\[5\].u_gate/u_cell  chain {}  sink net driver clkbuf_leaf_8_clk(BUFx24_ASAP7_75t_L)
    trace: unit register_file   +26.7 ps  gen_stage\[7\].u_est_buf/u_even/u_macro  chain {gen_stage\[7\].u_est_buf/u_even/delaybuf_93_clk(BUFx24_ASAP7_75t_R)}
    trace: unit ungated    +11.9 ps  ungated  chain {delaybuf_102_clk(BUFx24_ASAP7_75t_R)}

The guard and the trim also pulled the register files two ways. The guard sets them against the latest flop
(no earlier than 483.2 ps), the trim against the median less the 45 ps lead (477 ps). Most of their buffers were
SLVT, because the register files read late on the placed wires at the clock tree stage, and the guard's swap from
SLVT to RVT moves a register file by 13.5 to 15.1 ps at SS (7.6 ps from LVT). After run 037's guard, which made up
to two such swaps, the register file units read 9 to 27 ps late against the median.

The guard itself walked up from each register file's ``wclk`` net, where the other member of a shared net counts
as another load, so the six that share a net had no buffer of their own. Its log line said "clock buffers made
RVT" for every register file that it passed, whether or not a buffer in its walk was still LVT.

Why the extracted spread differs from the clock tree stage's
------------------------------------------------------------

The clock budget report of ``flow/scripts/clock_budget.tcl`` was run on each stage's database of run 037:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Flops at SS
     - Spread at SS, FF
   * - ``4_cts.odb``, placed estimate (the clock tree stage's own reading)
     - 552.9 to 609.3 ps
     - 73.1, 58.2 ps
   * - ``5_1_grt.odb``, placed estimate
     - 553.0 to 609.3 ps
     - 73.1, 58.2 ps
   * - ``5_1_grt.odb``, global route estimate
     - 574.9 to 637.4 ps
     - 82.9, 63.4 ps
   * - ``5_3_fillcell.odb``, placed estimate
     - 553.0 to 609.3 ps
     - 73.1, 58.2 ps
   * - ``5_3_fillcell.odb``, extracted (the ECO's wires before it swaps)
     - 466.7 to 563.2 ps
     - 99.7, 85.1 ps

On the placed estimate, every unit of the routed database arrives within 0.1 ps of the clock tree stage's. No buffer
on a clock path was added or moved by global routing, its repair or detailed routing. The whole difference comes
from the wires. From the placed estimate to the extracted wires every unit came earlier at SS: the tiles by 57 to
74 ps, the register files by 59 to 79 ps, the gated trees by 64 to 91 ps and the ungated tree by 54 ps. More than
half of that is wire delay, 24 ps of it on the clock port's own net, which every unit shares, and the rest is the
drivers' own delay at their lighter load. The late end of the spread is the ungated tree (609.3 ps placed, 563.2 ps
extracted) and the early end the gated trees and register files (552.9 to 466.7 ps and 536.2 to 463.5 ps).

The cause is the wire model. The clock tree stage estimates clock wires with M5's 0.172 fF/um and 19.3 ohm/um. The
routed trunk and branch nets lie on M4 and M5, at their estimated length (the clock nets of two or three pins
have 3,278 um of route against 3,305 um of bounding box). Their extracted resistance is 0 to 14% above the
estimate, but their capacitance is 0.08 to 0.14 fF/um, half to four fifths of the estimate:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Route
     - Estimate
     - Extracted
   * - ``clk`` (port)
     - 129.2 um, M4 and M5
     - 2,494 ohm, 22.2 fF
     - 2,499 ohm, 13.1 fF
   * - ``net4795`` (``wire4797``)
     - 105.9 um, M4 and M5
     - 2,044 ohm, 18.2 fF
     - 2,178 ohm, 10.6 fF
   * - ``clknet_1_1_0_clk``
     - 266.1 um, M4 and M5
     - 5,136 ohm, 45.7 fF
     - 5,455 ohm, 30.9 fF
   * - ``delaynet_45_clk``
     - 165.9 um, M4 and M5
     - 3,201 ohm, 28.5 fF
     - 3,378 ohm, 14.7 fF

The estimate column is M5's values on the routed length, and the extracted one sums the SPEF's resistors and
gives its total capacitance.

So the estimate overstates the delay of every long clock wire and of the buffer that drives it. The groups with
long wires in their path, the gated trees up the field's centre, the register files and the tiles, gain the most.
The ungated tree leaves the trunk through five stacked delay buffers whose wires take 2 ps or less, so it
gains the least and ends up as the late end. Detailed-route detours play no part, and the global route estimate,
which uses the platform's layer capacitance, reads the tree even later than the placed one.

At FF the extracted reading gives 85.1 ps here. Record 037's hand run of the same report read 81.2 ps. The
settings of that hand run were not kept, so the difference was not traced.

Fix
---

The changes are in ``flow/scripts/eco_hold.tcl`` alone:

- The guard takes the register files on one clock net as one unit (``tree_units``), with the earliest member's
  ``wclk`` against the floor. It swaps one of the unit's own buffers to RVT for each 10 ps below the floor, at
  most two. It logs each unit that it slows with the buffers that it swapped, and a unit that it leaves with the
  reason in one line (hold at its inputs, no buffer of its own, or buffers already RVT). The leaf guard that
  follows skips register files.
- A unit's own buffers are found by a walk that does not count the buffer below as another load, and below a
  clock gate or the ungated tree's root while each buffer is the only load of its net.
- A trim swap moves a buffer one threshold step either way (SLVT, LVT, RVT). A slower clock also needs 20 ps of
  setup on the paths that its sinks launch. The trim swaps no buffer twice, and speeds up a register file unit
  only while its earliest pin lies more than 15 ps above the guard's floor. A unit that it cannot move is logged
  once with the reason.

``private_chain`` in ``flow/scripts/clock_budget.tcl`` keeps its fault, because the clock tree stage uses it too.
There the stage can swap only one buffer a unit, where up to three are meant, and can put on or take off a delay
buffer only within one level of the sink. A fix there changes the clock tree stage's result and was not tried.

Result
------

The changed ECO on the same copy::

    eco: gen_stage[5].u_est_buf/u_even/u_macro + gen_stage[5].u_est_buf/u_odd/u_macro clocked at 480.5 ps with 15.4 ps of hold, gen_stage\[5\].u_est_buf/delaybuf_18_clk made RVT
    eco: 13 register file units clocked later by 18 swaps, floor 483.2 ps
    eco: clock trim ungated at +11.1 ps, delaybuf_102_clk made BUFx24_ASAP7_75t_L
    eco: clock trim u_network/gen_line\[5\].u_gate/u_cell at -33.9 ps kept, clkbuf_0_u_network\/gen_line\[5\].line_clk for 4.0 ps of hold
    eco: 10 unit swaps and 287 leaf swaps in the clock trim, 132 leaves more than 12 ps off kept
    clock budget: trimmed slow flops 475.1 to 555.6, register files 33.5 ps ahead of the ungated registers, spread 80.5 ps
    clock budget: trimmed fast flops 307.6 to 387.0, register files 21.1 ps ahead of the ungated registers, spread 79.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 037
     - Changed ECO
   * - Register file guard: units slowed, swaps, kept
     - 10 register files, 19, 6 kept
     - 13 units (16 register files), 18, none kept
   * - Leaf buffers made RVT by the leaf guard
     - 83
     - 82
   * - Trim: unit swaps, leaf swaps
     - 0, 306
     - 10, 287
   * - Flops at SS after the trim
     - 475.2 to 563.2 ps
     - 475.1 to 555.6 ps
   * - Spread after the trim at SS, FF (views)
     - 88.1, 81.8 ps
     - 80.5, 79.5 ps
   * - Register files ahead of the ungated registers at SS, FF
     - 38.9, 22.5 ps
     - 33.5, 21.1 ps
   * - Data cells made RVT, swaps written
     - 484, 894
     - 441, 840
   * - Setup, hold after the data swaps
     - +36.90, -16.40 ps
     - +36.08, -14.33 ps
   * - First pass: endpoints below 8 ps, hold buffers
     - 44, 13
     - 26, 8

The late end came 7.6 ps earlier, mainly through the swap of the ungated tree's last delay buffer back to LVT.
The early end stays at 475.1 ps on the gated trees. Nine of them (the feeder's, six delay lines' and two of the
sequencer's) were 4.6 to 33.9 ps early and were kept, because their registers held -0.5 to 4.6 ps of hold at FF
before the hold repair. The swap list applied cleanly to the routed database with ``flow/scripts/eco_apply.tcl``.

What was not run
----------------

The first pass's detailed route, the second pass, the slope check, the final stage, sign-off and flat timing were
not run, since the ECO's detailed route needs over 25 GB (run 037). Setup and hold after the repair, and the spread
on flat timing, are therefore not known for the changed ECO. The clock tree stage was not run again.

The clock tree stage balances on a clock wire capacitance up to twice what the extraction gives on the trunk, and
that, not the trim, is what spreads the groups apart after routing. A clock wire setting nearer the extracted
values at that stage was not tried.
