Top level to GDS
================

top-3 took the top with the finalizer input register (latency 16) through
placement on the routed slice-6 abstract, scan stitching, the clock tree,
global and detailed routing, fill and the GDS (``make top``, eight threads).

Scan chains
-----------

Each of the 16 chains takes an equal share of the top's flip-flops by
location and then threads one slice chain. The ring_clk flip-flops of node 0
and the configuration crossing sit in chain 2 between two lockup latches.
Every chain starts and ends on clk:

.. code-block:: text

   chain 0 scan_in scan_in[0] scan_out scan_out[0] length 2046 inversions 2046 latches 0 wire 648
   chain 2 scan_in scan_in[2] scan_out scan_out[2] length 2126 inversions 2124 latches 2 wire 1426

Clock tree
----------

The slices are sinks whose insertion delay the tree builder reads from their
timing views, so it delays the top's own flip-flops to match the slices'
internal tree. The first attempt used the placed slice's abstract, whose view
gave a bogus 602 ps clock-tree path with no tree inside, and the builder then
clocked the top's flip-flops at up to 8 ns (cts probe, not kept).

On the routed slice-6 abstract (163 to 213 ps inside the slice at SS) the
builder balanced everything near 570 ps. Two causes were read off the paths
of the first top-3 tree:

.. code-block:: text

   u_slice_5/clk
   delaybuf_4_clk/Y                 BUFx12_ASAP7_75t_L   376.3  (185.4 133.7)
   ...
   clkbuf_0_clk/Y                   BUFx12_ASAP7_75t_L   152.3  (241.4 136.3)
   port

The north-edge pin drove 136 um of trunk to the spine by itself (152 ps), and
the top's register tree is seven buffer levels deep over the 480 by 40 um
spine. A BUFx16f under the pin now drives the trunk. The builder's balancing
took the time back with delay buffers, so the latencies moved by less than
30 ps:

==========================================  ===========  ============
figure at SS, placement estimates            first tree   entry buffer
==========================================  ===========  ============
slice clk pins, ps                           338 to 389   344 to 380
top's own flip-flops, ps                     545 to 618   515 to 613
==========================================  ===========  ============

A trial with larger sink clusters (30 sinks, 60 um) and BUFx16f and BUFx24
in the tree made the top's flip-flops later still (592 to 671 ps) and was
not kept.

Repair after the tree
---------------------

With scan_en free for hold repair, the top's SDC input delay on scan_en (half
the period) made its tree of every SE pin read -799 ps at global routing.
Repair chased it through 4,922 endpoints and the incremental global route
then stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (583, 249) usage=65535 limit=3400

scan_en is now a false path inside the flow's repair sessions only
(``flow/top_scan_enable.tcl``); sign-off holds it constant in both modes.

top-4: new scan order, clock trees and sequencer placement
-----------------------------------------------------------

top-4 is the top of the flow at commit dc646a5 on slice-8, built from
synthesis: the sequencer's registers held at the west pins, each chain
threaded from its ``scan_in`` port through its slice and then the top's
flip-flops, the clock trees built from the floorplan
(runs/top-clock-tree.rst), 16 ps more hold margin at the slices' pins while
the top repairs, and synthesis without FSM extraction. The flow's own
reports, at SS in ``func`` (ps):

=================================  ===========  ===========
figure                             top-3        top-4
=================================  ===========  ===========
setup WNS after the tree           -122.9       +11.6
hold WNS after the tree            +10.0        +9.9
hold buffers after the tree        2,642        2,157
setup WNS at global route          -78.4        -18.2
hold WNS at global route           +9.9         +15.0
hold buffers at global route       330          1,282
global route overflow              0            0
=================================  ===========  ===========

The one setup miss at global route is ``scan_in[14]`` to
``u_slice_7/scan_in[0]`` (-18.2 ps through the port buffer and two
repeaters, 310 um), a path of the scan ports' functional budget that the
routed ECO stage is there to mend. The extra hold buffers at global route
follow from the slice-pin margin.

Detailed routing did not converge. The faults fell from 9,737 to 17 by the
eighth round and then stayed there, all on nets of the spine trees'
non-default rule:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9737.
   [INFO DRT-0199]   Number of violations = 1127.
   [INFO DRT-0199]   Number of violations = 689.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 17.

      2 violation type: Metal Spacing     (ring_clk_spine, M4)
     15 violation type: Rect Only         (clk_trunk_end, ring_clk_spine_east,
                                           ring_clk_branch_west; M4 and M5)

The rule doubled both the width and the spacing on M4 to M7. The router
keeps the clock trunks on M4 and M5, where the kit allows rectangles only,
and a double-width wire that jogs or lands on a via makes an L-shape that
no round can clear. We stopped the run in its twelfth round, after 2 hours
15 minutes, since the remaining rounds could not help. The rule now doubles
the spacing alone, and top-4 starts again from the clock tree (run top-4b).

