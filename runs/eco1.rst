ECO-1
=====

Change request ECO-1 changes three things that software sees: the ID version field
becomes 0x02, FSTATUS gains ERR (bit 3, write one to clear) with its interrupt enable
IRQ_ENABLE[1], and a view's CLAMPS word counts since its last write and holds at
0xFFFF (*Interface*, section Changes in release 1.2.1). Release 1.2.1 makes it
in metal only, on the spare cells of release 1.2's base layers.

This record holds the RTL, model and testbench changes as patches, their tests, the
count of spare cells that each item takes, and the layout ECO of each level with its
sign-off. "The release run" below is ``make release THREADS=8 CPUS=0-9
SIGNOFF_ARGS="-j 12 --record"`` on a clean clone of ``fc11338`` with an empty
``build/``, which built release 1.2 and then ECO-1 at both levels (see Release run).
Figures without a run named are from it.

Patches
-------

The project's ``rtl/``, ``tb/``, ``tests/`` and ``model/`` stay as release 1.2 has
them. ``make eco1-source`` copies them to ``build/eco1/source`` and applies every
patch under ``eco/`` in name order:

=========================== ===========================================================
Patch                       Change
=========================== ===========================================================
``eco/10_rtl_top.patch``    ID version 0x02; ``hub_ahb``: ERR and IRQ_ENABLE[1]
                            registers, ``hirq`` on either enable; ``hub_registers``:
                            a CLAMPS write reaches the partition
``eco/11_rtl_warp.patch``   ``warp_config``: CLAMPS cleared by reset or by a write to
                            word 19, counting only below 0xFFFF; the strip start no
                            longer clears it
``eco/20_model.patch``      the model's CLAMPS rule and limit
``eco/30_tb.patch``         the testbench's expectations of the three items and the
                            checks of the new behaviour
=========================== ===========================================================

``eco/unit/clamps_hold_tb.sv`` is the unit bench of the hold at 0xFFFF.

Testbench difference
--------------------

``diff -u tb/psv_tb.sv build/eco1/source/tb/psv_tb.sv`` adds 141 lines and removes
18, with the count of runs unchanged at 12. The removed lines are the ID's version
(six places), the FSTATUS expectations, which now include ERR through
``expect_fstatus``, the unused bits of IRQ_ENABLE, and the CLAMPS expectation of
``finish_strip``, which now follows the count since the last write:

