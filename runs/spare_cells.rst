Spare cells
===========

Release 1.2 puts spare cells into the base layers of both levels, so that a later
change of function can be made in metal only, and fixes what the review of release
1.1 found: the top's clock slew at its limit, the partition's SRAM hold buffers, the
hand-off SDC's output hold, a layout command that only one tool has, and the
integration notes' figures. Everything that changes the layout sits behind the flow
setting ``BASE_PLAN``. Its value ``1p2`` became the default in ``95419dd``, and
``BASE_PLAN=1p1`` still builds release 1.1: the partition's final DEF and the top's
placed DEF came out byte-equal to release 1.1's (SHA-256 ``a6a5b006...`` and
``4feb0141...``).

"The release run" below is ``make release THREADS=8 CPUS=0-9 SIGNOFF_ARGS="-j 12
--record"`` on a clean clone of ``b021942`` with an empty ``build/`` (see Release
runs). Release 1.1's figures are from its release run of ``5c12dad``.

Groups and where they stand
---------------------------

The mix, the ties and the placement rules are in *Specification*, section Spare
cells. ``flow/common/spares.tcl`` creates the groups after the first global
placement, before the chains are stitched, and the level's placement script gives it
the grids and the register blocks.

Figures from ``make spare-cells`` on the final layouts of the release run:

=============================================== ======================== ========================
Figure                                          ``psv_warp``             ``psv_top``
=============================================== ======================== ========================
Groups on the grid                              36 (10 by 3 over the     41 (21 by 2 along the hub
                                                band, 2 down each of 4   strip, 1 point given way)
                                                channels, 2 points given
                                                way)
Groups in register blocks                       3 in the config block    2 in the AHB block and
                                                                         the bridge's fabric half
                                                                         (``hclk``), 2 among the
                                                                         register block, sequencer
                                                                         and the bridge's core half
Spare cells, share of the level's cells         624, 2.01% of 31,111     720, 1.93% of 37,402
Flops / NAND2 / NOR2 / INV / AOI22 / OAI22 /    78 / 117 / 117 / 117 /   90 / 135 / 135 / 135 /
BUFx2 / TIELO                                   78 / 39 / 39 / 39        90 / 45 / 45 / 45
Logic cells measured                            19,745                   18,347
Distance to a group, median / 99% / worst       6.8 / 17.0 / 21.9 um     9.6 / 17.6 / 18.8 um
Groups inside the register block's box          3 (config)               3 (AHB and bridge, two
                                                                         of them on ``hclk``)
=============================================== ======================== ========================

The top's box of the AHB block and the bridge also holds one of the groups placed for
the register block on ``clk``, since the bridge's core half lies in it.

Every spare flop is clocked from its region's leaf of the built tree, takes
``scan_en`` and sits in a chain. The partition's 24 chains hold 244 or 245 flops (241
or 242 in release 1.1) and the top's 23 core chains 282 or 283, its fabric chain 140
(136). ``make spare-cells`` checks each group's mix, that every gate input and each
flop's D is on the group's tie and every gate output is open, the flops' clock ports,
scan enable and chain pins, the share of the cells, the distance from every logic
cell (all cells but buffers, inverters, ties and physical cells) to the nearest spare
cell, and the groups inside each register block. ``make test-spare-cells`` removes
ten of the partition's groups from its DEF, and the check then fails on 403 logic
cells beyond 25 um (worst 28.1 um) and on a share under 1.5% (release run).

Two things in the flow had to change for the spares. The scan stitch's sweep of idle
repeaters removed the spare ``BUFx2``, whose output is open, and now passes over
``dont_touch`` cells. Repair of tie fan-out at the top leaves the spare ties as they
are, since their loads are ``dont_touch``, and its log says so.

Sign-off's logic checks were first run on the partition's final netlist of the first
spare trial (``--only size,equiv,rtl,structure,crossings``), before the release run:
all five passed with no entry for the spares (review item D4).

Cells that ECO-1 takes, and the groups in reach (D5)
----------------------------------------------------

``make eco1-count`` maps each item of ECO-1 onto the spare mix and checks the
mapping against a synthesis of the patched RTL (*ECO-1*, ``runs/eco1.rst``). On the
release run's netlists:

