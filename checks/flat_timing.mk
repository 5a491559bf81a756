# flat timing across both levels
# Each level's layout outputs are read as they are: the netlist, and the
# parasitics of one corner a session. The full sign-off runs write them here.
# Both grades are judged on the same outputs, each at its own core period,
# with its reports in a folder of its own.
FLAT_BANK ?= build/signoff/btb_bank
FLAT_TOP ?= build/signoff/meander_btb
FLAT_REPORTS ?= build/checks/flat_timing
FLAT_PERIODS ?= $(GRADE_PERIODS_PS)
flat_modes := func shift
flat_corners := SS FF

# $(call flat_session,MODE,CORNER,BANK,TOP,REPORTS[,VARIABLES])
flat_session = $(call check,flat_timing,meander_btb,$(4),$(5)/$(1)_$(2).log,MODE=$(1) CORNER=$(2) \
	BANK_OUT=$(3) TOP_OUT=$(4) REPORTS=$(5) $(6))

flat-timing:
	@failed=""; \
	for period in $(FLAT_PERIODS); do \
		for mode in $(flat_modes); do \
			for corner in $(flat_corners); do \
				echo "flat timing at $$period ps, $$mode $$corner"; \
				start=$$(date +%s); \
				( $(call flat_session,$${mode},$${corner},$(FLAT_BANK),$(FLAT_TOP),$(FLAT_REPORTS)/$${period},CLK_PERIOD_PS=$${period}) ) \
					|| failed="$$failed $$period/$$mode/$$corner"; \
				echo "session $$mode $$corner at $$period ps took $$(( $$(date +%s) - start )) s"; \
			done; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat-timing:$$failed"; exit 1; fi; \
	echo "PASS flat-timing: $(flat_modes) at $(flat_corners), each at $(FLAT_PERIODS) ps"

# bad inputs
# The constraints plant a setup miss, a hold miss and a bank copy without a
# clock on the real layouts, at each period. Another file reads the real
# constraints at 851 ps in a session asked for 800 ps, as a constraint file
# with a fixed period would, and the layout folder of a third lacks its
# parasitics.
flat_bad_reports := build/checks/tests/flat_timing

check-bad-flat-timing:
	@$(call need,PNR)mkdir -p $(flat_bad_reports); \
	for period in $(FLAT_PERIODS); do \
		reports=$(flat_bad_reports)/$$period; log=$$reports/func_SS.log; \
		if ( $(call flat_session,func,SS,$(FLAT_BANK),$(FLAT_TOP),$$reports,SDC=tests/cases/flat_timing_bad.sdc CLK_PERIOD_PS=$$period) ) \
			> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_bad.sdc at $$period ps"; exit 1; fi; \
		for item in setup/func/SS/$$period hold/func/SS/$$period unconstrained/func/SS/$$period inside/setup/u_bank0 inside/hold/u_bank0; do \
			grep "^FAIL $$item " $$log | grep -qv "cannot evaluate" \
				|| { echo "flat_timing did not fail $$item on tests/cases/flat_timing_bad.sdc at $$period ps"; tail -n 20 $$log; exit 1; }; \
		done; \
		echo "flat_timing fails on tests/cases/flat_timing_bad.sdc at $$period ps as it must"; \
	done; \
	reports=$(flat_bad_reports)/period; log=$$reports/func_SS.log; \
	if ( $(call flat_session,func,SS,$(FLAT_BANK),$(FLAT_TOP),$$reports,SDC=tests/cases/flat_timing_mission_period.sdc CLK_PERIOD_PS=800) ) \
		> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_mission_period.sdc at 800 ps"; exit 1; fi; \
	grep "^FAIL period " $$log | grep -v "cannot evaluate" | grep -q "clk 851 ps" \
		|| { echo "flat_timing did not fail period on tests/cases/flat_timing_mission_period.sdc"; tail -n 20 $$log; exit 1; }; \
	echo "flat_timing fails on tests/cases/flat_timing_mission_period.sdc at 800 ps as it must"; \
	log=$(flat_bad_reports)/func_FF.log; \
	if ( $(call flat_session,func,FF,$(FLAT_BANK),tests/cases/flat_timing_unextracted,$(flat_bad_reports),CLK_PERIOD_PS=800) ) \
		> /dev/null; then echo "flat_timing passed tests/cases/flat_timing_unextracted"; exit 1; fi; \
	grep -q "^FAIL inputs .*parasitics/FF.spef" $$log \
		|| { echo "flat_timing did not fail inputs on tests/cases/flat_timing_unextracted"; tail -n 20 $$log; exit 1; }; \
	echo "flat_timing fails on tests/cases/flat_timing_unextracted as it must"

