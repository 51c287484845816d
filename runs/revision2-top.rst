Revision 2 top: timing ECO at 1.15 GHz
======================================

Revision 2 of the top starts from revision 1's routed top before fill
(``eco.odb``), timed under revision 2's slice views at 869.5 ps with the
generated ``func`` SDC (``flow/revision2.mk``, runs in ``make signoff``).
Round 1 (``scripts/revision2_top_round1.tcl``) swaps cells on the failing
paths to a faster flavour of the same footprint and keeps every wire
(``flow/eco_round.tcl``); each round's report holds the changes and the
SLVT share against revision 1 (``scripts/revision2_report.tcl``).

Rounds
------

==========  =====================  ============  ==========  =================  =============
run         round                  SS setup      FF hold     changed cells      SLVT cells
==========  =====================  ============  ==========  =================  =============
top-6       revision 1 at 869.5    -28.3 ps, 15  +13.1 ps    0                  0
top-6       round 1: 47 swaps      +2.5 ps       +12.1 ps    47 (0.16%)         47 (0.16%)
top-7       revision 1 at 869.5    -26.7 ps, 14  +9.5 ps     0                  56 (0.19%)
top-7       round 1: 47 swaps      +15.2 ps      +9.5 ps     47 (0.16%)         103 (0.34%)
top-8       revision 1 at 869.5    -17.7 ps, 11  +7.1 ps     0                  56 (0.19%)
top-8       round 1: 28 swaps      +15.2 ps      +7.1 ps     28 (0.09%)         84 (0.28%)
==========  =====================  ============  ==========  =================  =============

The counts are against revision 1's standard cells (29,940 in top-6,
30,035 in top-7, 30,143 in top-8); setup and hold are the round reports' own figures.

The rounds of the release build, with TNS at SS and FF and the changes
split into added, resized and moved, are in the record "Release 1.0:
``make signoff`` from an empty build folder" ("Revision 2 rounds in this
build").

On top-6 the failing endpoints at 869.5 ps were ``scan_in[8]`` and
``scan_in[9]`` into ``u_slice_4`` (-28.3 and -5.6 ps), the finalizers' carry
and sum trees (-20.8 ps and less, 12 to 21 cells), the sequencer's credit
input from the reset synchroniser (-19.2 ps) and ``wgt_valid`` into
``act_ready_reg`` (-1.3 ps). With the SLVT ``scan_in`` wires of top-7 the
round left +15.2 ps.

Sign-off of top-7's revision 2 (``signoff/lmu_top_r2.toml``) passed
``slack`` (30 of 30), ``clocks``, ``equiv`` and ``frozen``, and failed two
items: the 18 slew pins that revision 1's one-pass ECO had left (the round
changes no wire), and ``macros``, since the configuration named revision
2's slice LEF, which differs from revision 1's, the one in the top's
database, by obstructions on the SLVT implant layers only:

.. code-block:: text

   fail lef/lmu_slice: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP

With revision 1's LEF named, ``--only macros`` passed 7 of 7.

top-8: sign-off of revision 2
-----------------------------

``signoff run signoff/lmu_top_r2.toml`` in ``make signoff`` on ba777cc
passed 30 checks and failed one item: ``record``, since the change share
``changed_cells_pct`` (0.093%, sign-off's own count of top-8's round) had
no row in ``runs/signoff.csv`` yet:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  goals        5 of 5 items passed
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): changed_cells_pct
   SIGNOFF FAIL lmu_top_r2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its figures: setup +15.2 ps at SS at 869.5 ps, hold +7.1 ps at FF,
253.8 mW, static drop 1.29%, port skew 19.5 ps, clock slew 49.0 ps at TT.
The row was written with ``--only frozen,goals --record`` (commit 5f28216)
and the whole sign-off was run again on the same databases, from a
checkout of 5f28216 (``signoff run signoff/lmu_top_r2.toml -j 8 --out
build/signoff/lmu_top_r2_rerun``, 23:35 to 00:12 UTC):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  parasitics   3 of 3 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        30 of 30 items passed, 63 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  crossings    8 of 8 items passed, 78 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  frozen       3 of 3 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  macros       7 of 7 items passed, 171 s
   PASS  exceptions   3 of 3 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  bench        13 of 13 items passed, 234 s
   PASS  sdc          21 of 21 items passed, 242 s
   PASS  gatesim      18 of 18 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 295 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  rtl          6 of 6 items passed, 313 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  lvs          7 of 7 items passed, 449 s
   PASS  ir           2 of 2 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1980 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmu_top_r2: 31 passed; not applicable: antenna, rebuilt, faults

