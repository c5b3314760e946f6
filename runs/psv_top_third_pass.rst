psv_top third layout pass
=========================

The third pass took the top from a new power grid and pin plan through placement,
the clock trees, routing, repair on the extracted wires and a scripted ECO, and ended
with a full sign-off run. Each change below answers a failing item of the second pass's
sign-off (``runs/psv_top_second_pass.rst``). You rebuild the top with
``make psv_top-gds``; every stage from placement to the GDS takes a few minutes on 8
threads.

Causes and fixes
----------------

Static drop
  The second pass read 3.75% on VDD and 3.56% on VSS against the top's 1.5%. A run of
  the sign-off's IR step with the partitions' power alone reproduced 3.75%, and its
  currents showed the cause: the analysis takes each partition's current into each of
  its 36 M5 supply pins at the pin's middle, and the nearest M8 strap of the net stood
  5.4 um away along a 0.12 um M5 pin of 3.9 ohm/um. Full via stacks alone gave 3.15%.
  Each partition now has M8 straps of its own (a VDD and VSS pair of 0.8 um straps,
  1 um apart, right over the pins' middle, and 0.6 um straps every 5.4 um), all with
  full via stacks, and M9 is 1.9 um wide at a 6 um pitch, so that each bump covers two or
  three straps of its net. The kit limits M8 and M9 to 2 um and asks 1 um between long
  edges, which sets the pair's spacing. These grid trials were scratch runs of the
  same analysis on the power grid database and are not kept; the figures that count
  are the sign-off's below.

M5 faults at row 0's hub edge
  The core grid's M5 straps now stop 0.54 um short of each partition's pin edge (a halo
  on the partitions' grids), where the router had reached the pins under the straps'
  ends with stubs into the partitions.

Row 2 scan outputs
  They ran 480 um to the middle of the south edge and missed the scan ports' 20% budget
  by 98 ps. Each column's partition scan ports now stand on the south edge right under
  the partitions' scan pins.

Partition clock leads
  The routed tree leads the partitions' clock pins by 70 to 110 ps more than it was
  built for. Restoring all of it left the column sums 130 ps short, none of it the
  feature inputs of ``u_warp0`` 160 ps short. Each pin now gets the delay that levels
  the worst setup slack of its inputs and its outputs, up to the lead that it gained.

Repair on the extracted wires
  Hold buffers that the tree-stage repair had placed for clock arrivals that routing
  then moved stood on column-sum paths that missed setup, at endpoints with 100 to
  170 ps of hold slack at FF (573 of them); they are taken out while each endpoint keeps
  20 ps. The repeater chains that setup repair had strung along the failing paths go
  too, and are built afresh. repair_design on the extracted wires buffered about 1,800
  nets that no limit named, so slew is mended by sizing the drivers of the few nets over
  the limit, and hold repair pads only the ends that miss.

Synthesis margin
  The column sums and totals came out of synthesis as ripple chains of full adders,
  since synthesis does not see the 150 to 300 um from the partitions to the hub. The
  top is now synthesized with 200 ps more setup uncertainty on the core clock (22,938
  cells, up from 21,420), from a synthesis-only SDC.

Tie cells
  One tie cell drove 32 constant square bits over 424 um, whose D pins reached 433 ps of
  slew. Each constant input now gets its own tie cell.

ECO
  On the repaired and extracted layout, a scripted stage buffers the two nets that stay
  over the slew limit behind a full adder, clocks five ``total_square`` registers one or
  two buffers later (each has over 900 ps on the paths that it starts and 60 ps of hold
  at FF), pads the scan inputs that this leaves short of hold, and routes the changed
  nets.

Stage figures
-------------

Setup is at SS, hold at FF, in ps, from the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route, setup WNS / TNS
     - Routed, extracted, setup WNS / TNS
     - Final, setup WNS / TNS
     - Final hold (FF)
   * - Second pass
     - -116.8 / -710
     - -172.5 / -1,690
     - -172.5 / -1,707
     - 7.6
   * - New grid, scan ports, balanced clock leads
     - -41.4 / -1,815
     - -146.6 / -10,446
     - -57.2 / -750
     - 6.2
   * - Synthesis margin
     - -25.2 / -119
     - -3.0 / -3
     - -16.2 / -19
     - 8.8
   * - Tie cells, driver sizing, hold pads where missed, ECO
     - 9.4 / 0
     - -36.0 / -223
     - 4.9 / 0
     - 5.1

The detailed router closes the top with no violation in every run of this pass, in
about six minutes on 12 threads.

Sign-off
--------

A run without the decks on the first layout of this pass (``build/signoff_top_3a``)
passed routing, IR (1.40% on VDD, 1.44% on VSS), electrical and hold, and missed setup
by 39.4 ps on 34 column-sum endpoints::

   pass drop/VDD: 1.4006 % (at most 1.5), 9.8 mV at u_warp0 (117.96, 73.042)
   pass drop/VSS: 1.4357 % (at most 1.5), 10.1 mV at u_warp7 (355.32, 411.617)
   fail setup/func/SS: -0.039381 ns, u_warp2/res_data[446] to u_reduce.u_column2.column_square[333]; 34 of 15088 endpoints miss

A full run with the decks on the layout built at ``5e40993``
(``build/signoff_top_3d``) passed every check but drc, which found 90 markers of one
rule beyond the stock ones::

   fail rule/M6.W.2: 90 of 'Max. vertical width of M6 : 640nm' at (247.80, 72.14) in psv_top, (253.94, 72.14) in psv_top, (247.61, 73.94) in psv_top and 87 more

They sat on the M6 pads of the pair straps' via stacks (ten rows of cuts on 0.8 um
straps, 0.76 um tall). The pair became 0.6 um straps 0.5 um apart with eight rows of
cuts. On the partitions' power alone the grid then read 1.35% and 1.44%; eight rows on
the old pair had read 1.52% and 1.59%.

The full run on the final layout (commit ``b37204d``, with ``--record``) passed every
check; drc, lvs and record failed only because their pending rows were still listed::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row psv_top:drc: remove the row
           note: the deck ran on 706 of the die's 3528 windows; --seed draws others
   figures: setup_slack_ns=0.018331 hold_slack_ns=0.004345 power_mw=349.01 cell_area_um2=5870.3

With the rows removed and the figures recorded, the next full run is the top's
sign-off::

   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS psv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` on a clean clone of ``0845278`` rebuilt the partition and the top
(the top's final DEF byte for byte equal to the one signed off above) and ended::

   signoff: warp-signoff passed in 1012 s
   signoff: top-signoff passed in 3268 s
   signoff: targets FAILED in 16 s
   targets: FAIL warp_utilization: 54.7% routed against 52.0% planned, within 2 points
   signoff: 12 passed, 1 failed

Own checks on the final layout: every one of the 216 scan chains shifts (52,830
flops), flat timing passes in both modes at SS and FF on register paths (setup
+4.9 ps, hold +5.1 ps at FF; port paths are reported and left to the top's sign-off),
the floorplan and scan check passes, and no SLVT cell is in any netlist, DEF or GDS.

Open
----

* The partition's routed utilization is 54.7% against the planned 52%.
* Hold at FF keeps only 4.3 ps at the top, and the flat timing of the partitions'
  own paths was not judged apart from the top's.
* The ECO's later clocks on five ``total_square`` registers rest on setup slack that
  the flow reads about 15 ps more pessimistically than sign-off does.
* The static drop reads 1.35% on VDD and 1.44% on VSS, 0.06% under the top's limit,
  with each partition taken at 40.1 mW.