.PHONY: flat-timing check-bad-flat-timing

# timing classes and partition budgets
# Both read the same layout outputs as flat timing, at each grade's period.
# The classes are listed flat and in each level's own session, setup at SS
# and hold at FF.
TIMING_CLASSES ?= runs/timing_classes.rst
PARTITION_BUDGETS ?= doc/partition_budgets.rst
report_corners := SS FF

# $(call level_session,SCRIPT,LEVEL,OUT,MODE,CORNER,REPORTS[,VARIABLES])
level_session = $(call check,$(1),$(2),$(3),$(6)/$(2)_$(4)_$(5).log,LEVEL=$(2) LEVEL_OUT=$(3) \
	MODE=$(4) CORNER=$(5) REPORTS=$(6) $(7))

timing-classes:
	@for period in $(FLAT_PERIODS); do \
		reports=$(FLAT_REPORTS)/$$period; \
		for corner in $(report_corners); do \
			( $(call check,timing_classes,flat,$(FLAT_TOP),$$reports/classes_func_$${corner}.log,MODE=func \
				CORNER=$${corner} BANK_OUT=$(FLAT_BANK) TOP_OUT=$(FLAT_TOP) REPORTS=$$reports CLK_PERIOD_PS=$$period) ) || exit 1; \
			( $(call level_session,timing_classes,btb_bank,$(FLAT_BANK),func,$${corner},$$reports,CLK_PERIOD_PS=$$period) ) || exit 1; \
			( $(call level_session,timing_classes,meander_btb,$(FLAT_TOP),func,$${corner},$$reports,CLK_PERIOD_PS=$$period) ) || exit 1; \
		done; \
	done
	python3 checks/timing_classes.py --runs "$(FLAT_BANK) and $(FLAT_TOP)" --periods $(FLAT_PERIODS) --out $(TIMING_CLASSES) \
		$(foreach period,$(FLAT_PERIODS),$(foreach corner,$(report_corners),$(FLAT_REPORTS)/$(period)/func_$(corner).classes.tsv \
		$(FLAT_REPORTS)/$(period)/btb_bank_func_$(corner).classes.tsv $(FLAT_REPORTS)/$(period)/meander_btb_func_$(corner).classes.tsv))

# The budgets are read from the bank's constraints as the timer holds them,
# and the shares from the flat run in mode func, at each period.
partition-budgets:
	@for period in $(FLAT_PERIODS); do \
		reports=$(FLAT_REPORTS)/$$period; \
		for mode in func shift; do \
			( $(call level_session,write_constraints,btb_bank,$(FLAT_BANK),$${mode},SS,$$reports,CLK_PERIOD_PS=$$period) ) || exit 1; \
		done; \
		for corner in $(report_corners); do \
			( $(call check,partition_paths,flat,$(FLAT_TOP),$$reports/ports_func_$${corner}.log,MODE=func \
				CORNER=$${corner} BANK_OUT=$(FLAT_BANK) TOP_OUT=$(FLAT_TOP) REPORTS=$$reports CLK_PERIOD_PS=$$period) ) || exit 1; \
		done; \
	done
	python3 checks/partition_budgets.py --runs "$(FLAT_BANK) and $(FLAT_TOP)" --out $(PARTITION_BUDGETS) \
		$(foreach period,$(FLAT_PERIODS),--grade $(period) $(FLAT_REPORTS)/$(period)/btb_bank_func_SS.sdc \
		$(FLAT_REPORTS)/$(period)/btb_bank_shift_SS.sdc $(FLAT_REPORTS)/$(period)/func_SS.ports.tsv $(FLAT_REPORTS)/$(period)/func_FF.ports.tsv)

