# Top level

TOP := lmu_top
TOP_BUILD := build/$(TOP)
TOP_THREADS := 8
TOP_RTL := $(shell $(TCLSH) flow/rtl_files.tcl $(TOP))
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc

# The slice is placed by its abstract. While that is being built, a stand-in
# LEF of the planned size can be given on the command line, with no Liberty
# (make top TOP_SLICE_LEF=FILE TOP_SLICE_LIB=).
TOP_SLICE_LEF ?= $(SLICE_BUILD)/abstract/$(SLICE).lef
TOP_SLICE_LIB ?= $(SLICE_BUILD)/abstract/$(SLICE)_ss.lib
TOP_SLICE_LIBS = $(TOP_SLICE_LIB) $(subst _ss.lib,_ff.lib,$(TOP_SLICE_LIB))

# Stages in order, each saving build/lmu_top/STAGE.odb (synthesis: synth.v)
TOP_STAGES := synth scan floorplan macros pins power taps place stitch cts grt route eco1 eco2 eco3 eco final
top_output = $(TOP_BUILD)/$(1).$(if $(filter synth,$(1)),v,odb)

.PHONY: top top-picture top-clock-picture top-ir top-times top-clean floorplan-check floorplan-check-bad
top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/$(TOP).png $(TOP_BUILD)/$(TOP)_clock_tree.png

$(foreach stage,$(TOP_STAGES),$(eval top-$(stage): $(call top_output,$(stage))))
.PHONY: $(addprefix top-,$(TOP_STAGES))
top-picture: $(TOP_BUILD)/$(TOP).png
top-clock-picture: $(TOP_BUILD)/$(TOP)_clock_tree.png

# Static drop estimate of the placed grid, outside the flow
top-ir: $(TOP_BUILD)/reports/ir.txt

# Restart from a stage: make top-from-pins
top-from-%:
	@found=0; for stage in $(TOP_STAGES); do \
	  [ $$stage = $* ] && found=1; \
	  [ $$found = 1 ] && rm -f $(TOP_BUILD)/$$stage.odb $(TOP_BUILD)/$$stage.v; \
	done; [ $$found = 1 ] || { echo "no top stage $*"; exit 1; }
	$(MAKE) top

top-times:
	@for stage in $(TOP_STAGES) gds picture ir; do \
	  [ -f $(TOP_BUILD)/logs/$$stage.time ] && printf '%-14s %s\n' $$stage "$$(cat $(TOP_BUILD)/logs/$$stage.time)"; \
	done; true

top-clean:
	rm -rf $(TOP_BUILD)

# Content hashes, as for the slice
TOP_TOOLS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)
TOP_COMMON := flow/platform.tcl flow/common.tcl flow/top_common.tcl

