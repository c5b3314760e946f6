Hold buffers cut at their causes
================================

The routed partition carried 5,641 hold buffers (449 um2), and they held it at 54.7%
routed utilization against the planned 52%. The top carried 1,922. This record gives
the causes that were found, the fixes that were kept and one that was tried and
dropped, and the counts by class before and after. You count a layout's hold buffers
with ``make hold-buffers HOLD_BUFFERS_DB=<final.odb>``
(``scripts/hold_buffers.tcl``). Each buffer counts once, in the first class that its
chain of hold buffers reaches: a scan input (SI), an SRAM pin, a partition pin at the
top, an output port, a register whose D input comes from an input port through logic
alone ("input"), and every other pin ("functional").

Causes and fixes
----------------

Scan connections
  Each chain was stitched by location after global placement, so consecutive flops
  often hung on different leaves of the clock tree. A QN to SI connection has no logic,
  so every ps by which the capturing flop's clock came later than the launching one
  had to be paid in buffers (3,263 of them). After the tree is built, every chain is
  now ordered again: its flops are grouped by the clock net at their CLK pin, the
  groups run from the latest arrival at FF to the earliest, and each group is walked
  nearest neighbour first (``scan_order_by_clock`` in
  ``flow/common/scan_stitch.tcl``). A shift path then never launches from a clock
  earlier than the one that captures it. The chains keep their lengths and ports, and
  at the top no chain ends on a synchronizer's first stage. 574 clock groups in the
  partition's 24 chains and 518 in the top's own 24.

Padding beyond the miss
  The router's hold repair keeps slack in hand at every end by default, also at ends
  that meet the margin. At global route it put 1,086 buffers on 30 missing ends of the
  partition. Hold repair now pads only the ends that miss its 5 ps margin, at every
  stage of both levels, through the layout tool's hook in ``tools/``.

Input port registers
  About 200 registers take a partition input within a few gates of its pin. The
  specification's budget lets an input arrive at the mean clock arrival with no
  minimum delay, while the capture clock is late-derated by 5% over the whole tree,
  with no common path to credit. Before repair these ends missed by up to 44 ps at FF
  and 55 ps at SS. This is what remains, at about four buffers an end. A minimum
  input delay of 25 ps, the hub register's clock-to-output, cut them by half in a
  trial, but the specification bounds the partition's minimum input delay at 0, and
  the sign-off's ``sdc`` check failed on it, so it was withdrawn. Clocking those
  registers one tree level early (206 moved) saved 82 buffers and cost 4 ps of setup,
  and was not kept either.

Gated and free branches
  The tree was checked for the imbalance between gated and free branches that the
  ASAP7 notes warn of. At FF the leaf drivers of the 248 gated nets (5,505 flops) have a
  mean arrival of 231.1 ps and those of the 14 free nets (281 flops) 234.0 ps, a spread
  of 222 to 240 ps in all, so no balancing was added.

Results
-------

Hold buffers by class in the final databases. "Before" is the signed-off layout of
the third pass (partition of commit ``66a8cd6``, top built at ``b37204d``).

.. list-table::
   :header-rows: 1

   * - Class
     - Partition before
     - Partition after
     - Top before
     - Top after
     - Top at ``acb0431``
     - Top at ``80a37bb``
     - Top, final (``3a62f4f``)
   * - Scan connections (SI)
     - 3,263
     - 161
     - 1,302
     - 61
     - 34
     - 46
     - 118
   * - SRAM pins
     - 458
     - 409
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Partition pins
     - 0
     - 0
     - 17
     - 244
     - 8
     - 10
     - 20
   * - Output ports
     - 144
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0
   * - Input port registers
     - 789
     - 823
     - 16
     - 10
     - 5
     - 8
     - 46
   * - Other functional paths
     - 987
     - 253
     - 587
     - 1,338
     - 407
     - 423
     - 690
   * - Total
     - 5,641 (449.4 um2)
     - 1,646 (136.3 um2)
     - 1,922 (149.6 um2)
     - 1,659 (140.6 um2)
     - 454 (39.5 um2)
     - 487 (41.9 um2)
     - 874 (73.7 um2)

