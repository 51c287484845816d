Design review
=============

The plan was read against the requirements before design work started.
Each reading worked concrete cases through it and kept only faults that it
could show. A second reading of the plan found
cases S1 to S5. The table keeps each failing case, its severity, the fix now
in the specification, and the test or run that covers it. Runs of the
testbench are named ``lmu_tb`` with their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a register per column node and the finalizers in the middle,
       column 0 passes two nodes and column 1 one. Lane (0,7) reaches the
       column 1 node in the same cycle as lane (1,0), so result beats 7 and 8
       collide in every dot product.
     - high
     - The spine delays the activations by ``LANES + 1``, ``LANES`` and
       ``LANES - 1`` beats between columns (7, 6 and 5 with 6 lanes), so lane
       (c, l) reaches its finalizer exactly ``LANES * c + l`` cycles after
       lane (0, 0).
     - ``lmu_tb +test=drain``: back-to-back 32-beat dot products with a
       distinct weight vector per lane, every result beat checked, and the
       result beats of each dot product back to back.
   * - R2
     - A toggle-based configuration crossing gives reset outcomes that depend
       on how many writes came before. A core reset during which the ring
       writes once leaves the write untaken.
     - high
     - The core always follows the ring's registers. It takes the held word
       again after every core reset, and the defaults after every ring reset,
       through a four-phase handshake.
     - ``lmu_tb +test=core_reset`` and ``+test=ring_reset``: resets with one
       and with two ring writes, each followed by a checked dot product.
   * - R3
     - The top's 2% share of the IR drop fails with one source point per
       bump on the M8 and M9 mesh (2.7% at 1.6 W/mm2).
     - high
     - Each bump is modelled as its 16 um pad with source points on the M9
       straps under it, and the straps are sized for the SRAM columns.
     - ``signoff run signoff/lmu_top.toml --only power,ir`` on the routed
       top-3, fed at 920 points on the M9 straps under 90 bump pads
       (``scripts/bump_sources.tcl``): 1.26% at the top and 0.46% in the
       slice (slice-6), so the 1% and 2% split holds.
   * - R4
     - A new output scale taken between two dot products scales the results
       of the first one, which are still draining.
     - medium
     - Each dot product keeps the configuration current at its first beat,
       and its scale travels with it to the finalizer. TAKEN counts the
       configurations taken.
     - ``lmu_tb +test=ring``: scale and length changes written while results
       drain and while a last beat waits for credit.
   * - R5
     - On an idle unit both readies are high, a write and a first beat are
       accepted together, and one dot product mixes old and new weights.
     - medium
     - One registered direction state, never both readies high, weights
       first on a tie, and a change of direction only once the other
       pipeline is empty.
     - ``lmu_tb +test=weights``: both valids raised together on an idle unit
       and in the cycle ``wgt_ready`` rises.
   * - R6
     - A bin that saturates only on the last beat raises a one-cycle flag
       that ``ring_clk`` samples about one time in five.
     - medium
     - A sticky flag per lane in the ``clk`` domain, whose level crosses
       through synchronisers, cleared by a request with an acknowledge.
     - ``lmu_tb +test=extremes``: saturation on the last beat of 20
       back-to-back dot products, flags read after each.
   * - R7
     - 52% utilization is spent before taps, hold buffers and the clock tree.
     - medium
     - 52% is the floorplan figure (synthesized cells after scan replacement,
       taps and macros over the core). The routed figure is reported beside
       it.
     - ``scripts/check_floorplan.tcl`` on the placed slice in CI (51.8%),
       and the routed figure of runs slice-6 and slice-7 (53.9% and 53.8%)
       in the run records.
   * - R8
     - An 8:1 drain multiplexer in the band pulls 768 wires per half past
       the SRAMs.
     - medium
     - Each half's four lanes share a 192-bit AND-OR drain bus, and the band
       selects between the halves.
     - Global route of run slice-6 with no overflow (22% of the tracks
       used, M2 and M3 the fullest at 36%), in the run records.
   * - R9
     - The ``cells`` ceilings are twice the statement's estimates.
     - low
     - None. Synthesis settings alone move the count by half. The size is
       judged by our own count against 230,000 placed cells.
     - The cell count at the first synthesis and at each routed run, in the
       run records and the README: 267,626 placed cells for slice-6 and
       top-3, 16% over 230,000, and 276,015 for slice-9 and top-8 of
       release 1.0, 20% over (``scripts/measure.tcl``).
   * - S1
     - A ring reset returns the crossing word to its defaults while the core
       still sees the old request for two cycles, so the core can load a mix
       of old and new bits.
     - high
     - The held word has no reset. After a ring reset the ring side waits
       for its synchronisers to refill and for the core's copy of the
       request and its acknowledge to read low before it loads the word.
     - ``lmu_tb +test=ring_reset``, and the crossing check of sign-off on the
       top, which holds the word to the qualified scheme (passes on top-3).
       RTL simulation changes all bits together, so the bench alone cannot
       show the mix.
   * - S2
     - After a core reset the first beat is accepted before the configuration
       is reloaded, so the first dot product is framed with the reset value.
     - medium
     - ``act_ready`` stays low after a core reset until the core has taken the
       ring's held configuration and node 0's busy level has fallen. The
       level also holds while node 0 sees the core unloaded or still seeing a
       request, and falls only after two ``ring_clk`` edges at rest in a row
       (specification, "Configuration crossing").
     - ``lmu_tb +test=core_reset``: ``act_valid`` high in the first cycle after
       the reset, with a non-default length. ``lmu_tb +test=short_resets``:
       two to five short core resets while a write crosses, TAKEN read as
       ``act_ready`` rises equal to TAKEN once settled, and no lost cycle
       after it. ``single_reset`` and ``short_resets`` with synchronisers that
       may resolve each bit of the crossing one edge late (CI step
       ``late_sync``), which fail on the level without its two-edge filter.
       Every mutant of the busy level that changes an output is caught
       (``tests/cases/config_busy_mutants.txt`` and
       ``config_busy_late_mutants.txt``).
   * - S3
     - Nothing starts a change of direction, so under back-to-back dot
       products a waiting weight write blocks its port for ever.
     - medium
     - A waiting write closes ``act_ready`` at the next boundary between dot
       products. Writes give the port back when ``wgt_valid`` is low and
       ``act_valid`` is high.
     - ``lmu_tb +test=weights``: ``wgt_valid`` rises during continuous
       back-to-back dot products.
   * - S4
     - A clear of the saturation flags issued after a read also clears a
       flag that was set while the reply travelled.
     - medium
     - The clear carries a held mask of the flags to clear, and a
       saturation in the same cycle wins.
     - ``lmu_tb +test=extremes``: a lane that saturates after the read keeps
       its flag through a clear.
   * - S5
     - The ring port has no ready, and ring nodes leave reset a cycle or two
       apart, so the first bytes after a ring reset are lost or misframed.
     - medium
     - A new output ``ring_in_ready`` stays low until every ring node has left
       reset.
     - ``lmu_tb +test=ring_reset`` and ``+test=ring``: a frame sent in the first
       cycle ``ring_in_ready`` is high.

