Modena-PSV specification
========================

Modena-PSV is the plane-sweep warp and variance-volume unit of a multi-view depth
accelerator. For each depth plane it warps one feature map from each of eight views
onto the reference view and turns the eight warped values of every channel into a
variance. One partition, ``psv_warp``, warps one view. It is hardened once and placed
eight times, as ``u_warp0`` to ``u_warp7``, under the top ``psv_top``. Instance 0
holds the reference view. The top issues pixels to all eight partitions, reduces their
results and streams one 16-channel voxel per cycle to the regularization engine.

The design is closed on ASAP7 with RVT and LVT cells only, at 0.9 GHz at the SS corner
(0.63 V, 100 C). This document is the specification. Ports and registers are
specified in the interface document (Modena-PSV interface), and the review of this
plan is kept in the design review document.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Partition
     - ``psv_warp``
     - eight instances ``u_warp0`` to ``u_warp7``
   * - Top
     - ``psv_top``
     - own logic in the hub strip, partitions as macros
   * - Core clock
     - ``core_clk`` on port ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
   * - Fabric clock
     - ``fabric_clk`` on port ``hclk``
     - 2.5 ns in ``func``, 10 ns in ``shift``, asynchronous to ``core_clk``
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` at 1; there is no capture mode
   * - Resets
     - ``rst_n`` (core), ``hresetn`` (fabric)
     - active low, asserted asynchronously, raw at the top

``core_clk`` is the only clock of ``psv_warp``. Every register uses a synchronous
reset or none, because no ASAP7 scan flop has an asynchronous reset. The only
asynchronous-reset flops are in the reset synchronizer wrapper ``sync_reset``, which is
kept out of the scan chains.

Data flow
---------

Software writes the per-frame coefficients, the strip, the plane list and each view's
band offset over AHB-Lite, then writes START. For each strip of eight output rows the
plane sequencer sweeps output row, then plane, then pixel. It issues one pixel per
cycle to all eight partitions at once on the issue bus.

Each partition keeps a band of 12 rows of its view's feature map. Eleven rows form the
window that gathers read. The twelfth slot belongs to the loader, which fills it from
the feature stream with the row that enters the window next. The homography evaluator
steps the homogeneous coordinates along the row, forms one reciprocal per pixel and
gives the source coordinates to 1/16 pixel. The gather reads the 2x2 neighborhood from
four different macros in one cycle, and 16 bilinear lanes return each channel's warped
value and its square. The hub sums the eight views exactly, forms each channel's
variance and writes the voxel into the output FIFO, which drives the voxel link.

The pipeline from the issue register to the voxel register is lockstep. Every
partition takes the same number of cycles, so the eight results of a pixel reach the
hub in the same cycle. Nothing in the pipeline stalls on its own. The only stall is the
global hold described below.

Number formats and arithmetic
-----------------------------

The reference model in ``model/psv_model.py`` implements this section bit for bit.
All values are two's complement. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity, and wrap32 reduces a value modulo 2^32 into a signed 32-bit
number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Coefficients A and B, nine each per view
     - signed 32 bits, Q11.20
   * - Inverse depth D of a plane
     - unsigned 16 bits, value D / 2^16
   * - Homogeneous coordinates U, V, W
     - signed 32 bits, Q11.20, wrap32
   * - Source coordinates X16, Y16
     - signed, in 1/16 pixel
   * - Feature sample
     - signed INT8, 16 channels in one 128-bit word
   * - Lane value V
     - signed Q8.2 (quarters), 10 bits, -512 to +508
   * - Lane square Q
     - unsigned 19 bits
   * - Channel sums S1 and S2
     - signed 13 bits and unsigned 22 bits
   * - Variance numerator N
     - unsigned 24 bits
   * - Voxel channel
     - unsigned 16 bits, variance in units of 1/4 LSB squared

Plane matrix
  For plane depth D the partition forms
  H_rc = wrap32(A_rc + ((D * B_rc) >>> 16)) for r, c = 0 to 2.

Homogeneous coordinates
  Output pixel (x, y) has column x = 0 to 159 and absolute output row y.
  U = wrap32(H00 x + H01 y + H02), V = wrap32(H10 x + H11 y + H12) and
  W = wrap32(H20 x + H21 y + H22). The matrix former computes the row start
  (x = 0) ahead and the row stepper adds (H00, H10, H20) per pixel. Because every sum
  wraps at 32 bits, stepping and direct evaluation give the same value.

Reciprocal and projection
  For W > 0, let p be the position of the leading one of W (0 to 30). The mantissa is
  M = W >> (p - 15) for p >= 15 and M = W << (15 - p) otherwise, so 2^15 <= M < 2^16.
  The reciprocal is R = floor(2^31 / M), which lies in (2^15, 2^16].
  Then X16 = (U R + 2^(11+p)) >>> (12 + p) and Y16 = (V R + 2^(11+p)) >>> (12 + p).
  For W = 1.0 (W = 2^20) this gives p = 20, M = 2^15 and R = 2^16 exactly, so the
  reference view with A = identity and B = 0 gets X16 = 16x and Y16 = 16y.

Window and clamp
  The view's band offset ``off`` (signed 5 bits) gives the window base row
  b = y + off - 5, and the window holds rows b to b + 10. A sample is out of range if
  W <= 0, X16 < 0, X16 > 2544 (159.0), Y16 < 16 b or Y16 > 16 (b + 10). An
  out-of-range sample with W <= 0 is taken at X16 = 0, Y16 = 16 b. Otherwise X16 is
  clamped to 0 to 2544 and Y16 to 16 b to 16 (b + 10). The base column is
  cx = min(X16 >> 4, 158) with fx = X16 - 16 cx, and the base row is
  ry = min(Y16 >> 4, b + 9) with fy = Y16 - 16 ry. Both fractions run from 0 to 16
  (5 bits), so a sample exactly on column 159 or row b + 10 returns that pixel
  exactly. The partition counts out-of-range samples in its CLAMPS counter, which a
  write to the word or a core reset clears and which holds at 0xFFFF (Modena-PSV
  interface, section Register map, CLAMPS row).

Bilinear lane
  With p00 at (ry, cx), p01 at (ry, cx + 1), p10 at (ry + 1, cx) and p11 at
  (ry + 1, cx + 1), each lane forms
  S = (16 - fx)(16 - fy) p00 + fx (16 - fy) p01 + (16 - fx) fy p10 + fx fy p11,
  then V = (S + 32) >>> 6 and Q = V V. S lies in -32768 to 32512, so V lies in
  -512 to 508 without saturation, and a reference pixel p returns V = 4 p exactly,
  -128 included.

Reduction
  For each channel, S1 is the sum of the eight views' V and S2 the sum of their Q.
  The numerator N = 8 S2 - S1^2 is exact and never negative, at most 16,646,400.
  The voxel channel is (N + 128) >> 8, at most 65,025, so no saturation is needed.

Band buffer
-----------

A strip covers output rows y0 to y0 + 7 (index j = 0 to 7). Its band rows, in load
order, are k = 0 to 17, where row k is absolute row b0 + k and b0 = y0 + off - 5.
Output row j reads the window k = j to j + 10. Row k goes to slot s = k mod 12.
For a sample, the partition forms k from j and the row within the window
(k = j + ry - b for the upper row).

The 12 slots of 160 pixels are split by slot parity and column parity into four banks.
Each bank holds 6 slots of 80 columns in two macros, so a 2x2 neighborhood reads exactly
one macro in each bank.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Macro within the bank
     - m = (s >> 1) & 1
   * - Slot within the macro
     - t = s >> 2 (0 to 2)
   * - Word address
     - 80 t + (c >> 1), 0 to 239
   * - Macro number
     - 4 (s mod 2) + 2 (c mod 2) + m

With this mapping the loader's slot, (j + 11) mod 12, lies in the other macro of its
bank from the window's middle rows, which the reference view and most source views read.
A gather always wins a macro over the loader, and the loader's write waits until a cycle
in which the gather leaves that macro free. The loader's slot is never inside the window
being read, so the order of a gather and a refill never changes the data.

Each macro's choice between gather and refill is made in one cycle, from the registered
gather and loader requests through the bank compare and the address multiplexer to the
macro's pins. Each macro's clock is gated on its access.

Loader
------

A strip start restarts the loader. It then accepts exactly 18 rows of 160 beats, one
128-bit pixel per beat, and keeps ``feat_ready`` low from then until the next strip
start. Rows 0 to 11 may load at once. Row k of 12 and more loads only after output row
k - 12 is retired, which happens when that row's last pixel has passed the macro-choice
stage. A row-change marker carried down the pipeline with the last pixel shows this, so
a slot is never handed back when the next row is issued.

The sequencer starts output row j only when all eight partitions report band ready,
which means that rows j to j + 10 are written. A plane-row lasts at least 160 cycles, so
the few cycles that band ready takes to come back to the sequencer after a row start do
not matter.

Hold
----

The output FIFO holds 8 voxels and is bypassed when empty. Its hold source H0 is set
after each edge at which the FIFO holds 5 or more voxels. H0 drives the registered hold
tree H1, which reaches every partition's ``hold`` pin. Each partition registers it (H2,
the early hold) and delays it by one more cycle (H3, the late hold). The hub keeps copies
of H2 and H3 at the same depth.

The early hold freezes the issue register and, in each partition, every stage up to and
including the gather request register. While the request stage is frozen no macro is
read for gathers. The late hold freezes the read-data capture register and every later
stage, including the reduction and the FIFO's write. The capture register therefore
keeps the last read until the stages after it move again, and no sample is overwritten.
After H0 rises, at most three more voxels enter the FIFO, so it never overflows.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Issue register to partition input register
     - 1
   * - Row stepper
     - 1
   * - Reciprocal and two products
     - 8
   * - Clamp, integer and fraction split, neighbor addresses
     - 1
   * - Macro choice and address to the pins
     - 1
   * - SRAM read
     - 1
   * - Read capture and parity crossbar
     - 1
   * - Bilinear interpolation
     - 2
   * - Rounding and square, ending in the result register
     - 2
   * - Result register to column partial sums
     - 1
   * - Totals
     - 1
   * - S1 squared, numerator, rounding
     - 3
   * - Output FIFO, bypassed when empty, and voxel register
     - 2
   * - Issue to ``vox_valid``
     - 25

The requirement is at most 32 cycles, so 7 cycles remain as margin.

A measured strip is 8 rows of 24 planes of 160 pixels, 30,720 voxels. The initial fill
is 11 rows of 160 beats (1,760 cycles), and each later row of 160 beats is loaded
during the 3,840 cycles of the current output row's sweep. The loader therefore needs
about 4% of the macro cycles. Without backpressure and with the streams always valid, a
strip takes about 1,760 + 30,720 cycles plus the gaps at row starts, about 0.94 voxel
per cycle at 16 lanes against the goal of 0.75. With 8 lanes the sequencer issues every
second cycle and the goal scales to 0.375.

Resets
------

Each raw reset is synchronized in its own domain at the top. The core reset then passes
through a registered tree of depth 3 to every partition's ``rst_n`` and to the hub's
registers, so the hub and all partitions leave reset in the same cycle. A partition
treats ``rst_n`` as a synchronous input.

``rst_n`` and ``hresetn`` must each be held low for at least 10 ns, which is 9 core
cycles and 4 fabric cycles, with both clocks running. That covers the two-stage
synchronizers, the reset tree and the bridge's reset crossing, and every synchronous
register sees at least two active clock edges in reset.

A core reset alone returns every core-domain register to zero, empties the pipeline,
the FIFO and every band, and holds ``feat*_ready`` and ``vox_valid`` low while it is
active. The AHB response state is reset by ``hresetn`` only, so an access that is in
wait states when the core reset arrives ends with an ERROR response. A fabric reset alone
resets the AHB block and the bridge and leaves a running sweep undisturbed, since every
setting lives in the core domain. The interface document gives each outcome.

Floorplan
---------

Partition
  The partition's hub edge, north in the R0 master, carries every signal pin. Its eight
  macros (16.72 by 84 um) stand in one row of four facing pairs along the south edge.
  Each pair's pins, on M4 along one long side, face a shared pin channel. The loader,
  gather and lanes lie between the macros and the hub edge. The partition routes on M1
  to M5 and has its power pins on M5.

  Utilization is judged on the final routed database: its cells (clock tree, repair
  and hold buffers included), taps and macros over the core area, fill excluded. It
  must be 52% within half a point. The macros cover 11,236 um2.

  The floorplan script derives the real size from the netlist. Each macro takes a
  16.848 um pitch on the site and track grid, and each facing pair shares a 21.6 um pin
  channel, which must carry 534 macro pins north on M3 and M5 and then uses about half
  of its tracks. Four pairs give a 221.184 um core width. The height follows from 52%
  of the routed cells, taps and macros over the core. The routed cell area is the
  scan netlist's cell area plus the growth that the clock tree, repair and hold
  buffers brought in the last routed trial of the flow: 12.0% (4,337.3 to 4,859.4 um2,
  ``runs/hold_buffers.rst``). That gives
  522 rows, 140.94 um, and with 2.16 um margins on the north, west and east sides a
  die of 225.504 by 143.1 um (32,270 um2, inside the 33,000 um2 goal). The macros stand
  on the south die edge, because a margin below them became the only horizontal route
  between the channels and overflowed.

Top
  The top outline is a rectangle notched at its northeast corner for the feature
  buffer's SRAM bank. The partitions sit in three rows. Row 0 (south) and row 1 each hold
  three partitions across the full width, and row 2 holds two partitions west of the
  notch. A horizontal hub strip between rows 0 and 1 holds all of the top's own logic.
  Every other gap between partitions is a plain channel of at most 12 um that carries
  only repeaters. Row 0 is placed R0 or MY, rows 1 and 2 MX or R180, so that rows 0 and
  1 face the hub strip. Row 2's results cross row 1 on M6 and M7.

  With 5 um edge margins, 12 um channels and a hub strip of height S, the width is
  2 x 5 + 3 W + 2 x 12 and the height 2 x 5 + 3 H + S + 12 for a partition of W by H.
  The notch is one partition plus a channel. The strip was first 24 um tall, as the
  plan estimated. Its global routes then carried up to twice its horizontal tracks on
  M2, M4 and M6 where three partitions' results converge on each column's partial
  sums, so it is 48 um tall (47.52 um between the rows after snapping, on the final
  layout). With the partition at 225.504 by 143.1 um the die is 710.208 by 498.42 um
  and the notch 33.4% of the width by 31.1% of the height (it was 710.2 by 484.9 um
  around the earlier partition of 225.504 by 138.78 um).
  The notch cannot be narrower than a third of the width while rows 0 and 1 hold three
  partitions across the full width.

  Partition n sits in column n mod 3 of row n / 3, so the reduction's column partial
  sums for views 0, 3 and 6, views 1, 4 and 7, and views 2 and 5 sit where each column
  meets the hub strip. The reference view ``u_warp0`` is at the southwest corner.

  In the hub strip the column partial sums sit above each column of partitions. The
  totals, the numerator and the FIFO sit west of the middle and the voxel link register
  at the west end. The AHB block, the bridge and the sequencer sit near the channel
  through which the south-edge signals come up. Feature buses enter on the notch's inner
  edges and run to each partition on M6 and M7, with repeaters only in the plain
  channels. The clock enters on the south edge and runs up the same channel to a trunk
  along the hub strip.

Clock trees
-----------

The flow setting ``CLOCK_PLAN`` chooses how both levels' trees are built. Release 1.0
(``1p0``, the default) uses the tree builder's stock settings. Its trees are deep: about twelve
cells from the partition's clock pin to a register (mean 313.0 ps at SS) and about
twenty from the top's ``clk`` port (mean 613.2 ps), since the hub's registers are
padded to the partitions' depth. Release 1.1 (``1p1``, not yet signed off at the
top) builds both trees level by level from the floorplan, with every cell placed by
the flow's own scripts (``flow/common/clock_tree.tcl``). Its targets at SS are a
partition mean of at most 220 ps from its pin, every partition pin clocked within
230 ps of ``clk``, a top mean of at most 450 ps, clock power at least 20% lower at both
levels, and no sign-off slack lower than release 1.0's.

Partition (``1p1``)
  The clock pin stands at the middle of the hub edge, between the two halves of the
  result bus. The root buffer at the pin is then equally far from both ends of the
  partition. Under ``1p0`` the pin is in the control group near the west end.

  The floorplan gives the tree its regions: the logic band above the macros and the
  four pin channels between the macro pairs. Below the band a wire cannot cross a
  macro sideways (M4 is blocked there and M5 runs north), so no cluster of the tree
  spans two regions. In the second trial design a branch joined a deep channel word
  to gates in the next channel, and its wire ran up to the band and back down (137 ps
  of wire and a 127 ps gate behind it on the routed wires).

  A gated word is clustered, within each region, into groups of at most 32 flops
  within 30 um, and every further group gets a copy of the word's clock gate, which
  shares the gate's clock, enable and test enable. Each gate stands at the centre of
  its own flops and drives them itself: it is sized for its load (0.5 fF a flop pin,
  25 fF a macro clock pin and 0.25 fF/um over the box around its flops) from the LVT
  gates ICGx1 to ICGx5, and sized up after placement where the slew at its flops
  exceeds 50 ps at SS. The 281 free flops are clustered the same way under LVT leaf
  buffers, which stand at the gates' depth. With no leaf behind a gate, every register
  sits one cell below its branch. The SRAM clock pins hang on their own gates at the
  same depth.

  Gates and leaves are clustered under BUFx16f branches of at most 16 within 50 um,
  each region apart. Each channel's branches hang on one buffer at the channel's
  mouth, so that their nets run straight down the channel. The band's branches and the
  four mouths are split into four quarters of equal count, each driven from its centre
  kept inside the band, and the quarters hang on the root. The root, quarter, mouth
  and branch nets are routed at double width and spacing where the router can. Every
  tree buffer is LVT: an RVT buffer is about a fifth slower, and the tree's leakage is
  small against its switching power. The tree's buffers and nets are kept from later
  repair; the gates stay free, since kept gates barred repair from buffering the scan
  enable and enable nets that they share with the flops.

  The layout tool reads slew low on long, heavily loaded nets (154 ps where the
  sign-off timer read 343 ps, limit 320 ps, on one scan enable net). Under ``1p1`` the
  ECO stage therefore times the routed wires with the open timer first
  (``scripts/slew_drivers.tcl``) and sizes up the driver of every net with a pin
  within a tenth of the limit (``flow/common/slew_sizing.tcl``).

  The ECO's last hold repair pads to 7.9 ps under ``1p1``: the 5 ps margin plus the
  2.9 ps by which the two-corner session's fast port reference reads hold above the
  fast-only session's. Padded to 5 ps, the first full ``1p1`` build read +5.1 ps in
  the flow and +3.6 ps at sign-off at FF, on the input port ``iss_prep_index[2]``
  (release 1.0: +3.9 ps); padded to 7.9 ps, sign-off read +6.9 ps.

Top (``1p1``)
  The trunk runs from a buffer at the south-edge ``clk`` port up the channel between
  columns 1 and 2 to two buffers in the hub strip. The west one drives one wire past
  column 1's tap to a repeater that reaches column 0's tap, and the east one drives
  column 2's tap and the hub's tree. Repeaters stand at most 200 um apart. Each tap
  drives the clock pins of rows 0 and 1 and, across row 1, the pin of row 2. The
  trunk and taps are held to M5 to M7 and the runs along the strip to M6 and M7, at
  double width where the router can. The hub's registers have the partition's gate
  and branch levels and four quarters along the strip, which hang on an H: each pair
  of quarters on a half buffer midway between them, the two halves on the hub's root
  midway between those, so that every quarter is reached through the same cells and
  about the same wire. Hung instead on a root at the trunk's end through none, one or
  two repeaters, the quarters needed chains of up to 13 delay buffers, whose delay
  falls faster towards FF than a wire's, and two quarters balanced at SS stood 100 ps
  apart at FF.

  Three balances follow, each with BUFx4 delay stages of about 26 ps at SS
  (``flow/psv_top/clock_balance.tcl``): every partition pin is brought to the latest
  pin's arrival; every hub quarter's registers to one mean; and the hub's mean is held
  at or after the latest pin's arrival plus the partition's own clock delay from its
  timing view, since the partition's minimum input delay of 0 rests on the hub's
  registers being no earlier than its own. The tree's stage stops one stage short of
  each. Global routing adds the pins' and the root's missing stages, but not the
  quarters': its estimates read the strip's west run 155 ps slower than it routed.
  The finishing repair balances all three again on the extracted wires, and may take
  quarter stages out as well as add them.

  The routed stages time on an extraction that the open layout tool makes from the
  written DEF, as sign-off makes it (``scripts/extract_open.tcl``): the flow's own
  extraction gave the same total resistance and capacitance on the long clock wires
  but lumped them differently, and read one hub run with the wire behind it 21.5 ps
  faster at FF than sign-off did. The finishing repair takes no repeater chain out
  under ``1p1``, and the ECO that clocks a few hub registers later frees each such
  register's own clock net from the tree's keep for its buffers.

  On sign-off's extraction the pins come out at 359 to 407 ps and the hub's mean at
  598 ps at SS (top trial 9). Before the ECO, setup missed by 44 ps on column sums
  behind ``u_warp7``, whose pin carries six balance stages outside the common clock
  path, so the derate acts on about 900 ps of launch and capture tree. The ECO closes
  them under ``1p1`` (``flow/psv_top/eco.tcl``): every register below +15 ps of setup
  at SS, with three times the added delay to spare on the paths it starts, is clocked
  later by BUFx4 stages counted at 25 ps (two gave 49.9 ps on the extracted wires).
  A column sum's bit also takes a nearer partition's result through two full adders,
  with -2 to 20 ps of hold at FF, and that short path meets the long carry path in the
  last adder, so the end's own pin has no setup to give for a hold buffer. Hold repair
  runs at a 9 ps margin without taking any path's setup below 15 ps, and what it
  leaves gets a BUFx2 on the first pin of the short path whose setup slack, over every
  path through it, takes the buffer's slow delay and 10 ps more (up to three passes).
  Flat timing by the layout tool counts a gate's inputs that carry one signal as
  switching together, and the partition's view hides which of its result pins do
  (equal bits share a register), so six column sums read 20 to 22 ps lower flat than
  on the views at FF. The ECO therefore times both levels' final netlists flat
  (``scripts/flat_hold_ends.tcl``) and pads every top end below 3 ps there, on the
  first pin of its flat short path with the setup slack to take the buffers, then
  routes and extracts again, for up to three rounds.

  ``u_warp6``'s pin is 712 um of Manhattan distance from ``clk``; the tree's wires came
  out at default width (the router tapered every segment of the double-width nets),
  and with buffers every 150 to 200 um on M6 and M7 that alone is about 250 ps at SS,
  over the 230 ps target. The hub's registers follow at the latest pin plus the
  partition's own delay, so the top's mean cannot reach 450 ps while the pins stand
  above 270 ps.

Port budgets
------------

Top port budgets are the specification's and count from the mean clock arrival at the
port registers. Every top port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget in ``func``
   * - Feature streams, ``feat*``
     - 390 ps in and out
   * - Voxel link, ``vox_*``
     - 500 ps in and out
   * - AHB-Lite, ``h*``
     - 1.25 ns in and out
   * - Scan, ``scan_*``
     - 20% of the period in every mode

In ``shift`` every port has 20% of the 10 ns period. Every partition input and output
is registered within a few gates of its pin. The first partition budget gives the top
75% of the period on each side, so the partition keeps 25% (278 ps) from its pin to its
first register and from its last register to its pin.


Power
-----

The static IR-drop limit of 2.5% per rail is shared between the levels, since their
drops add: 1.0% inside a partition and 1.5% at the top. Each SRAM is taken at 2 mW. The
top runs its grid on M8 and M9 over the partitions, fed from bumps on M9. Each rail has
a 16 um bump every 40 um in both directions, the ground array offset by half a pitch.

The M9 straps are 1.9 um wide at a 6 um pitch, so that each bump covers two or three
straps of its net. The kit allows M8 and M9 up to 2 um wide. Static IR analysis takes
each partition's current into its M5 supply pins at their middle, and a 0.12 um M5 pin
has 3.9 ohm/um, so each partition has M8 straps of its own: a VDD and VSS pair of 0.6 um
straps, 0.5 um apart, right over the pins' middle, and 0.6 um straps every 5.4 um for
the rest of its current. Their via stacks down to M5 take eight cuts, since a taller M6
pad breaks the kit's 640 nm limit on M6. The hub strip and the channels keep 1.9 um M8
straps with four-cut stacks, because a full stack blocks about 24 M6 tracks. With
straps 5.4 um from the pins' middle the top's drop was 3.75%. The top's sign-off on the
third layout pass reads 1.35% on VDD and 1.44% on VSS (record
``runs/psv_top_third_pass.rst``), 1.78% summed with the partition's 0.35%.

Scan
----

Every flop except the synchronizers is a scan flop, in chains of at most 300 flops, each
chain in one clock domain. A partition has 24 chains (up to 7,200 flops) and the top 24
of its own, the last of them in the fabric domain. Partition chains go to top ports
directly, so the top has 8 x 24 + 24 = 216 scan inputs and outputs. Clock gates use the
ASAP7 ICG cell with its test enable on ``scan_en``. Each column's partition scan ports
stand on the south edge right under the partitions' scan pins, which lie at the same
place in every row, and the hub's own chains beside the AHB ports.

Spare cells
-----------

From release 1.2 both levels' base layers hold spare cells, so that a later change of
function can be made in metal only. They stand in groups of 16 cells, all LVT: two
``SDFHx1`` scan flops, three ``NAND2x1``, three ``NOR2x1``, three ``INVx1``, two
``AOI22x1``, one ``OAI22x1``, one ``BUFx2`` and one ``TIELOx1``. The mix follows the
gates that small register and counter changes take, and every master is one that the
flow may use. A group's cells are named ``spare_NN_*``.

Every gate input and each flop's D pin take the group's tie-low cell, and the gates'
outputs stay open. The gates, the tie cells and the tie nets are ``dont_touch``, so no
repair sizes, buffers or removes them. The flops are working scan flops: they are
clocked from the leaf of the tree that covers them (``hclk`` in the AHB block and the
bridge's fabric half, ``clk`` elsewhere), take ``scan_en`` and are stitched into the
chains of their domain, so full scan holds when a change gives one a function. They
are not ``dont_touch``, because the tree builder stops on such a sink.

The groups are created after the first global placement, before the chains are
stitched, and legalized with the other cells:

- In the partition, a grid of 10 by 3 groups over the logic band, two groups down the
  middle of each pin channel, and three inside the config block (the middle 80% of its
  cells each way), where the grid's points give way.
- At the top, a grid of 21 by 2 groups along the hub strip, two groups inside the AHB
  block and the bridge's fabric half on ``hclk``, and two among the register block,
  sequencer and the bridge's core half, where the grid's points give way.

This puts every logic cell (every cell but buffers, inverters, ties and physical
cells) within 25 um of a spare cell, and makes the spares about 2% of each level's
cells. ``make spare-cells`` checks both on the final layouts, with each group's mix,
ties, clock and chain.

Size
----

The first synthesis of each level sets the lane count. With 16 lanes the partition has
25,443 cells and 5,786 flops besides its eight macros, and with 8 lanes 20,652 cells.
Sixteen lanes come nearest the planned 28,000 cells, and ``LANES`` is 16. The top's own
logic has 21,255 cells and 6,550 flops, above the planned 18,000 because of the FIFO,
the squarers and the adder trees, as the review expected. Synthesis gives one clock gate
to each enable of at least 32 flops, 185 in the partition and 192 at the top. The top is
synthesized with 200 ps more setup uncertainty on the core clock than its sign-off
constraints give, because its adders are sized before the 150 to 300 um of wire from
the partitions is known. It then had 22,938 cells at first, and 22,665 in the release
run of ``3a62f4f``.

Library set
-----------

The set-up step builds the RVT and LVT library set from the installed kit at build time,
with every SLVT cell removed, clock, tap, filler and hold cells included, so that the
kit's decks still apply. A check counts SLVT instances in every netlist, DEF and GDS of
both levels and fails on any.

RTL freeze
----------

The RTL is frozen at commit ``50a49f9``. The partition was laid out and signed off from
it, and the testbench reaches 99.4% of the top's lines and 99.3% of its branches, with
every mutant of the last draw caught. A later change of the RTL needs the review that
an architecture change gets, and an ECO leaves the frozen RTL and scripts as they are.

