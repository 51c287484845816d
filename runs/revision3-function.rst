Revision 3 function verification
================================

These runs check revision 3's function on RTL: the patched model and its
cases, the patched testbench, sign-off's function checks of ``lmu_top_r3``,
our own cross-check and mutation run of the changed lines, and the four-state
check on the patched copies. They were made on 97455c5 with the revision 3
files in the working tree, after ``make revision3-sources``. The physical
ECO of revision 3 is not part of this record.

Model and cases
---------------

The patched model returns ``{s, 1}`` for a nonzero total whose code is at or
below zero. Its self-test works the specification's example (128 terms of
1.0, code 120) at output scales 118, 119, 120 and 255, a single product at
code -63, and sums that cancel to 0, 1 and -1. A copy with the old rule put
back fails 8 of these items, for example:

.. code-block:: text

   FAIL worked example at scale 120: got {0}, expected {1}
   FAIL cancel to -1: got 0, expected 129
   SELF-TEST FAIL

``make revision3-cases`` wrote ``tests/cases/revision3``. We compared every
case with the committed one: the inputs and saturation flags are the same,
and only ``small_results.hex`` changes, in 11 of its 48 lanes.

================  ============  ==================  ==========================
case              lanes         lanes that change   change
================  ============  ==================  ==========================
zero_codes        48            0                   (12 exact zeros stay 0x00)
saturation        48            0
small_results     48            11                  0x00 to 0x01 (6), 0x81 (5)
same_bin          48            0
long              48            0
================  ============  ==================  ==========================

``make revision3-model`` recomputes the committed cases with the patched
model. On revision 1's ``small_results.hex`` it fails as it must:

.. code-block:: text

   tests/cases/small_results.hex: result beat 0 file 1600 model 1681
   tests/cases/small_results.hex: result beat 3 file 000d model 810d
   CHECK FAIL

Sign-off
--------

``make revision3-sources && signoff run signoff/lmu_top_r3.toml -j 8 --only
lock,design,bench,coverage,mutants --out build/signoff/r3_function`` passed
all five checks in 290 s (SIGNOFF PARTIAL, the other checks not asked for):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 288 s
   figures: bench_lane_products_per_cycle=4 bench_result_latency_cycles=16

Every run ended with ``BENCH PASS``. The 11 runs took 1.4 s of simulation
together.

============  =============  ============  ======  ====================
run           dot products   beats         cycles  simulation
============  =============  ============  ======  ====================
workload      37             888           6,667   0.17 s
latency       6              144           2,358   0.05 s
backpressure  26             624           2,576   0.06 s
weights       23             552           2,999   0.07 s
ring          27             648           11,460  0.24 s
core_reset    35             840           6,543   0.15 s
ring_reset    11             264           3,634   0.08 s
extremes      84             2,016         19,096  0.41 s
drain         12             288           1,179   0.04 s
underflow     8              192           2,377   0.05 s
revision      5              120           3,196   0.07 s
============  =============  ============  ======  ====================

In the underflow run each of the eight dot products printed its mix, from
``scale 0, signs 0: 8 lanes underflow, 10 exact zeros, 8 saturate`` to
``scale 255, signs 1: 38 lanes underflow, 10 exact zeros, 0 saturate``.

Coverage reached 100% of lines (439 of 439) and 99.5% of branches (185 of
186). The branch left is the sequencer's wait while the direction turns back
to activations, which cannot be reached, as in revisions 1 and 2.

