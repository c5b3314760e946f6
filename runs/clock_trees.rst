Clock trees
===========

Release 1.1 rebuilds the clock trees of the partition and the top to make them
shorter. This record keeps the figures of both levels' trees, measured the same way on
release 1.0 and on every later run. Each run adds a column to every table.

You measure a run with::

   make clock-trees CLOCK_TREES_BUILD=<build folder of the run> CPUS=12-14 THREADS=3

The target reads each level's final layout and netlist, the library set and the
partition's timing views from ``CLOCK_TREES_BUILD``, and sign-off's results from
``CLOCK_TREES_SIGNOFF``, which is the build folder's ``signoff`` unless you name
another. It writes one table a level, ``build/clock_trees/psv_warp.csv`` and
``build/clock_trees/psv_top.csv``, with the columns figure, corner, value, unit and
source, and a short summary beside each. It stops with a FAIL line when an input is
missing, when the SPEF leaves a clock driver without wires, or when a session's output
or a sign-off item can't be read. ``make test-clock-trees`` shows each of these
failures. Both levels take about 22 s on three cores.

How the figures are measured
----------------------------

Clock arrival
  The layout tool loads one corner at a time, with that corner's Liberty (the
  partition's own timing view at the top) and sign-off's SPEF of that corner. It reads
  the functional constraints, propagates the clocks and then removes the constraints'
  derates. A sink's arrival is taken midway between the early and the late arrival of
  the rising clock edge at its clock pin. It counts from the edge at the clock port,
  behind the BUFx4 that drives every input in the constraints. Even without derates the
  mean early arrival is 6 to 28 ps below the mean late one, because the early analysis
  takes the low end of each Liberty pin's capacitance range. Registers, SRAM clock pins
  and the partitions' clock pins are summarized apart.

Sign-off's mean arrival
  Sign-off takes its mean over the same registers, also midway between early and
  late, but with the derates of 0.95 and 1.05 applied. Its figure is therefore higher
  than this record's by 2.5% of the gap between the late and the early arrival, 0.16
  to 0.68 ps in release 1.0. The derates applied to this record's early and late means
  give sign-off's figure to within 0.07 ps. The rest was not traced.

Stages
  The cells on the late clock path from the clock port to each sink's clock pin. These
  are buffers and clock gates, since neither tree has an inverter. Every corner gave the
  same histogram.

Tree cells
  The cells that the clock ports reach through buffers, inverters and clock gates in the
  final netlist. This is the clock tree of *Integration notes*, section Threshold
  voltages, and the figures script calls the same code as that table. Areas come from
  the kit's LEF. The timed clock paths pass through as many cells, 676 in the partition
  and 624 at the top.

Clock power
  The sum of sign-off's power per instance on the workload (``test=workload``, func
  mode, TT) over the tree cells. OpenSTA books a net's switching power on the cell that
  drives it, so the sum holds the clock nets too, except the net that the clock port
  drives itself. The top's total holds the eight partitions as macros, and their trees
  are in the partitions' figures, not in the top's clock power.

Skew
  Read from sign-off's report of the func mode. The figures are ``clock_skew_ns``,
  ``port_skew_ns`` and ``clock_slew_ps``, beside the items of the clocks check. The
  report names no corner for ``clock_skew_ns``. At both levels it agrees to 0.2 ps with
  the SS spread of this record's register arrivals.

Hold buffers
  ``scripts/hold_buffers.tcl``, the script of ``make hold-buffers``, counts each buffer
  once, in the first class that its chain reaches, as the run record *Hold buffers cut
  at their causes* describes. Each class's delay is the sum over its buffers of the mean
  of the rising and the falling delay from input to output, at FF, with sign-off's FF
  SPEF. The count takes every cell whose name begins with ``hold``, and two registers of
  the partition are named so (``hold_early`` and ``hold_late``). They stay in its scan
  count and are left out of the delays.

Runs
----

======================== ==================================================================
Column                   Run
======================== ==================================================================
Release 1.0              release run of commit ``3a62f4f``, repeated on a clean clone of
                         ``bee3e9a``
1p1, 8c585b1             the partition of the release attempt of commit ``8c585b1`` (``1p1``
                         the default), measured by ``make clock-trees`` and ``make
                         input-hold-miss`` on its final layout and sign-off results, given
                         in the partition table at the end of the trials (the full tables
                         above keep release 1.0 only); the top of that run failed sign-off
