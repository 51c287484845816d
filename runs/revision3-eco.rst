Revision 3 top: metal-only functional change
============================================

Revision 3 changes the function of revision 2's top with spare cells and
new wires only (``flow/revision3.mk``). The start is revision 2's final top
with its fill (``build/lmu_top_r2/final.odb``, copied as ``revision2.odb``).
No cell moves, changes master or is added or removed. The figures below are
from run top-r3-3: ``make top-r3`` with the flow of a36ddde, on revision 2's
database rebuilt from an empty build folder on 2026-12-24 (its round report
equals release 1.1's: SS setup +15.1 ps, FF hold +5.7 ps). Run top-r3-2 (flow
of 0a1b4c8) made the same edit on the same database and differs only in its
routing obstructions (section "Routing"); where its figures differ, they are
named.

Stages
------

==================  =====================================  ==========
stage               script                                 run time
==================  =====================================  ==========
probe_revision2     ``scripts/revision3_probe.tcl``        73 s
eco                 ``flow/revision3_eco.tcl``             7 s
route               ``flow/revision3_route.sh``, 3 passes  342 s
final               ``flow/revision3_final.tcl``           35 s
gds                 ``flow/stream.py``                     14 s
probe_final         ``scripts/revision3_probe.tcl``        64 s
==================  =====================================  ==========

A pass of the route stage routes the changed nets in a scratch session
(``flow/revision3_route.py``), splices them back
(``flow/revision3_splice.py``) and runs the router's own check on the
spliced database (``flow/revision3_check.tcl``).

Before the spares were chosen
-----------------------------

The probe reads revision 2's database at 869.5 ps with its own parasitics.

=========================  ================  =========
endpoint                   SS setup          FF hold
=========================  ================  =========
north ``result[0]``/D      +112.6 ps         +47.9 ps
north ``result[7]``/D      +124.2 ps         +28.1 ps
south ``result[0]``/D      +133.2 ps         +48.7 ps
south ``result[7]``/D      +154.1 ps         +28.2 ps
node 0 byte bit 0/D        +1,949.3 ps       +81.6 ps
node 0 byte bit 1/D        +1,924.4 ps       +80.6 ps
=========================  ================  =========

The worst slew on the tapped nets was 133.4 ps (the north finalizer's clear
net, 9 pins) against the 320 ps limit.

Synthesis built bit 7 of the next result as ``sign & !clear``, with
``clear`` the zero flag or an underflow, in two forms: ``NOR2(!sign,
clear)`` in the north finalizer and ``AOI211(a, b, !sign, c)`` with
``clear = a & b | c`` in the south one. The ECO script finds the form in
the netlist and checks that no clear input has the sign register in its
fan-in. Revision 3's bit 0 is ``r0 | (clear & !zero)`` and its bit 7 is
``sign & !zero``. Equivalence with the resynthesised RTL is left to
sign-off.

