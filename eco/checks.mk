# hand-off constraints of the fix against the project's
# The fix's plain SDC is timed as the released levels' is, on the netlist
# and SPEF of the fix's own sign-off extraction, and each written reference
# is held to the effective SDC of that extraction's timing.
ECO_HANDOFF_SDC_REPORTS := build/checks/handoff_sdc_eco
eco_handoff_sdc_cases := $(foreach mode,$(handoff_sdc_modes),$(foreach corner,$(handoff_sdc_corners),\
	check-handoff-sdc-eco/$(mode)/$(corner)))

check-handoff-sdc-eco: $(eco_handoff_sdc_cases)
	@echo "PASS check-handoff-sdc-eco: meander_btb_eco in $(handoff_sdc_modes) at $(handoff_sdc_corners)"

$(eco_handoff_sdc_cases): check-handoff-sdc-eco/%: $(eco_handoff_sdc)
	@set -- $(subst /, ,$*); mode=$$1; corner=$$2; failed=""; reports=$(ECO_HANDOFF_SDC_REPORTS); \
	lines=$$reports/meander_btb_eco_$${mode}_$${corner}.lines; mkdir -p $$reports; \
	( $(call handoff_sdc_session,meander_btb_eco,$${mode},$${corner},project,,$$reports) ) > $$lines 2>&1 \
		|| failed="$$failed project"; \
	( $(call handoff_sdc_session,meander_btb_eco,$${mode},$${corner},handoff,$(ECO_HANDOFF),$$reports) ) >> $$lines 2>&1 \
		|| failed="$$failed handoff"; \
	echo "hand-off SDC of meander_btb_eco, $$mode at $$corner"; cat $$lines; \
	if [ -n "$$failed" ]; then echo "FAIL check-handoff-sdc-eco $*:$$failed"; exit 1; fi

# bad input: the fix's written func SDC with the reference of clk moved to
# the clock pin of the reset register, at SS
eco_handoff_sdc_bad := $(ECO_HANDOFF_SDC_REPORTS)/bad

check-bad-handoff-sdc-eco: $(eco_handoff_sdc) $(handoff_sdc_transform)
	@folder=$(eco_handoff_sdc_bad); mkdir -p $$folder && rm -f $$folder/*.sdc; \
	for file in $$(cat $(ECO_LAYOUT)/handoff_sdc/func.files); do \
		sed -f $(handoff_sdc_transform) $$file > $$folder/$$(basename $$file); \
		if cmp -s $$file $$folder/$$(basename $$file); then echo "$(handoff_sdc_transform) leaves $$file as it is"; exit 1; fi; \
	done; \
	( $(call handoff_sdc_session,meander_btb_eco,func,SS,project,,$$folder) ) > /dev/null \
		|| { echo "the project's constraints of meander_btb_eco do not time at SS"; exit 1; }; \
	log=$$folder/meander_btb_eco_func_SS_handoff.log; \
	if ( $(call handoff_sdc_session,meander_btb_eco,func,SS,handoff,$$folder,$$folder) ) > /dev/null; then \
		echo "handoff_sdc passed $(handoff_sdc_transform) on meander_btb_eco"; exit 1; fi; \
	grep -E "^FAIL [a-z_]+/SS " $$log | grep -v "cannot evaluate" \
		|| { echo "handoff_sdc did not fail a port group of meander_btb_eco on $(handoff_sdc_transform)"; tail -n 20 $$log; exit 1; }; \
	grep -E "^FAIL signoff/[a-z]+/SS " $$log \
		|| { echo "handoff_sdc did not fail the reference of meander_btb_eco on $(handoff_sdc_transform)"; tail -n 20 $$log; exit 1; }; \
	echo "handoff_sdc fails on $(handoff_sdc_transform) for meander_btb_eco as it must"

.PHONY: check-handoff-sdc-eco check-bad-handoff-sdc-eco $(eco_handoff_sdc_cases)

# integration contract of the fix
# The fixed top keeps the released top's ports, pin shapes, pin order and
# outline, so its built views are held to release 1.1's views of
# meander_btb. They are read as they are, so make eco-handoff comes first.
ECO_CONTRACT_REPORTS := build/checks/contract_eco

check-contract-eco:
	@mkdir -p $(ECO_CONTRACT_REPORTS); \
	$(call contract,$(ECO_HANDOFF)/meander_btb.lef,$(eco_handoff_pins),meander_btb) > $(ECO_CONTRACT_REPORTS)/meander_btb.log 2>&1; \
	status=$$?; cat $(ECO_CONTRACT_REPORTS)/meander_btb.log; \
	if [ $$status -ne 0 ]; then echo "FAIL contract of $(ECO_HANDOFF): meander_btb"; exit 1; fi

.PHONY: check-contract-eco
