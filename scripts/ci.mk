# CI runs these steps in order and counts each as passed or failed
CI_STEPS := ci-lock ci-bench-btb_bank ci-bench-meander_btb ci-mutants-btb_bank ci-mutants-meander_btb eco flow-gate ci-early-btb_bank ci-early-meander_btb \
	btb_bank-equiv meander_btb-equiv checks-layout checks-bad check-bad-flow-gate check-bad-assertions check-contract-committed check-bad-contract btb_bank-check-spares meander_btb-check-spares check-bad-spares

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
# views, and the command then judges each level, the bank first, since the
# top needs its verdict. The own checks read the runs' outputs, so they run
# whatever the verdicts, and the timing classes and partition budgets are
# written again from them.
# SIGNOFF_FLAGS takes --release and --record.
SIGNOFF_FLAGS ?=

signoff: finish abstract handoff
	@status=0; \
	signoff run signoff/btb_bank.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/meander_btb.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k CHECK_STAGE=finish flat-timing scan-shift reset-x checks-power timing-classes partition-budgets check-contract btb_bank-check-spares meander_btb-check-spares || status=1; \
	$(MAKE) -k -j 4 check-handoff-sdc check-bad-handoff-sdc || status=1; \
	exit $$status

.PHONY: ci ci-lock signoff