Release 1.1              release run of commit ``5c12dad`` (``make release``, clean clone
                         beside the project's folder), measured by ``make clock-trees``,
                         ``make input-hold-miss`` and ``make hold-sessions`` on its final
                         layouts and sign-off results; given in section Release 1.1 and
                         in the tables at the end (the full tables above keep release 1.0)
======================== ==================================================================

Clock arrival
-------------

Arrivals in ps, in the func mode. Minimum, mean and maximum are taken over the sinks.

======================================================================= ==========================
Figure                                                                  Release 1.0
======================================================================= ==========================
Partition, core_clk at 5,786 registers, SS, min / mean / max            304.7 / 312.4 / 328.4
Partition, core_clk at 5,786 registers, TT, min / mean / max            230.1 / 236.3 / 248.5
Partition, core_clk at 5,786 registers, FF, min / mean / max            188.2 / 194.3 / 204.9
Partition, core_clk, sign-off's mean at SS / TT / FF                    313.0 / 236.7 / 194.6
Partition, core_clk at 8 SRAM clock pins, SS, min / mean / max          310.4 / 318.1 / 323.2
Partition, core_clk at 8 SRAM clock pins, TT, min / mean / max          233.0 / 239.8 / 243.5
Partition, core_clk at 8 SRAM clock pins, FF, min / mean / max          190.6 / 196.5 / 199.0
Top, core_clk at 6,410 registers, SS, min / mean / max                  599.0 / 612.5 / 640.0
Top, core_clk at 6,410 registers, TT, min / mean / max                  456.3 / 461.9 / 475.9
Top, core_clk at 6,410 registers, FF, min / mean / max                  368.0 / 376.7 / 385.4
Top, core_clk, sign-off's mean at SS / TT / FF                          613.2 / 462.3 / 377.0
Top, fabric_clk at 140 registers, SS, min / mean / max                  184.4 / 191.0 / 195.2
Top, fabric_clk at 140 registers, TT, min / mean / max                  142.9 / 144.9 / 149.9
Top, fabric_clk at 140 registers, FF, min / mean / max                  117.2 / 119.3 / 124.2
Top, fabric_clk, sign-off's mean at SS / TT / FF                        191.3 / 145.0 / 119.5
Top, core_clk at 8 partition clock pins, SS, min / mean / max           288.1 / 320.9 / 362.9
Top, core_clk at 8 partition clock pins, TT, min / mean / max           222.6 / 244.8 / 270.8
Top, core_clk at 8 partition clock pins, FF, min / mean / max           183.7 / 201.4 / 217.9
Top, core_clk at u_warp0/clk, SS / TT / FF                              327.6 / 252.8 / 209.8
Top, core_clk at u_warp1/clk, SS / TT / FF                              362.9 / 270.7 / 217.8
Top, core_clk at u_warp2/clk, SS / TT / FF                              292.1 / 223.1 / 184.2
Top, core_clk at u_warp3/clk, SS / TT / FF                              327.9 / 253.2 / 210.2
Top, core_clk at u_warp4/clk, SS / TT / FF                              362.9 / 270.8 / 217.9
Top, core_clk at u_warp5/clk, SS / TT / FF                              291.3 / 222.6 / 183.7
Top, core_clk at u_warp6/clk, SS / TT / FF                              288.1 / 225.7 / 190.3
Top, core_clk at u_warp7/clk, SS / TT / FF                              314.6 / 239.7 / 197.5
======================================================================= ==========================

Stages
------

Sinks by the number of cells between the clock port and their clock pin, the same at
every corner.

======================================================================= ==========================
Figure                                                                  Release 1.0
======================================================================= ==========================
Partition, core_clk registers with 11 cells                             2,770
Partition, core_clk registers with 12 cells                             2,978
Partition, core_clk registers with 13 cells                             38
Partition, core_clk registers, mean cells                               11.53
Partition, SRAM clock pins with 11 cells                                2
Partition, SRAM clock pins with 12 cells                                6
Top, core_clk registers with 19 cells                                   2,872
Top, core_clk registers with 20 cells                                   3,474
Top, core_clk registers with 21 cells                                   64
Top, core_clk registers, mean cells                                     19.56
Top, partition clock pins with 9 cells                                  4
Top, partition clock pins with 10 cells                                 2
Top, partition clock pins with 11 cells                                 2
Top, fabric_clk registers with 5 cells                                  4
Top, fabric_clk registers with 6 cells                                  112
Top, fabric_clk registers with 7 cells                                  24
Top, fabric_clk registers, mean cells                                   6.14
======================================================================= ==========================

Tree cells
----------

Cells of the clock tree by master, with their area in um2. The masters ending in ``L``
are LVT and those ending in ``R`` are RVT.

======================================================================= ==========================
Figure                                                                  Release 1.0
======================================================================= ==========================
Partition, BUFx4_ASAP7_75t_L                                            84, 8.57 um2
Partition, BUFx8_ASAP7_75t_L                                            52, 9.10 um2
Partition, BUFx12f_ASAP7_75t_L                                          136, 35.69 um2
Partition, BUFx16f_ASAP7_75t_L                                          219, 70.25 um2
Partition, ICGx1_ASAP7_75t_R                                            185, 48.55 um2
Partition, all tree cells                                               676, 172.16 um2
Top, BUFx4_ASAP7_75t_L                                                  99, 10.10 um2
Top, BUFx8_ASAP7_75t_L                                                  33, 5.77 um2
Top, BUFx12f_ASAP7_75t_L                                                73, 19.16 um2
Top, BUFx16f_ASAP7_75t_L                                                227, 72.81 um2
Top, ICGx1_ASAP7_75t_R                                                  192, 50.39 um2
Top, all tree cells                                                     624, 158.24 um2
======================================================================= ==========================

Clock power
-----------

Power in mW on the workload at TT, in the func mode.

======================================================================= ==========================
Figure                                                                  Release 1.0
======================================================================= ==========================
Partition, tree cells, internal, TT                                     2.196
Partition, tree cells, switching, TT                                    2.108
Partition, tree cells, leakage, TT                                      0.002
Partition, tree cells, total, TT                                        4.306
Partition, sign-off's clock power, TT                                   4.306
Partition, level total with the SRAMs' 25.717 mW, TT                    39.832
Top, tree cells, internal, TT                                           1.798
Top, tree cells, switching, TT                                          2.211
Top, tree cells, leakage, TT                                            0.002
Top, tree cells, total, TT                                              4.011
Top, sign-off's clock power, TT                                         4.011
Top, level total with the partitions' 318.653 mW, TT                    346.919
======================================================================= ==========================

Skew
----

Sign-off's figures and the items of its clocks check, in ps. Every item passed.

======================================================================= ==========================
Figure                                                                  Release 1.0
======================================================================= ==========================
Partition, clock_skew_ns                                                23.7
Partition, port_skew_ns                                                 14.0
Partition, core_clk port skew at 742 port registers, SS / TT / FF       14.0 / 11.5 / 10.6
Partition, limit of the port skew                                       55.6
Partition, worst clock slew at TT, limit 60 ps                          28.1
Partition, clock pins in the tree                                       5,794
Top, clock_skew_ns                                                      40.9
Top, port_skew_ns                                                       12.1
Top, core_clk port skew at 328 port registers, SS / TT / FF             12.1 / 5.6 / 8.0
Top, limit of the core_clk port skew                                    55.6
Top, fabric_clk port skew at 83 port registers, SS / TT / FF            5.1 / 5.0 / 4.9
Top, limit of the fabric_clk port skew                                  125.0
Top, worst clock slew at TT, limit 60 ps                                35.6
Top, clock pins in the tree                                             6,558
======================================================================= ==========================

Hold buffers
------------

Buffers by class, and the sum of their delays in ps at FF with sign-off's FF SPEF.

======================================================================= ==========================
Figure                                                                  Release 1.0
======================================================================= ==========================
Partition, scan (two registers among them), count / delay at FF         161 / 2,877.4
Partition, sram, count / delay at FF                                    409 / 8,649.1
Partition, partition, count / delay at FF                               0 / 0.0
Partition, port, count / delay at FF                                    0 / 0.0
Partition, input, count / delay at FF                                   823 / 10,652.6
Partition, functional, count / delay at FF                              253 / 3,947.7
Partition, all classes, count / delay at FF                             1,646 / 26,126.8
Partition, area of all classes                                          136.3 um2
Top, scan, count / delay at FF                                          118 / 2,002.1
Top, sram, count / delay at FF                                          0 / 0.0
Top, partition, count / delay at FF                                     20 / 385.8
Top, port, count / delay at FF                                          0 / 0.0
Top, input, count / delay at FF                                         46 / 718.1
Top, functional, count / delay at FF                                    690 / 11,507.4
Top, all classes, count / delay at FF                                   874 / 14,613.4
Top, area of all classes                                                73.7 um2
======================================================================= ==========================

Release 1.1 trials
------------------

The trees of the ``1p1`` plan (*Modena-PSV specification*, section Clock trees) were
built on release 1.0's synthesized netlists. No trial has signed off yet, and the
default build stays ``1p0``. Each partition trial ran the layout from the floorplan to
the GDS and sign-off on it. The top was taken to global route only.

Partition, first trees
  The first tree rooted a buffer at the clock pin, 34 um from the west end of the hub
  edge, and drove a trunk buffer at the middle. Timed on the placed wires, the pin,
  root and trunk took 98 ps before the first branch, and registers spread from 131 to
  682 ps at SS. Three causes were found in the paths. Repair had buffered the nets
  between the gates and their leaves, which the tree had not kept. Words whose flops
  lie up to 98 by 102 um apart hung on one gate and leaf, up to 344 ps behind it. A
  branch of 27 gates carried 88.6 fF. The clock pin then moved to the middle of the
  hub edge, every 40 um cluster of a word got its own copy of the gate, and the gates
  were split over 16 branches and four quarters. Registers then spread from 152 to
  403 ps on the placed wires.

Partition, trial 1
  Sign-off of slack, clocks and power read a mean arrival of 218.7 ps at SS (313.0
  ps in release 1.0), one input port end 0.9 ps short of setup, hold at FF +4.2 ps,
  clock slew up to 158.6 ps at three flops at TT (limit 60 ps), and port skew of
  108 ps at four capture registers deep in a pin channel (limit 55.6 ps). Power and
  gate-level simulation stopped, because a gate copy and its net had the same name,
  which the netlist reader refuses. The copies' nets are now named apart.

Partition, trial 2
  Branches were clustered by count (16) and span (50 um), leaves were sized for the
  macro clock pin's 25 fF, and the root, quarter and branch nets were routed at double
  width. Full sign-off failed on two checks and passed all other checks but ``record``.

  ::

     FAIL  clocks  port_skew/func/SS/core_clk: 0.16168 ns (at most 0.05555),
                   u_gather.capture_bank[403]$_DFFE_PP_/CLK at 0.3727, mean 0.2111;
                   7 of 749 port registers over
     FAIL  electrical  slew/func/SS: 19 pins over; worst hold8618/A 0.4438 ns (at most 0.32)

  The late registers are a word of the gather's capture register in a pin channel,
  behind a branch whose wire down the channel took 137 ps and a gate 127 ps behind it
  on the routed wires. The scan chains start at the latest clock group, so such a
  register also starts a chain and stands on a port path. In trial 2's netlist
  ``capture_bank[403]`` takes its scan input from ``scan_in[20]`` through nine buffers. The slew misses are on the
  write-data nets that reach three SRAMs, where hold repair on the extracted wires put
  buffers behind a weak driver.

Partition, trial 3
  A gate that its branch reached more than 30 ps after the mean of its level on the
  placed wires (51 of 404) was hung on the branch's quarter, and the repair on the
  extracted wires began with a slew repair. Sign-off passed slack again, and the data
  slew misses were gone, but the lifted gates loaded the quarters' long wires.

  ::

     FAIL  electrical  slew/func/SS: 45 pins over; worst clockgate$_148/CLK 0.5488 ns (at most 0.32)

  The lift was dropped from the flow. The slew repair on the extracted wires stays. The
  partition of the ``1p1`` plan as committed is trial 2's tree with that repair, and
  has not been laid out and signed off as such. Trial 3's clocks check still failed on
  port skew, 141.5 ps at SS at 6 of 749 port registers (``capture_bank[189]`` at
  354.0 ps against a mean of 212.5 ps), so the lift did not cure the late channel
  words either.

Top, first tree
  The top's tree was built on the trial 2 partition and taken to global route. Before
  the pins were balanced, the placed wires gave the pins 178 to 321 ps at SS, the
  latest being ``u_warp6``, about 700 um of wire from the port. The flow then brought
  every pin to the latest one with delay buffers and set the hub's delay chain from
  the partition view's clock delay (267.6 ps, the middle of its shortest and longest
  clock tree path). On the global routes the pins read 373 to 461 ps and the hub's
  registers 643 to 943 ps (mean 834 ps), with setup 162 ps short at SS and hold
  122 ps short at FF. The balance made on the placed wires did not hold on the global
  routes, and both the pin target (230 ps) and the top's mean (450 ps) are far off. The
  top was not routed further.

