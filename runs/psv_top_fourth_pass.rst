psv_top fourth layout pass
==========================

The fourth pass lays the top out again around the partition that was resized for 52%
routed utilization (225.504 by 143.1 um, 9.1 um taller than before). The rows, channels,
hub strip, pin plan and scan port plan are those of the third pass
(``runs/psv_top_third_pass.rst``); the outline grows to 710.208 by 498.42 um
(353,982 um2 of bounding box, inside the 362,000 um2 goal), with the notch at 33.4% of
the width by 31.1% of the height. You rebuild the top with ``make psv_top-gds``; on 8
threads every stage from placement to the GDS takes about seven minutes in all.

Causes and fixes
----------------

Scan chain ends moved with a shared repeater
  The first layout of this pass (built at ``df4f7e5``) failed its full sign-off run on
  equivalence (42 reduction registers), and on the gate-level runs, power and IR that
  rest on it. The placed netlist passed equivalence and the clock stage's did not:
  after the tree, the chains are ordered by clock arrival, and moving a chain's end to
  its new last flop took a repeater with it that also drove logic. A chain's end now
  moves only where the scan path runs alone from the flop to the port
  (``scan_tail_cut`` in ``flow/common/scan_stitch.tcl``), else a port buffer is put
  in; the clock stage then passed equivalence.

Output port without a buffer
  ``vox_valid`` was driven straight to its pin by a NOR2 of the FIFO, and failed the
  sign-off's ``electrical`` check; the clock stage now buffers every output port that
  a logic cell drives with no buffer or inverter at the pin.

Feature-ready gates at the notch
  Each ``feat<n>_ready`` is a partition's ready ANDed with the core reset's synchronized
  level. The gate sat in the hub strip like all logic, so row 2's ready ran from its pin
  along the channel between rows 1 and 2, 150 um down the channel between columns 1
  and 2 to the hub, and back up to its port on the notch's west edge. With the two fixes
  above, the rebuilt top (``c52cf36``) missed setup by 58.5 ps on ``feat6_ready`` on the
  routed wires; the repair on extracted wires then took the path's repeater chain out
  (-423 ps) and could not buffer it again in place (-248.4 ps after repair). Placement
  now puts the eight gates at the notch end of the channel between rows 1 and 2, where
  every ready passes on its way to the notch, and the quasi-static reset level takes the
  long wire; the gates are marked so that no later step pulls them back into the hub
  strip (``flow/psv_top/place.tcl``).

GDS time stamps
  The partition had been rebuilt with a byte-equal DEF, but its GDS carried a new time
  stamp, so the top's ``levels`` check found no partition sign-off run on that GDS. Both
  GDS merges now write no time stamps, and a rebuild gives the same bytes.

Stage figures
-------------

Setup is at SS, hold at FF, in ps, from the flow's own timing (``build/psv_top/logs``).
The hold column before the routed repair is read before hold repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route, setup / hold
     - Routed, extracted, setup / hold
     - Final, setup / hold
   * - Built at ``c52cf36`` (ready gates in the hub strip)
     - 8.7 / not kept
     - -58.5 / -12.5
     - -248.4 / 5.2
   * - Built at ``acb0431`` (ready gates at the notch)
     - 10.1 / -33.7
     - -15.4 / -3.8
     - 10.1 / 5.1

The detailed router left no violation in either run. The layout of ``acb0431`` was
rebuilt at ``dc955c2`` with the same DEF and netlist (SHA-256 equal); only the GDS
changed, by its time stamps.

Sign-off
--------

A full run with the decks and ``--record`` on the layout built at ``acb0431`` passed 28
checks and failed one, ``levels``, for the partition GDS time stamp above::

   PASS  slack        42 of 42 items passed, 167 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1874 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail psv_warp: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.004267 hold_slack_ns=0.004273 ...

In that run: setup +4.3 ps at SS (``feat0_data[33]`` to ``u_warp0/feat_data[33]``),
output setup +80.8 ps (``feat3_ready``), hold +4.27 ps at FF (``total_square[250]`` to
``square_sum[239]``), static drop 0.81% on VDD and 0.94% on VSS (limit 1.5%; 1.35% and
1.44% on the third pass), no slew or capacitance over its limit, clock slew 35.9 ps,
port skew 14.1 ps at FF, drc with no marker beyond the stock rules on 706 of 3,528
windows, and lvs and routing clean. Its power figure, 28.4 mW, is the top's own logic
alone, since the partitions' power counts only with a passing ``levels`` item.

Hold buffers
------------

``make hold-buffers HOLD_BUFFERS_DB=build/psv_top/final.odb`` on the layout of
``acb0431``: 454 top-level hold buffers (39.5 um2), of which scan 34, partition pins 8,
input-port registers 5 and other functional 407; the top built at ``c52cf36`` had
1,659 and the third pass 1,922 (``runs/hold_buffers.rst``).
