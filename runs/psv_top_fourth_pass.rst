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

Feature-ready gates
  Each ``feat<n>_ready`` is a partition's ready ANDed with the core reset's synchronized
  level. The gate sat in the hub strip like all logic, so row 2's ready ran from its pin
  along the channel between rows 1 and 2, 150 um down the channel between columns 1
  and 2 to the hub, and back up to its port on the notch's west edge. With the two fixes
  above, the rebuilt top (``c52cf36``) missed setup by 58.5 ps on ``feat6_ready`` on the
  routed wires; the repair on extracted wires then took the path's repeater chain out
  (-423 ps) and could not buffer it again in place (-248.4 ps after repair). The layout
  of ``acb0431`` put the eight gates at the notch end of the channel between rows 1 and
  2 and met setup with 163 ps to spare on ``feat6_ready``, but the release run's
  floorplan check then failed on them (``channel_cells``: 6 cells other than repeaters
  outside the hub strip), since the plan keeps the plain channels to repeaters. The
  gates now stand at the hub strip's north edge, at the mouth of the channel between
  columns 1 and 2, which leads up to the notch, and are marked so that no later step
  moves them (``flow/psv_top/place.tcl``).

Logic cells in the channels
  With the gates moved, the floorplan check failed again on two flops of the AHB
  bridge and a rebuilt gate one row below the hub strip, in the mouth of the south
  channel between columns 1 and 2: pulled to the strip's edge, the legalizer had put
  them back into the channel where the strip is crowded. A check of the final database
  with the same script found one more rebuilt gate in a channel. Every legalization
  after a repair (placement, tree, global route, the repair on extracted wires and the
  ECO) now legalizes once, moves any logic cell still outside the strip to its edge,
  locks the other cells outside the strip, blocks all but the strip and legalizes
  again, then undoes the blockages and locks; it stops the run if a logic cell is
  still outside (``flow/psv_top/hub.tcl``).

GDS time stamps
  The partition had been rebuilt with a byte-equal DEF, but its GDS carried a new time
  stamp, so the top's ``levels`` check found no partition sign-off run on that GDS. Both
  GDS merges now write no time stamps, and a rebuild gives the same bytes.

Final hold margin
  Sign-off read hold at FF +4.27 ps on the layout of ``acb0431``, under the 4.3 ps to
  keep, at two ends that the flow's own timing put at +5.10 ps
  (``u_reduce.square_sum[239]``) and +5.74 ps (``u_warp7/feat_data[6]``). With the
  ready gates back in the hub strip, sign-off read ``u_warp7/feat_data[15]`` at +4.0 ps
  where the flow had +7.8 ps. The final hold repair on the extracted wires
  (``flow/psv_top/finish.tcl``) now pads to 8.5 ps in place of 5, which covers the 0.8
  to 3.8 ps by which sign-off read those ends lower.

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
   * - Built at ``80a37bb`` (final hold margin 6.5 ps)
     - 10.1 / -33.7
     - -15.4 / -3.8
     - 10.2 / 6.6
   * - Built at ``3a62f4f`` (gates and logic in the hub strip, margin 8.5 ps)
     - 25.6 / -6.4
     - 10.6 / -4.6
     - 10.6 / 8.6

