# The 1.25 GHz grade's configurations and design descriptions are written
# by scripts/grade_config.py from the mission's grade's, and committed.
GRADE_LEVELS := btb_bank meander_btb
grade_generated = signoff/$(1)_1250.toml designs/$(1)_1250.json

grade-configs: scripts/grade_config.py $(foreach level,$(GRADE_LEVELS),signoff/$(level).toml designs/$(level).json)
	@for level in $(GRADE_LEVELS); do python3 scripts/grade_config.py $$level . . || exit 1; done

# the committed files equal what the script writes from the committed sources
check-grade-configs:
	@rm -rf build/checks/grade_configs && mkdir -p build/checks/grade_configs; \
	for level in $(GRADE_LEVELS); do \
		python3 scripts/grade_config.py $$level . build/checks/grade_configs > /dev/null || exit 1; \
		for file in signoff/$${level}_1250.toml designs/$${level}_1250.json; do \
			cmp -s $$file build/checks/grade_configs/$$file \
				|| { echo "FAIL check-grade-configs: $$file differs from what scripts/grade_config.py writes"; \
					diff $$file build/checks/grade_configs/$$file | head -n 20; exit 1; }; \
		done; \
	done; \
	echo "PASS check-grade-configs: $(foreach level,$(GRADE_LEVELS),$(call grade_generated,$(level)))"

# bad inputs: a committed grade configuration edited by hand, and a source
# whose bank budgets no longer hold the bounds that the script rewrites
check-bad-grade-configs:
	@folder=build/checks/tests/grade_configs; rm -rf $$folder && mkdir -p $$folder/edited/signoff $$folder/edited/designs \
		$$folder/moved/signoff $$folder/moved/designs $$folder/out; \
	cp signoff/*.toml $$folder/edited/signoff/ && cp designs/*.json $$folder/edited/designs/; \
	sed -i 's/input_ns = \[0.0, 0.1\]/input_ns = [0.0, 0.2]/' $$folder/edited/signoff/btb_bank_1250.toml; \
	python3 scripts/grade_config.py btb_bank . $$folder/out > /dev/null || exit 1; \
	if cmp -s $$folder/edited/signoff/btb_bank_1250.toml $$folder/out/signoff/btb_bank_1250.toml; then \
		echo "check-grade-configs would pass a hand-edited signoff/btb_bank_1250.toml"; exit 1; fi; \
	cp signoff/btb_bank.toml $$folder/moved/signoff/ && cp designs/btb_bank.json $$folder/moved/designs/; \
	sed -i '0,/0.596\]/s//0.590]/' $$folder/moved/signoff/btb_bank.toml; \
	if python3 scripts/grade_config.py btb_bank $$folder/moved $$folder/out > $$folder/moved.log 2>&1; then \
		echo "scripts/grade_config.py wrote a configuration from a source with a changed budget"; exit 1; fi; \
	grep -q "expected 7 functional bounds" $$folder/moved.log \
		|| { echo "scripts/grade_config.py did not name the changed budget"; cat $$folder/moved.log; exit 1; }; \
	echo "check-grade-configs fails on a hand-edited configuration and scripts/grade_config.py on a changed budget, as they must"

.PHONY: grade-configs check-grade-configs check-bad-grade-configs
