Run records
===========

One row per run that decided something. Slack is in ps at the slow corner
(SS) in ``func`` with 909 ps, 27.3 ps setup uncertainty and 5% derate, from
the flow's own report after the stage named; for the routed runs the hold
figure is sign-off's worst over all corners where sign-off ran, and the
flow's at SS otherwise. Runs up to placement have ideal clocks. Overflow is
global routing's where it ran, and the placer's routability estimate before.
DRC is the router's count. Utilization is the floorplan figure (the
specification's) and, after the slash, the placed or routed one.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area um2
     - cells
     - utilization %
     - record
   * - slice-1
     - lmu_slice, 8 lanes, Kogge-Stone, ABC 720 ps
     - placement
     - -148
     - not kept
     - not kept
     - not kept
     - not run
     - 8,109
     - 53,974 synthesized
     - 51.9 / 57.1
     - slice-placement.rst
   * - slice-2
     - lmu_slice, 6 lanes, eight four-way sums, Kogge-Stone, ABC 720 ps
     - placement
     - -44.3
     - -5,191
     - +31.1
     - not kept
     - not run
     - 6,114
     - 50,535
     - 51.9 / 53.5
     - slice-placement.rst
   * - slice-3
     - lmu_slice, same RTL, ABC 550 ps
     - placement
     - +5.9
     - 0
     - +31.7
     - not kept
     - not run
     - 6,014
     - 48,897
     - 51.8 / 52.5
     - slice-placement.rst
   * - slice-4
     - lmu_slice, slot sums, Brent-Kung, ABC 550 ps
     - placement
     - +43.5
     - 0
     - +31.0
     - 0 (placer)
     - not run
     - 3,792
     - 28,083
     - 51.8 / 52.1
     - slice-placement.rst
   * - slice-5
     - lmu_slice, slice-4 with signals held to M2 to M6
     - placement
     - +37.8
     - 0
     - +30.9
     - 228 tiles (0.63%, placer)
     - not run
     - 3,789
     - 28,035
     - 51.8 / 52.0
     - slice-placement.rst
   * - top-1
     - lmu_top, slice by a stand-in LEF of the planned size
     - placement
     - +10.5
     - 0
     - not kept
     - not kept
     - not run
     - not kept
     - 21,569 synthesized
     - not measured
     - top-placement.rst
   * - top-2a
     - lmu_top, slice by its placed abstract, stock net weights
     - placement
     - -32.4
     - -206
     - not kept
     - not kept
     - not run
     - 3,631
     - 23,507
     - not measured
     - top-placement.rst
   * - top-2
     - lmu_top, timing-driven net weights raised
     - placement
     - +11.6
     - 0
     - not kept
     - not kept
     - not run
     - 3,643
     - 23,643
     - not measured
     - top-placement.rst
   * - slice-6
     - lmu_slice, slice-5 netlist, stitched, clock tree cts-4, routed
     - GDS
     - +11.4
     - 0
     - +4.2 (FF)
     - 0
     - 1
     - 4,006
     - 29,938
     - 51.8 / 53.9
     - slice-clock-tree.rst, slice-route.rst, slice-signoff.rst
   * - slice-7
     - lmu_slice, slice-6 with stacked SRAMs 0.48 um apart
     - GDS
     - +18.5
     - 0
     - +19.7 (SS)
     - 0
     - 0
     - 3,997
     - 29,882
     - 51.8 / 53.8
     - slice-route.rst
   * - top-3
     - lmu_top, finalizer input register, on slice-6, routed
     - GDS
     - -80.5
     - -154
     - -18.7 (SS), -14.7 (FF)
     - 0
     - 0
     - 4,160
     - 28,122
     - not measured
     - top-route.rst, top-signoff.rst
   * - top-3s
     - lmu_top, top-3's netlist, sequencer registers held at the west pins
     - placement
     - +10.3 (``act_ready_reg``)
     - -434
     - not timed
     - not run
     - not run
     - not kept
     - not kept
     - not measured
     - top-sequencer-placement.rst
   * - top-3c
     - lmu_top, top-3's stitched netlist, clock trees built from the floorplan
     - clock tree, global route
     - -152.9 (``scan_out``)
     - not kept
     - +10.0
     - 0
     - not run
     - not kept
     - not kept
     - not measured
     - top-clock-tree.rst
   * - slice-8
     - lmu_slice, shift SDC timing the chain passages, no FSM extraction,
       routed ECO stage; SIGNOFF PASS
     - GDS
     - +16.1
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 4,064
     - 30,723
     - 51.8 / 54.4
     - slice-route.rst, slice-signoff.rst
   * - top-4
     - lmu_top on slice-8, new scan order, clock trees and sequencer
       placement; stopped in detailed routing
     - detailed route
     - -18.2 (global route)
     - -18.2
     - +15.0 (SS, global route)
     - 0
     - 17 (stopped)
     - not kept
     - not kept
     - not measured
     - top-route.rst
   * - slice-8-r2
     - lmu_slice revision 2 at 869.5 ps, round 1: 158 SLVT swaps on
       slice-8; SIGNOFF PASS
     - GDS
     - +20.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 4,064
     - 30,723
     - 51.8 / 54.4
     - revision2-slice.rst
   * - top-4b
     - lmu_top, top-4 from the clock tree with the spine rule doubling
       spacing only; stopped early in detailed routing
     - global route
     - -21.9
     - -22
     - +15.0 (SS)
     - 0
     - not reached
     - not kept
     - not kept
     - not measured
     - top-route.rst
   * - top-4c
     - lmu_top, top-4's placement with scan_in repeaters every 80 um
     - global route
     - +6.9
     - 0
     - +15.0 (SS)
     - 0
     - not run
     - not kept
     - not kept
     - not measured
     - top-route.rst
   * - slice-9
     - lmu_slice, slice-8's flow with the ECO stage reading the parasitics
       before the SDC and a larger hold margin; built by ``make signoff``
       on 35604be; SIGNOFF PASS
     - GDS
     - +16.1
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - not kept
     - 30,734
     - 51.8 / 54.4
     - slice-signoff.rst
   * - slice-9-r2
     - lmu_slice revision 2 at 869.5 ps, round 1: 158 SLVT swaps on
       slice-9; SIGNOFF PASS
     - GDS
     - +20.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - not kept
     - 30,734
     - 51.8 / 54.4
     - revision2-slice.rst
   * - top-5
     - lmu_top on slice-9, top-4c's flow, built by ``make signoff`` on
       35604be; lost with its machine in the routed ECO stage
     - routed ECO
     - -8.4 (routed, extracted)
     - -8.4
     - +6.3 (FF, routed)
     - 0
     - 0 (route), ECO not finished
     - not kept
     - not kept
     - not measured
     - top-route.rst
   * - slice-9 (rebuilt)
     - lmu_slice, rebuilt by ``make signoff`` on d7a5174 from an empty
       build folder: every figure as slice-9; SIGNOFF PASS, and
       SIGNOFF PASS lmu_slice_r2
     - GDS
     - +16.1
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,064
     - 30,734
     - 51.8 / 54.4
     - top-route.rst
   * - top-6
     - lmu_top on slice-9, ``make signoff`` on d7a5174; routed ECO left
       161 router markers; SIGNOFF FAIL (setup -10.4, 2 clock pins 0.2 ps
       over at TT, 8 slew pins, pending rows that passed)
     - routed ECO
     - -10.4 (sign-off)
     - -10.4
     - +13.1 (FF)
     - 0
     - 161 (ECO)
     - 4,271
     - 29,940
     - not measured / 76.4
     - top-route.rst, top-signoff.rst
   * - top-7
     - lmu_top on slice-9: SLVT ``scan_in`` wires, BUFx8 wide clock
       leaves, routed ECO in one pass with a full reroute; ``make
       signoff`` on 53fde3e; SIGNOFF FAIL (setup -3.0 on ``act_valid``,
       18 slew pins); revision 2 round 1 +15.2 at 869.5
     - routed ECO
     - -3.0 (sign-off)
     - -4.8
     - +9.5 (FF)
     - 0
     - 0 (ECO)
     - not kept
     - 30,035
     - not measured / 76.4
     - top-route.rst, revision2-top.rst
   * - top-8
     - top-7 with a second, incremental routed ECO pass (repair SDC
       10 ps tighter); ``make signoff`` on ba777cc
     - routed ECO
     - +21.8 (sign-off)
     - 0
     - +7.1 (FF, flow)
     - 0
     - 134 (ECO)
     - 4,291
     - 30,143
     - not measured / 76.4
     - top-route.rst, top-signoff.rst
   * - top-8-r2
     - lmu_top revision 2 at 869.5 ps on top-8, round 1: 28 swaps
       (0.09%); sign-off passed all but ``record``; flat setup -3.2 on two
       ``scan_in`` paths
     - GDS
     - +15.2 (sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off DRC)
     - 4,291
     - 30,143
     - not measured / 76.4
     - revision2-top.rst
   * - slice-9-r2, round 2
     - lmu_slice revision 2: round 1 and 6 LVT swaps on the buffers
       behind ``scan_in`` (164 changes, 0.53%); SIGNOFF PASS
       lmu_slice_r2; flat timing of revision 2 0 of 10 failed
       (+15.2 at SS, c0ddd61)
     - GDS
     - +20.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 4,065
     - 30,734
     - 51.8 / 54.4
     - revision2-slice.rst
   * - top-8-r2 (round 2 slices)
     - lmu_top revision 2 rebuilt on the round 2 slice views: the same
       28 swaps; SIGNOFF PASS lmu_top_r2 (30 checks)
     - GDS
     - +15.2 (sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off DRC)
     - 4,291
     - 30,143
     - not measured / 76.4
     - revision2-top.rst
   * - trial-1
     - both levels of slice-6 and top-3 timed at 869.6 ps
       (``scripts/trial_timing.tcl``): 329 slice cells (1.10%) and 438 top
       cells (1.56%) on failing paths or hold endpoints
     - routed, timing only
     - -125.6 (top, flat), -28.0 (slice)
     - -2,300.7 (top, flat)
     - -15.0 (FF, flat)
     - not run
     - not run
     - not measured
     - 29,938 (slice), 28,122 (top)
     - not measured
     - trial-1150mhz.rst
   * - trial-2
     - both levels of slice-9 and top-8 (ba777cc) timed at 869.6 ps:
       276 slice cells (0.90%) and 149 top cells (0.49%) on failing paths
     - routed, timing only
     - -20.6 (top, flat), -23.3 (slice)
     - -1,206.6 (top, flat)
     - +7.1 (FF, flat)
     - not run
     - not run
     - not measured
     - 30,734 (slice), 30,143 (top)
     - not measured
     - trial-1150mhz.rst
   * - release-1.0
     - both levels and both revisions, ``make signoff`` on 31ad24d from an
       empty build folder in a fresh clone: 20 of 20 steps passed;
       SIGNOFF PASS lmu_slice, lmu_slice_r2, lmu_top, lmu_top_r2; flat
       timing 0 of 10 failed for each revision
     - GDS
     - +21.8 (top, sign-off); +15.2 (top r2)
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off DRC)
     - 4,291 (top)
     - 30,143 (top), 30,734 (slice)
     - not measured / 76.4
     - release-1.0.rst
   * - release-1.0, repeat
     - ``make signoff`` on 3716de9 in a fresh clone, empty build folder:
       20 of 20 steps passed, the same verdicts and figures as on 31ad24d
     - GDS
     - +21.8 (top, sign-off); +15.2 (top r2)
     - 0
     - +7.1 (FF)
     - 0
     - 0 (sign-off DRC)
     - 4,291 (top)
     - 30,143 (top), 30,734 (slice)
     - not measured / 76.4
     - release-1.0.rst
   * - slice-10
     - lmu_slice with 20 spare clusters (release 1.1's flow at da98182);
       the spare gates' supply pins were left open; SIGNOFF FAIL (grid, ir)
     - GDS
     - +21.0
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 4,101
     - 31,098
     - 51.8 / 54.8
     - spares.rst
   * - slice-11
     - slice-10 again from its place stage, with the spares' supplies
       connected before ``dont_touch``; SIGNOFF PASS (28 checks)
     - GDS
     - +21.0
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 4,101
     - 31,098
     - 51.8 / 54.8
     - spares.rst
   * - slice-11-r2
     - revision 2 on slice-11 at 869.5 ps, rounds 1 and 2 (147 changes,
       0.47%); SIGNOFF PASS (29 checks)
     - GDS
     - +20.1 (869.5 ps)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 4,101
     - 31,098
     - 51.8 / 54.8
     - revision2-slice.rst
   * - top-9
     - lmu_top of da98182 on slice-10: slew margin at global route, no
       builder rule on clock leaves; stopped in the second ECO pass with 47
       markers that the incremental router kept
     - ECO, second pass
     - +7.2 (first pass, rerouted)
     - 0
     - +12.0 (FF, first pass)
     - 0
     - 47 (stopped)
     - not kept
     - not kept
     - not measured
     - top-route.rst
   * - top-10
     - lmu_top on slice-11, both ECO passes routing the whole design again;
       its global and detailed routes repeat top-9's exactly; not finished
     - detailed route
     - +6.1 (global route)
     - 0
     - +14.7 (global route)
     - 0
     - 0
     - not measured
     - not measured
     - not measured
     - top-route.rst
   * - slice-12
     - release 1.1 flow from an empty folder on bcbd5ff, a new machine;
       repeats slice-11 to the last figure; SIGNOFF PASS (29 checks)
     - GDS
     - +21.0
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 4,101
     - 31,098
     - 51.8 / 54.8
     - slice-signoff.rst
   * - top-11
     - lmu_top on slice-12, both ECO passes routing the whole design
       again: 0 markers after every route; one pin over the slew limit, a
       resized spare flip-flop and -16.4 ps of flat setup on ``scan_in[8]``
     - GDS
     - +6.7 (second pass, sign-off SDC)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - not kept
     - 30,892
     - not measured
     - top-route.rst
   * - top-12
     - top-11 with the spare flip-flops ``dont_touch`` after the tree;
       hold repair stopped with RSZ-3009
     - clock tree
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not kept
     - not kept
     - not measured
     - top-route.rst
   * - slice-13
     - slice-12 with faster flavours behind the ``scan_in`` pins (6
       swaps); SIGNOFF PASS (28 checks, ``--record``)
     - GDS
     - +21.0
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 4,101
     - 31,098
     - 51.8 / 54.8
     - slice-signoff.rst
   * - slice-13-r2
     - revision 2 on slice-13 at 869.5 ps (142 changes, 0.46%); SIGNOFF
       PASS (29 checks, ``--record``)
     - GDS
     - +20.1 (869.5 ps)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 4,101
     - 31,098
     - 51.8 / 54.8
     - revision2-slice.rst
   * - top-13
     - lmu_top on slice-13 with the third routed pass (flavour swaps for
       slew); 0 markers after every route; SIGNOFF PASS (29 checks,
       ``--record``); flat timing 10 of 10
     - GDS
     - +16.0
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 4,374
     - 30,963
     - not measured
     - top-route.rst
   * - top-13-r2
     - revision 2 on top-13 at 869.5 ps (20 swaps, 0.06%); SIGNOFF PASS
       (30 checks, ``--record``); flat timing 10 of 10
     - GDS
     - +15.2 (869.5 ps)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 4,374
     - 30,963
     - not measured
     - revision2-top.rst
   * - top-r3-1
     - revision 3 on revision 2's top-13 database: 17 spares, 38 nets
       routed on M2 to M4 in a scratch session and spliced back; sign-off
       routing failed on 2 corner-spacing markers that the scratch router
       had not reported
     - GDS
     - +15.2 (869.5 ps)
     - 0
     - +5.7 (FF)
     - 0
     - 0 (2 at sign-off)
     - 4,374
     - 30,963
     - not measured
     - revision3-eco.rst
   * - top-r3-2
     - as top-r3-1, routed in passes checked by the router's own check on
       the spliced database (3 passes), on revision 2 rebuilt from an empty
       build; sign-off 29 passed, ``levels`` failed (slice's own run not
       yet made); flat timing 10 of 10; mask list M1 to M4, V1 to V3
     - GDS
     - +15.2 (869.5 ps)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 4,374
     - 30,963
     - not measured
     - revision3-eco.rst, revision3-flat-timing.rst
   * - top-r3-3
     - as top-r3-2 with keep-outs at the marker's own box (flow of
       a36ddde): 3 passes, every scratch route at 0 markers; SIGNOFF PASS
       (30 checks, ``--record``, 254.72 mW); flat timing 10 of 10; mask
       list M1 to M4, V1 to V3
     - GDS
     - +15.2 (869.5 ps)
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 4,374
     - 30,963
     - not measured
     - revision3-eco.rst, revision3-flat-timing.rst

   * - top-14
     - lmu_top from the mended RTL of 44dfee8 on slice-13 (rebuilt, same
       figures); the flavour-swap pass stopped on a slice-driven drain net
       at 320.97 ps, mended by a third routed pass that reroutes only its
       own changes (flow of 64f4f08); SIGNOFF PASS (29 checks,
       ``--record``); flat timing 10 of 10
     - GDS
     - +16.0
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 4,376
     - 30,856
     - not measured
     - top-route.rst, core-reset-configuration.rst
   * - top-14-r2
     - revision 2 on top-14 at 869.5 ps (90 swaps, 0.29%); SIGNOFF PASS
       (30 checks, ``--record``); flat timing 10 of 10, setup +0.4 ps
     - GDS
     - +15.1 (869.5 ps)
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 4,376
     - 30,856
     - not measured
     - revision2-top.rst
   * - top-r3-4
     - revision 3 on top-14-r2 (flow of fcab5a9): 17 spares, held nets
       that a marker names routed too, clean in 3 passes; mask list M1 to
       M5, V1 to V4; SIGNOFF FAIL (29 passed, ``frozen`` failed on one
       M4 to M5 via); windows DRC 3 new markers; flat timing 10 of 10
     - GDS
     - +0.5 (869.5 ps)
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 4,376
     - 30,856
     - not measured
     - revision3-eco.rst
   * - top-r3-5
     - as top-r3-6, but the route script was edited while the run went on;
       ``signoff run --only frozen,slack``: frozen items all passed, slack
       30 of 30; not kept
     - GDS
     - +1.9 (869.5 ps)
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 4,376
     - 30,856
     - not measured
     - revision3-eco.rst
   * - top-r3-6
     - revision 3 on top-14-r2 (flow of 4b2fa38): the tapped net that
       reached M5 keeps its wire and gains a stub, and the kit's deck
       checks the new wires in each pass (2 new markers in pass 4, made
       keep-outs; clean in pass 5); mask list M1 to M4, V1 to V3; SIGNOFF
       PASS (30 checks, ``--record``); windows DRC no new marker; flat
       timing 10 of 10
     - GDS
     - +1.9 (869.5 ps)
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 4,376
     - 30,856
     - not measured
     - revision3-eco.rst
   * - top-15
     - lmu_top from the RTL of b0f744a (node 0's busy level) on slice-13;
       the third routed pass found no pin over the slew limit; SIGNOFF
       PASS (30 checks); flat timing 10 of 10
     - GDS
     - +18.1
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 4,380
     - 30,926
     - not measured
     - core-reset-configuration.rst
   * - top-15-r2
     - revision 2 on top-15 at 869.5 ps (120 swaps, 0.39%); SIGNOFF
       PASS (30 checks, ``--record``); flat timing 10 of 10, setup +7.1 ps
     - GDS
     - +15.1 (869.5 ps)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 4,380
     - 30,926
     - not measured
     - revision2-top.rst, core-reset-configuration.rst
   * - top-r3-7
     - revision 3 on top-15-r2 (flow of b0f744a): route clean in one
       pass, but the south finalizer's bit 0 at -12.6 ps at the top's
       probe (its gates in two clusters 18 um apart); not signed off, not
       kept
     - GDS
     - -12.6 (869.5 ps, probe)
     - not run
     - +42.3 (FF, probe)
     - 0
     - 0
     - 4,380
     - 30,926
     - not measured
     - revision3-eco.rst
   * - top-r3-8
     - as top-r3-7 with bit 0's gates placed first; the underflow NAND2s
       20 and 25 um away, probe +4.7 ps north and +11.1 ps south; not
       signed off, not kept
     - GDS
     - +4.7 (869.5 ps, probe)
     - not run
     - +37.2 (FF, probe)
     - 0
     - 0
     - 4,380
     - 30,926
     - not measured
     - revision3-eco.rst
   * - top-r3-9
     - as top-r3-8 with OAI21 and AOI21 stand-ins for NAND2 (flow of
       b93d696): all six bit 0 gates in the skew cluster, route clean in 4
       passes (one kit-deck marker made a keep-out); mask list M1 to M4,
       V1 to V3; SIGNOFF PASS (30 checks, ``--record``); windows DRC no
       new marker; flat timing 10 of 10
     - GDS
     - +15.1 (869.5 ps)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 4,380
     - 30,926
     - not measured
     - revision3-eco.rst

   * - top-16
     - lmu_top from the RTL of 1ce9653 (node 0's busy level with its
       two-edge filter) on slice-13; SIGNOFF PASS (29 checks) in the
       release run on 6c57c7b; flat timing 10 of 10
     - GDS
     - +14.8
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 4,374
     - 31,039
     - not measured
     - core-reset-configuration.rst, release-1.2.rst
   * - top-16-r2
     - revision 2 on top-16 at 869.5 ps (73 swaps, 0.24%); SIGNOFF PASS
       (30 checks) in the release run; flat timing 10 of 10, setup +1.6 ps
       (``scan_in[9]`` into slice 4's chain)
     - GDS
     - +13.4 (869.5 ps)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 4,374
     - 31,039
     - not measured
     - revision2-top.rst, release-1.2.rst
   * - top-r3-10
     - revision 3 on top-16-r2 (flow of 6c57c7b): the same 17 spares,
       route clean in 3 passes after the bus-bit and slice-pin fixes;
       SIGNOFF PASS (30 checks) in the release run; flat timing 10 of
       10, setup +0.6 ps
     - GDS
     - +15.1 (869.5 ps)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 4,374
     - 31,039
     - not measured
     - revision3-eco.rst, release-1.2.rst

Records of measurements and probes on the databases above, with no run of
the flow of their own:

- synthesis-size.rst: the first synthesis of the full-size RTL at 8 and 6
  lanes, which set ``LANES`` to 6.
- shift-crossings.rst: the chain passages between ``clk`` and ``ring_clk`` in
  ``shift`` (finding F1), on slice-6 and top-3, and at SS and FF on the
  release databases.
- slice-ff-view.rst: the slice's FF timing view of slice-6, read against
  flat timing.
- size-by-unit.rst: placed cells by unit on slice-6 and top-3, and on the
  release databases.
- handoff-sdc.rst: the hand-off SDC files in literal commands, read alone in
  OpenSTA against the project's own timing, on the slice's final database
  and the top's routed one.
