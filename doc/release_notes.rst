Release notes
=============

Each release of the LMU is a commit on main. We record releases here by
commit, not by tag: a clone of main does not carry the tags of the working
repository, so a tag name would point at nothing there. The run records
named below hold the tools' own lines.

Release 1.2
-----------

**Commit** 6c57c7b on main, 2026-12-26. It mends the configuration after a
core reset in every revision and adds revision 3.

- ``act_ready`` stays low after a core reset until the core holds the
  values that LENGTH and SCALE hold, so a write made during the reset is
  used by the first dot product, and until node 0 has found the
  configuration crossing at rest at two ``ring_clk`` edges in a row, so
  TAKEN already counts every take when ``act_ready`` rises and no take
  follows without a new write, whatever value each synchroniser flip-flop
  of the crossing resolves to (doc/interface.rst, "Resets"; RTL of 44dfee8,
  b0f744a and 1ce9653, the three changes after the RTL freeze). Every
  revision's top is laid out again from it.
- Revision 3, a metal-only functional change on revision 2's top with the
  spare cells: an underflow of a nonzero total returns ``{s, 1}`` (0x01 or
  0x81) instead of 0x00, and register 4 of ring node 0 is REVISION and
  reads 3 (doc/spec.rst, "Revisions"). The RTL, model and testbench changes
  of revision 3 are patches under ``eco/revision3/``, applied to copies in
  the build folder.
- The testbench has a build with synchronisers that may resolve a change
  one edge late and a checker of node 0's busy level (CI step
  ``late_sync``).

**Verdicts** (``make signoff`` on 6c57c7b; runs slice-13, top-16,
top-16-r2 and top-r3-10):

==============  ==================  ===============  ===============  ================================
configuration   verdict             setup, SS        hold, FF         notes
==============  ==================  ===============  ===============  ================================
lmu_slice       SIGNOFF PASS (28)   +21.0 ps         +12.9 ps         28.2 mW, IR 0.48%
lmu_slice_r2    SIGNOFF PASS (29)   +20.1 ps         +10.4 ps         142 changes (0.46%)
lmu_top         SIGNOFF PASS (29)   +14.8 ps         +12.7 ps         247.6 mW, IR 1.26%
lmu_top_r2      SIGNOFF PASS (30)   +13.4 ps         +12.7 ps         73 swaps (0.24%), 254.5 mW
lmu_top_r3      SIGNOFF PASS (30)   +15.1 ps         +12.7 ps         17 spares, frozen 18 of 18
==============  ==================  ===============  ===============  ================================

Flat timing of both levels linked passed all 10 checks for each revision:
func setup +14.8, +1.6 and +0.6 ps at SS, hold +12.7 and +10.4 ps at FF,
insertion 411.2 ps and skew 51.8 ps at SS. The hand-off SDC check failed 0
of 84 checks for each revision. Revision 3 changes M1 to M4 and V1 to V3
only, and the kit's deck finds no new marker in the change's windows.

**The run.** ``make signoff`` in a fresh clone of 6c57c7b with an empty
build folder, 08:03 to 12:17 UTC on 2026-12-26 (253 minutes), 38 of 38
steps passed, ``record`` passing in all five sign-offs
(runs/release-1.2.rst).