SIGNOFF PASS lmu_top_r2. Flat timing of revision 2 (``make flat-sta-r2``
in the same ``make signoff``) failed setup at SS by 3.2 ps on two paths,
``scan_in[0]`` into ``u_slice_0`` and ``scan_in[8]`` into ``u_slice_4``,
which the top's own view passes by 15.2 ps (signoff/pending). Its other
nine checks passed: hold +7.1 ps at FF, insertion 411.0 ps, skew 48.3 ps.

top-8-r2 on the slice's round 2
-------------------------------

Revision 2's slice gained a second round (runs revision2-slice.rst,
"round 2"): six LVT swaps on the buffers behind its ``scan_in`` pins. Make
rebuilt the top's revision 2 on the new slice views (commit c0ddd61,
threads pinned at 4); its round 1 gave the same 28 swaps and +15.2 ps at
SS, +7.1 ps hold at FF. ``signoff run signoff/lmu_top_r2.toml -j 5
--record`` gave **SIGNOFF PASS lmu_top_r2** (30 passed; record not
applicable, since this run wrote it), with the same figures as before:
setup +15.2 ps, hold +7.1 ps, power 253.8 mW, changed cells 0.093%.
Flat timing of revision 2 then passed all 10 checks: func setup +15.2 ps
at SS, hold +7.1 ps at FF, shift setup +4,098.0 ps and hold +7.1 ps,
insertion 411.0 ps and skew 48.3 ps at SS. The pending row
``flat_setup_r2`` was removed.

Release 1.1: top-13-r2
----------------------

Revision 2 on top-13 and slice-13-r2. Revision 1 read -22.9 ps over 22
endpoints at 869.5 ps (top-8: -28.3 ps over 15 on top-6); round 1's
flavour swaps took it to +15.1 ps by the round's own report:

==============  ==========  ==========  ==========  =====================  ============
database        SS setup    SS setup    FF hold     added / resized /      SLVT cells
                WNS         TNS         WNS         moved
==============  ==========  ==========  ==========  =====================  ============
top-13, r1      -22.9       -176.9      +5.7        0 / 0 / 0              56 (0.18%)
round 1         +15.1       0.0         +5.7        0 / 20 / 0 (0.06%)     76 (0.25%)
==============  ==========  ==========  ==========  =====================  ============

Shares are of revision 1's 30,963 standard cells, spares included; no
round touched a spare cell. Sign-off with ``--record``: **SIGNOFF PASS
lmu_top_r2** (30 passed; ``frozen``, ``goals`` and DRC on its draw among
them), setup +15.2 ps, hold +5.7 ps, power 254.7 mW, changed cells
0.0646%. Flat timing of revision 2 passed all 10 checks (func setup +9.3
ps at SS, hold +5.7 ps at FF; runs/top-route.rst, "top-13").

top-14-r2: on the top laid out from the mended RTL
--------------------------------------------------

Revision 2 on top-14 and slice-13-r2 (rebuilt unchanged). Revision 1 read
-23.5 ps over 20 endpoints at 869.5 ps, and round 1's flavour swaps took it
to +15.1 ps by the round's own report, so no second round ran:

==============  ==========  ==========  ==========  =====================  ============
database        SS setup    SS setup    FF hold     added / resized /      SLVT cells
                WNS         TNS         WNS         moved
==============  ==========  ==========  ==========  =====================  ============
top-14, r1      -23.5       -187.2      +12.5       0 / 0 / 0              56 (0.18%)
round 1         +15.1       0.0         +12.5       0 / 90 / 0 (0.29%)     146 (0.47%)
==============  ==========  ==========  ==========  =====================  ============

Shares are of revision 1's 30,856 standard cells, spares included. Round 1
took 90 swaps where top-13's took 20, from a similar start; the difference
was not looked into, and the share stays far under the 4% limit.
Sign-off with ``--record``: **SIGNOFF PASS lmu_top_r2** (30 passed;
``frozen``, ``equiv``, ``goals`` and DRC on its draw among them), setup
+15.1 ps, hold +12.5 ps, power 254.63 mW, changed cells 0.29%.

Flat timing of revision 2 (``make flat-sta-r2``) passed all 10 checks, but
its setup margin at SS is thin: +0.4 ps on ``scan_in[8]`` into the first
scan flip-flop of ``u_slice_4`` (``g_sram[0].u_sram.write_data[4]_reg/SI``),
the path that the slice's scan-input swaps mended in release 1.1 (+9.3 ps
there). The next path reads +9.8 ps (``scan_in[9]``) and the first
functional one +15.1 ps. The top's own view passes these paths with the
slice's timing model; flat timing counts the input budget from the mean
clock arrival over every flip-flop of the unit. Hold read +5.9 ps at FF,
insertion 415.9 ps and skew 57.0 ps at SS, as in revision 1.
