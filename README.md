# Modena-PSV

Modena-PSV is the plane-sweep warp and variance-volume unit of a multi-view depth
accelerator. Eight copies of one partition, `psv_warp`, each warp one view's feature
map onto the reference view for every depth plane. The top, `psv_top`, issues the
pixels, reduces the eight warped values of each channel to an exact variance and
streams one 16-channel voxel per cycle. It is built on ASAP7 with RVT and LVT cells
only, at 0.9 GHz at the SS corner (0.63 V, 100 C).

![psv_top layout](doc/psv_top_layout.png)

The picture is the routed top (710.2 by 484.9 um) with its notch at the northeast
corner, the eight partitions in rows of three, three and two, and the hub strip between
rows 0 and 1; the top's M6 and M7 wires cross the partitions, and each column's scan
chains run straight down to the south edge. The routed partition alone is in
`doc/psv_warp_layout.png`.

## Status

The partition is signed off again on its new outline: **SIGNOFF PASS** in both modes at
the SS, TT and FF corners, decks included, at 51.98% routed utilization (52% within half
a point) and 32,270 um2 of die, inside the 33,000 um2 goal. Its hold buffers were cut at
their causes from 5,641 to 1,646 (`runs/hold_buffers.rst`): the scan chains are ordered
by clock arrival once the tree is built, and hold repair pads only the ends that miss.

The top is **not signed off** on the taller partition. Its fourth layout pass (built at
`df4f7e5`, 710.2 by 498.4 um, 353,982 um2 inside the 362,000 um2 goal) failed its full
sign-off run on equivalence of 42 reduction registers, the gate-level runs, power and
IR that follow from it, and an output port without a buffer. Both causes are fixed in
the flow (a chain's end moved with a repeater that also drove logic, and `vox_valid`
unbuffered), and the rebuilt clock stage passes equivalence. The rebuilt top (commit
`c52cf36`) misses setup in the flow by 248 ps on `feat6_ready`, from `u_warp6`'s
`feat_ready` through eight repeaters and an AND gate to the notch, so it was not put
through sign-off. The third pass's top (built at `b37204d`) was the last one signed
off, on the old partition. `signoff/pending` lists what is open. Release 1.0 (`make
release`) has not been run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.111 ns | partition: setup +9.6 ps, hold +3.9 ps (FF); top (third pass, old partition): setup +18.3 ps, hold +4.3 ps (FF) | partition sign-off at `df4f7e5`; top sign-off of the third pass |
| Sustained output at 16 lanes | at least 0.75 voxel per cycle | 0.939 (32,705 cycles for 30,720 voxels) | testbench `workload` |
| Issue to voxel latency | at most 32 cycles | 25 | `make latency` |
| Partition size | about 28,000 cells | 25,443 cells at 16 lanes (20,652 at 8) | synthesis |
| Top's own logic | about 18,000 cells | 22,938 cells, synthesized with a 200 ps setup margin | synthesis |
| Partition utilization | 52% routed, within half a point | 51.98% routed | partition sign-off at `df4f7e5` |
| Static IR drop | 2.5% per rail: 1.0% partition, 1.5% top | partition 0.35%; top 1.35% VDD, 1.44% VSS; sum 1.78% | both sign-off runs, `make targets` |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both levels clean (the top on 706 of its 3,528 windows, the partition on 65 of 322) | both sign-off runs |
| SLVT instances | none in any netlist, DEF or GDS | 0 in both levels' synthesized and final netlists, final DEFs and GDS | `scripts/count_slvt.py` |
| Plain channels | at most 12 um | 11.88 um; hub strip 47.79 um | `make psv_top-check-floorplan` |
| Scan | chains of at most 300 flops, every chain shifts | partition 24 chains, top 216 chains (52,830 flops) shift on the final netlists | `make scan-shift` |
| Testbench | every run passes, mutants caught, 90% coverage | 12 of 12 runs; 30 of 30 and 20 of 20 mutants; lines 99.4%, branches 99.3% | `signoff run --only bench,coverage,mutants` |

Partition figures are from its sign-off run on the layout built at commit `df4f7e5`
(RTL of `50a49f9`). Top figures are from the sign-off runs of the third pass's final
layout, built at commit `b37204d` around the older, shorter partition; other rows of the
table (IR, DRC, scan, Vt mix) are from those runs too and were not measured again on the
new partition at the top. The RTL is frozen at `50a49f9`. The SRAM model has a typical view only, so every
timing figure that involves it is an estimate.

Vt mix of the routed netlists (`scripts/vt_mix.py`): partition 42.0% LVT and 58.0%
RVT of 34,646 cells; top 48.9% LVT and 51.1% RVT of 35,840. Flops, clock buffers,
taps and fill are LVT.

## Building and testing

You need the sign-off command `signoff` (version 1.6d) on the path, and the tools
listed in `tools/README.rst`: the four design tools for synthesis, place and route,
simulation and equivalence, and the open tools (OpenROAD, Yosys, Verilator, KLayout).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, testbench, coverage and mutants at the top; synthesis, placement, floorplan and scan checks of the partition; SLVT counts; the scan shift, reset and latency checks; equivalence of the placed netlist; early sign-off of both levels |
| `make signoff` | rebuilds both levels from a clean checkout to GDS and runs the sign-off command on each, with the project's own checks |
| `make release` | `make signoff`, then every hand-off view in `build/handoff/` (not yet run end to end) |
| `make handoff` | the hand-off views from the current builds and the last sign-off runs |
| `make hold-buffers` | hold buffers of a layout by class (`HOLD_BUFFERS_DB`) |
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