.. code-block:: diff

   -      clamps = 0;
   -      for (int p = 0; p < run_planes; p++) clamps += int'(clamps_mem[v * MAX_PLANES + p]);
   -      expect_read(view_word(v, 19), 32'(clamps), $sformatf("CLAMPS of view %0d", v));
   +      for (int p = 0; p < run_planes; p++) clamps_count[v] += int'(clamps_mem[v * MAX_PLANES + p]);
   +      if (clamps_count[v] > 16'hFFFF) clamps_count[v] = 16'hFFFF;
   +      expect_read(view_word(v, 19), 32'(clamps_count[v]), $sformatf("CLAMPS of view %0d", v));

   -    if (data[31:8] !== 24'h505301 || !(lanes == 8 || lanes == 16))
   +    if (data[31:8] !== 24'h505302 || !(lanes == 8 || lanes == 16))

The added checks follow ERR through every response, write ERR and IRQ_ENABLE[1] and
read them back in the next data phase (``ahb_pair``), take an ERROR in the first
fabric cycles after ``hresetn`` rises (``reset_fabric`` run), write a CLAMPS word
while BUSY and expect ERROR, and, in the ``extremes`` run, give view 0 a homography
that clamps, write its CLAMPS, check that it reads 0 while view 1 keeps its count,
and run two strips of two planes. The new rule reads 8 and then 16 there, and the old
rule 8 both times, so the partition's changed gates are simulated with a count that
tells the rules apart.

Results
-------

All on the patched RTL with the simulator, pinned to three cores.

================================ ==========================================================
Target                           Result
================================ ==========================================================
``make eco1-sim``                12 of 12 runs pass
``make eco1-locked``             the locked bench fails all 12 runs, every failure on one
                                 of the three items' expectations (the target fails when
                                 one allowed pattern is removed)
``make eco1-unit``               passes: with every sample clamped, CLAMPS reads 30,720,
                                 61,440, 65,535 and 65,535 after one to four strips; a
                                 write of any value clears it; on release 1.2's RTL the
                                 unit bench fails with 5 errors
``make eco1-mutants``            25 of 25 mutants of the changed lines killed, three of
                                 them (the hold at 0xFFFF) by the unit bench alone
================================ ==========================================================

The locked bench stops a run at 20 failures, so ``eco1-locked`` sees only the first
20 of each run. A mutant that sets ERR and clears it in the same cycle was dropped as
equivalent, since ERR is set in the ``ERROR_FIRST`` state and cleared in
``FABRIC_WRITE``, which never coincide. The bench checks the nearest case, a write of
one to ERR followed at once by an ERROR.

``make eco1-gatesim ECO1_NETLIST=FILE`` runs the patched bench with a netlist in
place of view 0's partition or of the top, from random two-state starts 1 to 3 and
all ones. On netlists synthesized from the patched RTL both levels passed 48 of 48
runs. On release 1.1's final partition netlist it failed only ``extremes``, on view
0's CLAMPS, in all four starts. On the ECO's final netlists the patched bench ran in
sign-off's ``gatesim`` at each level (see the sign-off lines below); ``make
eco1-gatesim`` itself was not run on them.

Count of spare cells (review item D5)
-------------------------------------

``make eco1-count`` synthesizes the patched RTL of both levels with the project's own
settings, compares each changed register's fan-in with release 1.2's synthesis, and
checks a mapping of each item onto the spare mix, made by hand and applied to release
1.2's netlist, against the patched synthesis: every register on random states, and by
exhaustive proof where a register has few enough inputs. It writes
``build/eco1/count.csv`` and ``count.txt``. ``make test-eco1-count`` applies one wrong
gate and must fail, and did (it named ``u_ahb.irq_enable_error``).

On the synthesized netlists of release 1.2's layout (the release run's
``build/psv_*/synth``):

===================================== ===== ===== ===== ===== ===== ===== ======= ======
Item                                  SDFH  NAND2 NOR2  INV   AOI22 OAI22 Rewired Groups
===================================== ===== ===== ===== ===== ===== ===== ======= ======
1, ID version (top)                   0     0     0     0     0     0     4       0
2, ERR, IRQ_ENABLE[1], ``hirq`` (top) 2     5     5     5     2     2     6       2
3, CLAMPS write forwarded (top)       0     0     0     0     0     0     1       0
3, CLAMPS clear and hold (partition)  0     2     2     1     0     1     13      1
===================================== ===== ===== ===== ===== ===== ===== ======= ======

Every item matched the patched synthesis, with 62 registers of the top and 629 of
the partition proved exactly and every register compared on random states. Item 1
needs no cell: the two read-data registers of the version's low bits swap their data
inputs. Item 2 takes two groups, since its NAND2, NOR2, INV and OAI22 counts each
exceed one group's, and its two flops are one group's pair. Item 3 at the top needs
no cell either. Synthesis with the partition's timing view folded the term that
blocks a CLAMPS write into an OA211 gate ahead of ``cfg_valid``, and tying that
input to the gate's neighbouring input removes it. No item needs a BUFx2 or a tie-low
cell, and no cell type runs short.

The groups within 25 um of each item's logic, from ``make spare-cells`` on release
1.2's final layouts (distance from the centre of the item's cells to the nearest cell
of each group):

======================================= =========================================================
Item                                    Groups within 25 um
======================================= =========================================================
2, the AHB block (52 cells)             ``spare_42`` 1.9 um, ``spare_41`` 4.4 um (both ``hclk``),
                                        ``spare_44`` 15.9, ``spare_13`` 16.4, ``spare_43`` 22.5 um
3, the top's register block (526 cells) ``spare_44`` 2.3 um, ``spare_43`` 3.6, ``spare_41`` 14.2,
                                        ``spare_33`` 16.5, ``spare_42`` 16.9 um
3, the CLAMPS counter (16 registers)    ``spare_36`` 9.4 um, ``spare_01`` 11.3, ``spare_37`` 15.7,
                                        ``spare_11`` 17.7, ``spare_02`` 19.6, ``spare_38`` 22.4 um
======================================= =========================================================

Item 2 needs two groups, and five stand within 25 um of the AHB block, two of them
with ``hclk`` flops. The partition's item needs one group, and six stand within 25 um
of the CLAMPS counter.

The partition's ECO
-------------------

``make eco1-warp`` runs ``flow/psv_warp/eco1.tcl`` on release 1.2's final
partition and then writes the GDS and the views of ``build/psv_warp_eco1`` by the
level's own rules. The stage makes item 3 from the gates of the group nearest the
CLAMPS registers, lifting their ``dont_touch`` for the edit and setting it again,
moves the 13 load pins of the mapping onto the new gates' outputs, and destroys the
wires of the 18 nets whose pins changed. Every other net (34,492) is held as special
wiring copied from its own shapes while the 18 are routed, and gets its own wires back
afterwards. The stage fails if any held net's wiring changed, and none did. In the
release run the stage and the partition's views took 47 s on four cores.

Spares used, all from group ``spare_36``, whose nearest cell is 9.4 um from the centre
of the 16 CLAMPS registers (distance from each gate to the centre of the cells that it
joins):

============ ===================== ============== ==========
Role         Cell                  Type           Distance
============ ===================== ============== ==========
word_n       ``spare_36_nand0``    NAND2x1        12.9 um
clear        ``spare_36_nor0``     NOR2x1         13.1 um
keep         ``spare_36_nor1``     NOR2x1         10.1 um
keep_n       ``spare_36_inv0``     INVx1          12.9 um
top_n        ``spare_36_nand1``    NAND2x1        6.2 um
stop         ``spare_36_oai0``     OAI22x1        19.0 um
============ ===================== ============== ==========

``signoff/psv_warp_eco1.toml`` signs the ECO off under the partition's own name, so
the locked limits bind, with the patched synthesis as ``files.synth``, the patched
RTL, testbench, cases and model from ``build/eco1/source`` (``make eco1-synth``
writes the design description), and a ``[frozen]`` table that starts from release
1.2's final DEF and keeps ``base_layers``, ``placement``, ``pins`` and ``outline``.
In the release run, ``signoff run signoff/psv_warp_eco1.toml --out
build/signoff/psv_warp_eco1 -j 4`` ran beside the top's sign-off and ended::

   PASS  frozen       4 of 4 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  gatesim      24 of 24 items passed, 1589 s
   PASS  drc          3 of 3 items passed, 1752 s
   SIGNOFF PASS psv_warp: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================================= =================== ===================
Figure                                        Release 1.2         ECO-1 partition
============================================= =================== ===================
cells_added / removed / resized / moved       n/a                 0 / 0 / 0 / 0
nets_rerouted                                 n/a                 18
Setup at SS / hold at FF                      +56.9 / +7.7 ps     +57.2 / +7.7 ps
Clock power at TT                             2.891 mW            2.892 mW
Clock slew / skew / port skew                 52.2 / 89.8 / 49.3  52.2 / 89.8 / 49.3
                                              ps                  ps
Drop in the partition                         0.30%               0.30%
Routed utilization                            52.13%              52.13%
Voxels per cycle (bench)                      0.9393              0.9393
============================================= =================== ===================

The level's worst setup and hold are those of release 1.2 or better. The paths through
the six new nets (``make eco1-paths-warp``, the layout tool on sign-off's SPEF of
each corner) have +122.1 ps of setup at SS at worst, into ``u_config.clamps[15]``
through ``stop``, and +70.1 ps of hold at FF, into ``u_config.clamps[5]``.

``make eco1-masks-warp`` compares the two GDS files layer by layer
(``scripts/gds_layer_diff.py``, an XOR of each layer flattened). Eight layers differ,
M2 to M5 and V1 to V4 (GDS layers 20, 21, 25, 30, 35, 40, 45 and 50, with 0.02 to
5.4 um2 of difference each). M1, V0, the cells and every upper layer are unchanged.
Sign-off's ``nets_rerouted`` gives 18.

On the ECO's netlist, ``make scan-shift SCAN_SHIFT_DB=build/psv_warp_eco1/final.odb``
passed (24 chains, 5,864 flops), and ``make eco1-slvt`` counted 0 SLVT cells in its
netlist, DEF and GDS. The four-state reset check on the netlists is given with the
top's below.

The top's ECO
-------------

``make eco1-count`` also writes each level's edit list (``build/eco1/eco1_LEVEL.tcl``):
every cell that the mapping adds, with the nets on its inputs, and every pin that it
rewires, with its old and new net. A net is named by the pin that drives it in release
1.2's synthesis and by its name, since layout repair remapped a few drivers (item 3's
``_30263_`` became ``remap14034``, which still drives ``_10971_``).

``make eco1-top`` runs ``flow/psv_top/eco1.tcl`` on release 1.2's final top with the
partition's ECO-1 views, then writes the GDS (with the partition's ECO-1 GDS) and the
views of ``build/psv_top_eco1`` by the level's own rules. For each item the stage
takes the free spares of each type nearest the centre of the cells that the item joins,
a flop only where its clock traces back to the port that the item names (``hclk``). A
rewired pin that layout repair put behind buffers is rewired at the buffers' input
where they serve that pin alone. Every other net is held as special wiring while the
changed nets are routed, as in the partition, and the stage fails if a held net's
wiring changed.

