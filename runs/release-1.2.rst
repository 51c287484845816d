Release 1.2: ``make signoff`` from an empty build folder
=========================================================

Release 1.2 needs one ``make signoff`` (``scripts/signoff.sh``, 38 steps)
that passes from an empty build folder. The run on 6c57c7b passed all 38
steps, so commit 6c57c7b is release 1.2. The runs are recorded here, the
latest first. Each ran in a fresh clone of the
repository with ``build/`` a link to an empty folder and an environment of
PATH, FLOW_HOME and PYTHON_EXE only.

Run on 6c57c7b
--------------

``make signoff`` ran on commit 6c57c7b (the RTL of 1ce9653, revision 2's
record row of 23337f1 and revision 3's routing fixes) from 08:03:58 UTC on
2026-12-26 to 12:17:00 UTC (253 minutes). All 38 steps passed, and the
target ended with exit status 0.

.. code-block:: text

   PASS slice_flow (3057 s)
   PASS slice_r2_flow (440 s)
   PASS slice_signoff (767 s)
   PASS slice_r2_signoff (717 s)
   PASS top_flow (4509 s)
   PASS top_signoff (3583 s)
   PASS top_r2_flow (237 s)
   PASS top_r2_signoff (3590 s)
   PASS xcheck (17 s)
   PASS xcheck_bad (14 s)
   PASS scan_shift (129 s)
   PASS scan_shift_bad (29 s)
   PASS floorplan (25 s)
   PASS floorplan_bad (13 s)
   PASS measure (57 s)
   PASS measure_bad (14 s)
   PASS flat_timing (783 s)
   PASS flat_timing_bad (214 s)
   PASS flat_timing_r2 (646 s)
   PASS top_r3_flow (537 s)
   PASS top_r3_signoff (3631 s)
   PASS revision3_cross_check (218 s)
   PASS revision3_cross_check_bad (201 s)
   PASS revision3_mutants (235 s)
   PASS revision3_mutants_bad (234 s)
   PASS revision3_xcheck (20 s)
   PASS revision3_xcheck_bad (15 s)
   PASS flat_timing_r3 (624 s)
   PASS scan_shift_r3 (98 s)
   PASS floorplan_r3 (35 s)
   PASS measure_r3 (39 s)
   PASS mask_list_r3 (149 s)
   PASS mask_list_bad (469 s)
   PASS drc_windows_r3 (539 s)
   PASS drc_windows_bad (565 s)
   PASS handoff (763 s)
   PASS handoff_sdc (1446 s)
   PASS handoff_sdc_bad (174 s)

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS lmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lmu_slice_r2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=247.6 period_ns=0.909 setup_slack_ns=0.014839 hold_slack_ns=0.012662 ...
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmu_top_r3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=254.52 period_ns=0.8695 setup_slack_ns=0.015111 hold_slack_ns=0.012662 ...

The three tops' sign-offs took 3,583, 3,590 and 3,631 s side by side, five
threads each. IR drop read 1.16% / 1.26% (VDD / VSS) on revision 1 and
1.19% / 1.30% on revisions 2 and 3, each within the top's 2%.

Repetition of the builds
~~~~~~~~~~~~~~~~~~~~~~~~

The final databases of the three tops (``final.odb``, and revision 3's
``final.def``) equal those of the main build folder byte for byte, where
the same commit's flow had built them first (runs top-16, top-16-r2 and
top-r3-10); the GDS files differ only in the time stamps that the writer
puts in them. Revision 3's route stage again ended ``pass 3 clean``.

Own checks
~~~~~~~~~~

Flat timing passed its ten checks for each revision (func setup at SS
+14.8, +1.6 and +0.6 ps) and rejected its bad input. Scan shift passed 16
of 16 chains on revisions 1 and 3, and the floorplan and measure checks
passed; each rejected its bad input. The mask list read M1 to M4 and V1 to
V3 only and rejected the copy with one cell moved. The windows DRC found no
new marker and rejected the planted M2 shape. ``make handoff`` wrote the
three revisions, and the hand-off SDC check failed 0 of 84 checks for each
and rejected both bad copies.

