# Modena-PSV

Modena-PSV is the plane-sweep warp and variance-volume unit of a multi-view depth
accelerator. Eight copies of one partition, `psv_warp`, each warp one view's feature
map onto the reference view for every depth plane. The top, `psv_top`, issues the
pixels, reduces the eight warped values of each channel to an exact variance and
streams one 16-channel voxel per cycle. It is built on ASAP7 with RVT and LVT cells
only, at 0.9 GHz at the SS corner (0.63 V, 100 C).

![psv_top layout](doc/psv_top_layout.png)

The picture is the final routed top (710.2 by 498.4 um, release 1.2, layout of the
release run of `b021942`), the dark squares being its 45 spare groups,
with its notch at the northeast corner, the eight partitions in rows of three, three and
two, and the hub strip between rows 0 and 1; the top's M6 and M7 wires cross the
partitions, and each column's scan chains run straight down to the south edge. The
routed partition alone (same run, its 39 spare groups in white) is in
`doc/psv_warp_layout.png`. Release 1.2.1 changes metal only, on one group in each
partition and two at the top, and looks the same at this scale.

## Release 1.2.1

**Change request ECO-1 is made in metal only at both levels and signed off.**
Release 1.2.1 takes release 1.2's final databases and makes ECO-1 (`doc/interface.rst`,
section Changes in release 1.2.1) on their placed spare cells: the ID version
0x02, the ERROR flag FSTATUS.ERR with its interrupt enable IRQ_ENABLE[1], and a CLAMPS
word that counts since its last write and holds at 0xFFFF. Base layers, placement,
pins and outline are release 1.2's at both levels. The RTL, model and testbench
changes are patches under `eco/`, which make applies to a copy (`build/eco1/source`),
so `rtl/`, `tb/` and `tests/cases/` stay as locked. `make signoff` and `make release`
build release 1.2, then ECO-1, and sign off both; `ECO1=0` stops at release 1.2.

- Release commit `fc11338`. Run: `make release THREADS=8 CPUS=0-9 SIGNOFF_ARGS="-j 12
  --record"` on a clean clone beside the project's folder, with an empty `build/`, 159
  minutes in all. Release 1.2 took 77 minutes to its top's sign-off verdict (partition
  layout 280 s, partition sign-off 1,172 s, top layout 1,189 s, top sign-off 1,959 s).
  ECO-1's benches ran beside the top's layout (2.5 minutes), and its count (346 s and
  335 s for the failing case), the partition's ECO (47 s) and its sign-off (1,808 s on
  four cores) beside the top's sign-off. Then came the top's ECO (130 s), its sign-off
  (2,296 s), ECO-1's own checks (31 minutes, 23 of them the top's layer-by-layer GDS
  comparison) and the hand-off (78 s). Its last lines:

      signoff: handoff-manifest passed in 1 s
      signoff: failed steps: none
      signoff: 46 passed, 0 failed

  with `SIGNOFF PASS psv_warp: 28 passed` and `SIGNOFF PASS psv_top: 29 passed` for
  release 1.2, and `SIGNOFF PASS psv_warp: 30 passed` and `SIGNOFF PASS psv_top: 30
  passed` for ECO-1 (`signoff/psv_warp_eco1.toml` and `signoff/psv_top_eco1.toml`,
  frozen and equiv included), all in both modes at SS, TT and FF with decks, lock
  included, and `--record` on the foreground runs. Every own check passed at both
  releases, and every hand-off view of release 1.2.1 was written (44 files with the
  manifest).
- Release 1.2's sign-off figures, hold buffers, flat timing, spare-cell figures and
  targets in this run are the same as in its release run of `b021942`.
- After the run, on its databases: `make eco1-compare-warp eco1-compare-top` (every
  endpoint before and after ECO-1) failed as listed under Open, and `make flat-timing`
  with the `FLAT_*` settings pointed at ECO-1's netlists and wires passed (partitions'
  register paths at FF +8.5 ps in both modes).
- `.ci/run` on a clean clone with an empty HOME: 22 passed, 0 failed, on `fc11338`
  (676 s beside the first start of this release run), on `b3e23a8` (490 s beside two
  DRC runs) and on `51c45f1` (360 s on an idle machine), which corrects the interface,
  specification and integration notes in words only; later commits change documents
  only.
- The top's DRC with seeds 2 and 3 passed on ECO-1's final top of the release run
  (`signoff run signoff/psv_top_eco1.toml --only drc --seed N -j 5`, each with its own
  `--out`, 720 of 3,600 windows each, 4,191 and 4,196 s side by side, no marker beyond
  the 17 stock rules).
