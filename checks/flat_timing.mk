# flat timing across both levels
# Each level's layout outputs are read as they are: the netlist, and the
# parasitics of one corner a session. The full sign-off runs write them here.
FLAT_BANK ?= build/signoff/btb_bank
FLAT_TOP ?= build/signoff/meander_btb
FLAT_REPORTS ?= build/checks/flat_timing
flat_modes := func shift
flat_corners := SS FF

# $(call flat_session,MODE,CORNER,BANK,TOP,REPORTS[,VARIABLES])
flat_session = $(call check,flat_timing,meander_btb,$(4),$(5)/$(1)_$(2).log,MODE=$(1) CORNER=$(2) \
	BANK_OUT=$(3) TOP_OUT=$(4) REPORTS=$(5) $(6))

flat-timing:
	@failed=""; \
	for mode in $(flat_modes); do \
		for corner in $(flat_corners); do \
			echo "flat timing $$mode $$corner"; \
			start=$$(date +%s); \
			( $(call flat_session,$${mode},$${corner},$(FLAT_BANK),$(FLAT_TOP),$(FLAT_REPORTS)) ) \
				|| failed="$$failed $$mode/$$corner"; \
			echo "session $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat-timing:$$failed"; exit 1; fi; \
	echo "PASS flat-timing: $(flat_modes) at $(flat_corners)"

# bad inputs
# The constraints plant a setup miss, a hold miss and a bank copy without a
# clock on the real layouts, and the layout folder lacks its parasitics.
flat_bad_reports := build/checks/tests/flat_timing

check-bad-flat-timing:
	@$(call need,PNR)mkdir -p $(flat_bad_reports); \
	log=$(flat_bad_reports)/func_SS.log; \
	if ( $(call flat_session,func,SS,$(FLAT_BANK),$(FLAT_TOP),$(flat_bad_reports),SDC=tests/cases/flat_timing_bad.sdc) ) \
		> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_bad.sdc"; exit 1; fi; \
	for item in setup/func/SS hold/func/SS unconstrained/func/SS inside/setup/u_bank0 inside/hold/u_bank0; do \
		grep "^FAIL $$item " $$log | grep -qv "cannot evaluate" \
			|| { echo "flat_timing did not fail $$item on tests/cases/flat_timing_bad.sdc"; tail -n 20 $$log; exit 1; }; \
	done; \
	echo "flat_timing fails on tests/cases/flat_timing_bad.sdc as it must"; \
	log=$(flat_bad_reports)/func_FF.log; \
	if ( $(call flat_session,func,FF,$(FLAT_BANK),tests/cases/flat_timing_unextracted,$(flat_bad_reports)) ) \
		> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_unextracted"; exit 1; fi; \
	grep -q "^FAIL inputs .*parasitics/FF.spef" $$log \
		|| { echo "flat_timing did not fail inputs on tests/cases/flat_timing_unextracted"; tail -n 20 $$log; exit 1; }; \
	echo "flat_timing fails on tests/cases/flat_timing_unextracted as it must"

.PHONY: flat-timing check-bad-flat-timing

# timing classes and partition budgets
# Both read the same layout outputs as flat timing. The classes are listed
# flat and in each level's own session, setup at SS and hold at FF.
TIMING_CLASSES ?= runs/timing_classes.rst
PARTITION_BUDGETS ?= doc/partition_budgets.rst
report_corners := SS FF

# $(call level_session,SCRIPT,LEVEL,OUT,MODE,CORNER,REPORTS)
level_session = $(call check,$(1),$(2),$(3),$(6)/$(2)_$(4)_$(5).log,LEVEL=$(2) LEVEL_OUT=$(3) \
	MODE=$(4) CORNER=$(5) REPORTS=$(6))

