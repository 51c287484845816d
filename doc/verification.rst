LMU verification
================

The testbench ``tb/lmu_tb.sv`` drives ``lmu_top`` at its ports only and checks
every result beat against its own model of the arithmetic, written from "LMU
specification". The Python model ``model/lmu_model.py`` is a second, separate
model of the same arithmetic. It generates the cases in ``tests/cases``, which
the ``extremes`` run reads, so the two models are compared bit for bit on
those cases. The slice is tested where it stands, in all eight copies.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The
nine runs other than ``short_resets`` took 2.1 s together in the run named
under "Coverage and mutants" (extremes 0.7 s, ring 0.4 s, the rest 0.3 s or
less each), and each ``short_resets`` run takes about 0.4 s. Nearly
all of signoff's bench check, 90 to 105 s at the top, is the Verilator build.

=============  ===============================================================
run            what it checks
=============  ===============================================================
workload       back-to-back dot products of 32 to 256 beats with ``res_ready``
               high; prints ``FIGURE lane_products_per_cycle`` (4.0)
latency        uncontended dot products; prints
               ``FIGURE result_latency_cycles`` (16)
backpressure   random ``res_ready`` and ``act_valid`` gaps, no loss, no reorder,
               data held while stalled
weights        direction changes, both valids together on an idle unit and in
               the cycle ``wgt_ready`` rises, writes during back-to-back dot
               products (findings R5 and S3)
ring           frames, hop counts, LENGTH clamp, STATUS, TAKEN, scale and length
               changes while results drain and while a last beat waits for
               credit (R4)
core_reset     ``rst_n`` alone in mid-traffic, one and two ring writes inside the
               reset, accesses in the first cycle after it, the weight
               direction of an idle unit after a reset, a two-cycle reset
               with a dot product offered as it ends, a LENGTH write inside
               the reset whose first dot product is checked at 64 beats, and
               a TAKEN read whose data byte passes node 0 as ``act_ready``
               rises and must count every take (R2, S2)
ring_reset     ``ring_rst_n`` alone in mid-traffic, after one and two writes, a
               frame in the first cycle ``ring_in_ready`` is high, the
               bring-up with LENGTH 99 and SCALE 40 written while ``rst_n`` is
               low and 100-beat vectors offered as it rises (every result
               checked, the first 16 cycles after beat 99), and a ring reset
               during the first take after a core reset, after which the
               first dot product must use the defaults (R2, S1, S5)
extremes       zero codes, bin saturation both ways, underflow, output
               saturation and underflow, 32 and 256 beats, saturation on the
               last beat of 20 dot products, masked clears, clears written
               while an earlier one crosses, two clears back to back with
               the core clock at 20 ns, and three clears inside one
               acknowledge round trip at both core periods (R6, S4)
drain          back-to-back 32-beat dot products with a distinct weight vector
               per lane, every beat checked, beats of a dot product back to
               back (R1)
short_resets   16 rounds of two to five ``rst_n`` pulses in a row, each 2 to 8
               cycles low with 0 to 12 cycles high between them, from 0.5 to
               15.5 ns after the data byte of a LENGTH or SCALE write enters
               node 0, all drawn from the seed. Every fourth round has dot
               products streaming while the write crosses. TAKEN read as
               ``act_ready`` rises must equal TAKEN once the unit has settled,
               ``act_ready`` may not fall between dot products after it rises,
               and three dot products on the new value are checked (seeds 10,
               11 and 12, and 12 in revision 3)
single_reset   as ``short_resets``, with one ``rst_n`` pulse of 4 to 8 cycles,
               10 to 30 cycles after the data byte of a SCALE write enters
               node 0. It runs in CI with the late-resolving synchroniser
               model (see "Mutants of node 0's busy level"), not in
               sign-off's bench
=============  ===============================================================

