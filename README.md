# Polokwane-LMU

The LMU is a logarithmic-number matrix unit for ASAP7. It takes a stream of
log8 activations, four terms a beat, multiplies them by 48 stored weight
vectors by adding logarithms, accumulates the products in bins of 2^(f/8), and
returns 48 log8 dot products per vector of 128 to 1,024 terms. Eight identical
hardened slices (`lmu_slice`, 6 lanes and 3 SRAMs of 256 x 64 each) sit in two
rows around a spine that holds the top level (`lmu_top`): the sequencer, the
activation skew, the weight pipeline, two finalizers, the result FIFO and
node 0 of the register ring. Revision 1 runs at 1.10 GHz, and revision 2
reaches 1.15 GHz by timing ECO on revision 1's routed databases. Revision 3
changes revision 2's top in metal and vias only, with its spare cells: an
underflow of a nonzero total returns the smallest code with its sign
(0x01 or 0x81) instead of 0x00, and register 4 of ring node 0 reads the
revision, 3.

![Routed top with its eight slices (run top-13)](runs/pictures/lmu_top_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers
and ordering rules in [doc/interface.rst](doc/interface.rst), the notes for
integration in [doc/integration.rst](doc/integration.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/).

## Status

**Revision 3 is signed off (SIGNOFF PASS in the `--record` run and in the release run's sign-off); release 1.2 is not yet released.**
Run top-r3-3 (flow of a36ddde, from revision 2's database rebuilt from an
empty build folder) takes 17 of the top's 274 spare cells and reroutes 36
of its 38 changed nets on M2 to M4 in three checked passes, with 0 router
markers; only M1 to M4 and V1 to V3 differ from revision 2's GDS
(runs/revision3-eco.rst, runs/revision3-flat-timing.rst):

| check on revision 3 | result |
|---|---|
| `signoff run signoff/lmu_top_r3.toml -j 8 --record`, after `lmu_slice_r2`'s own run | **SIGNOFF PASS** (30 checks: routing, drc, lvs, equiv 6 of 6, frozen 18 of 18, slack 30 of 30, electrical 13 of 13, levels, bench, coverage, mutants, gatesim among them): SS setup +15.2 ps, FF hold +5.7 ps, 254.72 mW, IR 1.19% / 1.30%; it wrote revision 3's rows of runs/signoff.csv |
| `signoff run signoff/lmu_slice_r2.toml` on the same build | **SIGNOFF PASS** (30 checks): setup +20.1 ps, hold +10.4 ps |
| flat timing, revision 3 top with revision 2's slices | 10 of 10: func setup +9.3 ps SS, hold +5.7 ps FF, shift hold +5.7 ps, insertion 419.4 ps, skew 55.9 ps |
| finalizers' output stage and node 0 (SS setup / FF hold) | north `result[0]` +40.4 / +40.0 ps, south +76.4 / +58.0 ps, sign to `result[7]` hold +40.3 and +33.6 ps, node 0 +1,917.5 / +52.4 ps |
| mask list (`make mask-list-r3`) | M1, M2, M3, M4, V1, V2, V3 differ; no base layer; a moved cell is rejected (on run top-r3-2) |
| windows DRC (`make drc-windows-r3`), the kit's deck on both tops around the change | no marker that revision 2 lacks; a planted M2 shape is rejected (on run top-r3-2) |
| scan shift, floorplan check, measure, hand-off SDC | 16 of 16 chains; 0 of 8 failed; 0 failed, 257 spares left; 0 of 84 failed |
| function on the patched RTL (CI and sign-off) | bench 15 of 15, lines 100% and branches 99.5%, mutants killed, cross-checks of both benches fail as they must |

**Release 1.2 run on commit f042647 (not yet released).** `make signoff`
ran on f042647 in a fresh clone with an empty build folder from 22:40 UTC
on 2026-12-24 (runs/release-1.2.rst). All five sign-offs passed with `record` (slice +21.0 /
+12.9 ps, slice_r2 +20.1 / +10.4 ps, top +16.0 / +5.7 ps, top_r2 +15.2 /
+5.7 ps, top_r3 +15.2 / +5.7 ps SS setup / FF hold; 254.72 mW for revision
3), and every build repeated the main build folder's byte for byte. The
run failed two steps: the windows DRC and its bad input crashed on reading
the kit's deck in an ASCII locale, a fault of `scripts/drc_windows.py`
fixed since f042647, so release 1.2 needs `make signoff` again on a
commit with that fix. Fixed, both passed in the same environment on the
same GDS. The hand-off passed; the hand-off SDC check had not ended when
this was written. The first `--record` run of
revision 3 (run top-r3-2) came before the slice's own sign-off, failed
`levels` and left the slices out of its power (23.1 mW); its rows were
not kept.

**Release 1.1 is commit 96bb562.** `make signoff` ran on it in a fresh
clone with an empty build folder, from 04:37 to 07:48 UTC on 2026-12-24
(191 minutes), and passed all 22 of its steps, all four sign-offs with
`record` passing (runs/release-1.1.rst). Later commits change only
documents and run records. [doc/release_notes.rst](doc/release_notes.rst)
records each release by commit; the repository names no tag.

Release 1.1 keeps the RTL frozen at eef8f96 (doc/spec.rst, "RTL freeze")
and every target, and changes the flow:

- spare cells in both levels for metal-only fixes: 20 clusters and 288
  cells in the slice, 19 and 274 in the top, eight scan flip-flops a level
  in the chains (doc/spec.rst, "Spare cells";
  [slice](runs/pictures/lmu_slice_spares.png) and
  [top](runs/pictures/lmu_top_spares.png) with the spares highlighted);
- every routed stage stops on a router marker, and the top's routed ECO
  routes the whole design again in both passes, then swaps flavours for
  any pin left over the slew limit: **0 markers after every detailed
  route of both levels** (runs/top-route.rst, "top-13");
- the slice's buffers behind its `scan_in` pins take faster flavours
  within its hold, for flat timing of the unit (runs/slice-signoff.rst);
- hand-off constraints in literal SDC, read alone by a check
  (doc/integration.rst, "Hand-off constraints").

Verdicts of the release 1.1 build (runs slice-13, top-13 and their
revision 2, flow as on 5cd3a00; each `signoff run ... --record`, which
wrote runs/signoff.csv):

| level | revision 1 (909 ps, 1.10 GHz) | revision 2 (869.5 ps, 1.15 GHz) |
|---|---|---|
| `lmu_slice` | **SIGNOFF PASS** (28 checks): setup +21.0 ps SS, hold +12.9 ps FF, 28.2 mW | **SIGNOFF PASS** (29 checks): setup +20.1 ps, hold +10.4 ps, 142 changes (0.46%) |
| `lmu_top` | **SIGNOFF PASS** (29 checks): setup +16.0 ps SS, hold +5.7 ps FF, 247.8 mW | **SIGNOFF PASS** (30 checks): setup +15.2 ps, hold +5.7 ps, 20 swaps (0.06%), 254.7 mW |

`record` is not applicable in a `--record` run; the clean `make signoff`
will compare against these figures. The project's own checks on the same
databases all passed, each bad input failing as it should: four-state
check, scan shift through the 2 slice and 16 top chains, floorplan and
scan check, measurements (spares counted by region), flat timing of both
levels linked for both revisions, `make handoff`, and the hand-off SDC
check (0 of 84 checks failed for each revision; both bad copies rejected).

| flat timing (`scripts/flat_sta.tcl`) | revision 1 | revision 2 | revision 3 (top-r3-3) |
|---|---|---|---|
| func setup SS / FF | +12.7 / +155.7 ps | +9.3 / +134.5 ps | +9.3 / +136.6 ps |
| func hold SS / FF | +25.1 / +5.7 ps | +25.1 / +5.7 ps | +25.1 / +5.7 ps |
| shift setup SS / FF | +4,078.3 / +4,322.1 ps | +4,078.3 / +4,322.1 ps | +4,078.3 / +4,322.1 ps |
| shift hold SS / FF | +25.1 / +5.7 ps | +25.1 / +5.7 ps | +25.1 / +5.7 ps |
| insertion / skew at SS | 419.4 / 55.9 ps | 419.4 / 55.9 ps | 419.4 / 55.9 ps |

Margins that moved against release 1.0, all within their limits: top
setup +21.8 to +16.0 ps and hold +7.1 to +5.7 ps (a new top placement on
new slice views; the worst setup paths are now the `wgt_valid` and
`act_valid` ports into the sequencer); flat setup +16.0 to +12.7 ps (r1)
and +15.2 to +9.3 ps (r2); insertion 411.0 to 419.4 ps and skew 48.3 to
55.9 ps (they rose with the spare cells' builds; not broken down further).
The top's worst slew pin stands at 318.3 ps against the 320 ps limit.

Open: a passing `make signoff` for release 1.2 (above); nothing stands in signoff/pending. Known weaknesses are listed in doc/verification.rst ("Not
run") and in the run records; the weightiest are that sign-off's DRC deck
reads a draw of windows (275 of the top's 1,372 in this run) and that
every power and IR figure rests on the SRAM's typical view.

## Targets

Every figure below comes from the release 1.1 build (runs slice-13,
top-13 and their revision 2; flow as on commit 5cd3a00), unless a row
names another run. Revision 3's column is run top-r3-3 (flow of a36ddde)
and its `--record` sign-off, not yet a release run.

| target (the specification's) | revision 1 | revision 2 | revision 3 (top-r3-3, not from a release run) | measured by |
|---|---|---|---|---|
| core clock 1.10 GHz (909 ps); 1.15 GHz by ECO (869.5 ps) | slice setup +21.0 ps, top +16.0 ps; flat +12.7 ps | slice +20.1 ps, top +15.2 ps; flat +9.3 ps | top +15.2 ps; flat +9.3 ps; slice is revision 2's | sign-off slack, `scripts/flat_sta.tcl` |
| hold 8 ps uncertainty, at SS and FF | slice +12.9 ps, top +5.7 ps, flat +5.7 ps (FF) | slice +10.4 ps, top +5.7 ps, flat +5.7 ps (FF) | top +5.7 ps, flat +5.7 ps (FF) | sign-off slack, flat timing |
| SS at 0.63 V, 100 C, 5% OCV; setup uncertainty 3% (27.3 ps) | every check at SS with these | same, 27.3 ps kept | same, 27.3 ps kept | sign-off corners |
| ring clock 200 MHz, scan shift 100 MHz, asynchronous | timed in `func` and `shift` at SS and FF; flat shift setup +4,078.3 ps, hold +5.7 ps | same | same; flat shift setup +4,078.3 ps, hold +5.7 ps | sign-off slack, crossings; flat timing |
| input budgets: activations 40%, weights 45%; outputs: results 50%; ring 50% | met at both levels; hand-off SDC check 0 of 84 failed | met; 0 of 84 failed | 0 of 84 failed | sign-off slack (port budgets), `make handoff-sdc-check` |
| modes functional and scan shift; full scan, clock gating | 16 chains of 2,056 or 2,057, all pass shift; gates per lane, SRAM and finalizer | flavour swaps only, equivalent by sign-off; shift simulated on revision 1 | 16 chains pass shift on revision 3's netlist; no chain restitched | `scripts/scan_shift.sh`, sign-off structure |
| outline: two rows of four slices around a spine | 482.814 x 272.430 um die | frozen | frozen (sign-off frozen: base layers, placement, pins, outline) | floorplan check |
| slice utilization 52% | 51.8% at floorplan, 54.8% routed (spares included) | frozen | frozen | floorplan check |
| channels at most 12 um | 12.0 um | frozen | frozen | floorplan check |
| pins: activations and weights west, results east, clock and ring north middle | as specified (doc/integration.rst, "Pin map") | frozen | frozen | floorplan check, `scripts/pin_map.tcl` |
| layers: slices M1 to M6, top to M7, M8 and M9 for power | as specified | frozen | new wires on M2 to M4 only; mask list M1 to M4, V1 to V3 | sign-off routing |
| insertion at most 595 ps, skew at most 100 ps | 419.4 ps, 55.9 ps (flat, SS) | 419.4 ps, 55.9 ps | 419.4 ps, 55.9 ps | flat timing |
| SLVT at most 25% per level | slice 2 cells (0.01%), top 56 (0.18%, the `scan_in` wires) | slice 144 (0.46%), top 76 (0.25%) | top 76 (0.25%), unchanged | sign-off, `scripts/measure.tcl` |
| static IR drop 3% per rail (1% slice, 2% top), 3.5 mW per SRAM | slice 0.48%, top 1.26% (estimates) | slice 0.50%, top 1.30% (estimates) | top 1.30% (estimate) | sign-off ir |
| at most 17 cycles from last activation to first result | 16 | 16 | 16 (directed and workload runs of the patched bench) | sign-off bench |
| 4 products per lane per cycle | 4.0 (workload run) | 4.0 | 4.0 | sign-off bench |
| ECO: at most 4% of instances changed, equivalent to the frozen netlist | | slice 0.46%, top 0.06%; equiv and frozen pass | no cell added, removed or resized; 17 spares connected; equiv 6 of 6 against the patched RTL | sign-off frozen, equiv, goals |
| about 230,000 placed cells | 279,747 (8 x 31,098 + 30,963), 1.22 times, spares included | unchanged | unchanged | `scripts/size_by_unit.tcl`, `scripts/measure.tcl` |
| 32 SRAM macros | 24, 3 a slice | unchanged | unchanged | |
| coverage (lines and branches) | top 100% / 99.5%, slice 100% / 100% | same RTL | top 100% / 99.5% on the patched RTL | sign-off coverage |
| no unknown control output after reset | pass | same RTL | pass on the patched RTL | `scripts/xcheck.sh` |
| spare cells for metal-only fixes | slice 288 (0.93%), top 274 (0.88%), 8 scan flip-flops each | untouched | top 17 used, 257 left | `scripts/measure.tcl` |

The cell count and the SRAM count differ from the requirements' estimates
because 6 lanes per slice, the nearest accepted setting, came nearest the
cell count; 8 lanes would give about 350,000 placed cells (doc/spec.rst,
"Size").

## Tools

The project needs the machine's `signoff` command (sign-off of every level;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Tcl and Python 3. The
ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.
Nothing of the kit is copied here.

## Use

    make test        # what CI runs (19 steps, 11 to 14 minutes here)
    make slice       # slice to GDS and its abstract, into build/lmu_slice
    make top         # top to GDS on the slice's views, into build/lmu_top
    make slice-r2    # revision 2 of the slice: ECO rounds at 869.5 ps, into build/lmu_slice_r2
    make top-r2      # revision 2 of the top on revision 2's slice views, into build/lmu_top_r2
    make top-r3      # revision 3: the metal-only change on revision 2's top, into build/lmu_top_r3
    make top-r3-synth  # synthesis of the patched RTL, which sign-off's equivalence proves the change against
    make handoff     # GDS, netlists, slice abstract, SPEF and SDC of the three revisions (and revision 3's mask list), into build/handoff
    make handoff-sdc-check  # each hand-off SDC read alone in sta, port slacks against the project's timing
    make signoff     # both levels of the three revisions from scratch, sign-off and own scripts (hours)

Own measurements on the final databases: `make flat-sta` (flat timing,
insertion and skew of the unit), `make trial-timing` (both levels at
another period, with the cells on failing paths against the ECO's 4%),
`make measure`, `make size-by-unit`, `make pin-map` (the pin table of
doc/integration.rst), `make scan-shift`, `make xcheck` and
`make handoff-sdc-check` (the hand-off SDC files against the project's
timing). Each was seen to fail on a bad input, and all but `size-by-unit`
and `pin-map` keep a make target for it (`flat-sta-self-test`, `trial-timing-bad`, `measure-bad`,
`scan-shift-bad`, `xcheck-bad`, `handoff-sdc-check-bad`).

Revision 3 has its own: `make revision3-cross-check`, `revision3-mutants`
and `revision3-xcheck` (function on the patched RTL under build/revision3),
`flat-sta-r3`, `scan-shift-r3`, `floorplan-check-r3`, `measure-r3`,
`mask-list-r3` (layer-by-layer XOR against revision 2's GDS) and
`drc-windows-r3` (the kit's deck on the change's windows of both tops,
failing on any marker that revision 3 adds), each with a bad-input target
(`-bad`), and `handoff-sdc-check-r3`.

`build/` is a scratch folder and is never committed. Every result can be
rebuilt from the committed files, and a stage is redone when the content of
its inputs changes.
