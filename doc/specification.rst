Irvine-TVSR specification
=========================

Irvine-TVSR is the total-variation super-resolution upscaler of the 8K TV picture processor. It takes 4K 4:2:0
video from the frame-buffer reader, forms a 2x bicubic upscale of every plane, refines it with eight iterations
of a total-variation step and sends the 8K result. It is built on ASAP7 for a 1.0 GHz core clock as the top
level ``tvsr_top``, which holds eight instances of one hardened refinement tile, ``tvsr_tile``, and 18 SRAM
macros. Every stage moves one 2x2 output quad a cycle.

Ports, stream formats and registers are given in *Irvine-TVSR interface*. The reference model in
``model/tvsr_model.py`` computes everything in the section `Function`_ bit for bit, and the block's output must
match it exactly.


Data flow
---------

The unpacker takes four 10-bit samples a beat from the input stream and writes them, one input column a cycle,
into the input buffer. The bicubic feeder reads that buffer and writes the first estimate into estimate buffer 0.
Tile k reads estimate buffer k and writes estimate buffer k+1, and tile 7 feeds the sequencer directly. The
sequencer crops the overlap, rounds each estimate to 10 bits and sends one quad a beat on the output stream.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
     - Cells (estimate)
   * - ``tvsr_tile``
     - partition, 8 copies
     - one iteration on one quad a cycle
     - 24,000 each
   * - ``tvsr_unpack``
     - top
     - input stream to input buffer writes, framing checks
     - 400
   * - ``tvsr_feeder``
     - top
     - separable bicubic, 5x5 input window
     - 2,000
   * - ``tvsr_network``
     - top
     - input buffer rotation and per-tile sample delay lines
     - 9,200
   * - ``tvsr_sched``
     - top
     - position count, ``advance``, addresses, slots and edge flags
     - 600
   * - ``tvsr_est_buf``
     - top, 8 copies
     - macro pair, write slot and mask, read path
     - 200 each
   * - ``tvsr_seq``
     - top
     - crop, round, output FIFO, stream master
     - 900
   * - ``tvsr_cfg``, ``tvsr_apb``
     - top
     - registers, configuration copy, status, ``irq``
     - 800

The table gives the plan's estimates. The first synthesis with the flow's settings gave about 24,600 cells a tile
and 32,900 of the top's own, of which the network takes 10,900 (8,720 delay-line flops), the feeder 7,300, the
APB registers and configuration copy 5,400 and the scheduler 2,000. The feeder's exact filters and the two
418-bit copies of the configuration are the main growth over the estimates. The iteration count ``ITERATIONS``
is a parameter of ``tvsr_top`` only. It is 8, and 6 or 7 are accepted if the area demands it, at one tile and
two macros each. Throughput does not depend on it.

Every macro is ASAP7's ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits, bit write mask) behind the wrapper
``tvsr_sram_128x64``, with both clock pins on ``clk``.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macros
     - Word
     - Writer
     - Readers
   * - input buffer
     - 2 (six slots each)
     - one input column, 12 rows of 10 bits
     - unpacker
     - feeder, and every tile through the network
   * - estimate buffer k
     - 2 (even and odd columns)
     - one output column, 5 rows of 12 bits
     - feeder (k = 0) or tile k-1
     - tile k


Function
--------

Planes and stripes
~~~~~~~~~~~~~~~~~~

A frame is three planes, Y, Cb and Cr, which arrive in that order. The Y plane uses the geometry ``Y_WIDTH`` and
``Y_HEIGHT``, and both chroma planes use ``C_WIDTH`` and ``C_HEIGHT``. Both are given in output samples, so a
plane of output width W and height H arrives as W/2 by H/2 input samples. W and H are even.

Every plane is cut into n = ceil(W / 224) vertical stripes. Stripe s covers output columns 224s-16 to 224s+239
and input columns 112s-8 to 112s+119. The frame-buffer reader clamps input columns to 0 .. W/2-1, so every stripe
arrives as 128 input columns by H_in = H/2 rows, and no stripe needs special handling at the frame's edges.

In the formulas below, x[r][c] is the input sample of the stripe (r = 0 .. H_in-1, c = 0 .. 127, 10 bits
unsigned). Reads beyond the stripe are replicated from the nearest edge sample::

   X(r, c) = x[clamp(r, 0, H_in-1)][clamp(c, 0, 127)]

Stripe s sends its local output columns 16 to 239, which are the 224 columns that it owns. The last stripe sends
only the columns that remain, so no replicated column leaves the block.

.. list-table::
   :header-rows: 1

   * - Plane width W
     - Stripes n
     - Columns sent by each stripe
   * - 7680 (8K luma)
     - 35
     - 34 x 224, then 64
   * - 3840 (8K chroma)
     - 18
     - 17 x 224, then 32
   * - 480
     - 3
     - 224, 224, 32

