038: where release 1.1's power goes
===================================

Release 1.1 (run 037, commit c2336ee) signs off at 165.78 mW on the workload, at TT in mode ``func``. The eight
tiles count at 11.23 mW each from the tile's own run and the 18 register files at the 2.0 mW of
``power.macro_mw``, which leaves 39.97 mW for the top's own cells and wires. This record splits that figure by
sign-off group, by unit of the top, by clock branch and by tile pipeline stage, and counts the hold buffers that
each stage of the flow added. Every figure below is run 037's.

What was run
------------

The breakdown is ``flow/scripts/power_breakdown.py``. It reads the power check's table of both levels (one row a
leaf instance with its internal, switching, leakage and total power), the check's group lists, both levels'
sign-off figures, and the connectivity of the top's ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb`` and of the
tile's ``6_final.odb``. You run it with the build folder of the run (the folder that
holds ``flow_top`` and ``flow_tile``) and a work folder of your own::

    python3 flow/scripts/power_breakdown.py --build BUILD --work WORK > breakdown.txt

The tables go to standard output and its progress to standard error. For each database the script runs
``flow/scripts/power_units.py`` once under ``openroad -python``, which writes the buffers, inverters and clock
gates with their drivers and loads into a small table in ``WORK/connectivity``. A table is reused while its
database stays the same. On run 037 the pass on the top's final database took 9 s and 1.0 GB, and the whole
breakdown 36 s::

    power_breakdown: group totals agree with both reports within 0.1 mW
    power_breakdown: tile clock group: 372 cells, 372 reached from the clock ports, 0 in one set only
    power_breakdown: top clock group: 1654 cells, 1654 reached from the clock ports, 0 in one set only
    power_breakdown: hold buffers from 4_cts to 5_1_grt: 1737 added, 0 removed
    power_breakdown: hold buffers from 5_1_grt to 6_final: 87 added, 0 removed

The script stops when a group total differs from the report's by more than 0.1 mW, when the power table and the
database do not list the same cells, or when an instance matches no unit. It was run once on copies of the inputs
with a power table cut short in a line, one cut at a line end, one with a column removed and one with the row
of a single register removed, and it failed on each::

    power_breakdown: bad/truncated/flow_tile/signoff_full/power/instances.tsv:23086: internal, switching and leakage do not add up to the total
    power_breakdown: 87 cells of the database have no power row, such as eco_delay_4416881
    power_breakdown: bad/column/flow_top/signoff_full/power/instances.tsv: the header is not instance cell internal_w switching_w leakage_w total_w
    power_breakdown: 1 cells of the database have no power row, such as u_feeder/vertical[0][20]$_DFF_P_

No flow stage, sign-off check or power analysis was run again for this record.

Sign-off's power check
----------------------

The top's power check in run 037's sign-off, from its report::

    power  pass  1895.8 s
      annotated    pass  100 % (at least 95), of 162338 pins
      total        pass  165.8 mW on the run test=workload, mode func, corner TT
      period/clk   pass  the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
      period/pclk  pass  the workload test=workload runs pclk at 5.004 ns, and the mode func signs it off at 5 ns
      note: activity comes from a run without cell delays, so glitch power is left out
      note: each tvsr_tile counts with the 11.23 mW of its own run
      note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    power_mw 165.777  internal_power_mw 28.269  switching_power_mw 9.251  leakage_power_mw 2.448
    clock_power_mw 17.321  sequential_power_mw 16.229  combinational_power_mw 3.744  macro_power_mw 128.484

The tile's check read ``power_mw 11.226``, with 3.844 mW in its clock group, 4.557 sequential, 2.825
combinational and 0.080 of leakage.

Rules of attribution
--------------------

- Group. As in sign-off, a cell with an output pin that carries a clock is in the clock group, any other register
  is sequential, a tile or register file is a macro, and the rest is combinational. Leakage is part of every
  group and is also given on its own.
