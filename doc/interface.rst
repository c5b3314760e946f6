Modena-PSV interface
====================

This document specifies what you see at the ports and registers of ``psv_top``,
fully enough to verify the design from it. The arithmetic behind each voxel is in
the specification (Modena-PSV specification, Number formats and arithmetic).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - fabric reset, active low
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     - AHB-Lite slave select, direction, bus ready
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size; only 2 (word) is accepted
   * - ``hburst``, ``hprot``
     - in
     - 3, 4
     - ``hclk``
     - accepted and ignored
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - ``hclk``
     - transfer done, error response
   * - ``hirq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``feat<i>_valid``, ``feat<i>_data``
     - in
     - 1, 128
     - ``clk``
     - feature stream of view i, i = 0 to 7
   * - ``feat<i>_ready``
     - out
     - 1
     - ``clk``
     - feature stream ready
   * - ``vox_valid``, ``vox_data``
     - out
     - 1, 256
     - ``clk``
     - voxel link to the regularization engine
   * - ``vox_ready``
     - in
     - 1
     - ``clk``
     - voxel link ready
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``hclk``
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 216 each
     - ``clk``, ``hclk``
     - scan chains; bits 24 i to 24 i + 23 belong to partition i, bits 192 to 215 to
       the top, bit 215 in the fabric domain

Streams
-------

Both streams transfer a word at each rising edge of ``clk`` at which valid and ready
are both high. A source must keep valid high and its data unchanged until the transfer.
``feat<i>_ready`` does not wait for ``feat<i>_valid``, and ``vox_valid`` does not wait
for ``vox_ready``.

A feature beat is one pixel of the view's feature map, channel c in bits 8c + 7 to 8c
as a signed INT8. A strip needs 18 rows of 160 beats per view, row by row and column 0
to 159 within a row. The first row is absolute row y0 + off - 5, where y0 is the STRIP
register and off the view's band offset. After a strip start each ``feat<i>_ready``
accepts exactly 2,880 beats and then stays low until the next strip start. It is low
after reset until the first strip start, and can rise before the response to the START
write. Beats may arrive at any rate, and the sweep waits for them.

A voxel carries channel c in bits 16c + 15 to 16c as an unsigned value. Voxels leave in
the order output row, then plane, then pixel: for each of the 8 output rows, every plane
p = 0 to PLANES - 1, and within a plane the columns 0 to 159. ``vox_ready`` may be low
for any time. Voxels then wait in the FIFO and the sweep is held; no voxel is lost,
repeated or reordered.

While the core reset is active, from the first ``clk`` edge after ``rst_n`` falls until
the core logic leaves reset, every ``feat<i>_ready`` and ``vox_valid`` is low, so no
beat or voxel is transferred.

Register map
------------

Every register is 32 bits wide and is accessed by 32-bit transfers only. Fabric-domain
registers answer without a wait state. Core-domain registers are reached through the
clock-domain bridge and answer after wait states, typically 8 to 14 fabric cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Fields
   * - 0x000
     - ID
     - fabric
     - read
     - [31:16] 0x5053, [15:8] version (0x01 in release 1.2, 0x02 from release 1.2.1),
       [7:0] number of lanes
   * - 0x004
     - FSTATUS
     - fabric
     - read; from release 1.2.1 also write 1 to clear bit 3
     - [0] CORE_RESET, 1 while the core reset is active; [1] BRIDGE_READY, 1 when the
       bridge accepts core accesses; [2] DONE, the core's STATUS.DONE, which it follows
       within 3 fabric cycles; [3] ERR from release 1.2.1, set by every ERROR response
       (see Error flag)
   * - 0x008
     - IRQ_ENABLE
     - fabric
     - read, write
     - [0] enables ``hirq`` on DONE; [1] from release 1.2.1 enables ``hirq`` on ERR.
       ``hirq`` = (IRQ_ENABLE[0] and FSTATUS.DONE) or (IRQ_ENABLE[1] and FSTATUS.ERR),
       registered
   * - 0x100
     - CTRL
     - core
     - write, reads 0
     - [0] START: writing 1 starts a strip
   * - 0x104
     - STATUS
     - core
     - read, write 1 to clear
     - [0] BUSY, read only, set by START and cleared when DONE is set; [1] DONE, set
       when the strip's last voxel is transferred, cleared by writing 1 and by START
   * - 0x108
     - STRIP
     - core
     - read, write
     - [9:0] y0, the first output row of the strip
   * - 0x10C
     - PLANES
     - core
     - read, write
     - [4:0] number of planes, 1 to 24
   * - 0x110
     - VOXELS
     - core
     - read
     - [15:0] voxels transferred since the last START
   * - 0x140 + 4p
     - DEPTH[p], p = 0 to 23
     - core
     - read, write
     - [15:0] inverse depth D of plane p
   * - 0x400 + 0x80v + 4i
     - VIEW[v] word i, v = 0 to 7
     - core
     - see below
     - the configuration of partition v