The partition's routed cells fell from 5,167.6 to 4,859.4 um2, and it was then
sized for its routed area (``doc/plan.rst``, Floorplan): 225.504 by 143.1 um, 51.98%
routed utilization. Its sign-off run (``build/signoff/psv_warp/report.json``)::

   PASS  slack        36 of 36 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS psv_warp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Before (``66a8cd6``)
     - After
   * - Hold buffers
     - 5,641
     - 1,646
   * - Routed cell area, utilization
     - 5,167.6 um2, 54.7%
     - 4,859.4 um2, 51.98%
   * - Die
     - 225.504 by 138.51 um
     - 225.504 by 143.1 um (32,270 um2)
   * - Setup slack at SS, hold slack at FF
     - +16.6 ps, +4.9 ps
     - +9.6 ps, +3.9 ps
   * - Power at TT
     - 40.1 mW
     - 39.8 mW

At the top the scan class fell from 1,302 to 61. The functional class grew from 587
to 1,338: 456 of the buffers next to a register stand at the D inputs of the
reduction registers in ``u_reduce``, which capture the partitions' results. Their
hold rests on the lead that each partition's clock pin keeps over the hub registers
(345 to 361 ps at SS in this run), which the flow sets for setup. Why this class grew
against the third pass was not traced further. The "Top after" figures are from the
fourth layout pass built at commit ``df4f7e5``, whose sign-off failed as given below.
The column for ``acb0431`` is the layout with the feature-ready gates at the notch
(``runs/psv_top_fourth_pass.rst``), on which the functional class fell to 407; that
fall came with the gates' move and the rebuilt tree and was not traced to one cause.
The layout of ``80a37bb`` is the same up to the routed database, and its final hold
repair pads to 6.5 ps in place of 5 (33 more buffers). The last column is the top's
final layout, with the feature-ready gates and all logic in the hub strip and the final
hold repair at 8.5 ps, since sign-off read some FF hold ends up to 3.8 ps below the
flow (``runs/psv_top_fourth_pass.rst``); the margin took the top's hold buffers from
487 to 874.

What failed or was not done
---------------------------

* The top's fourth pass (built at ``df4f7e5``) failed its full sign-off run: 42
  reduction registers' next states differed from the synthesized netlist (``equiv``,
  ``rtl``), so the gate-level runs, ``power`` and ``ir`` failed with them, and
  ``vox_valid`` had no buffer at its pin (``electrical``). The chain ordering had
  moved a chain's end by a repeater that also drove logic. The 3_place database
  passed ``equiv`` and 4_cts failed it; with the end moved only where the scan path
  runs alone, 4_cts passed ``equiv`` again. ``drc``, ``lvs``, ``slack`` and the other
  checks passed on that run, which read setup +7.7 ps and hold +2.7 ps at FF. The top's
  final layout and its sign-off are in ``runs/psv_top_fourth_pass.rst``.
* A timing-only sign-off run of the layout with ``vox_valid`` buffered read setup
  +12.2 ps and hold +4.2 ps at FF, 0.1 ps under the 4.3 ps to keep, so the top's final
  hold margin was raised to 7 ps. The top rebuilt with every fix (commit ``c52cf36``)
  then missed setup in the flow by 248 ps on ``feat6_ready``, from ``u_warp6``'s
  ``feat_ready`` through eight repeaters and an AND gate to the notch, with either
  hold margin, so the margin is back at 5 ps and that top was not signed off.

* The 25 ps minimum input delay failed the partition's sign-off (``sdc``:
  ``min at most 0``) and was withdrawn. That run's layout is not kept.
* The partition's hold slack at FF is 1 ps lower than before (+3.9 ps), and its setup
  slack at SS 7 ps lower.
* The class of a buffer is that of the first pin its chain reaches through hold
  buffers and repeaters; a buffer ahead of logic that feeds several classes counts
  once.

SRAM pins under the 1p1 tree
----------------------------