- `signoff/pending` holds seven rows: the two of release 1.1 and three of release 1.2,
  with this run's figures, and two of release 1.2.1 (other paths' slack at each level).

| Figure | Release 1.1 | Release 1.2 | Release 1.2.1 | Met |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, partition 28 and top 29 checks | the same | SIGNOFF PASS with the ECO configurations, partition 30 and top 30 checks, frozen base layers, placement, pins and outline kept | yes |
| Function | locked bench passes | the same | patched bench 12 of 12 on the patched RTL (own target and sign-off's `bench`) and on both ECO netlists (sign-off's `gatesim`, 24 of 24 at each level); the locked bench fails only on the three items; `extremes` clamps view 0 over two strips; CLAMPS hold in the unit bench; 25 of 25 mutants killed | yes |
| Spare cells, partition | none | 39 groups, 624 cells, 2.01% of 31,111; every logic cell within 21.9 um (median 6.8 um) | 6 gates of `spare_36` used (6.2 to 19.0 um from the logic they join), 618 free | yes |
| Spare cells, top | none | 45 groups, 720 cells, 1.93% of 37,402; every logic cell within 18.8 um (median 9.6 um) | 21 cells used, 14 of `spare_42` (both `hclk` flops) and 7 of `spare_41` (0.6 to 19.8 um from the logic they join, median 3.6 um), 699 free; no item short of a cell | yes |
| Spare flops clocked and in chains, at most 300 a chain | none | 78 and 90 in chains of up to 245 and 283 | unchanged chains; scan shift passes through all 24 and 216 chains of the ECO netlists | yes |
| Masks | n/a | n/a | partition M2 to M5 and V1 to V4, 18 nets rerouted; top M2 to M7 and V1 to V6, 49 nets rerouted; no cell added, removed, resized or moved | yes |
| Slack of ECO-1's new paths | n/a | n/a | partition setup at SS +122.1 ps, hold at FF +70.1 ps; top +372.2 ps and +20.9 ps | yes |
| Other paths, no drop over 1 ps | n/a | n/a | worst setup and hold unchanged at both levels; 964 partition setup ends fell by up to 67.1 ps, and 43 top setup ends and 5 top hold ends by up to 33.9 and 9.4 ps | no, pending |
| Partition routed utilization (52% within half a point) | 51.85% | 52.13%, spares counted | 52.13% | yes |
| Top worst clock slew at TT (at most 54 ps) | 59.3 ps | 41.6 ps | 41.6 ps | yes |
| Partition hold buffers on SRAM pins (at most 409, or the reason) | 722 | 671; cause traced, fix failed port skew | 671 (ECO-1 adds none) | reason given |
| Hand-off SDC, worst reading where sign-off's is positive | top output hold at FF -2.1 ps | none below zero; top output hold at FF +25.1 ps with the credit | none below zero; +25.1 ps (sign-off +33.4 ps) | yes |
| Sign-off setup at SS / hold at FF, partition | +56.0 / +6.9 ps | +56.9 / +7.7 ps | +57.2 / +7.7 ps | yes |
| Sign-off setup at SS / hold at FF, top | +14.6 / +8.9 ps | +17.6 / +7.7 ps | +17.6 / +7.7 ps | setup yes; hold 1.2 ps below release 1.1's, pending |
| Flat timing of the partitions' register paths at FF (at least +5.1 ps) | +8.1 ps | +8.5 ps | +8.5 ps (func and shift) | yes |
| Partition mean arrival at SS (at most 220 ps) | 178.6 ps | 182.5 ps | 182.5 ps (TT 141.1, FF 118.5) | yes |
| Clock power at TT, at least 20% below release 1.0's 4.306 / 4.011 mW | 2.793 / 3.051 mW | 2.891 / 3.308 mW | 2.892 / 3.308 mW | partition yes; top no, pending |
| Partition pins / top mean at SS (pending) | 370.8 to 393.5 / 562.9 ps | 362.9 to 379.9 / 564.0 ps | pins not measured (no clock net changed) / 564.0 ps | no, pending |
| Static IR drop at the top (1.5% per rail), and with the partition's (2.5%) | 1.20% / 1.28% | 1.21% / 1.29%, sum 1.58% | 1.21% / 1.29%, sum 1.58% | yes |
| SLVT, throughput, latency, four-state reset check | 0; 0.9393 voxel per cycle; 25 cycles | the same | 0 SLVT in the ECO netlists, DEFs and GDS; 0.9393; 25 cycles on the patched RTL; four-state reset check passes on both ECO netlists | yes |