In the release run the stage took 130 s with the GDS and views. Item 2's 21 cells
stand around (470.2, 151.7) um in the AHB block, and the stage took them from
``spare_42`` (3.7 um from that centre, both ``hclk`` flops) and ``spare_41`` (6.5 um).
Item 1 swaps the data inputs of ``u_ahb.hrdata[8]`` and ``[9]`` and of the two gates
ahead of them (four pins), and item 3 moves one input of ``_31781_``, the gate ahead
of ``cfg_valid``, from the CLAMPS-blocking term ``_11410_`` to its neighbour
``_10971_``. Item 2 moves the D pins of the two spare flops and of ``hrdata[1]`` and
``hrdata[3]``, and both inputs of ``_33133_``, the gate ahead of ``hirq``. Its log
ends::

   eco1: 45546 nets held, 30 nets change their pins
   eco1: 49 nets to route: _00034_ _00845_ _00883_ ...
   eco1: 0 of 45546 held nets changed their wires
   eco1: 49 of 49 changed nets routed

Spares used at the top, all for item 2 (distance from each cell to the centre of the
non-spare cells on its nets; items 1 and 3 rewire only):

========== ====================================================== ===================
Group      Cells                                                  Distance
========== ====================================================== ===================
spare_42   2 SDFHx1 (ERR and IRQ_ENABLE[1]), 3 NAND2x1, 3 NOR2x1,  0.6 to 19.8 um
           3 INVx1, 2 AOI22x1, 1 OAI22x1                           (median 2.2 um)
