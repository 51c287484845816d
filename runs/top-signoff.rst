Top sign-off
============

``signoff run signoff/lmu_top.toml --record`` ran on the routed top-3 (on
slice-6's views), with every group and both modes. It took an hour, most of it in the DRC deck (3,592 s over 275 of the
die's 1,372 windows, as sign-off draws them).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 68 s
   FAIL  crossings    1 of 2 items passed, 102 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 150 s
   FAIL  electrical   7 of 13 items passed, 150 s
   FAIL  slack        21 of 30 items passed, 151 s
   PASS  corners      11 of 11 items passed, 154 s
   PASS  macros       7 of 7 items passed, 280 s
   PASS  bench        13 of 13 items passed, 425 s
   PASS  constrained  19 of 19 items passed, 460 s
   FAIL  clocks       11 of 16 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 479 s
   FAIL  gatesim      0 of 18 items passed, 480 s
   PASS  sdc          21 of 21 items passed, 485 s
   PASS  coverage     3 of 3 items passed, 493 s
   FAIL  equiv        5 of 6 items passed, 499 s
   ERROR power        0 of 1 items passed, 532 s
   ERROR ir           0 of 1 items passed, 532 s
   FAIL  rtl          4 of 6 items passed, 741 s
   PASS  routing      6 of 6 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  lvs          7 of 7 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 3592 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lmu_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, power, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

What failed, and why
--------------------

Crossings were not yet listed. The run's drafts gave the configuration
handshake (four synchronisers), the held configuration word (qualified by
the synchronised request), the two reset synchronisers and the reset pins
of the slices, whose own synchronisers the slice's sign-off judges. With
those entries ``--only crossings`` passes (2 of 2).

Timing misses come from three causes:

- The top's chains end inside the slices. The last slice flip-flop of a
  chain drives ``scan_out`` from the far slices, up to 320 um from the
  north-edge pins, and misses the half-period output budget in ``func`` by
  up to 80.5 ps. The same stitching rewires the slices' ``scan_in`` pins,
  which the equivalence checks see as changed macro inputs: an
  ``[[inserted]]`` entry names only ports. Threading each slice chain first
  and the top's share after it keeps the slice pins on the ports and ends
  every chain on a top flip-flop in the spine.
- Hold was met at global routing (+9.9 ps) and not after extraction: the
  first flip-flop after each ``scan_in`` port is clocked up to 80 ps after
  the mean, so its input hold misses by 18.7 ps, and 74 scan paths miss by
  up to 14.7 ps at FF. No repair runs after detailed routing, which is also
  why 210 pins break the 320 ps slew limit at SS.
- The ring clock reaches 16 pins with a 349 ps slew at TT; the cause has not
  been read yet.

Gate-level simulation failed at time 0 in every run: the slice's two RTL
assertions (``one_lane_done``, ``no_write_on_read``) checked the state
before the first reset, which starts arbitrary in this check. They are now
checked only while the reset pin is released too. With that RTL,
``--only gatesim`` on the same netlists passes 18 of 18.

``power`` and ``ir`` could not run: the configuration still added the SRAM's
3.5 mW at the top, where the SRAMs are inside the slices. Without it,
``--only power,ir``, with each bump of the accelerator's array modelled as
its 16 um pad (``signoff/lmu_top.bumps.toml``, written by
``scripts/bump_sources.tcl``), gave:

.. code-block:: text

   PASS  power        4 of 4 items passed, 250 s
           note: each lmu_slice counts with the 28.13 mW of its own run
   PASS  ir           2 of 2 items passed, 769 s
           note: static, with ideal supplies: VDD at the 440 points of power.sources; VSS at the 480 points of power.sources

The drop is 1.26% (8.8 mV) of the top's 2% share at 246.5 mW, 225 mW of it
in the slices. With the slice's own 0.46% the unit drops 1.72% of the 3%
limit, which confirms the split of design-review finding R3.

``rtl`` also found two flip-flops that synthesis left unnamed (``act_ready``
and ``wgt_ready``), so they have no partner in the RTL.

Own scripts on top-3
--------------------

=====================================  ===================================
check                                  result
=====================================  ===================================
flat timing, func SS                   setup -105.9 ps (4 endpoints), hold -36.8 ps (8)
flat timing, func FF                   setup +52.2 ps, hold -15.0 ps (131)
flat timing, shift SS / FF             hold -31.9 ps (7) / -8.3 ps (49)
insertion delay, flat SS               498.7 ps (limit 595)
skew, flat SS                          104.2 ps over 32,399 sinks (limit 100)
SLVT share                             0% at both levels
placed cells                           267,626, 1.164 times 230,000
floorplan check on the routed top      8 of 8
scan shift, final netlists             16 of 16 chains, 4,380 shift cycles (Verilator)
=====================================  ===================================

Every miss stands in signoff/pending.

top-6: sign-off in ``make signoff`` on d7a5174
----------------------------------------------

``signoff run signoff/lmu_top.toml -j 6`` ran on top-6 (on slice-9's
views) inside ``make signoff``, in 2,481 s, most of it in the DRC deck.

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 88 s
   OPEN  electrical   11 of 13 items passed, 237 s
   PASS  crossings    8 of 8 items passed, 237 s
   FAIL  slack        29 of 32 items passed, 238 s
   FAIL  clocks       14 of 17 items passed, 407 s
   FAIL  rtl          6 of 8 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  power        4 of 4 items passed, 594 s
   PASS  gatesim      18 of 18 items passed, 752 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 1409 s
   PASS  drc          3 of 3 items passed, 2476 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       11 of 16 items passed, 0 s
   SIGNOFF FAIL lmu_top (not signed off): 23 passed; failed: equiv, rtl, slack, clocks, levels, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

What failed, item by item:

.. code-block:: text

   slack:setup/func/SS   -0.0104 ns, scan_in[8] to u_slice_4/scan_in[0]; 1 of 11932 endpoints
   clocks:slew/func/TT   60.205 ps (at most 60), u_south_finalizer.drain_valid_reg/CLK; 2 of 4971 pins
   clocks:slew/shift/TT  the same two pins
   electrical:slew/*     8 pins over; worst _21934_/A 0.3404 ns (at most 0.32)   [open]
   equiv, rtl, slack, clocks, levels: "nothing fails under the pending row ...: remove the row"
       for equiv:macros, rtl:macros, rtl:registers, slack:output_setup, slack:hold,
       clocks:port_skew and levels
   record: top-3's figures (setup -80.5 ps, hold -18.7 ps, cell area 4,159.5 um2,
       160 excepted endpoints) and no power_mw in runs/signoff.csv

So every class of top-3's misses that sign-off judges passed on top-6 except
three small misses: one setup endpoint by 10.4 ps, two clock pins by
0.2 ps of slew at TT and 8 data pins over the slew limit. Hold passed at
every corner (+13.1 ps at FF), the output budgets, port skew (18.8 ps, limit
45.5), the scan equivalence of the slice pins, the register names and
``levels`` (slice-9 signed off). The pending rows of the items that passed
are removed; the clock leaf that caused the slew miss spans 101 um with a
BUFx4 and now takes a BUFx8 (flow/top_cts.tcl).

Flat timing of top-6 (``scripts/flat_sta.tcl``, both levels linked):

=====================  ===========================  ==========================
mode, corner           setup                        hold
=====================  ===========================  ==========================
func SS                -40.6 ps (6 endpoints,       +32.2 ps
                       scan_in into the slices)
func FF                +144.9 ps                    +12.5 ps
shift SS               +4,110.7 ps                  -116.5 ps (56 endpoints)
shift FF               +4,344.7 ps                  -84.7 ps (56 endpoints)
=====================  ===========================  ==========================

Insertion 416.9 ps (limit 595) and skew 53.4 ps over 32,395 sinks and 24
SRAMs (limit 100) at SS; 1.3 ps between the slices' clk pins (plan 20).
The 56 hold endpoints in ``shift`` are the slices' own functional
crossings (``u_sat_status`` request and flag synchronisers), which the
slice's shift SDC excepts by name and the top's does not reach. With the
same exceptions applied under every slice, shift SS on top-6 read hold
+33.7 ps and no failing check (scripts/flat_sta.tcl, one session).

top-8: SIGNOFF PASS lmu_top
---------------------------

``signoff run signoff/lmu_top.toml -j 6`` ran on top-8 (on slice-9's
views) inside ``make signoff`` on ba777cc, in about 2,500 s:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  crossings    8 of 8 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 199 s
   PASS  slack        30 of 30 items passed, 200 s
   PASS  corners      11 of 11 items passed, 202 s
   PASS  power        4 of 4 items passed, 279 s
   PASS  macros       7 of 7 items passed, 281 s
   PASS  clocks       16 of 16 items passed, 299 s
   PASS  constrained  19 of 19 items passed, 299 s
   PASS  exceptions   3 of 3 items passed, 299 s
   PASS  sdc          21 of 21 items passed, 300 s
   PASS  bench        13 of 13 items passed, 320 s
   PASS  rtl          6 of 6 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  lvs          7 of 7 items passed, 421 s
   PASS  ir           2 of 2 items passed, 563 s
   PASS  routing      6 of 6 items passed, 570 s
   PASS  gatesim      18 of 18 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 1367 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lane_products_per_cycle=4 bench_result_latency_cycles=16 synth_cells=22114 die_area_um2=1.3153e+05 core_area_um2=1.2991e+05 cell_area_um2=4291.4 wire_length_um=4.2821e+05 power_mw=246.91 ...
   SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +21.8 ps at SS (``u_reset_sync.released_reg`` into the sequencer's
credit input), hold +7.1 ps at FF (the SDC's 8 ps of hold uncertainty
included), no pin over the slew limit, clock slew at most 49.0 ps at TT,
port skew 19.5 ps (limit 45.5), clock latency 386.3 ps and skew 52.6 ps at
SS, 246.9 mW with each slice at its own 28.13 mW, static drop 1.26%.
Sign-off's DRC found no violation and LVS passed. The router's own last
round in the ECO's incremental pass had kept 134 markers
(runs/top-route.rst); none of them is a violation of the deck or a short
or open that LVS sees. The worst five paths of each corner are in
runs/paths/lmu_top_func.txt and runs/paths/lmu_top_shift.txt
(``scripts/worst_paths.py build/signoff/lmu_top 5 MODE``).

The record figures (``runs/signoff.csv``) were written from top-8's own
database by ``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
while this run went on, after the slice's sign-off of the same run had
finished (the power figure counts the slices' own report); the run's
``record`` check then compared its figures with them.

Flat timing of top-8 (``scripts/flat_sta.tcl``, ``make flat-sta`` in the
same ``make signoff``), both levels linked:

=====================  ===================  ==================
mode, corner           setup                hold
=====================  ===================  ==================
func SS                +16.0 ps             +27.6 ps
func FF                +154.4 ps            +7.1 ps
shift SS               +4,098.0 ps          +27.6 ps
shift FF               +4,340.9 ps          +7.1 ps
=====================  ===================  ==================

Insertion 411.0 ps (limit 595) and skew 48.3 ps over 32,395 sinks and 24
SRAMs (limit 100) at SS; at TT 317.2 ps and 37.6 ps, at FF 264.6 ps and
37.3 ps. The slices' ``clk`` pins lie 1.3 to 1.8 ps apart (plan 20), the
top's 4,891 sinks within 19.5 to 21.7 ps of the slices' mean (plan 30),
and each slice's own skew is 29.8 to 46.8 ps (plan 40, the slice's own
figure with its 3 SRAMs). flat_sta: 0 of 10 checks failed.