Findings from the first full pass
---------------------------------

A reading of the first full pass (runs slice-6 and top-3: constraints, flow
scripts, run records, pictures and the pending list) found cases F1 to F3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - In ``shift`` both clock ports carry one shift clock, and chains pass
       from ``clk`` flip-flops through a lockup latch into ``ring_clk`` ones
       and back. Both shift SDCs declared no hold relation between the
       clocks, and the top's said that no chain crosses, so the passages
       were never timed. The scan shift simulation drives both clocks from
       one source and cannot show a hold miss there.
     - high
     - The shift SDCs keep the one-period bound and the false hold path
       only on the functional crossings' D pins, by name (synchroniser first
       stages and held words). Every chain passage is timed for setup and
       hold.
     - runs/shift-crossings.rst: on slice-6 and top-3 the passages time at
       +4.2 to +4.7 ns setup and +4.9 to +5.3 ns hold. Sign-off's ``shift``
       mode at SS and FF on slice-8 (slack 36 of 36, SIGNOFF PASS). On
       top-6, sign-off's ``shift`` items passed at every corner
       (runs/top-signoff.rst); flat ``shift`` timing read -116.5 ps hold on
       the slices' 56 functional crossing endpoints until the flat script
       applied the slice's own exceptions under every slice (+33.7 ps at
       SS on the same database). On top-8 sign-off passed every ``shift``
       item and flat ``shift`` timing read hold +27.6 ps at SS and +7.1 ps
       at FF (runs/top-signoff.rst).
   * - F2
     - The stock top clock tree gave 104.2 ps of flat skew (limit 100), the
       slice ``clk`` pins 66.5 ps apart and 215 to 232 ps of slew at the
       outer slices' roots. ``ring_clk`` had no tree at the slices: 349 ps
       of slew at 16 pins.
     - high
     - A tree built from the floorplan (``flow/top_clock_tree.tcl``): an
       entry buffer and trunk from the north pin to the spine centre, a
       symmetric spine to one tap per column driving the north and the
       south slice pin through equal wires, on a double-spacing rule,
       and the top's roots delayed to the slices' internal insertion.
       ``ring_clk`` is built the same way. The router keeps the trunk on M4
       and M5, since it gives a layer range only to all clock nets
       together, so the plan's upper-layer trunk is not met.
     - runs/top-clock-tree.rst, on top-3's placement: slice pins 0.8 ps
       apart, flat spread 41.6 ps, ring_clk slew 51 ps at TT. Routed,
       on top-6 (``scripts/flat_sta.tcl``, SS): flat skew 53.4 ps over
       32,395 sinks and 24 SRAMs, insertion 416.9 ps, slice ``clk`` pins
       1.3 ps apart, top sinks within 21.0 ps of the slices' mean; port
       skew 18.8 ps by sign-off. One leaf of the top's own tree missed the
       TT slew limit by 0.2 ps and wide leaves now take BUFx8
       (runs/top-signoff.rst). On top-8: flat skew 48.3 ps and insertion
       411.0 ps at SS, clock slew at most 49.0 ps at TT, port skew 19.5 ps,
       SIGNOFF PASS lmu_top.
   * - F3
     - At 869.6 ps the routed slice misses by about 28 ps, and after the
       netlist freeze only a timing ECO of at most 4% of instances may
       change a level. If the failing paths span more cells than that,
       revision 2 cannot close.
     - high
     - Both routed levels are timed at 869.6 ps before revision 1's netlist
       freezes (``scripts/trial_timing.tcl``), and the cells on failing
       paths are counted against 4%. The top's one register path that
       missed at 1.10 GHz (``act_valid`` into the sequencer) was mended by
       placement before the freeze.
     - runs/trial-1150mhz.rst: on slice-6 and top-3, 329 cells (1.10%) in
       the slice and 438 (1.56%) in the top. On slice-8 revision 2's first
       report read -23.4 ps over 24 endpoints, and one round of 158 swaps
       (0.51%) closed it (runs/revision2-slice.rst). On top-6 revision 2's
       first report read -28.3 ps over 15 endpoints at 869.5 ps, and one
       round of 47 swaps (0.16%) took it to +2.5 ps by the round's own
       report. On top-8 the trial counted 149 top cells (0.49%) and 276
       slice cells (0.90%) on failing paths at 869.6 ps; revision 2's round
       changed 28 top cells (0.09%) for +15.2 ps (runs/trial-1150mhz.rst,
       runs/revision2-top.rst). Flat timing of revision 2 then missed by
       3.2 ps on two ``scan_in`` paths into the slices; the slice's round 2
       (6 LVT swaps behind its ``scan_in`` pins, within its hold margin at
       FF) took flat setup to +15.2 ps, with 164 slice changes (0.53%)
       in all (runs/revision2-slice.rst).