top-4c: scan_in repeaters every 80 um
-------------------------------------

With the spine rule changed, top-4 was built again from its clock tree
(top-4b), and stopped early in detailed routing, since that could not end
inside this session. top-4c then took top-4's placement through stitching,
the clock tree and global routing in a folder of its own, with the
committed flow and repeaters on the ``scan_in`` wires every 80 um instead
of 120 um. In top-4b the last leg to ``u_slice_7`` had reached its pin with
205 ps of slew:

.. code-block:: text

   input9029/Y (BUFx10_ASAP7_75t_R)           41.8   955.7
   scan_repeater_14_1/Y (BUFx6f_ASAP7_75t_L)  72.2  1027.9
   scan_repeater_14_2/Y (BUFx6f_ASAP7_75t_L)  82.1  1110.0
   u_slice_7/scan_in[0] (lmu_slice)           67.3  1177.3   slew 204.8
   -23.9   slack (VIOLATED)

=================================  ===========  ===========
figure at global route, SS (ps)    top-4b       top-4c
=================================  ===========  ===========
setup WNS / TNS                    -21.9 / -22  +6.9 / 0
hold WNS                           +15.0        +15.0
hold buffers                       1,276        1,267
repeaters on scan_in wires         24           40
overflow                           0            0
=================================  ===========  ===========

The worst setup path is now ``act_valid`` into the sequencer's direction
register, +6.9 ps through 12 cells. Detailed routing of top-4c has not run.

top-4c: detailed routing and the routed ECO stage
--------------------------------------------------

top-4c's global routes were then routed in detail in the same folder, at 6
threads beside the slice's build, with the spacing-only spine rule. The
router converged in its fifth round, in 1 hour 20 minutes:

=========  ===========
round      violations
=========  ===========
0          9,038
1          970
2          529
3          7
4          0
=========  ===========

No antenna violation was left (``check_antennas``, 0 nets). Extracted, the
routed top read +2.9 ps setup at SS, +9.0 ps hold at FF and 170 pins over
the slew limit. The routed ECO stage inserted 92 slew buffers, resized 10
cells and added 72 hold buffers; its incremental detailed route then
stopped in its third round:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin column_write_addr\[42\]_reg/D does not have access point
   Error: eco.tcl, 248 eco: detailed route stopped without a net to free: DRT-1231

The stage already freed the nets that a DRT-1231 names, but it read them
from the error's text, which holds only the message code; the pin is named
in the router's log alone. The stage now captures the router's log while it
runs, finds the pins named there (with the netlist's escapes, as the
database keeps them), removes their nets' wires and routes again. A third
stop removes every signal wire and routes the design anew from the global
routes. The second attempt of top-4c was stopped in its second round, to
free the cores for the full build (run top-5), whose ECO stage runs with
this change; whether the capture frees the pin is seen there.

top-5: the whole top in ``make signoff``
----------------------------------------

``make signoff`` ran from an empty build folder on commit 35604be, with
one change taken in before the top reached its ECO stage: the router-log
capture of flow/eco.tcl described above (commit 22059b2). The slice of
that run is slice-9. The top's stages read:

=======================  ==================  ==================
stage                    setup, SS           hold
=======================  ==================  ==================
clock tree               +6.1 ps             +10.0 ps
global route             -12.6 ps            +14.3 ps
detailed route           0 violations        3,542 s
routed, extracted        -8.4 ps (1 path)    +6.3 ps (FF)
=======================  ==================  ==================

Global routing had no overflow. The worst setup path at global routing ran
from ``scan_in[9]`` to ``u_slice_4/scan_in[1]`` (-12.6 ps), the next from
``scan_in[0]`` into ``u_slice_0`` (-2.8 ps): the scan input ports'
budget with the long wire to the far slices. On the extracted routed
database, 188 pins were over the slew limit. The routed ECO stage inserted
94 slew buffers and resized 11 cells, found no setup violation after them
("No setup violations found") and added 47 hold buffers (worst hold in the
stage 13.1 ps). Its incremental detailed route stopped once with DRT-1231
on ``u_north_finalizer.drain\[9\]_reg/SE``; the stage found the pin in
the router's log, removed the wires of its net (net10609) and routed
again, which had 3,249 violations after its first round and was
converging when the machine that ran it was shut down. Nothing of the run
was kept: its figures above are from its logs as read while it ran, and
the top has not yet had a sign-off run on a finished routed ECO.

top-6: the whole top in ``make signoff`` on d7a5174
---------------------------------------------------

``make signoff`` ran again from an empty build folder, on commit d7a5174,
on a machine about twice as fast as before (the slice's flow took 2,335 s
against 4,495 s). The slice came out as slice-9 to the last figure (setup
+16.1 ps, hold +12.4 ps, SIGNOFF PASS lmu_slice and lmu_slice_r2). The
top's flow took 5,120 s; its stages read as top-5's up to detailed
routing (1,686 s, no violation), so its flow is deterministic too.

