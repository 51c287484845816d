# LMU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh
KLAYOUT ?= klayout

# Kit views for the GDS
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: all slice FORCE
all: slice

# Slice

SLICE := lmu_slice
SLICE_BUILD := build/$(SLICE)
SLICE_THREADS := 8
SLICE_RTL := $(shell $(TCLSH) flow/rtl_files.tcl $(SLICE))
SLICE_SDC := constraints/$(SLICE).func.sdc constraints/$(SLICE).shift.sdc
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract/$(SLICE).lef \
	$(foreach corner,ss tt ff,$(SLICE_BUILD)/abstract/$(SLICE)_$(corner).lib)

# Stages in order, each saving build/lmu_slice/STAGE.odb (synthesis: synth.v)
SLICE_STAGES := synth scan floorplan macros pins power taps global_place place stitch cts grt route eco1 eco final
slice_output = $(SLICE_BUILD)/$(1).$(if $(filter synth,$(1)),v,odb)

slice: $(SLICE_BUILD)/final.gds $(SLICE_ABSTRACT) $(SLICE_BUILD)/$(SLICE).png

$(foreach stage,$(SLICE_STAGES),$(eval slice-$(stage): $(call slice_output,$(stage))))
.PHONY: $(addprefix slice-,$(SLICE_STAGES)) slice-abstract slice-picture slice-times slice-clean
slice-abstract: $(SLICE_ABSTRACT)
slice-picture: $(SLICE_BUILD)/$(SLICE).png

# Restart from a stage: make slice-from-floorplan
slice-from-%:
	@found=0; for stage in $(SLICE_STAGES); do \
	  [ $$stage = $* ] && found=1; \
	  [ $$found = 1 ] && rm -f $(SLICE_BUILD)/$$stage.odb $(SLICE_BUILD)/$$stage.v; \
	done; [ $$found = 1 ] || { echo "no slice stage $*"; exit 1; }
	$(MAKE) slice

slice-times:
	@for stage in $(SLICE_STAGES) gds abstract_ss abstract_tt abstract_ff picture; do \
	  [ -f $(SLICE_BUILD)/logs/$$stage.time ] && printf '%-14s %s\n' $$stage "$$(cat $(SLICE_BUILD)/logs/$$stage.time)"; \
	done; true

slice-clean:
	rm -rf $(SLICE_BUILD)

# Content hashes
# A stage reruns when the content of its inputs changes, not their dates,
# because every checkout lays its files anew. The hash file is rewritten only
# when the sum differs, so its date moves only then.
SLICE_TOOLS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)
FLOW_COMMON := flow/platform.tcl flow/common.tcl

slice_inputs_synth := flow/platform.tcl flow/synth.tcl flow/rtl_files.tcl $(SLICE_RTL)
slice_inputs_scan := $(FLOW_COMMON) flow/scan.tcl
slice_inputs_floorplan := $(FLOW_COMMON) flow/floorplan.tcl
slice_inputs_macros := $(FLOW_COMMON) flow/$(SLICE).macros.tcl
slice_inputs_pins := $(FLOW_COMMON) flow/$(SLICE).pins.tcl
slice_inputs_power := $(FLOW_COMMON) flow/$(SLICE).power.tcl
slice_inputs_taps := $(FLOW_COMMON) flow/taps.tcl $(SLICE_SDC)
slice_inputs_global_place := $(FLOW_COMMON) flow/global_place.tcl $(SLICE_SDC)
slice_inputs_place := $(FLOW_COMMON) flow/place.tcl flow/spares.tcl $(SLICE_SDC)
slice_inputs_stitch := $(FLOW_COMMON) flow/stitch.tcl flow/stitch_common.tcl
slice_inputs_cts := $(FLOW_COMMON) flow/cts.tcl $(SLICE_SDC)
slice_inputs_grt := $(FLOW_COMMON) flow/global_route.tcl flow/routing.tcl $(SLICE_SDC)
slice_inputs_route := $(FLOW_COMMON) flow/detail_route.tcl flow/routing.tcl
slice_inputs_eco1 := $(FLOW_COMMON) flow/eco.tcl flow/routing.tcl $(SLICE_SDC)
slice_inputs_eco := $(FLOW_COMMON) flow/eco_round.tcl flow/eco.tcl flow/routing.tcl flow/scan_input_swaps.tcl $(SLICE_SDC)
slice_inputs_final := $(FLOW_COMMON) flow/final.tcl $(SLICE_SDC)
slice_inputs_gds := flow/platform.tcl flow/stream.py
slice_inputs_abstract := $(FLOW_COMMON) flow/abstract.tcl $(SLICE_SDC)
slice_inputs_picture := $(FLOW_COMMON) flow/picture.tcl

