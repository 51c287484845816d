Configuration after a core reset
================================

The fault
---------

After a core reset, ``act_ready`` rose on the first configuration word that
node 0 offered, even when a LENGTH or SCALE write made during the reset was
still waiting on the ring side. In the bring-up of "LMU integration notes"
(ring reset, LENGTH = 99 and SCALE = 40 written while ``rst_n`` is low, then
``rst_n`` released with 100-beat vectors offered), the first two dot
products were framed as 32 beats with scale 0, and from the third on the
stream was framed in 100-beat groups that started at beat 64 of the host's
first vector. A core reset alone with a LENGTH write during it showed the
same. Revisions 1 to 3 share the lines concerned.

Node 0 loads the held word and raises its request as soon as it has settled
after a ring reset, or once it sees ``cfg_loaded`` low after a core reset. A
later write only sets ``offer``, since the word may not change while the
request is up. The core took that word in its first cycle after the reset
and raised ``act_ready``, with nothing to tell it that newer values waited.

The mend (commit 44dfee8)
-------------------------

Node 0 drives ``cfg_busy``, a registered copy of offer, load and request
(STATUS[1]). The core synchronises it in two stages and, after a core
reset, raises ``act_ready`` only once it has taken a word and then reads
``cfg_busy`` low. The level is high from before each request until after its
acknowledge, so it is high at every take. Between dot products nothing
changes. The new crossing is named in the three top sign-off configurations
and in the ``shift`` constraints.

The bench (commits 0bd9888 and aff7d10) now runs the bring-up and the core
reset with a LENGTH write, each followed by dot products checked for length
and scale, a TAKEN read as ``act_ready`` rises and a ring reset during the
first take after a core reset. On the RTL before the mend, the top's bench
failed 11 of its 13 items (``signoff run signoff/lmu_top.toml --only
lock,design,bench``):

.. code-block:: text

   core_reset, seed 6:
   ERROR cycle 8167 time 7431515: res_data changed from c83a to 0000 with no result on its way
   ERROR cycle 8171 time 7435155: result beat 59d3 with no dot product outstanding
   ring_reset, seed 7:
   ERROR cycle 4328 ...: act_ready low inside a dot product at beat 64 of 100

With the mend, bench 13 of 13, coverage (lines 100%, branches 99.5%) and
mutants (30 of 30 and 20 of 20 control mutants) pass, and revision 3's bench
15 of 15. From ``rst_n`` rising, ``act_ready`` is first high at edge 63 in
the bring-up (TAKEN 0 before, 2 after), at edge 64 after the core reset with
a LENGTH write (TAKEN moves by 2) and at edge 51 after a two-cycle core
reset with no write (edge 29 before the mend).

Layout of every revision again
------------------------------

The mend adds four flip-flops to the top (node 0's busy level, two
synchroniser stages and the core's ``current`` flag), so the top of each
revision was laid out again from synthesis: runs top-14 (revision 1),
top-14-r2 (revision 2) and top-r3-4 (revision 3). The slice's RTL did not
change; it was rebuilt from an empty build folder and its sign-off passed
``record`` against release 1.1's rows. Two flow changes were needed on the
way, a third routed ECO pass at the top (runs/top-route.rst, "top-14") and
freed nets in revision 3's routing (runs/revision3-eco.rst, "top-r3-4").

=================================  ======================  ======================
figure                             release 1.1 (top-13)    this build (top-14)
=================================  ======================  ======================
top cells (spares included)        30,963                  30,856
flip-flops in the scan chains      32,889                  32,893
r1 sign-off setup SS / hold FF     +16.0 / +5.7 ps         +16.0 / +12.5 ps
r1 top power                       247.79 mW               247.70 mW
r2 sign-off setup SS / hold FF     +15.2 / +5.7 ps         +15.1 / +12.5 ps
r2 changed cells                   20 (0.06%)              90 (0.29%)
r1 flat setup SS / hold FF         +12.7 / +5.7 ps         +16.0 / +5.9 ps
r2 flat setup SS                   +9.3 ps                 +0.4 ps
insertion / skew (flat, SS)        419.4 / 55.9 ps         415.9 / 57.0 ps
worst slew pin at the top          318.3 ps                312.7 ps
=================================  ======================  ======================

Each check of ``signoff run signoff/lmu_top.toml --record`` and
``lmu_top_r2.toml --record`` passed (29 and 30 checks), and so did the
slice's two configurations, the flat timing of revisions 1 and 2 (10 of 10
each), the scan shift through all 16 chains, the floorplan and measure
checks with their bad inputs, and the four-state checks.

Short core resets in a row
--------------------------