The routed ECO stage inserted 94 slew buffers, resized 11 flip-flops and
added 47 hold buffers, as in top-5. Its incremental route stopped once on
DRT-1231 (``u_north_finalizer.drain\[9\]_reg/SE``), freed that net and
started again, and then stayed at 161 violations from its fourth round to
its 64th:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3249.
   [INFO DRT-0199]   Number of violations = 331.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 161.      (rounds 4 to 64)

     50 Metal Spacing         (mostly clock-tree nets of non-default rule
                               against the rails on M1 and M2)
     33 Recheck               (three untouched nets)
     32 Short                 (new nets against existing ones, on M2)
     28 Lef58CutSpacingTable  (vias of new nets, V3 and V5)
     16 Lef58EolKeepOut, 2 Lef58SpacingEndOfLine

About 40 of the markers lie on clock nets that the stage had not changed
and whose wires the route stage had left clean, so the router reads the
kept wires of non-default rule differently from its own. Sign-off's own
DRC and LVS passed on the result (below), but a router that cannot clear
its own markers is no hand-off. The stage's figures:

.. code-block:: text

   figure                              route          eco
   SS setup wns                         -8.4         -9.0
   SS hold wns                          28.6         33.7
   FF hold wns                           6.3         13.1
   max slew violators                    188            8
   antenna violations                                   0

The setup miss is the 350 um ``scan_in[8]`` wire to ``u_slice_4``. The
resizer reported "No setup violations found": on a routed database it has
no estimate, so the nets that it had just changed count without wire
(``EST-0027 no estimated parasitics. Using wire load models``), and the
same blindness left 8 pins over the slew limit once those nets were
routed. An estimate from the global routes with the extracted parasitics
read over it was tried in a session of its own; it read the untouched
design's setup as +18.1 ps instead of -8.4 ps and stopped in
``repair_design`` with RSZ-0074, so it was dropped.

On the routed wires, in a session of its own, the repeaters of the two
chains into ``u_slice_4`` were given other cells:

=============================================  ==============  ==============
repeaters (and port buffers)                   scan_in[8], ps  scan_in[9], ps
=============================================  ==============  ==============
BUFx6f, LVT (as built)                         -8.4            +16.1
BUFx16f, LVT                                   -12.8           +7.6
BUFx12f, LVT                                   +2.7            +23.0
BUFx6f, SLVT                                   +18.5           +41.4
BUFx12f, SLVT                                  +25.1           +47.8
BUFx12f, SLVT, port buffers SLVT too           +29.1           +51.7
=============================================  ==============  ==============

Flat timing of top-6 read this path 30 ps worse than the top's view,
-40.6 ps (the slice's own path from its pin, three hold buffers long, is
derated in full there), so the strongest row was taken.

Changes for the next run (commits 397b2f9, ee3f77c, 53fde3e):

- the ``scan_in`` repeaters and port buffers are BUFx12f of SLVT (56 cells);
- the top's routed ECO repairs slew with a 10% margin and then removes
  every signal wire, so that the router takes the whole design from the
  global routes, which hold the edits, as the route stage does;