Release 1.2.1's figures are from the release run of `fc11338` (sign-off of the ECO
configurations, `make eco1-*` steps and the hand-off tables of that run), with the
per-endpoint comparison and the flat timing of ECO-1 run afterwards on its databases.
Release 1.2's are from its release run of `b021942`, which this run repeated, and
release 1.1's from that of `5c12dad`. `runs/eco1.rst` holds the ECO's steps, the
spares used, masks, sign-off lines and the bench difference.

Closed in release 1.2.1:
- ECO-1's three items at both levels in metal only, on the spares in reach of their
  logic, every other net's wires held (0 of 34,492 and 45,546 held nets moved), signed
  off with frozen base layers at both levels;
- the patched bench, its difference from the locked bench (`runs/eco1.rst`), the
  CLAMPS unit bench and the mutants of the changed lines;
- `make signoff` and `make release` build release 1.2 and then ECO-1, and the
  hand-off views are release 1.2.1's;
- the review items D1 to D8 (`doc/design_review.rst`), each with the run or test that
  covers it.

Open:
- endpoints off ECO-1's new paths lost up to 67.1 ps of setup in the partition (964
  ends, at least +128.6 ps left) and up to 33.9 ps of setup and 9.4 ps of hold at the
  top (43 and 5 ends, at least +218.0 and +13.5 ps left), where no drop over 1 ps is
  asked (pending). The new gates load the register outputs and decode nets that they
  tap, and a trial by hand on an earlier build of the same scripts (not committed),
  which isolated one such input behind a spare inverter, cut the partition's ends
  over 10 ps only from 938 to 707. `make eco1-compare-warp` and
  `eco1-compare-top` stay failing and are not release steps;
- the four-state reset check resolves five AHB registers (state, `reset_seen` and
  `hresp`) on the top's netlist: from all-unknown registers the simulator keeps
  `hresp` unknown in all 266 fabric samples, because the AHB reset's condition reads
  the state that it resets, so the check passes from each of the 32 starts of those
  registers instead;
- the ECO's unit-bench patch compares FSTATUS without ERR in the hub's latency bench,
  since that bench provokes ERROR responses; the patched system bench checks ERR;
- every open item of release 1.2 below (the top's clock power and hold at FF, the
  SRAM hold buffers, the pin and top-mean targets, the DRC windows, the typical-only
  SRAM model). On ECO-1's top the sign-off's own draw and seeds 2 and 3 passed, so
  at least two fifths of its windows stay unchecked;
- the top's layer-by-layer GDS comparison takes 23 minutes on one core and is most of
  ECO-1's own checks' time.

## Release 1.2

**Both levels are signed off with spare cells in their base layers.** Release 1.2
keeps the RTL, function, budgets, outline and release 1.1's clock plan, and adds spare
cells to both levels (`doc/plan.rst`, section Spare cells) with the fixes that the
review of release 1.1 asked for. The flow setting `BASE_PLAN` selects the base layers:
`1p2`, the default, builds release 1.2's, and `1p1` release 1.1's (the partition's
final DEF and the top's placed DEF came out byte-equal to release 1.1's).

- Release commit `c920713` (`b021942` with the hand-off SDC test's fix `aebf56f` and
  documents). Run: `make release THREADS=8 CPUS=0-9 SIGNOFF_ARGS="-j 12 --record"` on
  a clean clone beside the project's folder, with an empty `build/`, 72 minutes
  (partition layout 166 s, partition sign-off 716 s, top layout 1,047 s, top sign-off
  2,173 s, own checks and hand-off about 3 minutes). Its last lines:

      signoff: handoff-manifest passed in 1 s
      signoff: failed steps: none
      signoff: 23 passed, 0 failed

  with `SIGNOFF PASS psv_warp: 28 passed` and `SIGNOFF PASS psv_top: 29 passed` in the
  two sign-off logs (lock and record included; both modes at SS, TT and FF, decks
  included). Every own check passed, the spare check and its failing case included,
  and every hand-off view was written (44 files with the manifest). The partition's
  final DEF and the top's final DEF and GDS are byte-equal to those of the release run
  of `b021942`, whose figures the table gives.