Bicubic feeder
~~~~~~~~~~~~~~

The feeder interpolates by 2 in each direction with the cubic kernel of a = -0.5 at phases 1/4 and 3/4. Its
coefficients are in units of 1/128 and sum to 128.

.. list-table::
   :header-rows: 1

   * - Output row (column)
     - Input rows (columns)
     - Coefficients
   * - 2r
     - r-2, r-1, r, r+1
     - -3, 29, 111, -9
   * - 2r+1
     - r-1, r, r+1, r+2
     - -9, 111, 29, -3

It filters vertically first and then horizontally, both exactly, and rounds once at the end::

   V(oy, c)  = sum over k of cv[k] * X(row[k], c)
   E(oy, ox) = sum over k of ch[k] * V(oy, col[k])
   u         = clamp((E + 2048) >> 12, 0, 4095)

The shift is arithmetic (a floor), which makes the rounding half up. V lies in -12,276 .. 143,220 (19 bits signed)
and E fits 26 bits signed. Estimates are unsigned 12 bits with two fractional bits (u10.2), so a 10-bit sample
s corresponds to the estimate 4s. The feeder's overshoot at a full-scale edge saturates at 0 and 4095.

Refinement iteration
~~~~~~~~~~~~~~~~~~~~

Tile k (k = 0 .. 7) reads the stripe's estimate U, an array of H rows by 256 columns, and writes the next one.
Neighbours are replicated at the plane's top and bottom rows and at the stripe's columns 0 and 255. For each pixel
(r, c) with u = U(r, c) the tile forms::

   un, ud, ul, ur = U(r-1, c), U(r+1, c), U(r, c-1), U(r, c+1)
   clip(d)        = max(-T, min(T, d))
   S              = clip(un - u) + clip(ud - u) + clip(ul - u) + clip(ur - u)
   g              = |ur - ul| + |ud - un|

T is the iteration's ``CLIP``. The edge weight w comes from a 16-segment piecewise-linear table of the gradient
magnitude g, with 17 knots K[0..16] and sh = min(``WEIGHT_SHIFT``, 8)::

   seg = g >> sh
   w   = K[16]                                              if seg >= 16
   w   = K[seg] + (((K[seg+1] - K[seg]) * frac) >> sh)      otherwise, with frac = g - (seg << sh)

The shift is arithmetic, so a falling segment rounds toward the lower knot and w stays within 0 .. 255. The
fidelity term is shared by the four pixels of the quad (p, q) = (r >> 1, c >> 1) and compares the quad's sum with
its own input sample y = x[p][q]::

   F   = 16 * y - (U(2p, 2q) + U(2p, 2q+1) + U(2p+1, 2q) + U(2p+1, 2q+1))
   acc = STEP_SMOOTH * w * S + 32 * STEP_FIDELITY * F
   u'  = clamp(u + ((acc + 16384) >> 15), 0, 4095)

``STEP_SMOOTH``, ``STEP_FIDELITY`` and ``CLIP`` are the iteration's own. The knots and ``WEIGHT_SHIFT`` are
shared by all eight. A tile needs 13 multipliers, three a pixel (slope by fraction, w by S, and ``STEP_SMOOTH`` by
that product) and one a quad (``STEP_FIDELITY`` by F).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - S
     - -16,380 .. 16,380
     - 15 bits signed
   * - g
     - 0 .. 8,190
     - 13 bits unsigned
   * - slope x frac
     - -65,025 .. 65,025
     - 17 bits signed
   * - w x S
     - -4,176,900 .. 4,176,900
     - 23 bits signed
   * - F
     - -16,380 .. 16,368
     - 15 bits signed
   * - acc
     - within +-1,198,770,300
     - 32 bits signed

Sequencer
~~~~~~~~~

The sequencer takes the last iteration's estimate, crops the stripe to the columns that it sends and rounds each
estimate to 10 bits, half up with saturation::

   out = min((u + 2) >> 2, 1023)

An estimate of 4095 therefore leaves as 1023 and never wraps to 0.


Schedule
--------

Positions and ticks
~~~~~~~~~~~~~~~~~~~

``tvsr_sched`` keeps one count of positions. A position is one quad slot of a plane, for stripe s, row pair p of
the stripe and quad column q = 0 .. 127::

   X = (s * H_in + p) * 128 + q

The count starts at 0 for every plane. Positions past the plane's last are empty (valid 0) and serve to drain it.
Every unit runs at a fixed offset behind the feeder, so all addresses, slots and edge flags follow from the one
count.

