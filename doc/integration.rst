Integration notes
=================

These notes are for you if you place ``psv_top`` on the depth accelerator's chip. The
block is a notched rectangle that holds eight copies of the partition ``psv_warp`` and
the hub strip with the top's own logic. It runs on two clocks, ``clk`` for the core and
``hclk`` for the AHB-Lite fabric, and it is built on ASAP7 with RVT and LVT cells only.
Both levels carry spare cells in their base layers for changes of function in metal
only. Release 1.2.1 makes change request ECO-1 on release 1.2's spare cells and keeps
everything else of release 1.2. The ports, registers and stream rules are in the
interface document (Modena-PSV interface), and the sizes and budgets behind them in the
specification (Modena-PSV specification).

Every figure in these notes is release 1.2.1's and comes from the release run of
``fc11338``, which ran ``make release`` on a clean clone of that commit with an empty
``build/``. The run built release 1.2, made ECO-1 on it at both levels and signed off
each level before and after ECO-1 (``SIGNOFF PASS`` each time). It passed all 46 of its
steps and wrote the views below from ECO-1's databases. Each section names the table or
report to read. Most figures are read from the hand-off tables in ``build/handoff/``,
the rest from ECO-1's sign-off reports (``build/signoff/psv_top_eco1/report.json`` and
``build/signoff/psv_warp_eco1/report.json``) and the run's logs in ``build/release/``.

A few figures come from elsewhere, and their sections say so. The spare-cell figures
are from release 1.2's databases of the same run, because the run checks the spare
cells there only and ECO-1 moves no cell. Flat timing of ECO-1's databases comes from a
separate run made on them after the release run, and so does the comparison of every
endpoint before and after ECO-1 under What is open. The clock arrivals at the partition
pins are release 1.2's, from the release run of ``b021942``. Apart from these, release
1.2's figures appear only under Changes from release 1.2.

Views
-----

``make release`` rebuilds both levels from a clean checkout, makes ECO-1 on both, signs
off each level before and after ECO-1, runs the project's own checks and then writes
the views below from ECO-1's databases and sign-off runs. It stops at the first level
whose layout or sign-off fails and never writes views of a failed design. It writes
``manifest.csv`` last, once every earlier step has passed, so a folder without it is
not a release.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/``
   * - Layout of the block, partitions merged
     - ``psv_top.gds``
   * - Abstract of the block
     - ``psv_top.lef``
   * - Timing of the block
     - ``psv_top_SS.lib``, ``psv_top_TT.lib``, ``psv_top_FF.lib``
   * - Partition
     - ``psv_warp.lef``, ``psv_warp.gds``, ``psv_warp_SS.lib``, ``psv_warp_TT.lib``,
       ``psv_warp_FF.lib``
   * - Final netlists with scan and spare cells
     - ``psv_top.v`` (the partitions as instances) and ``psv_warp.v``
   * - Parasitics of every sign-off corner
     - ``psv_top_SS.spef`` to ``psv_top_FF.spef``, ``psv_warp_SS.spef`` to ``psv_warp_FF.spef``
   * - Constraints, one file for each level, mode and corner
     - ``psv_top_func_SS.sdc`` to ``psv_top_shift_FF.sdc``, ``psv_warp_func_SS.sdc`` to
       ``psv_warp_shift_FF.sdc``
   * - Tables for these notes
     - ``outline.csv``, ``pins.csv``, ``pin_groups.csv``, ``partitions.csv``,
       ``bumps.csv``, ``power.csv``, ``clock_arrival.csv``, ``sdc_timing.csv``,
       ``scan_chains.csv``, ``vt_mix.txt``, ``vt_mix.csv``, ``slvt.txt``,
       ``throughput.csv``
   * - File list with sizes and SHA-256 checksums
     - ``manifest.csv``

``make handoff`` gathers the same views from the current builds and the last sign-off
runs, and with ``HANDOFF_OF=eco1`` from ECO-1's. Either way the GDS, the partition's
views, both DEFs and the constraints that the SDC files are written from are checked to
be the files that sign-off judged. The SPEF files are sign-off's own extraction. The kit
has one set of extraction rules, so a level's three SPEF files are the same. The GDS
holds the eight partitions with their cells, and the 64 SRAM cells ``fakeram_256x128``
stay empty, because the kit has no layout for them.