View words, with r and c the matrix row and column:

.. list-table::
   :header-rows: 1

   * - Word i
     - Name
     - Access
     - Fields
   * - 0 to 8
     - A_rc, i = 3r + c
     - read, write
     - signed Q11.20
   * - 9 to 17
     - B_rc, i = 9 + 3r + c
     - read, write
     - signed Q11.20
   * - 18
     - OFFSET
     - read, write
     - [4:0] signed band offset, read back sign-extended to 32 bits
   * - 19
     - CLAMPS
     - read; from release 1.2.1 read, write
     - [15:0] out-of-range samples. In release 1.2 it counts since the last strip
       start. From release 1.2.1 it counts since the last write to the word (any
       value) or reset, and holds at 0xFFFF

Every register but ID and FSTATUS resets to 0. Unused bits read as 0 and ignore
writes, and a write to a read-only register is ignored with an OKAY response. A write
to CLAMPS follows the rules of the other view words in both releases, so it gets ERROR
while STATUS.BUSY is 1. Otherwise release 1.2 ignores it with an OKAY response, and
from release 1.2.1 it clears the word. View 0 is the reference view, which you program
with A = identity (A00 = A11 = A22 = 0x00100000) and B = 0 so that it returns its own
pixels exactly.

Responses
---------

A transfer is taken when ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ are sampled
high. IDLE and BUSY transfers get a zero-wait OKAY. The block answers ERROR with the
two-cycle response (``hreadyout`` low with ``hresp`` high, then both high) in each of
these cases, and the access then has no effect:

- ``hsize`` other than 2, or ``haddr[1:0]`` not zero;
- an address that the map does not list, including view words 20 to 31;
- a write to CTRL, STRIP, PLANES, DEPTH or a view word while STATUS.BUSY is 1;
- START while PLANES is 0 or above 24;
- an access to a core-domain register while FSTATUS.CORE_RESET is 1 or
  FSTATUS.BRIDGE_READY is 0.

Reads are allowed at any time. A write of 1 to STATUS.DONE is allowed at any time.

Error flag
----------