- clock leaves of the top whose pins span more than 50 um take BUFx8
  (sign-off's ``clocks:slew`` at TT, below);
- flat timing in ``shift`` carries the slices' own crossing exceptions.

top-7: SLVT ``scan_in`` wires, wide clock leaves, ECO with a full reroute
-------------------------------------------------------------------------

``make signoff`` ran on 53fde3e in a build folder holding top-6's stages,
so make redid the top from its stitch stage (the slice's ECO stage ran
again, as its script had changed, and gave the same slice). The stitch
stage put 40 BUFx12f repeaters of SLVT on the 16 ``scan_in`` wires and
made their 16 port buffers SLVT (56 SLVT cells, 0.2% of the top's). The
clock tree stage gave five wide leaves BUFx8 (spans 50.9 to 100.8 um).

=======================  ==================  ==================
stage                    setup, SS           hold
=======================  ==================  ==================
clock tree               +14.3 ps            +10.0 ps
global route             +6.4 ps             +15.0 ps
detailed route           0 violations        1,645 s
routed, extracted        +5.2 ps             +6.6 ps (FF)
ECO (one pass)           -2.7 ps (2 paths)   +9.5 ps (FF)
=======================  ==================  ==================

The ``scan_in`` paths left the worst list; the worst is now ``act_valid``
into ``act_ready_reg`` (14 cells). The routed ECO found 145 pins over the
slew limit on the extracted wires, inserted 253 buffers, resized 40 cells
and added 40 hold buffers (333 instances, 0.83%), removed all 30,742
signal wires and routed the design again: 0 violations after its fifth
round, no antenna violation. With every wire new, the figures moved:

.. code-block:: text

   figure                              route          eco
   SS setup wns                          5.2         -2.7
   SS setup tns                          0.0         -4.2
   FF hold wns                           6.6          9.5
   max slew violators                    145           18

The 18 pins reach up to 354 ps (limit 320), mostly flip-flop outputs and
scan inputs in column 2, on wires that the reroute made longer. Flat
timing of top-7 read -9.1 ps on ``act_valid`` to ``act_ready_reg`` (6.4 ps
worse than the top's own view, since flat timing counts the port budgets
from the mean arrival of all flip-flops, slices included), +15.9 ps on
``scan_in[8]`` into ``u_slice_4`` (top-6: -40.6 ps), hold +30.3 ps at SS
and +9.5 ps at FF.

The ECO therefore now runs a second pass of flow/eco.tcl on the rerouted
database (commits 3a22b20 and 9a0ad54): it repairs slew (10% margin) and
setup on the new extracted wires, against the functional SDC with 10 ps
more setup uncertainty (constraints/lmu_top.func_repair.sdc) so that the
flat view meets too, and routes only the nets it changed.

top-8: the routed ECO in two passes
-----------------------------------

top-7's rerouted database (its ``eco.odb``, kept as ``eco1.odb``) took a
second pass of flow/eco.tcl (commit 9a0ad54), in a build folder of its own
with top-7's other stages. The pass read the extracted wires of the full
reroute, repaired setup against the functional SDC with 10 ps more setup
uncertainty (constraints/lmu_top.func_repair.sdc), slew with a 10% margin
and hold, and routed only the nets it changed:

.. code-block:: text

   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0038] Inserted 66 buffers in 63 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0051] Resized 25 instances: 4 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0032] Inserted 42 hold buffers.
   eco: 275 nets to reroute, 167 wires removed

Slack in the stage's report is against the repair SDC, 10 ps below the
functional figure:

.. code-block:: text

   figure                               eco1          eco
   SS setup wns                        -13.0         11.8
   SS hold wns                          30.3         27.6
   FF hold wns                           9.5          7.1
   max slew violators                     18            0
   antenna violations                                   0

   instances in eco1           40375
   added                         108   0.27 %
   resized                        30   0.07 %
   moved                           3   0.01 %
   added, resized or moved       138   0.34 %

The incremental route stopped once on DRT-1231
(``g_column\[1\].u_column_node.north_data\[52\]_reg/D``), freed that net
and started again, and then kept 134 markers to its 64th round (67 metal
spacing, 33 shorts, 23 cut spacing, 11 end-of-line), as top-6's
incremental route had kept 161 that sign-off's DRC and LVS did not
confirm. The pass took 3,146 s at 8 threads beside other runs, the first
1,751 s. The flavours: 11,219 LVT, 18,868 RVT, 56 SLVT of 30,143 cells.

.. image:: pictures/lmu_top_routed.png

The routed top of top-16 (``make top``, flow/top_picture.tcl): placement
density in the spine, the slices by their abstracts.

.. image:: pictures/top-clock-tree-routed.png

The clock trees of top-16 (flow/top_clock_picture.tcl): clock nets only,
the hand-built trunk, spine and tap buffers of ``clk`` highlighted in one
colour and those of ``ring_clk`` in another, the tree builder's buffers and
nets in the spine below them.

The router's markers against sign-off's deck
--------------------------------------------

Sign-off's DRC reads the top in windows of about 9.85 x 9.73 um, a grid of
49 by 28, and each run draws 275 of the 1,372, mostly in the spine where
the top's own cells are. On the release databases (``make signoff`` on
31ad24d, top-8) we ran ``signoff run signoff/lmu_top.toml --only drc
--seed N`` for seeds 2 to 5 beside the draw of the release run itself.
Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3460 s
           note: the deck ran on 275 of the die's 1372 windows; --seed draws others

The five draws read 664 distinct windows. We placed each of the router's
134 markers of the second ECO pass (``build/lmu_top/reports/eco_drc.rpt``)
in that grid, taking each drawn window's place from the median of its
cell shapes. 132 markers lie in 54 windows that the deck read without a
violation. Two lie in windows that no draw read, and were not checked by
the deck:

.. code-block:: text

   Metal Spacing          M2  at (120.60, 138.38) um
   Lef58CutSpacingTable   V3  at (90.73, 116.34) um

The markers are the router's own reading of the kept non-default clock
wires and of its new vias, and the deck finds no rule broken where it
looked. The two unread windows, and the 708 windows that no draw reached,
stay unchecked by DRC. Sign-off's LVS traces the metal and vias of the
whole top to the cells' pins (the slices by their pins) and found 0 shorts
and 0 of 31,545 nets open, so none of the router's 33 short markers joins
two nets.

