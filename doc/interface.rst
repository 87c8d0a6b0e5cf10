Irvine-TVSR interface
=====================

``tvsr_top`` connects to the SoC through an input stream from the frame-buffer reader, an output stream to the
display pipeline, an APB3 slave for its registers, an interrupt and scan ports. Both streams are AXI4-Stream on
the core clock ``clk``. The registers and the interrupt are on ``pclk``, which is asynchronous to ``clk``. This
document gives what you see at these ports and at the ports of the hardened tile ``tvsr_tile``. The arithmetic
and the schedule behind them are in *Irvine-TVSR specification*.


Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low, asserted asynchronously
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - access to an unmapped address
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, level, active high
   * - ``s_axis_tdata``
     - in
     - 40
     - ``clk``
     - four input samples
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1 each
     - ``clk``
     - input beat valid, end of input row, first beat of a plane
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat taken
   * - ``m_axis_tdata``
     - out
     - 40
     - ``clk``
     - one output quad
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1 each
     - ``clk``
     - output beat valid, end of a stripe's row pair, first beat of a plane
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat taken
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - ``clk``, ``pclk``
     - scan chains 0 to 15 on ``clk`` and chain 16 on ``pclk``

The flow inserts the scan chains. In the RTL ``scan_out`` is tied low.


Streams
-------

Input stream
~~~~~~~~~~~~

Every beat carries four consecutive input samples of one input row of one stripe. Beats come plane by plane, and
within a plane stripe by stripe from left to right, row by row from the top and beat by beat from the left. A
stripe row is 128 samples, or 32 beats, and the frame-buffer reader replicates columns beyond the frame's edges
into it.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Sample
   * - 9:0
     - column 4b (leftmost)
   * - 19:10
     - column 4b+1
   * - 29:20
     - column 4b+2
   * - 39:30
     - column 4b+3

``s_axis_tlast`` is 1 on beat 31 of every row, and ``s_axis_tuser`` is 1 on the first beat of every plane only.
A plane of output width W and height H has n x H/2 x 32 beats, with n = ceil(W / 224). The unpacker writes one
input column a cycle, so over any long stretch it takes at most one beat every four cycles. ``s_axis_tready`` can
be low in any cycle, and you must not assume a rate.

Output stream
~~~~~~~~~~~~~

Every beat carries one 2x2 quad of output samples. Beats come stripe by stripe, within a stripe row pair by row
pair from the top, and within a row pair quad by quad from the left. A stripe sends 112 quads a row pair, except
the last stripe of a plane, which sends (W - 224 (n-1)) / 2.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_axis_tdata``
     - Sample (row, column)
   * - 9:0
     - (2p, 2q)
   * - 19:10
     - (2p, 2q+1)
   * - 29:20
     - (2p+1, 2q)
   * - 39:30
     - (2p+1, 2q+1)

``m_axis_tlast`` is 1 on the last beat of every row pair of every stripe, and ``m_axis_tuser`` is 1 on the first
beat of every plane. A plane has W/2 x H/2 beats. Once ``m_axis_tvalid`` is 1 the beat and its flags hold until
``m_axis_tready`` takes it, except that a core reset removes it. ``m_axis_tready`` can be low for any number of
cycles, and no beat is lost or repeated.

Frames and framing
~~~~~~~~~~~~~~~~~~

Planes arrive as frames of Y, Cb and Cr. The core counts the plane kind itself, starting with Y after every core
reset. Y planes use ``Y_WIDTH`` and ``Y_HEIGHT``, and Cb and Cr planes use ``C_WIDTH`` and ``C_HEIGHT``. All
planes use the same steps, clips and weight table.

The core counts each plane's beats from its geometry, and the count, not the flags, decides where rows and planes
end. The flags are checked against it.

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - ``s_axis_tlast`` differs from the count
     - ``STATUS.TLAST_ERR`` is set and the beat is used as counted
   * - ``s_axis_tuser`` is 1 on a beat other than the plane's first
     - ``STATUS.TUSER_ERR`` is set and the beat is used as counted
   * - between planes, ``s_axis_tuser`` is 0
     - the beat is taken and dropped, and ``STATUS.DROP_ERR`` is set
   * - between planes, ``s_axis_tuser`` is 1
     - the beat starts the next plane once the pipeline has drained and, for a Y plane with ``COMMIT`` set, the
       copy has ended

A short plane is therefore completed with the next plane's first beats, and framing recovers at the first beat
with ``s_axis_tuser`` after the count ends. No malformed stream can hang the pipeline. A stream that stops in the
middle of a plane leaves the rest of that plane's output waiting for its input.


Registers
---------