Every run also checks, in every cycle, that the two readies are never high
together, that no write is accepted inside a dot product, and the turnaround
bounds of "LMU interface". It checks every change of direction as well.
``wgt_ready`` rises only after a cycle in which ``wgt_valid`` was high, and falls
only after a cycle in which ``act_valid`` was high and ``wgt_valid`` low. The one
exception is the end of a core reset, after which the direction is weights
whatever the valids. ``wgt_ready`` must then be high by the fourth edge after
``rst_n`` rises, because the reset ends two or three cycles after the pin, and
it stays high on an idle unit until the first beat is offered.

One check goes beyond the interface, which leaves ``res_data`` free while
``res_valid`` is low. The specification gives each finalizer its own clock
gate, and while no result is on its way both gates are closed, so the
finalizers' result registers hold. The result register copies them whenever
the FIFO is empty, so ``res_data`` must keep its value in every cycle in which
``res_valid`` is low and every dot product's results have been taken. This is
the only sign of those gates at the ports. Each run ends with eight idle
cycles, so that every run, the drain run included, passes through such cycles.

Clears inside one round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear crossing is a four-phase handshake, so it must hold at any ratio of
the two clocks, which are asynchronous. At the specified periods the core
drops its acknowledge within three core cycles of the request falling, well
inside one ring cycle, so a ring side that loaded the next clear without waiting for the
acknowledge to fall would still work, and no test at those periods can tell
the difference. The ``extremes`` run therefore sets two flags, slows the core
clock to 20 ns (four ring cycles), and writes two clears back to back. A clear loaded while the previous acknowledge is still crossing
raises its request for only one ring cycle, which a 20 ns core misses, so the
second flag stays set and the run fails. The bench then waits 80 ring cycles
before it reads SAT, because the interface gives the clear's timing in ring
cycles only for the specified periods. The core clock goes back to its
period afterwards.

Last, the run sets every flag of one slice and writes three clears of one
lane each in back-to-back frames. The second and third pass the node 2 and
4 ring cycles after the first, long before its acknowledge has fallen, so
both wait, merged, for the next handshake. A SAT read follows in every other
ring cycle for 34 cycles. Each read must show the three lanes that no clear
names still set, the first lane clear from 10 ring cycles after its frame on,
as the interface requires, and each merged lane clear from 22 ring cycles
after its own frame. The interface gives no figure for a merged clear, so we
allow one more round trip of 12 ring cycles, as the flag model of the other
runs does. The same three clears are then written with the core clock at
20 ns, where only the end state is checked, after 80 ring cycles.

Coverage and mutants
--------------------

Both run in CI on both levels. The top's figures below are from the run of
26 December 2026 on the RTL with node 0's present busy level,
``signoff run signoff/lmu_top.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/s32_top_function``,
and the slice's from the run of 21 December 2026 with
``signoff/lmu_slice.toml`` and ``--out build/dev_mutants/slice`` (its RTL
has not changed since). Both ended in SIGNOFF PARTIAL with all five checks
passed. The top's one missed branch is the sequencer's unreachable else
(``rtl/lmu_sequencer.sv`` line 162).

==========  ==================  ===================  ============  ============
level       lines               branches             mutants       control
==========  ==================  ===================  ============  ============
lmu_top     100% (446 of 446)   99.5% (188 of 189)   30 of 30      20 of 20
lmu_slice   100% (154 of 154)   100% (58 of 58)      30 of 30      20 of 20
==========  ==================  ===================  ============  ============

The bars are 90% for lines and branches, and 26 of 30 and 14 of 20 for
mutants. At the top one mutant of each draw was proved equivalent and
replaced. With the bench as it was before the direction, ``res_data`` and
three-clear checks, the same draws caught 29 of 30 at the top and 30 of 30 at
the slice.

The branch that no run reaches is the sequencer's wait while the direction
turns back to activations (the ``else`` of ``TO_ACTIVATIONS``). It cannot be
reached. The direction reaches weights only with the settle count at zero,
and a write sets the count to 2, so the turn back always starts with the
count at 1 and ends in the next cycle.

Three survivors of earlier draws are answered by the tests above:

* In the slice, the acknowledge synchroniser of the clear crossing stuck at
  0 in the load condition, so a clear is loaded while the previous
  acknowledge is still crossing. The two clears with a slow core clock catch
  it, and so does the slow half of the three-clear test, where the merged
  clear is lost and two lanes stay set.