Outline and partitions
----------------------

The outline is a rectangle with the notch cut from its northeast corner, where the
feature buffer's SRAM bank is placed. ``outline.csv`` lists its six corners from the
origin: (0, 0), (0, 498.42), (473.04, 498.42), (473.04, 343.44), (710.208, 343.44) and
(710.208, 0) um. The bounding box is 710.208 by 498.42 um (353,982 um2) and the notch
237.168 by 154.98 um.

``psv_top.lef`` gives the bounding box as the block's size (``SIZE 710.208 BY
498.42``), and on every layer its obstructions are two rectangles, (0, 0) to
(710.208, 343.44) under the notch's floor and (0, 343.44) to (473.04, 498.42) west of
its wall, so the notch itself is free in the abstract.

The partitions stand in three rows. Partition n sits in column n mod 3 of row n / 3, so
``u_warp0`` is at the southwest corner and row 2 holds ``u_warp6`` and ``u_warp7`` west
of the notch. Row 0 is placed MY and rows 1 and 2 R180, so that rows 0 and 1 face the
hub strip between them. ``partitions.csv`` gives each instance's origin, orientation
and box. Each partition is 225.504 by 143.1 um. The rows start at y = 4.86, 195.48 and
350.46 um and the columns at x = 5.208, 242.376 and 479.544 um, so the plain channels
between partitions are 11.664 um wide between columns and 11.88 um between rows 1
and 2 (edge to edge), and the hub strip between rows 0 and 1 is 47.52 um tall.

Ports
-----