**Open at release.** Nothing in signoff/pending. Known weaknesses: flat
setup of revisions 2 and 3 is +1.6 and +0.6 ps on ``scan_in[9]`` into
slice 4's chain, timed in ``func``; sign-off's DRC reads a draw of windows
(275 of the top's 1,372); power and IR rest on the SRAM's typical view and
on an assumed bump array.

Release 1.1
-----------

**Commit** 96bb562 on main, 2026-12-24. It keeps the RTL frozen at eef8f96 and every
target of the specification, and changes the flow:

- Spare cells for metal-only changes in both levels: 20 clusters (288
  cells, 0.93%) in the slice and 19 (274 cells, 0.88%) in the top, each
  with NAND2, NOR2, inverters and buffers of two strengths, AOI21, OAI21,
  XOR2, XNOR2 and a tie-high cell on one tie-low cell, and eight scan
  flip-flops a level that join the chains (doc/spec.rst, "Spare cells").
  The chains grow from 2,052 or 2,053 elements to 2,056 or 2,057.
- The routed stages stop when the detailed router leaves a marker. The
  top's two routed ECO passes route the whole design again, and a third
  pass gives the driver of any pin left over the slew limit a faster
  flavour of its cell. Every detailed route of both levels ended with no
  marker (run top-13), against 134 markers in release 1.0's last top pass.
- The slice's buffers behind its ``scan_in`` pins take faster flavours
  within its own hold, so that flat timing of the unit passes with the new
  chain order (run slice-13).
- The hand-off writes each level's constraints standing alone, in literal
  SDC, and ``make handoff-sdc-check`` reads them alone in OpenSTA
  (doc/integration.rst).
- Releases are recorded in this file, by commit.

**Verdicts of its build** (runs slice-13, top-13 and their revision 2,
each ``signoff run ... --record``, on the flow of 5cd3a00):

==============  ==================  ===============  ===============  ================================
configuration   verdict             setup, SS        hold, FF         notes
==============  ==================  ===============  ===============  ================================
lmu_slice       SIGNOFF PASS (28)   +21.0 ps         +12.9 ps         28.2 mW, IR 0.48%
lmu_slice_r2    SIGNOFF PASS (29)   +20.1 ps         +10.4 ps         142 changes (0.46%)
lmu_top         SIGNOFF PASS (29)   +16.0 ps         +5.7 ps          247.8 mW, IR 1.26%
lmu_top_r2      SIGNOFF PASS (30)   +15.2 ps         +5.7 ps          20 swaps (0.06%), 254.7 mW
==============  ==================  ===============  ===============  ================================

Flat timing of both levels linked passed all 10 checks for each revision:
func setup +12.7 and +9.3 ps at SS, hold +5.7 ps at FF, insertion 419.4 ps
and skew 55.9 ps at SS. The hand-off SDC check failed 0 of 84 checks for
each revision. Margins that moved against release 1.0 are listed in the
README and in runs/top-route.rst ("top-13").

**The run.** ``make signoff`` in a fresh clone of 96bb562 with an empty
build folder, 04:37 to 07:48 UTC on 2026-12-24 (191 minutes), 22 of 22
steps passed, ``record`` passing in all four sign-offs
(runs/release-1.1.rst).

**Open at release.** Nothing in signoff/pending. Known weaknesses: the DRC
deck reads a draw of windows; power and IR rest on the SRAM's typical view;
the top's worst slew pin is 1.7 ps under its limit.

Release 1.0
-----------

**Commit** 31ad24d on main, 2026-12-23.

**What it holds.** Both levels of both revisions, built from the RTL frozen
at eef8f96: revision 1 at 909 ps (1.10 GHz) and revision 2 at 869.5 ps
(1.15 GHz), the latter by flavour swaps on revision 1's routed databases.
Eight slices of 6 lanes and 3 SRAMs each sit in two rows around the top's
spine, with 16 scan chains of 2,052 or 2,053 elements.

**Verdicts** (``make signoff`` on 31ad24d):

==============  ==================  ===============  ===============  ================================
configuration   verdict             setup, SS        hold, FF         notes
==============  ==================  ===============  ===============  ================================
lmu_slice       SIGNOFF PASS (28)   +16.1 ps         +12.4 ps         28.1 mW
lmu_slice_r2    SIGNOFF PASS (29)   +20.8 ps         +10.1 ps         164 changes (0.53%)
lmu_top         SIGNOFF PASS (29)   +21.8 ps         +7.1 ps          246.9 mW, IR 1.26%
lmu_top_r2      SIGNOFF PASS (30)   +15.2 ps         +7.1 ps          28 swaps (0.09%), 253.8 mW
==============  ==================  ===============  ===============  ================================

Flat timing of both levels linked passed for both revisions: func setup
+16.0 and +15.2 ps at SS, func hold +7.1 ps at FF, insertion 411.0 ps and
skew 48.3 ps at SS. With ``--release`` and the locked copy beside the
project, the four configurations passed again with 29, 30, 30 and 31
checks.

**The run.** ``make signoff`` in a fresh clone of 31ad24d with an empty
build folder, 02:01 to 05:34 UTC on 2026-12-23 (212 minutes), 20 of 20
steps passed (runs/release-1.0.rst). It was repeated on 3716de9, which
changes no build stage, from 07:47 to 11:05 UTC (198 minutes), with the
same verdicts and figures.

**Open at release.** Nothing in signoff/pending. Known weaknesses:

- The top's last ECO pass left 134 router markers. Sign-off's DRC and LVS
  passed, but the deck reads a draw of windows, and two markers lay in
  windows that no draw read (runs/top-route.rst).
- The hand-off SDC files source the sign-off command's helper, so they
  read only on this machine.
- Neither level holds spare cells.
- The clock trunk runs on M4 and M5, not on the upper layers of the plan.
- Power and IR drop rest on the SRAM's typical view.