Ring node 0 has no net equal to its read data. Synthesis folded the
register decode into the byte multiplexer, whose read term already carries
``!address[2]``. The patch therefore ORs register 4's value into byte bits 0
and 1 under the AND3 of ``data_byte``, ``frame_hit`` and ``!frame_write``
(found by tracing each AND3's inputs back to these registers), so that
bytes passing node 0 and write frames come back unchanged.

Spares used
-----------

17 spare cells take the change, with 38 nets changed (17 new, 21 that lost
or gained a pin, the tie nets of the used clusters among them).

=======  ====================  ========================  ==================================
patch    gate                  spare                     inputs
=======  ====================  ========================  ==================================
north    underflow_n           spare_skew_2_nand2_1      clear, !zero
north    result0_n             spare_skew_2_inv3_5       r0
north    result0 (to D)        spare_skew_2_nand2_0      result0_n, underflow_n
north    zero                  spare_skew_2_inv1_4       !zero
north    result7 (to D)        spare_skew_2_nor2_3       !sign, zero
south    clear_n               spare_skew_2_aoi21_8      a, b, c
south    result0_n             spare_skew_2_xnor2_11     r0 (B on the tie net)
south    zero                  spare_north_1_inv3_5      !zero
south    result0 (to D)        spare_skew_2_oai21_9      clear_n, zero, result0_n
south    result7 (to D)        spare_skew_2_nor2_2       !sign, zero
ring     low                   spare_ring_1_nand2_0      !address[1], !address[0]
ring     register4             spare_ring_1_nor2_2       low, !address[2]
ring     byte0_n               spare_ring_1_aoi21_8      register4, read_hit, byte bit 0
ring     byte0 (to D)          spare_ring_1_inv1_4       byte0_n
ring     revision_n            spare_ring_1_nand2_1      register4, read_hit
ring     byte1_n               spare_ring_1_inv3_5       byte bit 1
ring     byte1 (to D)          spare_ring_1_oai21_9      byte1_n, tie, revision_n
=======  ====================  ========================  ==================================

Spares are dont_touch, and odb refuses to change their pins
(``ODB-0370 Attempt to disconnect term A of dont_touch instance``). The
script releases each spare and its tie net for the edit and holds them
again after.

Attempts
--------

=====  ===================================  =======  ========  ===================
try    patch and spares                     markers  SS WNS    bit 0 setup N / S
=====  ===================================  =======  ========  ===================
1      bits 1 to 6 ORed, own clusters       0        -59.1 ps  -31.8 / -59.1 ps
2      clear taps, near clusters            0        +14.8 ps  +18.9 / +90.0 ps
3      as 2, north first, XNOR2 inverter    0        +15.2 ps  +38.9 / +75.3 ps
4      as 3, new wires on M2 to M4 only     0 (2)    +15.2 ps  +40.4 / +76.4 ps
5      as 4, routed in checked passes       2 (0)    +15.2 ps  +40.4 / +76.4 ps
6      as 5, keep-out at the marker's box   0 (0)    +15.2 ps  +40.4 / +76.4 ps
=====  ===================================  =======  ========  ===================

The markers column gives the scratch router's count at the end of the last
pass and, in brackets, the count that the router's check found on the
spliced database. Tries 1 to 4 were builds of the first session on
revision 2's database; try 5 is run top-r3-2 and try 6 is run top-r3-3.

Try 1 built bit 0 from ``r[6:0] == 0`` with the D nets of bits 1 to 6 and
took the finalizers' own clusters, 34 to 90 um away. Try 2 tapped the
clear net and took the spares of the neighbouring clusters, the south
finalizer first.

In try 1 the weak drivers of the result bits (AOI221x1 and the like) took
a 35 um wire each to the finalizers' own clusters: the south bit 6 driver
slowed from about 40 to 103 ps (180 ps of slew), and bit 0 went through
three more gates and the wire back. Tapping the clear net, which bit 7
already reads, leaves the result bits alone and puts bit 0 two gates after
it. The skew and column clusters lie 4 to 18 um from both output stages;
the query takes them ahead of the finalizers' own clusters, which are 34 um
and more away.

Try 4 ended with no marker in the scratch session, but sign-off's routing
check found two corner-spacing markers in its database, and try 5 adds the
check below. Try 6 is the build.

Routing
-------

The changed nets are routed in a scratch session read from the patched DEF,
in which every other net is special and its wires are special wires
(32,096 nets, 567,711 shapes). The router can neither rip nor move them.
The routes are copied back entry by entry into the patched database, and
each copied net's shapes are compared with the scratch route's. No
untouched net is rerouted, so no full reroute was needed.

In try 4 the scratch router ended at 0 markers, and sign-off then found two
corner-spacing markers in the final database. One lies between the tapped
net ``_01384_`` (``!address[2]``) and the held net ``_07807_`` on M2, the
other between two new nets, ``_07062_`` and ``revision3_south_zero``, on M3.
Held nets are special in the scratch session, which explains the first
miss. The second lies between two nets that the scratch router routed
itself; why its own markers left it out was not found.

Each pass therefore runs the router's check (``drt::check_drc``) on the
spliced database, where every net is an ordinary routed net again, in
boxes 2 um around the changed nets' wires and pins (two boxes here). A
marker that names a changed net becomes an obstruction on its layer in the
next pass's scratch session. Markers that name no changed net are listed
and left, since they lie in revision 2's wires.

Run top-r3-3's route stage (``build/lmu_top_r3/logs/route.log``; the
router's iteration lines cut to their violation counts):

::

   revision3_route: pass 1
   revision3_route: 32096 nets held as special with 567711 shapes, 38 nets to route
   revision3_route: 0 keep-outs from earlier checks
   [INFO DRT-0199]   Number of violations = 56.   (then 4, 1, 0)
   revision3_check: box 1: Corner Spacing on M2 at (76.5230, 151.5960) - (76.5260, 151.6140), net:_01384_ net:_07807_
   revision3_check: box 2: Corner Spacing on M3 at (261.5220, 133.0370) - (261.5400, 133.0370), net:_07062_ net:revision3_south_zero
   revision3_check: box 2: not a changed net's: Lef58EolKeepOut on M2 at (285.3090, 139.7160) - (285.3180, 139.7340), net:_09445_
   revision3_check: markers on changed nets 2
   revision3_route: pass 2
   revision3_route: keep-out on M2 at 76516 151596 76534 151614
   revision3_route: keep-out on M3 at 261522 133028 261540 133046
   [INFO DRT-0199]   Number of violations = 59.   (then 4, 1, 0)
   revision3_check: box 1 (74.374 148.543 88.728 155.254 um): 0 markers, 0 on changed nets
   revision3_check: box 2: Corner Spacing on M3 at (261.5580, 133.0370) - (261.5760, 133.0370), net:_07062_ net:revision3_south_zero
   revision3_check: markers on changed nets 1
   revision3_route: pass 3
   revision3_route: keep-out on M3 at 261558 133028 261576 133046
   revision3_route: 3 keep-outs from earlier checks
   [INFO DRT-0199]   Number of violations = 59.   (then 4, 1, 0)
   revision3_check: box 2: not a changed net's: Lef58EolKeepOut on M2 at (285.3090, 139.7160) - (285.3180, 139.7340), net:_09445_
   revision3_check: markers on changed nets 0
   revision3_route: pass 3 clean

Pass 2 cleared the M2 marker. The M3 marker between ``_07062_`` and
``revision3_south_zero`` moved one track east, where pass 3's third
keep-out cleared it. Every scratch route of the three passes ended at 0
markers after three iterations, and the final stage found 0 router markers.

The keep-out is the marker's own box, widened to at least one wire width.
Run top-r3-2 made it one pitch wider on each side. On M2 that reached 2 nm
into the access via of ``_01384_`` on the pin of ``_21485_``, which the net
cannot leave, so passes 2 and 3 of its scratch router ended at 2 shorts
against the obstruction after 64 iterations (``revision3: router markers
2``, 2 Short, obstruction and ``_01384_``). The obstructions exist only in
the scratch session, so its spliced database had no such short and its
check of pass 3 found none; its final stage printed the two markers without
failing. The flow of a36ddde fails the route and final stages on any marker
of the scratch router, and run top-r3-3 is its first build in the main build
folder.

Two of the 38 nets hold only their driver (the old bit 7 nets of both
finalizers, whose register D pins moved) and have no wire. The changed
nets' wires total 253 um (M2 107 um, M3 104 um, M4 41 um) with 145 V1, 329
V2 and 67 V3 cuts, and pin-access shapes on M1 (run top-r3-2: 266 um, with
145, 332 and 71 cuts). The antenna check found 0
net violations.

Timing after
------------

=========================  ==============  ==========  ==============  ==========
endpoint                   r2 SS setup     r2 FF hold  r3 SS setup     r3 FF hold
=========================  ==============  ==========  ==============  ==========
north ``result[0]``/D      +112.6 ps       +47.9 ps    +40.4 ps        +40.0 ps
north ``result[7]``/D      +124.2 ps       +28.1 ps    +670.7 ps       +40.3 ps
south ``result[0]``/D      +133.2 ps       +48.7 ps    +76.4 ps        +58.0 ps
south ``result[7]``/D      +154.1 ps       +28.2 ps    +639.7 ps       +33.6 ps
node 0 byte bit 0/D        +1,949.3 ps     +81.6 ps    +1,917.5 ps     +52.4 ps
node 0 byte bit 1/D        +1,924.4 ps     +80.6 ps    +1,897.7 ps     +55.8 ps
whole top                  +15.1 ps        +5.7 ps     +15.2 ps        +5.7 ps
=========================  ==============  ==========  ==============  ==========

The new one-gate path from the sign register to bit 7 holds +40.3 ps
(north) and +33.6 ps (south) at FF. No pin breaks the slew, capacitance or
fanout limits.

The first build of try 4 copied the router's rectangle patches to the
origin: the decoder's rectangle takes output arguments that Python cannot
pass, and the shape comparison skipped rectangles. Sign-off's GDS check
found 82 of them missing from the GDS (``fail gds/wires: 82 wires, vias or
pins of the database are missing from the GDS: on M2 at 0.000 0.000 um``).
The splice now reads the four deltas from the wire's own entries and
compares every entry of each copy with its scratch route; the figures above
are from the rebuild, whose timing is unchanged.

Sign-off
--------

``signoff run signoff/lmu_top_r3.toml -j 8 --record`` on run top-r3-3,
after ``signoff run signoff/lmu_slice_r2.toml`` had passed on the same
build folder (30 checks), ran from 21:35 to 22:40 UTC on 2026-12-24 and
passed (signoff 1.6d; selected lines):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        30 of 30 items passed, 177 s
   PASS  frozen       18 of 18 items passed, 234 s
   PASS  power        4 of 4 items passed, 822 s
   PASS  equiv        6 of 6 items passed, 828 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  lvs          7 of 7 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1317 s
   PASS  drc          3 of 3 items passed, 3869 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
           note: each lmu_slice counts with the 28.96 mW of its own run
   figures: ... power_mw=254.72 period_ns=0.8695 setup_slack_ns=0.015217 hold_slack_ns=0.005668 ...
   SIGNOFF PASS lmu_top_r3: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``--record`` wrote revision 3's 15 rows of runs/signoff.csv, against
which the clean release build's ``record`` check compares. Power is
254.72 mW, as revision 2's, with the slices counted; static IR drop is
1.19% on VDD and 1.30% on VSS against the top's 2%.

The first ``--record`` run, on run top-r3-2, came before the rebuilt
revision 2 slice had its own sign-off: it passed 29 checks and failed
``levels`` alone (``fail lmu_slice: no run of its own has judged this
GDS``), and its power of 23.1 mW left the slices out, so its rows were
not kept.

Not done in this run
--------------------

The bad-input runs of the mask list and of the windows DRC ran on run
top-r3-2, not on run top-r3-3; ``make signoff`` runs both. The windows DRC
first reported 140 new V7 markers, which came from the check's own
placement of markers (the report keeps one sample placement of a via cell,
and the two sides sampled different ones); corrected, it found no new
marker in either window (runs/revision3-flat-timing.rst). The other checks
on revision 3 are in runs/revision3-flat-timing.rst.

top-r3-4: on revision 2 of the top laid out from the mended RTL
---------------------------------------------------------------

``make top-r3`` made the same patch on top-14-r2 (runs/revision2-top.rst),
with the flow of fcab5a9 and an empty revision 3 folder. The ECO script
found its spares by region, kind and distance as before: 17 cells, 5 in
``skew_2`` for the north finalizer, 5 in ``north_1`` for the south one and
7 in ``ring_1`` for node 0's register 4, with 36 nets changed.

The first routing run stopped in pass 1, since the stage fails on any
marker of the scratch router:

.. code-block:: text

   violation type: Short
           srcs: net:_08030_ net:revision3_south_underflow_n
           bbox = (264.1540, 139.0860) - (264.1910, 139.1040) on Layer M2

The output pin of ``spare_north_1_nand2_1`` (Y, 264.10 to 264.31 by 139.08
to 139.26 um) lies under the M2 wire of ``_08030_``, which the scratch
session holds as fixed shapes. With the scratch router's markers made into
keep-outs (a first change), the short moved one track (0.108 um) in pass 2
and onto the clock leaf net ``clknet_leaf_30_u_north_finalizer.gated_clk``
in pass 3, and four passes ended with markers. The committed change frees
the held net instead: a marker of the scratch router or of the check on
the spliced database that names a held signal net puts that net on the
next pass's list, and the splice replaces its revision 2 wire. Supplies
and clock tree nets stay held, and a marker against them still becomes a
keep-out. A second run, which also turned the check's corner-spacing
markers into keep-outs, ended after four passes with 4 router markers
around ``_01386_``; with those nets freed as well, the third run was clean
in three passes:

.. code-block:: text

   pass 1: the router left 1 markers; _08030_ is routed in the next pass
   pass 2: 35 wires copied of 37 changed nets
           markers on changed nets 4 (corner spacing on M2);
           _00404_, _07838_, _08038_ and net10322 are routed in the next pass
   pass 3: 39 wires copied of 41 changed nets; markers on changed nets 0; clean

The route stage took 508 s, and the final stage found no router marker.
``make mask-list-r3`` then read:

.. code-block:: text

   differing layers: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing,
                     35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing
   PASS mask-list: no base layer differs

V4 differs by 2 shapes and M5 by 1. The tapped net ``_01386_`` (one of node
0's address and hit nets) climbed to M5 through a via at (73.068, 151.308)
in revision 2's route, and the ECO removes the whole wire of each net whose
pins change and routes it again on M2 to M4. Sign-off's frozen check, which
holds V4 and every layer above it, fails on that via (section "Sign-off of
top-r3-4"). A route that keeps a tapped net's shapes above M4 would mend it;
it was not made in this run (section "top-r3-6" has it).

Timing of the changed endpoints by ``scripts/revision3_probe.tcl`` at
869.5 ps, before (revision 2) and after:

=========================  =====================  =====================
endpoint                   revision 2, SS / FF    revision 3, SS / FF
=========================  =====================  =====================
north ``result[0]``/D      +106.9 / +50.6 ps      +67.0 / +41.8 ps
north ``result[7]``/D      +128.7 / +30.2 ps      +684.1 / +37.8 ps
south ``result[0]``/D      +78.1 / +43.2 ps       +0.5 / +47.2 ps
south ``result[7]``/D      +84.2 / +46.0 ps       +610.9 / +47.8 ps
node 0 byte bit 0/D        +1,936.6 / +77.8 ps    +1,903.3 / +49.2 ps
node 0 byte bit 1/D        +1,924.0 / +80.6 ps    +1,897.6 / +53.6 ps
=========================  =====================  =====================

The south finalizer's ``result[0]`` keeps only +0.5 ps of setup at SS. Its
spares lie 7 to 15 um from their anchors in ``north_1``, further than the
north finalizer's in ``skew_2``, and the path now runs through two of them.

The windows DRC (``make drc-windows-r3``, the kit's deck on the windows
around the change in both tops, 1,790 s) failed:

.. code-block:: text

   new M1.S.6 at (85.40925,151.25425;85.42875,151.26475)
   new V1.S.4 at (286.938,130.228;286.956,130.25)
   new V1.S.4 at (279.558,138.598;279.576,138.62)
   FAIL drc-windows: 3 new markers (M1.S.6 1, V1.S.4 2)

The first lies among node 0's spares in ``ring_1`` and the second among the
north finalizer's in ``skew_2``. The router and its check on the spliced
database reported none of them, and top-r3-3 had no new marker. Both rules
are among those that stock blocks break and that sign-off's deck reports
without judging (1,798 markers of M1.S.6 and V1.S.4 in its draw of
revision 3's windows). They were listed in signoff/pending and were not
mended in this run (section "top-r3-6" has the mend).

Sign-off of top-r3-4
--------------------

``signoff run signoff/lmu_top_r3.toml -j 5 --record`` (it wrote revision
3's rows of runs/signoff.csv):

.. code-block:: text

   FAIL  frozen       16 of 18 items passed, 117 s
           fail layer/M5: 1 changes: _01386_ (VIA45 gone from 73.068 151.308)
           fail layer/V4: 1 changes: _01386_ (VIA45 gone from 73.068 151.308)
   figures: ... power_mw=254.63 period_ns=0.8695 setup_slack_ns=0.000464 hold_slack_ns=0.012478 ...
   SIGNOFF FAIL lmu_top_r3 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

Every other check passed, equivalence with the patched RTL, the bench (15
of 15), routing and DRC on its draw among them. Setup at SS is +0.5 ps, on
the south finalizer's new bit 0. The pending row for ``frozen`` was written
while this run went on, so the run did not read it.

top-r3-6: a tapped net keeps its wire above M4
-----------------------------------------------

The flow of 4b2fa38 changes two things in revision 3's routing, and run
top-r3-6 is ``make top-r3 top-r3-synth top-r3-picture`` with it on
top-14-r2, from the same revision 2 database as top-r3-4.

- A changed net that only gains pins and whose revision 2 wire reaches
  above M4 keeps that wire (``flow/revision3_eco.tcl`` writes it to
  ``kept_nets.txt``). In the scratch session its old wire and old pins go
  to a held net of their own, and its M2 to M4 segment nearest to the new
  pins becomes a block pin of the net, so that the router routes only a
  stub from the new pins to that segment; the splice writes revision 2's
  wire entries and then the stub's as the net's wire. A net that would
  also lose a pin stops the ECO stage, since its wire above M4 would then
  have to change. The router leaves a routed net's wire alone: a trial
  that only kept the wire and listed the net for routing left its new pin
  unconnected.
- Once the router's own check of the spliced database is clean, the kit's
  deck runs on the new wires' windows against revision 2
  (``scripts/drc_windows.py``; the windows are each routed shape, a kept
  net's stub only, 0.3 um wider on each side and cut into rectangles that
  do not overlap). Each new marker becomes a keep-out of the next pass,
  on V1 for a rule of M1 or V1, since the route draws M1 only as a via's
  enclosure. The router does not know these rules, so its own check
  cannot see them.

Only ``_01386_`` (node 0's ``register_address[2]`` QN, which gains the B
pin of ``spare_ring_1_nor2_2``) is kept:

.. code-block:: text

   revision3: _01386_ keeps its wire, which reaches M5; its new pins spare_ring_1_nor2_2/B are joined by a stub
   revision3: 17 spare cells used, 36 nets changed, 18 wires removed, 1 kept
   revision3_route: kept net _01386_: old wire held as revision3_held_0, the stub joins its M2 segment
                    (83808, 151416) - (84330, 151434) to spare_ring_1_nor2_2/B
   revision3_splice: _01386_: 195 entries, 168 of them revision 2's and 27 of the stub

The route took five passes and 878 s:

.. code-block:: text

   pass 1: the router left 1 marker (Short with clknet_leaf_30_u_north_finalizer.gated_clk on M2): a keep-out
   pass 2: the router left 1 marker (Short with _08030_ on M2): _08030_ is routed in the next pass
   pass 3: 35 wires copied of 37 changed nets; markers on changed nets 2 (corner spacing on M2):
           _08038_ and net10322 are routed in the next pass
   pass 4: the router's check is clean; kit deck on 155 windows, 173.8 um2, 89 s:
             new M1.S.6 at (85.40925,151.25425;85.42875,151.26475)
             new V1.S.4 at (279.558,138.598;279.576,138.62)
           both become keep-outs on V1
   pass 5: 37 wires copied of 39 changed nets; the router's check is clean;
           kit deck on 156 windows, 173.8 um2, 103 s: PASS drc-windows: no new marker in the windows

The two markers of pass 4 are the first two of top-r3-4's three; the third
(V1.S.4 at 286.938, 130.228) did not come back in this route. The final
stage found no router marker and no antenna violation. ``make
mask-list-r3`` reads M1 to M4 and V1 to V3 again, with V4 and M5 held by
every cell ("same cells"):

.. code-block:: text

   differing layers: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing,
                     35/0 V3 drawing, 40/0 M4 drawing
   PASS mask-list: no base layer differs

Run top-r3-5 was the same flow, except that the route script was edited
while the run went on; its passes gave the same markers and keep-outs, but
it was not kept, and top-r3-6 made everything again. On top-r3-5,
``signoff run signoff/lmu_top_r3.toml --only frozen,slack`` passed every
frozen item and failed only on the pending row for M5 and V4, which no
item failed any more (``nothing fails under the pending row ...: remove the
row``); the row was removed, and slack passed 30 of 30 at +1.9 ps.

Timing of the changed endpoints by ``scripts/revision3_probe.tcl`` at
869.5 ps, before (revision 2) and after:

=========================  =====================  =====================
endpoint                   revision 2, SS / FF    revision 3, SS / FF
=========================  =====================  =====================
north ``result[0]``/D      +106.9 / +50.6 ps      +68.2 / +41.8 ps
north ``result[7]``/D      +128.7 / +30.2 ps      +686.0 / +37.0 ps
south ``result[0]``/D      +78.1 / +43.2 ps       +1.9 / +46.9 ps
south ``result[7]``/D      +84.2 / +46.0 ps       +611.1 / +47.5 ps
node 0 byte bit 0/D        +1,936.6 / +77.8 ps    +1,903.7 / +49.2 ps
node 0 byte bit 1/D        +1,924.0 / +80.6 ps    +1,897.3 / +53.8 ps
=========================  =====================  =====================

The south finalizer's ``result[0]`` keeps +1.9 ps of setup at SS, through
two spares of ``north_1`` that lie 7 to 15 um from their anchors, as in
top-r3-4.

The project's own checks of top-r3-6, each by its make target on the main
build folder:

- ``make drc-windows-r3``, the kit's deck on the change's windows of both
  tops (the router check's boxes, 2 windows; node 0's is smaller than
  top-r3-4's, since a kept net's old pins are not boxed), 1,424 s:
  27,398 markers before and after, ``PASS drc-windows: no new marker in
  the windows``. ``make drc-windows-bad`` found its planted M2 rectangle
  (``FAIL drc-windows: 1 new marker (M2.S.1 1)``, then ``PASS
  drc-windows-bad``).
- ``make mask-list-r3``: M1 to M4 and V1 to V3 differ, no base layer (127
  s); ``make mask-list-bad`` found its moved cell on the base layers.
- ``make flat-sta-r3``: 10 of 10 checks; func setup at SS +0.7 ps, on
  ``scan_in[8]`` into slice 4's chain (the south finalizer's bit 0 reads
  +1.9 ps there too), hold +5.9 ps at FF, insertion 415.9 ps, skew
  57.0 ps.
- ``make scan-shift-r3``: 16 of 16 chains, 4,242 shift cycles.
- ``make floorplan-check-r3`` 0 of 8 and ``make measure-r3`` 0 of 18 checks
  failed; 17 spares used, 257 left.
- ``make handoff-r3`` wrote revision 3's 20 views, and ``make
  handoff-sdc-check-r3`` failed 0 of 84 checks.

Sign-off of top-r3-6
--------------------

``signoff run signoff/lmu_top_r3.toml -j 5 --record``, from 18:57 to 20:00
UTC on 2026-12-25 (it wrote revision 3's rows of runs/signoff.csv again:
the setup slack and the wire length moved):

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 122 s
   PASS  slack        30 of 30 items passed, 303 s
   PASS  power        4 of 4 items passed, 627 s
   PASS  lvs          7 of 7 items passed, 632 s
   PASS  bench        15 of 15 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  routing      6 of 6 items passed, 876 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 3261 s
           note: the deck ran on 275 of the die's 1372 windows; --seed draws others
   figures: ... wire_length_um=4.3487e+05 power_mw=254.63 period_ns=0.8695 setup_slack_ns=0.001894 hold_slack_ns=0.012478 ...
   SIGNOFF PASS lmu_top_r3: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS is +1.9 ps, on the south finalizer's new bit 0, and hold at FF
+12.5 ps. Static IR drop is 1.19% on VDD and 1.30% on VSS against the
top's 2%, and power 254.63 mW with the slices counted, as in top-r3-4.

top-r3-7 to top-r3-9: the layout of the RTL of b0f744a
-------------------------------------------------------

Node 0's busy level changed in the RTL of b0f744a, so the top of revisions
1 and 2 was laid out again (top-15, top-15-r2; runs/core-reset-configuration.rst)
and revision 3 was made again on top-15-r2 by ``make top-r3``.

top-r3-7 (flow of b0f744a) routed clean in one pass, but the top's own
probe read -12.6 ps of setup at SS on the south finalizer's ``result[0]``.
The north patch had taken both NAND2s of the skew cluster beside the two
output stages, the south bit 0's NAND2 went to the column cluster 18 um
east, and its inverter to an XNOR2 in the skew cluster, so the path from
the finalizer's own bit 0 ran out to the column cluster and back to a
register that stands one cell away from its driver:

.. code-block:: text

   _25019_/Y (AOI21x1) at 1169.5 ps
   spare_skew_2_xnor2_11/Y      26.8 ps
   spare_columns_4_nand2_1/Y    38.5 ps (3.7 fF of wire in front of it)
   south_result[0]_reg/D        1239.6 ps, slack -12.6 ps

The spare choice was changed in two steps (flow/revision3_eco.tcl):

- top-r3-8: the gates of bit 0's path (``result0_n``, ``result0``) of both
  finalizers take their spares before every other gate, and a gate's
  anchors also count the placed gates that it drives. Both bit 0 paths then
  sat in the skew cluster, but the underflow NAND2s went to clusters 20 and
  25 um away, and the finalizers' ``clear`` term, which arrives as late as
  bit 0 (1134 ps behind a fanout of 9), became the worst path: +4.7 ps
  north, +11.1 ps south. Not kept.
- top-r3-9: an OAI21 with A2 or an AOI21 with B on the cluster's tie net
  stands in for a NAND2, counted 5 um farther as the XNOR2 that stands in
  for an inverter. Both underflow terms then found a stand-in in the skew
  cluster, and all six gates of the two bit 0 paths lie within 3 um of
  each other, 8 um from the registers.

=====================  ======================  =================  ===================
endpoint, SS / FF      revision 2 (top-15-r2)  top-r3-7           top-r3-9
=====================  ======================  =================  ===================
north ``result[0]``/D  +90.7 / +48.2 ps        +31.3 / +44.5 ps   +27.1 / +54.8 ps
north ``result[7]``/D  +104.4 / +28.6 ps       +661.8 / +42.3 ps  +597.5 / +71.2 ps
south ``result[0]``/D  +92.9 / +42.1 ps        -12.6 / +45.6 ps   +27.6 / +36.3 ps
south ``result[7]``/D  +109.1 / +25.5 ps       +654.4 / +46.3 ps  +678.4 / +35.4 ps
node 0 byte bit 0/D    +1,909.7 / +78.1 ps     not kept           +1,876.7 / +53.0 ps
node 0 byte bit 1/D    +1,906.0 / +80.4 ps     not kept           +1,878.7 / +57.5 ps
=====================  ======================  =================  ===================

top-r3-9 uses 17 spares, as before, and changes 36 nets; no net kept a wire
above M4. Its route took 4 passes: pass 1 left one marker that freed a held
net, pass 2's check freed another, pass 3 was clean for the router but the
kit's deck found one new M1.S.6 marker beside the skew cluster, which became
a V1 keep-out, and pass 4 was clean.

top-r3-10: the layout of the RTL of 1ce9653
-------------------------------------------

Commit 1ce9653 adds one flip-flop to node 0 (the busy level's filter,
specification "Configuration crossing"), so revisions 1 and 2 of the top
were laid out again (top-16 and top-16-r2) and revision 3 made on top-16-r2
with the flow as it was. The spare choice found the same clusters as on
top-15-r2: 17 spares, 36 changed nets, 19 wires removed, none kept.

The route stage stopped in its second pass. Pass 1's check found markers
beside five held nets, two of them with bus-bit names
(``u_north_finalizer.g_count\[0\].count\[102\]`` and
``g_column\[1\].u_column_node.delay_data\[1\]\[2\]``).
flow/revision3_check.tcl read the report's source list as a Tcl list, which
dropped the escapes, and the next pass found no net of that name in the DEF
(``revision3_route: changed nets not in the DEF``). With the escapes kept
(commit 6c57c7b), pass 3 freed ``net10427``, which reaches pin
``wgt_data[98]`` of ``u_slice_1`` above M4, and global routing on M2 to M4
stopped (``GRT-0029 Pin u_slice_1/wgt_data[98] does not have geometries
below the max routing layer``, then ``DRT-0626 Guide loading failed``). A
net to a slice's pin or a port now stays held, like a clock or supply net,
and its marker becomes a keep-out. flow/revision3_keepouts.py, which frees
nets from the scratch router's own markers, stripped the escapes on purpose
and would have failed the same way; it keeps them now, and
tests/cases/revision3_keepouts.py has a bus-bit case that fails on the old
script.

With both changes the route took 3 passes. Pass 1 freed five held nets,
pass 2's check found one marker on a changed net beside ``net10427``, which
became an M3 keep-out, and pass 3 was clean for the router and the kit's
deck.

=====================  ======================  ===================
endpoint, SS / FF      revision 2 (top-16-r2)  top-r3-10
=====================  ======================  ===================
north ``result[0]``/D  +104.6 / +44.9 ps       +31.5 / +54.1 ps
north ``result[7]``/D  +110.5 / +29.0 ps       +615.5 / +57.4 ps
south ``result[0]``/D  +101.0 / +43.1 ps       +44.9 / +38.9 ps
south ``result[7]``/D  +101.2 / +44.4 ps       +638.8 / +47.1 ps
node 0 byte bit 0/D    +1,953.1 / +79.8 ps     +1,917.9 / +51.5 ps
node 0 byte bit 1/D    +1,903.1 / +86.8 ps     +1,866.9 / +56.8 ps
=====================  ======================  ===================

The pictures ``runs/pictures/lmu_top_r3_routed.png``,
``lmu_top_r3_output_stages.png`` and ``lmu_top_r3_node0.png`` are from this
run. The second shows the changed nets of both output stages, and the last
node 0's spares.

.. image:: pictures/lmu_top_r3_output_stages.png
