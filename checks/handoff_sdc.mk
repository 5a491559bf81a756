# hand-off constraints against the project's
# The plain SDC of each mode and the project's constraints are timed as the
# sign-off command times them, on the netlist and SPEF of its extraction, in
# a session of one corner for each. Every port group must keep its worst
# setup and hold slack within 0.05 ps, and each written reference must be
# the one that the sign-off timing of that mode and corner chose.
HANDOFF_SDC_REPORTS ?= build/checks/handoff_sdc
handoff_sdc_levels := btb_bank meander_btb
handoff_sdc_modes := func shift
handoff_sdc_corners := SS TT FF

# $(call handoff_sdc_session,LEVEL,MODE,CORNER,SIDE,SDC_FOLDER,REPORTS)
handoff_sdc_session = $(call need,STA_SESSION)mkdir -p $(6) && \
	LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=$(4) HANDOFF_SDC=$(5) REPORTS=$(6) \
	NETLIST=build/signoff/$(1).parasitics/layout/final.v SIGNOFF_LIBERTY=build/signoff/$(1).parasitics/liberty \
	SPEF=build/signoff/$(1).parasitics/parasitics/$(3).spef \
	SIGNOFF_SDC=build/signoff/$(1).parasitics/timing/$(2)/$(3)/effective.sdc BLOCK_VIEWS=$(HANDOFF)/btb_bank \
	$(STA_SESSION) checks/handoff_sdc.tcl > $(6)/$(1)_$(2)_$(3)_$(4).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|     |FIGURE|[0-9]+ item)' $(6)/$(1)_$(2)_$(3)_$(4).log \
	|| tail -n 20 $(6)/$(1)_$(2)_$(3)_$(4).log; exit $$status

# one target a level, mode and corner, so that make -j runs them side by side
handoff_sdc_cases := $(foreach level,$(handoff_sdc_levels),$(foreach mode,$(handoff_sdc_modes),\
	$(foreach corner,$(handoff_sdc_corners),check-handoff-sdc/$(level)/$(mode)/$(corner))))

check-handoff-sdc: $(handoff_sdc_cases)
	@echo "PASS check-handoff-sdc: $(handoff_sdc_levels) in $(handoff_sdc_modes) at $(handoff_sdc_corners)"

$(handoff_sdc_cases): check-handoff-sdc/%: $(foreach level,$(handoff_sdc_levels),$(call handoff_sdc,$(level)))
	@set -- $(subst /, ,$*); level=$$1; mode=$$2; corner=$$3; failed=""; mkdir -p $(HANDOFF_SDC_REPORTS); \
	( $(call handoff_sdc_session,$${level},$${mode},$${corner},project,,$(HANDOFF_SDC_REPORTS)) ) \
		> $(HANDOFF_SDC_REPORTS)/$${level}_$${mode}_$${corner}.lines 2>&1 || failed="$$failed project"; \
	( $(call handoff_sdc_session,$${level},$${mode},$${corner},handoff,$(HANDOFF)/$${level},$(HANDOFF_SDC_REPORTS)) ) \
		>> $(HANDOFF_SDC_REPORTS)/$${level}_$${mode}_$${corner}.lines 2>&1 || failed="$$failed handoff"; \
	echo "hand-off SDC of $$level, $$mode at $$corner"; cat $(HANDOFF_SDC_REPORTS)/$${level}_$${mode}_$${corner}.lines; \
	if [ -n "$$failed" ]; then echo "FAIL check-handoff-sdc $*:$$failed"; exit 1; fi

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
		grep -E "^FAIL signoff/[a-z]+/SS " $$log \
			|| { echo "handoff_sdc did not fail the reference of $$level on $(handoff_sdc_transform)"; tail -n 20 $$log; exit 1; }; \
		echo "handoff_sdc fails on $(handoff_sdc_transform) for $$level as it must"; \
	done

.PHONY: check-handoff-sdc check-bad-handoff-sdc $(handoff_sdc_cases)