========================================== ========================= ============= ======================
Item                                       Cells                     Groups needed Groups within 25 um
========================================== ========================= ============= ======================
1, ID version (top)                        none, 4 pins rewired      0             n/a
2, ERR, IRQ_ENABLE[1], ``hirq`` (top)      2 SDFH, 5 NAND2, 5 NOR2,  2             5 of the AHB block's
                                           5 INV, 2 AOI22, 2 OAI22                 cells (1.9 to 22.5
                                                                                   um), 2 with ``hclk``
                                                                                   flops
3, CLAMPS write forwarded (top)            none, 1 pin rewired       0             5 (2.3 to 16.9 um)
3, CLAMPS clear and hold (partition)       2 NAND2, 2 NOR2, 1 INV,   1             6 (9.4 to 22.4 um)
                                           1 OAI22
========================================== ========================= ============= ======================

The count was first made before the base layers were frozen, on a synthesis of
release 1.2's RTL without the partition's view (item 2 then took 20 cells), and
every item fitted the mix at the density above, so neither changed.

Fixes
-----

Top clock slew
  In release 1.1's sign-off every pin above 54 ps at TT sat behind a clock gate that
  drives a whole 32-bit word. The worst, ``clockgate$_97``, drove 32 flops of two
  column sums over 37 um of the hub strip, 31.2 fF, with a 56.9 ps edge at its own
  output from a clean 21.9 ps input. It was already the largest gate (ICGx5). The
  tree sizes the gates from 0.5 fF a flop, and timing repair later upsized 14 of the
  word's flops to SDFHx4 (0.65 fF at CLK). Under ``1p2`` the top's tree splits a
  gated word whose estimated load is over 24 fF between two gates on the same branch,
  after the upper levels are built, so the levels above do not move. At 24 fF eight
  words were split, and the release run of ``c6b45dd`` then read 60.8 ps behind a
  word that the tree had estimated just under 24 fF and that came to 24.0 fF on the
  final places. At 20 fF 125 words are split, and the release run read 41.6 ps at
  TT. The added gates raised the top's clock power to 3.308 mW (release 1.1: 3.051),
  17.5% below release 1.0's where 20% is asked.

Scan enable at the top
  With the spare flops and the split gates, two scan-enable leaves of the top (BUFx3,
  54 and 33 pins) read 380 ps of slew at SS in the release run of ``95419dd`` (limit
  320), where the layout tool's own reading passed them. Before its slew repair the
  top's final stage now gives every scan-enable leaf of 24 pins or more at least
  BUFx6f (51 leaves).

SRAM hold buffers in the partition
  The cause is in *Hold buffers cut at their causes* (``runs/hold_buffers.rst``),
  section SRAM pins under the 1p1 tree: each SRAM's clock gate stands at the macro
  pin below the logic band, so the ``1p1`` tree put it behind a quarter, the
  channel's mouth and a branch, and the SRAMs were clocked 30 ps (FF) and 50 ps (SS)
  after the band registers that drive their inputs. Moving the gates to the
  channels' quarters cut the class to 108 to 133 buffers in two trials, but with the
  spares in place sign-off's clocks check failed port skew (58.5 ps against 55.6 ps),
  and the top built on that partition read +2.1 ps of setup in the flow. Release 1.2
  keeps release 1.1's macro branch. The repair margins that the trial needed (50 ps
  of setup after the tree and on the routes, 8.5 ps in the last hold repair) stay,
  and the release run counted 671 buffers on SRAM pins (722 in release 1.1).

Hand-off SDC output hold
  Each output group's files now carry the smallest early-late spread of the clock
  path that its registers share with the reference register, as a shift of its
  output delays (*Integration notes*, section Reconvergence credit). On release
  1.1's layout the top's output hold at FF read -2.1 ps without it and +20.6 ps with
  it (sign-off +28.9 ps). On release 1.2's it reads +3.2 ps without and +25.1 ps with
  it (sign-off +33.4 ps).