The whole pipeline moves on one enable, ``advance``. It is decided two cycles before it lands and reaches every
register, macro enable and clock gate through two register stages, so every stage stops in the same cycle and the
offsets hold. A tick is a cycle in which the landed ``advance`` is 1. Tiles and the feeder clock their pipelines
through ``tvsr_icg`` with the enable ``advance | reset``. A tile registers the second stage itself, with its
reset, in the register that drives its clock gate, so its port ``ctl_advance`` carries the first stage.

.. list-table::
   :header-rows: 1

   * - Unit
     - Position taken while the feeder takes X
     - Result of its position Y is loaded on the tick that presents
   * - feeder
     - X
     - Y + 8 (to estimate buffer 0)
   * - tile k
     - X - 152 (k+1)
     - Y + 12 (to estimate buffer k+1, or the sequencer for k = 7)

Each tile trails its writer by one row pair plus 24 quad columns, which is 152 positions. When tile k takes row
pair p, its writer is producing row pair p+1, so the five rows held in each estimate word (2p-1 to 2p+3) are
exactly what the tile needs. A read of estimate buffer k reaches the write into buffer k+1 in at most 16 cycles:
1 for the address into the macro, 1 for the data into the tile's input registers, at most 12 inside the tile, 1
out of the tile and 1 into the next macro.

Each tile needs its own input sample y. The network reads all 12 rows of the feeder's input column once a tick,
rotates them by the row count, gives the feeder its five rows (p-2 to p+2, replicated at the plane's top and
bottom) and puts row p-(k+1) into tile k's delay line. The sample reaches the tile 24 (k+1) + 1 ticks after the
macro read, exactly with tile k's position.

A delay line moves words of eight samples, once every eight ticks, so that it clocks about an eighth of its
registers on a tick instead of every one of them. A one-hot phase of eight bits counts the ticks. A sample spends one tick in the
line's entry register. On the tick of phase j (j = 0 .. 6) it is copied into collect slot j, whose gate opens on
that phase alone and is shared by all eight lines. On the tick of phase 7 the seven collected samples and the
one in the entry register form the line's first word, and every word of the line moves one place. Tile k's line
holds 3 (k+1) words, 8,640 flops in all, on one clock gate a line that opens on phase 7 alone. The last word is
held for eight ticks, and the line's output takes slot j of it on the tick of phase j. That gives 1 + 8 x 3 (k+1)
= 24 (k+1) + 1 ticks, the same as the shift register of one stage a tick that it replaced (release 1.1). Words
are placed along the route to each tile, so they also carry the samples across the field. The entry registers,
collect slots and phase add 648 flops, clocked on every tick or on one phase of it.

Each word stores the inverse of the one before it, because the kit's flops have only an inverted output, and
the output restores the polarity. The slot and line gates open only on ticks and stay closed during a reset,
because these registers hold samples and no state. A sample in a line when a reset starts is never used, because the
positions restart and tile k takes no valid position for 152 (k+1) ticks.

Buffers and slots
~~~~~~~~~~~~~~~~~

Rows are counted from the plane's start and run on across stripes, so stripe s+1 follows stripe s with no gap.
Output row r of stripe s is row s*H + r of the count, and input row r is row s*H_in + r.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Row r goes to slot
     - Address
     - Write
   * - estimate buffer
     - r mod 5
     - quad column q (even and odd columns in their own macros)
     - two rows at once, 24 mask bits
   * - input buffer
     - r mod 12
     - input column c
     - one row of one column, 10 mask bits

The four spare bits of every estimate word are never written. The feeder at row pair p reads input rows p-2 to
p+2 and tile 7 gets row p-8, so 11 of the 12 input rows are in use. The unpacker may write column c of input row
r only after the network has read column c at row pair r-4, because that read is the last use of row r-12 in the
same slot. Rows 0 to 11 of a plane find their slots free. The unpacker also waits one cycle where it would write
the word that the network reads in that cycle. A buffer is never read and written at one address in one cycle.

Stall and drain
~~~~~~~~~~~~~~~

``advance`` is decided low when the input column that the feeder will read when the decision lands is not yet
written, or when the output FIFO could not take every quad that may leave tile 7 before a low decision takes
effect. The input test looks ahead on purpose. A test of the present read address would let a starved feeder
read a column that was not yet written. The test takes the column as written once row s*H_in + p + 2 of the row
count holds it, which for a stripe's last two row pairs is a row of the next stripe, or, where that row lies past
the plane, once the plane's last beat is in. A plane of one stripe and two input rows (W at most 224, H = 4)
therefore starts only when its input is complete.