top_inputs_synth := flow/platform.tcl flow/synth.tcl flow/rtl_files.tcl flow/top_blackbox.tcl $(TOP_RTL)
top_inputs_scan := flow/platform.tcl flow/common.tcl flow/scan.tcl flow/top_scan.tcl $(TOP_SLICE_LEF)
top_inputs_floorplan := $(TOP_COMMON) flow/top_floorplan.tcl flow/top_geometry.tcl
top_inputs_macros := $(TOP_COMMON) flow/top_macros.tcl flow/top_geometry.tcl
top_inputs_pins := $(TOP_COMMON) flow/top_pins.tcl flow/top_geometry.tcl
top_inputs_power := $(TOP_COMMON) flow/top_power.tcl
top_inputs_taps := $(TOP_COMMON) flow/top_taps.tcl flow/top_geometry.tcl
top_inputs_place := $(TOP_COMMON) flow/top_place.tcl flow/spares.tcl flow/top_geometry.tcl $(TOP_SDC) $(TOP_SLICE_LIB)
top_inputs_stitch := $(TOP_COMMON) flow/top_stitch.tcl flow/stitch_common.tcl $(SLICE_BUILD)/reports/scan_chains.txt
top_inputs_cts := $(TOP_COMMON) flow/top_cts.tcl flow/top_clock_tree.tcl flow/top_scan_enable.tcl flow/stitch_common.tcl $(TOP_SDC) $(TOP_SLICE_LIBS)
top_inputs_grt := $(TOP_COMMON) flow/top_global_route.tcl flow/top_scan_enable.tcl flow/global_route.tcl flow/routing.tcl $(TOP_SDC) $(TOP_SLICE_LIBS)
top_inputs_route := $(TOP_COMMON) flow/detail_route.tcl flow/routing.tcl $(TOP_SLICE_LIBS)
top_inputs_eco1 := $(TOP_COMMON) flow/top.mk flow/eco.tcl flow/routing.tcl flow/top_scan_enable.tcl $(TOP_SDC) $(TOP_SLICE_LIBS)
top_inputs_eco2 := $(top_inputs_eco1) constraints/$(TOP).func_repair.sdc
top_inputs_eco3 := $(top_inputs_eco1) constraints/$(TOP).func_slew.sdc
top_inputs_eco := $(top_inputs_eco1) flow/eco_round.tcl flow/top_slew_swap.tcl
top_inputs_final := $(TOP_COMMON) flow/final.tcl $(TOP_SDC) $(TOP_SLICE_LIB)
top_inputs_gds := flow/platform.tcl flow/stream.py $(SLICE_BUILD)/final.gds $(TOP_SLICE_LEF)
top_inputs_picture := $(TOP_COMMON) flow/top_picture.tcl
top_inputs_clock_picture := $(TOP_COMMON) flow/top_clock_picture.tcl
top_inputs_ir := $(TOP_COMMON) flow/top_ir.tcl constraints/$(TOP).func.sdc $(TOP_SLICE_LIB)

