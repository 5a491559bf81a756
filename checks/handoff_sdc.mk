# hand-off constraints against the project's
# The plain SDC of each mode and the project's constraints are timed on the
# same final layout and sign-off SPEF, in a session of one corner for each.
# Every port group must keep its worst setup and hold slack within 0.05 ps.
HANDOFF_SDC_REPORTS ?= build/checks/handoff_sdc
handoff_sdc_levels := btb_bank meander_btb
handoff_sdc_modes := func shift
handoff_sdc_corners := SS TT FF

# $(call handoff_sdc_session,LEVEL,MODE,CORNER,SIDE,SDC_FOLDER,REPORTS)
handoff_sdc_session = $(call check,handoff_sdc,$(1),build/$(1)/finish.odb,$(6)/$(1)_$(2)_$(3)_$(4).log,MODE=$(2) \
	CORNER=$(3) SIDE=$(4) LAYOUT=build/$(1)/finish.odb SPEF=build/signoff/$(1).parasitics/parasitics/$(3).spef \
	BLOCK_VIEWS=$(HANDOFF)/btb_bank HANDOFF_SDC=$(5) REPORTS=$(6))

check-handoff-sdc: $(foreach level,$(handoff_sdc_levels),$(call handoff_sdc,$(level)))
	@failed=""; \
	for level in $(handoff_sdc_levels); do \
		for mode in $(handoff_sdc_modes); do \
			for corner in $(handoff_sdc_corners); do \
				echo "hand-off SDC of $$level, $$mode at $$corner"; \
				( $(call handoff_sdc_session,$${level},$${mode},$${corner},project,,$(HANDOFF_SDC_REPORTS)) ) \
					|| failed="$$failed $$level/$$mode/$$corner/project"; \
				( $(call handoff_sdc_session,$${level},$${mode},$${corner},handoff,$(HANDOFF)/$${level},$(HANDOFF_SDC_REPORTS)) ) \
					|| failed="$$failed $$level/$$mode/$$corner"; \
			done; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-handoff-sdc:$$failed"; exit 1; fi; \
	echo "PASS check-handoff-sdc: $(handoff_sdc_levels) in $(handoff_sdc_modes) at $(handoff_sdc_corners)"

# bad input: the written SDC with another register's clock pin as the
# reference of clk, at SS
handoff_sdc_bad := build/checks/tests/handoff_sdc
handoff_sdc_transform := tests/cases/handoff_sdc_bad_reference.sed

check-bad-handoff-sdc: $(foreach level,$(handoff_sdc_levels),$(call handoff_sdc,$(level))) $(handoff_sdc_transform)
	@for level in $(handoff_sdc_levels); do \
		folder=$(handoff_sdc_bad)/$$level; \
		mkdir -p $$folder && rm -f $$folder/*.sdc; \
		for file in $(HANDOFF)/$$level/$$level.func*.sdc; do \
			sed -f $(handoff_sdc_transform) $$file > $$folder/$$(basename $$file); \
			if cmp -s $$file $$folder/$$(basename $$file); then echo "$(handoff_sdc_transform) leaves $$file as it is"; exit 1; fi; \
		done; \
		( $(call handoff_sdc_session,$${level},func,SS,project,,$(handoff_sdc_bad)) ) > /dev/null \
			|| { echo "the project's constraints of $$level do not time at SS"; exit 1; }; \
		log=$(handoff_sdc_bad)/$${level}_func_SS_handoff.log; \
		if ( $(call handoff_sdc_session,$${level},func,SS,handoff,$$folder,$(handoff_sdc_bad)) ) > /dev/null; then \
			echo "handoff_sdc passed $(handoff_sdc_transform) on $$level"; exit 1; fi; \
		grep -E "^FAIL [a-z_]+/SS " $$log | grep -v "cannot evaluate" \
			|| { echo "handoff_sdc did not fail a port group of $$level on $(handoff_sdc_transform)"; tail -n 20 $$log; exit 1; }; \
		echo "handoff_sdc fails on $(handoff_sdc_transform) for $$level as it must"; \
	done

.PHONY: check-handoff-sdc check-bad-handoff-sdc
