Integration notes
=================

This note is for you if you place ``psv_top`` in the depth accelerator. The ports,
registers and stream rules are in the interface document (Modena-PSV interface), and
the sizes and budgets behind them in the specification (Modena-PSV specification).

Views
-----

``make handoff`` builds the hand-off views from a clean checkout into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``psv_top.gds`` with the eight partitions merged, ``psv_top.lef``
   * - Timing
     - ``psv_top_SS.lib``, ``psv_top_TT.lib``, ``psv_top_FF.lib``, one corner per file
   * - Netlist
     - ``psv_top.v`` and ``psv_warp.v``
   * - Parasitics
     - ``psv_top_SS.spef`` and the partition's ``psv_warp_SS.spef``
   * - Constraints
     - ``psv_top_func.sdc``, ``psv_top_shift.sdc``

The SRAM model ``fakeram_256x128`` has a typical Liberty view only. Every timing figure
that depends on it is an estimate, and the constraints derate the macro by 10% for
that reason.

Clocks and resets
-----------------

``clk`` (``core_clk``) runs at 1.111 ns and ``hclk`` (``fabric_clk``) at 2.5 ns, and the
two are asynchronous. Keep both clocks running while a reset is asserted. Each reset
must stay low for at least 10 ns. The block synchronizes both resets itself, so you can
drive them from any domain. In scan shift both clocks run at 10 ns with ``scan_en``
high.

Streams and bus
---------------

The feature buffer abuts the notch and has 390 ps of each cycle outside the block, in
both directions. The voxel link has 500 ps outside, and the AHB-Lite port 1.25 ns of
the 2.5 ns cycle. Budgets count from the mean clock arrival at the block's port
registers. Every input assumes a BUFx4 driver and every output a 10 fF load.

Power
-----

The top's grid runs on M8 and M9 and takes power from bumps on M9. Each partition's
grid ends on M5, where the top joins it. The specification shares the 2.5% static
drop limit as 1.5% at the top and 1.0% in each partition. The top was signed off with a
16 um bump for each rail every 40 um in both directions, the ground array offset by
half a pitch, on the M9 straps (1.9 um wide at a 6 um pitch). Place the bumps on that
plan, because the drop has less than a tenth of a percent in hand. The feed points that
sign-off takes are in ``signoff/psv_top.toml``.

Scan
----

The top has 216 scan chains, 24 for each partition and 24 of its own, the last of them
on ``hclk``. Each column's partition chains leave the south edge under that column, and
the top's own chains beside the AHB-Lite ports. Scan ports have 20% of the period
outside the block in every mode.

Vt mix
------

The design uses RVT and LVT cells only. Flops, clock buffers, taps and fill are LVT,
and the rest is mixed by timing. A check counts SLVT instances in every netlist, DEF
and GDS of both levels and fails on any. The current mix is listed in the README
with the run that measured it.