Findings from release 1.0
-------------------------

A reading of release 1.0 (README, run records, pictures, constraints,
sign-off configurations, flow and hand-off scripts) found cases F4 to F7,
and a reading of the plan for release 1.1 against the same project found
P1 to P5 in the plan itself. Release 1.1 answers all nine.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F4
     - Release 1.0's top ends its routed ECO with 134 router markers (67
       metal spacing, 33 shorts, 23 cut spacing, 11 end-of-line), kept from
       round 4 to round 64, after 161 in the run before. Two lie in windows
       that no draw of sign-off's DRC read.
     - high
     - The routed stages of both levels fail when the router's final
       marker count is not zero (flow/routing.tcl). The top repairs slew
       and capacitance at global routing with a 20% margin, so that the
       routed ECO stays small. The tree builder's own non-default rule,
       whose wires met the rails on M1 and M2, is left off; the trunk keeps
       its rule on M4 to M7. Both routed ECO passes of the top route the
       whole design again from the global routes, which hold the edits, and
       a third pass of flavour swaps only (no new wire) takes any pin still
       over the slew limit. The ECO's global route sets the flow's layers
       again, and nets beside markers that the router cannot clear are
       routed again from their guides.
     - ``tests/cases/router_markers.tcl`` (a report with two markers, a
       missing and an unreadable report each stop the stage).
       runs/top-route.rst, top-11 and top-13: 0 markers after every pass.
   * - F5
     - The hand-off SDC files source the sign-off command's helper by its
       path on this machine, so an integrator's timer cannot read them.
     - high
     - ``make handoff`` writes each level's SDC for each mode in literal
       SDC, with every port budget against its reference register by
       ``-reference_pin``.
     - The hand-off SDC test (doc/integration.rst), runs/handoff-sdc.rst.
   * - F6
     - The README named a tag for release 1.0 that a clone of main does
       not have.
     - medium
     - Releases are recorded by commit in doc/release_notes.rst, and the
       README names no tag.
     - doc/release_notes.rst, read against ``git tag`` in a clone of main
       (no tag).
   * - F7
     - Neither level holds a spare cell, so a functional fix after the
       base layers are taped out needs new base layers for the whole unit.
     - medium
     - Spare clusters over the logic regions of both levels, about 0.9% of
       each level's cells, with inputs tied, outputs free and eight scan
       flip-flops a level (doc/spec.rst, "Spare cells").
     - ``make measure`` counts them by region on the routed databases;
       ``make measure-bad`` fails on a top without them.
   * - P1
     - Spare flip-flops with tied pins would fail the floorplan and scan
       check, be left unclocked, or leave the unit short of full scan.
     - medium
     - Spare flip-flops are scan flip-flops on their region's functional
       clock, SE on ``scan_en``, D tied low, created before stitching so
       that they join the chains. They stay in the repair's reach, since
       the hold repair stops at a ``dont_touch`` scan input (run top-12),
       so a repair may change their drive or flavour.
     - The floorplan and scan check on the placed and routed levels; scan
       shift through every chain; ``make measure`` (each spare flip-flop
       clocked, on ``scan_en`` and in a chain).
   * - P2
     - A hand-off SDC with numbers for the port budgets is right at one
       corner only, since insertion is 411.0 ps at SS and 264.6 ps at FF.
     - high
     - Budgets are written by ``-reference_pin`` with the pin's name, and
       the pin's distance from the mean arrival is given per corner.
     - The hand-off SDC test, runs/handoff-sdc.rst.
   * - P3
     - A hand-off SDC test that compares only worst slack cannot fail on a
       removed port delay, which only leaves that port untimed.
     - medium
     - Literal SDC only; ``check_setup`` with no port without a delay and
       no unconstrained endpoint; slack compared per port, mode and corner.
     - The hand-off SDC test fails on a copy with one port delay removed
       and on a copy that still sources a file.
   * - P4
     - Sign-off's ``record`` check holds figures within 2% of
       runs/signoff.csv, and a rebuild with spares and a new routed ECO
       moves them on purpose, so a first clean ``make signoff`` would fail.
     - medium
     - Build both revisions, run ``signoff run --record`` on every
       configuration, commit the record with the flow, and only then run
       ``make signoff`` from an empty build folder.
     - runs/signoff.csv and the release record of release 1.1.
   * - P5
     - The zero-marker aim was checked by nothing, and repair on
       global-route parasitics was already in the flow.
     - medium
     - The routed stages fail on a nonzero marker count, and the fixes aim
       at the gap between the global-route estimate and extraction.
     - ``tests/cases/router_markers.tcl``; runs/top-route.rst.

