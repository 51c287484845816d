# Revision 3, a metal-only functional change on revision 2's routed top

# Sources. rtl/, model/ and tb/ stay as revisions 1 and 2 built them.
# Revision 3's copies are laid under build/revision3 and patched there by
# eco/revision3/*.patch; a patch that no longer applies stops make. The
# stamp follows the content of the sources and the patches.
R3_SOURCES := build/revision3
R3_PATCHES := $(wildcard eco/revision3/*.patch)
R3_SOURCE_FILES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) model/lmu_model.py

.PHONY: revision3-sources
revision3-sources: $(R3_SOURCES)/patched

$(R3_SOURCES)/hash/sources.sha: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(R3_SOURCE_FILES) $(R3_PATCHES) | sha256sum | cut -c1-64); \
	  [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@

$(R3_SOURCES)/patched: $(R3_SOURCES)/hash/sources.sha
	@rm -rf $(R3_SOURCES)/rtl $(R3_SOURCES)/tb $(R3_SOURCES)/model $@
	@mkdir -p $(R3_SOURCES)
	cp -r rtl tb model $(R3_SOURCES)/
	@for patch in $(R3_PATCHES); do \
	  echo "revision 3: $$patch"; \
	  patch -d $(R3_SOURCES) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@touch $@

# Revision 3's cases, written by the patched model. The committed cases in
# tests/cases hold the results of revisions 1 and 2.
R3_CASES := tests/cases/revision3

.PHONY: revision3-cases revision3-model
revision3-cases: $(R3_SOURCES)/patched
	python3 $(R3_SOURCES)/model/lmu_model.py generate --out $(R3_CASES)
	python3 $(R3_SOURCES)/model/lmu_model.py check $(R3_CASES)/*.hex

# The patched model's self-test, and the committed cases recomputed by it
revision3-model: $(R3_SOURCES)/patched
	python3 $(R3_SOURCES)/model/lmu_model.py --self-test
	python3 $(R3_SOURCES)/model/lmu_model.py check $(R3_CASES)/*.hex

# Revision 3's own bench checks (scripts/revision3_bench.py). Each revision's
# bench must fail on the other revision's RTL, and every mutant of the lines
# that the RTL patch adds must be caught. Each bad input must be rejected:
# revision 2's bench on its own RTL, and a mutant that changes nothing.
.PHONY: revision3-cross-check revision3-cross-check-bad revision3-mutants revision3-mutants-bad

revision3-cross-check: $(R3_SOURCES)/patched
	python3 scripts/revision3_bench.py cross-check

revision3-cross-check-bad: $(R3_SOURCES)/patched
	@mkdir -p build/revision3_bench
	@python3 scripts/revision3_bench.py cross-check --revision3-rtl rtl --out build/revision3_bench/cross_check_bad \
	  | tee build/revision3_bench/cross_check_bad.log; \
	  if grep -q '^FAIL revision3-cross-check: every run passed for the revision 2 bench on rtl$$' \
	       build/revision3_bench/cross_check_bad.log; then \
	    echo "PASS revision3-cross-check-bad: revision 2's bench on its own RTL was rejected"; \
	  else \
	    echo "FAIL revision3-cross-check-bad: revision 2's bench on its own RTL was not rejected"; exit 1; \
	  fi

revision3-mutants: $(R3_SOURCES)/patched
	python3 scripts/revision3_bench.py mutants

revision3-mutants-bad: $(R3_SOURCES)/patched
	@mkdir -p build/revision3_bench
	@python3 scripts/revision3_bench.py mutants --list tests/cases/revision3_mutants_noop.txt \
	  --out build/revision3_bench/mutants_bad | tee build/revision3_bench/mutants_bad.log; \
	  if grep -q '^FAIL revision3-mutants: mutants 1 not as listed' build/revision3_bench/mutants_bad.log; then \
	    echo "PASS revision3-mutants-bad: the mutant that changes nothing survived and was reported"; \
	  else \
	    echo "FAIL revision3-mutants-bad: the mutant that changes nothing was not reported"; exit 1; \
	  fi

# Four-state check on revision 3's copies, and its self-test
.PHONY: revision3-xcheck revision3-xcheck-bad

revision3-xcheck: $(R3_SOURCES)/patched
	scripts/xcheck.sh --revision3

revision3-xcheck-bad: $(R3_SOURCES)/patched
	scripts/xcheck.sh --revision3 --broken

# The top's metal-only change
# Revision 2's final top with its fill is the start. The patch takes spare
# cells by query (flow/revision3_eco.tcl), a scratch session routes only
# the changed nets with every other wire held (flow/revision3_route.py),
# and a changed net whose wire reaches above M4 keeps it and gains a stub.
# The routes are spliced back (flow/revision3_splice.py), and the router's
# check on the spliced database and the kit's deck on the new wires send
# any marker back as a keep-out (flow/revision3_check.tcl,
# flow/revision3_kit_keepouts.py, in passes by flow/revision3_route.sh).
R3_TOP_BUILD ?= build/$(TOP)_r3
R3_THREADS ?= 8
R3_TOP_SDC := $(R3_TOP_BUILD)/constraints/$(TOP).func.sdc
R3_ROUTE_LEFS = $(filter %.lef,$(KIT_LEFS)) $(TOP_SLICE_LEF)

.PHONY: top-r3 top-r3-synth top-r3-times top-r3-clean
top-r3: $(R3_TOP_BUILD)/final.gds $(R3_TOP_BUILD)/reports/revision3_probe_final.txt
top-r3-synth: $(R3_TOP_BUILD)/synth.v

top-r3-times:
	@for stage in synth probe_revision2 eco route final gds probe_final; do \
	  [ -f $(R3_TOP_BUILD)/logs/$$stage.time ] && printf '%-16s %s\n' $$stage "$$(cat $(R3_TOP_BUILD)/logs/$$stage.time)"; \
	done; true

top-r3-clean:
	rm -rf $(R3_TOP_BUILD)

r3_top_inputs_synth := flow/platform.tcl flow/synth.tcl flow/rtl_files.tcl flow/top_blackbox.tcl $(R3_SOURCES)/hash/sources.sha
r3_top_inputs_probe := $(TOP_COMMON) scripts/revision3_probe.tcl $(R2_TOP_SLICE_LIBS)
r3_top_inputs_eco := flow/platform.tcl flow/common.tcl flow/revision3_eco.tcl
r3_top_inputs_route := flow/common.tcl flow/revision3_route.sh flow/revision3_route.py flow/revision3_keepouts.py flow/revision3_splice.py \
	flow/revision3_check.tcl flow/revision3_kit_keepouts.py flow/stream.py scripts/drc_windows.py $(R2_SLICE_BUILD)/final.gds \
	$(R2_TOP_BUILD)/final.gds
r3_top_inputs_final := $(TOP_COMMON) flow/routing.tcl flow/revision3_final.tcl $(R2_TOP_SLICE_LIB)
r3_top_inputs_gds := flow/platform.tcl flow/stream.py $(R2_SLICE_BUILD)/final.gds

$(R3_TOP_BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@sum=$$( { sha256sum $(r3_top_inputs_$*); echo "$(TOP_TOOLS) $(R3_THREADS)"; } | sha256sum | cut -c1-64); \
	  [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@

r3_top_environment = DESIGN=$(TOP) BUILD_DIR=$(R3_TOP_BUILD) THREADS=$(R3_THREADS) ECO_SDC_FUNC=$(R3_TOP_SDC) \
	TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(R2_TOP_SLICE_LIB)

define r3_top_run
	@mkdir -p $(R3_TOP_BUILD)/logs
	@echo "top revision 3: $(1)"
	@start=$$(date +%s); \
	  { $(r3_top_environment) $(2); } > $(R3_TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(R3_TOP_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" > $(R3_TOP_BUILD)/logs/$(1).time
endef

r3_top_openroad = $(call r3_top_run,$(1),$(3) $(OPENROAD) -no_init -no_splash -exit -threads $(R3_THREADS) $(2))

# Synthesis of the patched RTL, which equivalence proves the ECO against
$(R3_TOP_BUILD)/synth.v: $(R3_SOURCES)/patched $(R3_TOP_BUILD)/hash/synth.sha
	$(call r3_top_run,synth,RTL_FILES="--blackboxed-module $(SLICE) $$($(TCLSH) flow/rtl_files.tcl $(TOP) $(R3_SOURCES)/rtl)" \
	  $(YOSYS) -c flow/synth.tcl && $(TCLSH) flow/top_blackbox.tcl $(R3_TOP_BUILD)/synth.v $(SLICE))

# Revision 2's final top, its parasitics and its func SDC at 869.5 ps
$(R3_TOP_BUILD)/revision2.odb: $(R2_TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# Revision 2's final stage writes its parasitics beside its database
$(R2_TOP_BUILD)/final.spef: $(R2_TOP_BUILD)/final.odb ;

$(R3_TOP_BUILD)/revision2.spef: $(R2_TOP_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(R3_TOP_SDC): $(R2_TOP_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The tapped nets read on revision 2 before any spare is chosen
$(R3_TOP_BUILD)/reports/revision3_probe_revision2.txt: $(R3_TOP_BUILD)/revision2.odb $(R3_TOP_BUILD)/revision2.spef \
  $(R3_TOP_SDC) $(R3_TOP_BUILD)/hash/probe.sha
	$(call r3_top_openroad,probe_revision2,scripts/revision3_probe.tcl,PROBE_STAGE=revision2)

$(R3_TOP_BUILD)/edit.odb: $(R3_TOP_BUILD)/reports/revision3_probe_revision2.txt $(R3_TOP_BUILD)/hash/eco.sha
	$(call r3_top_openroad,eco,flow/revision3_eco.tcl)

# Route, splice, the router's check on the spliced database and the kit
# deck on the new wires, in passes until neither finds a marker of a new
# wire (flow/revision3_route.sh)
$(R3_TOP_BUILD)/eco.odb: $(R3_TOP_BUILD)/edit.odb $(R2_TOP_BUILD)/final.gds $(R3_TOP_BUILD)/hash/route.sha
	$(call r3_top_run,route,ROUTE_LEFS="$(R3_ROUTE_LEFS)" OPENROAD=$(OPENROAD) KLAYOUT=$(KLAYOUT) \
	  STREAM_GDS="$(KIT_GDS) $(R2_SLICE_BUILD)/final.gds" BEFORE_GDS=$(R2_TOP_BUILD)/final.gds flow/revision3_route.sh)

# Final database and views; fails on a router marker or an antenna
$(R3_TOP_BUILD)/final.odb: $(R3_TOP_BUILD)/eco.odb $(R3_TOP_BUILD)/hash/final.sha
	$(call r3_top_openroad,final,flow/revision3_final.tcl)

$(R3_TOP_BUILD)/final.gds: $(R3_TOP_BUILD)/final.odb $(R3_TOP_BUILD)/hash/gds.sha
	$(call r3_top_run,gds,$(KLAYOUT) -zz -rd top=$(TOP) -rd def_file=$(R3_TOP_BUILD)/final.def \
	  -rd lefs="$(KIT_LEFS) $(TOP_SLICE_LEF)" -rd gds="$(KIT_GDS) $(R2_SLICE_BUILD)/final.gds" -rd empty="fakeram_.*" \
	  -rd out=$@ -r flow/stream.py)

$(R3_TOP_BUILD)/reports/revision3_probe_final.txt: $(R3_TOP_BUILD)/final.odb $(R3_TOP_SDC) $(R3_TOP_BUILD)/hash/probe.sha
	$(call r3_top_openroad,probe_final,scripts/revision3_probe.tcl,PROBE_STAGE=final)

# Flat timing of revision 3: its top with revision 2's slices, and the clock
# tree broken down by level
.PHONY: flat-sta-r3 flat-sta-levels-r2
flat-sta-r3:
	FLAT_TOP_NETLIST=$(R3_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(R3_TOP_BUILD)/final.spef \
	  FLAT_SLICE_NETLIST=$(R2_SLICE_BUILD)/final.v FLAT_SLICE_SPEF=$(R2_SLICE_BUILD)/final.spef \
	  FLAT_TOP_REPORTS=$(R3_TOP_BUILD)/reports FLAT_SLICE_REPORTS=$(R3_TOP_BUILD)/reports \
	  FLAT_TOP_FUNC_SDC=$(R3_TOP_SDC) FLAT_SLICE_FUNC_SDC=$(R2_SLICE_SDC) FLAT_LEVELS=1 \
	  $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

# Revision 2's clock levels at SS for comparison, written beside revision 3's
flat-sta-levels-r2:
	FLAT_TOP_NETLIST=$(R2_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(R2_TOP_BUILD)/final.spef \
	  FLAT_SLICE_NETLIST=$(R2_SLICE_BUILD)/final.v FLAT_SLICE_SPEF=$(R2_SLICE_BUILD)/final.spef \
	  FLAT_TOP_REPORTS=$(R3_TOP_BUILD)/reports/revision2_levels FLAT_SLICE_REPORTS=$(R3_TOP_BUILD)/reports/revision2_levels \
	  FLAT_TOP_FUNC_SDC=$(R2_TOP_SDC) FLAT_SLICE_FUNC_SDC=$(R2_SLICE_SDC) FLAT_LEVELS=1 \
	  FLAT_SESSIONS="{$(TOP) func SS}" FLAT_JOBS=1 FLAT_THREADS=2 \
	  $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

# Scan shift through every chain of revision 3's top and revision 2's slice.
# Neither change restitched a chain, so the first revision's chain lists hold.
R3_SCAN_SHIFT := build/scan_shift_r3
.PHONY: scan-shift-r3
scan-shift-r3:
	scripts/scan_shift.sh $(TOP) --netlist $(R3_TOP_BUILD)/final.v --macro $(R2_SLICE_BUILD)/final.v --out $(R3_SCAN_SHIFT)

# Floorplan and scan targets, cell counts and spares on revision 3's top.
# The top's scan.odb is revision 1's, from which the ECOs started. The spares
# that the patch report names are counted as used; set R3_SPARES_USED empty
# to hold every spare to its unused state.
R3_SPARES_USED ?= $(R3_TOP_BUILD)/reports/revision3_patch.txt
r3_check_floorplan = CHECK_DB=$(R3_TOP_BUILD)/final.odb CHECK_SCAN_DB=$(TOP_BUILD)/scan.odb \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|INFO|check_floorplan)'

.PHONY: floorplan-check-r3 measure-r3
floorplan-check-r3:
	@mkdir -p $(R3_TOP_BUILD)/reports
	$(r3_check_floorplan) | tee $(R3_TOP_BUILD)/reports/check_floorplan.txt

measure-r3:
	@mkdir -p $(R3_TOP_BUILD)/reports
	@status=0; \
	  CHECK_ROUTED=1 $(r3_check_floorplan) | tee $(R3_TOP_BUILD)/reports/check_floorplan_final.txt || status=1; \
	  MEASURE_SLICE_DB=$(R2_SLICE_BUILD)/final.odb MEASURE_TOP_DB=$(R3_TOP_BUILD)/final.odb \
	  MEASURE_SLICE_REPORT=$(R3_TOP_BUILD)/reports/measure_slice.txt MEASURE_TOP_REPORT=$(R3_TOP_BUILD)/reports/measure.txt \
	  MEASURE_SPARES_USED=$(R3_SPARES_USED) $(OPENROAD) -no_init -no_splash -exit scripts/measure.tcl || status=1; \
	  exit $$status

# Picture with the change's spares and new nets highlighted
r3_top_inputs_picture := $(TOP_COMMON) flow/revision3_picture.tcl
$(R3_TOP_BUILD)/lmu_top_r3.png: $(R3_TOP_BUILD)/final.odb $(R3_TOP_BUILD)/hash/picture.sha
	$(call r3_top_run,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -gui flow/revision3_picture.tcl)
top-r3-picture: $(R3_TOP_BUILD)/lmu_top_r3.png
.PHONY: top-r3-picture

# Mask list of the metal-only change: revision 2's final top against
# revision 3's by XOR, layer by layer (scripts/mask_list.py). It fails when
# a base layer differs. A failed report is kept as mask_list.txt.failed.
R3_MASK_LIST := $(R3_TOP_BUILD)/reports/mask_list.txt
MASK_LIST_SCRATCH := build/masklist

.PHONY: mask-list-r3 mask-list-bad
mask-list-r3: $(R3_MASK_LIST)

$(R3_MASK_LIST): $(R2_TOP_BUILD)/final.gds $(R3_TOP_BUILD)/final.gds scripts/mask_list.py
	@mkdir -p $(@D)
	@rm -f $@ $@.failed
	$(KLAYOUT) -zz -r scripts/mask_list.py -rd before=$(R2_TOP_BUILD)/final.gds -rd after=$(R3_TOP_BUILD)/final.gds \
	  -rd top=$(TOP) -rd out=$@ || { mv $@ $@.failed; exit 1; }

# Revision 3 with one logic cell moved by a site must fail on base layers
mask-list-bad: $(R2_TOP_BUILD)/final.gds $(R3_TOP_BUILD)/final.gds
	@mkdir -p $(MASK_LIST_SCRATCH)
	$(KLAYOUT) -zz -r scripts/mask_list_moved.py -rd input=$(R3_TOP_BUILD)/final.gds -rd top=$(TOP) \
	  -rd out=$(MASK_LIST_SCRATCH)/moved.gds
	@rm -f $(MASK_LIST_SCRATCH)/mask_list_moved.txt
	@status=0; $(KLAYOUT) -zz -r scripts/mask_list.py -rd before=$(R2_TOP_BUILD)/final.gds \
	  -rd after=$(MASK_LIST_SCRATCH)/moved.gds -rd top=$(TOP) -rd out=$(MASK_LIST_SCRATCH)/mask_list_moved.txt \
	  > /dev/null || status=$$?; \
	  grep '^FAIL' $(MASK_LIST_SCRATCH)/mask_list_moved.txt; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL mask-list: base layers differ: [0-9]' $(MASK_LIST_SCRATCH)/mask_list_moved.txt; then \
	    echo "PASS mask-list-bad: the moved cell was found on base layers (exit $$status)"; \
	  else echo "FAIL mask-list-bad: the moved cell was not reported (exit $$status)"; exit 1; fi

# Our own DRC of the change's windows, beside sign-off's, which reads only
# part of the top's windows. Both tops are clipped to the windows and run
# through the kit's deck, and any marker of revision 3 that revision 2 lacks
# fails (scripts/drc_windows.py). Clip edges give the same markers on both.
R3_DRC_WINDOWS ?= $(R3_TOP_BUILD)/reports/revision3_windows.txt
DRC_WINDOWS_SCRATCH := build/drc_windows_r3
DRC_WINDOWS_THREADS ?= 4
drc_windows = $(KLAYOUT) -zz -r scripts/drc_windows.py -rd before=$(R2_TOP_BUILD)/final.gds \
	-rd after=$(R3_TOP_BUILD)/final.gds -rd windows=$(R3_DRC_WINDOWS) -rd top=$(TOP) \
	-rd threads=$(DRC_WINDOWS_THREADS) -rd klayout=$(KLAYOUT)

.PHONY: drc-windows-r3 drc-windows-bad
drc-windows-r3: $(R2_TOP_BUILD)/final.gds $(R3_TOP_BUILD)/final.gds
	$(drc_windows) -rd out=$(DRC_WINDOWS_SCRATCH)/check

# An M2 rectangle planted too close to a wire in the after clip must fail
drc-windows-bad: $(R2_TOP_BUILD)/final.gds $(R3_TOP_BUILD)/final.gds
	@rm -f $(DRC_WINDOWS_SCRATCH)/bad/drc_windows.txt
	@status=0; $(drc_windows) -rd out=$(DRC_WINDOWS_SCRATCH)/bad -rd defect=m2 > /dev/null || status=$$?; \
	  grep -E '^(FAIL|defect)' $(DRC_WINDOWS_SCRATCH)/bad/drc_windows.txt; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL drc-windows: [0-9]* new markers* (.*M2\.S' $(DRC_WINDOWS_SCRATCH)/bad/drc_windows.txt \
	    && grep -q '^defect found by .*M2\.S' $(DRC_WINDOWS_SCRATCH)/bad/drc_windows.txt; then \
	    echo "PASS drc-windows-bad: the planted M2 rectangle gave a new marker (exit $$status)"; \
	  else echo "FAIL drc-windows-bad: the planted M2 rectangle was not reported (exit $$status)"; exit 1; fi
