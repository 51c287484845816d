LMU integration notes
=====================

The LMU is delivered as one hard block, ``lmu_top``, with its eight slices
already placed inside it. This note is for the team that places the block in
the accelerator tile and drives it. The ports and their timing rules are in
"LMU interface". Every figure here comes from the build of all three
revisions on the RTL of 1ce9653 (runs top-16, top-16-r2 and top-r3-10, on
slice-13). This build is release 1.2 (commit 6c57c7b), whose ``make
signoff`` run from an empty build folder passed (run record "Release
1.2"). The figures that rest on estimates are marked so.

Clocks and resets
-----------------

``clk`` is the core clock (909 ps in the first revision, 869.5 ps in the
second) and ``ring_clk`` the register ring's clock (5 ns). They are
asynchronous to each other, and the block synchronises every signal that
crosses between them. Both clocks must run while their reset is low, since
every flip-flop resets synchronously behind a two-stage reset synchroniser.
``rst_n`` and ``ring_rst_n`` may be asserted and released at any time, and
each resets only its own domain. Each reset pin must stay low for at least
two cycles of its clock, since each level has its own synchroniser and a
shorter pulse can reach one level and not another.

The clock insertion delay from the ``clk`` pin to any flip-flop or SRAM is
specified at no more than 595 ps, with a skew within 100 ps, to match the
activation buffer and the router on the tile's clock root. Inside a slice
the tree takes 242.0 ps at SS to the latest sink, with 46.2 ps of skew
(slice-13, alone in flat timing). At the top a trunk and a symmetric spine
reach all eight slice ``clk`` pins, and the top's own registers are delayed
to the slices' internal insertion. On the routed top (top-16, flat timing
of both levels by ``scripts/flat_sta.tcl``) the insertion is 411.2 ps at
SS, 316.7 ps at TT and 263.8 ps at FF, with a skew of 51.8 ps at SS over
every flip-flop and SRAM; the slice ``clk`` pins lie within 4.6 ps of each
other at SS. Revisions 2 and 3 keep both trees as they are.

Bring-up
--------

1. Release ``ring_rst_n`` and wait for ``ring_in_ready``.
2. Write LENGTH (beats minus one, 31 to 255) and SCALE through node 0.
3. Release ``rst_n``. The core takes the ring's configuration by itself, and
   ``act_ready`` rises once it holds the values that LENGTH and SCALE hold.
   TAKEN counts each configuration taken, and already holds its final count
   when ``act_ready`` rises.
4. Load the weights over the weight port (2,048 words fill every SRAM).
5. Stream activations. Each group of LENGTH + 1 beats is one dot product, and
   its 24 result beats leave on the result port.

To change the length or scale between dot products, write the register, read
TAKEN until it moves, and only then send the first beat of the dot product
that must use the new value.

Ring frames
-----------

A frame is a header byte and a data byte. The header's node field counts hops
(0 for the top, 1 to 8 for slices 0 to 7). As an example, reading the
saturation flags of slice 2 sends ``0x18`` (read, node 3, register 0) and a
data byte of any value. Ten ``ring_clk`` cycles later the frame returns as
``0x50`` (node field 3 - 9 = 10 modulo 16) and the flags in its data byte.
Clearing lanes 0 and 5 of that slice sends ``0x99`` and ``0x21``.

Revisions
---------

Software tells the revisions apart by reading register 4 of node 0, with the
header ``0x04`` and a data byte of any value. The frame returns as ``0x3C``
with 3 in its data byte in revision 3, and 0 in revisions 1 and 2. Those two
have the same function and differ only in their clock period, and revision 3
runs at revision 2's ("LMU specification", section "Revisions"). An underflow
in revision 3 returns the smallest code with the total's sign instead of
0x00, so a result of 0x00 always means an exact zero total ("LMU interface",
section "Activation and result streams").

Nothing changes at the pins in revision 3. The outline, pin map, power grid,
clock trees and every view of the slice (GDS, LEF, Liberty, netlist, SPEF and
SDC) are revision 2's. Only the top changes, in metal and vias, so the top's
GDS, netlist, parasitics and constraints are revision 3's own. Its GDS
differs from revision 2's on M1 to M4 and V1 to V3 and on no base layer
(``mask_list.txt`` in its hand-off folder).

Port timing
-----------

=========  ======  ==========================================
ports      edge    budget outside the block, of its clock
=========  ======  ==========================================
act_*      west    40%
wgt_*      west    45%
res_*      east    50%
ring_*     north   50% of ``ring_clk``
scan_*     north   50% (in scan shift, every port 50%)
=========  ======  ==========================================

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, and
the budgets count from the mean clock arrival at the block's registers.
``clk``, ``rst_n`` and the ring and scan ports enter at the middle of the north
edge.