Every signal pin lies on the block's edge. ``pins.csv`` lists each pin with its layer,
centre and edge, and ``pin_groups.csv`` gives each group of a bus with its bits, edge,
layers and span along the edge. The edges are named by the side that they face, and
the notch's two inner edges are ``notch north`` (its floor) and ``notch east`` (its
wall).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``feat0`` to ``feat5`` streams
     - notch north
     - M5, M7
   * - ``feat6`` and ``feat7`` streams
     - notch east
     - M4, M6
   * - ``vox_valid``, ``vox_data``, ``vox_ready``
     - west, within the hub strip's height
     - M4, M6
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite, ``scan_en``
     - south, around the channel between columns 1 and 2
     - M5, M7
   * - ``scan_in`` and ``scan_out`` of the partitions
     - south, under each column
     - M5, M7
   * - ``scan_in`` and ``scan_out`` 192 to 215 (the hub's chains)
     - south, beside the AHB-Lite ports
     - M5, M7
   * - ``VDD``, ``VSS``
     - the M9 straps over the block
     - M9

Power
-----

The block's grid runs on M8 and M9 over the partitions and takes power from bumps on
M9. Each partition's grid ends on M5, where the top's straps join it. The static drop
limit of 2.5% per rail is shared as 1.5% at the top and 1.0% in each partition.

Place a 16 um bump for each rail every 40 um in both directions, with the ground array
offset by half a pitch and the first VDD bump 10 um from the origin in both directions.
The M9 straps are 1.9 um wide at a 6 um pitch, so each bump covers two or three straps
of its net. ``bumps.csv`` lists every bump centre with the number of feed points under
it, which sign-off took on the straps at 4 um steps. The release run checks that each
rail has as many feed points there as in the sign-off configuration. ``bumps.csv`` is
copied from release 1.2's layout, whose bump plan ECO-1 leaves as it is.

``power.csv`` gives each rail's bumps, feed points, current and worst drop. VDD has 210
bumps with 2,110 feed points and VSS 180 bumps with 1,904. Each rail carries 482.0 mA at
0.7 V, for 337.4 mW on the workload at TT with the partitions. The drop is 1.205% on VDD
(worst in ``u_warp3``) and 1.29% on VSS (worst in ``u_warp7``). The partition's own
sign-off reads 0.30% on its worse rail (VDD, 0.29% on VSS), so the worse rail drops
1.58% in all against the 2.5% limit (``make eco1-targets`` in the release run,
``build/release/eco1-targets.log``). The top's VSS drop has 0.21 points in hand against
its 1.5% share, so keep to the bump plan.

Clocks and port budgets
-----------------------

``clk`` (``core_clk``) runs at 1.111 ns and ``hclk`` (``fabric_clk``) at 2.5 ns in
``func``, and both at 10 ns in ``shift``. The two are asynchronous. Every input assumes
a BUFx4_ASAP7_75t_R driver and every output a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block in ``func``
   * - Feature streams
     - 390 ps in and out
   * - Voxel link
     - 500 ps in and out
   * - AHB-Lite
     - 1.25 ns in and out
   * - Scan ports
     - 20% of the period in every mode
   * - Every port in ``shift``
     - 20% of the 10 ns period

Each budget counts from the mean clock arrival at the block's registers, so the
budgets hold when your clock reaches the registers outside the block at that time.
``clock_arrival.csv`` gives the mean at each corner, which is the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``hclk`` mean
     - Partition ``clk`` mean (its own pin)
   * - SS
     - 564.0 ps
     - 152.8 ps
     - 182.5 ps
   * - TT
     - 449.1 ps
     - 119.0 ps
     - 141.1 ps
   * - FF
     - 383.3 ps
     - 99.8 ps
     - 118.5 ps

The partition pins are clocked at 362.9 to 379.9 ps at SS from ``clk`` (241.0 to
279.2 ps at FF), so that with the partition's own 182.5 ps behind each pin its
registers are clocked with the hub's. These pin arrivals are release 1.2's, from
``make clock-trees`` on the databases of the release run of ``b021942``. That check is
not a step of the release run and was not run on ECO-1's databases. ECO-1 rerouted none
of the top's clock nets.

The hand-off SDC files need neither the sign-off installation nor its helper. Sign-off
times each budget against one register whose arrival is nearest the mean at every
corner (the reference register). The hand-off files were read in a session on the final
database with propagated clocks and sign-off's parasitics, and every delay was written
out as a number in ps counted from the clock edge at the clock port. Each input delay
adds the reference register's late arrival for ``-max`` and its early arrival for
``-min``, and each output delay takes off the early arrival for ``-max`` and the late
arrival for ``-min``. The header of each file and ``clock_arrival.csv`` name the
register and give both arrivals. The files set ``set_units -time ps -capacitance fF``,
so a session in other units warns when it reads them.

The release run checks each file for left-over Tcl and the sign-off helper, reads it
back in a fresh session on the hand-off netlist, and compares what was read with the
file. It then times every port with the file and fails where a reading is looser than
sign-off's, or below zero where sign-off's is positive. ``sdc_timing.csv`` gives the
worst slack of each file and of each output group, with and without the credit below,
beside sign-off's reading. Inputs read the same as at sign-off, to 0.1 ps, and carry no
credit.

Reconvergence credit of the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times each output against the reference register's clock pin. Where that
register's clock path and the launching register's share wires and cells, the timer
takes back the pessimism of counting the shared part late for one and early for the
other (clock reconvergence pessimism removal). A number in an SDC file can't follow the
launching register, so without a credit the files read outputs tighter than sign-off.
Without the credit the top's output hold at FF reads +3.2 ps (voxel link), where
sign-off reads +43.6 ps for that group.

Each output group therefore carries the credit that holds for every register behind
it. For each register whose output reaches a port of the group (for a port that a
partition drives, the partition's clock pin), the session that writes the files follows
the clock path back to the last pin that it shares with the reference register's path,
and takes the late arrival there less the early arrival. The group's credit is the
least of these at that corner, rounded down to 0.1 ps. Every ``-min`` output delay of the
group is raised by the credit and every ``-max`` output delay lowered by it, which moves
the reference's late arrival (hold) and early arrival (setup) each toward the other by
the credit. The header of each file gives each group's credit, its ports and the pin
that the credit is taken at. ``func`` and ``shift`` have the same credits.

.. list-table::
   :header-rows: 1

   * - Top's output group
     - Ports
     - Clock
     - Last shared pin
     - Credit at SS / TT / FF
   * - Feature streams
     - ``feat*_ready``
     - ``clk``
     - ``clock_trunk12883/Y``
     - 4.9 / 3.3 / 2.5 ps
   * - Voxel link
     - ``vox_valid``, ``vox_data``
     - ``clk``
     - ``clock_hub12880/Y``
     - 33.0 / 25.9 / 21.9 ps
   * - AHB-Lite
     - ``hrdata``, ``hreadyout``, ``hresp``, ``hirq``
     - ``hclk``
     - ``clock_branch12886/Y``
     - 16.4 / 12.6 / 10.5 ps
   * - Scan, chains 0 to 214
     - ``scan_out``
     - ``clk``
     - ``clock_trunk12883/Y``
     - 4.9 / 3.3 / 2.5 ps
   * - Scan, chain 215
     - ``scan_out[215]``
     - ``hclk``
     - ``clock_branch12886/Y``
     - 16.4 / 12.6 / 10.5 ps

The feature ready outputs and 192 of the scan chains come from the partitions, whose
clock pins leave the trunk before the hub, so those groups share little of the
reference's path. The partition's own files carry these credits:

.. list-table::
   :header-rows: 1

   * - Partition's output group
     - Ports
     - Last shared pin at SS / TT / FF
     - Credit at SS / TT / FF
   * - Configuration bus
     - ``cfg_rdata``
     - ``clock_quarter6519/Y`` / ``clock_root6523/Y`` / ``clock_branch6487/Y``
     - 17.4 / 3.1 / 16.7 ps
   * - Feature stream
     - ``feat_ready``
     - ``clock_root6523/Y`` / ``clock_quarter6520/Y`` / ``clock_root6523/Y``
     - 4.8 / 12.4 / 2.4 ps
   * - Results and status
     - ``res_valid``, ``res_data``, ``sts_*``
     - ``clock_root6523/Y``
     - 4.8 / 3.1 / 2.4 ps
   * - Scan
     - ``scan_out``
     - ``clock_root6523/Y``
     - 4.8 / 3.1 / 2.4 ps

The partition's reference register stands in the config block at SS and FF and in the
homography evaluator at TT. So at SS and FF the configuration bus shares more of its
clock path and takes a larger credit, and at TT the feature stream does.

With the credits the worst output readings of the ``func`` files are:

.. list-table::
   :header-rows: 1

   * - File
     - Output setup without credit / with / sign-off
     - Output hold without credit / with / sign-off
   * - ``psv_top_func_SS.sdc``
     - +71.0 / +75.9 / +88.2 ps
     - +42.6 / +75.6 / +76.8 ps
   * - ``psv_top_func_TT.sdc``
     - +208.5 / +211.8 / +211.9 ps
     - +17.8 / +43.7 / +59.5 ps
   * - ``psv_top_func_FF.sdc``
     - +283.1 / +285.6 / +285.6 ps
     - +3.2 / +25.1 / +33.4 ps
   * - ``psv_warp_func_SS.sdc``
     - +63.3 / +68.1 / +68.2 ps
     - +56.9 / +61.7 / +61.8 ps
   * - ``psv_warp_func_TT.sdc``
     - +120.2 / +123.3 / +123.6 ps
     - +34.1 / +37.2 / +37.3 ps
   * - ``psv_warp_func_FF.sdc``
     - +150.7 / +154.8 / +154.8 ps
     - +19.4 / +21.8 / +21.9 ps

The ``shift`` files read the same hold, and setup of at least 7,264 ps at the top and
2,290 ps in the partition. Every reading is positive, with the credit and without it.
The widest remaining gap is the voxel link's hold at TT, 21.9 ps tighter than
sign-off, because some of its registers leave the reference's path at the hub. In the
partition it is the setup of the scan outputs at FF, 14.3 ps tighter.

No register outside the block stands on the block's clock wires, so the credit is the
claim that your register that captures an output varies with the block's clock path up
to the group's shared pin. Sign-off made the same claim when it timed the outputs
against the reference register. You keep it true when you clock those registers from the
source that drives ``clk`` (or ``hclk``), balance them to the mean arrival of
``clock_arrival.csv`` and count every variation of your own tree as your own
uncertainty. If a group's capture clock comes from another source, or from a tree whose
delay does not track the block's, the credit is not yours to take. Read
``uncredited_slack_ps`` for that group instead, or time the outputs with propagated
clocks against sign-off's constraints. Without the credit the voxel link's hold at FF
reads +3.2 ps.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and may fall at any time.
Each must stay low for at least 10 ns, which is 9 core cycles and 4 fabric cycles, with
both clocks running. The block synchronizes both resets itself, so you can drive them
from any domain. Inside the block each raw reset reaches only its synchronizers, within
one core period.

Scan
----

The block has 216 chains. Bits 24 i to 24 i + 23 belong to partition i, and bits 192 to
215 to the hub. Every chain but chain 215 is clocked by ``clk``, and chain 215 by
``hclk``. No chain inverts. ``scan_chains.csv`` gives each chain's ports, length and
clock, as traced through the final netlists. The partitions' 192 chains hold 244 or 245
flops each, the hub's 23 core chains 282 or 283 and chain 215 140, which is 53,544
scan flops. Every chain traced complete and none inverts. The spare flops are part of
these counts, 78 in each partition and 90 in the hub, and two of the hub's are now the
registers FSTATUS.ERR and IRQ_ENABLE[1] in chain 215 (see Spare cells).

To shift, hold ``scan_en`` high, run ``clk`` and ``hclk`` at the ``shift`` period of
10 ns or slower, drive ``scan_in`` and sample ``scan_out``. A chain's first bit appears
after as many cycles as the chain has flops. The project's scan check shifts every
chain of the final netlists this way, with both clocks from one 10 ns source and every
other input low. In the release run it shifted all 24 chains of ECO-1's partition and
all 216 of ECO-1's block (``build/release/eco1-scan-shift-warp.log`` and
``eco1-scan-shift-top.log``).

Spare cells
-----------

Both levels hold groups of 16 spare cells for changes in metal only, all LVT and named
``spare_NN_*`` after their group: two ``SDFHx1`` scan flops, three ``NAND2x1``, three
``NOR2x1``, three ``INVx1``, two ``AOI22x1``, one ``OAI22x1``, one ``BUFx2`` and one
``TIELOx1``. The placement rules are in the specification (Modena-PSV specification,
section Spare cells). ECO-1 uses six of the partition's spare cells and 21 of the top's,
and the rest stay as described here.

The placement figures below are release 1.2's, from ``make spare-cells`` on release
1.2's final layouts in the release run (``build/release/spare-cells.log``). ECO-1 is
made in metal only and moves no cell, so they hold for release 1.2.1. The run has no
spare-cell check of ECO-1's layouts, where the used cells' inputs are no longer on their
tie. The cells used and left free are those of ECO-1's netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psv_warp``
     - ``psv_top``
   * - Groups
     - 39, on a grid over the logic band and down the pin channels, 3 of them in the
       config block
     - 45, 41 of them on a grid of 21 by 2 along the hub strip, 2 in the AHB block and
       the bridge's fabric half (``hclk``) and 2 among the register block, sequencer
       and the bridge's core half
   * - Spare cells, share of the level's cells without taps
     - 624, 2.01% of 31,111
     - 720, 1.93% of 37,402
   * - Spare flops
     - 78
     - 90, 4 of them on ``hclk``
   * - Distance from a logic cell to a group, median / 99% / worst
     - 6.8 / 17.0 / 21.9 um
     - 9.6 / 17.6 / 18.8 um
   * - Groups inside a register block's box
     - 3 in the config block
     - 3 in the AHB block and the bridge, 2 of them on ``hclk``
   * - Used by ECO-1
     - 6 gates of ``spare_36`` in the config block
     - 21 cells of ``spare_42`` and ``spare_41`` in the AHB block and the bridge's
       fabric half, both flops of ``spare_42`` among them
   * - Free in release 1.2.1
     - 618 of 624, all 78 flops among them
     - 699 of 720, 88 flops among them, 2 of them on ``hclk``

ECO-1's cells are the same in every partition instance. Each cell below is named after
its group (``spare_36_nand0`` and so on):

.. list-table::
   :header-rows: 1

   * - Level and group
     - Cells used by ECO-1
   * - ``psv_warp``, ``spare_36``
     - ``nand0`` and ``nand1`` (NAND2x1), ``nor0`` and ``nor1`` (NOR2x1), ``inv0``
       (INVx1), ``oai0`` (OAI22x1)
   * - ``psv_top``, ``spare_42``
     - ``flop0`` (FSTATUS.ERR) and ``flop1`` (IRQ_ENABLE[1]), ``nand0`` to ``nand2``,
       ``nor0`` to ``nor2``, ``inv0`` to ``inv2``, ``aoi0``, ``aoi1`` and ``oai0``
   * - ``psv_top``, ``spare_41``
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``inv1`` and ``oai0``

In ``psv_top.v`` and ``psv_warp.v`` every input of a free spare gate and the D pin of
every free spare flop are tied low through the group's own ``TIELOx1`` (instance
``spare_NN_tie``, net ``spare_NN_low``), and the outputs of the free spare gates are
left unconnected. This is intended. Your lint, netlist or electrical checks will report
these cells as constant inputs and floating outputs, and you can waive them by the
``spare_`` prefix. ECO-1's cells keep their ``spare_NN_*`` names, but they are logic
now, with their inputs on the design's nets and their outputs driving it. Keep every
spare cell if a flow of yours reads the netlists (for example, set ``dont_touch`` on
``spare_*`` before an optimization that removes unloaded cells), because a later change
in metal only needs the free cells where they stand in the GDS.