timing-classes:
	@for corner in $(report_corners); do \
		( $(call check,timing_classes,flat,$(FLAT_TOP),$(FLAT_REPORTS)/classes_func_$${corner}.log,MODE=func \
			CORNER=$${corner} BANK_OUT=$(FLAT_BANK) TOP_OUT=$(FLAT_TOP) REPORTS=$(FLAT_REPORTS)) ) || exit 1; \
		( $(call level_session,timing_classes,btb_bank,$(FLAT_BANK),func,$${corner},$(FLAT_REPORTS)) ) || exit 1; \
		( $(call level_session,timing_classes,meander_btb,$(FLAT_TOP),func,$${corner},$(FLAT_REPORTS)) ) || exit 1; \
	done
	python3 checks/timing_classes.py --runs "$(FLAT_BANK) and $(FLAT_TOP)" --out $(TIMING_CLASSES) \
		$(foreach corner,$(report_corners),$(FLAT_REPORTS)/func_$(corner).classes.tsv \
		$(FLAT_REPORTS)/btb_bank_func_$(corner).classes.tsv $(FLAT_REPORTS)/meander_btb_func_$(corner).classes.tsv)

# The budgets are read from the bank's constraints as the timer holds them,
# and the shares from the flat run in mode func.
partition-budgets:
	@for mode in func shift; do \
		( $(call level_session,write_constraints,btb_bank,$(FLAT_BANK),$${mode},SS,$(FLAT_REPORTS)) ) || exit 1; \
	done; \
	for corner in $(report_corners); do \
		( $(call check,partition_paths,flat,$(FLAT_TOP),$(FLAT_REPORTS)/ports_func_$${corner}.log,MODE=func \
			CORNER=$${corner} BANK_OUT=$(FLAT_BANK) TOP_OUT=$(FLAT_TOP) REPORTS=$(FLAT_REPORTS)) ) || exit 1; \
	done
	python3 checks/partition_budgets.py --runs "$(FLAT_BANK) and $(FLAT_TOP)" \
		--func-sdc $(FLAT_REPORTS)/btb_bank_func_SS.sdc --shift-sdc $(FLAT_REPORTS)/btb_bank_shift_SS.sdc \
		--setup $(FLAT_REPORTS)/func_SS.ports.tsv --hold $(FLAT_REPORTS)/func_FF.ports.tsv --out $(PARTITION_BUDGETS)

.PHONY: timing-classes partition-budgets

# The budget check fails on the figures of release 1.0, whose top gave
# sts_sweep and the responses less than their minimums.
budget_case := tests/cases/partition_budgets_release
check-bad-partition-budgets:
	@mkdir -p $(flat_bad_reports); \
	if python3 checks/partition_budgets.py --runs $(budget_case) \
		--func-sdc $(budget_case)/btb_bank_func_SS.sdc --shift-sdc $(budget_case)/btb_bank_shift_SS.sdc \
		--setup $(budget_case)/func_SS.ports.tsv --hold $(budget_case)/func_FF.ports.tsv \
		--out $(flat_bad_reports)/partition_budgets.rst > $(flat_bad_reports)/partition_budgets.log 2>&1; then \
		echo "partition-budgets passed $(budget_case)"; exit 1; fi; \
	for group in responses status; do \
		grep -q "^FAIL min_output_delay $$group:" $(flat_bad_reports)/partition_budgets.log \
			|| { echo "partition-budgets did not fail $$group on $(budget_case)"; \
			tail -n 20 $(flat_bad_reports)/partition_budgets.log; exit 1; }; \
	done; \
	echo "partition-budgets fails on $(budget_case) as it must"

.PHONY: check-bad-partition-budgets

# Both reports stop on a top whose layout folder lacks its parasitics.
check-bad-timing-reports:
	@mkdir -p $(flat_bad_reports); \
	for target in timing-classes partition-budgets; do \
		if $(MAKE) -s $$target FLAT_TOP=tests/cases/flat_timing_unextracted FLAT_REPORTS=$(flat_bad_reports) \
			TIMING_CLASSES=$(flat_bad_reports)/timing_classes.rst PARTITION_BUDGETS=$(flat_bad_reports)/partition_budgets.rst \
			> $(flat_bad_reports)/$$target.log 2>&1; then \
			echo "$$target passed tests/cases/flat_timing_unextracted"; exit 1; fi; \
		grep -q "^FAIL inputs .*parasitics/.*spef" $(flat_bad_reports)/$$target.log \
			|| { echo "$$target did not fail inputs on tests/cases/flat_timing_unextracted"; \
			tail -n 20 $(flat_bad_reports)/$$target.log; exit 1; }; \
		echo "$$target fails on tests/cases/flat_timing_unextracted as it must"; \
	done

.PHONY: check-bad-timing-reports