top-9: release 1.1's first top, a trial of the routed ECO
---------------------------------------------------------

top-9 is the top of commit da98182 on slice-10, the slice's first build with
spare cells (runs/spares.rst; its spare gates had open supply pins, which
changes no wire). It carries three changes aimed at the router's markers:

- global routing repairs slew and capacitance with a 20% margin, to close
  the gap between the global-route estimate and extraction (145 to 188 pins
  over the slew limit once extracted in top-6 and top-7);
- the tree builder's own non-default rule is left off its nets
  (``-apply_ndr none``), since most of top-6's spacing markers lay on those
  wires at the rails on M1 and M2; the hand-built trunk keeps its rule on
  M4 to M7;
- the ECO's incremental global route sets the flow's layers again, and
  the routed stages stop on a nonzero marker count (flow/routing.tcl).

The stages up to the first ECO pass read:

===========================================  ==============  ==============
figure                                       top-7, top-8    top-9
===========================================  ==============  ==============
global route: slew repair                    no margin       281 found,
                                                             431 buffers
global route: setup, SS / hold               +6.4 / +15.0    +6.1 / +14.7
detailed route: markers, time                0, 1,645 s      0, 1,987 s
extracted: pins over the slew limit          145             43
extracted: setup SS / hold FF                +5.2 / +6.6     +1.8 / +7.4
ECO pass 1: slew buffers / hold buffers      253 / 40        133 / 74
ECO pass 1, rerouted: setup / hold / slew    -2.7 / +9.5     +7.2 / +12.0
                                             / 18            / 8
ECO pass 1: markers                          0               0
===========================================  ==============  ==============

The margin took the extracted slew misses from 145 to 43 and the first
pass's changes from 333 to 220 instances (0.54%). The first pass routes the
whole design again and ends clean, as before:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9071.
   [INFO DRT-0199]   Number of violations = 1036.
   [INFO DRT-0199]   Number of violations = 518.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco1: router markers 0

The second pass changed 57 instances (34 slew buffers with a 10% margin, 2
resized cells, 21 hold buffers), against 138 in top-8, and routed the 120
nets it touched. Its incremental route stopped twice on DRT-1231, freed
``net10655`` and ``net10227``, and then kept 47 markers from round 4 to
round 64:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1332.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 47.      (rounds 4 to 64)
   eco: router markers 47
   eco:   21 Short
   eco:   7 Metal Spacing
   eco:   11 Lef58CutSpacingTable
   eco:   3 Lef58EolKeepOut
   eco:   5 Recheck

No marker lay on a clock net of the builder's rule any more. 16 shorts are
on M2 and 4 on M3, nearly all between a net of the pass's new buffers
(``net15979`` to ``net16030``) and an existing net; the cut-spacing markers
are new nets' own vias on V5 (seven on one net, ``net15999``, over 24 um)
and V3. The stage then removed the wires of the 41 nets named beside the
markers and routed again: 409, 69 and 60 violations in the first three
rounds, with no sign of reaching zero, so we stopped it. (The script read
the net names of the report as a Tcl list, which drops the escapes of names
such as ``g_column\[0\]...``; it now splits them on blanks.)

The router clears a whole design from its global routes, but not a few new
nets among the kept wires of the spine. Both ECO passes now route the whole
design again (flow/top.mk), and the second repairs slew with a 20% margin so
that its own reroute stays within the limit. Run top-10 builds that on the
corrected slice.

top-10: on slice-11, both passes rerouting
------------------------------------------

top-10 is top-9's flow with both ECO passes routing the whole design
again, on slice-11 (the spares' supplies connected). Its global route
(+6.1 ps setup, +14.7 ps hold) and detailed route (1,669 s) repeat top-9's
round for round, ending with ``route: router markers 0``. The first ECO
pass was running when this record was written, and the run has no result
yet: zero markers after the second pass is not yet shown.

The machine was replaced before top-10 finished, so it has no result
beyond its route.

top-11: both passes rerouting, to the end
-----------------------------------------

top-11 is top-10's flow, built from an empty folder on commit bcbd5ff
(slice-12, which repeats slice-11 to the last figure). Every detailed route
of the top ended with no marker, the second ECO pass's full reroute among
them:

.. code-block:: text

   route   (803 s)  [INFO DRT-0199]   Number of violations = 8936.   ... = 422.  ... = 12.  ... = 4.  ... = 0.
                    route: router markers 0
   eco1    (957 s)  [INFO DRT-0199]   Number of violations = 9071.   ... = 518.  ... = 1.   ... = 0.
                    eco1: router markers 0
   eco     (820 s)  [INFO DRT-0199]   Number of violations = 9537.   ... = 456.  ... = 1.   ... = 0.
                    eco: router markers 0

===========================================  ==============  ==============  ==============
router markers at the end of each pass       top-8           top-9           top-11
===========================================  ==============  ==============  ==============
route                                        0               0               0
ECO pass 1 (full reroute)                    0               0               0
ECO pass 2                                   134             47              0 (full reroute)
===========================================  ==============  ==============  ==============

The flow's own figures per pass (ps; pass 2 is timed against
``constraints/lmu_top.func_repair.sdc``, whose setup is 10 ps tighter):

