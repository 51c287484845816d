Release 1.0: ``make signoff`` from an empty build folder
=========================================================

``make signoff`` (``scripts/signoff.sh``) ran on commit 31ad24d in a fresh
clone of the repository, with ``build/`` a link to an empty folder, from
02:01:42 to 05:34:28 UTC on 2026-12-23 (212 minutes of wall time, 1,560
minutes of CPU). It built both levels of revision 1 and revision 2 from the
RTL, signed off all four configurations, and ran the project's own checks.
All 20 steps passed (``build/signoff_run/summary.txt``):

.. code-block:: text

   PASS slice_flow (2226 s)
   PASS slice_signoff (577 s)
   PASS slice_r2_flow (389 s)
   PASS slice_r2_signoff (576 s)
   PASS top_flow (7265 s)
   PASS top_signoff (2526 s)
   PASS top_r2_flow (265 s)
   PASS top_r2_signoff (2498 s)
   PASS xcheck (20 s)
   PASS xcheck_bad (16 s)
   PASS scan_shift (113 s)
   PASS scan_shift_bad (26 s)
   PASS floorplan (24 s)
   PASS floorplan_bad (13 s)
   PASS measure (57 s)
   PASS measure_bad (4 s)
   PASS flat_timing (655 s)
   PASS flat_timing_bad (192 s)
   PASS flat_timing_r2 (509 s)
   PASS handoff (3 s)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=28.125 period_ns=0.909 setup_slack_ns=0.016088 hold_slack_ns=0.012449 ...
   SIGNOFF PASS lmu_slice_r2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: ... power_mw=28.868 period_ns=0.8695 setup_slack_ns=0.020758 hold_slack_ns=0.010113 ... changed_cells_pct=0.5338
   SIGNOFF PASS lmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=246.91 period_ns=0.909 setup_slack_ns=0.021827 hold_slack_ns=0.007137 ...
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: ... power_mw=253.81 period_ns=0.8695 setup_slack_ns=0.015169 hold_slack_ns=0.007137 ... changed_cells_pct=0.092891

``record`` passed in all four: every figure lies within 2% of
runs/signoff.csv. ``lock`` was not applicable in the clone, which has no
locked copy beside it; ``signoff lock`` in the working repository gave
``LOCK PASS`` (0 of 2 locked files missing or changed).

Every stage gave the same figures as the runs that it rebuilt: slice-9
(setup +16.1 ps, hold +12.4 ps), top-8 (the routed ECO's passes changed
333 and 138 instances, setup +11.8 ps and hold +7.1 ps by the flow's own
report, no slew violator, no antenna), slice-9-r2 with round 2 (164
changes, 0.53%) and top-8-r2 (28 swaps, 0.09%).

Own checks
----------

Flat timing, both levels linked (``scripts/flat_sta.tcl``), 0 of 10 checks
failed for each revision:

=========================  =====================  =====================
figure                     revision 1, 909        revision 2, 869.5
=========================  =====================  =====================
func setup, SS / FF        +16.0 / +154.4         +15.2 / +143.6
func hold, SS / FF         +27.6 / +7.1           +24.4 / +7.1
shift setup, SS / FF       +4,098.0 / +4,340.9    +4,098.0 / +4,340.9
shift hold, SS / FF        +27.6 / +7.1           +27.6 / +7.1
insertion, SS (limit 595)  411.0                  411.0
skew, SS (limit 100)       48.3                   48.3
slice clk pins apart, SS   1.3                    1.3
=========================  =====================  =====================

Figures in ps. The four-state check, scan shift through the 2 slice and 16
top chains, the floorplan and scan check and the measurements passed, and
each one's bad input failed as it should. ``make handoff`` wrote the views
of both revisions into ``build/handoff``.

Scan chains
-----------

