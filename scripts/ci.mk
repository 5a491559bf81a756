# CI runs these steps in order and counts each as passed or failed
CI_STEPS := ci-lock check-grade-configs check-bad-grade-configs ci-bench-btb_bank ci-bench-meander_btb ci-mutants-btb_bank ci-mutants-meander_btb eco flow-gate ci-early-btb_bank ci-early-meander_btb \
	btb_bank-equiv meander_btb-equiv checks-layout checks-bad check-bad-flow-gate assertions check-bad-assertions check-bad-gate-assertions \
	check-contract-committed check-bad-contract btb_bank-check-spares meander_btb-check-spares check-bad-spares check-bad-gate-states \
	directed check-bad-directed

ci:
	scripts/ci_steps.sh $(CI_STEPS)

ci-lock:
	signoff lock

# the bench runs on the RTL at each level, with coverage from RTL freeze on;
# the bank is tested where it stands
ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage -j 4 --out build/signoff/$*.ci

# mutants of each level's RTL against the bench; survivors stand in
# signoff/pending until the bench catches them
ci-mutants-%:
	signoff run signoff/$*.toml --only mutants -j 6 --out build/signoff/$*.mutants

# constraints and taps of each level's placed design
ci-early-%: build/%/place.def
	signoff run signoff/$*.toml --early $< --out build/signoff/$*.early

# Every level is rebuilt from a clean checkout to its GDS and hand-off
# views, and the command then judges each configuration on that one build:
# the bank first, since each top needs the verdict and power of the bank run
# of its own grade, and at each level the mission's grade (851 ps) and the
# 1.25 GHz grade (800 ps) side by side. Each run writes its log beside its
# folder, which is printed when both have ended. The own checks read the
# runs' outputs, so they run whatever the verdicts, each at both periods,
# and the timing classes and partition budgets are written again from them.
# SIGNOFF_FLAGS takes --release and --record.
SIGNOFF_FLAGS ?=
# a level's configurations, one a grade, named as its hand-off SDC
signoff_grades = $(foreach period,$(GRADE_PERIODS_PS),$(1)$(handoff_grade_$(period)))

signoff: finish abstract handoff
	@status=0; mkdir -p build/signoff; \
	for level in btb_bank meander_btb; do \
		runs=""; \
		for config in $(call signoff_grades,$${level}); do \
			signoff run signoff/$$config.toml -j 4 $(SIGNOFF_FLAGS) > build/signoff/$$config.run.log 2>&1 & runs="$$runs $$!"; \
		done; \
		for run in $$runs; do wait $$run || status=1; done; \
		for config in $(call signoff_grades,$${level}); do \
			echo "=== signoff run signoff/$$config.toml"; cat build/signoff/$$config.run.log; \
		done; \
	done; \
	$(MAKE) -k CHECK_STAGE=finish flat-timing scan-shift reset-x checks-power checks-vt timing-classes partition-budgets check-contract \
		btb_bank-check-spares meander_btb-check-spares clock-tree check-bad-flat-timing check-bad-timing-reports check-bad-clock-tree || status=1; \
	$(MAKE) -k assertions || status=1; \
	$(MAKE) -k -j 3 gate-states || status=1; \
	$(MAKE) -k -j 4 check-handoff-sdc check-bad-handoff-sdc || status=1; \
	exit $$status

.PHONY: ci ci-lock signoff
