# Hand-off views of the three revisions (scripts/handoff.sh), into build/handoff

.PHONY: handoff handoff-r1 handoff-r2 handoff-r3
handoff: handoff-r1 handoff-r2 handoff-r3

handoff-r1: $(SLICE_BUILD)/final.gds $(SLICE_ABSTRACT) $(TOP_BUILD)/final.gds
	scripts/handoff.sh revision1 $(SLICE_BUILD) $(TOP_BUILD) constraints/$(SLICE).func.sdc constraints/$(TOP).func.sdc

handoff-r2: $(R2_SLICE_BUILD)/final.gds $(R2_SLICE_ABSTRACT) $(R2_TOP_BUILD)/final.gds $(R2_SLICE_SDC) $(R2_TOP_SDC)
	scripts/handoff.sh revision2 $(R2_SLICE_BUILD) $(R2_TOP_BUILD) $(R2_SLICE_SDC) $(R2_TOP_SDC)

# Revision 3: its top with revision 2's slice, and its mask list against
# revision 2's top
handoff-r3: $(R2_SLICE_BUILD)/final.gds $(R2_SLICE_ABSTRACT) $(R3_TOP_BUILD)/final.gds $(R2_SLICE_SDC) $(R3_TOP_SDC) \
  $(R3_MASK_LIST)
	HANDOFF_MASK_LIST=$(R3_MASK_LIST) scripts/handoff.sh revision3 $(R2_SLICE_BUILD) $(R3_TOP_BUILD) $(R2_SLICE_SDC) $(R3_TOP_SDC)

# Hand-off SDC check (scripts/check_handoff_sdc.sh): each written file read
# alone in sta, its port slacks against the project's own timing of the same
# database. The bad-input target passes when the check rejects both copies.
check_handoff_sdc = scripts/check_handoff_sdc.sh build/handoff/revision1 $(SLICE_BUILD) $(TOP_BUILD) \
	constraints/$(SLICE).func.sdc constraints/$(TOP).func.sdc

.PHONY: handoff-sdc-check handoff-sdc-check-r1 handoff-sdc-check-r2 handoff-sdc-check-r3 handoff-sdc-check-bad
handoff-sdc-check: handoff-sdc-check-r1 handoff-sdc-check-r2 handoff-sdc-check-r3

handoff-sdc-check-r1:
	$(check_handoff_sdc)

handoff-sdc-check-r2: $(R2_SLICE_SDC) $(R2_TOP_SDC)
	scripts/check_handoff_sdc.sh build/handoff/revision2 $(R2_SLICE_BUILD) $(R2_TOP_BUILD) $(R2_SLICE_SDC) $(R2_TOP_SDC)

handoff-sdc-check-r3: $(R2_SLICE_SDC) $(R3_TOP_SDC)
	scripts/check_handoff_sdc.sh build/handoff/revision3 $(R2_SLICE_BUILD) $(R3_TOP_BUILD) $(R2_SLICE_SDC) $(R3_TOP_SDC)

handoff-sdc-check-bad:
	@status=0; $(check_handoff_sdc) --bad-delay || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL .*check_setup: [1-9][0-9]* open (no_input_delay ' \
	    build/handoff_check/revision1_bad-delay/summary.txt; then \
	    echo "check_handoff_sdc rejected the copy without a port delay (exit $$status), as it must"; \
	  else echo "check_handoff_sdc missed the port without a delay (exit $$status)"; exit 1; fi
	@status=0; $(check_handoff_sdc) --bad-source || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL .*literal SDC: ' build/handoff_check/revision1_bad-source/summary.txt; then \
	    echo "check_handoff_sdc rejected the copy that sources a file (exit $$status), as it must"; \
	  else echo "check_handoff_sdc missed the sourced file (exit $$status)"; exit 1; fi