- Macro. A tile counts with its run's total. A register file counts with the 2.0 mW of ``power.macro_mw`` plus its
  own row of the table, which holds the view's leakage and the switching power of the nets that it drives.
- Name. A cell belongs to the unit in its name: ``u_network/gen_line[k]`` to delay line k, ``u_unpack``,
  ``u_feeder``, ``u_sched``, ``u_seq`` and ``u_apb`` to their units, and ``gen_stage[k].u_est_buf`` and
  ``u_input_lo``, ``u_input_hi`` to the buffer wrappers with their macros. Delay line k also takes its output
  register, ``u_network/y_sample[10k]`` to ``[10k+9]``, because it sits behind the line's own clock gate. The
  configuration copies are the APB registers (``u_apb``) and the core's copy (``u_cfg``), which is split into its
  staging registers (``stage_*``) and the rest (the applied geometry, the tile loader and the error counters).
- Hold buffer. A cell named ``hold*`` (the repair's buffers at the clock tree stage, global routing and the ECO's
  first pass) or ``eco_delay_*`` (the ECO's second pass, ``flow/scripts/eco_hold.tcl``) belongs to the unit of
  the cells at the end of its fanout, followed through buffers and inverters. Where the fanout reaches two units,
  the buffer is shared.
- Clock cell. A cell of the clock group belongs to a unit when every register, macro and tile pin in its fanout,
  followed through buffers, inverters and clock gates, belongs to that unit. Otherwise it is in the shared
  branches. A dummy load drives nothing, so it goes with the cell that drives it.
- Other buffers. A repair buffer without a unit in its name (``place*``, ``wire*``, ``max_length*``,
  ``load_slew*`` and the top-level inverters) follows the rule of the hold buffers. The buffers that the flow puts
  at the ports (``input*``, ``output*``, ``scan_out_*_buffer``) are the port buffers, and buffers that reach only
  output ports are booked to those ports.
- Branch. A clock cell behind a clock gate is in that gate's tree. A cell above every gate is in a tile branch when
  its fanout, followed up to the clock gates, holds only tile clock pins, in a register-file branch when it holds
  only register file clock pins, in the ungated register tree when it holds only registers and clock gates, and in
  the trunk and root otherwise. ``pclk`` has its own tree. A gated tree is named by the unit that its gate serves,
  so the sequencer's eight entry gates share one row.

Note that the switching power of a net is booked to the cell that drives it, so a wire between two units counts
in the driving unit.

Top by group
------------

==================  ========  ======
Group               mW        Share
==================  ========  ======
clock               17.32     10.4%
sequential          16.23     9.8%
combinational       3.74      2.3%
macro               128.48    77.5%
total               165.78    100.0%
of which internal   28.27     17.1%
of which switching  9.25      5.6%
of which leakage    2.45      1.5%
==================  ========  ======

The macro group holds the tiles (89.81 mW) and the register files (38.67 mW). The register files carry
2.67 mW of their own rows on top of the 36.0 mW of ``power.macro_mw``, of which 2.32 mW is the view's leakage
(128.9 uW a macro) and the rest the switching of their read data nets. The Irvine-TVSR specification (Clock tree
and power, IR drop) takes 2.0 mW as each macro's whole power, but the flow's copy of the view keeps its leakage,
so a register file counts 2.15 mW in sign-off's total. The view's leakage is also 95% of the top's 2.45 mW of
leakage, and the top's own cells leak 0.13 mW.

Top by unit
-----------

In mW. The logic column holds the cells named in the unit, the clock and hold columns the cells attributed to it
by their fanout, and the macro column the tiles and register files. A dash marks a column in which the unit has
no cell.

==============================  =====  =====  =====  =====  ======  ======  =====
Unit                            Cells  Logic  Clock  Hold   Macros  Total   Share
==============================  =====  =====  =====  =====  ======  ======  =====
delay line 0                    383    0.34   0.29   0.01   \-      0.65    0.4%
delay line 1                    921    0.67   0.60   0.04   \-      1.30    0.8%
delay line 2                    1361   0.99   0.74   0.06   \-      1.79    1.1%
delay line 3                    1637   1.32   0.97   0.06   \-      2.36    1.4%
delay line 4                    2055   1.63   1.15   0.08   \-      2.86    1.7%
delay line 5                    2337   1.93   1.36   0.09   \-      3.39    2.0%
delay line 6                    2798   2.25   1.71   0.10   \-      4.07    2.5%
delay line 7                    3199   2.57   1.78   0.12   \-      4.47    2.7%
other network registers         2020   0.29   0.18   0.01   \-      0.47    0.3%
unpacker                        1118   0.27   0.19   0.01   \-      0.47    0.3%
feeder                          7307   2.29   1.05   0.04   \-      3.37    2.0%
scheduler                       2552   0.62   0.28   0.04   \-      0.93    0.6%
sequencer                       2354   0.35   0.33   0.03   \-      0.70    0.4%
APB registers                   2922   0.13   0.14   0.00   \-      0.27    0.2%
core copy, staging              594    0.52   0.59   0.00   \-      1.11    0.7%
core copy, applied and loader   2139   0.17   \-     0.00   \-      0.18    0.1%
estimate buffer 0               980    0.26   0.25   0.06   4.29    4.87    2.9%
estimate buffer 1               1096   0.24   0.27   0.09   4.30    4.91    3.0%
estimate buffer 2               1177   0.23   0.18   0.11   4.30    4.83    2.9%
estimate buffer 3               1139   0.24   0.19   0.10   4.30    4.83    2.9%
estimate buffer 4               1061   0.27   0.45   0.07   4.32    5.11    3.1%
estimate buffer 5               1210   0.24   0.23   0.10   4.28    4.86    2.9%
estimate buffer 6               1235   0.24   0.30   0.10   4.28    4.92    3.0%
estimate buffer 7               1130   0.24   0.31   0.09   4.28    4.93    3.0%
input buffer lo                 23     0.01   \-     0.00   2.16    2.17    1.3%
input buffer hi                 28     0.01   0.06   0.00   2.14    2.21    1.3%
resets and top glue             33     0.01   \-     0.00   \-      0.02    0.0%
port buffers                    176    0.02   \-     \-     \-      0.02    0.0%
tiles 0 to 7                    194    0.02   0.16   \-     89.81   89.99   54.3%
clock tree, shared branches     246    \-     3.57   \-     \-      3.57    2.2%
hold buffers, shared            486    \-     \-     0.06   \-      0.06    0.0%
output ports                    66     0.03   \-     \-     \-      0.03    0.0%
repair buffers, shared          410    0.07   \-     \-     \-      0.07    0.0%
total                           46387  18.47  17.32  1.50   128.48  165.78  100.0%
==============================  =====  =====  =====  =====  ======  ======  =====

The tiles' row adds up the eight tile rows, which read 11.24 to 11.26 mW each with the top's tile branches and
the buffers in front of their inputs.

The delay lines draw 20.88 mW together (11.71 mW in their flops, 8.60 mW in their clock and 0.57 mW in hold
buffers). That is 12.6% of the total, 52% of the top's own 39.97 mW and as much as 1.86 tiles. A line's power
follows its length, 24(k+1) positions, from 0.65 mW for line 0 to 4.47 mW for line 7.

Configuration registers draw power every cycle although they change only at a COMMIT, because they are clocked
by the ungated tree and hold their value through an enable. The top's staging copy reads 1.11 mW, more than the
APB registers that it copies (0.27 mW on the 200 MHz ``pclk``), and each tile's configuration registers read 0.61 mW (below), or 4.87 mW
in the eight tiles. Configuration storage therefore comes to about 6.4 mW, 3.9% of the total.

Estimate buffer 4 reads 0.45 mW of clock against 0.18 to 0.31 mW for the others, because its write registers
have nine leaf buffers of their own (``clkbuf_leaf_23_clk_regs`` to ``clkbuf_leaf_31_clk_regs``).

Top clock network by branch
---------------------------

The fourth column is the part of the branch whose cells serve a single unit, which the clock column above holds.

===================================  =====  =====  ================  ==============
Branch                               Cells  mW     Of it one unit's  Share of clock
===================================  =====  =====  ================  ==============
ungated register tree                379    5.07   2.49              29.3%
gated tree, delay line 7             192    1.78   1.78              10.3%
gated tree, delay line 6             168    1.70   1.70              9.8%
register-file branches               75     1.38   1.15              8.0%
gated tree, delay line 5             139    1.36   1.36              7.9%
gated tree, delay line 4             117    1.15   1.15              6.6%
gated tree, feeder                   113    1.05   1.05              6.0%
gated tree, delay line 3             98     0.95   0.95              5.5%
trunk and root                       50     0.77   0.00              4.4%
gated tree, delay line 2             79     0.74   0.74              4.3%
gated tree, delay line 1             59     0.60   0.60              3.4%
gated tree, delay line 0             30     0.29   0.29              1.7%
tile branches                        13     0.16   0.16              0.9%
gated tree, other network registers  17     0.16   0.16              0.9%
pclk tree                            56     0.14   0.14              0.8%
gated tree, sequencer                69     0.03   0.03              0.2%
total                                1654   17.32  13.75             100.0%
===================================  =====  =====  ================  ==============

The eight gated trees of the delay lines draw 8.57 mW, half of the clock network. By kind of cell, the tree
buffers and inverters draw 14.62 mW (855 cells), the delay buffers of the tree builder and of the trim
(``delaybuf_*``, ``trim_delaybuf_*``) 1.80 mW (111 cells), the tree builder's dummy loads (``clkload*``) 0.87 mW
(670 cells) and the 18 clock gates 0.03 mW. Of the delay buffers, 73 sit on the register-file branches and draw
1.26 mW, which is 0.07 mW for every register file.

Hold buffers by stage
---------------------

Counted in each database by name and attributed with that database's connectivity. The power is the final
database's.

==============================  =====  =======  =======  ===========
Unit                            4_cts  5_1_grt  6_final  mW, 6_final
==============================  =====  =======  =======  ===========
delay line 0                    77     102      102      0.01
delay line 1                    317    368      369      0.04
delay line 2                    496    550      552      0.06
delay line 3                    480    560      561      0.06
delay line 4                    610    692      695      0.08
delay line 5                    538    728      731      0.09
delay line 6                    672    918      922      0.10
delay line 7                    811    1046     1052     0.12
other network registers         35     60       60       0.01
unpacker                        323    334      339      0.01
feeder                          374    415      421      0.04
scheduler                       371    377      388      0.04
sequencer                       806    836      841      0.03
APB registers                   91     99       99       0.00
core copy, staging              105    126      126      0.00
core copy, applied and loader   59     67       68       0.00
estimate buffer 0               345    377      385      0.06
estimate buffer 1               449    503      505      0.09
estimate buffer 2               554    589      594      0.11
estimate buffer 3               511    537      541      0.10
estimate buffer 4               229    412      419      0.07
estimate buffer 5               593    603      605      0.10
estimate buffer 6               517    632      634      0.10
estimate buffer 7               426    532      535      0.09
input buffer lo                 3      3        3        0.00
input buffer hi                 5      5        5        0.00
resets and top glue             5      5        5        0.00
hold buffers, shared            417    480      486      0.06
delay lines, all                4001   4964     4984     0.57
total                           10219  11956    12043    1.50
==============================  =====  =======  =======  ===========

The clock tree stage added 10,219 hold buffers, of which 4,001 serve the delay lines, and global routing added
1,737, of which 963 serve them. No hold buffer was removed between the stages. The final database holds 12,043
hold buffers drawing 1.50 mW, of which 4,984 (41%) serve the delay lines. Only 8,073 of them sit at the top of the
hierarchy under their ``hold*`` names. The repair put 3,925 more under a unit's hierarchy (for example
``gen_stage[2].u_est_buf/hold5055``), and the ECO's second pass added 45 ``eco_delay_*`` buffers. Most shared
buffers drive a delay line register and, through further buffers, a register of another unit as well.