Runs on 1ce9653 and 23337f1, stopped
------------------------------------

The run on 1ce9653 started at 07:03:17 and was stopped at 07:57:19 in the
top's flow, after its first step had passed (``PASS slice_flow (3154 s)``),
because ``--only`` sign-off
runs of revision 2's top on the same commit in the main build folder showed
that its ``record`` check would fail: revision 2 changed 73 cells (0.24%)
against the 0.39% of its row (``fail changed_cells_pct: 0.23519, recorded
as 0.38802 (within 0.00776)``). Commit 23337f1 wrote the row again. The run
on 23337f1 started at 07:57:25 and was stopped at 07:57:49 in its first
step, because ``make top-r3`` on the same commit in the main build folder had
stopped in its route stage (``revision3_route: changed nets not in the
DEF``, runs/revision3-eco.rst, "top-r3-10"). Commit 6c57c7b mends it.

Run on b0f744a, stopped
-----------------------

``make signoff`` ran on commit b0f744a (node 0's busy level of that
commit). It started at 00:43:10 UTC on
2026-12-26 and was stopped at 02:43:48, during the top's routed ECO passes,
because revision 3's top on the same commit had already been seen to miss
setup. That top, made by ``make top-r3`` from the same slice and top in the
main build folder (run top-r3-7), read -12.6 ps at SS on the south
finalizer's ``result[0]`` at its own probe, so the run's revision 3
sign-off would have failed. The spare choice was changed in b93d696
(runs/revision3-eco.rst, "top-r3-7 to top-r3-9").