Partition, trial 4 (second tree design)
  The tree was rebuilt from the floorplan's regions (``doc/plan.rst``, section Clock
  trees): no cluster spans the band and a channel or two channels, each channel's
  branches hang on a buffer at its mouth, the quarters' buffers stay in the band, and
  every gate drives its own flops, sized from ICGx1 to ICGx5 (LVT), so the leaves
  behind the gates are gone. On the global routes of the tree's stage the registers
  spread from 163 to 254 ps at SS (150 to 427 ps in trial 2). A three-check trial
  first showed that sign-off's equiv check takes the larger LVT gates. Full sign-off
  (partition build ``psv_warp_t4``, run with ``-j 6``) passed every check but
  ``electrical`` and ``record``:

  ::

     PASS  clocks  port skew 40.8 ps (at most 55.6), clock slew 53.0 ps at TT
     PASS  slack   setup +34.9 ps at SS, hold +4.2 ps at FF
     PASS  power   38.336 mW, clock power 2.793 mW
     FAIL  electrical  slew/func/SS: 34 pins over; worst clockgate$_156/SE 0.388 ns (at most 0.32)

  The mean arrival was 179.2 ps at SS, 138.1 at TT and 115.7 at FF (sign-off's
  ``clock_arrival_core_clk_func_*``). The slew misses are on scan enable nets that the
  gate copies lengthen. The gates had been kept from repair with the tree; they were
  then left free.