- The release run of `b021942` gave the same verdicts and stopped in the hand-off, at
  the test of the hand-off SDC check: its below-zero case took the top's FF file
  without the credit, which read -2.1 ps on release 1.1 but +3.2 ps here. `aebf56f`
  makes that case one minimum output delay 300 ps tighter.
- Two earlier release runs signed off the same partition (byte-equal final DEF) and
  failed at the top. That of `95419dd` read 380 ps of slew at SS on two scan-enable
  leaves (BUFx3, 54 and 33 pins, limit 320), so `c6b45dd` gives every scan-enable leaf
  of 24 pins or more at least BUFx6f. That of `c6b45dd` read 60.8 ps of clock slew at
  TT behind one unsplit gate (limit 60), so `b021942` splits every gated word over
  20 fF (125 words, against 8 at 24 fF). Every other check of that top run that
  finished had passed, and its DRC was stopped.
- The top's DRC with seeds 2 and 3 passed on the final layout of the release run of `b021942`, which is byte-equal to that of `c920713` (`signoff run signoff/psv_top.toml --only drc --seed N -j 6`, 720 of 3,600 windows each, no marker beyond the 17 stock rules), so three draws cover at most three fifths of the top's windows.
- `.ci/run` on a clean clone with an empty HOME: 22 passed, 0 failed, on `95419dd` (422 s), on `ff268e7` (1,714 s beside the release run) and on `8263900` (692 s beside two DRC runs); later commits change documents only.
- `signoff/pending` holds five rows: the two of release 1.1 with this run's figures,
  and three of release 1.2 (the top's clock power, the top's hold at FF and the
  partition's SRAM hold buffers).

| Figure | Release 1.1 | Release 1.2 | Met |
|---|---|---|---|
| Spare cells, partition | none | 39 groups of 16, 624 cells, 2.01% of 31,111 cells; every logic cell within 21.9 um of a group (median 6.8 um); 3 groups in the config block | yes |
| Spare cells, top | none | 45 groups of 16, 720 cells, 1.93% of 37,402 cells; every logic cell within 18.8 um of a group (median 9.6 um); 2 groups on `hclk` in the AHB block and the bridge's fabric half | yes |
| Spare flops clocked and in chains, at most 300 a chain | none | 78 in the partition's chains (244 or 245 flops), 90 in the top's (core chains 282 or 283, fabric chain 140); scan shift passes through all 24 and 216 chains | yes |
| Partition routed utilization (52% within half a point) | 51.85% | 52.13%, spares counted | yes |
| Top worst clock slew at TT (at most 54 ps) | 59.3 ps | 41.6 ps (words over 20 fF split between two clock gates; clock skew 80.1 ps, port skew 38.5 ps) | yes |
| Partition hold buffers on SRAM pins (at most 409, or the reason) | 722 | 671; the cause is traced and a fix tried, which failed port skew (see below) | reason given |
| Hand-off SDC, worst reading where sign-off's is positive | top output hold at FF -2.1 ps | no reading below zero; top output hold at FF +25.1 ps with the credit (+3.2 ps without it, sign-off +33.4 ps) | yes |
| Sign-off setup at SS / hold at FF, partition | +56.0 / +6.9 ps | +56.9 / +7.7 ps | yes |
| Sign-off setup at SS / hold at FF, top | +14.6 / +8.9 ps | +17.6 / +7.7 ps | setup yes; hold 1.2 ps lower, pending |
| Flat timing of the partitions' register paths at FF (at least +5.1 ps) | +8.1 ps | +8.5 ps (func and shift) | yes |
| Partition mean arrival at SS (at most 220 ps) | 178.6 ps | 182.5 ps (TT 141.1, FF 118.4) | yes |
| Clock power at TT, at least 20% below release 1.0 (partition 4.306, top 4.011 mW) | 2.793 / 3.051 mW | 2.891 mW (-32.9%) / 3.308 mW (-17.5%) | partition yes; top no, pending |
| Partition pins / top mean at SS (pending) | 370.8 to 393.5 / 562.9 ps | 362.9 to 379.9 / 564.0 ps | no, pending |
| Static IR drop at the top (1.5% per rail) | 1.20% / 1.28% | 1.21% / 1.29% | yes |
| SLVT, throughput, latency, channels, every own check | as in release 1.1 | 0 SLVT in both levels' netlists, DEFs and GDS; 0.9393 voxel per cycle; 25 cycles; channels 11.66 and 11.88 um, repeaters only; every own check passed | yes |

Figures are from the release run of `b021942` (sign-off, `make clock-trees`, `make
spare-cells`, `make hold-buffers`, `make flat-timing` and the hand-off tables of that
run). `runs/spare_cells.rst` holds the spares' placement, the count of ECO-1's cells
against the groups in reach, and each fix with its figures before and after.

Closed in release 1.2:
- spare cells at both levels, every flop clocked and in a chain, checked by `make
  spare-cells` (which fails on a partition with ten groups removed);
- the top's clock slew, cut from 59.3 to 41.6 ps at TT at its cause: gated words too
  heavy for the largest clock gate are split between two gates;
- the hand-off SDC's output readings, which now carry each output group's
  reconvergence credit (`doc/integration.rst`);
- the per-net layer command, which the layout scripts now take from the layout
  tool's hook (`tools/layout_hooks.tcl`);
- the review items D1 to D8 (`doc/design_review.rst`), each with the run or test
  that covers it, as far as release 1.2.1 has been built.

Open:
- the top's clock power at TT is 3.308 mW, 17.5% below release 1.0's where 20% is
  asked (pending): the 125 split words add as many clock gates;
- the top's hold at FF is +7.7 ps, 1.2 ps below release 1.1's (pending);
- the partition's SRAM hold buffers are 671 against at most 409 (pending): the SRAMs
  are clocked 30 to 50 ps after the registers that drive them, and the fix that
  moved their gates to the quarters failed port skew (`runs/hold_buffers.rst`);
- the pin and top-mean targets of release 1.1 (pending);
- the partition's input-port hold buffers rose from 449 to 519 with the higher final
  hold margin (8.5 ps);
- each DRC draw checks a fifth of the top's windows, and the three draws on release
  1.2's final layout leave at least two fifths unchecked;
- the SRAM model is typical-only, so every SRAM-dependent figure is an estimate.

## Release 1.1

**Both levels are signed off with release 1.1's shorter clock trees.** Release 1.1
rebuilds both levels' clock trees by plan (`doc/plan.rst`, section Clock trees), with
the RTL, function, budgets and outline goals of release 1.0. The flow setting
`CLOCK_PLAN` selects the trees: `1p1`, the default, builds release 1.1's, and `1p0`
release 1.0's.

- Release commit `5c12dad`. Run: `make release THREADS=8 CPUS=0-9 SIGNOFF_ARGS="-j 10
  --record"` on a clean clone beside the project's folder, with an empty `build/`, 84
  minutes in all (partition layout 203 s, partition sign-off 855 s, top layout 922 s,
  top sign-off 2,879 s, own checks and hand-off about 3 minutes). Its last lines:

      signoff: handoff-manifest passed in 1 s
      signoff: failed steps: none
      signoff: 21 passed, 0 failed

  with `SIGNOFF PASS psv_warp: 28 passed` and `SIGNOFF PASS psv_top: 29 passed` in the
  two sign-off logs (lock and record included; both modes at SS, TT and FF, decks
  included). Every own check passed and every hand-off view was written into
  `build/handoff/` (44 files with the manifest).
- `.ci/run` on a clean clone with an empty HOME: 19 passed, 0 failed, on `5c12dad`
  (about 8 minutes) and on `ab4ef21` (15 minutes beside a DRC run).
- The top's DRC with seeds 2 and 3 on the final layout of that run passed
  (`signoff run signoff/psv_top.toml --only drc --seed N`; 720 of 3,600 windows each,
  2,013 s at `-j 12` and 1,928 s at `-j 14`, no marker beyond the stock rules).
- `signoff/pending` holds two rows, the targets below that three top tree designs
  missed.

| Target of release 1.1 | Release 1.0 | Release 1.1 | Met |
|---|---|---|---|
| Partition mean clock arrival at SS, from its pin (at most 220 ps) | 313.0 ps (TT 236.7, FF 194.6) | 178.6 ps (TT 137.6, FF 115.2) | yes |
| Partition pin arrival at SS from `clk`, all eight (at most 230 ps) | 288.1 to 362.9 ps | 370.8 to 393.5 ps (TT 286.7 to 322.3, FF 237.4 to 286.7) | no, pending |
| Top mean `clk` arrival at SS (at most 450 ps) | 613.2 ps (TT 462.3, FF 377.0) | 562.9 ps (TT 451.3, FF 386.8) | no, pending |
| Clock power at TT, tree cells and clock nets, at least 20% lower | partition 4.306 mW, top 4.011 mW | partition 2.793 mW (-35.1%), top 3.051 mW (-23.9%) | yes |
| Sign-off setup at SS / hold at FF, no lower | partition +9.6 / +3.9 ps, top +8.6 / +8.0 ps | partition +56.0 / +6.9 ps, top +14.6 / +8.9 ps | yes |
| Partitions' register paths in flat timing at FF (at least +5.1 ps) | +5.1 ps | +8.1 ps (func and shift) | yes |
| Partition input-port hold buffers (reported) | 823 buffers; 206 ends, 10,334.6 ps of them, worst -39.1 ps before them | 449 buffers; 204 ends, 6,362.9 ps, worst -28.6 ps before them; 5 ps margin, hold cells and input delay 0 kept | reported |
| Partition routed utilization (52% within half a point) | 51.98% | 51.85%, outline unchanged | yes |
| Static IR drop at the top (1.5% per rail) | 1.24% VDD, 1.33% VSS | 1.20% VDD, 1.28% VSS | yes |
| SLVT, throughput, latency, channels, scan, own checks | as in release 1.0 | unchanged: 0 SLVT, 0.9393 voxel per cycle, 25 cycles, channels and scan as in 1.0, every own check passed | yes |

Figures are from the release run of `5c12dad` (sign-off, `make clock-trees`,
`make input-hold-miss`, `make flat-timing` and the hand-off tables of that run), and
release 1.0's from its release run of `3a62f4f`. `runs/clock_trees.rst` holds every
figure by level and corner, the trials that led here and the causes of each miss.

Closed in release 1.1:
- both levels' new trees: the partition's regional tree with clock gates that drive
  their own flops (446 tree cells, 129.7 um2, against 676 and 172.2), and the top's
  trunk, column taps and H-tree hub (446 cells, 109.2 um2, against 624 and 158.2);
- the top's ECO under `1p1`: registers clocked later to +15 ps of setup, hold repair
  that keeps that setup, short-branch padding, and hold padding of the ends that the
  layout tool's flat timing reads short (plan, section Clock trees);
- the partition's and the top's hold compared in a fast-only session (`make
  hold-sessions`): both levels pass, no end more than 0.3 ps above sign-off;
- the review items C1 to C8 (`doc/design_review.rst`), each with the run that covers it.

Open:
- the pin and top-mean targets (`signoff/pending`): `u_warp6`'s pin is 712 um of wire
  from `clk`, and the hub's registers follow the latest pin plus the partition's own
  179 ps;
- each DRC draw checks a fifth of the top's windows: the release run's own draw and
  seeds 2 and 3 on its final layout leave at least two fifths of release 1.1's top
  unchecked;
- the top's synthesis margin stays (review item C3): a trial without it closed slack
  at sign-off (setup +21.8 ps) but read hold +5.9 ps at FF;
- the hand-off SDC files read the top's output hold at FF at -2.1 ps, where sign-off
  reads +28.9 ps: a number cannot carry the reconvergence credit
  (`doc/integration.rst`);
- the top's worst clock slew at TT is 59.3 ps against the limit of 60 ps, and its
  clock skew 122.6 ps (port skew 37.0 ps, limit 55.6 ps);
- the partition's hold at FF (+6.9 ps) is above release 1.0's +3.9 ps but close to the
  4 to 6 ps by which flat timing can read a block lower; flat timing of the final top
  read its register paths at +8.1 ps;
- the SRAM model is typical-only, so every SRAM-dependent figure is an estimate.

## Release 1.0 status

**Both levels are signed off on the final layout.** `make release` on a clean clone of
commit `3a62f4f` (tag `v1.0`) rebuilt both levels from RTL to GDS, gave **SIGNOFF PASS**
for `psv_warp` (28 checks) and `psv_top` (29 checks), both modes at SS, TT and FF,
decks included, with `--record`, passed every own check and wrote every hand-off view
into `build/handoff/` (43 files). `signoff/pending` is empty.

A repeat of that run on a clean clone of `bee3e9a` (same design files), on a new
machine, gave the same verdicts and figures, 21 of 21 steps, and a byte-equal top DEF
and GDS. On that final layout the top's DRC passed with seeds 2 and 3 as well (720 of
3,600 windows each, no marker beyond the 16 stock rules; `runs/psv_top_fourth_pass.rst`).
The integration notes quote that run's hand-off tables.