spare_41   2 NAND2x1, 2 NOR2x1, 2 INVx1, 1 OAI22x1                 2.4 to 9.6 um
========== ====================================================== ===================

The farthest, 19.8 um, is the NAND2 that takes ``hwdata[3]`` from the port's buffer at
the die's edge. Three cells (an INV, an OAI22 and a NAND2) join other spares only. Both flops stay in their scan chain (the fabric chain, on ``hclk``)
with D and QN moved; their clock, scan input and scan enable are untouched.

``signoff/psv_top_eco1.toml`` signs the top's ECO off under the top's own name, with
the settings that it shares with release 1.2's configuration
(``signoff/psv_top.common.toml``), the patched synthesis, RTL, bench and model, the
partition's ECO-1 views, and a ``[frozen]`` table that starts from release 1.2's final
top and keeps ``base_layers``, ``placement``, ``pins`` and ``outline``. In the release
run it ended::

   PASS  bench        16 of 16 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       4 of 4 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 510 s
   PASS  drc          3 of 3 items passed, 2288 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psv_top: 30 passed; not applicable: antenna, rebuilt, faults, record

============================================= =================== ===================
Figure                                        Release 1.2         ECO-1 top
============================================= =================== ===================
cells_added / removed / resized / moved       n/a                 0 / 0 / 0 / 0
nets_rerouted                                 n/a                 49
Setup at SS / hold at FF                      +17.6 / +7.7 ps     +17.6 / +7.7 ps
Clock power at TT                             3.308 mW            3.308 mW
Clock slew at TT / skew / port skew           41.6 / 80.1 / 38.5  41.6 / 80.1 / 38.5
                                              ps                  ps
