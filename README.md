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

![Routed top with its eight slices (run top-16)](runs/pictures/lmu_top_routed.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers
and ordering rules in [doc/interface.rst](doc/interface.rst), the notes for
integration in [doc/integration.rst](doc/integration.rst), the review of the
plan in [doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/](runs/).

## Status

**Release 1.2 is commit 6c57c7b: `make signoff` from an empty build folder
passed all 38 of its steps on it (runs/release-1.2.rst), so every level of
the three revisions is signed off in the requirements' sense.** The commits
after it change only run records and documents, which no build step or
sign-off check reads.

After a core reset, `act_ready` stays low until the core holds the values
that LENGTH and SCALE hold and node 0 has found the configuration crossing
at rest at two `ring_clk` edges in a row, so TAKEN already counts every take
when `act_ready` rises and no take follows without a new write, whatever
value each synchroniser flip-flop of the crossing resolves to (doc/spec.rst,
"Configuration crossing"). The RTL of 1ce9653 adds the second edge, which
touches only node 0 in the top, so the slice (slice-13) stayed as it was and
the top of every revision was laid out again: run top-16 (revision 1),
top-16-r2 (revision 2, the timing ECO on top-16) and top-r3-10 (revision 3,
the metal-only change on top-16-r2). On this layout revision 3's routing
passes dropped the escapes of bus-bit net names and freed a net to a
slice's pin above M4; both were mended in 6c57c7b (runs/revision3-eco.rst,
"top-r3-10"). The scripts of the revision 2 and revision 3 ECOs all ran on
the new layout and none was set aside.

The figures below are the release run's. Its databases equal those of the
main build folder byte for byte, where the own scripts ran first.
Revision 2's changed cells moved from 120 to 73, so its row in
runs/signoff.csv was written again with `--record` before the run
(23337f1).