From release 1.2.1, FSTATUS.ERR records that the block gave an ERROR response. It is
set at the end of the first cycle of every ERROR response, whatever the cause, so a
read of FSTATUS whose address phase is in the second cycle of that response already
returns 1. You clear it by writing 1 to FSTATUS bit 3; the other bits of the write are
ignored. If a set and a clear fall in the same cycle, ERR stays set. With
IRQ_ENABLE[1] set, ``hirq`` rises one fabric cycle after ERR is set, at the end of the
response's second cycle, and falls one fabric cycle after the clearing write completes.
ERR and IRQ_ENABLE[1] are fabric-domain registers, cleared by the fabric reset and kept
through a core reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A gather and a refill on one macro in one cycle
     - The gather is performed and the refill waits for a free cycle. The refilled
       slot is outside the window being read, so the voxels do not depend on the order.
   * - A coefficient, offset or depth write while a sweep runs
     - ERROR, nothing changes. Reads return the value in use.
   * - START while busy
     - ERROR, the running strip continues unchanged.
   * - ``vox_ready`` low when the hold rises
     - Voxels wait in the FIFO, at most 8, and the sweep is held. No voxel is lost or
       repeated.
   * - An access to a core register while the core is in reset
     - ERROR.
   * - The core reset falls during a core-register access in wait states
     - The access ends with ERROR within 6 fabric cycles. A write may or may not have
       been performed, which is moot because the reset clears the register.
   * - The fabric reset falls during a core-register access
     - The access is abandoned with the AHB bus. A write may or may not take effect,
       but never after the reset has ended.
   * - An access in the first cycle after a reset ends
     - A fabric register answers normally to a transfer sampled at any ``hclk`` edge
       after ``hresetn`` rises (the master drives IDLE while ``hresetn`` is low).
       A core-register access whose address phase starts within 2 fabric cycles after
       either reset rises gets ERROR. One whose address phase starts 10 or more fabric
       cycles after both resets are high is performed. Between these, either outcome may
       occur.
   * - STATUS.DONE set by the strip's last voxel and cleared by a write of 1 in the
       same core cycle
     - DONE stays set.
   * - STATUS.DONE cleared while ``hirq`` is high
     - ``hirq`` falls within 3 fabric cycles after the clearing write completes.
   * - From release 1.2.1, an ERROR given in the first fabric cycles after
       ``hresetn`` rises (a core access then gets ERROR while the synchronized
       reset is still low)
     - ERR is set, because the set takes precedence over the reset. It reads 1
       once the reset has ended, and ``hirq`` follows it if you set IRQ_ENABLE[1].
   * - From release 1.2.1, a read of FSTATUS or IRQ_ENABLE whose address phase is the
       data phase of a write to the same register
     - The read returns ERR and IRQ_ENABLE[1] as they were before the write. The
       write takes effect at the end of its data phase, and the next read sees it.
       IRQ_ENABLE[0] alone returns the value being written, in release 1.2 as well.
   * - From release 1.2.1, an out-of-range sample in the cycle in which a write to
       CLAMPS takes effect
     - The write wins and CLAMPS reads 0 afterwards.

Resets
------

``rst_n`` and ``hresetn`` may fall at any time, asynchronously, and must each stay low
for at least 10 ns (9 core cycles and 4 fabric cycles) with both clocks running.

- A core reset alone clears every core-domain register, the pipeline, the FIFO and
  every band. A running strip is lost, and software must program the configuration
  again. FSTATUS.CORE_RESET reads 1 while it is active.
- A fabric reset alone clears IRQ_ENABLE, FSTATUS.ERR (from release 1.2.1) and the
  AHB and bridge state. A running strip
  continues and every voxel is unchanged.
- Both together clear everything.

Throughput
----------

With both streams never stalling, one strip of 8 rows and 24 planes takes at most
1 / 0.75 cycles per voxel on average at 16 lanes, measured from the first ``clk`` edge
after the START write completes to the transfer of the last voxel. The block's ID
register gives the lane count. With 8 lanes the bound is twice as long.

Changes in release 1.2.1
------------------------

Release 1.2.1 changes the registers below in metal only. Everything else is as in
release 1.2.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - From release 1.2.1
   * - ID
     - version 0x01
     - version 0x02
   * - FSTATUS
     - bits [2:0], read only
     - bit 3 ERR, set by an ERROR response, write 1 to clear
   * - IRQ_ENABLE
     - bit 0, ``hirq`` on DONE
     - bit 1 adds ``hirq`` on ERR
   * - CLAMPS
     - counts since the strip start and wraps; a write gets ERROR while STATUS.BUSY
       is 1, as in release 1.2.1, and is otherwise ignored with OKAY
     - counts since its last write or reset and holds at 0xFFFF; a write clears it