$(TOP_BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@sum=$$( { sha256sum $(top_inputs_$*); echo "$(TOP_TOOLS)"; } | sha256sum | cut -c1-64); \
	  [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@

# The slice's views are built before the stages that read them; only
# placement and the drop estimate use its timing
$(TOP_BUILD)/hash/scan.sha: $(TOP_SLICE_LEF)
$(foreach stage,floorplan macros pins power taps place stitch cts grt route eco1 eco2 eco3 eco final picture ir,$(TOP_BUILD)/hash/$(stage).sha): $(TOP_SLICE_LIBS)
$(TOP_BUILD)/hash/stitch.sha: $(SLICE_BUILD)/reports/scan_chains.txt
$(TOP_BUILD)/hash/gds.sha: $(SLICE_BUILD)/final.gds

# Stage runners: environment, log and run time
top_environment = DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
	TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) SLICE_CHAINS=$(SLICE_BUILD)/reports/scan_chains.txt

define top_run
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: $(1)"
	@start=$$(date +%s); \
	  { $(top_environment) $(2); } > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" > $(TOP_BUILD)/logs/$(1).time
endef

top_openroad = $(call top_run,$(1),$(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) $(2))

# The shared synthesis has no setting for a black box, so the slice is
# named one through its file list, which it hands to read_slang. The
# parameters that read_slang leaves on the instances are then stripped.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/hash/synth.sha
	$(call top_run,synth,RTL_FILES="--blackboxed-module $(SLICE) $(TOP_RTL)" $(YOSYS) -c flow/synth.tcl \
	  && $(TCLSH) flow/top_blackbox.tcl $(TOP_BUILD)/synth.v $(SLICE))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/hash/scan.sha
	$(call top_openroad,scan,flow/top_scan.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/scan.odb $(TOP_BUILD)/hash/floorplan.sha
	$(call top_openroad,floorplan,flow/top_floorplan.tcl)

$(TOP_BUILD)/macros.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/hash/macros.sha
	$(call top_openroad,macros,flow/top_macros.tcl)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/macros.odb $(TOP_BUILD)/hash/pins.sha
	$(call top_openroad,pins,flow/top_pins.tcl)

$(TOP_BUILD)/power.odb: $(TOP_BUILD)/pins.odb $(TOP_BUILD)/hash/power.sha
	$(call top_openroad,power,flow/top_power.tcl)

$(TOP_BUILD)/taps.odb: $(TOP_BUILD)/power.odb $(TOP_BUILD)/hash/taps.sha
	$(call top_openroad,taps,flow/top_taps.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/taps.odb $(TOP_BUILD)/hash/place.sha
	$(call top_openroad,place,flow/top_place.tcl)

$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/hash/stitch.sha
	$(call top_openroad,stitch,flow/top_stitch.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stitch.odb $(TOP_BUILD)/hash/cts.sha
	$(call top_openroad,cts,flow/top_cts.tcl)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/hash/grt.sha
	$(call top_openroad,grt,flow/top_global_route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb $(TOP_BUILD)/hash/route.sha
	$(call top_openroad,route,flow/detail_route.tcl)

# The top's routed ECO runs in two passes of flow/eco.tcl and a third of
# flavour swaps. Each of the first two repairs
# on the extracted wires and then routes the whole design again from its
# global routes, which hold the edits: kept wires in the spine left the
# incremental router with markers that it could not clear, 134 in run
# top-8 and 47 in run top-9, mostly new nets against old ones on M2 and new
# vias on V3 and V5. The first pass repairs slew with a 10% margin. The
# second repairs what the new wires break, against setup 10 ps tighter
# (constraints/lmu_top.func_repair.sdc) and slew with a 20% margin, so that
# its own reroute keeps within the limits. Its reroute still left one pin
# over the slew limit in run top-11, so the third pass (flow/eco_round.tcl
# with flow/top_slew_swap.tcl) gives the driver of any such pin a faster
# flavour of its cell, which keeps every wire, and fails if a pin stays
# over.
$(TOP_BUILD)/eco1.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/hash/eco1.sha
	$(call top_run,eco1,ECO_INPUT=route ECO_OUTPUT=eco1 ECO_SLEW_MARGIN=10 ECO_REROUTE=all \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) flow/eco.tcl)

$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco1.odb $(TOP_BUILD)/hash/eco2.sha
	$(call top_run,eco2,ECO_INPUT=eco1 ECO_OUTPUT=eco2 ECO_SLEW_MARGIN=20 ECO_REROUTE=all ECO_SDC_FUNC=constraints/$(TOP).func_repair.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) flow/eco.tcl)

# Each full reroute can lengthen a net that a slice drives, and no flavour
# swap mends a slice's output pin. In run top-14 the second pass's reroute
# doubled one drain net's wire (17.9 to 32.0 fF) and left its register's D
# pin at 320.97 ps. A third pass repairs only what is over a limit on the
# second pass's extracted wires (constraints/lmu_top.func_slew.sdc) and
# routes only the nets that it changed, so no other wire moves. With a 10%
# slew margin and hold repaired to 13 ps, it changed 82 nets in the spine
# and left 16 router markers that two more rounds did not clear.
$(TOP_BUILD)/eco3.odb: $(TOP_BUILD)/eco2.odb $(TOP_BUILD)/hash/eco3.sha
	$(call top_run,eco3,ECO_INPUT=eco2 ECO_OUTPUT=eco3 ECO_SDC_FUNC=constraints/$(TOP).func_slew.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) flow/eco.tcl)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco3.odb $(TOP_BUILD)/hash/eco.sha
	$(call top_run,eco,ECO_INPUT=eco3 ECO_OUTPUT=eco ECO_EDITS=flow/top_slew_swap.tcl ECO_SDC_FUNC=constraints/$(TOP).func.sdc \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS) flow/eco_round.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/hash/final.sha
	$(call top_openroad,final,flow/final.tcl)

# GDS with each slice's own layout in place of its abstract
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/hash/gds.sha
	$(call top_run,gds,$(KLAYOUT) -zz -rd top=$(TOP) -rd def_file=$(TOP_BUILD)/final.def \
	  -rd lefs="$(KIT_LEFS) $(TOP_SLICE_LEF)" -rd gds="$(KIT_GDS) $(SLICE_BUILD)/final.gds" -rd empty="fakeram_.*" \
	  -rd out=$@ -r flow/stream.py)

$(TOP_BUILD)/$(TOP).png: $(TOP_BUILD)/final.odb $(TOP_BUILD)/hash/picture.sha
	$(call top_run,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -gui flow/top_picture.tcl)

# The clock trees of the routed top, hand-built buffers and nets highlighted
$(TOP_BUILD)/$(TOP)_clock_tree.png: $(TOP_BUILD)/final.odb $(TOP_BUILD)/hash/clock_picture.sha
	$(call top_run,clock_picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -gui flow/top_clock_picture.tcl)

$(TOP_BUILD)/reports/ir.txt: $(TOP_BUILD)/place.odb $(TOP_BUILD)/hash/ir.sha
	$(call top_openroad,ir,flow/top_ir.tcl)

# Floorplan and scan targets, held on the placed slice (or, in CI, the
# globally placed one) and on the placed top where it exists
check_floorplan = CHECK_DB=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
CHECK_SLICE_DB = $(firstword $(wildcard $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/global_place.odb) $(SLICE_BUILD)/place.odb)
CHECK_BAD_SOURCE = $(firstword $(wildcard $(TOP_BUILD)/place.odb) $(CHECK_SLICE_DB))
CHECK_BAD_DB = $(dir $(CHECK_BAD_SOURCE))check_bad.odb

floorplan-check:
	@mkdir -p $(SLICE_BUILD)/reports $(TOP_BUILD)/reports
	@status=0; \
	  $(call check_floorplan,$(CHECK_SLICE_DB)) 2>&1 | grep -E '^(PASS|FAIL|INFO|check_floorplan)' \
	    | tee $(SLICE_BUILD)/reports/check_floorplan.txt || status=1; \
	  if [ -f $(TOP_BUILD)/place.odb ]; then \
	    $(call check_floorplan,$(TOP_BUILD)/place.odb) 2>&1 | grep -E '^(PASS|FAIL|INFO|check_floorplan)' \
	      | tee $(TOP_BUILD)/reports/check_floorplan.txt || status=1; \
	  else echo "check_floorplan: no placed top, only the slice was checked"; fi; \
	  exit $$status

# The check must fail on a copy with a turned macro and a moved pin, and
# name both faults
floorplan-check-bad:
	CHECK_DB=$(CHECK_BAD_SOURCE) CHECK_BAD_DB=$(CHECK_BAD_DB) $(OPENROAD) -no_init -no_splash -exit tests/cases/check_floorplan_bad.tcl \
	  2>&1 | grep check_floorplan_bad
	@status=0; $(call check_floorplan,$(CHECK_BAD_DB)) > $(CHECK_BAD_DB).log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(CHECK_BAD_DB).log; rm -f $(CHECK_BAD_DB); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL orientations' $(CHECK_BAD_DB).log && grep -q '^FAIL pin-sides' $(CHECK_BAD_DB).log \
	    && grep -q '^FAIL signal-wires' $(CHECK_BAD_DB).log; then \
	    echo "check_floorplan rejected the bad database (exit $$status), as it must"; \
	  else echo "check_floorplan missed the faults of the bad database (exit $$status)"; exit 1; fi

# Own measurements on the final databases: flat timing across both levels,
# the routed floorplan and scan targets, cell counts, the SLVT share and the
# spare cells by region. Each has a bad-input target that must fail; the
# measurement's targets are a slice with a third of its cells in SLVT and a
# top without its spares.
STA ?= sta
.PHONY: flat-sta flat-sta-self-test measure measure-bad scan-shift scan-shift-bad xcheck xcheck-bad
flat-sta:
	$(STA) -no_init -no_splash -exit scripts/flat_sta.tcl

flat-sta-self-test:
	@status=0; FLAT_SELF_TEST=1 $(STA) -no_init -no_splash -exit scripts/flat_sta.tcl || status=$$?; \
	  [ $$status -ne 0 ] && grep -q '^  FAIL insertion' $(TOP_BUILD)/reports/flat_sta_self_test.txt

measure:
	@status=0; for level in $(SLICE) $(TOP); do \
	  CHECK_DB=build/$$level/final.odb CHECK_ROUTED=1 $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|INFO|check_floorplan)' | tee build/$$level/reports/check_floorplan_final.txt || status=1; \
	done; $(OPENROAD) -no_init -no_splash -exit scripts/measure.tcl || status=1; exit $$status

measure-bad:
	MEASURE_SOURCE=$(SLICE_BUILD)/final.odb MEASURE_BAD=$(SLICE_BUILD)/measure_bad.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/measure_bad.tcl
	@status=0; MEASURE_SLICE_DB=$(SLICE_BUILD)/measure_bad.odb MEASURE_SLICE_REPORT=$(SLICE_BUILD)/reports/measure_bad.txt \
	  MEASURE_TOP_REPORT=$(TOP_BUILD)/reports/measure_bad.txt $(OPENROAD) -no_init -no_splash -exit scripts/measure.tcl || status=$$?; \
	  rm -f $(SLICE_BUILD)/measure_bad.odb; [ $$status -ne 0 ] && grep -q '^FAIL slvt' $(SLICE_BUILD)/reports/measure_bad.txt
	SPARES_SOURCE=$(TOP_BUILD)/final.odb SPARES_BAD=$(TOP_BUILD)/spares_removed.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/spares_removed.tcl
	@status=0; MEASURE_TOP_DB=$(TOP_BUILD)/spares_removed.odb MEASURE_SLICE_REPORT=$(SLICE_BUILD)/reports/measure_spares_removed.txt \
	  MEASURE_TOP_REPORT=$(TOP_BUILD)/reports/measure_spares_removed.txt $(OPENROAD) -no_init -no_splash -exit scripts/measure.tcl || status=$$?; \
	  rm -f $(TOP_BUILD)/spares_removed.odb; [ $$status -ne 0 ] && grep -q '^FAIL spares' $(TOP_BUILD)/reports/measure_spares_removed.txt

# Placed cells of both levels by unit
.PHONY: size-by-unit
size-by-unit:
	$(OPENROAD) -no_init -no_splash -exit scripts/size_by_unit.tcl

# Pin map of both routed levels for the integration notes
.PHONY: pin-map
pin-map:
	PIN_MAP_DB=$(SLICE_BUILD)/final.odb PIN_MAP_REPORT=$(SLICE_BUILD)/reports/pin_map.txt $(OPENROAD) -no_init -no_splash -exit scripts/pin_map.tcl
	PIN_MAP_DB=$(TOP_BUILD)/final.odb PIN_MAP_REPORT=$(TOP_BUILD)/reports/pin_map.txt $(OPENROAD) -no_init -no_splash -exit scripts/pin_map.tcl

scan-shift:
	scripts/scan_shift.sh $(SLICE) && scripts/scan_shift.sh $(TOP)

scan-shift-bad:
	scripts/scan_shift.sh $(SLICE) --broken

xcheck:
	scripts/xcheck.sh

xcheck-bad:
	scripts/xcheck.sh --broken

# Timing trial at another core period on the final databases, with the
# cells on failing paths against the ECO limit (make trial-timing TRIAL_PERIOD=869.6)
TRIAL_PERIOD ?= 869.6
.PHONY: trial-timing trial-timing-bad
trial-timing:
	TRIAL_PERIOD=$(TRIAL_PERIOD) $(STA) -no_init -no_splash -exit scripts/trial_timing.tcl

trial-timing-bad:
	@status=0; TRIAL_PERIOD=$(TRIAL_PERIOD) TRIAL_SLICE_SPEF=$(SLICE_BUILD)/missing.spef TRIAL_DIR=build/trial_bad \
	  $(STA) -no_init -no_splash -exit scripts/trial_timing.tcl || status=$$?; \
	  [ $$status -ne 0 ] && grep -q '^  FAIL inputs' build/trial_bad/trial_$(subst .,p,$(TRIAL_PERIOD)).txt