The registers sit on APB3 with ``pready`` and ``pslverr``, with 12-bit byte addresses and 32-bit data.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x000
     - ``CTRL``
     - 0 ``COMMIT``
     - W1S
     - 0
   * - 0x004
     - ``STATUS``
     - 0 ``TLAST_ERR``, 1 ``TUSER_ERR``, 2 ``DROP_ERR``
     - W1C
     - 0
   * -
     -
     - 8 ``COPY_BUSY``
     - RO
     - 0
   * - 0x008
     - ``IRQ_ENABLE``
     - 2:0, one per ``STATUS`` error bit
     - RW
     - 0x7
   * - 0x010
     - ``Y_WIDTH``
     - 13:1
     - RW
     - 7680 (0x1E00)
   * - 0x014
     - ``Y_HEIGHT``
     - 12:1
     - RW
     - 4320 (0x10E0)
   * - 0x018
     - ``C_WIDTH``
     - 13:1
     - RW
     - 3840 (0x0F00)
   * - 0x01C
     - ``C_HEIGHT``
     - 12:1
     - RW
     - 2160 (0x0870)
   * - 0x020
     - ``WEIGHT_SHIFT``
     - 3:0
     - RW
     - 3
   * - 0x040 + 4i (i = 0 .. 16)
     - ``KNOT_i``
     - 7:0
     - RW
     - 255 - 15i
   * - 0x100 + 4k (k = 0 .. 7)
     - ``ITER_k``
     - 7:0 ``STEP_SMOOTH``, 15:8 ``STEP_FIDELITY``, 27:16 ``CLIP``
     - RW
     - 0x00204020 (32, 64, 32)
   * - 0x1FC
     - ``ID``
     - 31:0
     - RO
     - 0x54565352

Bits that the table does not name read 0, and bit 0 of every geometry register reads 0, so the geometry is
always even. Writes to read-only bits are ignored. An access to any other address, an address with
``paddr[1:0]`` not 0 included, reads 0, ignores a write and returns ``pslverr`` high. ``pslverr`` is low on
every other access.

``CTRL.COMMIT`` is set by writing 1 and reads 1 until the APB side acknowledges a copy. Writing 0 has no effect.
``COPY_BUSY`` reads 1 while the acknowledge of a configuration copy stands. ``WEIGHT_SHIFT`` holds any value up to
15, and the tiles use min(``WEIGHT_SHIFT``, 8). Software must keep every width within 4 .. 16382 and every height
within 4 .. 8190, and the behaviour outside these limits is not specified.

An access completes in its first access cycle, with ``pready`` high, unless it is a write while ``COPY_BUSY`` is
1 or the APB domain is in reset. Reads never wait for a copy.

Configuration takes effect only through a copy into the core. The core makes one after every core reset and at
the first beat of a Y plane, once the previous plane has drained, while ``COMMIT`` is 1. To change the
configuration, write the registers and then set ``COMMIT`` at least 200 ns before the next Y plane's first beat
is presented. A COMMIT written later may be taken one frame later.

Errors and interrupt
~~~~~~~~~~~~~~~~~~~~

Every framing error sets its ``STATUS`` bit within 4 pclk cycles of the beat. The core passes each kind of error
to the APB side as a pulse of 16 core cycles followed by at least 16 low cycles, and the APB side sets the bit on
each rising edge. An error that comes while a pulse of its kind or its low cycles run is passed on in one further
pulse after them. An error less than 16 core cycles before a core reset can go unreported, and so can an error
that is still waiting for its further pulse when the core reset comes, or that comes during an APB reset. The
bits stay set until you write 1 to them.

``irq`` is the OR of ``STATUS[2:0] & IRQ_ENABLE[2:0]``. It is a registered level in the pclk domain and follows
``STATUS`` and ``IRQ_ENABLE`` one pclk cycle later.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - core (everything on ``clk``)
     - 16 ``clk`` cycles
   * - ``presetn``
     - APB (registers, ``irq``)
     - 4 ``pclk`` cycles

Each reset acts on its own domain from the edge where it is asserted. ``s_axis_tready``, ``m_axis_tvalid`` and
``pready`` fall with it, so no transfer completes on that edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The pipeline and output FIFO are emptied, and quads in flight are lost. The plane count restarts at Y.
       The registers, ``STATUS`` and ``COMMIT`` keep their values. A write held by a copy completes, and the
       copy is abandoned.
   * - ``presetn`` alone
     - Every register returns to its reset value and ``irq`` falls. A copy in progress is discarded. Planes in
       flight and later planes run on the values that the core last applied, until the next copy.
   * - both
     - Each domain resets as above. The core's copy after its reset waits until the APB domain is out of reset
       and then takes the reset values.