Partition, trial 5
  Trial 4 with the gates free. Full sign-off again failed only ``electrical`` (30 pins
  over, worst ``clockgate$_156/SE`` 343 ps) and ``record``. The layout tool read
  154 ps at that pin on the same wires; the open timer (OpenSTA 3.1.0) read 343 ps,
  as sign-off did. The ECO stage under ``1p1`` now lists, with the open timer, the
  driver of every net with a pin within a tenth of the slew limit on the routed wires
  and sizes it up (``scripts/slew_drivers.tcl``, ``flow/common/slew_sizing.tcl``). On
  trial 5's routed wires it listed 100 drivers (488 pins at or above 288 ps) and sized
  up all 100; the ECO's timing stayed at setup +49.1 ps at SS and hold +10.6 ps at FF
  in the flow (trial 6). Trial 6's full sign-off (build ``psv_warp_t6``, ``-j 5``, without
  ``--record``) passed 28 checks and failed only ``record``, whose recorded figures
  are release 1.0's:

  ::

     PASS  electrical   13 of 13 items passed
     PASS  clocks       port skew 42.3 ps, clock slew 51.9 ps at TT
     PASS  slack        setup +51.0 ps at SS, hold +10.0 ps at FF
     PASS  power        38.397 mW, clock power 2.794 mW
     SIGNOFF FAIL psv_warp (not signed off): 28 passed; failed: record

  Its mean arrival was 178.8 ps at SS, 137.8 at TT and 115.4 at FF, cell area
  4,877.2 um2 and static IR drop 0.27%. Trial 6's ECO stage was run by hand without
  the layout hook that limits hold repair to the ends that miss (``tools/``), so it
  padded every end to the margin: 1,018 hold buffers where the flow's own ECO inserts
  71 on the same routed database. Its hold figure (+10.0 ps) is therefore not the
  flow's; the first full ``1p1`` build below read +3.6 ps.