* At the top, bit 0 of the sequencer's next direction stuck at 0 on its way
  into the direction register. A turn back to activations is then stored as
  weights, and ``wgt_ready`` rises again for one cycle with no write offered,
  which the direction rule above catches in the ``weights`` run.
* At the top, the north finalizer's clock-gate enable stuck at 1 (mutant 6).
  The finalizer then clocks in every cycle, and one cycle after a dot
  product's last result it computes zero from the idle drain chains, so
  ``res_data[7:0]`` drops to 0x00 while ``res_valid`` is low. The check that
  ``res_data`` holds while no result is on its way catches it in the drain
  run, the first one tried (``res_data changed from 5ce9 to 5c00``).

The gate cannot be probed from inside the design. The sign-off bench may not
reach inside ``dut`` (the design check fails on a hierarchical name or a
bind), and the mutants run on a flattened copy of the RTL in which the
gate's hierarchical names do not exist, so the bench sees the gate at
``res_data``.

We also ran all nine runs, with the bench before and after these changes, on
copies of the RTL with these faults written in by hand, in every instance of
the module:

==========================================  ==============  ==============
fault                                       before          after
==========================================  ==============  ==============
finalizer gate enable held at 1             not caught      9 of 9 runs
direction reset to activations              not caught      9 of 9 runs
direction reset to the turn back            not caught      9 of 9 runs
direction reset to the turn to weights      not caught      not caught
clear loaded while the acknowledge is high  extremes        extremes
clear loaded while the request is high      ring, extremes  ring, extremes
request dropped after one ring cycle        extremes        extremes
merged clear mask lost                      ring            ring, extremes
core acknowledge held at 0                  ring, extremes  ring, extremes
clear applied in every request cycle        not caught      not caught
==========================================  ==============  ==============

The direction reset to the turn to weights changes nothing at the ports,
since that state moves to weights at the first edge with the settle count at
zero. The last fault clears the flags in every cycle in which the core sees
the request high, not only in the first. It acts as one clear in the last of
those cycles, several core cycles late, which the interface allows, since it
fixes the moment of a clear only to within 10 ring cycles.

Four-state check
----------------

``scripts/xcheck.sh`` builds ``tb/xcheck_tb.sv`` with ``lmu_top``, the SRAM model
``tb/models/fakeram_256x64.sv`` and the kit's own Verilog model of the clock
gate in Icarus Verilog (``iverilog -g2012``), and runs it under
``build/xcheck``. It prints one ``PASS`` or ``FAIL`` line with the reason and
exits nonzero on a failure. Both resets are low from the start, and every
data input carries X whenever its valid is low. The ring leaves reset first,
then the core, and the unit idles for 40 ring cycles while the core takes the
ring's configuration. A STATUS read follows on the ring, then 256 weight writes
and one dot product of 32 beats with every term at 1.0.

The control outputs are ``act_ready``, ``wgt_ready``, ``res_valid``,
``ring_in_ready`` and ``ring_out_valid``. Each is checked for 0 or 1 in the
middle of every cycle of its clock from the third edge on, because a reset
takes effect two cycles after its pin falls and the outputs are registers.
The data outputs ``res_data`` and ``ring_out`` are checked only while their
valid is high, and ``scan_out`` is a constant in the RTL. Each of the 24 result
beats must be 0x7878, the worked example of the specification (code 120 in
every lane), so a misread of the RTL would show. The run covers 695 core and
126 ring cycles and passes. It takes about 40 s, most of it the Icarus
build.

Icarus reads every RTL file. It notes that it makes some ``always_comb``
blocks (in ``lmu_ring_node`` and ``lmu_finalizer``) sensitive to a whole vector
where a constant part-select is read, which changes no value, and it skips the
timing checks and some timing paths of the kit's cell models, which the
check does not need.

