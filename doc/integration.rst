Integration notes
=================

These notes are for you if you place ``psv_top`` on the depth accelerator's chip. The
block is a notched rectangle that holds eight copies of the partition ``psv_warp`` and
the hub strip with the top's own logic. It runs on two clocks, ``clk`` for the core and
``hclk`` for the AHB-Lite fabric, and it is built on ASAP7 with RVT and LVT cells only.
The ports, registers and stream rules are in the interface document (Modena-PSV
interface), and the sizes and budgets behind them in the specification (Modena-PSV
specification).

Every figure in these notes comes from the hand-off tables in ``build/handoff/`` that a
clean ``make release`` wrote: those of section Release 1.1 from release 1.1's run (commit
``5c12dad``), and the others from release 1.0's (tag ``v1.0``, commit ``3a62f4f``). The
tables quoted here were read from a repeat of that run on a clean clone of commit
``bee3e9a``, which changes only documents and run records: its sign-off figures were
the same as the release run's, and its top DEF and GDS were byte-equal to it (SHA-256
``b909723e...`` and ``1676de53...``). Each section names the table to read.

Release 1.1
-----------

Release 1.1 (commit ``5c12dad``) changes the clock trees of both levels and nothing
of the RTL, the ports, the outline, the bump plan or the budgets. The section below
gives the figures that changed, from the hand-off tables of the clean ``make
release`` of ``5c12dad``. The later sections keep release 1.0's figures where this one
gives no new ones; the views, tables and checks that they describe are the same.

What changed for you:

- The insertion delay to balance at ``clk`` is shorter. The mean arrival at the
  top's registers (``clock_arrival.csv``), and so the reference of every ``clk`` port
  budget, moved as follows. The ``hclk`` tree is rebuilt too.

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``clk`` mean, 1.0 / 1.1
       - ``hclk`` mean, 1.0 / 1.1
       - Partition ``clk`` mean (its own pin), 1.0 / 1.1
     * - SS
       - 613.2 / 562.9 ps
       - 191.3 / 153.6 ps
       - 313.0 / 178.6 ps
     * - TT
       - 462.3 / 451.3 ps
       - 145.0 / 119.8 ps
       - 236.7 / 137.6 ps
     * - FF
       - 377.0 / 386.8 ps
       - 119.5 / 100.8 ps
       - 194.6 / 115.2 ps

  At FF the top's mean is 9.8 ps later than in release 1.0: more of the new tree's
  delay lies in long repeated wires on M6 and M7, whose delay falls less from SS to FF
  than a cell's (traced at the hub's quarters, run record of the clock trees).
- The budgets themselves are unchanged. The hand-off SDC files give every delay as a
  number counted from the clock edge at the port, with the new reference registers'
  arrivals in their headers, so read the release 1.1 files, not release 1.0's.
- The partition pins are clocked at 370.8 to 393.5 ps at SS from ``clk`` (release 1.0:
  288.1 to 362.9 ps), because the partition's own tree is shorter (178.6 ps against
  313.0 ps) and its registers stand where they did relative to the hub's.
- Power on the workload at TT with the partitions is 335.2 mW (release 1.0: 346.9 mW);
  each rail carries 478.8 mA and drops 1.20% on VDD and 1.28% on VSS at the top
  (``power.csv``), against 1.24% and 1.33%.
- The hand-off SDC files read the top's output hold at FF in ``func`` and ``shift`` at
  -2.1 ps, where sign-off reads +28.9 ps: a number cannot carry the reconvergence
  credit between the reference register and the register behind the output
  (``sdc_timing.csv``). In release 1.0 every reading was positive. Judge output hold
  at the top with propagated clocks, or add the credit.
- The final top has 45,088 cells with taps (39.9% RVT, 60.1% LVT by count, no SLVT;
  ``vt_mix.txt``), and each level's clock tree 446 cells.

Views
-----

``make release`` rebuilds both levels from a clean checkout, signs both off, runs the
project's own checks and then writes the views below. It stops at the first level
whose layout or sign-off fails and never writes views of a failed design.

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
   * - Final netlists with scan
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
runs. Either way the GDS, the partition's views, both DEFs and the constraints that the
SDC files are written from are checked to be the files that sign-off judged. The SPEF
files are sign-off's own extraction. The kit has one set of extraction rules, so a
level's three SPEF files are the same. The GDS holds the eight partitions with their
cells, and the 64 SRAM cells ``fakeram_256x128`` stay empty, because the kit has no
layout for them.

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
rail has as many feed points there as in the sign-off configuration.