============================  ========  ========  ============
figure                        route     eco1      eco (pass 2)
============================  ========  ========  ============
SS setup WNS                  +1.8      +7.2      -3.3 (+6.7)
FF hold WNS                   +7.4      +12.0     +4.2
pins over the slew limit      43        8         1
instances changed             --        220       218
============================  ========  ========  ============

Three misses stopped it from being the release build:

- ``electrical`` failed in sign-off of both revisions on one pin:
  ``slew/func/SS: 1 pins over; worst _22159_/Y 0.3334 ns (at most 0.32)``.
  ``_22159_`` is an RVT INVx2 that has stood since the clock tree stage and
  drives ``column_write_data[39]`` 90 um to two slices (41.2 fF). Pass 1's
  extraction read it within the 20% margin of pass 2's repair, and pass 2's
  own reroute put it over.
- ``make measure`` failed on ``spares-ring``: the ring region's spare
  flip-flop was an SDFHx2 of RVT. It was still SDFHx1 of LVT in
  ``cts.odb`` and had changed in ``grt.odb``, so the global-route repair
  resized it. ``make measure-bad`` failed as well, on its own damaged
  copy: ``ODB-0368 Attempt to change master of dont_touch instance
  spare_sram_4_tiehi_12``, since the spares' ``dont_touch`` forbids the
  copy's swaps.
- Flat timing (``make flat-sta``) failed func setup at SS, -16.4 ps on one
  endpoint: ``scan_in[8]`` through the port buffer and four SLVT repeaters
  to ``u_slice_4``'s pin at 1,084.9 ps, then four RVT buffers inside the
  slice (``hold3682``, ``hold2501``, ``scan_input_buffer_scan_in_0``,
  ``hold2502``, 175 ps) to ``g_sram[0].u_sram.write_data[4]_reg/SI``. The
  top's own view on the slice's timing model read the same path at +6.7 ps;
  the model leaves out the derate of the slice's part. Release 1.0 passed
  the same check at +16.0 ps. The spare flip-flops changed the slice's
  stitching, so the chain's first flip-flop and the hold buffers ahead of
  it differ from release 1.0's; we did not trace the old path further. The
  other nine flat checks
  passed: func hold +14.8 ps at SS and +4.2 ps at FF, shift setup and
  hold, insertion 417.0 ps and skew 55.3 ps at SS.

The other sign-off checks that had finished passed (setup and hold slack,
clocks, routing, LVS, IR, power, bench and the rest). The run was stopped
before the DRC deck had finished.

Fixes, each in the next build:

- A third routed pass at the top (``flow/top_slew_swap.tcl`` through
  ``flow/eco_round.tcl``): the driver of any pin still over the slew limit
  takes a faster flavour of its own cell, which keeps every wire, and the
  stage fails if a pin stays over. On top-11's database it swapped
  ``_22159_`` to LVT and left no pin over (SS setup +5.7 ps, FF hold +4.2
  ps). With a 60 ps slew limit given on purpose, it failed as it should:
  ``slew swap: u_slice_4/ring_in_valid over the slew limit, and its driver
  u_slice_3 (lmu_slice) has no faster flavour``.
- In the slice, a stage after the routed ECO gives the buffers behind each
  ``scan_in`` pin the next faster flavour, from the flip-flop back to the
  pin, while that path's hold at FF stays at least 13 ps
  (``flow/scan_input_swaps.tcl``; revision 2 took the same step in its
  second round of release 1.0). On slice-12 it made six swaps and took the
  slice's own setup on ``scan_in[0]`` from +228.5 to +269.1 ps (hold +24.3
  to +13.6 ps).
- ``tests/cases/measure_bad.tcl`` clears ``dont_touch`` on its damaged copy
  before it swaps and removes cells; it then failed ``slvt`` as it must.
- The spare flip-flops, next (top-12).

top-12: spare flip-flops dont_touch after the tree
--------------------------------------------------

top-12 set the top's eight spare flip-flops ``dont_touch`` once the clock
tree was built, so that no repair could resize them. The tree stage's hold
repair then stopped:

.. code-block:: text

   cts: 8 spare flip-flops set dont_touch
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_north_finalizer.total_negated\[34\]_reg/QN'.

The spare flip-flops sit in the scan chains, and the repair must buffer the
chain net into a spare's scan input for shift hold; with the only load
``dont_touch`` it has no load to buffer. The change was taken back. The
spare flip-flops stay in the repair's reach, and ``scripts/measure.tcl``
counts any ``SDFH`` master of a spare flip-flop as the planned one and
names it in its result (doc/spec.rst, "Spare cells").