$(SLICE_BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@sum=$$( { sha256sum $(slice_inputs_$*); echo "$(SLICE_TOOLS)"; } | sha256sum | cut -c1-64); \
	  [ "$$sum" = "$$(cat $@ 2>/dev/null)" ] || echo "$$sum" > $@

FORCE:

# Stage runners: environment, log and run time
slice_environment = DESIGN=$(SLICE) BUILD_DIR=$(SLICE_BUILD) THREADS=$(SLICE_THREADS)

define slice_run
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "slice: $(1)"
	@start=$$(date +%s); \
	  $(slice_environment) $(2) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "$$(( $$(date +%s) - start )) s" > $(SLICE_BUILD)/logs/$(1).time
endef

slice_openroad = $(call slice_run,$(1),$(3) $(OPENROAD) -no_init -no_splash -exit -threads $(SLICE_THREADS) $(2))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/hash/synth.sha
	$(call slice_run,synth,RTL_FILES="$(SLICE_RTL)" $(YOSYS) -c flow/synth.tcl)

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/synth.v $(SLICE_BUILD)/hash/scan.sha
	$(call slice_openroad,scan,flow/scan.tcl)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/scan.odb $(SLICE_BUILD)/hash/floorplan.sha
	$(call slice_openroad,floorplan,flow/floorplan.tcl)

$(SLICE_BUILD)/macros.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/hash/macros.sha
	$(call slice_openroad,macros,flow/$(SLICE).macros.tcl)

$(SLICE_BUILD)/pins.odb: $(SLICE_BUILD)/macros.odb $(SLICE_BUILD)/hash/pins.sha
	$(call slice_openroad,pins,flow/$(SLICE).pins.tcl)

$(SLICE_BUILD)/power.odb: $(SLICE_BUILD)/pins.odb $(SLICE_BUILD)/hash/power.sha
	$(call slice_openroad,power,flow/$(SLICE).power.tcl)

$(SLICE_BUILD)/taps.odb: $(SLICE_BUILD)/power.odb $(SLICE_BUILD)/hash/taps.sha
	$(call slice_openroad,taps,flow/taps.tcl)

$(SLICE_BUILD)/global_place.odb: $(SLICE_BUILD)/taps.odb $(SLICE_BUILD)/hash/global_place.sha
	$(call slice_openroad,global_place,flow/global_place.tcl)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/global_place.odb $(SLICE_BUILD)/hash/place.sha
	$(call slice_openroad,place,flow/place.tcl)

$(SLICE_BUILD)/stitch.odb: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/hash/stitch.sha
	$(call slice_openroad,stitch,flow/stitch.tcl)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/stitch.odb $(SLICE_BUILD)/hash/cts.sha
	$(call slice_openroad,cts,flow/cts.tcl)

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/cts.odb $(SLICE_BUILD)/hash/grt.sha
	$(call slice_openroad,grt,flow/global_route.tcl)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/grt.odb $(SLICE_BUILD)/hash/route.sha
	$(call slice_openroad,route,flow/detail_route.tcl)

# Repair on the extracted wires, with incremental routing
$(SLICE_BUILD)/eco1.odb: $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/hash/eco1.sha
	$(call slice_openroad,eco1,flow/eco.tcl,ECO_INPUT=route ECO_OUTPUT=eco1)

# Faster flavours for the buffers behind the scan_in pins, within the
# slice's hold (flow/scan_input_swaps.tcl): flat timing of the unit reads
# the top's repeaters ahead of them. Wires stay as they are.
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco1.odb $(SLICE_BUILD)/hash/eco.sha
	$(call slice_openroad,eco,flow/eco_round.tcl,ECO_INPUT=eco1 ECO_OUTPUT=eco ECO_EDITS=flow/scan_input_swaps.tcl \
	  ECO_SDC_FUNC=constraints/$(SLICE).func.sdc)

# The chain list that the top's stitching reads
$(SLICE_BUILD)/reports/scan_chains.txt: $(SLICE_BUILD)/stitch.odb ;

# The final stage also writes final.v, final.def and final.spef
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/hash/final.sha
	$(call slice_openroad,final,flow/final.tcl)

# GDS from the final DEF, with every cell's layout from the kit. The SRAM
# has no layout in the kit, so its cell stays empty.
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/hash/gds.sha
	$(call slice_run,gds,$(KLAYOUT) -zz -rd top=$(SLICE) -rd def_file=$(SLICE_BUILD)/final.def \
	  -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd empty="fakeram_.*" -rd out=$@ -r flow/stream.py)

# Abstract: one session a corner, so that no view mixes corners
$(SLICE_ABSTRACT) &: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/hash/abstract.sha
	@mkdir -p $(SLICE_BUILD)/abstract
	$(call slice_openroad,abstract_ss,flow/abstract.tcl,CORNER=SS)
	$(call slice_openroad,abstract_tt,flow/abstract.tcl,CORNER=TT)
	$(call slice_openroad,abstract_ff,flow/abstract.tcl,CORNER=FF)

$(SLICE_BUILD)/$(SLICE).png: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/hash/picture.sha
	$(call slice_run,picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -gui flow/picture.tcl)

# Top level
-include flow/top.mk

# Revision 2, the timing ECO at 1.15 GHz
-include flow/revision2.mk

# Revision 3, the metal-only functional change on revision 2's top
-include flow/revision3.mk
-include flow/handoff.mk

# Pictures of both routed levels with the spare cells highlighted by region
# (flow/spares_picture.tcl), outside the flow stages
.PHONY: spares-pictures
spares-pictures: $(SLICE_BUILD)/$(SLICE)_spares.png $(TOP_BUILD)/$(TOP)_spares.png
slice_inputs_spares_picture := $(FLOW_COMMON) flow/spares_picture.tcl
top_inputs_spares_picture := $(TOP_COMMON) flow/spares_picture.tcl
$(SLICE_BUILD)/$(SLICE)_spares.png: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/hash/spares_picture.sha
	$(call slice_run,spares_picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -gui flow/spares_picture.tcl)
$(TOP_BUILD)/$(TOP)_spares.png: $(TOP_BUILD)/final.odb $(TOP_BUILD)/hash/spares_picture.sha
	$(call top_run,spares_picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -gui flow/spares_picture.tcl)

# Tests and sign-off

.PHONY: test signoff
test:
	scripts/test.sh

# Both levels from a clean checkout to GDS, then sign-off of each and the
# project's own scripts. It takes hours, so it stays outside CI. Every step
# runs, and the target fails at the end if any step failed.
signoff:
	scripts/signoff.sh