Steps with a verdict when it was stopped (``build/signoff_run/*.result``):

.. code-block:: text

   PASS slice_flow (3065 s)
   PASS slice_r2_flow (507 s)
   PASS revision3_cross_check (219 s)
   PASS revision3_cross_check_bad (216 s)
   PASS revision3_mutants (240 s)
   PASS revision3_mutants_bad (209 s)
   PASS revision3_xcheck (20 s)
   PASS revision3_xcheck_bad (16 s)
   PASS slice_signoff (777 s)
   PASS slice_r2_signoff (743 s)

The slice's 37 reports and the first 26 of the top's equal those of the
main build folder byte for byte, so both slice sign-offs stand for the
slice of this build.

Run on f042647
--------------

``make signoff`` (``scripts/signoff.sh``, 38 steps) ran on commit f042647,
which holds the figures that the ``--record`` sign-off of run top-r3-3
wrote in runs/signoff.csv for revision 3, in a fresh clone of the
repository with ``build/`` a link to an empty folder and an environment of
PATH, FLOW_HOME and PYTHON_EXE only. It started at 22:40:33 UTC on
2026-12-24.

It did not pass, so commit f042647 is not release 1.2. At 04:48 UTC on
2026-12-25, when this record was written, 36 of its 38 steps had a
verdict: 34 passed and 2 failed, and the last two (``handoff_sdc`` and
``handoff_sdc_bad``) were still running and are not recorded here. All five sign-offs passed, each with ``record`` within 2%
of runs/signoff.csv.

The two failures are the project's windows DRC and its bad-input run,
which crashed before any DRC ran: ``scripts/drc_windows.py`` read the
kit's deck with the locale's encoding, and in an environment of PATH,
FLOW_HOME and PYTHON_EXE only that is ASCII, so the deck's first
non-ASCII byte stopped it (``UnicodeDecodeError: 'ascii' codec can't decode
byte 0xe2 in position 21945``, ``scripts/drc_windows.py:231``). The
bad-input run failed for the same reason, since the check that rejects a
planted shape never ran. In the working environment both had passed on the
same GDS. The script now opens every file as UTF-8 (and the mask list
writes its report as UTF-8); release 1.2 needs ``make signoff`` again on a
commit with that fix. With the fix, ``make drc-windows-r3`` in the same
three-variable environment, on the main build folder's GDS (equal to the
release run's), passed (``PASS drc-windows: no new marker in the windows``, 558 s), and
``make drc-windows-bad`` in the same environment rejected the planted
shape (``FAIL drc-windows: 1 new marker (M2.S.1 1)``, then ``PASS
drc-windows-bad``). These two are not part of the release run.

Steps with a verdict (``build/signoff_run/*.result``):

.. code-block:: text

   PASS slice_flow (4728 s)
   PASS slice_r2_flow (681 s)
   PASS revision3_cross_check (229 s)
   PASS revision3_cross_check_bad (215 s)
   PASS revision3_mutants (264 s)
   PASS revision3_mutants_bad (205 s)
   PASS revision3_xcheck (34 s)
   PASS revision3_xcheck_bad (31 s)
   PASS slice_signoff (1084 s)
   PASS slice_r2_signoff (1126 s)
   PASS top_flow (7866 s)
   PASS top_signoff (7162 s)
   PASS top_r2_flow (549 s)
   PASS top_r2_signoff (7065 s)
   PASS top_r3_flow (879 s)
   PASS top_r3_signoff (6984 s)
   PASS xcheck (35 s)
   PASS xcheck_bad (39 s)
   PASS scan_shift (176 s)
   PASS scan_shift_bad (44 s)
   PASS floorplan (51 s)
   PASS floorplan_bad (38 s)
   PASS measure (137 s)
   PASS measure_bad (26 s)
   PASS flat_timing (1624 s)
   PASS flat_timing_bad (406 s)
   PASS flat_timing_r2 (1307 s)
   PASS flat_timing_r3 (1429 s)
   PASS scan_shift_r3 (132 s)
   PASS floorplan_r3 (63 s)
   PASS measure_r3 (73 s)
   PASS mask_list_r3 (272 s)
   PASS mask_list_bad (790 s)
   FAIL drc_windows_r3 (13 s), see build/signoff_run/drc_windows_r3.log
   FAIL drc_windows_bad (12 s), see build/signoff_run/drc_windows_bad.log
   PASS handoff (1195 s)

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS lmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=28.21 period_ns=0.909 setup_slack_ns=0.021015 hold_slack_ns=0.012872 ...
   SIGNOFF PASS lmu_slice_r2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=28.955 period_ns=0.8695 setup_slack_ns=0.020074 hold_slack_ns=0.010407 ...
   SIGNOFF PASS lmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=247.79 period_ns=0.909 setup_slack_ns=0.016035 hold_slack_ns=0.005668 ...
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=254.72 period_ns=0.8695 setup_slack_ns=0.015157 hold_slack_ns=0.005668 ...
   SIGNOFF PASS lmu_top_r3: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=254.72 period_ns=0.8695 setup_slack_ns=0.015217 hold_slack_ns=0.005668 ...

The three tops' DRC took 7,153, 7,056 and 6,973 s, run side by side with
five threads each. Revision 3's figures equal those of its ``--record``
run on run top-r3-3.

Repetition of the builds
~~~~~~~~~~~~~~~~~~~~~~~~

Every stage repeated the build that it rebuilt. The slice's 37 reports,
the top's 41 and revision 2's top's 12 equal those of the main build
folder (runs slice-13, top-13 and top-13-r2 as rebuilt on 2026-12-24) byte
for byte, and revision 3's ``final.def`` and its 17 reports equal run
top-r3-3's: its route stage again ended ``pass 3 clean`` with the same
three keep-outs and 0 router markers.

Own checks
~~~~~~~~~~

Flat timing passed its ten checks for revisions 1 and 2 and rejected its
bad input; the scan shift, floorplan and measure checks passed and rejected
their bad inputs. On revision 3, flat timing, scan shift, the floorplan
check, measure and the mask list passed, and the mask list rejected the
copy with one cell moved. The windows DRC and its bad input failed as
above. ``make handoff`` passed (1,195 s). The hand-off SDC check and its bad
input had not ended.