Top, trials 4 and 5
  The top's tree was rebuilt on trial 4's partition view: one buffer at the port, two
  at the trunk's end, repeaters at most 200 um apart and none at a run's start, the
  hub's gates driving their own flops. On the extracted wires of trial 4's route the
  partition pins read 337.7 (``u_warp6``) to 376.7 ps at SS after balancing, and
  setup at SS was 215 ps short on the column sums behind nine hold buffers that
  global routing had added where the balance from the placed wires did not hold. The
  strip's horizontal runs were the slow part: 65 ps for the 120 um from the trunk's
  end to column 1's tap, where a tap's 178 um run on M7 across row 1 took 25 ps. The
  routed wires of the double-width nets came out at default width (every segment
  tapered). Trial 5 held the strip's runs to M6 and M7: its route read the pins at
  321.4 to 359.8 ps (setup 64 ps short at SS before the finishing repair). The flow
  then moved the last balancing step to global routing, which on trial 5's global
  routes brought the eight pins to 387 to 405 ps at SS. That top was not routed
  further nor signed off.

Top, trial 6
  Top trial 5's tree on partition trial 6's views (build ``psv_top_t6``, release 1.0's
  top netlist). On the extracted wires the hub's four quarters, hung on a root at the
  trunk's end through none, one or two repeaters, clocked their registers at means of
  370, 420, 515 and 560 ps at SS. The finishing repair took the repeater chain off
  ``feat6_ready`` (0.8 ps short at route) and buffered it afresh, 225 ps short. The
  flow then balanced the quarters with delay stages at the tree's stage and at global
  route, and kept the chains of output-port paths; the flow read setup +8.6 ps at SS
  and hold +8.6 ps at FF. Not signed off: the top netlist was not synthesized against
  the ``1p1`` partition's views.