Pin map
-------

The die of ``lmu_top`` is 482.814 x 272.430 um. Its pins lie on the edges
below, with x counted from the west edge and y from the south edge. The
table was written by ``make pin-map`` (``scripts/pin_map.tcl``) on the
final database of top-8, and the final databases of runs top-13 to top-16
gave the same table. Revisions 2 and 3 keep every pin.

==================  ======  ====  =====  ======  ========================
port                dir     bits  edge   layers  span along the edge, um
==================  ======  ====  =====  ======  ========================
``clk``             input   1     north  M7      x 241.424
``rst_n``           input   1     north  M5      x 247.116
``ring_clk``        input   1     north  M5      x 247.308
``ring_rst_n``      input   1     north  M5      x 247.212
``ring_in``         input   8     north  M7      x 240.144 to 242.064
``ring_in_valid``   input   1     north  M7      x 240.528
``ring_in_ready``   output  1     north  M7      x 242.192
``ring_out``        output  8     north  M7      x 240.272 to 242.576
``ring_out_valid``  output  1     north  M7      x 240.400
``scan_en``         input   1     north  M5      x 247.020
``scan_in``         input   16    north  M5, M7  x 235.404 to 247.312
``scan_out``        output  16    north  M5, M7  x 236.076 to 246.800
``act_data``        input   32    west   M6      y 152.336 to 156.304
``act_valid``       input   1     west   M6      y 152.080
``act_ready``       output  1     west   M6      y 152.208
``wgt_addr``        input   11    west   M6      y 150.672 to 151.952
``wgt_data``        input   192   west   M4, M6  y 130.832 to 150.544
``wgt_valid``       input   1     west   M4      y 137.100
``wgt_ready``       output  1     west   M4      y 136.524
``res_data``        output  16    east   M6      y 135.184 to 137.360
``res_valid``       output  1     east   M6      y 136.208
``res_ready``       input   1     east   M6      y 137.104
==================  ======  ====  =====  ======  ========================

The west and east pins face the spine, and the north pins sit over the
channel between the second and third slice columns. A slice has every pin
on the edge that faces the spine (M5). The south row is placed mirrored
(MX), so that edge faces the spine in both rows and the pins of the two
slices of a column line up.

Power
-----

The IR analysis assumes that the block takes its supplies from a bump array on
M9, one VDD and one VSS bump every 50 um, each a 16 um pad. The requirements
give no feed, so the integrator must confirm this array, since the top's drop
figure depends on it. M8 and M9 inside the block carry only the power
mesh. Each SRAM draws 3.5 mW at the full read rate. The static drop is
specified at 3% per rail, of which the block keeps 1% inside each slice and 2%
in the top.

=======================  ====================  ====================
figure                   first revision        second revision
=======================  ====================  ====================
slice power, workload    28.2 mW (slice-13)    29.0 mW (slice-13-r2)
slice static drop        0.48% (slice-13)      0.50% (slice-13-r2)
top power, workload      247.6 mW (top-16)     254.5 mW (top-16-r2)
top static drop          1.26% (top-16)        1.30% (top-16-r2)
=======================  ====================  ====================

Every power and drop figure is an estimate, since the SRAM has a typical
timing view only and its power is the specification's 3.5 mW a macro, and
the drop also rests on the bump array above. The top's power counts each
slice at its own run's figure. The drop is the worse rail's (VSS). All
figures are sign-off's, from the runs of the build named at the top of
this note. The slice's worst hold path at FF in the first revision (+12.9
ps) ends on SRAM 0's write-data pin, so that figure is an estimate too.

Hand-off views
--------------

``make handoff`` writes the views of the three revisions into
``build/handoff/revision1`` to ``build/handoff/revision3``; they are built,
not committed. Revision 3's slice views are revision 2's, and its folder
also holds ``mask_list.txt``, the GDS layers that differ from revision 2's
top with their shape counts. Each folder holds:

=====================  ======================================================
view                   content
=====================  ======================================================
``gds/``               GDS of the slice and of the top, the top with each
                       slice's own layout in place of its abstract
``netlist/``           final netlists of both levels, fill included
``abstract/``          the slice's LEF and its SS, TT and FF Liberty, each
                       corner written from the routed slice in a session of
                       its own, without drivers on the inputs
``spef/``              parasitics of both levels for SS, TT and FF; the kit
                       has one set of extraction rules, so the three files of
                       a level are the same extraction
``sdc/``               the ``func`` and ``shift`` constraints of both levels
                       in literal SDC, and ``reference_pins.txt``; revision
                       2's ``func`` files start from revision 1's with
                       ``clk`` at 869.5 ps
