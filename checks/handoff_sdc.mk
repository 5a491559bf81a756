# hand-off constraints against the project's
# The plain SDC of each grade and mode and the project's constraints at the
# grade's period are timed as the sign-off command times them, on the
# netlist and SPEF of its extraction, in a session of one corner for each.
# Every port group must keep its worst setup and hold slack within 0.05 ps,
# the hand-off SDC must hold the grade's period without reading it from the
# environment, and each written reference must be the one that the sign-off
# timing of that grade, mode and corner chose.
HANDOFF_SDC_REPORTS ?= build/checks/handoff_sdc
handoff_sdc_levels := btb_bank meander_btb
handoff_sdc_modes := func shift
handoff_sdc_corners := SS TT FF
handoff_sdc_periods := $(GRADE_PERIODS_PS)

# The mission's grade compares with the timing of the extraction run, and
# the 1.25 GHz grade with that of its own whole run, the only sign-off
# timing at 800 ps; both read the same netlist and parasitics.
handoff_sdc_signoff_851 = build/signoff/$(1).parasitics
handoff_sdc_signoff_800 = build/signoff/$(1)_1250
$(foreach period,$(handoff_sdc_periods),$(if $(filter undefined,$(origin handoff_sdc_signoff_$(period))),\
	$(error no sign-off run for the hand-off SDC check of the grade of $(period) ps)))

# The project's side reads the period from the environment as the sign-off
# runs do, and the hand-off side runs without it.
# $(call handoff_sdc_session,LEVEL,MODE,CORNER,SIDE,SDC_FOLDER,REPORTS,PERIOD)
handoff_sdc_session = $(call need,STA_SESSION)mkdir -p $(6) && \
	$(if $(filter handoff,$(4)),env -u CLK_PERIOD_PS,CLK_PERIOD_PS=$(7)) GRADE_PERIOD_PS=$(7) \
	HANDOFF_NAME=$(1)$(handoff_grade_$(7)) LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=$(4) HANDOFF_SDC=$(5) REPORTS=$(6) \
	NETLIST=build/signoff/$(1).parasitics/layout/final.v SIGNOFF_LIBERTY=build/signoff/$(1).parasitics/liberty \
	SPEF=build/signoff/$(1).parasitics/parasitics/$(3).spef \
	SIGNOFF_SDC=$(call handoff_sdc_signoff_$(7),$(1))/timing/$(2)/$(3)/effective.sdc BLOCK_VIEWS=$(HANDOFF)/btb_bank \
	$(STA_SESSION) checks/handoff_sdc.tcl > $(6)/$(1)_$(2)_$(3)_$(4).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|     |FIGURE|[0-9]+ item)' $(6)/$(1)_$(2)_$(3)_$(4).log \
	|| tail -n 20 $(6)/$(1)_$(2)_$(3)_$(4).log; exit $$status

# one target a grade, level, mode and corner, so that make -j runs them side by side
handoff_sdc_cases := $(foreach period,$(handoff_sdc_periods),$(foreach level,$(handoff_sdc_levels),\
	$(foreach mode,$(handoff_sdc_modes),$(foreach corner,$(handoff_sdc_corners),check-handoff-sdc/$(period)/$(level)/$(mode)/$(corner)))))

check-handoff-sdc: $(handoff_sdc_cases)
	@echo "PASS check-handoff-sdc: $(handoff_sdc_levels) in $(handoff_sdc_modes) at $(handoff_sdc_corners), each at $(handoff_sdc_periods) ps"

# $(call handoff_sdc_case_rule,PERIOD)
define handoff_sdc_case_rule
$(filter check-handoff-sdc/$(1)/%,$(handoff_sdc_cases)): check-handoff-sdc/$(1)/%: \
		$(foreach level,$(handoff_sdc_levels),$(call handoff_sdc,$(level)))
	@set -- $$(subst /, ,$$*); level=$$$$1; mode=$$$$2; corner=$$$$3; failed=""; reports=$(HANDOFF_SDC_REPORTS)/$(1); \
	mkdir -p $$$$reports; lines=$$$$reports/$$$${level}_$$$${mode}_$$$${corner}.lines; \
	( $$(call handoff_sdc_session,$$$${level},$$$${mode},$$$${corner},project,,$$$$reports,$(1)) ) > $$$$lines 2>&1 \
		|| failed="$$$$failed project"; \
	( $$(call handoff_sdc_session,$$$${level},$$$${mode},$$$${corner},handoff,$(HANDOFF)/$$$${level},$$$$reports,$(1)) ) \
		>> $$$$lines 2>&1 || failed="$$$$failed handoff"; \
	echo "hand-off SDC of $$$$level at $(1) ps, $$$$mode at $$$$corner"; cat $$$$lines; \
	if [ -n "$$$$failed" ]; then echo "FAIL check-handoff-sdc $(1)/$$*:$$$$failed"; exit 1; fi