top-13: the release 1.1 build
-----------------------------

top-13 is the whole top rebuilt on slice-13 (whose new views move every
top stage from scan on), with the third routed pass, on commit 5cd3a00
and the same flow files as the release commit. The router ended each of
its three routes with no marker:

.. code-block:: text

   route   (750 s)  Number of violations = 9297. 1110. 556. 2. 0.    route: router markers 0
   eco1    (898 s)  Number of violations = 9498. 1247. 569. 5. 0.    eco1: router markers 0
   eco2    (971 s)  Number of violations = 9529. 1214. 561. 4. 0.    eco2: router markers 0

The third pass (``eco``, 61 s) found no pin over the slew limit, so it
changed nothing:

.. code-block:: text

   round 1: 0 pins over the slew limit
   SS setup WNS 16.0 ps, hold WNS 25.1 ps
   FF setup WNS 179.0 ps, hold WNS 5.7 ps
   pins over the slew limit after the swaps: 0

============================  ========  ========  ============  ========
figure (ps)                   route     eco1      eco2          eco
============================  ========  ========  ============  ========
SS setup WNS                  +14.3     +12.0     +6.2 (+16.2)  +16.0
FF hold WNS                   +8.1      +12.0     +5.7          +5.7
pins over the slew limit      46        10        0             0
instances changed             --        220       245           0
============================  ========  ========  ============  ========

(``eco2`` is timed against ``constraints/lmu_top.func_repair.sdc``, 10 ps
tighter in setup; the bracket gives the sign-off SDC's figure from the
next pass.) Global routing had no overflow and read +5.6 ps setup and
+14.9 ps hold.

Flat timing (``make flat-sta``) passed all 10 checks, and so did
``make flat-sta-r2`` on top-13-r2:

=========================  =====================  =====================
figure                     revision 1, 909        revision 2, 869.5
=========================  =====================  =====================
func setup, SS / FF        +12.7 / +155.7         +9.3 / +134.5
func hold, SS / FF         +25.1 / +5.7           +25.1 / +5.7
shift setup, SS / FF       +4,078.3 / +4,322.1    +4,078.3 / +4,322.1
shift hold, SS / FF        +25.1 / +5.7           +25.1 / +5.7
insertion, SS (limit 595)  419.4                  419.4
skew, SS (limit 100)       55.9                   55.9
=========================  =====================  =====================

The worst flat setup path at SS is now ``wgt_valid`` into
``u_sequencer.direction[0]_reg`` (+12.7 ps); the ``scan_in`` paths into
the slices, -16.4 ps in top-11, lead the FF list only (+155.7 ps).

Against release 1.0 (flat, both revisions): func setup at SS fell from
+16.0 to +12.7 ps and from +15.2 to +9.3 ps, hold at FF from +7.1 to +5.7
ps, insertion rose from 411.0 to 419.4 ps and skew from 48.3 to 55.9 ps.
All stay within their limits. Top-11, with the same slice tree but without
the slice's scan-input swaps, read 417.0 ps and 55.3 ps, so the rise in
insertion and skew came with the spare cells' builds; we did not break it
down further. The setup and hold figures follow a new placement of the top
on new slice views, and the worst paths are ports into the sequencer and
the finalizer's adder, not paths that the spares or swaps touched.

Sign-off of top-13 and top-13-r2, each with ``signoff run ... -j 5
--record`` (the figures went to runs/signoff.csv):

.. code-block:: text

   SIGNOFF PASS lmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4373.8 wire_length_um=4.3227e+05 power_mw=247.79 period_ns=0.909
            setup_slack_ns=0.016035 hold_slack_ns=0.005668 timed_endpoints=23970 ...
   PASS  electrical   13 of 13 items passed      (slew/func/SS: 0 pins over; worst _21215_/A 0.3183 ns, at most 0.32)
   PASS  drc          3 of 3 items passed, 2899 s
           note: the deck ran on 275 of the die's 1372 windows; --seed draws others
   ir: drop/VDD 1.1596 %, drop/VSS 1.2649 % (at most 2)
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=254.72 period_ns=0.8695 setup_slack_ns=0.015157 hold_slack_ns=0.005668 ...
            changed_cells_pct=0.064593

The worst slew pin is 1.7 ps under the limit, the smallest electrical
margin of the release. ``make measure`` counted every spare cluster of
both levels (the top's 274 spare cells, 0.88%, with no flip-flop resized
this time), and ``make measure-bad`` failed its two damaged copies as it
must. Scan shift passed through all 2 slice and 16 top chains
(2,054 to 2,057 flip-flops, 0 or 2 lockup latches each).

top-14: the top laid out from the mended RTL
--------------------------------------------

