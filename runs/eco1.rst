ECO-1
=====

Change request ECO-1 changes three things that software sees: the ID version field
becomes 0x02, FSTATUS gains ERR (bit 3, write one to clear) with its interrupt enable
IRQ_ENABLE[1], and a view's CLAMPS word counts since its last write and holds at
0xFFFF (*Interface*, section What changed in release 1.2.1). Release 1.2.1 is to make
it in metal only, on the spare cells of release 1.2's base layers.

This record holds what is built so far: the RTL, model and testbench changes as
patches, their tests, the count of spare cells that each item takes, and the
partition's layout ECO with its sign-off. The top's layout ECO has not been made, and
release 1.2.1 is not released.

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
0's CLAMPS, in all four starts. It has not been run on an ECO netlist, since none
exists yet.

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
afterwards. The stage fails if any held net's wiring changed, and none did. The run
below started from the partition of release 1.2's layout (its DEF is byte-equal to
the release run's) and took 16 s on three cores.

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
``signoff run signoff/psv_warp_eco1.toml -j 3`` on that layout ended::

   PASS  frozen       4 of 4 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  gatesim      24 of 24 items passed, 2687 s
   SIGNOFF PASS psv_warp: 30 passed; not applicable: antenna, rebuilt, levels, faults

============================================= =================== ===================
Figure                                        Release 1.2         ECO-1 partition
============================================= =================== ===================
cells_added / removed / resized / moved       n/a                 0 / 0 / 0 / 0
nets_rerouted                                 n/a                 18
Setup at SS / hold at FF                      +56.9 / +7.7 ps     +57.2 / +7.7 ps
Clock power at TT                             2.891 mW            2.892 mW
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
passed (24 chains, 5,864 flops), and ``scripts/count_slvt.py`` counted 0 SLVT cells
in its netlist, DEF and GDS. The four-state reset check runs on the RTL and was not
run on the netlist.

Open
----

- The top's layout ECO (items 1 and 2, and item 3's forwarded write), with the new
  partition's views, has not been made, nor its sign-off configuration.
- ``make signoff`` and ``make release`` still build and sign off release 1.2 only.
  The partition's ECO runs by ``make eco1-synth eco1-warp`` and its own sign-off
  command above.
- The patched bench has not run on a top netlist of the ECO, since none exists.
- The setup and hold of the ECO's new paths were not reported apart from the level's
  worst.