The busy level above was made of node 0's own offer, load and request. Node
0 sees the core through two-stage synchronisers, so after short core
resets in a row it can work on an old picture of the core. In the failing
case, a SCALE write enters node 0 and ``rst_n`` is pulsed low five times,
4 to 8 cycles each. About 55 ns after the write, node 0 sees an acknowledge
that the core gave before its last reset and ends its request (TAKEN
counts). At the next ``ring_clk`` edge it sees that reset's ``cfg_loaded``
low and offers its registers again. ``cfg_busy`` is low for exactly the
one cycle between, the core has meanwhile taken the word again and raises
``act_ready``, and the late offer is taken at the first boundary: TAKEN
moves after ``act_ready`` has risen, and that boundary loses a cycle. The
values used were right, but software that waits for TAKEN to move after a
write could take this late take for its own.

The mend (commit b0f744a) adds the core's side to the level:
``cfg_busy <= offer || loading || cfg_req || core_seen || !core_loaded``.
The acknowledge needs no term, since the core never raises it without its
copy of the request. The specification's "Configuration crossing" gives
the argument that no take follows the rise of ``act_ready``, and the one
case that it leaves out (a sample of node 0 that resolves the core's bits
differently on the edge of a reset).

The bench's new run ``short_resets`` (commit aad95c7) plays 16 rounds of
two to five short resets while a LENGTH or SCALE write crosses, reads TAKEN
as ``act_ready`` rises and once settled, and checks the next dot products
for length and scale. On the RTL before the mend it failed at all three
seeds (``signoff run signoff/lmu_top.toml --only lock,design,bench``, bench
13 of 16):

.. code-block:: text

   short_resets, seed 10, round 2 (LENGTH 33, 2 pulses: low 5 high 6 low 4):
   ERROR cycle 3511 time 3194555: act_ready low between dot products after it rose from a core reset, with no write since
   ERROR cycle 3857 time 3509960: TAKEN 11 as act_ready rose, 12 once settled, with no write since

With the mend, bench 16 of 16, coverage (lines 446 of 446, branches 188 of
189) and mutants (30 of 30, 20 of 20) pass, and the eight listed mutants of
the level are caught (``tests/cases/config_busy_mutants.txt``). From
``rst_n`` rising, ``act_ready`` is now first high at edge 74 in the
bring-up, at edge 75 after a core reset with a LENGTH write and at edge 63
after a two-cycle core reset with no write (edges 63, 64 and 51 before).

The mend changes one flip-flop's input in node 0 and adds no flip-flop, so
the slice (slice-13) stays as it was, and the top of every revision was
laid out again from synthesis in the main build folder: top-15 (``make
top``), top-15-r2 (``make top-r2``) and revision 3 on top-15-r2 (``make
top-r3``). Revision 3's first try on the new layout, top-r3-7, missed setup
by 12.6 ps on the south finalizer's new bit 0, and the spare choice was
changed for top-r3-9 (runs/revision3-eco.rst, "top-r3-7 to top-r3-9").

==============================  =======================  =======================
figure                          top-14 (RTL of 44dfee8)  top-15 (RTL of b0f744a)
==============================  =======================  =======================
top cells (spares included)     30,856                   30,926
flip-flops in the scan chains   32,893                   32,893
r1 flow setup SS / hold SS      +16.0 / +31.6 ps         +18.1 / +34.3 ps
r2 changed cells                90 (0.29%)               120 (0.39%)
r2 sign-off setup SS / hold FF  +15.1 / +12.5 ps         +15.1 / +9.6 ps
r3 sign-off setup SS / hold FF  +1.9 / +12.5 ps          +15.1 / +9.6 ps
r1 flat setup SS / hold FF      +16.0 / +5.9 ps          +16.0 / +12.3 ps
r2 flat setup SS                +0.4 ps                  +7.1 ps
insertion / skew (flat, SS)     415.9 / 57.0 ps          410.0 / 48.4 ps
==============================  =======================  =======================

Sign-off of this build, each by ``signoff run`` on the main build folder:

.. code-block:: text

   SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_slice_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS lmu_top_r3: 30 passed; not applicable: antenna, rebuilt, faults, record

``lmu_top_r2`` and ``lmu_top_r3`` ran with ``--record``, since revision 2's
changed cells moved from 0.29% to 0.39% and revision 3's setup slack from
+1.9 to +15.1 ps; ``lmu_top`` passed ``record`` against its earlier rows.
The first runs of ``lmu_top`` and ``lmu_top_r2`` on this build failed
``levels``, because the slices' sign-off reports in the build folder
predated the RTL change (they name ``rtl/lmu_config_node.sv`` among their
inputs), so both slices were signed off again and both tops run again. A
first run of ``lmu_top`` beside the other two tops and the own scripts was
stopped by the kernel when the machine ran out of memory, and
``make signoff`` now runs the own scripts in one lane. The own scripts all
passed on this build: flat timing of each revision (10 of 10 each), scan
shift, floorplan, measure, mask list, windows DRC, hand-off and the
hand-off SDC check, each with its bad input where it has one.

A synchroniser sample at a reset's edge
---------------------------------------