## Release 1.0

- Commit `3a62f4f`, tagged `v1.0`. Run: `make release THREADS=8 CPUS=0-9
  SIGNOFF_ARGS="-j 10 --record"` with an empty `build/`, 70 minutes in all (partition
  layout 180 s, partition sign-off about 16 minutes, top layout 489 s, top sign-off
  2,536 s, own checks and hand-off about 3 minutes). Its last lines:

      signoff: handoff-manifest passed in 1 s
      signoff: failed steps: none
      signoff: 21 passed, 0 failed

  with `SIGNOFF PASS psv_warp: 28 passed` and `SIGNOFF PASS psv_top: 29 passed` in the
  two sign-off logs.
- Hand-off views: the top's GDS with the partitions merged, its LEF and Liberty at SS,
  TT and FF; the partition's LEF, GDS and Liberty; final netlists with scan; SPEF of
  every sign-off corner; resolved SDC for both levels, modes and corners; Vt mix, SLVT
  counts, pin, outline, bump, power, clock, scan and throughput tables; a manifest with
  SHA-256 (`doc/integration.rst`).
- Closed: both levels signed off inside the outline goals; partition at 51.98% routed
  utilization; hold buffers cut at their causes (`runs/hold_buffers.rst`).
- Open, not in `signoff/pending` because no locked limit is missed:
  - the partition's hold at FF is +3.9 ps, less than the 4 to 6 ps by which flat
    timing can read a block's hold lower (flat timing of the final top read the
    partitions' register paths at +5.1 ps hold at FF);
  - the hand-off SDC loses the reconvergence credit on output paths (every reading
    positive);
  - the flow times both corners in one session, where the port budgets count from
    another reference register than sign-off's, so it read input-port-to-partition-pin
    hold 2.9 ps optimistic (`make hold-sessions`; the 8.5 ps final margin covers it);
  - the SRAM model is typical-only, so every SRAM-dependent figure is an estimate;
  - each DRC draw checks a fifth of the top's windows, and the three draws run on the
    final layout (default, seeds 2 and 3) leave at least two fifths of it unchecked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns | partition: setup +9.6 ps, hold +3.9 ps (FF); top: setup +8.6 ps, hold +8.0 ps (FF) | release run of `3a62f4f` |