``scripts/xcheck.sh --broken`` is the self-test. It copies the RTL to
``build/xcheck/broken``, removes the reset of the result FIFO's read pointer
with sed, and runs the same bench on the copy. The copy fails with
``res_valid is x at core cycle 54``, in the first cycle after the core reset
ends, and the self-test then passes. It exits nonzero if the copy is not
caught. Both steps run in CI side by side.

Revision 3's routing passes
---------------------------

Revision 3's route turns each marker into a keep-out or a net to route
in the next pass: ``flow/revision3_keepouts.py`` reads the router's
markers and ``flow/revision3_kit_keepouts.py`` the new markers of the
kit's deck on the new wires. ``tests/cases/revision3_keepouts.py`` runs
both on known reports in CI (step ``revision3_keepouts``): a held signal
net is freed, a marker against a clock net or a kept net's old wire
becomes a keep-out, an M1 rule goes on V1, and a marker of no routed net,
a V4 or base-layer rule, a count that differs from the listed markers, an
unparsed marker line, a report without a verdict and a DEF without units
all stop the pass. The test was seen to fail with the M1 rule put on M1,
and with a kept net's old wire freed like a signal net.

Mutants of node 0's busy level
------------------------------

Sign-off's mutant draw does not reach node 0's busy level, which holds
``act_ready`` after a core reset. Its mutants run in CI in two lists.

``tests/cases/config_busy_mutants.txt`` runs on revision 3's bench (step
``config_busy_mutants``, with ``scripts/revision3_bench.py mutants``), whose
lines of node 0 equal those of revisions 1 and 2. The offer and the request
stuck at 0, the loaded term inverted, the offer stuck at 1 and the level's
reset value of 0 are caught. The request stuck at 0 is caught by
``short_resets`` alone. Three mutants are listed as equivalent and survive:
the acknowledge in place of the core's copy of the request (the core's
acknowledge is never high without that copy), the load stuck at 0 (a load
lies between an offer and a request, so the rest condition cannot hold at
the edge before it or after it), and a reset value of 1 for the filter's
last sample (the ring reset sets the offer).

``tests/cases/config_busy_late_mutants.txt`` runs on the bench built with
``tb/models/lmu_sync_late.sv`` and ``tb/config_busy_check.sv`` (step
``late_sync``, ``scripts/late_sync.py``). The model lets each bit of the
configuration crossing's synchronisers resolve a change one edge late, each
bit on its own, once a change, at a seeded draw of one in two. The checker
holds node 0's busy level to its rule at every ``ring_clk`` edge. The step
runs ``short_resets`` and ``single_reset`` for 60 seeds each on the RTL, and
every run must pass. In the step the checker reports each of the five
mutants first. Built without the checker, the bench alone failed the three
mutants that take the filter out and the loaded term stuck at 0, but not
the core's copy of the request stuck at 0 (200 runs). The specification's
argument for the filter does not rest on that term. Without it the level
falls while node 0 still sees the core's copy of the request, which by
reasoning moves the rise of ``act_ready`` earlier but adds no take.

The model is late only, never early, and is applied to the configuration
crossing alone. Applied to the reset synchronisers too, it fails
``core_reset`` on the exact edge at which the core leaves reset, which that
test checks, so those keep plain timing. Each test draws one ring clock phase
from its seed, and the clock ratio moves the phase from there.

CI time
-------

With ``-j 4``, the function checks of the top took 571 s without coverage and
627 s with it, and those of the slice 173 s and 249 s. The coverage check
itself took 111 s at the top and 190 s at the slice, partly overlapping the
mutants. Adding coverage therefore lengthens the function group by about
130 s, and the four-state steps run beside it in about 40 s. CI now runs
revision 1 and revision 3 of the top side by side with ``-j 6`` each, and the
slice after revision 1. With revision 3's steps the whole of ``make test``
took 497 s (run record "Revision 3 function verification").

Revision 3
----------

Revision 3 changes the function in two places. A dot product whose total is
nonzero but whose code comes out at zero or below returns the smallest code
with the total's sign (0x01 or 0x81) where revisions 1 and 2 return 0x00, and
register 4 of ring node 0 is REVISION, which reads 3 and ignores writes. An
exact zero total still gives 0x00. The RTL, the model and the testbench of
revision 3 are patches in ``eco/revision3``, which ``make revision3-sources``
applies to copies in ``build/revision3``. Its sign-off configuration,
``signoff/lmu_top_r3.toml``, reads ``eco/revision3/design.json``, so revisions
1 and 2 still build and test from the sources as they are.

