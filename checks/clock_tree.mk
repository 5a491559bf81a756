# clock tree of each level
# Each level's session reads its own layout outputs, as flat timing does.
# The sessions take the core period that make exports. A clock arrival does
# not depend on the period, so the layout's 800 ps serves both grades.
CLOCK_TREE_BANK ?= build/signoff/btb_bank
CLOCK_TREE_TOP ?= build/signoff/meander_btb
CLOCK_TREE_REPORTS ?= build/checks/clock_tree
CLOCK_TREE ?= runs/clock_tree.rst
clock_tree_corners := SS FF
clock_tree_levels := btb_bank:$(CLOCK_TREE_BANK) meander_btb:$(CLOCK_TREE_TOP)

clock-tree:
	@failed=""; \
	for corner in $(clock_tree_corners); do \
		for pair in $(clock_tree_levels); do \
			level=$${pair%%:*}; out=$${pair#*:}; \
			( $(call level_session,clock_tree,$${level},$${out},func,$${corner},$(CLOCK_TREE_REPORTS)) ) \
				|| failed="$$failed $$level/$$corner"; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL clock-tree:$$failed"; exit 1; fi; \
	python3 checks/clock_tree.py --runs "$(CLOCK_TREE_BANK) and $(CLOCK_TREE_TOP)" --reports $(CLOCK_TREE_REPORTS) \
		--period $(CLK_PERIOD_PS) --out $(CLOCK_TREE) $(foreach corner,$(clock_tree_corners),$(foreach level,btb_bank meander_btb,\
		$(CLOCK_TREE_REPORTS)/$(level)_func_$(corner).clock_tree.tsv))

# bad input
# The top's layout folder lacks its parasitics, so both of its sessions must
# stop on their inputs.
clock_tree_bad_reports := build/checks/tests/clock_tree

check-bad-clock-tree:
	@mkdir -p $(clock_tree_bad_reports); log=$(clock_tree_bad_reports)/clock-tree.log; \
	if $(MAKE) -s clock-tree CLOCK_TREE_TOP=tests/cases/flat_timing_unextracted CLOCK_TREE_REPORTS=$(clock_tree_bad_reports) \
		CLOCK_TREE=$(clock_tree_bad_reports)/clock_tree.rst > $$log 2>&1; then \
		echo "clock-tree passed tests/cases/flat_timing_unextracted"; exit 1; fi; \
	for corner in $(clock_tree_corners); do \
		grep -q "^FAIL inputs .*flat_timing_unextracted/parasitics/$$corner.spef" $$log \
			|| { echo "clock-tree did not fail inputs at $$corner on tests/cases/flat_timing_unextracted"; tail -n 20 $$log; exit 1; }; \
		grep -q "^FAIL clock-tree:.* meander_btb/$$corner" $$log \
			|| { echo "clock-tree did not fail the top at $$corner on tests/cases/flat_timing_unextracted"; tail -n 20 $$log; exit 1; }; \
	done; \
	echo "clock-tree fails on tests/cases/flat_timing_unextracted as it must"

.PHONY: clock-tree check-bad-clock-tree