The spare flops are working scan flops. Each is clocked from the leaf of the tree that
covers it (``hclk`` in the AHB block and the bridge's fabric half, ``clk`` elsewhere),
takes ``scan_en`` and sits in a chain of its domain, so its QN drives the next bit of
the chain. In ``func`` mode a free spare flop captures 0 from its tie, and in ``shift``
it is an ordinary chain bit. The two flops of ``spare_42`` are now the fabric-domain
registers FSTATUS.ERR and IRQ_ENABLE[1]. Their D pins are driven by the registers'
logic, and their QN outputs feed that logic as well as the next bit of chain 215. Their
clock, scan input and scan enable are as before. The spare gates and ties are
``dont_touch`` in the flow, but the flops are not, so timing repair has sized some of
them up. The hand-off netlists hold 2 of the partition's 78 as ``SDFHx2``, and 6 of the
top's 90 as ``SDFHx2`` to ``SDFHx4``.

Threshold voltages
------------------

The block uses RVT and LVT cells only. ``vt_mix.txt`` gives each level's cell count
and area by threshold voltage and by class, from the final netlists, with taps and fill
from the final DEFs and areas from the kit's LEF. Flops are the cells with a clock pin
other than clock gates, so they include the spare flops, and the other spare cells
count as other logic. The clock tree is every cell that the clock ports reach through
buffers, inverters and clock gates, which at the top includes the partitions' clock
delay buffers. Hold buffers are the instances named ``hold`` and a number.

.. list-table::
   :header-rows: 1

   * - Figure, taps included, fill and decap not
     - ``psv_top``
     - ``psv_warp``
   * - Cells
     - 45,964
     - 34,891
   * - RVT / LVT by count
     - 38.2% / 61.8%
     - 43.2% / 56.8%
   * - RVT / LVT by area
     - 27.7% / 72.3%
     - 31.4% / 68.6%
   * - Flops
     - 6,640, all LVT but seven
     - 5,864, all LVT
   * - Clock tree cells
     - 521
     - 455

The top's tree splits every clock gate whose gated word carries over 20 fF between two
gates on the same branch, so ``psv_top.v`` holds 368 clock gates (ICG cells). The SLVT
row reads 0 in both levels. ``slvt.txt`` gives the SLVT count of every netlist, DEF,
GDS, abstract and Liberty of both levels, and the run fails on any.

Throughput
----------

ECO-1's sign-off of the top runs the workload of ECO-1's bench on the final top netlist
as well as on ECO-1's RTL. ``throughput.csv`` gives the ``FIGURE`` lines of each run.
Every gate-level run (``ones`` and seeds 1 to 3) and the RTL run printed 0.9393 voxels
per cycle, 32,705 cycles for 30,720 voxels at 16 lanes. Note that the gate-level runs
have no cell delays, so they show that the netlist keeps the RTL's cycle behaviour and
say nothing about timing.

Estimates
---------

The SRAM model ``fakeram_256x128`` has a typical Liberty view only, and the partition's
constraints derate it by 10% for that reason. Every figure that rests on that view is
therefore an estimate:

- the partition's paths into and out of its SRAMs at SS and FF, and so the timing
  views ``psv_warp_SS.lib`` and ``psv_warp_FF.lib``;
- the top's timing through the partitions, and ``psv_top_SS.lib`` and ``psv_top_FF.lib``;
- the SRAMs' share of the power and of each rail's current and drop.

Because the kit has no SRAM layout, the SRAM cells in the GDS are empty, and nothing
inside their footprints has been checked for design rules or connectivity.

Changes from release 1.2
------------------------

Release 1.2.1 changes function in metal only. The ID register's version field reads
0x02, and FSTATUS gains the error flag ERR (bit 3), which every ERROR response sets and
a write of 1 clears. IRQ_ENABLE[1] lets ERR raise ``hirq``. A view's CLAMPS word counts
since its last write and holds at 0xFFFF, and the top now forwards a CLAMPS write to the
partition, so a write clears the word. A CLAMPS write gets ERROR while STATUS.BUSY is 1
in both releases. The
register rules are in the interface document (Modena-PSV interface, section Changes in
release 1.2.1).

The base layers, placement, pins and outline of both levels are release 1.2's, and
sign-off checked them against release 1.2's final layouts. The ports, the bump plan,
the budgets and the constraints are release 1.2's too. If you integrated release 1.2,
the figures below moved or are worth checking again. Release 1.2's column is from the
sign-off of release 1.2 in the same release run (``build/signoff/psv_top/`` and
``build/signoff/psv_warp/``), from ``build/release/spare-cells.log``, and for the
hand-off tables, which the run wrote for release 1.2.1 only, from release 1.2's notes
(release run of ``b021942``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - ``clk`` mean arrival, SS / TT / FF
     - 564.0 / 449.1 / 383.3 ps
     - 564.0 / 449.1 / 383.3 ps
   * - ``hclk`` mean arrival, SS / TT / FF
     - 152.7 / 118.9 / 99.7 ps
     - 152.8 / 119.0 / 99.8 ps
   * - Partition ``clk`` mean from its pin, SS / TT / FF
     - 182.5 / 141.1 / 118.4 ps
     - 182.5 / 141.1 / 118.5 ps
   * - Power at TT on the workload
     - 337.4 mW
     - 337.4 mW
   * - Drop at the top, VDD / VSS, and in the partition
     - 1.205% / 1.29%, 0.30%
     - 1.205% / 1.29%, 0.30%
   * - Sign-off's worst setup at SS / hold at FF, top
     - +17.6 / +7.7 ps
     - +17.6 / +7.7 ps
   * - Sign-off's worst setup at SS / hold at FF, partition
     - +56.9 / +7.7 ps
     - +57.2 / +7.7 ps
   * - Top's worst output setup at SS in the hand-off SDC files, without / with credit
     - +71.2 / +76.1 ps
     - +71.0 / +75.9 ps
   * - Top's worst output hold at FF in the hand-off SDC files, without / with credit
     - +3.2 / +25.1 ps
     - +3.2 / +25.1 ps
   * - Partition's worst output setup at FF in the hand-off SDC files, without / with
       credit
     - +150.6 / +153.0 ps
     - +150.7 / +154.8 ps
   * - Partition's worst output hold at FF in the hand-off SDC files, without / with
       credit
     - +19.3 / +21.7 ps
     - +19.4 / +21.8 ps
   * - Partition's credit of the configuration bus, SS / TT / FF
     - 17.4 / 19.8 / 2.4 ps
     - 17.4 / 3.1 / 16.7 ps
   * - Partition's credit of the feature stream, SS / TT / FF
     - 4.8 / 3.1 / 2.4 ps
     - 4.8 / 12.4 / 2.4 ps
   * - Cells with taps, top / partition
     - 45,964 / 34,891
     - 45,964 / 34,891, none added, removed, resized or moved
   * - Flops, top / partition
     - 6,640 / 5,864
     - 6,640 / 5,864, two spare flops of the top now FSTATUS.ERR and IRQ_ENABLE[1]
   * - Free spare cells, top / partition
     - 720 / 624
     - 699 / 618
   * - Nets rerouted, top / partition
     - none
     - 49 / 18
   * - GDS layers that differ from release 1.2, partition
     - none
     - M2 to M5 and V1 to V4 (GDS layers 20, 21, 25, 30, 35, 40, 45 and 50)
   * - GDS layers that differ from release 1.2, block with its partitions
     - none
     - M2 to M7 and V1 to V6 (GDS layers 20, 21, and 25 to 70 in steps of 5)
   * - Scan chains
     - 216 chains, 53,544 flops
     - the same chains and lengths

The rerouted nets are the ones whose pins ECO-1 changed, and every other net kept its
wires. The layer figures are from ``build/psv_warp_eco1/masks.csv`` and
``build/psv_top_eco1/masks.csv``, an XOR of each layer of the two releases' GDS files.
M1, V0, the cells and every layer above M7 are unchanged. Read release 1.2.1's hand-off
SDC files, not release 1.2's, because the partition's credits moved. The scan chains
shift as before, but the registers that ECO-1 changed capture other values, so make
scan patterns from release 1.2.1's netlists.

Release 1.2 added spare cells to both levels' base layers and split the top's clock
gates that drive more than 20 fF. Those changes stand in release 1.2.1. What moved from
release 1.1 to release 1.2 is in release 1.2's edition of these notes (Integration
notes at commit ``d09e760``, section Changes from release 1.1).

What is open
------------

- The hand-off SDC files read outputs up to 21.9 ps tighter than sign-off (voxel link's
  hold at TT), because each group carries its least credit. The credit rests on the
  assumption given under Reconvergence credit of the outputs, and without it the
  voxel link's hold at FF reads +3.2 ps.
- The partition's own hold slack at FF is +7.7 ps, only a little more than the 4 to
  6 ps by which flat timing has been seen to read a block's hold lower than the block
  alone in earlier releases. The separate flat-timing run on ECO-1's final databases
  (``build/flat_eco1/``) read hold at FF of +8.5 ps at the partitions' registers in both
  modes, +3.1 ps in ``func`` and +7.8 ps in ``shift`` at the top's and boundary
  registers, and +5.0 ps on the port paths.
- ECO-1 slowed paths that it does not change. ``make eco1-compare-warp`` and
  ``make eco1-compare-top``, run after the release run on its databases, compare every
  endpoint's setup at SS and hold at FF before and after ECO-1, each on its own sign-off
  run's wires. In the partition 964 setup endpoints fell by more than 1 ps, by up to
  67.1 ps at one SRAM's gate and address pins, and each keeps at least +128.6 ps. At the
  top 43 setup endpoints fell by more than 1 ps, by up to 33.9 ps with at least
  +218.0 ps left, and 5 hold endpoints at FF by up to 9.4 ps with at least +13.5 ps
  left. Neither level's worst setup or hold fell. Release 1.2.1 asks that no endpoint
  off ECO-1's new paths fall by more than 1 ps, so both levels' findings are listed as
  pending.
- ``make clock-trees`` was not run on ECO-1's databases, so the partition pins' clock
  arrivals are release 1.2's (see Clocks and port budgets).
- The mean ``clk`` arrival at the top's registers is 564.0 ps at SS, above release
  1.1's goal of 450 ps. A later release that shortens it moves the reference of every
  ``clk`` port budget, so read the arrivals of the release that you integrate.
