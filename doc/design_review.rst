Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had
only the requirements and the plan. A second review of the plan followed later. Each
finding below is a failing case worked through the plan, with the fix that the
specification now carries and the testbench run that covers it. Run names are the
``+test=`` values of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hold froze every stage in one cycle while the SRAM capture register kept
       loading, so at a hold one pixel was interpolated from its neighbour's samples
       in all eight views.
     - serious
     - The early hold reaches the gather request stage and every stage before it one
       cycle before the late hold reaches the capture register and the stages after
       it. No macro is read while the request stage is frozen. The FIFO threshold
       counts the extra cycle.
     - ``backpressure``; ``rowend`` (link stalls placed from the lane count in ID, so that
       the early hold rises as the strip's last pixel is issued. At 8 lanes it cannot rise
       on that cycle, and the stalls raise it one cycle either side.)
   * - R2
     - A bridge whose halves were reset by one reset each lost or repeated a write
       after a core reset alone, and wrote zeros after a fabric reset alone.
     - serious
     - Both halves are held in reset while either reset is active, and accesses are
       accepted only when both are out of reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - R3
     - Twelve slots cannot hold a 12-row band and the row being refilled, so a sample
       in the last row read a slot under refill.
     - serious
     - Gathers read an 11-row window and the twelfth slot belongs to the loader.
       Coordinates are clamped into the window.
     - ``edges``
   * - R4
     - A slot was retired when the next output row was issued while pixels of the
       previous row still had to read it.
     - serious
     - A row-change marker travels with the last pixel, and the slot is handed back
       when it has passed the macro-choice stage.
     - ``edges``, ``rowend`` (clamps to the window's first row at row ends, streams always
       valid)
   * - R5
     - Start, strip and plane settings in the fabric domain were lost or changed by a
       reset of one domain and were sampled across the crossing without a synchronizer.
     - serious
     - Control, strip and plane settings, status and counters are core-domain
       registers behind the bridge.
     - ``reset_core``, ``reset_fabric``, ``registers``
   * - R6
     - The kit's model of the SRAM ORs each write into the old word and never
       initializes its array, and an edge pixel's right neighbour read an unwritten
       word.
     - serious
     - The project simulates the macro with its own model, which overwrites and drives
       X on a cycle without access. The neighborhood's right column is at most 159.
     - every run on the netlists; ``edges`` (column 159)
   * - R7
     - Saturating lane values to 511 quarters changed the reference view's -128 to
       -127.75.
     - minor
     - Values keep the full range of -512 to +508 quarters.
     - ``extremes``
   * - R8
     - A voxel saturation at 65,535 could never act and left an unkillable mutant.
     - minor
     - Removed.
     - ``extremes`` (four views at -128, four at 127)
   * - R9
     - The top's units counted to 20,000 to 25,000 cells, not 18,000.
     - minor
     - The hub's per-view input registers are dropped, and the estimate is restated.
     - cell count at the first synthesis of each level
   * - R10
     - An ungated SRAM draws about 2.55 mW from its clock and leakage alone, above the
       2 mW at which each SRAM is taken.
     - minor
     - Each macro's clock is gated on its access.
     - power run on the workload
   * - S1
     - The loader took one row too many at the end of a strip, so the next strip's
       fill started one row late.
     - serious
     - A strip start restarts the loader, which accepts exactly 18 rows and then keeps
       ``feat_ready`` low until the next strip start.
     - ``workload`` (beat count), ``reset_core`` (second strip)
   * - S2
     - A core reset during an AHB access in wait states left the fabric side waiting
       for a completion that never came.
     - serious
     - The AHB response state is reset by ``hresetn`` only, and an access open when the
       core reset arrives ends with ERROR.
     - ``reset_core`` (reset during an open access)
   * - S3
     - The clamp moved a sample at column 159.0 to base 158 with a 4-bit fraction that
       ends at 15/16, so the reference view could not return column 159.
     - serious
     - The base column stops at 158 and the base row at b + 9, and both fractions run
       from 0 to 16. Only coordinates outside the map or window are counted.
     - ``edges``, ``extremes``

Review of the release 1.1 clock plan
------------------------------------

