LIBRA-CORR interface
====================

LIBRA-CORR takes warped frame-2 features and frame-1 features as 256-bit AXI4-Stream inputs and returns the local
correlation cost volume as a 144-bit AXI4-Stream output. A 32-bit AXI4-Lite slave on the half-rate configuration clock
holds the image geometry, the start command and the status. This note gives everything that can be seen at the ports and
registers. The internal plan is in the LIBRA-CORR design specification.

Ports
-----

Every output is driven from a register, and every input is captured by a register next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 500 MHz, synchronous to ``clk`` with rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - configuration reset, synchronous, active low
   * - ``s_warp_tdata``
     - in
     - 256
     - ``clk``
     - warped frame-2 feature vector
   * - ``s_warp_tvalid``, ``s_warp_tlast``
     - in
     - 1
     - ``clk``
     - ``tlast`` marks the 40th vector of a row
   * - ``s_warp_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``s_frame1_tdata``
     - in
     - 256
     - ``clk``
     - frame-1 feature vector
   * - ``s_frame1_tvalid``, ``s_frame1_tlast``
     - in
     - 1
     - ``clk``
     - ``tlast`` marks the 32nd vector of a row
   * - ``s_frame1_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_cost_tdata``
     - out
     - 144
     - ``clk``
     - nine INT16 costs
   * - ``m_cost_tuser``
     - out
     - 26
     - ``clk``
     - pixel and vertical offset of the beat
   * - ``m_cost_tlast``, ``m_cost_tvalid``
     - out
     - 1
     - ``clk``
     - ``tlast`` marks the last beat of a job
   * - ``m_cost_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - ``cfg_clk``
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte enables
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     -
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33
     - both
     - scan chains 0 to 31 on ``clk``, chain 32 on ``cfg_clk``

The port timing budgets are given in the design specification, Clocks and port budgets.

Features
--------

A feature vector holds 32 signed INT8 channels in one 256-bit beat, channel ``c`` in bits ``8c+7:8c``. The image width
``W`` is a multiple of 32 from 32 to 2,048 pixels, and the height ``H`` any value from 8 to 2,048 rows. Work runs in
stripes of 32 columns, stripe ``s`` holding columns ``32s`` to ``32s+31``.

Both input streams carry the image stripe by stripe, and within a stripe row 0 to row ``H-1``:

- Frame 2 (``s_warp``): each row is 40 vectors, columns ``32s-4`` to ``32s+35`` of the warped frame. The block stores
  zero for every column below 0 or at ``W`` and beyond, whatever the beat carries, so the warp engine may send any value
  there.
- Frame 1 (``s_frame1``): each row is 32 vectors, columns ``32s`` to ``32s+31``.

A job accepts exactly ``(W/32) x H`` rows on each stream. Both ``tready`` outputs are low while no job runs. Within a job
they follow the block's buffer space, and the source must keep ``tvalid`` and the beat until ``tready``. Each source
must offer its beats without waiting on the other stream, since the block can hold one stream back until it has taken
rows of the other. ``tlast`` is
checked against the geometry. A ``tlast`` on a beat that is not the last of its row, or a last beat without ``tlast``,
sets the stream's sticky error bit in STATUS. The block still counts rows by the geometry, and the job goes on.

Costs
-----

For every frame-1 pixel ``(x, y)`` and every offset ``(dx, dy)`` with both components in -4 to 4, the block computes

.. code-block:: text

   S    = sum over c = 0..31 of f1[y][x][c] * f2[y+dy][x+dx][c]
   cost = floor((S + 16) / 32)

``S`` is exact. Frame-2 samples outside the image read as zero. The cost always fits INT16 (its range is -16,256 to
16,384), so no saturation takes place.

One output beat carries the nine costs of one pixel and one ``dy``:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - ``m_cost_tdata``
     - ``16k+15:16k``
     - cost for ``dx = k-4``, ``k`` = 0 to 8
   * - ``m_cost_tuser``
     - 10:0
     - ``x``, the pixel column in the image
   * - ``m_cost_tuser``
     - 21:11
     - ``y``, the pixel row
   * - ``m_cost_tuser``
     - 25:22
     - ``dy + 4``
   * - ``m_cost_tlast``
     -
     - last beat of the job to leave the port

A job gives ``W x H x 9`` beats, one for each pixel and ``dy``. The beats of one row ``y`` leave in the order of
computation: stripe by stripe, and within a stripe ``dy`` from -4 to 4 and ``x`` ascending. The order between different
rows is free, because eight rows are computed at once and leave through a round-robin merge. ``m_cost_tlast`` is set on
exactly one beat, the last one of the job to leave the port, whichever pixel that is. The sink may hold
``m_cost_tready`` low for any time, and no beat is lost or reordered within a row.

Registers
---------