The ECO added 87 hold buffers, where record 037 counts 58 (13 and 45). Its first pass reports ``[INFO RSZ-0032]
Inserted 13 hold buffers.``, yet the final database holds 42 cells named ``hold*`` that global routing's database
does not, ``hold16792`` to ``hold16836``. They are numbered just ahead of the second pass's ``eco_delay_*``
buffers (from 16837 on), so all 42 are the first pass's. The delay lines' count grew by 20 in the ECO.

Tile by pipeline stage
----------------------

One tile, in mW. The tile's groups are 3.84 mW of clock (34.2%), 4.56 mW sequential (40.6%), 2.83 mW
combinational (25.2%) and 0.08 mW of leakage.

===========================  =====  =====  =====  =====  =====  ======
Stage                        Cells  Logic  Clock  Hold   Total  Share
===========================  =====  =====  =====  =====  =====  ======
input registers              775    0.19   0.04   0.07   0.29   2.6%
window                       1908   0.52   0.11   0.02   0.65   5.8%
fidelity                     575    0.24   \-     0.01   0.25   2.2%
fidelity multiplier          791    0.19   \-     0.01   0.20   1.8%
pixel datapath               8003   2.58   0.43   0.08   3.09   27.5%
weight                       4938   1.00   0.11   0.01   1.13   10.0%
smoothness multipliers       3031   0.77   0.15   0.01   0.93   8.3%
weighted multipliers         4715   1.29   0.22   0.02   1.54   13.7%
configuration registers      394    0.25   0.36   0.01   0.61   5.5%
control                      916    0.04   \-     0.00   0.04   0.3%
port buffers                 213    0.03   \-     \-     0.03   0.3%
clock tree, shared branches  229    \-     2.43   \-     2.43   21.6%
hold buffers, shared         40     \-     \-     0.01   0.01   0.0%
repair buffers, shared       103    0.03   \-     \-     0.03   0.3%
total                        26631  7.14   3.84   0.25   11.23  100.0%
===========================  =====  =====  =====  =====  =====  ======

