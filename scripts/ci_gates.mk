FLOW_GATE_LEVELS := btb_bank meander_btb
FLOW_GATE_STAGE ?= eco

# slack, router DRC, overflow, placement, supplies and wiring of each level's
# last stage, against the rows of signoff/pending
flow-gate:
	python3 scripts/flow_gate.py --stage $(FLOW_GATE_STAGE) $(FLOW_GATE_LEVELS)

# The gate must fail on its bad inputs: every planted item measured and
# failed, the listed hold pending, a level without reports failed, and the
# ECO stage's router violations failed where the route stage left none.
flow_gate_case := tests/cases/flow_gate
flow_gate_planted := setup drc overflow placement supply_VSS wiring
# the route stage clean and the ECO stage's routing with violations, once
# after hold buffers were taken out and once after the slew repair alone
flow_gate_eco_case := tests/cases/flow_gate_eco

check-bad-flow-gate:
	@mkdir -p build/flow_gate && log=build/flow_gate/bad.log; \
	if python3 scripts/flow_gate.py --build $(flow_gate_case) --pending $(flow_gate_case)/pending \
		btb_bank meander_btb > $$log 2>&1; \
	then cat $$log; echo "the flow gate passed its bad input"; exit 1; fi; \
	for item in $(flow_gate_planted); do \
		grep -E "^FAIL btb_bank +$$item " $$log | grep -qv "cannot evaluate" \
			|| { cat $$log; echo "the flow gate did not fail $$item"; exit 1; }; \
	done; \
	grep -qE "^PEND btb_bank +hold " $$log || { cat $$log; echo "the flow gate did not take the pending row"; exit 1; }; \
	grep -qE "^FAIL meander_btb +stage " $$log || { cat $$log; echo "the flow gate passed a level without reports"; exit 1; }; \
	echo "the flow gate fails on $(flow_gate_case) as it must: $(flow_gate_planted), and on missing reports"
	@log=build/flow_gate/bad_eco.log; \
	if python3 scripts/flow_gate.py --build $(flow_gate_eco_case) --pending $(flow_gate_eco_case)/pending --stage eco \
		btb_bank meander_btb > $$log 2>&1; \
	then cat $$log; echo "the flow gate passed violations left by the ECO stage's routing"; exit 1; fi; \
	for level in btb_bank meander_btb; do \
		grep -qE "^FAIL $$level +drc +1 violations after detailed route \(eco\)$$" $$log \
			|| { cat $$log; echo "the flow gate did not take the router count of $$level from the ECO stage"; exit 1; }; \
	done; \
	grep -qE "^flow gate: 16 items, 2 failing$$" $$log || { cat $$log; echo "the flow gate failed more than the planted items"; exit 1; }; \
	echo "the flow gate fails on $(flow_gate_eco_case) as it must: violations in the ECO stage's router report and log alone"

.PHONY: flow-gate check-bad-flow-gate