The patched model writes revision 3's own cases into ``tests/cases/revision3``
(``make revision3-cases``). They have the same inputs as the cases in
``tests/cases`` and differ only in the 11 lanes of ``small_results.hex`` whose
nonzero total underflows. ``make revision3-model`` runs the patched model's
self-test, which works the specification's example at output scales 118 to 120
and 255, and recomputes the committed cases, so a model change without new
cases fails.

The patched testbench reads those cases, expects the new underflow result in
its own arithmetic and 3 in every read of REVISION, and has two more runs:

=========  ===================================================================
run        what it checks
=========  ===================================================================
underflow  eight dot products at output scales 0, 1, 37 and 255, each twice
           with the signs swapped; each lane is one of 16 kinds: codes 0, 1
           and 2 at each scale, codes far below zero, exact zero totals
           from zero codes, from products below 2^-8 and from terms that
           cancel in one bin, across beats and across bins, a total of 1 left
           after cancellation, and saturation at codes 127 and 151, each kind
           in both finalizers and with both signs
revision   REVISION read through the end of a ring reset while the core is
           still in reset, writes to it with data 0x00, 0xFC, 0xFF and 0x03,
           registers 5 to 7, register 4 of every other node read and
           written, REVISION right before and after SAT of slices 0, 1 and 7
           with flags set, and reads inside a core reset and in the first ring
           cycles after a ring reset, both in mid-traffic
=========  ===================================================================

In the underflow run the bench also holds its own arithmetic to the codes
that we worked by hand for each kind, so the bench's model cannot follow a
mistake in the RTL's. The reads next to SAT and the write frames matter for
the metal change. If it took REVISION from the ring node's byte multiplexer
instead of node 0's read data, the value would also show in passing frames,
in the data of writes to register 4 (bits 1 and 0 set), or in the SAT read
that follows.

Three checks of our own go with it, each with a bad input that it must
reject:

* ``make revision3-cross-check`` (``scripts/revision3_bench.py cross-check``)
  builds revision 2's bench on revision 3's RTL and revision 3's bench on
  revision 2's RTL with Verilator, and passes only when both fail. A build
  error or a run without a verdict fails it. ``make
  revision3-cross-check-bad`` points revision 2's bench at its own RTL,
  which must be rejected.
* ``make revision3-mutants`` builds every mutant of the lines that the RTL
  patch adds (``tests/cases/revision3_mutants.txt``, of the kinds that
  sign-off draws) into one bench, chosen at run time. Every run must pass
  with no mutant on, and each mutant must be caught by some run. Sign-off's
  own draw puts at most one mutant on these lines. ``make
  revision3-mutants-bad`` runs a mutant that changes nothing, which must be
  reported.
* ``scripts/xcheck.sh --revision3`` (``make revision3-xcheck``) runs the
  four-state check on the patched copies, and ``--revision3 --broken`` is its
  self-test.

CI runs the patched model, sign-off's function checks of ``lmu_top_r3``
beside those of revision 1, the cross-check, the mutants of the changed lines
and both four-state steps. The figures are in the run record "Revision 3
function verification".

Gate level and scan
-------------------

Sign-off's gate-level simulation runs the bench on the synthesized and the
final netlists from three random starts and from all ones. On the slice
(slice-6) all 18 runs pass. At the top (top-3) every run first stopped at
time 0, because the slice's two assertions checked the arbitrary state
before the first reset; with the assertions held off until ``rst_n`` is
released, the same netlists pass 18 of 18. On top-3 the top's equivalence
checks failed on the stitched slice ``scan_in`` pins and on two unnamed
registers; with each chain threaded from the slice's own ``scan_in`` port
and the register names kept through synthesis, ``equiv`` passes at both
levels and in both revisions (runs/release-1.0.rst).