Release 1.1's tree (``CLOCK_PLAN=1p1``) raised the partition's SRAM class from 409
to 722 buffers. Each SRAM's clock gate stands at the macro's clock pin, just below the
logic band, so the tree clustered it with the channel's registers. The gate then sat
behind a quarter, the channel's mouth and a branch, and drove the macro pin's 25 fF
(61 ps at SS). The registers that drive the SRAM inputs (``u_loader.write_data``, the
address, access and write registers) lie in the band, one stage closer to the root.
Every SRAM was therefore clocked about 30 ps after those registers at FF and 50 ps
after them at SS, and hold repair paid that skew at each of the 138 inputs of all
eight macros. Under release 1.0's tree the two stood within 3 ps.

A trial moved each gate to the quarter of its channel after the tree was built, so
that every branch stood where it stood. This clocked the SRAMs 8 ps ahead of their
input registers at FF. The repairs before routing then took other turns, and the
routed setup slack fell to +41 ps, so the trial's repair after the tree aimed for
50 ps of setup slack and its last hold repair padded to 8.5 ps. Release 1.2 keeps
those two margins but not the move, for the reasons at the end of this section.

Arrivals in ps, on the flow's extracted wires (``final.spef``), midway between early
and late, without derates. "Registers" are the 1,208 register pins that reach the SRAM
inputs, and "SRAM" is the mean of the eight macro clock pins.

.. list-table::
   :header-rows: 1

   * - Run
     - FF registers
     - FF SRAM
     - FF SRAM minus registers
     - SS registers
     - SS SRAM
     - SS SRAM minus registers
   * - Release 1.0 tree (``CLOCK_PLAN=1p0``)
     - 194.6
     - 195.3
     - +0.7
     - 314.9
     - 317.4
     - +2.5
   * - Release 1.1 tree (``BASE_PLAN=1p1``)
     - 115.5
     - 145.1
     - +29.5
     - 178.2
     - 228.3
     - +50.1
   * - SRAM gates on the quarters (trial, no spares)
     - 116.9
     - 108.5
     - -8.4
     - 180.5
     - 167.9
     - -12.6

Hold buffers by class in the final database (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``1p0``
     - ``1p1``
     - trial
   * - Scan connections (SI)
     - 161
     - 65
     - 78
   * - SRAM pins
     - 409
     - 722
     - 108
   * - Input port registers
     - 823
     - 449
     - 477
   * - Other functional paths
     - 253
     - 303
     - 183
   * - Total
     - 1,646 (136.3 um2)
     - 1,539 (126.5 um2)
     - 846 (68.7 um2)

Sign-off's slack check on the trial's layout (``signoff run signoff/psv_warp.toml
--only slack``) read setup +58.8 ps at SS, on ``cfg_wdata[6]``, and hold +7.2 ps at FF
(release 1.1: +56.0 and +6.9 ps). The routed utilization is 51.69% (51.85%). The mean
register arrival at SS on sign-off's wires is 181.8 ps, against 178.1 ps in release
1.1. ``BASE_PLAN=1p1`` still builds release 1.1's layout byte for byte.

What was not checked
  Only the slack check of sign-off was run. Clock power was estimated in the layout
  tool with its default activity on sign-off's TT wires, 2.549 mW for the tree against
  2.505 mW in release 1.1 (sign-off's workload gave 2.793 mW there). The two SRAM
  gates of one channel pair load one quarter, so the gather's capture registers in
  that channel come about 14 ps later. Their distance from the register mean at SS,
  which sign-off's clocks check bounds at 55.6 ps as port skew, reads 52.7 ps on
  sign-off's wires (42.6 ps in release 1.1 by the same measure). The clocks and
  electrical checks were not run.

Why release 1.2 keeps release 1.1's macro branch
  The move was built again with the spare cells and signed off in full at the
  partition. Sign-off's clocks check then failed port skew in the func mode at SS:
  ``u_gather.capture_bank[330]`` was clocked at 241.9 ps against a mean of 183.4 ps,
  58.5 ps where the limit is 55.6 ps, because the channel's quarter that carries the
  SRAM gates also clocks the gather's capture registers. The top built on that
  partition's views read +2.1 ps of setup at SS in the flow's final timing, against
  +16.7 ps on the partition without the move. The SRAM gates need a quarter
  buffer of their own, whose delay the tree builder would have to match to the
  registers, and that is not done. Release 1.2's SRAM class is given in
  *Spare cells* (``runs/spare_cells.rst``).