First full ``1p1`` build
  Both levels from synthesis under ``1p1`` (the top synthesized against the ``1p1``
  partition views). The partition signed off (``SIGNOFF PASS``) with setup +56.0 ps at
  SS and hold +3.6 ps at FF, on the input port ``iss_prep_index[2]``, below release
  1.0's +3.9 ps. Partition trial 6's ECO had been run by hand without the layout hook
  that limits hold repair to missing ends, and padded every end (1,018 buffers where
  the flow's ECO inserts 71 on the same routed database), so its +10.0 ps was not the
  flow's. The ECO's last hold repair now pads to 7.9 ps (plan, section Clock trees).
  At the top one quarter led the others by 72 ps on the extracted wires, since global
  routes had read the strip's runs slower than they routed; the finishing repair now
  balances again on the extracted wires. The ECO that clocks a few hub registers later
  stopped on the tree's kept nets (RSZ-3017) and now frees each register's own net.

Release attempt of ``8c585b1``
  ``make release`` with ``1p1`` as the default, on a clean clone that stood outside the
  project's folder, so sign-off's lock check was not applicable. The partition passed
  sign-off with ``--record`` (27 checks; setup +56.0 ps at SS, hold +6.9 ps at FF; the
  release 1.1 column below). The top's flow read setup +5.2 ps and hold +8.3 ps, but
  global routes had read the strip's west run 155 ps slower than it routed, the stages
  added to the other quarters for it stayed, and the hub's mean came out at 689 ps.
  Sign-off failed two checks, and the run was stopped:

  ::

     FAIL  electrical  slew/func/SS: 2 pins over; worst hold20329/Y 0.3341 ns (at most 0.32)
     FAIL  slack  setup/func/SS: -0.003492 ns, u_warp7/res_data[126] to u_reduce.u_column1.column_square[103]
                  hold/func/SS: -0.001809 ns, u_warp3/res_data[174] to u_reduce.u_column0.column_value[73]
                  hold/func/FF: -0.009891 ns, u_reduce.value_squared[162] to u_reduce.numerator[162];
                  69 of 15060 endpoints miss

  The FF hold miss is between two quarters balanced at SS, one through eleven BUFx4
  delay stages and the other through a repeater's long wire: cell delay falls faster
  towards FF than wire delay, and the two stood 100 ps apart at FF.

Top, trial 8
  No quarter balancing at global route; the finishing repair balances the quarters on
  the extracted wires and may take stages out. The flow read setup +2.3 ps and hold
  +2.1 ps; sign-off (slack and electrical only) read hold 14.4 ps short at FF on 76 hub
  ends, column sums into total sums across quarters. The open timer (OpenSTA 3.1.0) on
  the same netlist read that end at +2.10 ps with the flow's SPEF and at -14.37 ps
  with sign-off's: the long clock wires' total resistance and capacitance agree, but
  the flow's extraction lumps them differently, and ``clock_hub_run14148`` with the
  wire behind it took 113.5 ps at FF against 135.0 ps. An extraction by the open
  layout tool from the written DEF, made as sign-off makes it, reads -14.37 ps too; the
  ``1p1`` top's routed stages now time on it (``scripts/extract_open.tcl``).

Top, trial 9
  The hub's quarters hang on an H along the strip, each pair on a half buffer midway
  between them and the halves on a root midway between those: on the placed wires the
  quarter means were 411 to 448 ps with no delay stage (165 ps apart with the root at
  the trunk's end). With the open extraction, the routed pins read 359 to 407 ps and
  the quarters 535 to 593 ps at SS; balanced, the hub's mean was 598 ps. Setup missed
  by 55.9 ps after the finishing repair with its repeater chains taken out and by
  43.8 ps with the chains kept, and by 44.0 ps after the ECO, on 24 column sums of
  column 1 behind ``u_warp7``, whose pin carries six BUFx4 balance stages outside the
  common clock path. Sign-off's slack and electrical checks on that layout (``-j 6``)
  read setup -43.75 ps at SS and hold +2.3 ps at FF, against -44.0 and +2.4 ps in the
  flow: on the open extraction the flow and sign-off agree within 0.3 ps. The top was
  not signed off, and the default clock plan went back to ``1p0``.

Top, trial 10 (the ECO under ``1p1``)
  Trial 9's repaired database (``7_repair``) through a new ECO stage (commit
  ``0f4d65d``, plan, section Clock trees). The 24 column sums had 3 to 20 ps of hold
  at FF from the nearer partitions' bits, which reach them through two full adders and
  meet the carry path from ``u_warp7`` in the last adder. The old ECO passed every one
  of them over for hold, and a hold repair at the end's pin took back the setup that a
  later clock gave (column value 154: -3.6 ps, one stage later, then +0.7 ps after the
  repair). The new ECO clocks 45 registers later by one or two BUFx4 stages, repairs
  hold at a 9 ps margin without taking setup below 15 ps (466 buffers), and puts 14
  BUFx2 on the first pin of each short path left whose setup slack can take them (three
  passes). The flow read setup +14.2 ps at SS and hold +9.1 ps at FF; sign-off's slack
  and electrical checks on that database (``-j 6``) passed:

  ::

     PASS  electrical   13 of 13 items passed
     PASS  slack        42 of 42 items passed
     figures: period_ns=1.111 setup_slack_ns=0.014557 hold_slack_ns=0.008937

Release run of ``184b480``
  ``make release`` with ``1p1`` the default and trial 10's ECO, on a clean clone beside
  the project's folder. Both levels signed off (``SIGNOFF PASS``, 28 and 29 checks with
  lock and ``--record``; partition setup +56.0 ps and hold +6.9 ps, top +14.6 ps and
  +8.9 ps), and the top's layout was byte-equal to trial 10's up to the ECO. Three own
  checks failed, so the run stopped before the hand-off:

  - ``scan-shift`` at both levels: the simulator had no model of the LVT clock gates
    ``ICGx1`` to ``ICGx5`` of the new trees (commit ``155e5ba`` adds them; both final
    netlists of the run then shifted, 24 and 216 chains);
  - ``flat-timing``, func at FF: top and boundary hold -11.8 ps at 7 ends, column sums
    fed by ``u_warp1`` and ``u_warp4``. The layout tool's ``report_dcalc`` gave
    ``FAx1_ASAP7_75t_R`` ``_40775_`` CI to SN -8.78 ps, counting two of the gate's
    inputs that carry one signal as switching together (its default; ``tools/``),
    where the open timer (OpenSTA 3.1.0) on the same session script read +11.88 ps
    and the end +10.24 ps. The views hide
    which of the partition's result pins carry one signal. The ECO now times both
    levels flat and pads what that reads short (commit ``0d6dd0d``): on trial 9's
    repaired database 11, then 5, then 0 ends below 3 ps, 10 buffers; ``make
    flat-timing`` then passed every session (top and boundary hold +3.1 ps at FF), and
    sign-off's slack and electrical checks passed at setup +14.6 ps and hold +8.9 ps.
    The flat session stops with a FAIL line on a missing input (seen with a missing
    SPEF), and the ECO stops when the session ends without its last line.