The argument for the level above assumed that each sample of node 0 shows
the core's three bits as they stood at one instant. They are synchronised
one by one, and ``rst_n`` and ``ring_clk`` are asynchronous, so a core reset
can clear them on a ``clk`` edge inside the sampling window of node 0's first
stages. Each flip-flop then resolves to the old or the new value on its own.
With ``cfg_loaded`` resolving old (1) and ``cfg_seen`` and ``cfg_ack`` new
(0), node 0 sees the core at rest with a word loaded, a state that never
happened, and ``cfg_busy`` falls for one cycle. The core, which has taken the
word again after the reset, raises ``act_ready``. One edge later node 0 sees
``cfg_loaded`` low, offers its registers again, and the core takes them at
the first boundary: TAKEN moves after ``act_ready`` has risen, as in the
case above. RTL simulation with plain two-stage synchronisers changes the
bits together and never shows it.

The mend (commit 1ce9653) lets ``cfg_busy`` fall only once the rest
condition has held at two ``ring_clk`` edges in a row (``rest_now`` and
``rest_last``). Each bit settles by the next edge, so a sample that shows
rest which never happened is followed by one that shows the reset. The
specification's "Configuration crossing" gives the argument for both
orders of the last reset and the two samples.

To show the fault in simulation, ``tb/models/lmu_sync_late.sv`` replaces the
synchroniser wrapper in a build of the bench. In the configuration
crossing, each bit whose input changes may keep its old value for one more
edge, drawn one in two from ``+late_seed``. The new run ``single_reset``
plays 16 rounds of one core reset of 4 to 8 cycles, 10 to 30 cycles after a
SCALE write enters node 0, with the checks of ``short_resets``.
``scripts/late_sync.py`` builds the bench with the model and runs both tests
(CI step ``late_sync``). Each seed runs 16 rounds:

=====================================  ====================  ====================
RTL                                    short_resets          single_reset
=====================================  ====================  ====================
before the mend (HEAD at e8c08fe)      12 of 100 seeds fail  15 of 100 seeds fail
before the mend, as a mutant           23 of 200 fail        28 of 200 fail
with the mend                          0 of 200 fail         0 of 200 fail
=====================================  ====================  ====================

Every failing run reports both errors of the case above, for example:

.. code-block:: text

   test=single_reset, seed=6, late_seed=6 (the filter taken out):
   ERROR cycle 11489 time 10454535: act_ready low between dot products after it rose from a core reset, with no write since

The plain bench (two-stage synchronisers) passes all 12 of sign-off's runs
and 40 seeds of ``single_reset`` with the mend, and passed them without it.
With the filter in place, three terms of the rest condition no longer
change an output on the plain bench: the load (listed as equivalent, since a
load lies between an offer and a request), the core's copy of the request
and the loaded term. The loaded term stuck at 0 is caught with the late
model. The copy of the request stuck at 0 survived 200 runs with the late
model (the specification's argument does not rest on it), and is caught by
``tb/config_busy_check.sv``, which holds the level to its rule at every
edge in the same build. In the CI step the checker reports all five
mutants of its list first.

The mend adds one flip-flop to node 0 and touches nothing in the slice, so
slice-13 stayed as it was, and the top of every revision was laid out again
from synthesis in the main build folder: top-16 (``make top``), top-16-r2
(``make top-r2``) and revision 3 on top-16-r2 (``make top-r3``, run
top-r3-10, which needed two mends of its routing passes, runs
revision3-eco.rst, "top-r3-10"). Revision 2 changed 73 cells against 120 on
top-15, so its row of runs/signoff.csv was written again (``signoff run
signoff/lmu_top_r2.toml --only frozen,placement,bench,goals,record
--record``). The other figures of the three tops lie within 2% of their rows
(``--only`` runs of placement, frozen, slack, power and routing with
``record``).

==============================  =======================  =======================
figure                          top-15 (RTL of b0f744a)  top-16 (RTL of 1ce9653)
==============================  =======================  =======================
top cells (spares included)     30,926                   31,039
flip-flops in the scan chains   32,893                   32,894
r1 flow setup SS / hold SS      +18.1 / +34.3 ps         +14.8 / +32.1 ps
r1 sign-off setup SS / hold FF  +18.1 / +12.3 ps         +14.8 / +12.7 ps
r2 changed cells                120 (0.39%)              73 (0.24%)
r2 sign-off setup SS / hold FF  +15.1 / +9.6 ps          +13.4 / +12.7 ps
r3 sign-off setup SS / hold FF  +15.1 / +9.6 ps          +15.1 / +12.7 ps
r1 flat setup SS / hold FF      +16.0 / +12.3 ps         +14.8 / +12.7 ps
r2 flat setup SS / hold FF      +7.1 / +9.6 ps           +1.6 / +10.4 ps
insertion / skew (flat, SS)     410.0 / 48.4 ps          411.2 / 51.8 ps
==============================  =======================  =======================

Revision 2's flat setup margin, +1.6 ps, is again on a ``scan_in`` pin
into a slice's chain (``scan_in[9]`` to ``u_slice_4``'s
``g_lane[5].u_lane.contribution_slot[96]_reg/SI``), timed in ``func``
against the input budget. Sign-off of each level passes it, since the top's
sign-off times the slice by its Liberty view.