The mutants passed 30 of 30 and 20 of 20, with one mutant of each draw proved
equivalent and replaced. Only mutant 10 lies on a line that the patch changes,
``lmu_config_node.sv:74: u_config_node.register_read_data[0] stuck at 1
(Yosys's $pmux, pin Y, bit 0 of 8)``, which is the output of the read
multiplexer that the REVISION item joins, and the drain run caught it. No
mutant fell on the finalizer's new lines (316 to 319) or on the two new
parameters, so we ran our own.

The same configuration ran again in CI (below) with ``-j 6`` and drew the same
mutants. ``signoff/lmu_top.toml`` and ``signoff/lmu_slice.toml`` passed the
same five checks in that run.

Mutants of the changed lines
----------------------------

``make revision3-mutants`` builds the bench once with the 30 mutants of
``tests/cases/revision3_mutants.txt`` behind a run-time choice, and runs all
11 runs for each. With no mutant on, all 11 passed. Each row names the runs
that caught it.

======  ==========================================  ===================================
#       mutant                                      caught by
======  ==========================================  ===================================
1       ``normal_zero`` stuck at 0                  extremes, underflow
2-3     ``normal_zero`` stuck at 1, inverted        all 11 runs
4       ``code <= 0`` stuck at 0                    core_reset, extremes, underflow
5-6     ``code <= 0`` stuck at 1, inverted          all 11 runs
7       ``code < 0``                                extremes, underflow
8       ``code <= 1``                               equivalent, survived
9       sign of ``{s, 1}`` stuck at 0               core_reset, extremes, underflow
10      sign of ``{s, 1}`` stuck at 1               extremes, underflow
11      sign of ``{s, 1}`` inverted                 core_reset, extremes, underflow
12-18   each bit of ``7'h01`` inverted              core_reset, extremes, underflow
19-21   each bit of ``REVISION_REGISTER`` inverted  ring, revision
22-29   each bit of ``REVISION`` inverted           ring, revision
30      the REVISION item reads 0                   ring, revision
======  ==========================================  ===================================

.. code-block:: text

   7  lmu_finalizer.sv: code <= 0 -> code < 0                    caught by extremes underflow
      ERROR cycle 8706 time 7922005: dot product 16 result beat 15: expected 81c9, seen 80c9 (scale 0, length 32)
   PASS revision3-mutants: 29 of 29 mutants of the changed lines caught

Mutant 8 cannot be caught: a code of 1 gives ``{s, 1}`` on either branch. The
list marks it as equivalent, and the check would fail if a run caught it.
Mutant 7 is the one that needs the boundary, a nonzero total at code 0
exactly. The underflow run has it in both finalizers with both signs, and the
``small_results`` case in the extremes run catches it too. With ``tests/cases/revision3_mutants_noop.txt``,
a mutant that changes nothing, ``make revision3-mutants-bad`` saw the check
fail as it must:

.. code-block:: text

   1  lmu_finalizer.sv: {normal_sign, 7'h01} -> {normal_sign, 7'h01} SURVIVED
   FAIL revision3-mutants: mutants 1 not as listed, 0 of 1 caught
   PASS revision3-mutants-bad: the mutant that changes nothing survived and was reported

Cross-check
-----------

``make revision3-cross-check`` builds each revision's bench on the other's
RTL with Verilator and runs each bench's own runs.

==================================  ===============  =====================================
bench                               on RTL of        failing runs
==================================  ===============  =====================================
revision 2 (``tb/lmu_tb.sv``)       revision 3       ring, core_reset, extremes (3 of 9)
revision 3 (patched)                revision 2       ring, core_reset, extremes, underflow,
                                                     revision (5 of 11)
==================================  ===============  =====================================

The first lines of each failure:

.. code-block:: text

   revision 2 bench (tb/lmu_tb.sv) on build/revision3/rtl:
     fail  test=ring,seed=5
             ERROR cycle 1396 time 1270650: ring byte in 04: out 03, expected 00 mask ff
     fail  test=core_reset,seed=6
             ERROR cycle 5738 time 5221125: dot product 29 result beat 6: expected 4000, seen 4081 (scale 57, length 36)
     fail  test=extremes,seed=8
             ERROR cycle 2081 time 1893255: dot product 2 result beat 0: expected 1600, seen 1681 (scale 172, length 32)
   revision 3 bench (build/revision3/tb/lmu_tb.sv) on rtl:
     fail  test=ring,seed=5
             ERROR cycle 1396 time 1270650: ring byte in 04: out 00, expected 03 mask ff
     fail  test=extremes,seed=8
             ERROR cycle 2081 time 1893255: dot product 2 result beat 0: expected 1681, seen 1600 (scale 172, length 32)
     fail  test=underflow,seed=10
             ERROR cycle 599 time 544635: dot product 0 result beat 0: expected 8101, seen 0000 (scale 0, length 32)
     fail  test=revision,seed=11
             ERROR cycle 121 time 110280: ring byte in c3: out 00, expected 03 mask ff
   PASS revision3-cross-check: each revision's bench fails on the other revision's RTL

The core_reset run fails as well, because one of its random dot products
(scale 57, 36 beats) underflows in lane 0 of slices 1 and 3. ``make
revision3-cross-check-bad`` ran revision 2's bench on its own RTL, where all 9
runs pass, and the check failed with ``every run passed for the revision 2
bench on rtl``, as it must.

Four-state check
----------------

.. code-block:: text

   $ scripts/xcheck.sh --revision3
   PASS xcheck: no control output unknown in 695 core and 126 ring cycles, 24 result beats
   $ scripts/xcheck.sh --revision3 --broken
   broken copy: FAIL xcheck: res_valid is x at core cycle 54, 49.1 ns
   PASS xcheck --broken: the copy without the read pointer reset failed on res_valid, as it must

They took 15 s and 11 s. The four-state bench's dot product gives code 120
in every lane, so the changed output stage is built and run but reaches no
underflow here. The unpatched ``scripts/xcheck.sh`` and its ``--broken`` run passed as
before.

CI time
-------

``scripts/test.sh`` gained the patched sources, the patched model, sign-off's
function checks of ``lmu_top_r3``, the cross-check, the mutants of the changed
lines and both four-state steps on revision 3, and ``.ci/run`` installs
``patch`` when it is missing. We ran it from the project's root with
``TMPDIR=/tmp TERM=xterm``, first with revision 3's sign-off after revision
1's (``-j 8``) and beside the slice's, then with both revisions of the top
side by side.

====================================  ===========================  ======================
step                                  revision 3 after revision 1  side by side
====================================  ===========================  ======================
signoff_top_function (revision 1)     294 s (``-j 8``)             384 s (``-j 6``)
signoff_top_r3_function               447 s (``-j 4``)             391 s (``-j 6``)
signoff_slice_function                133 s                        112 s
revision3_cross_check                 2 s (builds kept)            170 s
revision3_mutants                     146 s                        167 s
xcheck_revision3, its bad copy        14 s, 12 s                   15 s, 11 s
whole ``scripts/test.sh``             743 s                        497 s
====================================  ===========================  ======================

All 19 steps passed in both runs. CI now runs them side by side, so the
function group, 496 s, is the longest. Its threads are sign-off's 6 and 6,
then 4 for the slice, and our own checks use 4 in their own group. The
one-minute load average stayed at or below 7.8 on the 15 cores in the first
run.

What was not run or not checked
-------------------------------

* Both CI runs found ``slice_flow`` and ``top_synthesis`` up to date (0 s),
  so the flow group's time in a clean checkout was not measured here. The
  load of the second run was not sampled.
* The gate-level simulation, equivalence and every layout check of revision
  3 belong to the ECO's own sign-off and were not run here. A fault that
  exists only in the metal change, such as a tap of the ring node's byte
  multiplexer, shows at the RTL only through the directed reads around
  REVISION, and in the netlist only when the gate-level runs use this bench.
* Our own mutants cover the lines that the patch adds. The unchanged line
  that gives 0x00 for an exact zero is mutated only by sign-off's draw.
* The four-state check does not read REVISION or reach an underflow.
* The first runs of ``scripts/revision3_bench.py`` took every run for a
  crash, because Verilator prints its own report after ``BENCH PASS``. The
  script now skips those lines. Verilator also stops on a comment in
  ``tb/models/asap7_sequential.sv`` that begins with "Verilator", which it
  reads as a pragma, so the script passes ``-Wno-BADVLTPRAGMA``.