``clk`` / ``hclk`` mean arrival at SS         564.0 / 152.7 ps    564.0 / 152.8 ps
Power at TT on the workload                   337.42 mW           337.43 mW
Drop at the top, VDD / VSS                    1.21% / 1.29%       1.21% / 1.29%
Registers                                     6,550               6,552
Voxels per cycle (bench)                      0.9393              0.9393
============================================= =================== ===================

The two registers are the spare flops that became ERR and IRQ_ENABLE[1].

Masks and new paths
-------------------

``make eco1-masks-warp`` and ``make eco1-masks-top`` compare each level's GDS with
release 1.2's layer by layer (``scripts/gds_layer_diff.py``, an XOR of each layer
flattened, the partition's GDS merged at the top):

=========== ================================= ======================== ================
Level       Layers that differ                GDS layers               nets_rerouted
=========== ================================= ======================== ================
psv_warp    M2 to M5, V1 to V4 (8 of 29)      20, 21, 25, 30, 35, 40,  18
                                              45, 50
psv_top     M2 to M7, V1 to V6 (12 of 46)     20, 21, 25, 30, 35, 40,  49
                                              45, 50, 55, 60, 65, 70
=========== ================================= ======================== ================

M1, V0, the cells and the upper layers M8 and M9 are unchanged at both levels. The
top's differences include the partitions' own. The top's comparison took 1,394 s on one
core, the partition's 113 s.

``make eco1-paths-warp`` and ``make eco1-paths-top`` time the paths through every new
net and rewired pin on the ECO sign-off's SPEF of each corner:

=========== ======================================== ========================================
Level       Worst setup at SS                        Worst hold at FF
=========== ======================================== ========================================
psv_warp    +122.1 ps, ``stop`` to                   +70.1 ps, ``stop`` to
            ``u_config.clamps[15]``                  ``u_config.clamps[5]``
psv_top     +372.2 ps, ``_31781_/A1`` (item 3) to    +20.9 ps, ``_30211_/A1`` (item 1) to
            ``u_registers.cfg_valid[3]``             ``u_ahb.hrdata[9]``
=========== ======================================== ========================================

Item 2's new paths have at least +750.1 ps of setup at SS and +35.0 ps of hold at FF
(into ``u_ahb.hrdata[1]``).

Other paths
-----------

``make eco1-compare-warp`` and ``make eco1-compare-top`` time every endpoint's setup at
SS and hold at FF on release 1.2's database and on ECO-1's, each with its own sign-off
run's SPEF, leave out the endpoints of the new paths, and fail where an endpoint fell
by more than 1 ps. ``make test-eco1-compare`` shows the comparison fail on a 2 ps
drop. Both were run after the release run on its databases, and both failed:

=========== ======= ========================= ============================= ====================
Level       Check   Ends that fell over 1 ps  Largest drop                  Least slack after,
                                                                            of those ends
=========== ======= ========================= ============================= ====================
psv_warp    setup   964 of 13,608             67.1 ps, SRAM 4's clock gate  +128.6 ps
                                              enable and address pins
psv_warp    hold    0 (largest drop 0.7 ps)
psv_top     setup   43                        33.9 ps, ``bridge_ready`` SI  +218.0 ps
psv_top     hold    5                         9.4 ps, ``scan_out[195]``     +13.5 ps
=========== ======= ========================= ============================= ====================