.. list-table::
   :header-rows: 1

   * - Access in the first cycle after a reset ends
     - Outcome
   * - APB access after ``presetn``
     - held with ``pready`` low until the APB domain is out of reset, then completes normally
   * - input beat after ``rst_n``
     - held with ``s_axis_tready`` low until the core is out of reset and has applied a fresh copy, about
       110 + n clk cycles after ``rst_n`` rises for a waiting Y plane of n stripes, while no APB write is in
       progress
   * - output after ``rst_n``
     - ``m_axis_tvalid`` stays low until a new plane produces its first quad
   * - APB access after ``rst_n``
     - completes normally, except that a write waits while the core's fresh copy stands


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - one word of a buffer macro
     - read and write in one cycle
     - never happens by the schedule. The testbench's macro model returns X and raises an error if it does.
   * - one input buffer word
     - unpacker write and network read in one cycle
     - the unpacker waits one cycle
   * - one input buffer slot
     - unpacker's next row and a row that a tile still needs
     - the unpacker waits, with ``s_axis_tready`` low once its store of beats is full
   * - output FIFO
     - a full FIFO and the pipeline
     - ``advance`` falls early enough that no quad is lost
   * - registers
     - APB write while ``COPY_BUSY`` is 1
     - the write is held with ``pready`` low until the copy ends, at most 16 pclk cycles at the rated clocks. The
       copy has the value from before the write.
   * - registers
     - copy request while a write is in progress
     - the write completes first, then the acknowledge rises. The copy has the new value.
   * - registers
     - APB read during a copy
     - completes without waiting
   * - ``CTRL.COMMIT``
     - COMMIT written during a Cb or Cr plane or during a drain
     - taken at the next Y plane's first beat
   * - ``CTRL.COMMIT``
     - COMMIT written while it reads 1
     - no change, and one copy follows
   * - ``STATUS``
     - write of 1 to a bit in the cycle where an error sets it
     - the bit stays set
   * - tile configuration
     - a copy and the pipeline
     - tiles are loaded only while the pipeline is empty, so no position uses a mix of values
   * - configuration copy
     - ``rst_n`` during the copy
     - the request drops, the APB side drops its acknowledge and releases a held write. A fresh copy follows the
       reset.
   * - configuration copy
     - ``presetn`` during the copy
     - the copy is discarded. A copy after a core reset is retried until one completes. A copy for COMMIT is not
       retried.


Tile ports
----------

``tvsr_tile`` is hardened once and placed eight times. All its ports lie on one short edge, every input is
registered inside the tile and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``rd_even``, ``rd_odd``
     - in
     - 60 each
     - estimate words of columns 2q and 2q+1, slot i in bits 12i+11:12i
   * - ``y_sample``
     - in
     - 10
     - input sample x[p][q]
   * - ``ctl_advance``
     - in
     - 1
     - 1 in the cycle before every cycle that presents a position
   * - ``ctl_valid``
     - in
     - 1
     - the position lies in the plane
   * - ``ctl_slot``
     - in
     - 3
     - slot that holds row 2p
   * - ``ctl_first_col``, ``ctl_last_col``
     - in
     - 1 each
     - q = 0, q = 127
   * - ``ctl_first_row``, ``ctl_last_row``
     - in
     - 1 each
     - p = 0, p = H/2-1
   * - ``cfg_we``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 6
     - configuration register
   * - ``cfg_wdata``
     - in
     - 16
     - configuration value
   * - ``wr_even``, ``wr_odd``
     - out
     - 24 each
     - new estimates of columns 2q and 2q+1, row 2p in bits 11:0 and row 2p+1 in bits 23:12
   * - ``wr_valid``
     - out
     - 1
     - the result belongs to a position in the plane
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - scan chains, ``scan_out`` tied low in the RTL

``ctl_advance`` is 1 one cycle before each cycle that presents a position (p, q), and the tile takes the
position in that later cycle. The tile registers ``ctl_advance`` on the free clock and gates its pipeline clock
with that register, so in every other cycle it holds its state. The advance comes early because the gate is
clocked near the root of the tile's clock tree, and a path from a port straight to its enable would have less
time than any other port path. The reset is registered with it, so the gate is open from the second cycle in
which ``rst_n`` is low to the first cycle after ``rst_n`` rises. The pipeline therefore clears in any reset of
two cycles or more, during a stall too.

Rows 2p-1, 2p+1 and 2p+2 are in slots ``ctl_slot``-1, +1 and +2, modulo 5. With ``ctl_first_row`` the tile uses
row 2p in place of row 2p-1, and with ``ctl_last_row`` row 2p+1 in place of row 2p+2. The tile keeps a window of
three column pairs, so it computes position X when X+1 arrives. At q = 0 it replicates the left neighbour, and at
q = 127 it replicates the right neighbour and ignores the data of X+1.

The result of X is loaded into ``wr_even``, ``wr_odd`` and ``wr_valid`` at the end of the cycle that presents
X+12 and holds until the end of the next cycle that presents a position. ``wr_valid`` repeats the ``ctl_valid``
of X.

The configuration registers are written in any cycle in which ``cfg_we`` is 1 while ``rst_n`` is high, and a
write that arrives during the tile's reset is dropped. The write lands two cycles after ``cfg_we``. The registers
sit behind a clock gate that opens only for a write, and they have no reset, because the core loads them before
the first plane.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Bits of ``cfg_wdata``
   * - 0
     - ``STEP_SMOOTH``
     - 7:0
   * - 1
     - ``STEP_FIDELITY``
     - 7:0
   * - 2
     - ``CLIP``
     - 11:0
   * - 3
     - ``WEIGHT_SHIFT``
     - 3:0
   * - 16 + i (i = 0 .. 16)
     - ``KNOT_i``
     - 7:0

Writes to other addresses are ignored. A tile port path has about half the clock period on each side of the
tile's boundary.


Test vectors
------------

The testbench's vectors in ``tests/cases/`` are written by ``model/gen_cases.py`` from the reference model. Their
format and the list of cases are given in the folder's README.