Once the feeder has passed the plane's last position, ``advance`` no longer waits for input. The feeder then
issues empty positions, which read and write nothing, while the network keeps reading the input buffer so that
every tile still gets its input samples. The last quads of a frame therefore leave during blanking, and a drain
never needs input.

Every plane starts on a drained pipeline. The unpacker holds a plane's first beat until every output quad of the
previous plane is in the output FIFO and, for a Y plane that carries a COMMIT, until the configuration copy has
ended. The position and row counts then restart at 0. The drain costs about 1,500 cycles a plane (about 260 to
fill the first two input rows and 1,250 to empty eight tiles of 152 positions each), or under 5,000 a frame.


Configuration
-------------

The registers live in the APB domain and are copied into the core domain as one bundle. The core never uses them
directly, so you can rewrite them at any time, and the new values take effect at the next copy.

1. The core raises ``copy_req`` after every core reset, and, once the previous plane has drained, when the first
   beat of a Y plane waits while the synchronized ``CTRL.COMMIT`` is 1.
2. The APB side waits until no write is in progress, raises ``ack`` and clears ``COMMIT``. While ``ack`` stands,
   writes wait and reads complete.
3. The core captures the bundle into staging registers one cycle after it sees the synchronized ``ack``. It
   applies the capture only if ``ack`` stood without a break from the capture until 12 core cycles later, then
   loads every tile over the configuration bus, drops ``copy_req`` and waits for ``ack`` to fall.
4. A copy that an APB reset cuts is discarded. The copy after a core reset is retried until one completes. A copy
   started by COMMIT is not retried, and the plane runs on the values already applied.
5. A request that was already standing when an APB reset began asked for values that are gone. The APB side
   answers it with an ``ack`` of one pclk cycle and then holds ``ack`` low until ``copy_req`` falls, so the core
   sees the break and discards the copy. Such a refusal leaves ``COMMIT`` as it is. A copy after a core reset
   that meets a refusal is simply retried, so a power-up can take two requests.
6. Before each request the core waits until the synchronized ``ack`` has been low for 8 core cycles in a row,
   because a core reset can leave an old ``ack`` standing for a few pclk cycles.

The check over 12 cycles covers one pclk period (5 core cycles), in which an APB reset changes the registers, plus
the synchronizer's latency with margin. Tiles are loaded only while the pipeline is empty, so no position is ever
computed on a mix of old and new values.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (``func``)
     - Period (``shift``)
     - Setup, hold uncertainty
     - Domain
   * - core
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 10 ps
     - everything but the registers
   * - APB
     - ``pclk``
     - 5.0 ns
     - 10 ns
     - 150 ps, 10 ps
     - ``tvsr_apb``, asynchronous to ``clk``