| level | check | result |
|---|---|---|
| `lmu_slice` (slice-13, unchanged) | `signoff run signoff/lmu_slice.toml` | **SIGNOFF PASS** (28 checks, record 17 of 17): setup +21.0 ps SS, hold +12.9 ps FF (an estimate, since its path ends on SRAM 0's write-data pin), 28.2 mW, IR 0.40% / 0.48% |
| `lmu_slice_r2` | `signoff run signoff/lmu_slice_r2.toml` | **SIGNOFF PASS** (29 checks, record 18 of 18): setup +20.1 ps, hold +10.4 ps (between lane registers), 142 changes (0.46%) |
| `lmu_top` (top-16) | `signoff run signoff/lmu_top.toml` | **SIGNOFF PASS** (29 checks, record 17 of 17): setup +14.8 ps SS (the north finalizer's adder tree), hold +12.7 ps FF, 247.6 mW, IR 1.16% / 1.26% |
| `lmu_top_r2` (top-16-r2) | `signoff run signoff/lmu_top_r2.toml` | **SIGNOFF PASS** (30 checks, record 18 of 18): setup +13.4 ps SS (`act_valid` to `act_ready`), hold +12.7 ps FF, 73 resized (0.24%), 254.5 mW, IR 1.19% / 1.30% |
| `lmu_top_r3` (top-r3-10) | `signoff run signoff/lmu_top_r3.toml` | **SIGNOFF PASS** (30 checks, record 17 of 17, frozen 18 of 18, equiv 6 of 6): setup +15.1 ps SS (the north finalizer's adder tree; the new bit 0 paths are not the worst), hold +12.7 ps FF, 254.5 mW, IR 1.19% / 1.30% |
| both levels linked | `make flat-sta`, `flat-sta-r2`, `flat-sta-r3` | 10 of 10 checks for each revision: func setup at SS +14.8 ps (r1, the north finalizer), +1.6 ps (r2) and +0.6 ps (r3), both on `scan_in[9]` into slice 4's chain; hold at FF +12.7 ps (r1) and +10.4 ps (r2, r3); insertion 411.2 ps, skew 51.8 ps |
| own scripts | scan shift, floorplan and measure (each with its bad input), mask list, windows DRC, hand-off | 16 of 16 chains on revisions 1 and 3; floorplan, scan and spare counts pass on all levels; revision 3 uses 17 of the top's 274 spares and changes M1 to M4 and V1 to V3 only, no base layer; the mask list's bad input rejected; the windows DRC (the kit's deck on the change's windows of both tops) finds no new marker (20,421 before, 20,419 after), its bad input rejected; hand-off of the three revisions written, hand-off SDC check 0 of 84 failed for each revision and both bad copies rejected |
| function | CI (`make test`, 22 of 22 on 507558a), sign-off bench, coverage and mutants | bench 16 of 16 on each top (revision 3: 16 of 16); lines 100% and branches 99.5%; every drawn mutant killed; with synchronisers that may resolve late, 120 of 120 runs pass and every mutant of node 0's busy level that changes an output is caught (`late_sync`) |

Open: nothing (signoff/pending is empty). The weightiest known weaknesses
are that flat setup of revisions 2 and 3 is +1.6 and +0.6 ps on a
`scan_in` path timed in `func`, which sign-off of each level, reading the
slice by its Liberty view, does not see; that sign-off's DRC reads a draw of
windows (275 of the top's 1,372); and that every power and IR figure rests
on the SRAM's typical view and on an assumed bump array
(doc/verification.rst, "Not run").

Release 1.1 is commit 96bb562 ([doc/release_notes.rst](doc/release_notes.rst)).
Its RTL has the configuration faults that the RTL of 44dfee8, b0f744a and
1ce9653 mends.

## Targets

Every figure below comes from the build described under "Status" (runs
slice-13, top-16, top-16-r2 and top-r3-10; flow of 6c57c7b), unless a row
names another run. Figures whose worst path starts or ends at an SRAM,
and every power and IR figure, are estimates on the SRAM's typical view.

| target (the specification's) | revision 1 | revision 2 | revision 3 | measured by |
|---|---|---|---|---|
| core clock 1.10 GHz (909 ps); 1.15 GHz by ECO (869.5 ps) | slice setup +21.0 ps, top +14.8 ps; flat +14.8 ps | slice +20.1 ps, top +13.4 ps; flat +1.6 ps (`scan_in[9]`) | top +15.1 ps (the new bit 0 paths +31.5 and +44.9 ps at the flow's probe); flat +0.6 ps (`scan_in[9]`); slice is revision 2's | sign-off slack, `scripts/flat_sta.tcl` |
| hold 8 ps uncertainty, at SS and FF | slice +12.9 ps (estimate, ends at an SRAM pin), top +12.7 ps, flat +12.7 ps (FF) | slice +10.4 ps, top +12.7 ps, flat +10.4 ps (FF) | top +12.7 ps, flat +10.4 ps (FF) | sign-off slack, flat timing |
| SS at 0.63 V, 100 C, 5% OCV; setup uncertainty 3% (27.3 ps) | every check at SS with these | same, 27.3 ps kept | same, 27.3 ps kept | sign-off corners |
| ring clock 200 MHz, scan shift 100 MHz, asynchronous | timed in `func` and `shift` at SS and FF; flat shift setup +4,054.3 ps, hold +12.7 ps | same; flat shift hold +10.4 ps | same as revision 2 | sign-off slack, crossings; flat timing |
| input budgets: activations 40%, weights 45%; outputs: results 50%; ring 50% | met at both levels; hand-off SDC check 0 of 84 failed | met; 0 of 84 failed | 0 of 84 failed | sign-off slack (port budgets), `make handoff-sdc-check` |
| modes functional and scan shift; full scan, clock gating | 16 chains of 2,057, all pass shift; gates per lane, SRAM and finalizer | flavour swaps only, equivalent by sign-off; shift simulated on revision 1 | 16 chains pass shift on revision 3's netlist; no chain restitched | `scripts/scan_shift.sh`, sign-off structure |
| outline: two rows of four slices around a spine | 482.814 x 272.430 um die | frozen | frozen (sign-off frozen: base layers, placement, pins, outline) | floorplan check |
| slice utilization 52% | 51.8% at floorplan, 54.8% routed (spares included) | frozen | frozen | floorplan check |
| channels at most 12 um | 12.0 um | frozen | frozen | floorplan check |
| pins: activations and weights west, results east, clock and ring north middle | as specified (doc/integration.rst, "Pin map") | frozen | frozen | floorplan check, `scripts/pin_map.tcl` |
| layers: slices M1 to M6, top to M7, M8 and M9 for power | as specified | frozen | new wires on M2 to M4 only; mask list M1 to M4, V1 to V3 (M1 as vias' enclosures) | sign-off routing, `make mask-list-r3` |
| insertion at most 595 ps, skew at most 100 ps | 411.2 ps, 51.8 ps (flat, SS) | 411.2 ps, 51.8 ps | 411.2 ps, 51.8 ps | flat timing |
| SLVT at most 25% per level | slice 2 cells (0.01%), top 56 (0.18%, the `scan_in` wires) | slice 144 (0.46%), top 129 (0.42%) | top 129 (0.42%), unchanged | sign-off, `scripts/measure.tcl` |
| static IR drop 3% per rail (1% slice, 2% top), 3.5 mW per SRAM | slice 0.40% / 0.48%, top 1.16% / 1.26% (VDD / VSS; estimates on an assumed bump array) | slice 0.42% / 0.50%, top 1.19% / 1.30% (estimates) | top 1.19% / 1.30% (estimates) | sign-off ir |
| at most 17 cycles from last activation to first result | 16 | 16 | 16 (directed and workload runs of the patched bench) | sign-off bench |
| 4 products per lane per cycle | 4.0 (workload run) | 4.0 | 4.0 | sign-off bench |
| ECO: at most 4% of instances changed, equivalent to the frozen netlist | | slice 0.46%, top 0.24% (73 resized); equiv and frozen pass | no cell added, removed or resized; 17 spares connected; equiv 6 of 6 against the patched RTL; frozen 18 of 18 | sign-off frozen, equiv, goals |
| about 230,000 placed cells | 279,823 (8 x 31,098 + 31,039), 1.22 times, spares included | unchanged | unchanged | `scripts/size_by_unit.tcl`, `scripts/measure.tcl` |
| 32 SRAM macros | 24, 3 a slice | unchanged | unchanged | |
| coverage (lines and branches) | top 100% / 99.5% (448 of 448, 188 of 189), slice 100% / 100% | same RTL | top 100% / 99.5% (451 of 451, 190 of 191) on the patched RTL | sign-off coverage |
| no unknown control output after reset | pass | same RTL | pass on the patched RTL | `scripts/xcheck.sh` |
| spare cells for metal-only fixes | slice 288 (0.93%), top 274 (0.89%), 8 scan flip-flops each | untouched | top 17 used, 257 left | `scripts/measure.tcl` |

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

    make test        # what CI runs (22 steps, about 17 minutes here)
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