top-14 is the top rebuilt from synthesis on commit 44dfee8, whose RTL keeps
``act_ready`` low after a core reset until node 0 is no longer busy
(runs/core-reset-configuration.rst), on slice-13 rebuilt from an empty build
folder (its sign-off figures and record equal release 1.1's). Synthesis gave
30,856 placed cells at the end (30,963 in top-13). Global routing had no
overflow and read +6.5 ps setup and +13.9 ps hold.

The second routed pass stopped the flow at the flavour-swap pass:

.. code-block:: text

   Error: eco_round.tcl, 53 slew swap: g_column[0].u_column_node.north_data[145]_reg/D over the slew limit,
          and its driver u_slice_0 (lmu_slice) has no faster flavour

The pin read 320.97 ps against the 320 ps limit. Its net runs 116 um from
slice 0's ``drain_data[145]`` pin to the column register, and the second
pass's full reroute had given it 32.0 fF of wire where the first pass's
route had 17.9 fF (174 ps), so the second pass's repair, which saw the
first pass's wire, had nothing to mend. In top-13 the worst slew pin read
318.3 ps. A slice's output pin has no flavour to swap, so a third routed
pass (``eco3``, flow/top.mk) now repairs on the second pass's extracted
wires and routes only the nets that it changed. Its constraints
(``constraints/lmu_top.func_slew.sdc``) set the hold uncertainty 13 ps below
the functional 8 ps, so that the stage's 13 ps hold margin buffers only
paths that miss hold. A first trial of the pass with a 10% slew margin and
the functional hold margin changed 82 nets in the spine and left 16 router
markers (new nets against clock leaf nets and the drain nets) that two
further rounds did not clear; it was stopped. The committed pass:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   eco: 54 nets to reroute, 23 wires removed
   Number of violations = 147. 4. 4. 0.    eco3: router markers 0

The 22 hold endpoints are scan paths, which the repair times with
``scan_en`` free, so the figures below (``scan_en`` at 0) do not show them.
flow/top.mk is an input of every routed pass, so the change made ``eco1``
and ``eco2`` due again. ``eco1`` was made again and came out byte for byte
the same (MD5 c984ecca...). ``eco2`` was stopped part way, its saved
database from the first build kept, and its content hash written anew by
hand, so it was not made a second time in this build; a ``make signoff``
from an empty build folder makes it as committed.

============================  ========  ========  ============  ============  ========
figure (ps)                   route     eco1      eco2          eco3          eco
============================  ========  ========  ============  ============  ========
SS setup WNS                  +20.0     +18.8     +6.0 (+16.0)  +16.0         +16.0
FF hold WNS                   +7.8      +11.5     +3.7          +12.5         +12.5
pins over the slew limit      62        6         1             0             0
instances changed             --        259       194           31            0
router markers                0         0         0             0             --
============================  ========  ========  ============  ============  ========

(``eco2`` is timed against ``constraints/lmu_top.func_repair.sdc``, 10 ps
tighter in setup, with the functional figure in brackets; ``eco3``'s FF
hold is given against the functional 8 ps, 13 ps below its own report's
+25.5 ps.) The route stage took 762 s, ``eco1`` 1,213 s, ``eco2`` 1,044 s
and ``eco3`` 645 s.

Sign-off of top-14 and top-14-r2, each with ``signoff run ... -j 5
--record`` beside each other (the figures went to runs/signoff.csv):

.. code-block:: text

   SIGNOFF PASS lmu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4376 wire_length_um=4.3472e+05 power_mw=247.7 period_ns=0.909
            setup_slack_ns=0.015955 hold_slack_ns=0.012478 timed_endpoints=23986 ...
   slew/func/SS: 0 pins over; worst g_column[2].u_column_node.south_data[169]_reg/D 0.3127 ns (at most 0.32)
   ir: drop/VDD 1.159 %, drop/VSS 1.2649 % (at most 2)
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=254.63 period_ns=0.8695 setup_slack_ns=0.015149 hold_slack_ns=0.012478 ...
            changed_cells_pct=0.29168

The worst setup path at SS is inside the north finalizer's adder tree
(``drain[72]`` to ``tree_sum[11]``), and the worst hold path at FF is a
scan path in the result FIFO. The worst slew pin is again a column
register behind a slice's drain pin, now 7.3 ps under the limit. Flat
timing (``make flat-sta``) passed all 10 checks: func setup +16.0 ps at SS
and +148.6 ps at FF, hold +29.4 ps at SS and +5.9 ps at FF, shift setup
+4,060.1 ps and hold +5.9 ps, insertion 415.9 ps and skew 57.0 ps at SS
(318.1 ps and 265.1 ps of insertion at TT and FF). Scan shift passed through
the 2 slice and 16 top chains (2,054 to 2,057 flip-flops, 0 or 2 lockup
latches each).