In the mode ``func`` both clocks run at speed. In ``func`` both clocks must run, and pclk's period must lie between
2 and 8 clk periods (5 at the rated clocks). In ``shift``, ``scan_en`` is 1, both clocks run at 100 MHz and each
shifts its own chains. The wrapper holds both macro enables low while ``scan_en`` is 1, so shifting never touches
a macro.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and released
through a two-flop synchronizer (``tvsr_sync2``) in its own domain. Every other flop uses the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Only control state is reset. While the core is
in reset, every pipeline clock gate is forced open (a tile's from the second cycle of its reset), so gated
pipelines are cleared even when a reset starts during a stall. The delay lines' slot and line gates are the
exception, because their registers hold samples only. The ready outputs (``s_axis_tready``, ``pready``)
and ``m_axis_tvalid`` are also forced low by their domain's asynchronously asserted reset, so no transfer completes
on the edge where a reset begins.

A reset must last long enough to clear everything behind it. The core reset's minimum of 16 clk cycles covers the
synchronizer's two cycles, the two stages that carry ``advance`` and the tile's 12 pipeline stages, all clocked
through open gates. The APB reset's minimum of 4 pclk cycles covers its synchronizer and one cycle of synchronous
reset with margin.

A core reset alone clears the pipeline, the output FIFO and the plane count, which restarts at Y. It drops
``copy_req``, so the APB side drops ``ack`` and releases any held write. It leaves the registers as they were.
The core then requests a fresh copy and keeps ``s_axis_tready`` and ``m_axis_tvalid`` low until the copy has been
applied. Quads in flight are lost.

An APB reset alone returns every register to its reset value, holds ``pready`` low and drops ``ack``. A copy in
progress is then discarded, and planes in flight finish on the values already applied.

When both resets are asserted together, each domain resets as above. The core's copy after its reset waits until
the APB side is out of reset and then takes the reset values. To run on other values, write them and set COMMIT
before the first Y plane.


Floorplan
---------

The top is a 1.2:1 rectangle (width to height). The tiles stand in two columns of four, west and east, with
channels of at most 12 um between them, and the macro field fills the middle, since tile k reads buffer k and
writes buffer k+1. All eight tiles are one master with its ports on its east short edge, routed on M1 to M6. The
west column is placed R0 and the east column R180, so every port edge faces the field and each tile's read ports
sit at the end nearest the buffer that it reads.

The tiles run in a ring. Tile 0 is at the southwest, tiles 1 to 3 go up the west column, tile 4 is at the
northeast and tiles 5 to 7 come down the east column. Estimate buffer k sits in the field beside the boundary
between tile k-1 and tile k, buffer 4 at the north between the columns and buffer 0 at the southwest beside the
feeder. The input buffer, unpacker, feeder and sequencer sit at the south centre beside the stream pins, and the
network's delay lines run up the field's centre. The APB pins and ``tvsr_apb`` are on the west side. The macros
have their pins on the left edge on M4, so west-side macros are R0 and east-side ones MY.

The tile outline follows from its cell area. A tile has about 24,600 cells, of which 3,280 are flops, and with
scan flops its netlist comes to 3,422 um2. Clock tree and repair added 6.2% up to routing in run 008, so the
tile is sized for 58% final utilization after a growth of 7%. The height is rounded to the row and track grid,
and the width takes up the rest.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - tile core
     - 6,331 um2
     - 3,422 um2 x 1.07 / 0.58 = 6,312 um2, rounded up to the grid
   * - tile
     - 101.5 x 65.9 um
     - core plus a 1.08 um margin on each side, 1.54:1
   * - die height
     - 306.7 um
     - 4 tiles x 65.9 um + 3 channels x 10 um + 2 margins x 6 um
   * - die width
     - 368.1 um
     - 1.2 x 306.7 um
   * - macro field
     - 153 x 295 um
     - 368.1 um less 2 tiles x 101.5 um and 2 margins x 6 um
   * - macros
     - 5,060 um2
     - 18 x 8.36 x 33.6 um, 11% of the field

The field is larger than the macros and the top's 15,000 cells need, because about 1,400 bits of tile traffic
converge on it every cycle, and central congestion and wire delay, not logic depth, set the top's timing. The
6 um margin inside the die edge carries the clock from the southwest corner and the APB wires. The floorplan
script (``flow/floorplan/tvsr_floorplan.py``) derives the tile outline from each synthesis, and the die from
the tile by the table above.

The top routes signals on M1 to M7, and M8 and M9 carry only power. The top's grid reaches tile supply pins on M6
through M7, and the macros' M4 straps through M5 to M7.

The macros' x positions follow the top's M5 straps, a VSS and VDD pair every 5.4 um. The grid drops every strap
that reaches into a macro's 2 um halo, and the rows beside a macro end at that halo, so the cells at a row end
reach a strap only along the thin M1 and M2 rails. Each macro is therefore placed where its two halo edges lie
1.74 and 1.78 um from the nearest pair, and paired macros stand 21.6 um (four pitches) apart, which leaves a
9.24 um channel between them. With the planned 10 um side gap instead, the rows of that channel ran 4.3 to 5.3 um
past the last strap, and a BUFx24 clock buffer at the row end of one of them dropped 15.1 mV on VSS, 2.16% against
the top's 2% (run 031). The rail stub alone carried 6.6 mV of that.


Clock tree and power
--------------------

``clk`` enters only at the southwest corner, where the SoC's display clock spine ends. A buffered trunk carries
it to the field's centre, where the tree builder's root stands (about 184, 155 um), and the tree branches from
there to each tile's clock pin, each register file, each clock gate and the top's ungated registers. Every flop
and macro must see at most 600 ps of insertion delay from the corner, within a skew of 100 ps, to match the
display pipeline's neighbours. Tile 4's clock pin is the farthest, at about 480 um of wire (the die's height
plus half its width). About 350 ps of that budget goes to the top's trunk, so the tile's own tree must stay
near 250 ps.

The macros have 50 ps of hold on every input. Their clock pins are built to arrive ahead of the registers that
drive them, inside the spread, in place of thousands of hold buffers. The registers that drive macro pins are
RVT, and hold buffers at the macro pins are the fallback, with room left for about five an input.

Clock structure
~~~~~~~~~~~~~~~

The tree has one target, the middle of the flops' arrivals (T), and every group of sinks is built to it.

.. list-table::
   :header-rows: 1

   * - Group
     - Path from the corner
     - Target at SS
     - Target at FF
   * - tile flops (8 tiles)
     - trunk, root, one branch of the builder's tree, a BUFx12f 4 um beside the tile's clock pin, the tile's own
       tree
     - pin plus the tile's tree straddles T
     - as at SS
   * - register files (18, ``rclk`` and ``wclk`` on one net each)
     - trunk, root, a branch with the builder's delay buffers
     - T - 45 ps
     - T - about 20 ps
   * - gated registers (25 clock gates: the feeder's, the network's selection gate, 7 collect slots, 8 delay
       lines, 8 output FIFO entries)
     - trunk, root, a branch to the gate, the gate's own tree
     - T
     - T
   * - ungated registers (about 2,330)
     - trunk, the builder's delay buffers, the register tree's own root and about six levels
     - T
     - T

A tile is matched by its view. The view gives the tile's earliest and latest flop after its clock pin (170.0 and
199.2 ps at SS, 108.4 and 128.0 ps at FF, at 22 ps of clock slew), and the clock tree stage reads a copy of the
view that states their midpoint (184.6 ps at SS) as the insertion delay. The builder balances that against
the mean of each register tree, so the tile's flops straddle T as the top's registers do. The BUFx12f beside
each clock pin is placed before the builder runs, so the builder balances the tile through it and the pin sees
about 21 ps of slew, inside the 60 ps at which the tile is timed (20.6 to 24.0 ps at SS in record 033).

