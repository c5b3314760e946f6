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