The top's 16 chains in this build (``build/lmu_top/reports/scan_chains.txt``
of the top's stitch). Each runs from ``scan_in[k]`` through chain ``k mod 2``
of slice ``k / 2`` (1,740 elements for chain 0 and 1,743 for chain 1, two of
them lockup latches) and then through the top's own share to an ungated end
flop at the north pins. Length counts flip-flops and latches.

=====  ======  ==============  =======  ========
chain  slice   slice chain     length   latches
=====  ======  ==============  =======  ========
0      0       0               2,053    0
1      0       1               2,053    4
2      1       0               2,053    0
3      1       1               2,052    2
4      2       0               2,052    0
5      2       1               2,052    2
6      3       0               2,052    0
7      3       1               2,052    2
8      4       0               2,052    0
9      4       1               2,052    2
10     5       0               2,052    0
11     5       1               2,052    2
12     6       0               2,052    0
13     6       1               2,052    2
14     7       0               2,052    0
15     7       1               2,052    2
=====  ======  ==============  =======  ========

The chains differ by at most one element. Scan shift passed all 16 on the
final netlist (``make scan-shift``), and both slice chains in the slice.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran
on the databases of this build from the working repository at 02e1440
(documents and records only beyond 31ad24d), where the locked copy lies
beside the project, from 05:41 to 06:52 UTC, four runs side by side
(``-j 3`` for the slices, ``-j 4`` for the tops):

.. code-block:: text

   SIGNOFF PASS lmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_slice_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lmu_top_r2: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each of these runs.

Revision 2 rounds in this build
-------------------------------

The round reports of this build (``scripts/revision2_report.tcl``, clk at
869.5 ps, each against the level's revision 1 database), in ps:

==============  ==========  ==========  ==========  ==========  =====================  ============
database        SS setup    SS setup    FF hold     FF hold     added / resized /      SLVT cells
                WNS         TNS         WNS         TNS         moved                  (limit 25%)
==============  ==========  ==========  ==========  ==========  =====================  ============
slice, r1       -23.4       -199.2      +12.4       0.0         0 / 0 / 0              0 (0.00%)
slice, round 1  +20.8       0.0         +10.1       0.0         0 / 158 / 0 (0.51%)    158 (0.51%)
slice, round 2  +20.8       0.0         +10.1       0.0         0 / 164 / 0 (0.53%)    158 (0.51%)
top, r1         -17.7       -102.5      +7.1        0.0         0 / 0 / 0              56 (0.19%)
top, round 1    +15.2       0.0         +7.1        0.0         0 / 28 / 0 (0.09%)     84 (0.28%)
==============  ==========  ==========  ==========  ==========  =====================  ============

Counts are cumulative and the shares are of revision 1's standard cells
(30,734 in the slice, 30,143 in the top; limit 4%). Revision 1 failed at
869.5 ps over 24 slice endpoints and 11 top endpoints. No round removed an
instance. The slice's round 2 keeps round 1's WNS, since its six LVT swaps
serve flat timing under the top (runs/revision2-slice.rst).

Repeat on 3716de9
-----------------

``make signoff`` ran again in a fresh clone of 3716de9 with an empty
build folder, from 07:47:49 to 11:05:41 UTC on 2026-12-23 (198 minutes,
beside the DRC draws of the record "Top level to GDS"). Against 31ad24d that
commit changes documents, records, report scripts, the flat timing's
lockup report and the form of revision 2's change-share goal, and no
build stage. All 20 steps passed with the same verdicts and figures:

.. code-block:: text

   SIGNOFF PASS lmu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lmu_slice_r2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.020758 hold_slack_ns=0.010113 ... changed_cells_pct=0.53361
   SIGNOFF PASS lmu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS lmu_top_r2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   figures: ... setup_slack_ns=0.015169 hold_slack_ns=0.007137 ... changed_cells_pct=0.092891
   flat_sta: 0 of 10 checks failed    (revision 1 and revision 2)

The rebuilt databases equal the first run's in every sign-off figure, so
the flow repeats exactly with its pinned thread counts.