Top, synthesis without its 200 ps margin (review item C3)
  The top synthesized against the ``1p1`` partition's views without the margin's
  constraints file gave 21,227 cells (22,377 with it; synthesis's own estimate +6 ps
  against -53 ps), and the ``1p1`` flow with the ECO above took it to the final
  database (build ``b15``, four threads). The flow read setup +21.4 ps at SS and hold
  +5.9 ps at FF. Sign-off's slack and electrical checks on it (``-j 4``) passed, with
  setup +21.8 ps and hold +5.9 ps. Its hold is below release 1.0's +8.0 ps, which
  release 1.1 may not go under, and the layout was not taken through the rest of
  sign-off, so the margin stays in release 1.1.


Release 1.1
  The release run of ``5c12dad``: ``SIGNOFF PASS`` at both levels (28 and 29 checks,
  lock and ``--record`` included), 21 of 21 steps, 84 minutes. The top's ECO padded 8
  and then 2 ends that flat timing read short, and flat timing then read none
  (``make flat-timing`` passed, top and boundary hold +3.1 ps at FF). ``make
  hold-sessions`` passed at both levels (partition 13,527 ends, top 15,576; no end of
  the fast-only session more than 0.3 ps above sign-off). The top's DRC with seeds 2
  and 3 on this layout, started beside the release run at ``-j 3``, was stopped for
  time after 43 of 720 windows each. Seed 2 was run again after the release run on
  the same GDS (``signoff run signoff/psv_top.toml --only drc --seed 2 -j 12``) and
  passed:

  ::

     PASS  drc          3 of 3 items passed, 2013 s
             note: the deck ran on 720 of the die's 3600 windows; --seed draws others
             note: 229673 markers lie in 16 rules that stock blocks break too, and are not judged

  Seed 3 on the same GDS after it (``-j 14``) passed too:

  ::

     PASS  drc          3 of 3 items passed, 1928 s
             note: the deck ran on 720 of the die's 3600 windows; --seed draws others
             note: 229493 markers lie in 17 rules that stock blocks break too, and are not judged

  ::

     SIGNOFF PASS psv_warp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS psv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     psv_top figures: setup_slack_ns=0.014636 hold_slack_ns=0.008895 power_mw=335.15 cell_area_um2=6034.9

  ``make clock-trees`` on that run (summaries of ``build/clock_trees``)::

     psv_warp core_clk at the registers, min / mean / max: SS 138.7 / 178.1 / 220.7 ps (sign-off mean 178.6),
       TT 105.2 / 137.3 / 170.7 ps (137.6), FF 86.9 / 115.0 / 144.0 ps (115.2)
     psv_warp clock tree: 446 cells, 129.747 um2; clock power at TT 2.793 mW of 38.374 mW
     psv_warp hold buffers: 1539, scan 65, sram 722, partition 0, port 0, input 449, functional 303
     psv_top core_clk at the registers, min / mean / max: SS 525.5 / 562.4 / 647.8 ps (sign-off mean 562.9),
       TT 420.9 / 450.9 / 518.2 ps (451.3), FF 358.4 / 386.5 / 443.6 ps (386.8)
     psv_top fabric_clk: SS 145.2 / 153.3 / 159.9 ps (153.6), TT 114.3 / 119.7 / 124.6 (119.8),
       FF 96.8 / 100.7 / 104.8 (100.8)
     psv_top partition pins: SS 370.8 to 393.5 ps, TT 286.7 to 322.3 ps, FF 237.4 to 286.7 ps
     psv_top clock tree: 446 cells, 109.248 um2; clock power at TT 3.051 mW of 335.153 mW
     psv_top hold buffers: 1357, scan 109, sram 0, partition 2, port 27, input 2, functional 1217
     psv_top sign-off clock skew 122.6 ps, port skew 37.0 ps (limit 55.6), worst clock slew 59.3 ps at TT (limit 60)

  Mean cells from the port to a register: partition 4.09 (release 1.0: 11.53), top
  9.41 (19.56), top partition pins 8.50.