``power.csv`` gives each rail's bumps, feed points, current and worst drop. VDD has
210 bumps with 2,110 feed points and VSS 180 bumps with 1,904. Each rail carries
495.6 mA at 0.7 V, for 346.9 mW on the workload at TT with the partitions, and the
drop is 1.24% on VDD (worst in ``u_warp3``) and 1.33% on VSS (worst in ``u_warp7``),
besides the partition's own 0.29%: 1.62% in all on the worse rail, against the 2.5%
limit. The top's VSS drop has 0.17 points in hand against its 1.5% share, so keep to
the bump plan.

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
     - 613.2 ps
     - 191.3 ps
     - 313.0 ps
   * - TT
     - 462.3 ps
     - 145.0 ps
     - 236.7 ps
   * - FF
     - 377.0 ps
     - 119.5 ps
     - 194.6 ps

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
file. Note that a number cannot carry the clock reconvergence credit that sign-off
gives between the reference register and the register behind an output. Output paths
therefore read tighter in these files than at sign-off. ``sdc_timing.csv`` gives the
worst port slack of each file with both readings. Every reading is positive. In
``func`` the top's outputs read +4.2 ps for setup at SS and +2.8 ps for hold at FF,
where sign-off had +32.2 ps and +35.5 ps, and the partition's outputs +36.2 ps and
+7.9 ps, where sign-off had +51.7 ps and +13.2 ps. Inputs read the same in both, to
0.1 ps.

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
clock, as traced through the final netlists. The partitions' 192 chains hold 241 or
242 flops each, the hub's 23 core chains 278 or 279 and chain 215 136, which is 52,830
scan flops. Every chain traced complete and none inverts.

To shift, hold ``scan_en`` high, run ``clk`` and ``hclk`` at the ``shift`` period of
10 ns or slower, drive ``scan_in`` and sample ``scan_out``. A chain's first bit appears
after as many cycles as the chain has flops. The project's scan check shifts every
chain of the final netlists this way, with both clocks from one 10 ns source and every
other input low.

Threshold voltages
------------------

The block uses RVT and LVT cells only. ``vt_mix.txt`` gives each level's cell count
and area by threshold voltage and by class, from the final netlists, with taps and fill
from the final DEFs and areas from the kit's LEF. Flops are the cells with a clock pin
other than clock gates. The clock tree is every cell that the clock ports reach through
buffers, inverters and clock gates, which at the top includes the partitions' clock
delay buffers. Hold buffers are the instances named ``hold`` and a number. The top's own
42,327 cells are 41.4% RVT and 58.6% LVT by count (30.7% and 69.3% of their area), and
the partition's 34,396 cells 47.2% and 52.8% (34.6% and 65.4%). The flops are LVT in
both levels but for five of the top's. The SLVT row reads 0 in both levels. ``slvt.txt`` gives
the SLVT count of every netlist, DEF, GDS, abstract and Liberty of both levels, and the
run fails on any.

Throughput
----------

Sign-off runs the bench's workload on the final top netlist as well as on the RTL.
``throughput.csv`` gives the ``FIGURE`` lines of each run. Every gate-level run (``ones`` and
seeds 1 to 3) and the RTL run printed 0.9393 voxels per cycle, 32,705 cycles for
30,720 voxels at 16 lanes. Note that the gate-level runs have no cell
delays, so they show that the netlist keeps the RTL's cycle behaviour and say nothing
about timing.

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

What is open
------------

- The hand-off SDC files lose the reconvergence credit on output paths, so outputs
  read up to 43 ps tighter in them than at sign-off (top, ``func`` at TT); every
  reading is still positive, as given under Clocks and port budgets.
- The partition's own hold slack at FF is +3.9 ps, less than the 4 to 6 ps by which
  flat timing has been seen to read a block's hold lower than the block alone. In this
  design the project's flat timing of the final top read the partitions' register
  paths at +5.1 ps for hold at FF, in both modes.
- Flat timing of the final top reads 27 port-path hold ends at FF below zero (worst
  -3.2 ps): that session counts port delays from the clock edge, without the reference
  register's arrival; sign-off, which counts from it, reads the top's port hold at FF
  positive.