.PHONY: timing-classes partition-budgets

# The budget check fails on the figures of release 1.0, whose top gave
# sts_sweep and the responses less than their minimums. Judged as the
# 800 ps grade, the same constraints hold clk at 851 ps and leave the bank
# 204 ps of each path, while at 851 ps they keep its share. There the scan
# inputs are also given 50 ps, below their token budget.
budget_case := tests/cases/partition_budgets_release
budget_scan_sdc := $(flat_bad_reports)/btb_bank_func_SS_scan_token.sdc
budget_case_grade = --grade $(1) $(2) $(budget_case)/btb_bank_shift_SS.sdc \
	$(budget_case)/func_SS.ports.tsv $(budget_case)/func_FF.ports.tsv
budget_case_fails := "FAIL min_output_delay responses at 851 ps:" "FAIL min_output_delay status at 851 ps:" \
	"FAIL period at 800 ps: $(budget_scan_sdc)" "FAIL max_input_delay lookups at 800 ps:" \
	"FAIL max_output_delay responses at 800 ps:" "FAIL max_input_delay scan_in at 800 ps: 50 ps" \
	"PASS period at 851 ps:" "PASS max_input_delay lookups at 851 ps:" "PASS max_input_delay scan_in at 851 ps:"
check-bad-partition-budgets:
	@mkdir -p $(flat_bad_reports); log=$(flat_bad_reports)/partition_budgets.log; \
	sed -f tests/cases/partition_budgets_scan_token.sed $(budget_case)/btb_bank_func_SS.sdc > $(budget_scan_sdc); \
	if cmp -s $(budget_case)/btb_bank_func_SS.sdc $(budget_scan_sdc); then \
		echo "tests/cases/partition_budgets_scan_token.sed leaves $(budget_case)/btb_bank_func_SS.sdc as it is"; exit 1; fi; \
	if python3 checks/partition_budgets.py --runs $(budget_case) $(call budget_case_grade,851,$(budget_case)/btb_bank_func_SS.sdc) \
		$(call budget_case_grade,800,$(budget_scan_sdc)) --out $(flat_bad_reports)/partition_budgets.rst > $$log 2>&1; then \
		echo "partition-budgets passed $(budget_case)"; exit 1; fi; \
	for line in $(budget_case_fails); do \
		grep -q "^$$line" $$log || { echo "partition-budgets did not print '$$line' on $(budget_case)"; tail -n 20 $$log; exit 1; }; \
	done; \
	grep "^FAIL" $$log; \
	echo "partition-budgets fails on $(budget_case) as it must"

.PHONY: check-bad-partition-budgets

# Both reports stop on a top whose layout folder lacks its parasitics, and
# the classes on constraints that time no path to the bank gate enables.
check-bad-timing-reports:
	@mkdir -p $(flat_bad_reports); \
	log=$(flat_bad_reports)/classes_no_gate_paths.log; \
	if ( $(call check,timing_classes,flat,$(FLAT_TOP),$$log,MODE=func CORNER=SS BANK_OUT=$(FLAT_BANK) TOP_OUT=$(FLAT_TOP) \
		REPORTS=$(flat_bad_reports)/no_gate_paths SDC=tests/cases/timing_classes_no_gate_paths.sdc CLK_PERIOD_PS=800) ) > /dev/null; then \
		echo "timing-classes passed tests/cases/timing_classes_no_gate_paths.sdc"; exit 1; fi; \
	grep "^FAIL classes/gates " $$log | grep -qv "cannot evaluate" \
		|| { echo "timing-classes did not fail classes/gates on tests/cases/timing_classes_no_gate_paths.sdc"; tail -n 20 $$log; exit 1; }; \
	echo "timing-classes fails on tests/cases/timing_classes_no_gate_paths.sdc as it must"; \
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