Inside the tile two clock gates hang on the clock pin's net, the pipeline's and the configuration registers',
beside a free branch of about 20 registers. The configuration gate's tree is a level shallower, so the tile's
clock tree stage delays that gate until its registers' mean lies within 10 ps of the pipeline registers', and
takes delay buffers off the free branch only while its registers come late. Run 045's view gives 169.7 to
201.0 ps at SS, a span of 31 ps against release 1.1's 29 ps.

The register files' lead is stated the same way. The clock tree stage's copy of their view gives ``rclk`` and
``wclk`` an insertion delay of 45 ps (``REGISTER_FILE_LEAD``), so the builder clocks them that far ahead of T at
SS. The lead comes from delay buffers that the register files' branches lack, so it shrinks to about 20 ps at FF.
With an RVT driver's 40 ps of clock-to-output, that covers most of the 50 ps of hold and 10 ps of uncertainty,
and the repair at the clock tree stage buffers the inputs that are still short. The builder takes ``rclk`` and
``wclk`` as two sinks and may put them on different nets (three read clocks landed on a neighbour's net in run
034), so the stage moves each read clock to its write clock's net before the trim. The two pins lie 1 um apart.

The builder balances each branch with whole delay buffers of about 27 ps at SS, on its own estimate, and the
long-wire repair that follows it adds buffers on some branches, so the built tree was up to 40 ps off at SS
(record 033). The clock tree stage then trims it with the placed wires. Each unit, which is a tile, the register
files on one clock net, a clock gate's tree or the ungated register tree, is moved toward the median of all units
on the buffers that clock it alone. Register files that share a net are one unit, because no buffer clocks one
of them alone. A unit more than 14 ps off gets one delay buffer taken off or put on, and one more than
4 ps off gets up to three of those buffers swapped to another threshold voltage (RVT is about 8 ps slower at SS,
SLVT a few ps faster). A gate or tile more than 20 ps late with no delay buffer of its own is moved up one
level of the tree instead, onto the input net of the buffer that drives it (run 041 left three delay-line gates
40 ps late that way).
The leaves of the ungated tree are then trimmed the same way, since its upper levels leave them about 60 ps
apart. A leaf more than 12 ps early against the tree's middle is made RVT, and one more than 12 ps late SLVT.
Every change is logged with the error that it answers, and the stage reports each group before and after
(``clock budget`` lines of the clock tree stage's log).

.. list-table:: Spread budget
   :header-rows: 1

   * - Contribution
     - SS
     - FF
   * - register files' lead below T
     - 45 ps
     - 20 ps
   * - a register file's trim tolerance
     - 12 ps
     - 8 ps
   * - top registers above T (ungated tree after the leaf trim)
     - 22 ps
     - 30 ps
   * - allowance for routing and flat timing against the placed estimate
     - 8 ps
     - 8 ps
   * - total, against a target of 90 ps
     - 87 ps
     - 66 ps

The tiles' flops lie within 25 ps of T at SS (half their own tree's 31 ps span plus a unit's tolerance), so
they fall inside the top registers' band. At the clock tree stage of record 033 the spread came to 80.8 ps at SS
and 62.3 ps at FF, against 118.6 and 84.0 ps as built. With the register files trimmed by clock net it came to
73.1 and 58.2 ps on the same placement, and the register files spanned 22 ps at SS instead of 41 ps (record 036).

The tree builder clusters a leaf's registers within about 50 um, yet one pclk leaf of run 026 also drove two
registers 75 um away, whose clock pins saw 64.3 ps of slew at TT against the 60 ps that sign-off allows. A leaf
whose registers lie more than 60 um from its buffer therefore has those registers moved to a copy of the
buffer, placed among them and fed from the leaf's own input net, so their latency stays close to that of the
leaf.

The placed and the extracted wires do not move every group alike. In run 034 the gated trees came 82 ps
earlier on the extracted wires than on the placed estimate and the ungated tree 60 ps, which took the spread
from 80.8 to 94.5 ps at SS (record 034). The routed ECO therefore trims the tree again on the extracted wires,
with threshold swaps alone, which keep every wire. Each unit is moved toward the median of all units by up to
three swaps on the buffers that clock it alone (above its sink, and below a clock gate or the ungated tree's
root while each buffer is the only load of its net), and each leaf of a register tree more than 12 ps off that
median by one. A swap moves a buffer one threshold step (SLVT, LVT, RVT) either way, and no buffer is swapped
twice. A slower twin is used only where the sinks behind it keep 5 ps of hold at FF and the paths that they
launch keep 20 ps of setup at SS, and a faster one only where the paths into them keep 20 ps of setup at SS.

Before that trim, the register files on one clock net, taken as one unit, whose earliest pin comes more than
80 ps ahead of the latest flop at SS have the buffers that clock them alone swapped to their RVT twins, nearest
first, one for each 10 ps below that floor and at most two, where their inputs keep 5 ps of hold at FF. The leaf
buffer of every other register that comes that far ahead is swapped the same way, under the same hold condition.
The trim speeds up a register file unit only where its earliest pin lies more than 15 ps above that floor.

In run 037 the spread went from 73.1 ps on the placed wires to 99.7 ps on the extracted ones, because the
extracted clock wires carry half to four fifths of the capacitance that the estimate takes for M5, at about the
same length and resistance (record 039). Groups on long wires gain the most, so the gated trees and register
files come 60 to 90 ps earlier and the ungated tree, behind its stacked delay buffers, 54 ps.

IR drop
~~~~~~~

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The tile gets 1%
and the top 2%. The top's analysis is fed at the SoC's bumps on a 50 um grid, as points along the M9 straps under
each 16 um bump pad, and counts 2.0 mW for each macro (36 mW for the 18). The kit's macro view already charges
about 5.4 mW at 1 GHz through its clock pins, so the flow derives a copy of the view without that energy, and
2.0 mW is then each macro's whole power.


Timing split
------------

A path between a top register and a tile register crosses one tile pin, and every tile port has a register
right behind it. The tile's constraints give such a path 400 ps inside the tile, clock uncertainty included,
and leave 600 ps to the top for its wires to and from the macro field. The edges at the pins are budgeted as
well, because the tile's checks and its clock tree move with them.

.. list-table::
   :header-rows: 1

   * - Budget at a tile pin
     - Value
     - Tile timed at
     - Held at the top by
   * - port path inside the tile
     - 400 ps
     - input and output delays of 600 ps
     - the views' check and clock-to-output arcs
   * - clock slew at ``clk``
     - 60 ps
     - a BUFx4 on the pin's own load, 57 ps at SS
     - a BUFx12f beside each tile's clock pin, and the views' ``max_transition`` of 60 ps
   * - data slew at every input
     - 150 ps
     - a BUFx4 with up to 36 fF of wire, 148 ps at SS
     - repair against the views' ``max_transition`` of 150 ps

Sign-off wants a driving cell on every input, no stronger than a BUFx4, so the tile's constraints make each edge
from a BUFx4 and a lumped load. The earliest edges come from the bare BUFx4, and the latest from the BUFx4 with
the load. The driver's own delay at 36 fF, about 75 ps at SS, counts against the tile's 400 ps, so the tile closes its
input paths that much inside its share.

The clock budget follows from the tile's tree. Its roots are two clock gates at the pin, and a slower edge
there delays the whole tree and the ungated branch against the gated ones. In run 023 the top's leaves reached the tile
pins with 150 to 190 ps of slew, and a scan hop inside tile 3 lost 15 ps of hold against the tile timed alone.
The pin's load is 12 fF, which a BUFx12f a few micrometres away drives with a sharp edge. Sign-off of the top
checks the 60 ps against the views' limit.

The data budget is half the library's slew limit of 320 ps. Measured on run 023's routed tile (record 024), a
tile input's setup grows by about 0.26 ps per ps of slew at SS, from 32 ps at 10 ps of slew to 68 ps at 150 ps
on ``ctl_advance``, which the 400 ps inside the tile absorbs. At 300 ps it would cost another 20 ps. The
top's repair aims 10% inside the limit, and the routed ECO speeds up any driver whose tile pin still sees more
than 140 ps.

The views (``tvsr_tile_slow.lib``, ``_typical``, ``_fast``) state these budgets and are measured on the routed
tile across them, so the top on the views agrees with flat timing. Integration notes describe how.


Power
-----

Power is signed off at TT in mode ``func``, with the activity of the bench's ``workload`` run, in which 89.9% of
the cycles are ticks. Each tile counts with its own run's figure and each register file with the specified
2.0 mW, leakage included. Release 1.1 read 165.8 mW (run 037): 89.8 mW in the eight tiles, 36.0 mW in the
register files and 40.0 mW in the top's own cells. The top's figure held 17.3 mW of clock network and 2.7 mW of
the register files' view leakage and read nets.

Release 1.2 aims at no more than 152 mW at the top, with the tile no higher than 1.1's 11.23 mW. The breakdown of
run 037 (record 038) shows where the top's own power went.

.. list-table:: Top's own power in release 1.1, run 037
   :header-rows: 1

   * - Unit
     - Registers and logic
     - Clock
     - Hold buffers
     - Total
   * - delay lines (8,720 flops)
     - 11.71 mW
     - 8.60 mW
     - 0.57 mW
     - 20.88 mW
   * - feeder
     - 2.29 mW
     - 1.05 mW
     - 0.04 mW
     - 3.37 mW
   * - clock branches shared by units (trunk, root, upper ungated tree)
     - \-
     - 3.57 mW
     - \-
     - 3.57 mW
   * - estimate buffer wrappers (8), register cells only
     - 1.96 mW
     - 2.18 mW
     - 0.72 mW
     - 4.86 mW
   * - core copy of the configuration, staging registers
     - 0.52 mW
     - 0.59 mW
     - \-
     - 1.11 mW
   * - the rest (unpacker, scheduler, sequencer, APB, loader, ports)
     - 2.0 mW
     - 1.3 mW
     - 0.2 mW
     - 3.5 mW
   * - register files' view leakage and read nets
     - 2.67 mW
     - \-
     - \-
     - 2.67 mW

Every delay-line flop was clocked on every tick, though each sample is written once and read once, and the
configuration registers were clocked on every cycle, though they change only in a copy. The savings below follow
from that. The estimates scale run 037's figures by the registers clocked a tick.

.. list-table:: Savings
   :header-rows: 1

   * - Change
     - Estimate
     - Cost
   * - delay lines as words of eight samples (section `Positions and ticks`_)
     - 20.9 mW to about 3 mW. About 1,250 of 9,288 registers are clocked a tick (80 entry, 80 collect, 1,080
       in words, 8 of phase), and the words' trees toggle on one tick in eight.
     - 648 more flops, 7 more clock gates, 1,530 more synthesized cells, and a path from the phase register to
       each tile's ``y_sample`` pin through the output select.
   * - core copy's staging and geometry registers behind a gate that opens only in a copy
     - 1.1 mW to about 0.1 mW
     - one clock gate
   * - each tile's configuration registers behind a gate that opens on a write
     - 0.61 mW to about 0.1 mW a tile, 4 mW in the eight
     - one clock gate in the tile and the tile's closure again
   * - register file view without its leakage, so each counts the specified 2.0 mW
     - 2.3 mW less in the total, with no change in the design
     - none

The estimate buffers' write registers are clocked on every cycle, but a gate on ``advance`` would stop them only
in the 10% of cycles that are not ticks, so they stay as they are.

Throughput
----------

Every position takes one cycle, so a plane takes n x H_in x 128 cycles plus its drain. For an 8K60 frame the
luma plane has 35 stripes of 2,160 input rows and each chroma plane 18 stripes of 1,080 rows.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - luma, 35 x 2,160 x 128
     - 9,676,800
   * - chroma, 2 x 18 x 1,080 x 128
     - 4,976,640
   * - drains, 3 planes
     - under 5,000
   * - frame
     - about 14,660,000
   * - one 60 Hz frame at 1.0 GHz
     - 16,666,667

The frame uses about 88% of the clock, and the rest is margin for input stalls and output back-pressure. The
workload run of the testbench measures cycles per row pair, per stripe and per plane start, and projects the 8K60
frame from them as the figure ``frame_cycles``. The input stream needs one beat every four cycles at most, which
is the rate at which the unpacker writes input columns.


Reference model
---------------

``model/tvsr_model.py`` holds the model at unit level (stripe cut, feeder, one iteration, sequencer, beat
packing) and as a whole (registers, configuration copy, plane counting and framing). ``python3
model/test_model.py`` runs its self-test of hand-computed cases. ``python3 model/gen_cases.py`` writes the
testbench's vectors to ``tests/cases/``.