The pixel datapath, weight and multiplier rows add up the four pixels (``g_pixel[0]`` to ``g_pixel[3]``), whose
named cells draw 1.39 to 1.40 mW each. The gated pipeline tree (``u_pipe_gate``) draws 3.39 mW and the ungated
tree 0.45 mW. Only 1.06 mW of the gated tree serves a single stage, because its leaf clusters mix stages. The
ungated tree (35 cells) clocks the 199 configuration registers and one control register, and its 28 BUFx24
buffers that clock only the configuration registers draw 0.36 mW.

With the tiles' own trees, the clock networks of the whole design draw 48.1 mW, 29% of the total.

What was not measured
---------------------

- Every figure is the power check's at TT in mode ``func`` with the workload's activity from a simulation without
  cell delays, so glitch power is left out. No other corner or mode was read.
- Each tile counts with its own run's 11.23 mW. How the eight tiles differ in the top's workload was not measured.
- The register files' power is the 2.0 mW of the specification plus their view's leakage, so the macro figures
  and the total are estimates.
- Attribution rests on names and on the connectivity of the databases. A hold buffer that the flow named
  otherwise is not counted as one, and the counts at ``4_cts`` and ``5_1_grt`` use the units that their own
  databases' fanout gives.
- The split of a shared clock buffer, hold buffer or net between the units that it serves was not estimated.