Per-net layer ranges
  The top's placement and tree held some nets to M4 to M7 with a command that only
  the layout tool has. The scripts now call ``net_layer_range``, which takes the
  command from the tool's hook (``tools/layout_hooks.tcl``); without a hook the nets
  keep the signal layers and the stage says so.

Integration notes
  ``doc/integration.rst`` gives the latest release's figures in every section.

Release 1.1 against release 1.2
-------------------------------

=============================================== ======================== ========================
Figure                                          Release 1.1              Release 1.2
=============================================== ======================== ========================
Partition setup at SS / hold at FF (sign-off)   +56.0 / +6.9 ps          +56.9 / +7.7 ps
Top setup at SS / hold at FF (sign-off)         +14.6 / +8.9 ps          +17.6 / +7.7 ps
Flat timing, partitions' registers, FF hold     +8.1 ps                  +8.5 ps
Partition mean clock arrival, SS / TT / FF      178.6 / 137.6 / 115.2 ps 182.5 / 141.1 / 118.4 ps
Top mean clock arrival, SS                      562.9 ps                 564.0 ps
Partition pins from ``clk`` at SS               370.8 to 393.5 ps        362.9 to 379.9 ps
Top worst clock slew at TT                      59.3 ps                  41.6 ps
Top clock skew / port skew                      122.6 / 37.0 ps          80.1 / 38.5 ps
Partition clock skew / port skew                n/a / 42.1 ps            89.8 / 49.3 ps
Clock power at TT, partition / top              2.793 / 3.051 mW         2.891 / 3.308 mW
Top's tree cells                                446                      521, 140.0 um2
Hold buffers, partition: SRAM / input / all     722 / 449 / 1,539        671 / 519 / 1,561
Hold buffers, top                               1,357                    1,087
Partition routed utilization                    51.85%                   52.13%
Static IR drop at the top, VDD / VSS            1.20% / 1.28%            1.21% / 1.29%
Top power on the workload (TT)                  335.15 mW                337.42 mW
Cells, partition / top (placed)                 n/a                      31,111 / 37,402
SLVT, throughput, latency                       0, 0.9393, 25            0, 0.9393, 25
=============================================== ======================== ========================

Release runs
------------

============= ================================================================================
Commit        Outcome
============= ================================================================================
``95419dd``   partition SIGNOFF PASS; the top failed ``electrical`` (scan-enable slew 380 ps
              at SS); stopped
``c6b45dd``   partition SIGNOFF PASS (the same DEF); the top failed ``clocks`` (60.8 ps of
              clock slew at TT); stopped during DRC
``b021942``   SIGNOFF PASS at both levels (28 and 29 checks), every own check passed, then the
              test of the hand-off SDC check failed (its below-zero case passed on this
              layout); 73 minutes
``aebf56f``   that test's case mended; ``make handoff-sdc test-handoff-sdc handoff-tables
              handoff-manifest`` on the build of ``b021942`` passed, 44 files
============= ================================================================================

Each run took the partition to the same final DEF (SHA-256 ``2b0b5124...``). The top's
DRC on the final layout of ``b021942``: the release run's own draw passed (720
windows), and so did seeds 2 and 3 on that layout (720 of 3,600 windows each, no
marker beyond the 17 stock rules, at ``-j 6`` side by side).

What failed or was not checked
------------------------------

- No clean ``make release`` of one commit has passed from end to end for release 1.2.
- The top's clock power at TT misses release 1.1's target (3.308 mW against 3.209),
  the top's hold at FF is 1.2 ps below release 1.1's, and the partition's SRAM hold
  buffers stay above 409 (``signoff/pending``).
- The SRAM gates' move to the quarters is not in the release, so the SRAM clock pins
  still stand 30 to 50 ps after the registers that drive them.
- The spare check measures distance to the nearest spare cell of a group, not to a
  group of the mix that an item needs; the count of ECO-1 covers the items at hand.
- The partition's input-port hold buffers rose from 449 to 519 with the 8.5 ps final
  hold margin, and its clock power from 2.793 to 2.891 mW, with the spare flops and
  the repair margins. Neither was traced further.
- ``make clock-trees`` was run on the release build only for the top's pin and mean
  figures and the tree cells; its partition rows were not read.