=============================================================== ============= ============= ============= ============= =============
Figure, partition, SS unless named                              Release 1.0   1p1 trial 2   1p1 trial 4   1p1, 8c585b1  Release 1.1
=============================================================== ============= ============= ============= ============= =============
Sign-off's mean arrival at SS / TT / FF, ps                     313.0 / 236.7 211.1 / 161.0 179.2 / 138.1 178.6 / 137.6 178.6 / 137.6
                                                                / 194.6       / 133.4       / 115.7       / 115.2       / 115.2
Registers, min / max at SS, ps                                  304.7 / 328.4 177.0 / 372.1 not measured  138.7 / 220.7 138.7 / 220.7
Tree cells / area                                               676 / 172.2   850 / 182.0   not measured  446 / 129.7   446 / 129.7
Clock power at TT, mW                                           4.306         3.705         2.793         2.793         2.793
Level power at TT, mW                                           39.832        39.329        38.336        38.374        38.374
Sign-off setup at SS / hold at FF, ps                           +9.6 / +3.9   +30.2 / +3.6  +34.9 / +4.2  +56.0 / +6.9  +56.0 / +6.9
Port skew at SS, ps (limit 55.6)                                14.0          161.7         40.8          42.1          42.1
Clock slew at TT, ps (limit 60)                                 not listed    not listed    53.0          51.8          51.8
Hold buffers, all / input-port registers                        1,646 / 823   2,200 / 359   not measured  1,539 / 449   1,539 / 449
Hold buffers on SRAM pins                                       409           1,050         not measured  722           722
Input-port ends: hold buffer delay, ps                          10,334.6      not measured  not measured  6,362.9       6,362.9
Input-port ends: worst hold before the buffers, ps              -39.1         not measured  not measured  -28.6         -28.6
Routed utilization                                              51.98%        not listed    not listed    51.85%        51.85%
=============================================================== ============= ============= ============= ============= =============

=============================================================== ============= =============
Figure, top, SS unless named                                    Release 1.0   Release 1.1
=============================================================== ============= =============
Sign-off's mean arrival, core_clk, SS / TT / FF, ps             613.2 / 462.3 562.9 / 451.3
                                                                / 377.0       / 386.8
Partition pins at SS, min / max, ps                             288.1 / 362.9 370.8 / 393.5
Tree cells / area                                               624 / 158.2   446 / 109.2
Clock power at TT, mW                                           4.011         3.051
Level power at TT with the partitions, mW                       346.919       335.153
Sign-off setup at SS / hold at FF, ps                           +8.6 / +8.0   +14.6 / +8.9
Port skew at SS, core_clk, ps (limit 55.6)                      12.1          37.0
Clock slew at TT, ps (limit 60)                                 35.6          59.3
Hold buffers, all                                               874           1,357
Static IR drop, VDD / VSS                                       1.24% / 1.33% 1.20% / 1.28%
=============================================================== ============= =============

Trial for release 1.2, SRAM gates on the quarters
-------------------------------------------------

In this trial each SRAM's clock gate left its channel branch and hung on the quarter
of its channel (*Hold buffers cut at their causes*, section SRAM pins
under the 1p1 tree). The partition was built from synthesis to the final database
with four threads, and measured on the flow's extracted wires and on those of
sign-off's slack check. No ``make clock-trees`` run was made.

=============================================================== ============= =============
Figure, partition                                               Release 1.1   Trial
=============================================================== ============= =============
Registers, mean / max at SS on sign-off's wires, ps             178.1 / 220.7 181.8 / 234.5
SRAM clock pins, mean at SS / FF on sign-off's wires, ps        227.3 / 144.9 168.1 / 109.0
SRAM minus their input registers at SS / FF, ps                 +50.3 / +29.8 -11.6 / -7.8
Sign-off setup at SS / hold at FF, ps                           +56.0 / +6.9  +58.8 / +7.2
Hold buffers, all / SRAM pins / input-port registers            1,539 / 722   846 / 108
                                                                / 449         / 477
Routed utilization                                              51.85%        51.69%
=============================================================== ============= =============

The latest registers are the gather's capture registers behind the quarter that now
carries four SRAM gates, and they read 52.7 ps above the mean at SS, against a port
skew limit of 55.6 ps by this measure. Built again with the spare cells, sign-off's
clocks check read 58.5 ps and failed, so release 1.2 does not take the move (*Hold
buffers cut at their causes*, section SRAM pins under the 1p1 tree).