The plan for shorter clock trees (release 1.1) was reviewed against the requirements,
the locked limits and the signed-off release 1.0. Each finding below was checked
against the run records. The runs named here are recorded in *Clock trees*
(``runs/clock_trees.rst``); "the release run" is ``make release`` of the release
commit ``5c12dad``. Where a run has not been made, the cell says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Halving the partition's 823 input-port hold buffers cannot come from the tree.
       The input ports get no common-path credit, so the derate costs about a tenth of
       the mean arrival, about 20 ps of the miss of up to 44 ps at FF at 313 ps. A
       220 ps tree gives back about 6 ps. Only a minimum input delay above 0 (barred),
       a smaller margin or input registers clocked early (setup lost) would halve the
       count.
     - serious
     - The input-port class is reported, not bounded: its count, its total delay and
       its miss before repair. The 5 ps margin, the hold cells and the minimum input
       delay of 0 stay.
     - ``make input-hold-miss`` and hold buffers by class (run record): release
       1.0 206 ends, 823 buffers, 10,334.6 ps, worst -39.1 ps before the buffers;
       release 1.1 (the release run) 204 ends, 449 buffers, 6,362.9 ps, worst -28.6 ps
       before them
   * - C2
     - Hold repair in a fast-only session cannot see setup at SS, and would pad the
       input-port ends whose setup at SS (+9.6 ps, five hold buffers deep) is already
       the partition's worst, at 11 to 14 ps a buffer. The trace behind the 2.9 ps
       offset agreed to 0.1 ps only at the top's partition pins and core-clock
       registers.
     - serious
     - Repair stays in the two-corner session. The fast-only session is a check at
       both levels (``make hold-sessions``). The top's final hold margin of 8.5 ps
       covers the 2.9 ps.
     - ``make hold-sessions`` on release 1.0 at both levels: the partition passes,
       and the top reads 33 ends 0.30 to 0.44 ps above sign-off, each with at least
       78 ps of hold slack; on the release run both levels pass (partition 13,527 and top 15,576 ends, none
       more than 0.3 ps above sign-off; worst fast-only reading +6.88 ps and +8.95 ps). The 1p1 partition's ECO pads to the
       5 ps margin plus 2.9 ps, the top's to 9 ps; sign-off setup at SS and hold at FF
       in the release run: partition +56.0 / +6.9 ps, top +14.6 / +8.9 ps
   * - C3
     - The top's 200 ps synthesis margin covers 150 to 300 um of wire and repeaters
       from the partitions, not the tree, and a netlist built with it always shows
       slack.
     - minor
     - The margin stays unless a trial synthesis without it, taken to routed timing on
       the new tree, closes.
     - trial synthesis without the margin (21,227 cells against 22,377), taken
       through the 1p1 flow to its final database: sign-off's slack check passed at
       setup +21.8 ps and hold +5.9 ps. That hold is below release 1.0's +8.0 ps,
       which release 1.1 may not go under, and the rest of sign-off was not run on
       it, so the margin stays in release 1.1 (run record, top synthesis without its
       margin)
   * - C4
     - Rows 1 and 2 are placed R180, so row 2's clock pins face row 1's back edge about
       155 um from the hub strip, and a spine along the strip cannot tap them.
     - minor
     - The column tap in the strip drives row 2's pin across row 1 on M5 to M7, and
       the pins are then brought to one arrival by delay buffers.
     - pin arrivals of all eight partitions on sign-off's wires in the release run:
       370.8 to 393.5 ps at SS (286.7 to 322.3 ps at TT, 237.4 to 286.7 ps at FF)
   * - C5
     - The hub's registers cannot be clocked before the partitions' registers, since
       the partition's minimum input delay of 0 rests on that, so the top's mean falls
       only as far as the partition pins are clocked earlier.
     - minor
     - A delay chain at the root of the hub's tree holds the hub's mean arrival at or
       after the latest pin's arrival plus the partition's own clock delay from its
       view.
     - pin and register arrivals in the release run (pins 370.8 to 393.5 ps, the top's registers 525.5 to 647.8 ps, mean 562.9 ps at
       SS); sign-off's
       slack check of the release run passed at both corners, hold +8.9 ps at FF
   * - C6
     - Hold repair and synthesis-margin changes outside the flow setting would change
       the default release 1.0 build before the new trees sign off.
     - minor
     - Every change of the job sits behind ``CLOCK_PLAN``: the partition's pin plan,
       both trees, the slew repair on extracted wires (with the open timer's driver
       list), the top's pin balancing, the open extraction and the top's ECO. Its
       default stayed ``1p0`` until both levels signed off, and became ``1p1`` in the
       release commit.
     - the partition's clock stage under the default setting gave a DEF byte-equal to
       release 1.0's, checked on the first and on the second tree design; ``make
       signoff`` with ``1p0`` the default on a clean clone of ``42ad794``: SIGNOFF PASS
       at both levels, every own check passed, release 1.0's figures. The ECO stage of the release commit under ``1p0``, on
       release 1.0's repaired top database, wrote a DEF and netlist byte-equal to
       release 1.0's (DEF SHA-256 ``b909723e...``)
   * - C7
     - A baseline of two buffer sizes lets the power target be met by moving drive into
       other cells, and the top had none.
     - minor
     - Clock power is every cell that the clock ports reach through buffers, inverters
       and clock gates, plus the clock nets, at both levels.
     - clock power rows of the run record: partition 4.306 mW in release 1.0 and
       2.793 mW in release 1.1; top 4.011 mW and 3.051 mW (sign-off's figures)
   * - C8
     - The partition's height may change with its routed area, which moves the top's
       outline and the feed points of its sign-off configuration, with 0.17 points of
       VSS drop in hand.
     - minor
     - The top's outline, bump plan and feed points follow, and its IR drop is judged
       again.
     - the 1p1 partition keeps release 1.0's outline (32,270 um2, 51.85% routed), so
       the top's outline, bumps and feed points stand; sign-off's ``ir`` at the top in
       the release run passed at 1.20% on VDD and 1.28% on VSS (limit 1.5%)

Review of the release 1.2 and 1.2.1 plan
----------------------------------------

The plan for spare cells (release 1.2) and the metal-only change request ECO-1
(release 1.2.1) was reviewed against the requirements, the sign-off command's
documentation, the project's scripts and testbench, and the signed-off release 1.1.
The runs named here are recorded in *Spare cells* (``runs/spare_cells.rst``) and
*ECO-1* (``runs/eco1.rst``). Where a run has not been made, the cell says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Spare scan flops with a tied clock and scan enable and no chain fail the
       floorplan checks' scan-enable trace and chain balance at both levels, and the
       release's chain script. The two flops that ECO-1 puts to work would then be
       functional registers outside every chain.
     - serious
     - Spare flops are working scan flops with D tied low, clocked from their region's
       leaf (``hclk`` or ``clk``), on ``scan_en`` and stitched into the chains of
       their domain, with at most 300 flops a chain. The ECO moves only D and QN.
     - the floorplan checks of both levels and scan shift on release 1.2's final
       netlists in the release run: 24 partition chains of 244 or 245 flops, 216 top
       chains of up to 283; scan shift on the partition's ECO-1 netlist: 24 chains,
       5,864 flops, and on the top's: 216 chains, 53,544 flops, both in the release run of
       ``fc11338`` (*ECO-1*)
   * - D2
     - The locked testbench stops at 20 failures, and the ID and FSTATUS checks alone
       reach that early in the reset run, so it cannot show that the ECO netlists fail
       only on the three changes.
     - serious
     - Dropped. The patched bench changes only the three items' expectations and adds
       checks of the new behaviour, and its difference from the locked bench is part
       of the release record.
     - the patched bench's difference from the locked bench (141 lines added, 18
       removed) in *ECO-1*; ``make eco1-sim`` 12 of 12 runs on the patched RTL;
       ``make eco1-locked`` fails only on the three items
   * - D3
     - The partition's gate-level simulation replaces view 0 only, and view 0's CLAMPS
       is zero in every case, so the partition's changed gates are never simulated
       with a count.
     - serious
     - One run gives view 0 a homography that clamps, writes its CLAMPS and runs two
       strips. The hold at 0xFFFF is tested in a unit bench.
     - the ``extremes`` run of the patched bench (view 0 reads 8 and then 16,
       where the old rule gives 8 twice); ``make eco1-unit``; sign-off's ``equiv``
       of the partition's ECO-1 netlist with the patched synthesis, and its ``bench``
       and ``gatesim`` with the patched bench (*ECO-1*)
   * - D4
     - An entry for the spares in sign-off's structure check fails it, because tied
       inputs and open outputs of internal cells raise no finding and an entry that
       matches nothing fails.
     - serious
     - No entry. Sign-off needs none for spares.
     - sign-off's structure check with no entry for the spares: the first spare
       trial's partition, and both levels in the release run
   * - D5
     - A group of two NOR2, one AOI22, two inverters, an XOR2 and two BUFx2 cannot
       make item 2, and item 3 needs a seven-input write decode and a 16-bit all-ones
       detect. One group within 25 um is not enough.
     - serious
     - Groups of two scan flops, three NAND2, three NOR2, three inverters, two AOI22,
       an OAI22, a BUFx2 and a tie-low cell, with two or three groups inside each
       register block.
     - ``make eco1-count`` on the release run's netlists and ``make spare-cells``
       on its layouts (*ECO-1*, section Count of spare cells); the partition's ECO
       took six gates of the group 9.4 um from the CLAMPS counter, and the top's
       item 2 took 21 cells of the two groups nearest the AHB block (*ECO-1*, release
       run of ``fc11338``)
   * - D6
     - The top's register block never forwards a CLAMPS write to the partition, so
       item 3 also changes the top.
     - minor
     - Item 3 changes both levels.
     - the patched bench's CLAMPS write while BUSY and its forwarded write in the
       ``extremes`` run, on the patched RTL; the top's ECO rewires the register
       block's write term (item 3 at the top), and sign-off's ``equiv`` of the top's
       ECO-1 netlist with the patched synthesis and its ``gatesim`` with the patched
       bench passed in the release run of ``fc11338`` (*ECO-1*)
   * - D7
     - A core access in the first ``hclk`` cycle after the fabric reset ends gets
       ERROR while the synchronized reset is still low, and a read in the data phase
       of a write to ERR or IRQ_ENABLE[1] can return the old value.
     - minor
     - The interface states both outcomes, and the gates for them are counted with
       item 2.
     - *Interface*, section Error flag; the patched bench's ``reset_fabric`` run
       and its back-to-back write and read (``ahb_pair``) in ``make eco1-sim``
   * - D8
     - A dont_touch spare flop stops the tree builder.
     - minor
     - Spare gates are dont_touch and spare flops are free.
     - release 1.2's clock-tree stage at both levels, with every spare flop
       clocked from a leaf (``make spare-cells`` traces each to its clock port)
