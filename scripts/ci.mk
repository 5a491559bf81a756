# CI runs these steps in order and counts each as passed or failed
CI_STEPS := ci-lock ci-bench-btb_bank ci-bench-meander_btb ci-mutants-btb_bank ci-mutants-meander_btb eco flow-gate ci-early-btb_bank ci-early-meander_btb \
	btb_bank-equiv meander_btb-equiv checks-layout checks-bad check-bad-flow-gate check-bad-assertions check-contract-committed check-bad-contract btb_bank-check-spares meander_btb-check-spares check-bad-spares \
	meander_btb_eco ci-bench-meander_btb_eco eco-assertions check-bad-eco-assertions meander_btb_eco-check-spares check-bad-eco-spares \
	check-bad-gate-states check-bad-mask-compare

ci:
	scripts/ci_steps.sh $(CI_STEPS)

ci-lock:
	signoff lock

# The fix's configuration reads the patched copy of the sources.
ci-bench-meander_btb_eco: eco-sources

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
# views, the fix of release 1.2.1 too with the patched sources and their
# synthesis, which its configuration reads, and the command then judges each
# configuration, the bank first, since the tops need its verdict. The
# released top and the fixed top are then judged side by side, each run
# writing its log beside its folder, which is printed when it ends. The own
# checks read the runs' outputs, so they run whatever the verdicts, and the
# timing classes and partition budgets are written again from them.
# SIGNOFF_FLAGS takes --release and --record.
SIGNOFF_FLAGS ?=

signoff: finish abstract handoff eco-handoff eco-synth
	@status=0; \
	signoff run signoff/btb_bank.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/meander_btb.toml -j 4 $(SIGNOFF_FLAGS) > build/signoff/meander_btb.run.log 2>&1 & top=$$!; \
	signoff run signoff/meander_btb_eco.toml -j 4 $(SIGNOFF_FLAGS) > build/signoff/meander_btb_eco.run.log 2>&1 & eco=$$!; \
	wait $$top || status=1; \
	echo "=== signoff run signoff/meander_btb.toml"; cat build/signoff/meander_btb.run.log; \
	wait $$eco || status=1; \
	echo "=== signoff run signoff/meander_btb_eco.toml"; cat build/signoff/meander_btb_eco.run.log; \
	$(MAKE) -k CHECK_STAGE=finish flat-timing scan-shift reset-x checks-power timing-classes partition-budgets check-contract btb_bank-check-spares meander_btb-check-spares || status=1; \
	$(MAKE) -k eco-checks eco-assertions meander_btb_eco-check-spares check-contract-eco mask-compare || status=1; \
	$(MAKE) -k -j 3 gate-states-released gate-states-eco && $(MAKE) gate-states-compare || status=1; \
	$(MAKE) -k -j 4 check-handoff-sdc check-bad-handoff-sdc check-handoff-sdc-eco check-bad-handoff-sdc-eco || status=1; \
	exit $$status

.PHONY: ci ci-lock signoff