The detailed router left no violation in any of these runs. The layout of ``80a37bb``
is that of ``acb0431`` up to the routed database; only the repair on the extracted
wires and what follows it differ. The layout of ``3a62f4f`` is the final one. The layout of ``acb0431`` was rebuilt at ``dc955c2``
(by a release run that was cut off before the top's sign-off ended) with the same DEF
and netlist (SHA-256 equal); only the GDS changed, by its time stamps.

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

A timing-only run (``signoff run signoff/psv_top.toml --only slack``) on that layout and
on the layout built at ``80a37bb`` read::

   acb0431  figures: period_ns=1.111 setup_slack_ns=0.004267 hold_slack_ns=0.004273
   80a37bb  figures: period_ns=1.111 setup_slack_ns=0.008486 hold_slack_ns=0.005615
   3a62f4f  figures: period_ns=1.111 setup_slack_ns=0.008599 hold_slack_ns=0.007955

On ``80a37bb`` the worst FF hold ends are ``u_reduce.square_sum[237]`` and two of
``u_warp7``'s feature inputs, at +5.6 ps in both modes. The release run on ``80a37bb``
gave SIGNOFF PASS at both levels (the top with 29 checks passed, decks included:
setup +8.5 ps, hold +5.6 ps, 347.1 mW with the partitions, drc on 706 of 3,528
windows in 3,012 s) and then stopped on the floorplan check above, before the
hand-off. On ``3a62f4f`` the worst FF hold ends are ``u_reduce.square_sum[317]`` and
``[316]``, at +8.0 and +8.4 ps.

Hold buffers
------------

``make hold-buffers HOLD_BUFFERS_DB=build/psv_top/final.odb`` on the layout of
``acb0431``: 454 top-level hold buffers (39.5 um2), of which scan 34, partition pins 8,
input-port registers 5 and other functional 407; the top built at ``c52cf36`` had
1,659 and the third pass 1,922 (``runs/hold_buffers.rst``). On the layout of
``80a37bb``, with the 6.5 ps final margin: 487 (41.9 um2), of which scan 46, partition
pins 10, input-port registers 8 and other functional 423. On the final layout of
``3a62f4f``, with the 8.5 ps margin: 874 (73.7 um2), of which scan 118, partition pins
20, input-port registers 46 and other functional 690.

Release run
-----------

``make release THREADS=8 CPUS=0-9 SIGNOFF_ARGS="-j 10 --record"`` on a clean clone of
``3a62f4f`` with an empty ``build/``: SIGNOFF PASS for ``psv_warp`` (28 checks) and
``psv_top`` (29 checks), every own check passed, and the hand-off views were written::

   figures: ... power_mw=346.92 period_ns=1.111 setup_slack_ns=0.008599 hold_slack_ns=0.007955 ...
   SIGNOFF PASS psv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed steps: none
   signoff: 21 passed, 0 failed

The top's final DEF and GDS in that run were byte-equal to the layout that the
timing-only run above judged. DRC with seeds 2 and 3 passed on the layout of
``80a37bb`` (720 of 3,600 windows each, 241,953 stock markers in 16 rules not judged);
a seed-2 run on the final layout was stopped for time in that session.

Repeat of the release run and DRC on other windows of the final layout
---------------------------------------------------------------------

The same command on a clean clone of ``bee3e9a`` (design files as at ``3a62f4f``; only
documents and run records differ), on a new machine with an empty ``build/``: 21 steps
passed, 0 failed, in 74 minutes (partition layout 121 s, partition sign-off 743 s, top
layout 492 s, top sign-off 2,967 s with the DRC run below beside it). Both sign-offs
read the same figures as the release run; the top's final DEF and GDS were byte-equal
to it (SHA-256 ``b909723e34ade189...`` and ``1676de53f0ce4cac...``), and ``make
targets`` (inside the run) read latency 25 cycles, utilization 51.98% and the summed
drop 1.62%.

On that GDS, ``signoff run signoff/psv_top.toml --only drc --seed N -j J --out
build/signoff/psv_top.seedN`` drew two other samples of windows. Both passed, with no
marker beyond the 16 stock rules::

   seed 2 (-j 5):  PASS  drc  3 of 3 items passed, 4326 s
                   note: the deck ran on 720 of the die's 3600 windows; --seed draws others
                   note: 229637 markers lie in 16 rules that stock blocks break too, and are not judged
   seed 3 (-j 9):  PASS  drc  3 of 3 items passed, 2378 s
                   note: the deck ran on 720 of the die's 3600 windows; --seed draws others
                   note: 231485 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table:: Stock markers by rule, counted from each run's ``drc/violations.txt``
   :header-rows: 1

   * - Rule
     - Default draw (release sign-off)
     - Seed 2
     - Seed 3
   * - V4.M5.AUX.2
     - 74,609
     - 73,912
     - 73,779
   * - V5.M6.AUX.2
     - 72,433
     - 71,917
     - 71,555
   * - V2.M3.AUX.2
     - 31,981
     - 31,334
     - 31,149
   * - M1.S.2
     - 14,344
     - 14,165
     - 15,164
   * - LIG.S.4-5
     - 13,328
     - 13,211
     - 14,092
   * - V7.M8.AUX.2
     - 11,846
     - 11,672
     - 11,700
   * - M4.S.5
     - 6,784
     - 6,646
     - 7,087
   * - M5.S.5
     - 5,722
     - 5,736
     - 5,657
   * - V0.S.1
     - 536
     - 493
     - 581
   * - LIG.LISD.S.7
     - 528
     - 400
     - 548
   * - M4.S.3
     - 64
     - 68
     - 72
   * - GATE.S.1
     - 44
     - 44
     - 44
   * - M4.S.4
     - 30
     - 22
     - 28
   * - V1.S.4
     - 16
     - 7
     - 14
   * - M8.S.8
     - 8
     - 8
     - 8
   * - LIG.SDT.S.8
     - 8
     - 2
     - 7
   * - Total
     - 232,281
     - 229,637
     - 231,485

Sign-off judges none of these rules. Each draw checks a fifth of the die (706 of
3,528 windows by default, 720 of 3,600 with a seed), so the three together cover at
most three fifths of it, less their overlaps, which were not counted; the rest of the
die has not been checked for design rules.


Why the flow's fast-corner hold differs from sign-off's at the partitions' input pins
-----------------------------------------------------------------------------------

The flow times both corners in one session, and sign-off one corner at a time. On the
final top, the flow's hold reading at FF had been seen up to 3.8 ps above sign-off's at
paths from input ports to partition pins. ``make hold-sessions THREADS=8`` (new:
``scripts/hold_sessions.tcl`` and ``scripts/hold_sessions_compare.py``) reads the final
database of the repeat run of ``bee3e9a`` with sign-off's FF parasitics and the ``func``
constraints twice, with the fast corner alone and with both corners loaded, and compares
the worst 400 hold endpoints of each clock with sign-off's own table::

   reference core_clk: one corner u_reduce.u_column0.column_square[190]$_DFFE_PP_/CLK; both corners u_reset.u_fabric_to_core.stage1$_DFF_PN0_/CLK
   reference fabric_clk: one corner u_ahb.hrdata[27]$_DFFE_PP_/CLK; both corners u_bridge_fabric.error$_DFFE_PP_/CLK
   worst one corner: 8.001 ps at u_reduce.square_sum[317]$_DFFE_PP_/D
   worst both corners: 8.001 ps at u_reduce.square_sum[317]$_DFFE_PP_/D
   worst sign-off: 7.955 ps at u_reduce.square_sum[317]$_DFFE_PP_/D
   both corners - one corner, endpoints read in both:
     output port      36 endpoints,   33 beyond 0.3 ps, from -8.36 to +0.08 ps
     partition pin     4 endpoints,    4 beyond 0.3 ps, from +2.92 to +2.92 ps
     top register    621 endpoints,    0 beyond 0.3 ps, from +0.00 to +0.03 ps
   one corner - sign-off, endpoints read in both:
     output port      36 endpoints,   35 beyond 0.3 ps, from -12.57 to -0.00 ps
     partition pin    23 endpoints,    0 beyond 0.3 ps, from +0.01 to +0.09 ps
     top register    621 endpoints,   10 beyond 0.3 ps, from -9.07 to +0.06 ps

The cause is the reference register that the port budgets count from. The sign-off
helper picks, for each clock, the register whose arrival is nearest the mean at every
loaded corner. With the fast corner alone it picks a register near the FF mean (the same
one that the hand-off tables name); with both corners loaded it picks one that is near
the mean at neither extreme, here a reset synchronizer's first stage. Input delays then
count from a different early arrival, and the flow read the input-port-to-partition-pin
paths 2.9 ps more optimistic than a fast-only session, which agrees with sign-off to
0.1 ps there and on every core-clock register path. Outputs move the other way (up to
8.4 ps more pessimistic in the flow).

Not changed on this layout: the final hold margin of 8.5 ps covers the 2.9 ps, and
sign-off reads +8.0 ps. A later pass should repair hold at FF in a session with the fast
corner alone, or from the reference register that such a session picks. Not traced: the
fast-only session reads ten ``fabric_clk`` register ends and the AHB-Lite outputs up to
12.6 ps below sign-off; each of them has at least 36 ps of hold slack.