endef
$(foreach period,$(handoff_sdc_periods),$(eval $(call handoff_sdc_case_rule,$(period))))

# bad inputs, at SS for each grade and level: the grade's written SDC with
# another register's clock pin as the reference of clk, and the other
# grade's SDC under this grade's name
handoff_sdc_bad := build/checks/tests/handoff_sdc
handoff_sdc_transform := tests/cases/handoff_sdc_bad_reference.sed
handoff_sdc_bad_cases := $(foreach period,$(handoff_sdc_periods),$(foreach level,$(handoff_sdc_levels),\
	check-bad-handoff-sdc/$(period)/$(level)))
handoff_sdc_other = $(firstword $(filter-out $(1),$(handoff_sdc_periods)))

check-bad-handoff-sdc: $(handoff_sdc_bad_cases)
	@echo "handoff_sdc fails on its bad inputs for $(handoff_sdc_levels) at $(handoff_sdc_periods) ps as it must"

# $(call handoff_sdc_bad_rule,PERIOD,LEVEL)
define handoff_sdc_bad_rule
check-bad-handoff-sdc/$(1)/$(2): $(call handoff_sdc,$(2)) $(handoff_sdc_transform)
	@folder=$(handoff_sdc_bad)/$(1)/$(2); name=$(2)$(handoff_grade_$(1)); \
	other=$(2)$(handoff_grade_$(call handoff_sdc_other,$(1))); \
	mkdir -p $$$$folder/reference $$$$folder/period && rm -f $$$$folder/reference/*.sdc $$$$folder/period/*.sdc; \
	for file in $(HANDOFF)/$(2)/$$$$name.func*.sdc; do \
		sed -f $(handoff_sdc_transform) $$$$file > $$$$folder/reference/$$$$(basename $$$$file); \
		if cmp -s $$$$file $$$$folder/reference/$$$$(basename $$$$file); then echo "$(handoff_sdc_transform) leaves $$$$file as it is"; exit 1; fi; \
	done; \
	for file in $(HANDOFF)/$(2)/$$$$other.func*.sdc; do \
		cp $$$$file $$$$folder/period/$$$$name$$$${file#$(HANDOFF)/$(2)/$$$$other}; \
	done; \
	ls $$$$folder/period/$$$$name.func*.sdc > /dev/null 2>&1 || { echo "no hand-off SDC of $$$$other to stand for $$$$name"; exit 1; }; \
	( $$(call handoff_sdc_session,$(2),func,SS,project,,$$$$folder,$(1)) ) > /dev/null \
		|| { echo "the project's constraints of $(2) do not time at SS at $(1) ps"; exit 1; }; \
	cp $$$$folder/$(2)_func_SS_project.tsv $$$$folder/reference/ && cp $$$$folder/$(2)_func_SS_project.tsv $$$$folder/period/; \
	log=$$$$folder/reference/$(2)_func_SS_handoff.log; \
	if ( $$(call handoff_sdc_session,$(2),func,SS,handoff,$$$$folder/reference,$$$$folder/reference,$(1)) ) > /dev/null; then \
		echo "handoff_sdc passed $(handoff_sdc_transform) on $(2) at $(1) ps"; exit 1; fi; \
	grep -E "^FAIL [a-z_]+/SS " $$$$log | grep -v "cannot evaluate" \
		|| { echo "handoff_sdc did not fail a port group of $(2) at $(1) ps on $(handoff_sdc_transform)"; tail -n 20 $$$$log; exit 1; }; \
	grep -E "^FAIL signoff/[a-z]+/SS " $$$$log | grep -v "cannot evaluate" \
		|| { echo "handoff_sdc did not fail the reference of $(2) at $(1) ps on $(handoff_sdc_transform)"; tail -n 20 $$$$log; exit 1; }; \
	echo "handoff_sdc fails on $(handoff_sdc_transform) for $(2) at $(1) ps as it must"; \
	log=$$$$folder/period/$(2)_func_SS_handoff.log; \
	if ( $$(call handoff_sdc_session,$(2),func,SS,handoff,$$$$folder/period,$$$$folder/period,$(1)) ) > /dev/null; then \
		echo "handoff_sdc passed the SDC of $$$$other as $$$$name"; exit 1; fi; \
	grep -E "^FAIL period/SS " $$$$log | grep -v "cannot evaluate" \
		|| { echo "handoff_sdc did not fail the period of $$$$other's SDC as $$$$name"; tail -n 20 $$$$log; exit 1; }; \
	echo "handoff_sdc fails on the SDC of $$$$other as $$$$name as it must"

.PHONY: check-bad-handoff-sdc/$(1)/$(2)
endef
$(foreach period,$(handoff_sdc_periods),$(foreach level,$(handoff_sdc_levels),\
	$(eval $(call handoff_sdc_bad_rule,$(period),$(level)))))

.PHONY: check-handoff-sdc check-bad-handoff-sdc $(handoff_sdc_cases)