The registers sit on ``cfg_clk``. Reads of unused bits return 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - CONTROL
     - 0
     - W
     - 0
     - START: writing 1 starts a job. Reads as 0.
   * - 0x04
     - STATUS
     - 0
     - R
     - 0
     - BUSY, read live from the core
   * -
     -
     - 1
     - R/W1C
     - 0
     - DONE: the last beat of a job has left
   * -
     -
     - 2
     - R/W1C
     - 0
     - START_BUSY: a START arrived while a job ran
   * -
     -
     - 3
     - R/W1C
     - 0
     - GEOMETRY: a START found an illegal WIDTH or HEIGHT
   * -
     -
     - 4
     - R/W1C
     - 0
     - WARP_TLAST: ``s_warp_tlast`` in the wrong place
   * -
     -
     - 5
     - R/W1C
     - 0
     - FRAME1_TLAST: ``s_frame1_tlast`` in the wrong place
   * - 0x08
     - WIDTH
     - 11:0
     - R/W
     - 32
     - image width in pixels
   * - 0x0C
     - HEIGHT
     - 11:0
     - R/W
     - 8
     - image height in rows
   * - 0x10
     - ID
     - 31:0
     - R
     - 0x4C430100
     - block identifier

Writes honour ``s_axil_wstrb`` byte by byte. No register field reaches above bit 11, so write data bits 31:12 and
strobes 3:2 are ignored, and read data bits that are zero in every register, ID included, are tied low. An address that is not listed, including any address whose bits 1:0 are not
zero, is unmapped: a write there changes nothing, a read returns 0, and both answer SLVERR. Mapped addresses answer
OKAY.

Starting a job
--------------

The driver writes WIDTH and HEIGHT, then writes 1 to START. The core takes the START in its first ``clk`` cycle and
copies the geometry into its own registers, so later writes to WIDTH and HEIGHT apply to the next job only. BUSY is set
from the next cycle until the job's last cost beat has been accepted, and DONE is set then. A STATUS read accepted
after START's write response shows BUSY, or the START's error bit. A START is dropped, and sets an error bit instead,
in two cases:

- BUSY is set: START_BUSY. The running job is not affected.
- WIDTH is not a multiple of 32 or lies outside 32 to 2,048, or HEIGHT lies outside 8 to 2,048: GEOMETRY.

When both hold, only START_BUSY is set.

Contention
----------

Where two requests meet on one address or resource, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read valid in the same cycle
     - The slave takes no new request while a response is owed. The write is accepted first, and the read returns the value after the
       write.
   * - ``s_axil_awvalid`` without ``s_axil_wvalid``, or the reverse
     - Nothing is accepted until both are valid. AW and W are then accepted in the same cycle.
   * - an event and a write-1-to-clear of its STATUS bit in the same ``cfg_clk`` cycle
     - The bit stays set.
   * - START while BUSY
     - Dropped, START_BUSY set.
   * - WIDTH or HEIGHT written during a job
     - Accepted, used by the next START only.
   * - frame-2 read and write on one row-buffer SRAM
     - The read goes first, and the write waits for a free cycle. ``s_warp_tready`` falls while the input buffer is full.
   * - ``tlast`` in the wrong place
     - The sticky error bit is set, and the beat is stored where the geometry puts it.

Resets
------

Both resets are synchronous and active low. They may be asserted alone or together, at any time. Below, ``e`` is the
first ``clk`` edge that samples ``rst_n`` low and ``r`` the first that samples it high again, and ``K`` is the first
``cfg_clk`` edge that samples ``cfg_rst_n`` low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Aborts the job and empties every pipeline, buffer and FIFO. BUSY clears and DONE is not set. The registers keep
       their values. Both ``tready`` outputs are low after edge ``e + 5``, and ``m_cost_tvalid`` after edge ``e + 6``,
       until the core has left reset. An event on a beat accepted up to edge ``e + 3`` is recorded, one at ``e + 4``
       only when ``e`` is a ``cfg_clk`` edge, and none after that, where the job counts as aborted.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Returns the registers to their reset values. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` are low after edge ``K``. A running job goes on and completes, and an
       event that it raises while ``cfg_rst_n`` is low is not recorded.

No port accepts a transfer while the logic behind it is in reset:

- The stream inputs' last possible handshake is at edge ``e + 5``, one cycle before their logic enters reset at
  ``e + 6``.
- The AXI4-Lite port closes on ``rst_n`` itself. A transfer can complete at a ``cfg_clk`` edge up to ``e + 1`` and at
  none after it. A START accepted then reaches the core at ``e + 3``, while the core is still out of reset, and the
  reset then aborts the job it started.
- The ready outputs rise one ``cfg_clk`` cycle after a valid request, never ahead of one. After ``rst_n`` rises, a
  waiting request's ready outputs rise at edge ``r + 7`` or ``r + 8``, and it completes at ``r + 9`` or ``r + 10``.
  The core has then left reset.
- After ``cfg_rst_n`` rises (first sampled high at ``cfg_clk`` edge ``L``), the first transfer completes at ``L + 2``
  ``cfg_clk`` cycles. A transfer completed at edge ``K`` itself gets no response, since the reset clears it. A START
  completed at ``K`` still starts its job.

A transfer presented while the port is closed waits, since the ready outputs are low, and completes normally when the
port opens.

Modes
-----

The functional mode is described above. In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every flip-flop
is on one of 33 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 31 are clocked by ``clk`` and chain 32 by
``cfg_clk``. Capture uses the functional mode.