``scripts/scan_shift.sh`` (``make scan-shift``) builds the final netlist of a
level with Verilator, the top with the slice's netlist in every copy, and the
models of the scan flip-flop, lockup latch and clock gate in
``tb/models/asap7_sequential.sv``. With ``scan_en`` high and both clocks in
phase it shifts a pseudo-random stream and a walking one through every chain
at once and checks each ``scan_out`` after the chain's length, inverted when
the chain has an odd count of flip-flops. Both slice chains and all 16 top
chains pass (3,622 and 4,242 shift cycles on slice-13 and top-16, and 4,242
on revision 3, top-r3-10). ``make scan-shift-bad`` swaps the
scan input of one flip-flop in a copy of the slice netlist and passes only if
that chain alone fails, which it does. The hand-written netlists in
``tests/cases/scan_shift_small*.v`` were used to write the script.

Implementation checks in ``make signoff``
-----------------------------------------

``make signoff`` on 31ad24d, from an empty build folder in a fresh clone
(runs/release-1.0.rst), ran, beside sign-off, the four-state check and its
bad input, scan shift through the 2 slice and 16 top chains and its bad
netlist, the floorplan and scan check and its bad database, the
measurements and their bad input, and flat timing of both levels linked
(``scripts/flat_sta.tcl``) with its self-test at impossible limits. All
passed, and flat timing failed 0 of 10 checks for each revision. On
ba777cc, flat timing of revision 2 had failed its setup check at SS by
3.2 ps on two ``scan_in`` paths into the slices; the slice's round 2 of
revision 2 took them to +15.2 ps (runs/revision2-slice.rst).
In ``shift`` the flat script applies the slice's own crossing
exceptions under every slice (the top's shift SDC does not reach inside the
slices); without them, flat ``shift`` hold read -116.5 ps on the slices' 56
functional crossing endpoints (run top-6).

Not run
-------

Functional patterns through the scan chains (capture), and any fault
coverage figure, are not run.

Mutants of node 0's busy level were run at one ring clock phase a test (see
"Mutants of node 0's busy level"). The late-resolving synchroniser model is
applied to the configuration crossing only.

Sign-off's DRC reads a draw of windows in each run: 36 of the slice's 121
and 275 of the top's 1,372. On the release databases we ran it again with
other seeds (``--only drc --seed N``). The slice was read in four draws,
73 distinct windows, and the top in five, 664 distinct windows, all
without a violation. The other 48 windows of the slice and 708 of the top
were not read by the deck. The slice's router ended with no marker. In release 1.0, 132 of
the top router's 134 markers lay in windows that the deck read without a
violation, and two in windows that it did not read (runs
top-route.rst, "The router's markers against sign-off's deck"); from
release 1.1 every route of both levels ends with no marker (run top-13),
and the stages fail otherwise, but the deck still reads only its draw. On
the slice of the present build (slice-13) more draws with ``--only drc
--seed N`` passed too: seeds 11 and 12 (36 windows each). How many windows
the draws share was not counted, so together they read at most 108 of the
slice's 121. The tops of the present build (top-16, top-16-r2 and
top-r3-10) were read only in their own sign-off's draw of 275 windows; the
extra draws of seeds 11 and 13 passed on the tops of an earlier layout
(top-14, top-14-r2, top-r3-6) and were not run again. The unit benches that were used while writing
the RTL are not part of the repository.

Flat timing in ``shift`` read the kit's clock-gate Liberty up to release
1.0. Its CLK to GCLK arc carries a condition that is constant once
``scan_en`` is 1, and OpenSTA then passes no rising edge through a gate, so
release 1.0's flat ``shift`` figures leave the gated registers unclocked.
Sign-off reads a corrected copy and times them at each level.
``scripts/flat_sta.tcl`` now reads the same copy as the hand-off check. On
the release 1.1 databases (runs top-13 and top-13-r2) its ``shift`` checks
passed with the gated registers clocked: setup +4,078.3 ps at SS and hold
+5.7 ps at FF for both revisions (runs/top-route.rst, "top-13").
