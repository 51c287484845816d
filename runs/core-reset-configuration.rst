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