| Sustained output at 16 lanes | at least 0.75 voxel per cycle | 0.9393 (32,705 cycles for 30,720 voxels), RTL and every gate-level run of the top's final netlist | sign-off `bench` and `gatesim` (`throughput.csv`) |
| Issue to voxel latency | at most 32 cycles | 25 | `make latency`, run by `make targets` in the release run |
| Partition size | about 28,000 cells | 25,443 cells at 16 lanes | synthesis in the release run (20,652 at 8 lanes in the first synthesis that set the lane count, plan's Size section) |
| Top's own logic | about 18,000 cells | 22,665 cells, synthesized with a 200 ps setup margin | synthesis |
| Partition utilization | 52% routed, within half a point | 51.98% routed | release run of `3a62f4f` |
| Die area goals | partition at most 33,000 um2, top at most 362,000 um2 | 32,270 um2; 353,982 um2 | sign-off `goals`, release runs |
| Static IR drop | 2.5% per rail: 1.0% partition, 1.5% top | partition 0.29%; top 1.24% VDD, 1.33% VSS with the partitions' power | sign-off `ir` (`build/handoff/power.csv`) |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both levels clean (the top on 706 of 3,528 windows; seeds 2 and 3 on 720 of 3,600 windows each on the final layout, in the repeat run of `bee3e9a`, none beyond the stock rules) | sign-off `drc`, `lvs` |
| SLVT instances | none in any netlist, DEF or GDS | 0 in both levels' synthesized and final netlists, final DEFs and GDS | `scripts/count_slvt.py` |
| Plain channels | at most 12 um, repeaters only | 11.66 um between columns, 11.88 um between rows 1 and 2; hub strip 47.52 um; no logic cell outside the hub strip on the layout of `3a62f4f` | `make psv_top-check-floorplan` |
| Scan | chains of at most 300 flops, every chain shifts | partition 24 chains, top 216 chains shift on the final netlists | `make scan-shift` |
| Testbench | every run passes, mutants caught, 90% coverage | every run passes; 30 of 30 and 20 of 20 mutants; lines 99.36%, branches 99.27% | sign-off `bench`, `coverage`, `mutants` |

Figures are from the release run of `3a62f4f` unless the row names another run. The
layout of `80a37bb` differs from the final one only in where six feature-ready gates and
three other logic cells stand and in the final hold margin (`runs/psv_top_fourth_pass.rst`).
The RTL is frozen at `50a49f9`. The SRAM model has a typical view only, so every timing
figure that involves it is an estimate.

Vt mix of the final netlists (release run, `build/handoff/vt_mix.txt`): top 41.4% RVT
and 58.6% LVT of 42,327 cells; partition 47.2% RVT and 52.8% LVT of 34,396 cells; SLVT 0
in both.

## Building and testing

You need the sign-off command `signoff` (version 1.6d) on the path, and the tools
listed in `tools/README.rst`: the four design tools for synthesis, place and route,
simulation and equivalence, and the open tools (OpenROAD, OpenSTA, Yosys, Verilator, KLayout).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, testbench, coverage and mutants at the top; synthesis, placement, floorplan and scan checks of the partition; SLVT counts; the scan shift, reset and latency checks; equivalence of the placed netlist; early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, then makes ECO-1 on them, and runs the sign-off command on each level before and after the ECO, with the project's own checks |
| `make release` | `make signoff`, then every hand-off view of release 1.2.1 in `build/handoff/` |
| `make handoff` | the hand-off views from the current builds and the last sign-off runs |
| `make hold-buffers` | hold buffers of a layout by class (`HOLD_BUFFERS_DB`) |
| `make hold-sessions` | fast-corner hold of each routed level read with the fast corner alone and with both corners loaded, against sign-off's reading; fails where the fast-only reading is above sign-off's by more than `HOLD_SESSIONS_TOLERANCE` |
| `make clock-trees` | each level's clock arrivals, stages, tree cells, clock power, skew and hold buffers by class (`CLOCK_TREES_BUILD`, `CLOCK_TREES_LEVELS`) |
| `make CLOCK_PLAN=1p0 ...` | any layout target with release 1.0's clock trees; the default `1p1` builds release 1.1's, whose top routed stages also run the open layout tool (`OPEN_ROAD`) for extraction |
| `make BASE_PLAN=1p1 ...` | any layout target with release 1.1's base layers, without spare cells; the default `1p2` builds release 1.2's |
| `make spare-cells` | each level's spare groups, their mix, ties, clocks and chains, their share of the cells and every logic cell's distance to a group; `make test-spare-cells` shows a partition with ten groups removed fail |
| `make eco1-source`, `eco1-synth`, `eco1-count` | ECO-1's patched copy of the RTL, model and testbench, its synthesis, and the count of spare cells per item |
| `make eco1-sim`, `eco1-unit`, `eco1-locked`, `eco1-mutants` | the patched bench and the CLAMPS unit bench on the patched RTL, the locked bench there, and mutants of the changed lines |
| `make eco1-warp`, `eco1-masks-warp`, `eco1-paths-warp` | the partition's metal-only ECO on its final layout, the GDS layers that it changed, and the slack of its new paths; sign it off with `signoff run signoff/psv_warp_eco1.toml --out build/signoff/psv_warp_eco1` |
| `make eco1-top`, `eco1-masks-top`, `eco1-paths-top` | the same for the top, with the partition's ECO-1 views; sign it off with `signoff run signoff/psv_top_eco1.toml --out build/signoff/psv_top_eco1` |
| `make eco1-targets`, `eco1-slvt`, `x-after-reset-netlist` | throughput, latency and drop of ECO-1's sign-off runs, SLVT cells in its netlists and layouts, and the four-state reset check on final netlists (`X_NETLIST_TOP`, `X_NETLIST_WARP`) |
| `make eco1-compare-warp`, `eco1-compare-top` | every endpoint's setup at SS and hold at FF before and after ECO-1, failing where one off the new paths fell by more than 1 ps; not a release step |
| `make ECO1=0 signoff` | release 1.2 alone, without ECO-1 |
| `make input-hold-miss` | hold at FF at the partition's input-port registers with and without their hold buffers' delay, on sign-off's FF wires (`INPUT_HOLD_DB`, `INPUT_HOLD_SPEF`); `make test-input-hold-miss` shows a missing SPEF stop it |
| `make psv_warp-views` | the partition from synthesis to its routed GDS and views |
| `make psv_top-place` | the top from synthesis to placement |
| `make scan-shift`, `make x-after-reset`, `make flat-timing`, `make latency` | the project's own checks |

`build/` holds every result and is never committed.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets and sizes
- `doc/interface.rst`: ports, registers and outcomes, enough to verify from
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `tools/README.rst`: tool versions and which tool runs each step