The worst setup and hold of each level are unchanged in the same sessions (partition
+56.5 / +7.7 ps, top +10.2 / +7.8 ps in the open timer's reading of ``func``). The
ends that fell lie behind nets that the ECO taps. A new gate's input pin and its wire
load the net's driver, and in the partition the ``stop`` gate takes ``hold_early``'s
QN, a weak output that also feeds the band's SRAM enables and address logic. A trial
by hand on an earlier build of the same scripts (not committed) that put ``stop``'s input behind a free inverter of ``spare_36`` cut the partition's
ends over 10 ps only from 938 to 707, and the largest drop from 68.8 to 52.2 ps, so it
was not kept. At the top, item 2's gates tap the fabric chain's nets
(``scan_215_11`` and ``scan_215_13``) and the AHB decode. The target of no drop over
1 ps is therefore missed at both levels and stands in ``signoff/pending``, while every
such end keeps more than 128 ps of setup in the partition and 13.5 ps of hold at the
top.

Scan, reset and the other targets
---------------------------------

On ECO-1's final netlists, in the release run:

=============================================== ===========================================
Check                                           Result
=============================================== ===========================================
``make scan-shift`` on each ECO database        partition 24 chains, 5,864 flops; top 216
                                                chains, 53,544 flops, 140 to 283 a chain
``make x-after-reset-netlist``                  passed on both netlists (the partition from
                                                all-unknown registers, the top from 32
                                                starts, below)
``make test-x-after-reset-netlist``             both failing cases rejected
``make eco1-slvt``                              0 SLVT in both netlists, DEFs and GDS
``make eco1-targets``                           drop 0.30% + 1.29% = 1.58% (limit 2.5%),
                                                utilization 52.13%, latency 25 cycles on
                                                the patched RTL
Sign-off's bench on both levels                 0.9393 voxel per cycle
=============================================== ===========================================

From all-unknown registers the top's netlist keeps ``hresp`` unknown in all 266 fabric
samples, because the AHB reset's condition reads the state that it resets, and the
simulator cannot resolve it. The check therefore reruns the top from each of the 32
starts of the five registers named by ``X_NETLIST_RESOLVE`` (``u_ahb.state``,
``reset_seen`` and ``hresp``), and no control output is unknown after reset from any of
them. The check is weaker than an all-unknown start for those five registers.

Flat timing on ECO-1's netlists and wires, run by hand after the release run (``make
flat-timing FLAT_BUILD=build/flat_eco1`` with ``FLAT_PART_NETLIST``,
``FLAT_PART_SPEF``, ``FLAT_TOP_FINAL_NETLIST`` and ``FLAT_TOP_FINAL_SPEF`` pointed at
``build/psv_warp_eco1`` and ``build/psv_top_eco1``), passed in both modes at SS and FF.
The partitions' register paths read +8.5 ps of hold at FF in both modes, as in release
1.2.

Release run
-----------

The release run took 159 minutes and ended::

   signoff: eco1-targets passed in 24 s
   signoff: eco1-slvt passed in 12 s
   signoff: handoff-manifest passed in 1 s
   signoff: failed steps: none
   signoff: 46 passed, 0 failed

============================== ============ ================================================
Step                           Time         Note
============================== ============ ================================================
Release 1.2, partition         280 s +      layout, then SIGNOFF PASS, 28 checks
                               1,172 s
ECO-1 benches                  155 s        beside the top's layout
Release 1.2, top               1,189 s +    layout, then SIGNOFF PASS, 29 checks
                               1,959 s
ECO-1 count and failing case   346 + 335 s  beside the top's sign-off
Partition ECO and sign-off     47 +         beside the top's sign-off, four cores,
                               1,808 s      SIGNOFF PASS, 30 checks
Release 1.2 own checks         96 s         scan shift, reset, flat timing, targets,
                                            floorplan, hold buffers, SLVT, spare cells
Top ECO and sign-off           130 +        SIGNOFF PASS, 30 checks
                               2,296 s
ECO-1 own checks               1,865 s      masks (1,507 s), paths, scan shift, reset
                                            check and its failing cases, targets, SLVT
Hand-off                       78 s         44 files of release 1.2.1 with the manifest
============================== ============ ================================================

Open
----

- Endpoints off the new paths fell by more than 1 ps at both levels (Other paths),
  and ``make eco1-compare-warp`` and ``make eco1-compare-top`` fail. They are not
  release steps.
- The top's four-state reset check starts five AHB registers from 0 and 1, not from
  unknown.
- ``make eco1-gatesim`` was not run on the ECO netlists. Sign-off's ``gatesim`` ran the
  patched bench on them.
- The top's DRC ran on ECO-1's layout in its sign-off (default draw) and, after the
  release run, with seeds 2 and 3 (``signoff run signoff/psv_top_eco1.toml --only drc
  --seed N -j 5``, 720 of 3,600 windows each, passed in 4,191 and 4,196 s, no marker
  beyond the 17 stock rules). Three draws cover at most three fifths of the windows.
- ``make spare-cells`` and ``make clock-trees`` were run on release 1.2's layouts only.
  ECO-1 moves no cell and changes no clock net.
