025: first builds with the boundary budgets, tile clock pin buffers and measured views
=====================================================================================

Run 025 was ``make signoff`` in fresh clones at 8 threads, first of commit 9555f92 and then of commit 96949c9.
Both stopped early by hand once they had shown what they could, so that run 026 could start on the fixes.

First build: the driving cell
-----------------------------

Commit 9555f92 timed the tile's inputs with ``set_input_transition`` in place of a driving cell. The tile's
sign-off failed its constraint check::

    FAIL  sdc          18 of 20 items passed, 278 s
            fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 159 more: no set_driving_cell for both edges, min and max

Sign-off wants a driving cell, no stronger than a BUFx4, on every input, and a probe showed that a driving cell
overrides ``set_input_transition`` on the same port. Commit 96949c9 drives every input from a BUFx4 again and
adds up to 36 fF on each data input (``set_load -max``), which gives 148 ps at SS. The clock pin's own 12 fF
gives 57 ps, so the clock budget became 60 ps. The views still measure from bare ports. ``signoff run --early``
on the placed tile then passed the constraint check (20 of 20 items).

Second build: the tile's scan input
-----------------------------------

With commit 96949c9 the tile passed every check but three::

    FAIL  electrical   12 of 13 items passed, 201 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    FAIL  slack        26 of 30 items passed, 201 s
            fail hold/func/SS: -0.007062 ns (at least 0), scan_in[0] to g_pixel[2].u_pixel/u_smooth/single[2]$_DFF_P_/SI
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.011363, recorded as 0.075465 (within 0.02)

The flow buffers ports before the scan chains exist, so ``scan_in[0]`` drove 20 fF of wire to its first flop
straight from the pin. In runs 020 to 023 a hold buffer happened to sit right behind the pin. Commit 9553807
gives each scan input a buffer beside its pin when the chains are stitched. The setup slack moved from +75.5
to +11.4 ps because the 36 fF driver's own delay, about 75 ps at SS, now counts against the tile's input
paths, so the record needed renewing.

The top of this build ran through detailed routing on that tile, ahead of run 026:

- The clock tree stage put a BUFx12f beside each tile's clock pin. The pins saw 20.6 to 23.1 ps of slew at SS
  on placement parasitics, against the 60 ps budget, where run 023 had 150 to 190 ps.
- The whole tree came out about 25 ps later than in run 022 (latest gated register 579.9 ps against 555.1 ps
  at SS on the views), because the views stated the tile's insertion delay at the 60 ps budget. Commit e51c08f
  states it at 22 ps, the slew that the pin buffers give.
- Global routing had no overflow (6.56% of the resources), and detailed routing ended with no violation in
  36 min 41 s at a peak of 23.5 GB.
- The flow's own estimate ended setup at -77.3 ps after global routing, on the scan hop from ``scan_in[14]``
  to ``u_network/gen_line[4].line[1104]`` (input delay of 500 ps and about 400 ps of buffered wire across the
  die). Run 022 ended that stage at +1.6 ps.
- The ECO's slope step found three drivers over 140 ps at tile pins and sped them up.

The ECO was then held and the build stopped, to leave memory and cores to run 026's detailed routing.

What was not run: the top's ECO, sign-off and own checks of this build.