``MANIFEST``           source, SHA-256 and commit of every view
=====================  ======================================================

A missing view stops ``make handoff``, so no folder is written with a gap.

Hand-off constraints
--------------------

The project's SDC files count every port budget from the mean clock arrival
at the block's registers, which sign-off's procedure ``at_mean_arrival``
measures in the timing session. A timer outside the project has no such
procedure, so ``make handoff`` writes each level's ``func`` and ``shift``
constraints again in plain SDC (``scripts/handoff_sdc.tcl``). We read the
project's file in OpenROAD on the level's final database and parasitics,
with the SS, TT and FF Liberty in one session and the clock tree marked as
built, and write what was read with OpenSTA's ``write_sdc``. The files hold
no variable, expression, ``source`` or procedure, and every number is
written out. Every input and output delay names its reference register with
``-reference_pin``, so the budget counts from that register's clock arrival
as the timer propagates it, and no latency is assumed.

``at_mean_arrival`` picks the register whose arrival lies nearest the mean at all
three corners at once, and the file names that one. Its header and
``sdc/reference_pins.txt`` give the pin and its offset from the mean at each
corner, for the build that the folder was written from. Those of the
build above (revision 1's hand-off of slice-13 and top-16):

=========  ==========  ==============================================  =============  =============  =============
level      clock       reference pin                                   SS             TT             FF
=========  ==========  ==============================================  =============  =============  =============
lmu_slice  clk         ``g_lane[1].u_lane.product_low[1][6]_reg/CLK``  224.5, -0.35   163.3, +0.18   129.4, +0.30
lmu_slice  ring_clk    ``u_sat_status.held_mask[3]_reg/CLK``           73.1, -0.02    51.8, -0.03    40.3, -0.04
lmu_top    clk         ``u_result_fifo.entries[36][1]_reg/CLK``        393.7, -0.03   298.1, +0.08   244.3, -0.07
lmu_top    ring_clk    ``u_config_node.length[5]_reg/CLK``             275.2, +0.23   214.2, -0.04   179.9, -0.24
=========  ==========  ==============================================  =============  =============  =============

Each cell is the mean arrival, counted from the level's clock port, and the
pin's offset from it, in ps. ``func`` and ``shift`` name the same
registers. Sign-off picks its register again at each corner, nearest that
corner's mean, so its budgets and the files' differ by the two registers'
offsets and by the difference of their early-to-late spreads.
``make handoff-sdc-check`` reads every file alone in OpenSTA with the
hand-off netlist, Liberty and parasitics, and holds each port's worst setup
and hold slack to the project's own timing of the same database within
2.5 ps. On revision 1 of the build above, 0 of its 84 checks failed, and
the largest difference read 0.41 ps in the slice and 0.42 ps in the top.
Revisions 2 and 3 also failed none of their 84 checks each.

At the tile, the budgets assume that the activation buffer and the router
take their clock edge when the block's reference register does. The edge
reaches the block's ``clk`` pin first and the reference register of
``lmu_top`` 390.4 ps later at SS, 295.8 ps at TT and 242.2 ps at FF (for
``ring_clk``, 279.2, 217.9 and 183.4 ps). The tile's clock root must
therefore reach those registers outside the block that much after it
reaches ``clk``. A root that differs moves every budget by the difference.
For example, a root that reaches them 10 ps earlier gives every input of the
block 10 ps more for setup and takes 10 ps from every output, and hold
moves the other way. The block's own insertion limit of 595 ps stands as
before.

In ``shift``, a timer that reads the kit's clock gate Liberty as it is
passes no rising edge through an open gate. The kit gives the gate's CLK to
GCLK fall arc the condition (ENA) + (!ENA * SE), which is constant once
``scan_en`` is 1, and OpenSTA then drops the unconditional arc. The slice
alone then has 1,394 unclocked endpoints in ``shift``. Sign-off, the writer
and the check read a copy of the kit's sequential libraries without that one
condition, and an integrator's timer needs the same for the ``shift`` files.

Test
----

``scan_en`` selects scan shift for every scan flip-flop and opens every clock
gate. The block has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``, and chain
``2s + i`` starts with chain ``i`` of slice ``s``. Every chain is 2,057
elements long: 2,057 flip-flops, or 2,055 and two lockup latches
(32,912 in all: 32,894 flip-flops, the 72 spare flip-flops among them, and
18 lockup latches); the slice's part is 1,744 elements of
chain 0 and 1,747 of chain 1. These are the figures of run top-16. The flow
lists each chain's order in ``build/lmu_top/reports/scan_chains.txt``.
