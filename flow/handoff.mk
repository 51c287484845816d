# Hand-off views of both revisions (scripts/handoff.sh), into build/handoff

.PHONY: handoff handoff-r1 handoff-r2
handoff: handoff-r1 handoff-r2

handoff-r1: $(SLICE_BUILD)/final.gds $(SLICE_ABSTRACT) $(TOP_BUILD)/final.gds
	scripts/handoff.sh revision1 $(SLICE_BUILD) $(TOP_BUILD) constraints/$(SLICE).func.sdc constraints/$(TOP).func.sdc

handoff-r2: $(R2_SLICE_BUILD)/final.gds $(R2_SLICE_ABSTRACT) $(R2_TOP_BUILD)/final.gds $(R2_SLICE_SDC) $(R2_TOP_SDC)
	scripts/handoff.sh revision2 $(R2_SLICE_BUILD) $(R2_TOP_BUILD) $(R2_SLICE_SDC) $(R2_TOP_SDC)