Findings from release 1.1
-------------------------

A reading of release 1.1 (README, run records, pictures, worst paths, spare
set, flow and hand-off scripts) found cases F8 to F10, and a reading of the
plan for revision 3 against the same project found M1 to M5 in the plan
itself. The same reading worked the gate-level rewrite of the underflow
through every case and found it exact. Revision 3 holds all eight fixes,
and run top-r3-3 and its ``--record`` sign-off cover them (run record
"Revision 3 top: metal-only functional change").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F8
     - Both passes of the top's routed ECO remove every signal wire and
       route the whole design again, because incremental routes among the
       spine's kept wires did not converge (409, 69 and 60 markers). A
       metal fix made by that stage would change the masks of M2 to M7 for
       some twenty gates.
     - high for a metal fix
     - Revision 3 routes only the nets that its change touches and keeps
       every other wire. Its ``[frozen]`` table names the unchanged layers.
     - Run record "Revision 3 top: metal-only functional change": the 38
       changed nets alone are rerouted. The frozen check of ``lmu_top_r3``
       keeps the masks of V0 and of M5 and above.
   * - F9
     - Insertion rose from 411.0 to 419.4 ps and skew from 48.3 to 55.9 ps
       between releases 1.0 and 1.1, both within their limits, and the
       release record did not break them down.
     - low
     - Flat timing gives insertion and skew by level: the slice tree, the
       top trunk and the top's own sinks.
     - Flat timing by level (``scripts/flat_sta.tcl``), the same in
       revisions 2 and 3: slice tree skew 46.8 ps, top trunk 9.9 ps to the
       slice pins and 30.5 ps to the 639 leaf buffers, top leaf stage
       18.1 ps, top sinks 37.7 ps.
   * - F10
     - The top's worst slew pin reads 318.3 ps against the 320 ps limit, so
       any longer wire on its net fails the electrical check.
     - low
     - A change that routes near it checks slew before detailed routing.
       The tapped nets of revision 3 were read at 133.4 ps at worst.
     - ``lmu_top_r3`` sign-off, electrical check (13 of 13 items).
   * - M1
     - The committed cases hold revision 1's results. 11 of the 48 lanes of
       the small-results case underflow with a nonzero total and expect
       0x00, so every revision 3 bench run would fail.
     - high
     - Revision 3 has its own case folder, written by its patched model and
       read by its patched bench. Revisions 1 and 2 keep theirs.
     - ``tests/cases/revision3`` and the patched bench, run record
       "Revision 3 function verification".
   * - M2
     - Routing only the touched nets had no working method in the spine.
       Kept wires left 161 and 47 markers, rip-up diverged, and the stage's
       fallback removes every signal wire.
     - high
     - The changed nets are routed in a scratch session in which every
       other net is special, and the routes are spliced back.
     - Run record "Revision 3 top: metal-only functional change": 38
       nets rerouted, no full reroute, and the router's check on the
       spliced database clean after three passes. Sign-off's frozen check
       of ``lmu_top_r3`` (``nets_rerouted``) and the mask list (M1 to M4
       and V1 to V3 differ).
   * - M3
     - Synthesis flattens node 0's read multiplexer and the ring node's byte
       multiplexer into one cone. A change that taps the byte multiplexer
       makes a read of REVISION followed by a read of slice 0's SAT return
       0x00, and a write frame to register 4 return with bits 1 and 0 set.
     - high
     - Register 4's value enters the byte only through the AND3 of the
       data-byte flag, the frame's hit on node 0 and its read flag, so
       passing bytes and write frames return unchanged.
     - ``lmu_tb +test=revision``: REVISION right before and after SAT, and
       write frames to register 4.
   * - M4
     - The plan said that only spare and tie cells change connections, but
       the D pins of ``result[0]`` and ``result[7]`` and node 0's read-data
       sinks move, so a ``[frozen]`` table that keeps the netlist fails,
       and revision 2's logic keep forbids the change.
     - medium
     - The ``[frozen]`` table starts from revision 2's final top with fill
       and keeps base layers, placement, clock tree, pins, pin order and
       outline with the unchanged layers, without netlist or logic keeps.
     - The ``[frozen]`` table of ``lmu_top_r3``.
   * - M5
     - A second top-sized function run in CI takes it to about 25 minutes,
       and without it a patch that stops applying shows only in ``make
       signoff``. The sign-off record has no revision 3 rows, so the first
       clean run would fail its record check.
     - medium
     - Revision 3's function checks run in CI beside revision 1's. A build
       with ``--record`` comes before the clean release build.
     - CI, 19 of 19 steps (run record "Revision 3 function
       verification"). The ``--record`` sign-off of run top-r3-3, after
       the rebuilt slice's own, passed and wrote revision 3's rows of
       runs/signoff.csv (254.72 mW, the slices counted). The earlier
       ``--record`` run of top-r3-2 came before the slice's own sign-off,
       failed ``levels`` and left the slices out of its power, and its rows
       were not kept. ``make signoff`` signs off the slices before the
       tops.

Findings from the layout of the mended RTL
------------------------------------------

Revision 3's change made again on the layout of the mended RTL (run
top-r3-4) found two cases that the earlier layout did not show, and the
layouts of the RTL of b0f744a and 1ce9653 found one more each. Runs
top-r3-6, top-r3-9 and top-r3-10 and their sign-offs cover them (run record
"Revision 3 top: metal-only functional change", sections "top-r3-6",
"top-r3-7 to top-r3-9" and "top-r3-10").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A tapped net of the change had been routed through M5 in revision
       2 (``_01386_``, one M4 to M5 jog with two VIA45). Removing each
       changed net's whole wire and routing it again on M2 to M4 removed
       one of those vias, and sign-off's frozen check, which holds V4 and
       every layer above it, failed.
     - high
     - A changed net that only gains pins and whose wire reaches above M4
       keeps its wire, and the router joins the new pins to its nearest
       M2 to M4 segment with a stub. A net that would also lose a pin
       stops the ECO stage.
     - ``lmu_top_r3`` sign-off, ``frozen`` 18 of 18 on top-r3-6; the mask
       list reads M1 to M4 and V1 to V3.
   * - L2
     - The router's rules hold no corner spacing of M1 (M1.S.6) and no
       spacing of V1 by its M2 end cap (V1.S.4). The new wires of
       top-r3-4 broke them three times beside the spares, and neither the
       router nor its check saw it.
     - low (sign-off's deck does not judge either rule)
     - Each routing pass whose router check is clean runs the kit's deck
       on the new wires' windows against revision 2, and every new marker
       becomes a keep-out of the next pass.
     - Run top-r3-6: two new markers in pass 4, none in pass 5; ``make
       drc-windows-r3`` on the change's full windows.
   * - L3
     - On a new layout of revisions 1 and 2 (top-15-r2), the spare choice,
       which took each gate's nearest free spare of its kind in the patch's
       order, gave the north finalizer's underflow term the skew cluster's
       NAND2s and sent the south bit 0 to a cluster 18 um away and back:
       -12.6 ps of setup at SS on the south ``result[0]``.
     - high
     - The gates of bit 0's path take their spares first in both
       finalizers, a gate is also drawn to the placed gates that it drives,
       and an OAI21 or AOI21 with one input on the tie net stands in for a
       NAND2.
     - Run top-r3-9: both ``result[0]`` paths +27.1 and +27.6 ps at the
       top's probe; ``lmu_top_r3`` sign-off.
   * - L4
     - On the layout of the RTL of 1ce9653 (top-16-r2), the router's check
       found markers beside held nets with bus-bit names, whose escapes the
       routing passes dropped, and one freed net reached a slice's pin
       above M4. The route stage stopped in its second and then its third
       pass.
     - high (revision 3 could not be built)
     - Names keep their escapes in both scripts that free held nets, and a
       net to a slice's pin or a port stays held; its marker becomes a
       keep-out.
     - Run top-r3-10: route clean in 3 passes; the bus-bit case of
       ``tests/cases/revision3_keepouts.py`` (CI step
       ``revision3_keepouts``), which fails on the old script.
